create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# crossings
# core_clk and cfg_clk are asynchronous. Every signal between them passes an
# eq_sync, or is a held settings or count word that a synchronized request
# loads, so no hold check applies. The word must still arrive within one core
# period of its request, which this bound keeps for every crossing.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 943
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 943
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan enable
# Sign-off holds scan_en at 0 in this mode. The flow leaves it free, so that
# repair also sees the scan paths, whose hold check is the same as in shift.
# scan_en itself switches only between 10 ns shift cycles, so in the flow its
# own paths get that period in place of the core clock's.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 10000 -from [get_ports scan_en]
}

# electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Before the tree the clocks are ideal, but a port path's budget counts from
# the mean register arrival, and the derates act on the latency of both of
# its clock paths, which share only the root: about a tenth of the top's
# 520 ps mean arrival at the slow corner. The res_tready paths met at
# placement and missed by 36.2 ps after the tree (runs place-top-11 and
# cts-top-14). Until the tree is built the flow takes that tenth off each
# core port budget, so that placement and its repair see those paths.
set port_margin 0
if {![info exists ::env(SIGNOFF_MODE)] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set port_margin 50
}

# resets
# rst_n and cfg_rst_n are asynchronous and each meets a two-flop synchronizer
# in its own domain. The bound of one core period keeps their wires short, and
# they have no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 943
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# pass-through bus, 377 ps outside
set_input_delay {*}$core_outside -max [expr {377 + $port_margin}] [get_ports {bus_in_lo_* bus_in_hi_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {bus_in_lo_* bus_in_hi_*}]
set_output_delay {*}$core_outside -max [expr {377 + $port_margin}] [get_ports {bus_out_lo_* bus_out_hi_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {bus_out_lo_* bus_out_hi_*}]

# channel updates, 377 ps outside
set_input_delay {*}$core_outside -max [expr {377 + $port_margin}] [get_ports {chn_data chn_addr chn_last chn_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {chn_data chn_addr chn_last chn_valid}]
set_output_delay {*}$core_outside -max [expr {377 + $port_margin}] [get_ports chn_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chn_ready]

# sample stream, 472 ps outside
set_input_delay {*}$core_outside -max [expr {472 + $port_margin}] [get_ports {smp_tdata smp_tuser smp_tlast smp_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_tdata smp_tuser smp_tlast smp_tvalid}]
set_output_delay {*}$core_outside -max [expr {472 + $port_margin}] [get_ports smp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_tready]

# result stream, 472 ps outside
set_input_delay {*}$core_outside -max [expr {472 + $port_margin}] [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max [expr {472 + $port_margin}] [get_ports {res_tdata res_tuser res_tlast res_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_tdata res_tuser res_tlast res_tvalid}]

# register port, half the configuration period outside
set_input_delay {*}$cfg_outside -max 2500 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata}]

# scan
# Chains 0 to 35 are on core_clk (32 of them through the tiles) and chain 36 is
# on cfg_clk. The tiles' scan pins keep 660 ps outside a tile, of which the
# top's ports take 377 ps. scan_en reaches registers of both clocks.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max [expr {377 + $port_margin}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {377 + $port_margin}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
# scan_in[32] to scan_in[35] begin the top's own chains at a register's scan
# input, which loads only in shift (10 ns cycles); sign-off holds scan_en at 0
# here, which cuts them. The flow leaves scan_en free, so it bounds them at
# the shift period and keeps their hold check.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 10000 -from [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
}
set_output_delay {*}$core_outside -max [expr {377 + $port_margin}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 2500 [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[36]}]
