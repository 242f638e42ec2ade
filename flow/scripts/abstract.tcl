source flow/scripts/kit.tcl

# one corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
set view $::env(CORNER_VIEW)
if {$view eq "lef"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
  exit
}

# The views come from the functional SDC less the clock's driving cell,
# which write_timing_model would count into every arc.
set sdc [read [open $::env(SDC_FLOW)]]
regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $sdc {} sdc
set view_sdc [file rootname $::env(STAGE_OUT)].sdc
set file [open $view_sdc w]
puts $file $sdc
close $file

open_stage $::env(STAGE_IN) $view $view_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) $::env(STAGE_OUT)
