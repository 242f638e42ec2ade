source flow/scripts/kit.tcl
source scripts/check_common.tcl

set corner [env_value SIGNOFF_CORNER]
start_check "register file $corner"
load_case

# inputs; without sign-off's parasitics the placement estimate stands in
set odb [env_value CHECK_ODB]
set spef [string map [list %CORNER% [corner_tag $corner]] [env_value TILE_SPEF]]
set clocks [env_value CHECK_CLOCKS]
set sdc constraints/eq_tile/func.sdc
set liberty [kit_liberty_files $corner]
foreach file [concat $liberty [list $odb $sdc]] {
  need_file $file
}
if {$clocks ni {propagated ideal}} {
  stop "CHECK_CLOCKS is '$clocks', expected propagated or ideal"
}

source $kit_dir/liberty_suppressions.tcl
foreach file $liberty {
  read_liberty $file
}
read_db $odb
if {[file isfile $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
  check_annotation
} else {
  set_parasitic_models
  estimate_parasitics -placement
  puts "parasitics: placement estimate, no file at $spef"
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "clocks: $clocks"
apply_case

# cells and area
set count 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_regfile/* [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {!$count} {
  stop "no cell of u_regfile in $odb"
}
figure "u_regfile cells" $count "" 0
figure "u_regfile cell area" [expr {$area / $dbu / $dbu}] um2

# Reads run from the register file's flops (address, enable, data and the
# entries) into the lanes' operand flops. Writes are every path into its
# flops and entry clock gates, except at the read address flops. Scan paths
# are left out, so only D and ENA pins are endpoints.
proc data_pins {cells name} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $name} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set storage {}
set lanes {}
set written {}
set gates {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_regfile/* $name]} {
    lappend storage $cell
    if {![string match u_regfile/address_q* $name]} {
      lappend written $cell
    }
  } elseif {[string match g_lane*.u_lane/* $name]} {
    lappend lanes $cell
  }
}
foreach cell [get_cells u_regfile/*] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
set operands [data_pins $lanes D]
set written [concat [data_pins $written D] [data_pins $gates ENA]]
if {![llength $storage] || ![llength $operands] || ![llength $written]} {
  stop "found [llength $storage] register-file flops, [llength $operands] lane operand pins and [llength $written] write endpoints"
}
figure "read start points" [llength $storage] "" 0
figure "read end points" [llength $operands] "" 0
figure "write end points" [llength $written] "" 0

proc worst {label side arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    stop "$label: no timed path"
  }
  set path [lindex $paths 0]
  judge $label [get_property $path slack] min 0 ps
  puts "  from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

set reports [env_value CHECK_REPORTS]
file mkdir $reports
foreach {check side} {setup max hold min} {
  worst "read $check slack" $side [list -from $storage -to $operands]
  worst "write $check slack" $side [list -to $written]
  report_checks -from $storage -to $operands -path_delay $side -format full_clock_expanded -digits 1 > $reports/regfile_${corner}_read_$check.rpt
  report_checks -to $written -path_delay $side -format full_clock_expanded -digits 1 > $reports/regfile_${corner}_write_$check.rpt
}

finish_check
