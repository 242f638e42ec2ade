# Clock balance after global routing, on the router's estimate with the
# clock nets at the extracted figure (flow/scripts/router_estimate.tcl).
#
# The tree stage balances on the placement estimate, which takes each clock
# net at its Steiner length. The router takes some of them at twice that,
# around the SRAMs: in run groute-top-12 a leaf net of u_recursion with
# 107 um of pins took 35.5 fF where the tree stage had 18.2 fF, and the
# registers' arrivals spread from 515 to 727 ps on the router's estimate,
# which put scale_sum into update_step at -188.9 ps of setup with 182 ps of
# it clock skew. On the routed top of run route-top-7 the same estimate
# agreed with the extraction to within 15.8 ps between the groups' medians.
#
# Each pass reads the estimate, measures each group of the tree
# (clock_balance::groups) and each macro clock pin, and moves it towards
# the target: an early group gets BUFx2 stages ahead of its driver, as in the
# tree stage; a late one loses the balance buffers or feed pads that stand
# alone on its path from the tree, nearest first. The changed nets are then
# routed again globally before the next pass measures.

namespace eval route_balance {
  variable stage_ps 20.0
  variable tolerance_ps 8.0
  variable percentile 0.9
}

# buffers that the balance or a feed added for delay only and that drive
# nothing but the next cell on the path to the given input: nearest first
proc route_balance::removable {iterm} {
  set found {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set name [$driver getName]
    if {[string match *clkbal_* $name] || [string match clkfeed_*_pad* $name]} {
      lappend found $driver
    }
    set iterm [$driver findITerm A]
  }
  return $found
}

# takes a buffer out: its loads join its input net
proc route_balance::bypass {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# n BUFx2 stages ahead of a macro's clock pin, next to it
proc route_balance::delay_pin {iterm n buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_location $iterm] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set k 0} {$k < $n} {incr k} {
    insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $buffer_cell \
      -location $location -buffer_name clkroute_[incr ::route_balance_count] \
      -net_name clkroute_net_$::route_balance_count
  }
}

# The estimate of router_clock_spef, read back over the placement estimate so
# that nets changed later get that one.
proc route_balance::read_estimate {spef_dir} {
  router_clock_spef $spef_dir
  estimate_parasitics -placement
  read_router_clock_spef $spef_dir
  sta::worst_slack_cmd max
}

proc route_balance::run {port buffer_cell spef_dir {passes 3}} {
  variable stage_ps
  variable tolerance_ps
  variable percentile
  set block [ord::get_db_block]
  set ::route_balance_count 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_MACRO_SINKS)} {
      lappend macros $inst
    }
  }
  set target ""
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    read_estimate $spef_dir
    set groups [clock_balance::groups $port]
    set means {}
    set sizes {}
    set all {}
    foreach {driver pins} $groups {
      dict set means $driver [clock_balance::mean_arrival $pins]
      dict set sizes $driver [llength $pins]
      lappend all {*}$pins
    }
    set register_mean [clock_balance::mean_arrival $all]
    if {$target eq ""} {
      set clock_balance::percentile $percentile
      set target [clock_balance::target $means $sizes]
    }
    set values [dict values $means]
    set early 0
    set late 0
    foreach value $values {
      if {$value < $target - $tolerance_ps} {
        incr early
      } elseif {$value > $target + $tolerance_ps} {
        incr late
      }
    }
    # macro pins: an SRAM at the registers' mean, a tile its insertion
    # delay ahead of it
    set pin_offsets {}
    set worst_pin 0.0
    foreach inst $macros {
      set iterm [macro_clock_pin $inst]
      set aim [expr {$register_mean - [macro_insertion [[$inst getMaster] getName]]}]
      set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      dict set pin_offsets [$inst getName] [list $iterm [expr {$arrival - $aim}]]
      set worst_pin [expr {max($worst_pin, abs($arrival - $aim))}]
    }
    puts [format "route balance pass %d: %d groups from %.1f to %.1f ps, target %.1f ps, register mean %.1f ps, %d early and %d late groups, macro pins at most %.1f ps off" \
      $pass [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $register_mean $early $late $worst_pin]
    if {$pass > $passes} {
      break
    }

    global_route -start_incremental
    set added 0
    set removed 0
    foreach driver [dict keys $means] {
      set offset [expr {[dict get $means $driver] - $target}]
      set inst [$block findInst $driver]
      if {$offset < -$tolerance_ps} {
        set n [expr {int(floor(-$offset / $stage_ps + 0.25))}]
        if {$n > 0} {
          clock_balance::delay_input $driver $n $buffer_cell
          incr added $n
        }
      } elseif {$offset > $tolerance_ps} {
        set n [expr {int(round($offset / $stage_ps))}]
        foreach buffer [lrange [removable [clock_balance::clock_input $inst]] 0 [expr {$n - 1}]] {
          bypass $buffer
          incr removed
        }
      }
    }
    dict for {name entry} $pin_offsets {
      lassign $entry iterm offset
      if {$offset < -$tolerance_ps} {
        set n [expr {int(floor(-$offset / $stage_ps + 0.25))}]
        if {$n > 0} {
          delay_pin $iterm $n $buffer_cell
          incr added $n
        }
      } elseif {$offset > $tolerance_ps} {
        set n [expr {int(round($offset / $stage_ps))}]
        foreach buffer [lrange [removable $iterm] 0 [expr {$n - 1}]] {
          bypass $buffer
          incr removed
        }
      }
    }
    puts "route balance pass $pass: $added buffers added, $removed removed"
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    if {$added == 0 && $removed == 0} {
      break
    }
  }
  return $target
}
