# Latency balancing after the tree is built
#
# The tree builder builds the subtree behind each clock gate apart from the
# register tree and balances the two only coarsely. After routing, the top's
# gated groups arrived up to 120 ps before its ungated registers, and the
# ungated leaves themselves spread over 120 ps (549 to 669 ps, run
# route-top-1), which cost 177 ps of setup in the recursion unit and left
# 981 hold misses.
#
# A group is the set of registers that one clock buffer drives directly, or
# that one clock gate drives through its subtree. Each group's mean arrival is measured at the slow corner, and a
# group that arrives early gets a chain of buffers ahead of its driver's clock
# input. The target is a high percentile of the groups' means, weighted by
# their register counts, so that only a few late groups stand above it. The
# chains are added in passes, each sized from the delay a stage took in the
# pass before, so that no group is pushed past the target. The target stays
# where the first pass set it.

namespace eval clock_balance {
  variable stage_ps 22.0
  variable percentile 0.9
  variable tolerance_ps 8.0
  variable passes 4
  variable count 0
}

# clock input of a tree cell, or "" for a sink
proc clock_balance::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# groups of the tree from a clock port: driver instance -> register clock
# pins. Registers behind a clock gate form one group, driven by the gate, so
# that a delay ahead of the gate also moves the gate's own clock, and its
# enable keeps its time; the tree builder balances each gate's own subtree
# well (within 15 ps at the top).
proc clock_balance::groups {port} {
  set block [ord::get_db_block]
  set groups {}
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set input [clock_input $inst]
      if {$input ne "" && [$input getMTerm] eq [$iterm getMTerm]} {
        set below $gate
        if {$below eq "" && [string match ICG* [$master getName]]} {
          set below [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $below]
          }
        }
      } elseif {[$master isSequential] && $driver ne ""} {
        set key [expr {$gate ne "" ? $gate : [$driver getName]}]
        dict lappend groups $key "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $groups
}

proc clock_balance::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# weighted percentile of the group means
proc clock_balance::target {means sizes} {
  variable percentile
  set pairs {}
  set total 0
  foreach name [dict keys $means] {
    lappend pairs [list [dict get $means $name] [dict get $sizes $name]]
    incr total [dict get $sizes $name]
  }
  set running 0
  foreach pair [lsort -real -index 0 $pairs] {
    incr running [lindex $pair 1]
    if {$running >= $percentile * $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $pairs] end] 0]
}

