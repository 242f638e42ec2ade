# run: flat-func-slow
# expect: miss: skew within g_tile[2].u_tile
# the clock gates of one tile four times slower on late clock paths, which delays every gated register
set ::env(CHECK_CLOCKS) propagated
proc damage {} {
  set gates {}
  foreach cell [get_cells -hierarchical *] {
    if {[string first "g_tile\[2\].u_tile/" [get_full_name $cell]] == 0 && [string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    }
  }
  set_timing_derate -late -clock -cell_delay 4.0 $gates
}
