# The tree builder would put the SRAMs and the tiles on one macro tree, apart
# from the registers: the SRAMs then clock well ahead of their feeders and the
# tiles' own registers after the top's. Their clock pins leave the net while
# the tree is built and join it afterwards through a buffered feed from the
# tree node whose arrival fits. A tile must clock its insertion delay ahead of
# the top's registers, earlier than any node near the outer columns. An SRAM
# joined straight to a leaf net had delayed that leaf's registers by 170 ps,
# so it gets a feed too.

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
  return $detached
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

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # mean arrival at the top's own registers
  lassign [::clock_arrival::measure core_clk] name pins means
  set register_mean [expr {[dict get $means slow] * 1e12}]
  puts [format "mean register arrival %.1f ps" $register_mean]

  # Candidate nodes are the outputs of the tree's buffers between the clock
  # port and the first clock gate, so that no macro lands behind a gate.
  set nodes {}
  set queue [list [[$block findBTerm $::env(CTS_MACRO_CLOCK_PORT)] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lappend queue [$output getNet]
        set arrival [clock_arrival_ps [$inst getName]/[[$output getMTerm] getName] core_clk]
        if {$arrival ne ""} {
          lappend nodes [list [$output getNet] $arrival {*}[pin_location $output]]
        }
      }
    }
  }
  if {![llength $nodes]} {
    error "no clock tree buffers found to attach the macros to"
  }
  puts "[llength $nodes] nodes of the ungated tree"

  # Each macro's feed starts at the node whose arrival, plus about 20 ps for
  # the node's buffer and 45 ps for each 50 um of feed, comes nearest its
  # target, and length costs a little on its own, so that near nodes win. A
  # second pass corrects each target by the error that the first one
  # measured.
  set errors {}
  set feeds {}
  foreach pass {1 2} {
    foreach entry $detached {
      lassign $entry inst pin_name net_name
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set insertion [macro_insertion $master]
      set target [expr {$register_mean - $insertion}]
      set iterm [$inst findITerm $pin_name]
      set aim $target
      if {$pass == 2} {
        set error [dict get $errors $name]
        if {abs($error) <= 10} {
          continue
        }
        set aim [expr {$target - $error}]
        $iterm disconnect
        remove_feed [dict get $feeds $name]
        dict unset feeds $name
      }
      lassign [pin_location $iterm] x y
      set best {}
      foreach node $nodes {
        lassign $node net arrival node_x node_y
        set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
        set wire [expr {20.0 + 45.0 * ceil($distance / 50.0)}]
        set cost [expr {abs($arrival + $wire - $aim) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $arrival $distance $node_x $node_y]
        }
      }
      lassign $best cost net arrival distance node_x node_y
      dict set feeds $name [build_feed $inst $iterm $net $node_x $node_y]
      puts [format "pass %d, %s/%s: target %.1f ps, joined %s at %.1f ps, %.1f um away" \
        $pass $name $pin_name $target [$net getName] $arrival $distance]
    }

    # arrival at each macro's clock pin with the new wires
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach entry $detached {
      lassign $entry inst pin_name net_name
      set target [expr {$register_mean - [macro_insertion [[$inst getMaster] getName]]}]
      set arrival [clock_arrival_ps [$inst getName]/$pin_name core_clk]
      if {$arrival eq ""} {
        error "no clock arrives at [$inst getName]/$pin_name"
      }
      dict set errors [$inst getName] [expr {$arrival - $target}]
      puts [format "pass %d, %s/%s: arrives at %.1f ps, %+.1f ps from its target" \
        $pass [$inst getName] $pin_name $arrival [expr {$arrival - $target}]]
    }
  }
}

# A chain of clock buffers about 50 um apart, along the spine from the node
# and then across to the pin: the first stands at the node, so that the
# node's net carries one buffer input and no long wire, and the last next to
# the pin.
proc build_feed {inst iterm source x0 y0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_FEED_BUF)]
  lassign [pin_location $iterm] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / (50.0 * $dbu))))}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ tag
  set net $source
  set created {}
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