# n buffers between a driver's clock input and its net, next to the driver
proc clock_balance::delay_input {driver n buffer_cell} {
  variable count
  set inst [[ord::get_db_block] findInst $driver]
  set input [clock_input $inst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [sta::find_pin "$driver/[[$input getMTerm] getName]"]
  for {set k 0} {$k < $n} {incr k} {
    insert_buffer -net [[$input getNet] getName] -load_pins $pin -buffer_cell $buffer_cell \
      -location $location -buffer_name clkbal_$count -net_name clkbal_net_$count
    incr count
  }
}

# Balances the groups of the tree from a clock port to a target, which the
# first pass sets unless one is given, and returns the target.
proc clock_balance::balance {port buffer_cell {target ""}} {
  variable stage_ps
  variable tolerance_ps
  variable passes
  set groups [groups $port]
  set sizes {}
  foreach {driver pins} $groups {
    dict set sizes $driver [llength $pins]
  }
  puts "clock balance: [dict size $groups] groups on $port"
  set added {}
  set before {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    legal_estimate
    set means {}
    foreach {driver pins} $groups {
      dict set means $driver [mean_arrival $pins]
    }
    # the delay a stage took in the pass before
    set gained 0.0
    set stages 0
    foreach driver [dict keys $before] {
      set n [dict get $added $driver]
      if {$n > 0} {
        set gained [expr {$gained + [dict get $means $driver] - [dict get $before $driver]}]
        incr stages $n
      }
    }
    if {$stages > 0} {
      set stage_ps [expr {max(5.0, $gained / $stages)}]
    }
    if {$target eq ""} {
      set target [target $means $sizes]
    }
    set values [dict values $means]
    puts [format "clock balance pass %d: group means %.1f to %.1f ps, target %.1f ps, %.1f ps a stage" \
      $pass [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $stage_ps]
    if {$pass == $passes} {
      break
    }
    set before $means
    set added {}
    set total 0
    foreach driver [dict keys $means] {
      set early [expr {$target - [dict get $means $driver]}]
      set n [expr {$early > $tolerance_ps ? int(floor($early / $stage_ps + 0.25)) : 0}]
      dict set added $driver $n
      if {$n > 0} {
        delay_input $driver $n $buffer_cell
        incr total $n
      }
    }
    puts "clock balance pass $pass: $total buffers added"
    if {$total == 0} {
      break
    }
  }
  set late 0
  foreach driver [dict keys $means] {
    if {[dict get $means $driver] > $target + $tolerance_ps} {
      incr late
    }
  }
  puts "clock balance: $late groups stay later than the target by more than $tolerance_ps ps"
  return $target
}

# Registers on a net that also drives tree buffers sit on an upper level of
# the tree, behind a long wire: at the top the east bus edge registers hung
# on an upper BUFx4 and read 131 ps of clock slew at TT against 60 ps (run
# signoff-top-1). Each such set gets a leaf buffer of its own at its
# centroid.
proc clock_balance::split_leaves {port buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set split 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set input [clock_input $inst]
      if {$input ne "" && [$input getMTerm] eq [$iterm getMTerm]} {
        if {[string match BUF* [$master getName]]} {
          incr tree
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {!$tree || ![llength $registers]} {
      continue
    }
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {$sx / double([llength $registers]) / $dbu}] [expr {$sy / double([llength $registers]) / $dbu}]]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer_cell \
      -location $location -buffer_name clkleaf_$split -net_name clkleaf_net_$split
    puts [format "clock leaves: %d registers of %s on a leaf of their own at %.1f %.1f um" \
      [llength $registers] [$net getName] {*}$location]
    incr split
  }
  puts "clock leaves: $split nets split"
}

# Registers that take data from an input port or drive an output port,
# except the ports named in CTS_PORT_EXCLUDE (the scan enable and the
# asynchronous resets, whose budgets are no hold checks in the function
# mode): register instance name -> in, out or both.
proc clock_balance::port_registers {} {
  set block [ord::get_db_block]
  set exclude [env_or_empty CTS_PORT_EXCLUDE]
  set found {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in $exclude} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set name [$inst getName]
        dict set found $name [expr {[dict exists $found $name] && [dict get $found $name] ne "in" ? "both" : "in"}]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs timing] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set name [$inst getName]
        dict set found $name [expr {[dict exists $found $name] && [dict get $found $name] ne "out" ? "both" : "out"}]
      }
    }
  }
  return $found
}

