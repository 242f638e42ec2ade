# expect: worst setup slack down by 6.0 ps, more than 5 ps
# a repair round whose result equals its input passes; one that loses 6 ps of setup fails
source flow/scripts/eco_check.tcl
set input {markers 0 setup 7.3 hold 4.5}
check_eco_result $input $input 5
check_eco_result $input {markers 0 setup 1.3 hold 4.5} 5
