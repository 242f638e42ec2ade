# The tree builder would put the SRAMs and the tiles on one macro tree, apart
# from the registers: the SRAMs then clock well ahead of their feeders and the
# tiles' own registers after the top's. Their clock pins leave the net while
# the tree is built and join it afterwards through a buffered feed from the
# tree node whose arrival fits. A tile must clock its insertion delay ahead of
# the top's registers, earlier than any node near the outer columns. An SRAM
# joined straight to a leaf net had delayed that leaf's registers by 170 ps,
# so it gets a feed too.

# The tree builder, the feeds and the balance put clock buffers where the
# tree wants them, over a tile or an SRAM too, and the placer moves them to
# legal sites only at the end of the stage. There the first legalisation
# after the balance moved a cell by 60.3 um, and the east bus edge's
# registers, which the balance had brought to within 12 ps of the mean
# arrival (595.7 ps), read 679 ps on the tree stage's own estimate of its
# saved database and 783.5 ps on extraction (run route-top-7;
# compare_parasitics, view tree). Every measurement of the clock is therefore
# taken on a legal placement.
proc legal_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}

proc macro_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [string match -nocase clk* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [macro_clock_pin $inst]
    set net [$iterm getNet]
    lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock pins of [llength $detached] macros detached from the tree"
  gate_clusters
  return $detached
}

# With the macros gone, the tree builder's macro tree carries the clock
# gates, and it clusters them by its own rule: at the top, groups of up to 4
# gates within 236.8 um. One such leaf buffer stood at the die's south edge
# in the channel beside tile 2 and drove a result gate 125 um west of it and,
# through two long-wire buffers of the tree's clock-net repair, the east bus
# edge's gate 190 um north-east: 245 um of wire, whose delay the extraction
# put at 101.5 ps against the tree stage's 39.3 ps, so the east bus edge's
# registers clocked 104.6 ps later than the tree stage saw (run route-top-7;
# compare_parasitics, views tree and extracted). CTS_GATE_CLUSTER_SIZE and
# CTS_GATE_CLUSTER_DIAMETER set that tree's clusters as the registers' are
# set.
proc gate_clusters {} {
  set options {}
  if {[env_or_empty CTS_GATE_CLUSTER_SIZE] ne ""} {
    lappend options -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE)
  }
  if {[env_or_empty CTS_GATE_CLUSTER_DIAMETER] ne ""} {
    lappend options -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)
  }
  if {[llength $options]} {
    set_cts_config {*}$options
    puts "clock gates clustered with $options"
  }
}

