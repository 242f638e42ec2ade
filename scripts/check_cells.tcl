source scripts/check_common.tcl

set level [env_value LEVEL]
start_check "outline and cells $level"
load_case

set odb [env_value CHECK_ODB]
need_file $odb
read_db $odb
apply_case

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# outline as planned
lassign [env_value DIE_UM] width height
judge "die width" [micron [$die dx]] = $width um 3
judge "die height" [micron [$die dy]] = $height um 3

# utilization: standard cells and taps, fill left out, over the core that
# the macros leave free
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
figure "core area" $core_area um2
figure "macro area" $macro_area um2
figure "cell area, taps included" $cell_area um2
figure "utilization of the free core" [expr {100 * $cell_area / ($core_area - $macro_area)}] %

# The tile's core was sized from the scan netlist's cell area.
if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
  set scan [env_value SCAN_ODB]
  need_file $scan
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scan
  set scan_area 0
  foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set scan_area [expr {$scan_area + [master_area [$inst getMaster]]}]
  }
  set target [env_value START_UTILIZATION]
  set start [expr {100 * $scan_area / $core_area}]
  figure "scan netlist cell area" $scan_area um2
  judge "starting utilization" $start = $target % 0
}

# threshold flavours of the level's own cells, physical-only cells left out
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    stop "[$inst getName] is a [$master getName], of no known threshold flavour"
  }
  dict incr flavours $flavour
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
if {!$total} {
  stop "no standard cell in $odb"
}
figure "cells" $total "" 0
foreach {flavour name} {L LVT R RVT SL SLVT} {
  figure "$name cells" [dict get $flavours $flavour] "" 0
}
judge "SLVT share of cells" [expr {100.0 * [dict get $flavours SL] / $total}] max [env_value SLVT_LIMIT_PCT] %

finish_check
