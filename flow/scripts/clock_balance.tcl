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
proc clock_balance::run {port buffer_cell {target ""}} {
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
    estimate_parasitics -placement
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
