# Clock balance, then hold repair after global routing with a setup repair
# ahead of it, on the
# router's estimate with the clock nets at the extracted figure
# (flow/scripts/router_estimate.tcl), so that detailed routing starts with
# hold met on the estimate that agrees with the extraction.
#
# The top repaired hold after its tree only, on the placement estimate, and
# routed with the rest left to the repair round after detailed routing: on
# the routed top of run route-top-7 that round faced 1,466 endpoints under
# its 5 ps margin, and a round of that size (1,826 hold buffers in run
# eco-top-4) stalled the rerouting at 4,138 markers. The router's estimate
# with the kit's clock figures runs the clock about 26 ps late on every
# branch, and with the clock nets at the extracted capacitance it found the
# same endpoints under the margin as the extraction, within 96 and 112 of
# 1,466 (compare_parasitics, view global_route_clock, run route-top-7).
#
# Hold repair on the router's own estimate reroutes each net it changes
# before it times the next, and at the top it ran 25 minutes without ending
# its first pass. Here the estimate is read back as SPEF, the nets that the
# repair changes get the placement estimate (their buffers stand next to
# their loads), and the changed nets are routed again globally at the end.

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/router_estimate.tcl

set ::clock_tree_built 1
open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
if {[env_or_empty HOLD_CELLS] ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
set reports $::env(REPORTS)
file mkdir $reports
set spef_dir [file join [file dirname $::env(STAGE_OUT)] route_hold_spef]
file delete -force $spef_dir

# The same adjustments as the global-route stage, so that the incremental
# route at the end sees the same capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

proc ps_text {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The placement estimate first, so that what the repair changes is estimated
# without the router; the merged estimate then replaces it on every net.
set_wire_rc -signal -layer M3
lassign $::env(CTS_CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# A level whose tree stage balances the clock (CTS_BALANCE) balances it again
# on this estimate (flow/scripts/route_balance.tcl), and the port budgets,
# which count from the registers' mean arrival, are read again after it.
if {[env_or_empty CTS_BALANCE] eq "1"} {
  source flow/scripts/macro_clocks.tcl
  source flow/scripts/clock_balance.tcl
  source flow/scripts/route_balance.tcl
  route_balance::run $::env(CTS_MACRO_CLOCK_PORT) $::env(CTS_BALANCE_BUF) $spef_dir
  read_constraints $::env(SDC_FLOW)
} else {
  router_clock_spef $spef_dir
  estimate_parasitics -placement
  read_router_clock_spef $spef_dir
}

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts "router estimate with the clock at the extracted figure: worst setup [ps_text $setup_before] ps, worst hold [ps_text $hold_before] ps"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_hold_before_repair.rpt

# placement and master of every cell, to lock what the repair leaves alone
proc cell_masters {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [[$inst getMaster] getName]
  }
  return $states
}

set block [ord::get_db_block]
# A level may repair hold here to a margin of its own (ROUTE_HOLD_MARGIN),
# for the error of this estimate against the extraction of the routed level.
set ::route_hold_margin [expr {[env_or_empty ROUTE_HOLD_MARGIN] ne "" ? $::env(ROUTE_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]
set hold_margin [expr {$::route_hold_margin * 1e-12}]

# One round of repair on the estimate, then the changed nets routed again.
# The router takes some nets that cross the SRAM spine at more than twice
# their length: in run route-top-7 a buffer of u_chan_in drove 148 um of pins
# over 350 um of wire (52 fF, 173 ps), which the placement estimate had put
# at 22.6 fF, and the input chn_valid missed setup by 77.6 ps on extraction.
# Slew and capacitance repair and rebuffering on this estimate split such
# nets where the router's length shows. The options of the global-route
# stage's setup repair apply (GRT_SETUP_OPTIONS).
proc repair_round {round block hold_margin reports} {
  set before [cell_masters]
  global_route -start_incremental
  repair_design -max_utilization 85
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 85 \
    {*}[env_or_empty GRT_SETUP_OPTIONS]
  puts "round $round, after slew and setup repair: worst setup [ps_text [sta::worst_slack_cmd max]] ps, worst hold [ps_text [sta::worst_slack_cmd min]] ps"

  # One call of hold repair can stop with endpoints left that a second call
  # repairs (run cts-top-8), so it is called again while misses are left and
  # each call gains, at most four times. Setup keeps its margin: the repair
  # does not take a hold cell that breaks a setup path.
  for {set call 1} {$call <= 4} {incr call} {
    set worst [sta::worst_slack_cmd min]
    if {$worst >= $hold_margin} {
      break
    }
    if {[catch {repair_timing -hold -hold_margin $::route_hold_margin -setup_margin 0 \
        -max_utilization 85 -max_buffer_percent 10} message]} {
      puts "hold repair stopped: $message"
      break
    }
    set after [sta::worst_slack_cmd min]
    puts "round $round, hold repair call $call: worst hold [ps_text $worst] ps to [ps_text $after] ps"
    if {$after <= $worst} {
      break
    }
  }

  # Only the new cells move: the rest are locked while the placer legalises,
  # so that the incremental route changes the nets of the new cells and not
  # those of neighbours pushed aside.
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  set placed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placed} {
    error "detailed placement of the repair's cells stopped: $message"
  }
  puts "round $round added $added cells"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_hold_$round.rpt
  check_placement -verbose
}

# The nets that a round changes are timed on the placement estimate until
# the round's incremental route, and the router can take them longer: in the
# probe of run groute-top-13 one AO22x2 of column hub 2 then took 427.7 ps
# on a net that the router had routed long after the round, and tile 6 into
# the hub read -334.6 ps. A second round repairs on the estimate of the
# rerouted nets. Each round starts from the placement estimate, so that the
# repair does not route each net it changes before it times the next.
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
    read_router_clock_spef $spef_dir
  }
  repair_round $round $block $hold_margin $reports
  router_clock_spef $spef_dir
  read_router_clock_spef $spef_dir
  puts "round $round, rerouted: worst setup [ps_text [sta::worst_slack_cmd max]] ps, worst hold [ps_text [sta::worst_slack_cmd min]] ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_hold_drv_$round.rpt
}

# The report reads the same estimate, with the second round's nets routed.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_hold_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_1_hold_hold.rpt
report_tns -digits 1
report_wns -digits 1
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
puts "after hold repair: worst setup [ps_text $setup_after] ps (was [ps_text $setup_before]), worst hold [ps_text $hold_after] ps (was [ps_text $hold_before])"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $::env(STAGE_OUT)
