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
  # lower tile's SRAM to the west in MY, the upper tile's to the east in R0.
  # SRAM_COLUMN_SHIFT moves each pair east (um) from its column's centre.
  set centre [expr {$x + $tile_width / 2 + [lindex $::env(SRAM_COLUMN_SHIFT) $column]}]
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

# Result port registers: the result stream's ports sit at the south end of the
# channel between tiles 1 and 2, and the registers that drive them (with the
# inverters after their QN and the data slices' clock gates) are kept in the
# east half of that channel. Left free, the placer put 13 of data slice 0's
# 16 registers at the south end of the channel between tiles 2 and 3, 125 um
# east of their ports, the tree builder moved the slice's clock gate to the
# middle of its registers (over tile 2, so onto the spine's edge), and the
# gate's output then ran 123 um: 354 ps of slew and 295 ps of extra clock
# latency on the router's estimate, with the slice's res_tdata outputs at
# -101.5 ps (run groute-top-8).
# Detailed placement puts no cell that is not a member into a region, so the
# region leaves room beside it for the cells that the placer also puts near
# these ports. With the whole channel in the region, 65 cells (port buffers at
# their ports and the register port's first cells) could not be legalized.
# With a strip of the spine at the channel's north end instead (25 um beyond
# the channel on each side, 20 um up), the cells pushed out of it went into
# the 3 um band between the lower tile row and the spine, and east along it
# to the channel beside tile 3, and the global route took their nets round
# through the channels and the die's south edge (the register port's
# cfg_clk leaf at 411 um of guides for 100 um of pins; -573.1 ps hold and
# -316.6 ps setup after the stage's repair, run groute-top-9).
set west [[[dict get $tiles 1] getBBox] xMax]
set east [[[dict get $tiles 2] getBBox] xMin]
set middle [expr {($west + $east) / 2}]
set spine_low [expr {int(round($spine_bottom * $dbu))}]
set region [odb::dbRegion_create $block result_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $middle [[$block getCoreArea] yMin] $east $spine_low
set group [odb::dbGroup_create $region result_ports]
set members {}
foreach port [$block getBTerms] {
  if {![string match res_t* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  # back from the port through inverters and buffers to its register
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    dict set members [$inst getName] $inst
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_result_out/g_data_slice*u_data_gate/*} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set registers 0
dict for {name inst} $members {
  $group addInst $inst
  if {[[$inst getMaster] isSequential]} {
    incr registers
  }
}
if {$registers < 71} {
  error "result region: $registers registers found on the result ports, expected at least 71"
}
puts "result region: [dict size $members] cells, $registers of them registers"

save_stage $::env(STAGE_OUT)
