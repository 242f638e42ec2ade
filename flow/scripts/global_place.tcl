source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

open_stage $::env(STAGE_IN) slow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A level may also place routability-driven (GPL_ROUTABILITY = 1): the placer
# then spreads cells where its wire-density estimate runs over the tracks.
set routability {}
if {[env_or_empty GPL_ROUTABILITY] eq "1"} {
  set routability -routability_driven
}
# Soft blockages keep the global placer out of an area. The placer counts
# every blockage into the fixed area of each region, so that the top, which
# has one, stopped at its first iteration (GPL-0304). For global placement
# each soft blockage is filled with fixed decap cells instead, which are
# removed again after it.
set block [ord::get_db_block]
set keepout_master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set keepout_width [$keepout_master getWidth]
set keepout_height [$keepout_master getHeight]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  for {set y [$box yMin]} {$y + $keepout_height <= [$box yMax]} {incr y $keepout_height} {
    for {set x [$box xMin]} {$x + $keepout_width <= [$box xMax]} {incr x $keepout_width} {
      set inst [odb::dbInst_create $block $keepout_master keepout_[llength $keepouts]]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend keepouts $inst
    }
  }
  odb::dbBlockage_destroy $blockage
}
puts "global placement: [llength $keepouts] keep-out cells over the soft blockages"

global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability

foreach inst $keepouts {
  odb::dbInst_destroy $inst
}

source flow/scripts/scan_stitch.tcl

# the placer's buffers and the stitch's changes need their supplies
global_connect

check_constraints
check_macros
check_supplies 0

save_stage $::env(STAGE_OUT)
