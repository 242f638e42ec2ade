# cell boxes of a placed level, with the unit each cell belongs to, for
# flow/scripts/picture.py

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set file [open $::env(STAGE_OUT) w]

set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set parts [split [$inst getName] /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  regsub -all {\\} $unit {} unit
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit"
}
close $file
