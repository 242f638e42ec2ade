create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Every port meets a flop on each side of the boundary. The tile keeps 30% of
# the period (283 ps) and the top the other 660 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# pass-through bus
set_input_delay {*}$outside -max 660 [get_ports {bus_in_data bus_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {bus_in_data bus_in_valid}]
set_output_delay {*}$outside -max 660 [get_ports {bus_out_data bus_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {bus_out_data bus_out_valid}]

# column hub: reset, commands, channel rows, samples and directions in, partial sums out
set hub_inputs [get_ports {rst_n cmd_* row_* smp_* dir_*}]
set_input_delay {*}$outside -max 660 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set_output_delay {*}$outside -max 660 [get_ports sum_*]
set_output_delay {*}$outside -min 0 [get_ports sum_*]

# scan
set_input_delay {*}$outside -max 660 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 660 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
