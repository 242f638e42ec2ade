source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set ::clock_tree_built 1
open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set spef [file rootname $::env(STAGE_OUT)].spef
set fillers {}
foreach vt $vt_tags {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}$vt
  }
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# placement and master of every cell, to find what a repair touched
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getOrigin] [[$inst getMaster] getName]]
  }
  return $states
}

extract $spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "extracted: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# markers that detailed routing left
set markers 0
set drc_report $reports/5_2_route_drc.rpt
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [read [open $drc_report]]]
}
puts "detailed routing left $markers markers"

# One repair round on extracted parasitics, where slack is missing or markers
# are left. The wires of every net whose pins moved are removed and routed again.
if {$setup < 0 || $hold < 0 || $markers > 0} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 90 -max_buffer_percent 5
  detailed_placement
  set after [cell_states]

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [dict keys $after]] - [llength [dict keys $before]]}] cells added, [dict size $touched] nets to route again"

  global_route -end_incremental -allow_congestion
  detailed_route \
    -or_seed 42 \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $reports/6_eco_drc.rpt \
    -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supplies
  extract $spef
}

# final timing on extracted parasitics, both corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_hold.rpt
report_clock_skew -digits 1 > $reports/6_skew.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $::env(STAGE_OUT)
