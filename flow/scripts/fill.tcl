source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

# Each threshold flavour needs fillers of its own implant.
set fillers {}
foreach vt $vt_tags {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

save_stage $::env(STAGE_OUT)
