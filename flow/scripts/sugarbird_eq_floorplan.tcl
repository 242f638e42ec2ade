source flow/scripts/kit.tcl

open_stage $::env(STAGE_IN) slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die from the tile outline: four columns between the bus edge strips, and two
# rows of tiles around the SRAM spine
set tile [$db findMaster eq_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set width [expr {2 * $::env(EDGE_STRIP) + 4 * $tile_width + 3 * $::env(TILE_SPACING)}]
set height [expr {2 * $tile_height + 2 * $::env(SPINE_CLEARANCE) + $::env(SPINE_HEIGHT)}]

# The core keeps two row heights from the die edge, where the outer rails
# would lose their vias. Macros must lie in the core, so the die grows by that
# margin above and below the tile rows. Both sides land on the site grid.
set margin 0.54
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil(($height + 2 * $margin) / 0.27) * 0.27}]
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $width $height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

save_stage $::env(STAGE_OUT)
