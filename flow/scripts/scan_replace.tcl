source flow/scripts/kit.tcl

set_thread_count $::env(THREADS)
read_kit_lef
read_kit_liberty slow
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# ASAP7's SDFH has only QN, so each DFFHQN is rebuilt as the SDFH of its
# drive and threshold, under the same name. SI stays open until the chains
# are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

# every register must now be a scan flop or a clock gate
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned]} {
  error "[llength $unscanned] registers have no scan flop:\n[join [lrange $unscanned 0 19] \n]"
}

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan flops: %d, cells: %d, cell area %.1f um2" $replaced [llength [$block getInsts]] [expr {$area / double($dbu * $dbu)}]]

save_stage $::env(STAGE_OUT)
