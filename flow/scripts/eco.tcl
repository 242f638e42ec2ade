source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/eco_check.tcl
source flow/scripts/port_buffers.tcl

set ::clock_tree_built 1
set reports $::env(REPORTS)

# The round saves its database under a side name and renames it to the
# stage's output only once its result has passed the comparison with its
# input, so a stopped or worse round never leaves an output for later stages.
set stage_out $::env(STAGE_OUT)
set rejected [file join [file dirname $stage_out] 6_eco_rejected.odb]
set check_spef [file join [file dirname $stage_out] 6_eco_check.spef]
file delete $stage_out $rejected $check_spef $reports/6_eco_drc.rpt $reports/6_eco_compare.rpt \
  {*}[glob -nocomplain $reports/6_eco_route_*.log]

open_stage_corners $::env(STAGE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
if {[env_or_empty HOLD_CELLS] ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
set block [ord::get_db_block]
set fillers {}
foreach vt $vt_tags {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}$vt
  }
}

# placement and master of every cell, to find what a repair touched
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getOrigin] [[$inst getMaster] getName]]
  }
  return $states
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The tree gives its nets a non-default rule of twice the width and spacing
# on every layer. On M1 and M2 their wires are only the stubs at the cells'
# clock pins, which lie 18 nm (M1) and 27 nm (M2) from the followpin rails,
# inside the rule's 36 nm but outside the kit's 18 nm. The tile's round of
# run eco-tile-11 left 332 router markers, 328 of them Metal Spacing of
# exactly that kind between a clock net and a rail, none closer than the
# kit's spacing, and 30 router passes did not clear them (run eco-tile-12).
# The round routes with the rule's spacing on M1 and M2 set to the kit's;
# the layers above keep the tree's rule. The sign-off deck checks the kit's
# spacing only.
proc ndr_kit_spacing {layers} {
  set tech [[ord::get_db] getTech]
  set count 0
  foreach ndr [[ord::get_db_block] getNonDefaultRules] {
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "no layer $name for the non-default rules"
      }
      set rule [$ndr getLayerRule $layer]
      if {$rule ne "NULL" && [$rule getSpacing] > [$layer getSpacing]} {
        $rule setSpacing [$layer getSpacing]
        incr count
      }
    }
  }
  return $count
}

proc route_markers {report} {
  return [regexp -all -line {^violation type} [read_file $report]]
}

# The router can stop on a pin that has lost its access points (DRT-1231),
# on a net that the round did not touch: the top's first full round stopped
# so in its third pass of rerouting (run eco-top-2). The wires of the nets
# that the log names are then removed, and routing starts again from its
# first pass, at most ECO_ROUTE_ATTEMPTS times.
proc route_eco {block reports} {
  set attempts $::env(ECO_ROUTE_ATTEMPTS)
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $reports/6_eco_route_$attempt.log
    file delete $reports/6_eco_drc.rpt
    set command [list detailed_route -or_seed 42 -droute_end_iter $::env(ECO_DROUTE_END_ITER) \
      -output_drc $reports/6_eco_drc.rpt -verbose 1]
    set failed [catch {tee -file $log $command} message]
    set text [read_file $log]
    set counts [lmap {match count} [regexp -all -inline -line {Number of violations = (\d+)} $text] {set count}]
    puts "eco: routing attempt $attempt of $attempts, markers by pass: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"
    if {!$failed} {
      return
    }

    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "routing stopped in attempt $attempt: $message"
    }
    if {$attempt == $attempts} {
      error "routing stopped on DRT-1231 in each of $attempts attempts: $message"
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
      puts "eco: $pin has no access point; the wires of [$net getName] are removed"
    }
  }
}

# slack on the extracted parasitics of the routed stage
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "extracted: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
set ports [unbuffered_ports]
puts "[llength $ports] ports without a buffer: [lmap port $ports {$port getName}]"
if {!$::env(ECO_PORT_BUFFERS)} {
  set ports {}
}

