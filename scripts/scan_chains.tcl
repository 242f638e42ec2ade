# scan chains of a netlist, traced from each scan_in port to its scan_out

source flow/scripts/kit.tcl
source flow/scripts/scan_trace.tcl

read_kit_lef
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]

# chains of a hardened block, from the trace of its own netlist
set block_chains {}
if {[env_or_empty BLOCK_TRACE] ne ""} {
  set file [open $::env(BLOCK_TRACE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d)} $line -> index length inverted]} {
      dict set block_chains $index [list $length $inverted]
    }
  }
  close $file
}

# the next stages that a net reaches through buffers and inverters, as
# {kind object parity}: a scan flop's SI, a hardened block's scan_in pin, or
# a scan_out port
proc next_stages {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[dict exists $::block_masters $master] && [string match {scan_in\[*} $pin]} {
        lappend found [list block $iterm $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

set block_masters {}
foreach master_name [env_or_empty BLOCK_MASTERS] {
  dict set block_masters $master_name 1
}

set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_ports] == 0} {
  error "no scan_in ports in $::env(NETLIST)"
}

# the clock port that each chain must keep to, from entries such as clk:0-35
set chain_clock {}
foreach entry [env_or_empty CHAIN_CLOCKS] {
  lassign [split $entry :] port_name indices
  lassign [split $indices -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set index $first} {$index <= $last} {incr index} {
    dict set chain_clock $index $port_name
  }
}

set traced {}
set on_chain {}
set faults 0
foreach port_name $scan_ports {
  regexp {\[(\d+)\]} $port_name -> index
  set net [[$block findBTerm $port_name] getNet]
  set length 0
  set parity 0
  set fault ""
  set clocks {}
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "stops unconnected after $length stages"
      break
    }
    set stages [next_stages $net]
    if {[llength $stages] == 0} {
      set fault "stops after $length stages, at net [$net getName]"
      break
    }
    if {[llength $stages] > 1} {
      set fault "forks after $length stages, at net [$net getName]"
      break
    }
    lassign [lindex $stages 0] kind object step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        set fault "leaves on [$object getName] after $length stages"
      }
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $on_chain $object]} {
        set fault "meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $index
      dict set clocks [clock_port [$object findITerm CLK]] 1
      incr length
      set parity [expr {1 - $parity}]
      set net [[$object findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
      if {![dict exists $block_chains $inner]} {
        set fault "enters chain $inner of [[$object getInst] getName], which has no trace"
        break
      }
      lassign [dict get $block_chains $inner] inner_length inner_parity
      dict set clocks [clock_port [[$object getInst] findITerm clk]] 1
      incr length $inner_length
      set parity [expr {$parity ^ $inner_parity}]
      set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  set clocks [dict keys $clocks]
  if {$fault eq "" && [dict exists $chain_clock $index] && $clocks ne [list [dict get $chain_clock $index]]} {
    set fault "is clocked from [join [lmap port $clocks {expr {$port eq "" ? "no port" : $port}}] { and }], not [dict get $chain_clock $index] alone"
  }
  if {$fault ne ""} {
    puts "scan trace: chain $index $fault"
    incr faults
  } else {
    dict set traced $index [list $length $parity $clocks]
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      incr faults
      if {$faults <= 10} {
        puts "scan trace: [$inst getName] is on no chain"
      }
    }
  }
}
puts "scan trace: [llength $scan_ports] chains, [dict size $on_chain] of $flops scan flops on them, $faults faults"
if {$faults} {
  exit 1
}

# the chains as text, and as hex words for the bench with the polarity in bit 31
set text [open $::env(TRACE) w]
set hex [open [file rootname $::env(TRACE)].hex w]
foreach index [lsort -integer [dict keys $traced]] {
  lassign [dict get $traced $index] length parity clocks
  puts $text "chain $index length $length inverted $parity clock $clocks"
  puts $hex [format %08x [expr {($parity << 31) | $length}]]
}
close $text
close $hex
