# Metal-only grid stage of the top, after its repair round: a second M8 and
# M9 strap of each supply between the grid's own, with vias from M7 to M8 and
# from M8 to M9 at every new crossing.
#
# Why: static drop on the routed top was 2.79% on both supplies against its
# 2.25% share (run signoff-top-1). The worst points are where the tiles and
# SRAMs take their current from the top's M7 straps, which reach M8 only
# every 25 um. With an M8 and M9 strap of each supply every 12.5 um, the same
# analysis on the same routed top read 2.00% on VDD (run ir-top-1). Signal
# routing ends at M7 (MAX_ROUTING_LAYER), so M8 and M9 hold only the grid,
# and the stage needs no routing: the new vias stand on the M7 straps of
# their own net. The floorplan's grid (sugarbird_eq_pdn.tcl) should carry
# these straps from the start when the top is next built from its floorplan.

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# half the grid's own pitch of 25 um
set shift [expr {round(12.5 * $dbu)}]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# true where a vertical strap crosses a horizontal one completely
proc crosses {vertical horizontal} {
  lassign $vertical vx1 vy1 vx2 vy2
  lassign $horizontal hx1 hy1 hx2 hy2
  return [expr {$vx1 >= $hx1 && $vx2 <= $hx2 && $vy1 <= $hy1 && $vy2 >= $hy2}]
}

# the via that the grid already uses between two layers, and the offset of
# its origin from the centre of its shape
proc grid_via {net pattern} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[string match $pattern [[$box getBlockVia] getName]]} {
        lassign [$box getViaXY] x y
        return [list [$box getBlockVia] [expr {$x - ([$box xMin] + [$box xMax]) / 2}] \
          [expr {$y - ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  error "[$net getName] has no via named $pattern"
}

proc place_via {swire via cx cy} {
  lassign $via master dx dy
  odb::dbSBox_create $swire $master [expr {$cx + $dx}] [expr {$cy + $dy}] STRIPE
}

# Signal routing must end below M8, and no other net may have a special
# wire on M8 or M9, or the new straps could short it.
set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_routing >= [[$tech findLayer M8] getRoutingLevel]} {
  error "signal routing reaches $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        error "[$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach type {POWER GROUND} {
  set net ""
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq $type} {
      set net $candidate
      break
    }
  }
  if {$net eq ""} {
    error "no $type net"
  }
  set swire [lindex [$net getSWires] 0]
  set straps {M7 {} M8 {} M9 {}}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [box_list $box]
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {![llength [dict get $straps $layer]]} {
      error "[$net getName] has no $layer strap"
    }
  }
  set via78 [grid_via $net via7_8_*]
  set via89 [grid_via $net via8_9_*]

  # M8 runs across the die and M9 up it: each strap is copied half a pitch
  # up or to the right where the copy stays inside the die
  set new8 {}
  foreach strap [dict get $straps M8] {
    lassign $strap x1 y1 x2 y2
    if {$y2 + $shift <= [$die yMax]} {
      odb::dbSBox_create $swire [$tech findLayer M8] $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}] STRIPE
      lappend new8 [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
    }
  }
  set new9 {}
  foreach strap [dict get $straps M9] {
    lassign $strap x1 y1 x2 y2
    if {$x2 + $shift <= [$die xMax]} {
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 STRIPE
      lappend new9 [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    }
  }

  # vias from every M7 strap to each new M8 strap, and between M8 and M9
  # wherever one of the two is new
  set count78 0
  foreach horizontal $new8 {
    foreach vertical [dict get $straps M7] {
      if {[crosses $vertical $horizontal]} {
        lassign $vertical vx1 vy1 vx2 vy2
        lassign $horizontal hx1 hy1 hx2 hy2
        place_via $swire $via78 [expr {($vx1 + $vx2) / 2}] [expr {($hy1 + $hy2) / 2}]
        incr count78
      }
    }
  }
  set count89 0
  foreach {horizontals verticals} [list $new8 [concat [dict get $straps M9] $new9] [dict get $straps M8] $new9] {
    foreach horizontal $horizontals {
      foreach vertical $verticals {
        if {[crosses $vertical $horizontal]} {
          lassign $vertical vx1 vy1 vx2 vy2
          lassign $horizontal hx1 hy1 hx2 hy2
          place_via $swire $via89 [expr {($vx1 + $vx2) / 2}] [expr {($hy1 + $hy2) / 2}]
          incr count89
        }
      }
    }
  }
  puts "grid: [$net getName] [llength $new8] M8 and [llength $new9] M9 straps added, $count78 vias to M7 and $count89 between M8 and M9"
  if {![llength $new8] || ![llength $new9] || !$count78 || !$count89} {
    error "grid: nothing added to [$net getName]"
  }
}

check_supplies
save_stage $::env(STAGE_OUT)
