# checks that stop the flow

proc check_constraints {} {
  tee -variable log {check_setup -verbose}
  if {[string trim $log] ne ""} {
    error "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "macros: [llength $macros] legal"
}

# Before detailed placement, cells are off their rows, so only the grid's own
# shapes are checked for connection.
proc check_supplies {{legal 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net:\n[join [lrange $open 0 19] \n]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# The repair round's result against its input, each a dict of markers,
# setup and hold (worst slack in ps). The result fails with more router
# markers than the input or than the limit, or with a worst slack that fell
# by more than the allowed loss or from a pass to a miss.
proc check_eco_result {input result slack_loss {marker_limit ""} {report ""}} {
  foreach {name figures} [list input $input result $result] {
    foreach {key type} {markers integer setup double hold double} {
      if {![dict exists $figures $key] || ![string is $type -strict [dict get $figures $key]]} {
        error "the ${name}'s figure $key is missing or not a number"
      }
    }
  }
  if {![string is double -strict $slack_loss]} {
    error "the allowed slack loss '$slack_loss' is not a number"
  }

  set table [format "%-18s %10s %10s" "" input result]
  append table \n [format "%-18s %10d %10d" "router markers" [dict get $input markers] [dict get $result markers]]
  foreach key {setup hold} {
    append table \n [format "%-18s %10.1f %10.1f" "worst $key (ps)" [dict get $input $key] [dict get $result $key]]
  }

  set problems {}
  set before [dict get $input markers]
  set after [dict get $result markers]
  if {$after > $before} {
    lappend problems "router markers up from $before to $after"
  }
  if {$marker_limit ne "" && $after > $marker_limit} {
    lappend problems "$after router markers left, more than the limit of $marker_limit"
  }
  foreach key {setup hold} {
    set before [dict get $input $key]
    set after [dict get $result $key]
    if {$before >= 0 && $after < 0} {
      lappend problems [format "worst %s slack from %.1f ps to %.1f ps, a pass turned into a miss" $key $before $after]
    } elseif {$before - $after > $slack_loss} {
      lappend problems [format "worst %s slack down by %.1f ps, more than %s ps" $key [expr {$before - $after}] $slack_loss]
    }
  }

  set verdict [expr {[llength $problems] ? "worse than its input" : "passed"}]
  set lines [concat [list $table] $problems [list "repair round $verdict"]]
  puts [join $lines \n]
  if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
  }
  if {[llength $problems]} {
    error "repair round worse than its input: [join $problems {; }]"
  }
}
