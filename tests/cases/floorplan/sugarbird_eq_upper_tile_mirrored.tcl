# expect: is in MX, expected R0
# tile 4 in the lower row's orientation, which turns its south edge away from the spine (DR-6)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "eq_tile" && [regexp {(\d+)} [$inst getName] -> index] && $index == 4} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
