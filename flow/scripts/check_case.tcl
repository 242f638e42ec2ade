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

# every check runs, so that a case is judged by its own check even where an
# earlier one also fails on the stage it damages
set failed 0
foreach check {check_constraints check_macros {check_supplies 0}} {
  if {[catch $check message]} {
    puts "Error: $message"
    incr failed
  }
}
if {$failed} {
  error "$failed of the flow's checks failed"
}
puts "flow checks passed"
