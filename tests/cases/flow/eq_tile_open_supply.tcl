# expect: supply pins are not on a supply net
# one scan flop whose VDD pin lost its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
