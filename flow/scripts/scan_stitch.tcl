# scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scripts/scan_trace.tcl

# scan_out[index] joins the net, and the buffers and tie cell that drove it
# in the RTL's place go
proc take_scan_out {index net} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}

# synchronizers
# A first stage takes a signal of another clock or an asynchronous port, and
# its second stage must follow it in the chain. The second stage's SI then
# shares its D net, so the first stage still drives nothing else.
set async_ports [env_or_empty ASYNC_PORTS]
set second_stage {}
foreach inst $flops {
  set from [source_of [[$inst findITerm D] getNet]]
  lassign $from kind source
  if {$kind eq "register" && [dict get $domain $source] ne [dict get $domain $inst]} {
    set first_stage 1
  } elseif {$kind eq "port" && $source in $async_ports} {
    set first_stage 1
  } else {
    continue
  }
  set next [registers_fed [[$inst findITerm QN] getNet]]
  if {[llength $next] != 1} {
    error "synchronizer [$inst getName] feeds [llength $next] registers, not one second stage"
  }
  dict set second_stage $inst [lindex $next 0]
}
set followers [dict values $second_stage]

# Chains are cut from an order of the flops. By rows (the default): bands of
# eight rows in alternate directions, cut into equal chains, so that a chain
# may end anywhere along its band. By columns (SCAN_ORDER = columns): the flops
# are cut by height into equal chains, and each chain runs west to east in
# 10 um bands of alternate direction, so that it starts beside scan_in on the
# west edge and ends beside scan_out on the east edge.
set band [expr {8 * 0.27 * $dbu}]
set column_band [expr {10 * $dbu}]
proc chain_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $::band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc column_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $::column_band)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# each first stage of a synchronizer takes its second stage right behind it
proc with_second_stages {insts} {
  set ordered {}
  foreach inst $insts {
    lappend ordered $inst
    if {[dict exists $::second_stage $inst]} {
      lappend ordered [dict get $::second_stage $inst]
    }
  }
  return $ordered
}

# count chains from the flops in insts, each a list of flops in chain order
proc cut_chains {insts count} {
  set chains {}
  if {[env_or_empty SCAN_ORDER] eq "columns"} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {int(ceil(([llength $sorted] - $start) / double($count - $chain)))}]
      set part [lrange $sorted $start [expr {$start + $length - 1}]]
      set start [expr {$start + $length}]
      lappend chains [with_second_stages [column_order $part]]
    }
    return $chains
  }
  set ordered [with_second_stages [chain_order $insts]]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {int(ceil(([llength $ordered] - $start) / double($count - $chain)))}]
    set end [expr {$start + $length - 1}]
    # a chain never ends between the two stages of a synchronizer
    if {$end < [llength $ordered] - 1 && [dict exists $::second_stage [lindex $ordered $end]]} {
      incr end
    }
    lappend chains [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port_name indices
  lassign [split $indices -] first last
  if {$last eq ""} {
    set last $first
  }
  set members {}
  foreach inst $flops {
    if {[dict get $domain $inst] eq $port_name && $inst ni $followers} {
      lappend members $inst
    }
  }
  set count [expr {$last - $first + 1}]
  set chain 0
  foreach members [cut_chains $members $count] {
    set index [expr {$first + $chain}]
    incr chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_inst ""
    foreach inst $members {
      if {$previous_inst ne "" && [dict exists $second_stage $previous_inst]} {
        [$inst findITerm SI] connect [[$inst findITerm D] getNet]
      } else {
        [$inst findITerm SI] connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }

    take_scan_out $index $previous
    puts "scan chain $index: [llength $members] flops, clock port $port_name"
  }
}

# chain j of hardened block k leaves on scan_out[count * k + j]
foreach entry [env_or_empty BLOCK_CHAINS] {
  lassign [split $entry :] master_name count
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    regexp {(\d+)} [$inst getName] -> cluster
    for {set chain 0} {$chain < $count} {incr chain} {
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        $iterm connect $net
      }
      take_scan_out [expr {$count * $cluster + $chain}] $net
    }
    puts "scan chains of [$inst getName]: $count"
  }
}

set open {}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan flops are on no chain, such as [lrange $open 0 4]"
}
