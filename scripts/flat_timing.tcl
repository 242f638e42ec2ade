source flow/scripts/kit.tcl
source scripts/check_common.tcl

set mode [env_value SIGNOFF_MODE]
set corner [env_value SIGNOFF_CORNER]
start_check "flat timing $mode $corner"
load_case

# inputs
set tag [corner_tag $corner]
set tile_netlist [env_value TILE_NETLIST]
set top_netlist [env_value TOP_NETLIST]
set tile_spef [string map [list %CORNER% $tag] [env_value TILE_SPEF]]
set top_spef [string map [list %CORNER% $tag] [env_value TOP_SPEF]]
set sram_lib [env_value SRAM_LIB]
set sdc constraints/sugarbird_eq/$mode.sdc
set clocks [env_value CHECK_CLOCKS]
set reports [env_value CHECK_REPORTS]
set liberty [kit_liberty_files $corner]
foreach file [concat $liberty [list $sram_lib $tile_netlist $top_netlist $tile_spef $top_spef $sdc]] {
  need_file $file
}
if {$clocks ni {propagated ideal}} {
  stop "CHECK_CLOCKS is '$clocks', expected propagated or ideal"
}
file mkdir $reports

# the SRAM has only its typical view, which stands in at every corner
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
read_liberty $sram_lib

# both netlists, with every tile instance linked to the tile's netlist
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design sugarbird_eq]} {
  stop "sugarbird_eq does not link"
}
set tile_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "eq_tile"} {
    dict set tile_cells [get_full_name $cell] $cell
  }
}
set tiles [dict keys $tile_cells]
if {[llength $tiles] != 8} {
  stop "found [llength $tiles] eq_tile instances, expected 8"
}
if {[llength [get_lib_cells -quiet */eq_tile]]} {
  stop "eq_tile is linked to a Liberty cell, not to its netlist"
}
puts "tiles: [join $tiles {, }]"
set held {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      dict incr held $tile
      break
    }
  }
}
foreach tile $tiles {
  if {![dict exists $held $tile]} {
    stop "$tile holds no register"
  }
}

# parasitics, the top's own and one copy of the tile's on each instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

check_annotation

# constraints as sign-off reads them, with scan_en held by the mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. The case moves from the port
# to the flops' scan enables, so the gates pass the clock as the cell does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend enables $pin
      }
    }
  }
  set_case_analysis 1 $enables
  puts "scan_en held at 1 on the SE pins of [llength $enables] flops"
}
apply_case

with_output_to_variable unclocked { check_setup -verbose -no_clock }
if {[string trim $unclocked] ne ""} {
  puts $unclocked
  stop "registers without a clock"
}

# setup and hold
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_hold.rpt
judge "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]] min 0 ps
judge "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]] min 0 ps

# clock arrival at every register of both levels, by instance; the SRAMs are
# macros and stay out of the skew figures
set arrival {}
set level_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  set inst [$pin instance]
  if {[string match fakeram* [[$inst cell] name]]} {
    continue
  }
  set name [get_full_name $inst]
  dict set arrival $name $time
  set level top
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      set level $tile
      break
    }
  }
  dict lappend level_of $level $name
}
if {$clocks eq "ideal"} {
  puts "clock skew and insertion delay: not measured, the clocks are ideal"
  lappend check_failures "clock skew not measured with ideal clocks"
  finish_check
}

proc spread {names} {
  set times [lmap name $names {dict get $::arrival $name}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high]
}

# insertion delay and skew within each level
foreach level [concat $tiles top] {
  if {![dict exists $level_of $level]} {
    stop "no clocked register in $level"
  }
  set names [dict get $level_of $level]
  lassign [spread $names] low mean high
  figure "$level registers" [llength $names] "" 0
  figure "$level insertion delay, mean" $mean ps
  figure "$level insertion delay, least" $low ps
  figure "$level insertion delay, greatest" $high ps
  if {$level eq "top"} {
    figure "skew within the top" [expr {$high - $low}] ps
  } else {
    judge "skew within $level" [expr {$high - $low}] max [env_value TILE_SKEW_PS] ps
  }
}

# the registers that a tile pin reaches, inside the tile or outside it
proc registers_at {pin side tile inside} {
  if {$side eq "fanin"} {
    set reached [get_fanin -to $pin -startpoints_only -flat]
  } else {
    set reached [get_fanout -from $pin -endpoints_only -flat]
  }
  set found {}
  foreach other $reached {
    set name [get_full_name [$other instance]]
    if {[dict exists $::arrival $name] && ([string first $tile/ $name] == 0) == $inside} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# skew across the levels, between the registers on both sides of each tile
# pin; outside a tile they are the top's, or a neighbour's on the bus
foreach tile $tiles {
  set worst 0
  set worst_pair {}
  set pairs 0
  foreach pin [get_pins -of_objects [dict get $tile_cells $tile]] {
    if {[get_property $pin direction] eq "input"} {
      set outer [registers_at $pin fanin $tile 0]
      set inner [registers_at $pin fanout $tile 1]
    } else {
      set outer [registers_at $pin fanout $tile 0]
      set inner [registers_at $pin fanin $tile 1]
    }
    incr pairs [expr {[llength $outer] * [llength $inner]}]
    foreach a $outer {
      foreach b $inner {
        set difference [expr {abs([dict get $arrival $a] - [dict get $arrival $b])}]
        if {$difference > $worst} {
          set worst $difference
          set worst_pair [list $a $b]
        }
      }
    }
  }
  if {!$pairs} {
    stop "no register pair found across the boundary of $tile"
  }
  figure "$tile register pairs across the boundary" $pairs "" 0
  judge "skew across the boundary of $tile" $worst max [env_value LEVEL_SKEW_PS] ps
  if {[llength $worst_pair]} {
    puts "  worst pair: [join $worst_pair { and }]"
  }
}

finish_check
