# expect: is not a number or report
# a marker limit that is neither a count nor report stops the check
source flow/scripts/eco_check.tcl
check_eco_result {markers 10 setup -7.5 hold -9.1} {markers 10 setup 5.1 hold 4.1} 5 reprot
