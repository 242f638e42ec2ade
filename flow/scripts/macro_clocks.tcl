# The tree builder would put the SRAMs and the tiles on one macro tree, apart
# from the registers: the SRAMs then clock well ahead of their feeders and the
# tiles' own registers after the top's. Their clock pins leave the net while
# the tree is built and join it afterwards at the tree node whose arrival fits.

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

  foreach entry $detached {
    lassign $entry inst pin_name net_name
    set master [[$inst getMaster] getName]
    set target [expr {$register_mean - [macro_insertion $master]}]
    set iterm [$inst findITerm $pin_name]
    lassign [pin_location $iterm] x y

    # nearest arrival to the target, where each um of wire to the node
    # counts as 0.5 ps
    set best {}
    foreach node $nodes {
      lassign $node net arrival node_x node_y
      set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost net arrival distance
    $iterm connect $net
    puts [format "%s/%s: target %.1f ps, joined %s at %.1f ps, %.1f um away" \
      [$inst getName] $pin_name $target [$net getName] $arrival $distance]
  }
}
