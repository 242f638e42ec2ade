source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage $::env(STAGE_IN) slow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven

source flow/scripts/scan_stitch.tcl

# the placer's buffers and the stitch's changes need their supplies
global_connect

check_constraints
check_macros
check_supplies 0

save_stage $::env(STAGE_OUT)
