# run: regfile-slow
# expect: miss: read setup slack
# the register file's cells three times slower than their tables, as a wrong library would give
proc damage {} {
  set_timing_derate -late -cell_delay 3.0 [get_cells u_regfile/*]
}
