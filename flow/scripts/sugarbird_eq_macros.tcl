source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage $::env(STAGE_IN) slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# index k of tile and SRAM k, from the instance name
proc cluster {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "[$inst getName] carries no cluster index"
  }
  return $index
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    eq_tile { dict set tiles [cluster $inst] $inst }
    fakeram_256x128 { dict set srams [cluster $inst] $inst }
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  error "found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 of each"
}

set tile_master [$db findMaster eq_tile]
set tile_width [micron [$tile_master getWidth]]
set tile_height [micron [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [micron [$sram_master getWidth]]
set sram_height [micron [$sram_master getHeight]]

set lower_row [micron [[$block getCoreArea] yMin]]
set spine_bottom [expr {$lower_row + $tile_height + $::env(SPINE_CLEARANCE)}]
set spine_centre [expr {$spine_bottom + $::env(SPINE_HEIGHT) / 2.0}]
set upper_row [expr {$spine_bottom + $::env(SPINE_HEIGHT) + $::env(SPINE_CLEARANCE)}]

# Tiles 0 to 3 form the lower row from the west, mirrored (MX) so that their
# south edges face the spine, and tiles 4 to 7 the upper row in R0.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$::env(EDGE_STRIP) + $column * ($tile_width + $::env(TILE_SPACING))}]
  place_macro -macro_name [[dict get $tiles $column] getName] -location [list $x $lower_row] -orientation MX
  place_macro -macro_name [[dict get $tiles [expr {$column + 4}]] getName] -location [list $x $upper_row] -orientation R0

  # SRAM pair under the column, pins facing the feeder gap at its centre: the
  # lower tile's SRAM to the west in MY, the upper tile's to the east in R0
  set centre [expr {$x + $tile_width / 2}]
  set y [expr {$spine_centre - $sram_height / 2}]
  place_macro -macro_name [[dict get $srams $column] getName] \
    -location [list [expr {$centre - $::env(FEEDER_GAP) / 2.0 - $sram_width}] $y] -orientation MY
  place_macro -macro_name [[dict get $srams [expr {$column + 4}]] getName] \
    -location [list [expr {$centre + $::env(FEEDER_GAP) / 2.0}] $y] -orientation R0
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
  $inst setPlacementStatus FIRM
}
check_macros

# rows stop 1 um short of every macro; well taps in what is left
cut_rows -halo_width_x 1 -halo_width_y 1
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Feeder gaps: only the two feeders of a pair may sit between its SRAMs.
# Left free, the placer filled the four gaps with 10,256 cells, 2,246 of them
# of u_recursion, whose wires have no way out but the gap's ends, since the
# SRAMs block the lower layers on both sides; global routing took such nets
# up to eight times their length (run cts-top-12).
for {set column 0} {$column < 4} {incr column} {
  set west [dict get $srams $column]
  set east [dict get $srams [expr {$column + 4}]]
  set x_low [[$west getBBox] xMax]
  set x_high [[$east getBBox] xMin]
  set y_low [[$west getBBox] yMin]
  set y_high [[$west getBBox] yMax]
  set region [odb::dbRegion_create $block feeder_gap_$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region feeder_gap_$column]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach tile [list $column [expr {$column + 4}]] {
      if {[string first "g_tile\\\[$tile\\\].u_sram/" $name] == 0} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "feeder gap $column: no feeder cell found"
  }
  puts "feeder gap $column: [format %.1f [micron [expr {$x_high - $x_low}]]] um wide, $members feeder cells"
}

save_stage $::env(STAGE_OUT)
