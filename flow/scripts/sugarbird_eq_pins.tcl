source flow/scripts/kit.tcl

open_stage $::env(STAGE_IN) slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set tile [$db findMaster eq_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set spacing $::env(TILE_SPACING)
set lower_row [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set spine_bottom [expr {$lower_row + $tile_height + $::env(SPINE_CLEARANCE)}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]
set upper_row [expr {$spine_top + $::env(SPINE_CLEARANCE)}]

# the channel after tile column k, on the south edge
proc channel {column} {
  set left [expr {$::env(EDGE_STRIP) + ($column + 1) * $::tile_width + $column * $::spacing}]
  return [format "bottom:%.3f-%.3f" [expr {$left + 0.5}] [expr {$left + $::spacing - 0.5}]]
}

# clock at the centre of the south edge, in the channel between tiles 1 and 2
set clock_x [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.15] -pin_size {0.024 0.3} -force_to_die_boundary

# pass-through bus: each half enters and leaves beside its row
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$lower_row + 1}] [expr {$lower_row + $tile_height - 1}]] -pin_names {bus_in_lo_*}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$upper_row + 1}] [expr {$upper_row + $tile_height - 1}]] -pin_names {bus_in_hi_*}
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$lower_row + 1}] [expr {$lower_row + $tile_height - 1}]] -pin_names {bus_out_lo_*}
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$upper_row + 1}] [expr {$upper_row + $tile_height - 1}]] -pin_names {bus_out_hi_*}

# samples at the west end of the spine, channel updates at the east end
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_bottom $spine_top] -pin_names {smp_*}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $spine_bottom $spine_top] -pin_names {chn_*}

# results, register port, clocks and resets between tiles 1 and 2
set_io_pin_constraint -region [channel 1] -pin_names {res_* reg_* cfg_clk rst_n cfg_rst_n}

# scan: each tile's four chains on the die edge beside that tile, the lower
# row's on the south edge and the upper row's on the north edge, because a
# chain port across the die is a path of over 600 ps in func; the top's own
# chains and scan_en in the channels beside tiles 1 and 2
for {set tile 0} {$tile < 8} {incr tile} {
  set left [expr {$::env(EDGE_STRIP) + ($tile % 4) * ($tile_width + $spacing) + 1}]
  set edge [expr {$tile < 4 ? "bottom" : "top"}]
  set names {}
  for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $left [expr {$left + $tile_width - 2}]] -pin_names $names
}
set top_chains {}
for {set chain 32} {$chain < 37} {incr chain} {
  lappend top_chains "scan_in\[$chain\]"
}
set_io_pin_constraint -region [channel 0] -pin_names [concat scan_en $top_chains]
set_io_pin_constraint -region [channel 2] -pin_names [lmap name $top_chains {string map {scan_in scan_out} $name}]

# no pin in line with an M7 supply strap
set excludes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        foreach edge {bottom top} {
          lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {[$box xMin] / double($dbu) - 0.05}] [expr {[$box xMax] / double($dbu) + 0.05}]]
        }
      }
    }
  }
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 1 {*}$excludes

save_stage $::env(STAGE_OUT)
