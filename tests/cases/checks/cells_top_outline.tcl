# run: cells-sugarbird_eq
# expect: miss: die width
# the top's die a site narrower than the floorplan
proc damage {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 54}] [$die yMax]]
}
