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
regsub -all -line {^set_driving_cell .*\[get_ports (clk|\{clk cfg_clk\})\]$} $sdc {} sdc
set view_sdc [file rootname $::env(STAGE_OUT)].sdc
set file [open $view_sdc w]
puts $file $sdc
close $file

# extracted parasitics where the block is routed, else placement estimates;
# propagated clocks from the tree's stage on
set spef [file rootname $::env(STAGE_IN)].spef
set routed [file exists $spef]
set ::clock_tree_built [regexp {/[456]_[^/]*\.odb$} $::env(STAGE_IN)]
set corner [expr {$view eq "insertion" ? "slow" : $view}]
open_stage $::env(STAGE_IN) $corner $view_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mean clock arrival at the registers from the clock pin, in ps
if {$view eq "insertion"} {
  set insertion [mean_clock_arrival core_clk]
  puts [format "insertion delay at the slow corner: %.1f ps" $insertion]
  set file [open $::env(STAGE_OUT) w]
  puts $file [format %.1f $insertion]
  close $file
  exit
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) $::env(STAGE_OUT)
