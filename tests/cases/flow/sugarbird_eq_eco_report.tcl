# expect: worst setup slack down by 5.5 ps, more than 5 ps
# the top's repair round reports its router markers and is judged on slack only: the round of run eco-top-7 passes with 113 markers, one that also loses 5.5 ps of setup fails
source flow/scripts/eco_check.tcl
set input {markers 10 setup -7.5 hold -9.1}
check_eco_result $input {markers 113 setup 5.1 hold 4.1} 5 report
check_eco_result $input {markers 113 setup -13.0 hold 4.1} 5 report
