source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage $::env(STAGE_IN) slow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# a buffer at each port that meets logic
source flow/scripts/port_buffers.tcl
buffer_ports [unbuffered_ports] $::env(PORT_BUF) portbuf

# slew, capacitance and fanout, then legal rows; a level may keep a margin
# (REPAIR_SLEW_MARGIN, percent of the limits) for what the router adds
set design_margins {}
if {[env_or_empty REPAIR_SLEW_MARGIN] ne ""} {
  set design_margins [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)]
}
repair_design {*}$design_margins
global_connect
detailed_placement

# setup repair on placement parasitics, mainly the buffering of long wires
# and wide fanouts; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
check_macros
check_supplies

# placed timing, ideal clocks
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "[llength [unbuffered_ports]] ports without a buffer"
tee -quiet -file $reports/3_place_cells.rpt {report_cell_usage -verbose}

save_stage $::env(STAGE_OUT)
