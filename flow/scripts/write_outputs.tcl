source flow/scripts/kit.tcl

read_db $::env(STAGE_IN)

# physical-only cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
write_def $::env(STAGE_OUT).def