# insertion delay of a hardened block in ps at the slow corner, as its own
# flow measured it
proc macro_insertion {master} {
  set file [string map [list %MASTER% $master] [env_or_empty MACRO_INSERTION]]
  if {$file eq "" || ![file exists $file]} {
    return 0.0
  }
  return [string trim [read [open $file]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# arrival of a rising clock edge at a pin, in ps at the slow corner
proc clock_arrival_ps {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock slow]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# Outputs of the tree's buffers between the clock port and the first clock
# gate, so that no feed lands behind a gate: {net arrival x y} in ps at the
# slow corner, late or midway between early and late.
# With ::feed_from_registers set (clock_balance.tcl sets it for the feeds of
# late register groups where CTS_FEED_TREE = registers), only nodes below the
# register tree's root buffer (clkbuf_regs_*) are offered. A group fed from
# the tree builder's gate tree shares only the clock port with the register
# tree, so the derates on both clock paths count in full: in run route-top-8
# about 70 ps of the -111.8 ps worst setup path. In a probe from the placement
# of that build (run groute-top-13) that path class went from -99.2 to -35.0 ps
# on the router's estimate. Not yet the level's default.
proc clock_nodes {measure {exclude {}}} {
  set block [ord::get_db_block]
  set nodes {}
  set registers_only [expr {[info exists ::feed_from_registers] && $::feed_from_registers}]
  set root [[$block findBTerm $::env(CTS_MACRO_CLOCK_PORT)] getNet]
  set arrival [pin_arrival_ps $::env(CTS_MACRO_CLOCK_PORT) $measure]
  if {$arrival ne "" && !$registers_only} {
    set box [[lindex [[$block findBTerm $::env(CTS_MACRO_CLOCK_PORT)] getBPins] 0] getBBox]
    lappend nodes [list $root $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inside
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [expr {$inside || [string match clkbuf_regs_* [$inst getName]]}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set node [$output getNet]
        if {[$node getName] in $exclude} {
          continue
        }
        lappend queue [list $node $below]
        if {$registers_only && !$below} {
          continue
        }
        set arrival [pin_arrival_ps [$inst getName]/[[$output getMTerm] getName] $measure]
        if {$arrival ne ""} {
          lappend nodes [list $node $arrival {*}[pin_location $output]]
        }
      }
    }
  }
  if {![llength $nodes]} {
    error "no clock tree buffers found to feed from"
  }
  return $nodes
}

proc pin_arrival_ps {pin_name measure} {
  if {$measure eq "late"} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
  }
  return [clock_arrival_ps $pin_name core_clk]
}

# The node whose arrival, plus about 20 ps for its first buffer and
# CTS_FEED_STAGE_PS for each stage of feed, comes nearest below the aim; the
# rest is made up with pad buffers of about 18 ps each. Length and pads cost
# a little on their own, so that near nodes and short pads win.
proc choose_node {nodes x y aim} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spacing $::env(CTS_FEED_SPACING)
  set stage $::env(CTS_FEED_STAGE_PS)
  set best {}
  set earliest {}
  foreach node $nodes {
    lassign $node net arrival node_x node_y
    set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 20.0 + $stage * ceil($distance / $spacing)}]
    if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
      set earliest [list $estimate $net $node_x $node_y 0 $distance $arrival]
    }
    set gap [expr {$aim - $estimate}]
    if {$gap < -3.0} {
      continue
    }
    set pads [expr {max(0, int(round($gap / 18.0)))}]
    set cost [expr {abs($gap - 18.0 * $pads) + 0.05 * $distance + 3.0 * $pads}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $node_x $node_y $pads $distance $arrival]
    }
  }
  return [lrange [expr {$best ne "" ? $best : $earliest}] 1 end]
}

# Feeds for clock input pins, each to its own target arrival in ps: entries
# {name iterm target}. The first pass picks a node and pads for each pin,
# and the later ones correct the pads by the error measured, or move to an
# earlier node where pads alone cannot take it up.
proc feed_pins {entries {measure late} {passes 3} {tolerance 10.0}} {
  set block [ord::get_db_block]
  set exclude {}
  foreach entry $entries {
    lassign $entry name iterm target
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend exclude [[$output getNet] getName]
      }
    }
  }
  set nodes [clock_nodes $measure $exclude]
  set feeds {}
  set errors {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set built 0
    foreach entry $entries {
      lassign $entry name iterm target
      if {$pass == 1} {
        lassign [pin_location $iterm] x y
        lassign [choose_node $nodes $x $y $target] net node_x node_y pads distance arrival
      } else {
        set error [dict get $errors $name]
        if {abs($error) <= $tolerance} {
          continue
        }
        lassign [dict get $feeds $name] net node_x node_y pads created
        set pads [expr {$pads - int(round($error / 18.0))}]
        remove_feed $created
        if {$pads < 0} {
          lassign [pin_location $iterm] x y
          lassign [choose_node $nodes $x $y [expr {$target - $error}]] net node_x node_y pads distance arrival
        }
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      dict set feeds $name [list $net $node_x $node_y $pads [build_feed [$iterm getInst] $iterm $net $node_x $node_y $pads]]
      incr built
    }
    if {!$built} {
      break
    }
    legal_estimate
    sta::worst_slack_cmd max
    set worst 0.0
    foreach entry $entries {
      lassign $entry name iterm target
      set arrival [pin_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $measure]
      if {$arrival eq ""} {
        error "no clock arrives at $name"
      }
      dict set errors $name [expr {$arrival - $target}]
      set worst [expr {max($worst, abs($arrival - $target))}]
      puts [format "feed pass %d, %s: %s with %d pads, arrives at %.1f ps, %+.1f ps from its target" \
        $pass $name [[lindex [dict get $feeds $name] 0] getName] [lindex [dict get $feeds $name] 3] $arrival [expr {$arrival - $target}]]
    }
    puts [format "feed pass %d: %d feeds built, worst %.1f ps from target" $pass $built $worst]
  }
  remove_dangling_buffers
  return $errors
}