# markers that detailed routing left
set markers [route_markers $reports/5_2_route_drc.rpt]
puts "detailed routing left $markers markers"

# One repair round on extracted parasitics, where slack is missing or within
# the setup margin, markers are left or a port has no buffer of its own. The wires of every net whose pins moved are removed and routed again.
set setup_margin $::env(ECO_SETUP_MARGIN)
set routed 0
set stopped 0
if {$setup < $setup_margin * 1e-12 || $hold < 0 || $markers > 0 || [llength $ports]} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  # Slew and capacitance first: the top's global route left nine pins over
  # the 320 ps slew limit after its setup repair moved wires (up to 397 ps).
  repair_design -max_utilization 90
  if {$setup < $setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90
  }
  # One call of hold repair can stop with endpoints left that a second call
  # repairs: on the top after its tree, a second call took the worst hold
  # slack from -83.0 ps to the 10 ps margin with 2,926 more buffers. So it
  # is called again while misses are left and each call gains, at most four
  # times.
  set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
  for {set call 1} {$call <= 4} {incr call} {
    set before_hold [sta::worst_slack_cmd min]
    if {$before_hold >= $hold_margin} {
      break
    }
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 90 -max_buffer_percent 5} message]} {
      puts "hold repair stopped: $message"
      break
    }
    set after_hold [sta::worst_slack_cmd min]
    puts [format "hold repair call %d: worst hold %.1f ps to %.1f ps" $call [expr {$before_hold * 1e12}] [expr {$after_hold * 1e12}]]
    if {$after_hold <= $before_hold} {
      break
    }
  }
  # Port buffers go in after repair, which would read their new nets with
  # no parasitics: on the tile it then found a hold miss that was not there
  # and put five buffers on scan_in[3]'s paths (run signoff-tile-3).
  buffer_ports $ports $::env(PORT_BUF) portbuf_eco
  # Only new and resized cells move: the rest are locked while the placer
  # legalises, so that the round reroutes the nets of the cells it changed
  # and not those of neighbours pushed aside (349 cells moved in run
  # eco-tile-11, for 49 resized and 9 added).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placed} {
    error "detailed placement of the changed cells stopped: $message"
  }
  set after [cell_states]
  set moved 0
  set resized 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      continue
    }
    lassign [dict get $before $name] x0 y0 master0
    lassign [dict get $after $name] x1 y1 master1
    if {$master0 ne $master1} {
      incr resized
    } elseif {$x0 != $x1 || $y0 != $y1} {
      incr moved
    }
  }
  puts "eco: $resized cells resized, $moved unchanged cells moved"

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [dict keys $after]] - [llength [dict keys $before]]}] cells added, [dict size $touched] nets to route again"

  set routed 1
  set stopped [catch {
    puts "eco: [ndr_kit_spacing {M1 M2}] non-default layer rules take the kit's spacing"
    global_route -end_incremental -allow_congestion
    route_eco $block $reports
    filler_placement $fillers
    global_connect
    check_placement -verbose
    check_supplies
  } message]
}

save_stage $rejected
if {$stopped} {
  error "repair round stopped: $message\ndatabase saved as $rejected"
}

# fresh extraction of the result, read at both corners like the input's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $check_spef
foreach corner {slow fast} {
  read_spef -corner $corner $check_spef
}

# result against input
set input [dict create markers $markers setup [expr {$setup * 1e12}] hold [expr {$hold * 1e12}]]
set result [dict create \
  markers [expr {$routed ? [route_markers $reports/6_eco_drc.rpt] : $markers}] \
  setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
  hold [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[catch {check_eco_result $input $result $::env(ECO_SLACK_LOSS) [env_or_empty ECO_MARKER_LIMIT] $reports/6_eco_compare.rpt} message]} {
  error "$message\ndatabase saved as $rejected"
}
file rename $rejected $stage_out
