source flow/scripts/kit.tcl

open_stage $::env(STAGE_IN) slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set centre [expr {$die_width / 2}]

# clock at the centre of the south edge, on an M5 track
set clock_x [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.15] -pin_size {0.024 0.3} -force_to_die_boundary

# pass-through bus, in on the west and out on the east
set_io_pin_constraint -region left:* -pin_names {bus_in_*}
set_io_pin_constraint -region right:* -pin_names {bus_out_*}

# south edge: the channel row at the centre, commands and writes to the west
# of it, partial sums to the east
proc span {from to} {
  return [format "bottom:%.3f-%.3f" [expr {$::centre + $from}] [expr {$::centre + $to}]]
}
set_io_pin_constraint -region [span -12 12] -pin_names {row_data* row_valid}
set_io_pin_constraint -region [span -42 -12] -pin_names {rst_n cmd_* smp_* dir_*}
set_io_pin_constraint -region [span 12 42] -pin_names {sum_*}
set_io_pin_constraint -region bottom:* -pin_names {scan_*}

# no pin in line with a supply strap of its own layer
set excludes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend excludes -exclude [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu) - 0.05}] [expr {[$box xMax] / double($dbu) + 0.05}]]
      } elseif {$layer eq "M6"} {
        foreach edge {left right} {
          lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {[$box yMin] / double($dbu) - 0.05}] [expr {[$box yMax] / double($dbu) + 0.05}]]
        }
      }
    }
  }
}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2 {*}$excludes

save_stage $::env(STAGE_OUT)
