create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# crossings
# The clocks stay asynchronous in shift, and every chain keeps to one of them.
# Paths between them pass an eq_sync or a held word, as in func, and keep a
# bound of one shift period without a hold check.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 10000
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
# Shift holds scan_en at 1, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# resets
# rst_n and cfg_rst_n are asynchronous and each meets a two-flop synchronizer
# in its own domain, bounded as in func.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 10000
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ports, half the shift period outside
set core_inputs [get_ports {bus_in_* chn_data chn_addr chn_last chn_valid smp_tdata smp_tuser smp_tlast smp_tvalid res_tready}]
set core_outputs [get_ports {bus_out_* chn_ready smp_tready res_tdata res_tuser res_tlast res_tvalid}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 5000 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata}]

# scan, chains 0 to 35 on core_clk and chain 36 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[36]}]
