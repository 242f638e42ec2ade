# Marker round after a repair round that its own check rejected: the nets
# that the round's router markers name get new global routes and are routed
# again, and the result is checked against the repair round's input.
#
# The top's repair round met setup and hold on its extraction but left 113
# router markers, 33 of them shorts on M6 and 16 on M5 over SRAM column 2,
# on a few nets that it had routed again across the column (smp_valid[7]
# alone in 31 of them); its later passes changed nothing (run eco-top-7).
# Each pass of the router mends a marker only within the guides that the
# incremental global route gave the net, so those nets get new guides here:
# each is disconnected from one pin and connected again, which the global
# router counts as a change, and its wires are removed.
#
# STAGE_IN is the round's saved database (6_eco_rejected.odb), STAGE_OUT
# the level's final database, written only when the result passes.
#
# Not a stage of the flow: run once on the top of run route-top-10 (commit
# 7022690 and 4c05b27), where it left 2 router markers, but
# sign-off's DRC and routing check then found thousands of markers that the
# repair round's own database does not have (run signoff-top-8 and the
# routing-only probe routing-eco-top-7, runs/route-top-10.rst). Kept for
# the record; make does not call it.

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/eco_check.tcl

set ::clock_tree_built 1
set reports $::env(REPORTS)
set stage_out $::env(STAGE_OUT)
set check_spef [file join [file dirname $stage_out] 6_eco_markers_check.spef]
set round_report $reports/6_eco_drc.rpt
set round_compare $reports/6_eco_compare.rpt
set marker_report $reports/6_eco_markers_drc.rpt
file delete $stage_out $check_spef $marker_report $reports/6_eco_markers_compare.rpt \
  {*}[glob -nocomplain $reports/6_eco_markers_route_*.log]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc route_markers {report} {
  return [regexp -all -line {^violation type} [read_file $report]]
}

# the repair round's input figures, from its comparison report
proc round_input {report} {
  set text [read_file $report]
  set figures {}
  foreach {key pattern} {markers {router markers\s+(-?\d+)\s} setup {worst setup \(ps\)\s+(-?[\d.]+)\s} hold {worst hold \(ps\)\s+(-?[\d.]+)\s}} {
    if {![regexp -line $pattern $text -> value]} {
      error "$report has no input figure for $key"
    }
    dict set figures $key $value
  }
  return $figures
}

# signal nets named in a router marker report
proc marker_nets {block report} {
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $report]] {
    dict set names $name 1
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the block"
    }
    if {[$net isSpecial]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The router can stop on a pin that has lost its access points (DRT-1231);
# the wires of the nets that its log names are then removed, and routing
# starts again, at most ECO_ROUTE_ATTEMPTS times, as in the repair round.
proc route_again {block reports} {
  set attempts $::env(ECO_ROUTE_ATTEMPTS)
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $reports/6_eco_markers_route_$attempt.log
    file delete $reports/6_eco_markers_drc.rpt
    set command [list detailed_route -or_seed 42 -droute_end_iter $::env(ECO_DROUTE_END_ITER) \
      -output_drc $reports/6_eco_markers_drc.rpt -verbose 1]
    set failed [catch {tee -file $log $command} message]
    set text [read_file $log]
    set counts [lmap {match count} [regexp -all -inline -line {Number of violations = (\d+)} $text] {set count}]
    puts "eco markers: routing attempt $attempt of $attempts, markers by pass: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt == $attempts} {
      error "routing stopped in attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "routing stopped on $pin, which has no net to route again"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco markers: $pin has no access point; the wires of [$net getName] are removed"
    }
  }
}

set input [round_input $round_compare]
set markers [route_markers $round_report]

open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

set nets [marker_nets $block $round_report]
if {![llength $nets]} {
  error "the round's $markers markers name no signal net"
}
puts "eco markers: $markers markers of the repair round name [llength $nets] signal nets: [lmap net $nets {$net getName}]"

global_route -start_incremental
# A net that the flow holds as dont_touch (the ports' nets behind their
# buffers) keeps its guides and only loses its wires.
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne "" && ![$net isDoNotTouch]} {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
route_again $block $reports
global_connect
check_placement -verbose
check_supplies

# fresh extraction of the result, read at both corners like the round's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $check_spef
foreach corner {slow fast} {
  read_spef -corner $corner $check_spef
}
set result [dict create \
  markers [route_markers $marker_report] \
  setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
  hold [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[catch {check_eco_result $input $result $::env(ECO_SLACK_LOSS) [env_or_empty ECO_MARKER_LIMIT] $reports/6_eco_markers_compare.rpt} message]} {
  save_stage [file join [file dirname $stage_out] 6_eco_markers_rejected.odb]
  error "$message\ndatabase saved as 6_eco_markers_rejected.odb"
}
save_stage $stage_out
