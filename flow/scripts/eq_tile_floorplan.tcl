source flow/scripts/kit.tcl

open_stage $::env(STAGE_IN) slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core from the cell area with scan flops
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double($dbu * $dbu)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# An even row count puts the same rail on the top and bottom edges. The width
# then takes up the rounding, so the utilization is held and the aspect moves.
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set core_height [expr {sqrt($area / $utilization / $aspect)}]
set rows [expr {2 * round($core_height / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($area / $utilization / $core_height / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height $rows $die_width $die_height [expr {100 * $area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# well taps, 25 um apart in every row
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

save_stage $::env(STAGE_OUT)
