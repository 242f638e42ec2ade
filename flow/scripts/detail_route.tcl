source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set ::clock_tree_built 1
open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS)

detailed_route \
  -or_seed 42 \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -output_drc $reports/5_2_route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt

save_stage $::env(STAGE_OUT)
