source flow/scripts/kit.tcl

# Stand-ins for sign-off's layout views of a level, from a database that is
# not yet routed: its netlist, and placement parasitics, which have one RC
# for every corner, in the folder layout that sign-off writes.
set out $::env(VIEW_OUT)
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty_files slow] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
set_parasitic_models

file mkdir $out/layout $out/parasitics
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "PASS views of [file tail $out]: [file normalize $out]"