# Sign-off counts the port budgets from the register nearest the mean
# arrival of all registers, and holds the registers on port paths within
# 47.2 ps of that mean. Each group that holds port registers is brought to
# the mean: an early group gets buffers ahead of its driver, a late one a
# feed of its own from an earlier node of the tree (feed_pins in
# macro_clocks.tcl). At the top the bus edge registers clocked 70 to 80 ps
# after the mean, and their ports took 532 hold buffers (run eco-top-4).
proc clock_balance::align_ports {port buffer_cell {passes 3}} {
  variable stage_ps
  variable tolerance_ps
  set registers [port_registers]
  set groups [groups $port]
  set owners {}
  set all {}
  foreach {driver pins} $groups {
    foreach pin $pins {
      lappend all $pin
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $registers $inst]} {
        dict lappend owners $driver $pin
      }
    }
  }
  puts "port alignment: [dict size $registers] port registers in [dict size $owners] groups"
  for {set pass 1} {$pass <= $passes} {incr pass} {
    legal_estimate
    set mean [mean_arrival $all]
    set early {}
    set late {}
    set worst 0.0
    foreach driver [dict keys $owners] {
      set offset [expr {[mean_arrival [dict get $owners $driver]] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset < -$tolerance_ps} {
        dict set early $driver $offset
      } elseif {$offset > $tolerance_ps} {
        dict set late $driver $offset
      }
    }
    puts [format "port alignment pass %d: mean %.1f ps, worst group %.1f ps off, %d early and %d late groups" \
      $pass $mean $worst [dict size $early] [dict size $late]]
    if {![dict size $early] && ![dict size $late]} {
      break
    }
    foreach driver [dict keys $early] {
      set n [expr {max(1, int(round(-[dict get $early $driver] / $stage_ps)))}]
      delay_input $driver $n $buffer_cell
    }
    set feeds {}
    foreach driver [dict keys $late] {
      set inst [[ord::get_db_block] findInst $driver]
      set input [clock_input $inst]
      set arrival [get_property [sta::find_pin "$driver/[[$input getMTerm] getName]"] arrival_max_rise]
      lappend feeds [list $driver $input [expr {$arrival - [dict get $late $driver]}]]
    }
    if {[llength $feeds]} {
      set ::feed_from_registers [expr {[env_or_empty CTS_FEED_TREE] eq "registers"}]
      feed_pins $feeds
      set ::feed_from_registers 0
    }
  }
}

# Groups later than the target get a feed of their own from an earlier node,
# since buffers ahead of their drivers only make them later. After the
# balancing of run cts-top-8 the groups still spread from 610 to 682 ps.
proc clock_balance::feed_late {port target} {
  variable tolerance_ps
  set feeds {}
  foreach {driver pins} [groups $port] {
    set late [expr {[mean_arrival $pins] - $target}]
    if {$late > $tolerance_ps} {
      set inst [[ord::get_db_block] findInst $driver]
      set input [clock_input $inst]
      set arrival [get_property [sta::find_pin "$driver/[[$input getMTerm] getName]"] arrival_max_rise]
      lappend feeds [list $driver $input [expr {$arrival - $late}]]
    }
  }
  puts "clock balance: [llength $feeds] late groups get feeds of their own"
  if {[llength $feeds]} {
    set ::feed_from_registers [expr {[env_or_empty CTS_FEED_TREE] eq "registers"}]
    feed_pins $feeds
    set ::feed_from_registers 0
  }
}

# the target of the first pass, then the groups that hold port registers
# brought to the mean of all registers
proc clock_balance::run {port buffer_cell {target ""}} {
  # The routed top's clock nets, on M4 to M6 and mostly under the tree's
  # double-spacing rule, extracted at 0.08 to 0.11 fF/um against the 0.17 of
  # the M5 estimate (run est-top-1), which made the groups behind long
  # branches look late. The balance and everything after it use the
  # extracted figure.
  if {$target eq "" && [env_or_empty CTS_CLOCK_WIRE_RC] ne ""} {
    lassign $::env(CTS_CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    legal_estimate
  }
  if {$target eq ""} {
    split_leaves $port $::env(CTS_LEAF_BUF)
  }
  set last [expr {$target ne ""}]
  if {$last} {
    set target [expr {$target + $::root_shift_ps}]
  }
  set target [balance $port $buffer_cell $target]
  feed_late $port $target
  set target [balance $port $buffer_cell $target]
  align_ports $port $buffer_cell

  # Hold repair follows the last call. With the registers on port paths at
  # the mean, an input still needs about 60 ps at the fast corner against
  # the early and late derates on two clock paths that share only the root,
  # which one delay cell gives where a chain of BUFx2 took four to six.
  if {$last && [env_or_empty HOLD_CELLS] ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
  return $target
}
