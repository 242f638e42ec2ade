source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set ::clock_tree_built 1
open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS)

# M2 and M3 carry the cells' pin access, so they keep more room back
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# Slew and capacitance repair on the global-route estimate routes the nets
# it changed again after every buffer it inserts, a pass of the router over
# the whole grid each time. On the top it ran more than 12 minutes without
# finishing its first thousand nets (run cts-top-12), so a level may take
# that repair on the placement estimate ahead of routing.
set design_repair_first [expr {[env_or_empty GRT_DESIGN_REPAIR] eq "placement"}]
set design_margins {}
if {[env_or_empty REPAIR_SLEW_MARGIN] ne ""} {
  set design_margins [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)]
}
if {$design_repair_first} {
  estimate_parasitics -placement
  repair_design {*}$design_margins
  global_connect
  detailed_placement
}

pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt

# repair on global-route parasitics, then route what the repair moved
estimate_parasitics -global_routing
# the worst paths on the router's estimate before any repair, to set against
# the tree stage's report on the placement estimate
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/5_1_setup_before_repair.rpt
if {!$design_repair_first} {
  repair_design
}
# A level may pass more options to this setup repair (GRT_SETUP_OPTIONS), for
# example -skip_buffer_removal where the tree stage's hold cells must stay.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 85 \
  {*}[env_or_empty GRT_SETUP_OPTIONS]
# a hold repair that reaches its buffer limit keeps what it inserted, and the
# misses it leaves stand in the report below
if {$::env(ROUTE_HOLD_REPAIR)} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 85 -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
  }
}
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_1_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $::env(STAGE_OUT)
