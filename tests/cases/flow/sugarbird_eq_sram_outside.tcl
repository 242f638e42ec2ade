# expect: lies outside the die
# SRAM 0 moved half across the west edge of the die
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {(\d+)} [$inst getName] -> index] && $index == 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation -8000 [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
  }
}
