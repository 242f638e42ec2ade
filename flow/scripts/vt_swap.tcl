# Setup margin by threshold swap on the routed top: each RVT cell on a path
# whose setup slack at the slow corner lies under VT_SWAP_MARGIN (ps) takes
# its LVT twin, which has the same outline and pins, so no wire changes.
#
# Sign-off times the top with each tile as its Liberty view; flat timing
# with the tiles' own netlists and parasitics (scripts/checks.mk) read
# 14.1 ps less setup slack on the worst path out of a tile (g_tile[6]
# sum_data[56] into g_column[2]'s hub: +5.1 ps at sign-off, -9.0 ps flat,
# run signoff-top-10). The margin covers that difference on the top's side
# of such paths.
#
# Hold cells stay as they are. A swapped cell that then lies on a path under
# the hold margin at either corner takes its RVT master back, and the stage
# fails where its result misses hold or loses setup.

source flow/scripts/kit.tcl

set ::clock_tree_built 1
set reports $::env(REPORTS)
set margin $::env(VT_SWAP_MARGIN)
set hold_margin $::env(VT_SWAP_HOLD_MARGIN)
set report $reports/6_3_vt_swap.rpt
file delete $::env(STAGE_OUT) $report

open_stage_corners $::env(STAGE_IN)
# The input's parasitics come from the flow's extraction in a session of
# its own (STAGE_SPEF): extraction here would re-encode every wire of the
# database that this stage saves, without the router's minimum-area
# patches (the stream then joined 8 short-edged M2 paths).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# The wires of the nets on the cell's pins are detached across the swap and
# attached again as they were, so that nothing re-encodes them: a
# re-encoded wire loses the router's minimum-area patches (see the SPEF note
# below). Whether replace_cell alone would re-encode them was not tested.
proc swap {cell lib_cell} {
  set inst [sta::sta_to_db_inst $cell]
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend held $wire $net
    }
  }
  replace_cell $cell $lib_cell
  foreach {wire net} $held {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] got a wire during the swap of [$inst getName]"
    }
    $wire attach $net
  }
}

proc path_pins {path_end} {
  return [lmap point [get_property $path_end points] {get_property $point pin}]
}

set setup_before [worst max]
set hold_before [worst min]
set block [ord::get_db_block]

# cells on each path under the margin at the slow corner
set candidates {}
set endpoints 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  incr endpoints
  foreach pin [path_pins $path] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_R $master] || [string match HB* $master]} {
      continue
    }
    dict set candidates [get_full_name $cell] [list $cell $master]
  }
}

# the LVT twin of each, with the same outline and pin names
set db [ord::get_db]
proc twin {master} {
  return [string map {_75t_R _75t_L} $master]
}
set swapped {}
set cells {}
foreach {name entry} $candidates {
  lassign $entry cell master
  dict set cells $name $cell
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    error "instance $name is not in the block"
  }
  set old [$inst getMaster]
  set new [$db findMaster [twin $master]]
  if {$new eq "NULL"} {
    continue
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [lsort [lmap m [$old getMTerms] {$m getName}]] ne [lsort [lmap m [$new getMTerms] {$m getName}]]} {
    error "[twin $master] differs from $master in outline or pins"
  }
  swap $cell [lindex [get_lib_cells */[twin $master]] 0]
  dict set swapped $name $master
}
set first [dict size $swapped]

# swapped cells on paths under the hold margin take their master back
set reverted 0
for {set round 1} {$round <= 5} {incr round} {
  set back {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [path_pins $path] {
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
          dict set back $name [dict get $swapped $name]
        }
      }
    }
  }
  if {![dict size $back]} {
    break
  }
  foreach {name master} $back {
    swap [dict get $cells $name] [lindex [get_lib_cells */$master] 0]
    dict unset swapped $name
    incr reverted
  }
}

set setup_after [worst max]
set hold_after [worst min]
set lines [list \
  "paths under $margin ps of setup slack at the slow corner: $endpoints endpoints" \
  "RVT cells on them given their LVT twin: $first; taken back for hold under $hold_margin ps: $reverted; kept: [dict size $swapped]" \
  [format "worst setup %.1f ps before, %.1f ps after; worst hold %.1f ps before, %.1f ps after" $setup_before $setup_after $hold_before $hold_after]]
foreach {name master} $swapped {
  lappend lines "$name $master -> [twin $master]"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 2] \n]

if {$setup_after < $setup_before} {
  error "worst setup fell from $setup_before to $setup_after ps"
}
if {$hold_after < min($hold_before, 0)} {
  error "worst hold fell from $hold_before to $hold_after ps"
}
save_stage $::env(STAGE_OUT)
