# run: cells-eq_tile
# expect: miss: SLVT share of cells
# every third logic cell of the tile swapped to its SLVT twin, a third of the cells against the 25% limit
proc damage {} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set db [ord::get_db]
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
      continue
    }
    if {[incr index] % 3 == 0} {
      $inst swapMaster [$db findMaster $twin]
    }
  }
}
