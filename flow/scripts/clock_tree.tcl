source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate (51 ohm/um) is that of the thin layers,
# while the router takes the tree to M4 and above.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# macro clock pins leave the tree while it is built
set macro_sinks {}
if {[env_or_empty CTS_MACRO_SINKS] ne ""} {
  source flow/scripts/macro_clocks.tcl
  set macro_sinks [detach_macro_clocks $::env(CTS_MACRO_SINKS)]
}

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Groups that arrive early get delay ahead of their driver (clock_balance.tcl);
# the macros then join the balanced tree, and a last round of passes takes up
# what their feeds changed.
set balance [expr {[env_or_empty CTS_BALANCE] eq "1"}]
if {$balance} {
  source flow/scripts/clock_balance.tcl
  set target [clock_balance::run $::env(CTS_MACRO_CLOCK_PORT) $::env(CTS_BALANCE_BUF)]
}
if {[llength $macro_sinks]} {
  attach_macro_clocks $macro_sinks
  estimate_parasitics -placement
}
if {$balance} {
  clock_balance::run $::env(CTS_MACRO_CLOCK_PORT) $::env(CTS_BALANCE_BUF) $target
  estimate_parasitics -placement
}

global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again now that
# the registers' mean arrival is known.
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports
report_clock_skew -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/4_cts_setup_before_repair.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/4_cts_hold_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, then hold with the margin that routing and flat timing take
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 85
# a hold repair that reaches its buffer limit keeps what it inserted, and the
# misses it leaves stand in the report below
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 85 -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage $::env(STAGE_OUT)
