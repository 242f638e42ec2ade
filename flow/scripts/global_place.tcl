source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage $::env(STAGE_IN) slow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A level may also place routability-driven (GPL_ROUTABILITY = 1): the placer
# then spreads cells where its wire-density estimate runs over the tracks.
set routability {}
if {[env_or_empty GPL_ROUTABILITY] eq "1"} {
  set routability -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability

source flow/scripts/scan_stitch.tcl

# the placer's buffers and the stitch's changes need their supplies
global_connect

check_constraints
check_macros
check_supplies 0

save_stage $::env(STAGE_OUT)
