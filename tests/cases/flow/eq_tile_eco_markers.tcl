# expect: 2 router markers left, more than the limit of 1
# the tile's one false marker passes its limit; a second one fails
source flow/scripts/eco_check.tcl
set input {markers 0 setup 7.3 hold 4.5}
check_eco_result $input {markers 1 setup 7.3 hold 4.5} 5 1
check_eco_result $input {markers 2 setup 7.3 hold 4.5} 5 1
