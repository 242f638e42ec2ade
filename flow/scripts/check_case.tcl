# the flow's checks on a damaged copy of a stage: an SDC case replaces the
# constraints, a Tcl case edits the design
source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set case $::env(CASE)
if {[file extension $case] eq ".sdc"} {
  open_stage $::env(STAGE_IN) slow $case
} else {
  open_stage $::env(STAGE_IN) slow
  source $case
}

check_constraints
check_macros
check_supplies 0
puts "flow checks passed"