# A pin that leaves the tree for a feed can leave the buffers that drove it
# with no load.
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dangling {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {[$input getNet] eq "NULL"} {
        continue
      }
      if {[[$input getNet] getSigType] ne "CLOCK" && ![string match clk* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend dangling $inst
      }
    }
    if {![llength $dangling]} {
      break
    }
    foreach inst $dangling {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "$removed clock buffers without a load removed"
}

proc macro_feed_entries {detached} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set register_mean [expr {[dict get $means slow] * 1e12}]
  puts [format "mean register arrival %.1f ps" $register_mean]
  set entries {}
  foreach entry $detached {
    lassign $entry inst pin_name net_name
    set target [expr {$register_mean - [macro_insertion [[$inst getMaster] getName]]}]
    lappend entries [list "[$inst getName]/$pin_name" [$inst findITerm $pin_name] $target]
  }
  return $entries
}

# The tiles in the far corners of the upper row clock their insertion delay
# ahead of the top's registers, and even a feed from the clock port reached
# them up to 75 ps late. The top's own tree then starts behind root buffers
# that take up the lateness, and the feeds are built again.
proc attach_macro_clocks {detached} {
  set errors [feed_pins [macro_feed_entries $detached] mid]
  set late [tcl::mathfunc::max 0.0 {*}[dict values $errors]]
  if {$late > 10.0} {
    delay_root $::env(CTS_MACRO_CLOCK_PORT) [expr {$late + 5.0}]
    feed_pins [macro_feed_entries $detached] mid
  }
}

# BUFx4 stages between the clock port and every load of its net except the
# feeds, enough for the given delay in ps
proc delay_root {port delay} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkfeed* [[$iterm getInst] getName]]} {
      lappend loads $iterm
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  set count [expr {int(ceil($delay / 30.0))}]
  set probe [lindex $pins 0]
  set before [get_property $probe arrival_max_rise]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CTS_ROOT_BUF) \
      -location $location -buffer_name clkroot_$k -net_name clkroot_net_$k
    # insert_buffer makes the net name unique, so the new net is taken from a load
    set net [[lindex $loads 0] getNet]
  }
  legal_estimate
  set ::root_shift_ps [expr {[get_property $probe arrival_max_rise] - $before}]
  puts [format "%d root buffers for %.1f ps ahead of the top's own tree, which moves %.1f ps" $count $delay $::root_shift_ps]
}

# A chain of clock buffers CTS_FEED_SPACING apart, along the spine from the node
# and then across to the pin: the pads and the first chain buffer stand at
# the node, so that the node's net carries one buffer input and no long
# wire, and the last buffer next to the pin.
set ::feed_count 0
set ::root_shift_ps 0.0
proc build_feed {inst iterm source x0 y0 {pads 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_FEED_BUF)]
  set pad_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUF)]
  lassign [pin_location $iterm] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  # in floating point: with both in database units the quotient was an
  # integer, so a feed of up to 200 um got one span (run groute-top-7)
  set count [expr {max(1, int(ceil(double($length) / ($::env(CTS_FEED_SPACING) * $dbu))))}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ tag
  append tag _[incr ::feed_count]
  set net $source
  set created {}
  for {set k 0} {$k < $pads} {incr k} {
    set buffer [odb::dbInst_create $block $pad_master clkfeed_${tag}_pad$k]
    $buffer setLocation [expr {int($x0)}] [expr {int($y0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clkfeed_${tag}_net_pad$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend created $buffer $net
  }
  for {set k 0} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    if {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set buffer [odb::dbInst_create $block $master clkfeed_${tag}_$k]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clkfeed_${tag}_net_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend created $buffer $net
  }
  $iterm connect $net
  return $created
}

proc remove_feed {created} {
  foreach {buffer net} $created {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
