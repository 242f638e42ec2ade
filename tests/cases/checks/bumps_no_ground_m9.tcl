# run: check-bumps
# expect: FAIL bump feed points: VSS has no M9 strap
# the top's grid without its VSS straps on M9, so the ground bumps land on nothing
proc damage {} {
  set net [[ord::get_db_block] findNet VSS]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
