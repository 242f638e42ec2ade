# run: flat-func-slow
# expect: miss: worst setup slack
# every cell twice as slow on late paths as its tables, as a wrong corner's library would give
proc damage {} {
  set_timing_derate -late -cell_delay 2.0
}
