set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tag $::env(HANDOFF_CORNER_TAG)
set spef $::env(HANDOFF_SPEF)
foreach file [concat $::env(STAGE_IN) $spef $::env(HANDOFF_SDC) $::env(HANDOFF_LIBERTY)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

suppress_message STA 1212
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(STAGE_IN)

# Sign-off writes a divider of | where the flat layout's names hold a
# slash, and reads the file with that divider.
proc read_signoff_spef {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_signoff_spef $spef

# Drivers without a load, such as the tree's dummy loads, have nothing to
# annotate. Any other unannotated driver means the parasitics did not apply.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded nets have no parasitics from $spef, such as [lindex $loaded 0]"
}

# The constraints that sign-off judged: its own write-out of what its timer
# held for this mode and corner (timing/MODE/CORNER/effective.sdc of the
# sign-off run), which names the reference pins that its run chose. A
# session of the project SDC chooses its own: the register nearest the mean
# arrival differed between sessions by about a picosecond (run
# handoff-sdc-top-1). The file is in ns and fF; the hand-off is written in
# the kit's ps.
foreach file $::env(HANDOFF_SDC) {
  set_cmd_units -time ns -capacitance fF
  read_sdc $file
  set_cmd_units -time ps -capacitance fF
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The timer keeps the reduced port nets of the arrivals that the SDC asked
# for, so the parasitics are read again once the loads are set.
read_signoff_spef $spef

# A register without a clock arrival would drop out of the mean arrival,
# and the numbers below would not be sign-off's.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no clock arrival, such as [lindex $unclocked 0]"
}

set raw [file rootname $::env(STAGE_OUT)].raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# bus widths, so that a command on every bit can name the bus
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

# A port delay against a reference pin counts from the clock's early
# (-min) or late (-max) arrival there. That arrival is added to the delay
# of an input and taken from the delay of an output, against the clock's
# edge at the port.
set references {}
set order {}
set ports {}
set channel [open $raw]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp { -reference_pin \[get_pins \{([^\}]*)\}\]} $line reference pin_name]} {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command value rest]} {
      error "reference pin in an unexpected command: $line"
    }
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock
    set pin [get_pins $pin_name]
    set pin_clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {$pin_clocks ne [list $clock]} {
      error "$pin_name is clocked by {$pin_clocks}, not by $clock alone"
    }
    dict set references $pin_name $clock
    set rest [string map [list $reference {}] $rest]
    set sides [regexp -all -inline -- {-min|-max} $rest]
    if {![llength $sides]} {
      set sides {-min -max}
      set rest "-min $rest"
    }
    set lines {}
    foreach side $sides {
      set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set number [format %.3f [expr {$value + $sign * $arrival}]]
      lappend lines [regsub -- {-min} "$command $number $rest" $side]
    }
  } else {
    set lines [list $line]
  }
  foreach item $lines {
    if {[regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $item -> head port]} {
      if {![dict exists $ports $head]} {
        lappend order $head
      }
      dict lappend ports $head $port
    } else {
      lappend order $item
    }
  }
}
close $channel

# commands that differ only in their port are merged, a whole bus by name
proc port_list {names} {
  set bits {}
  set single {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend single $name
    }
  }
  set found $single
  dict for {bus members} $bits {
    if {[llength $members] == [dict get $::bus_width $bus]} {
      lappend found $bus
    } else {
      lappend found {*}$members
    }
  }
  set found [lsort -dictionary $found]
  set rows {}
  for {set at 0} {$at < [llength $found]} {incr at 8} {
    lappend rows [join [lrange $found $at [expr {$at + 7}]]]
  }
  return "\[get_ports {[join $rows " \\\n    "]}\]"
}

set channel [open $::env(STAGE_OUT) w]
puts $channel "# generated by flow/scripts/handoff_sdc.tcl from [join $::env(HANDOFF_SDC)] on the final layout, mode $mode, $corner corner ($tag)"
puts $channel "# times in ps, loads in fF"
dict for {pin_name clock} $references {
  set pin [get_pins $pin_name]
  puts $channel [format "# %s port delays include its arrival at %s, %.3f ps early and %.3f ps late, the reference pin of sign-off's run" \
    $clock $pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach head $order {
  if {[dict exists $ports $head]} {
    puts $channel "$head [port_list [dict get $ports $head]]"
  } else {
    puts $channel $head
  }
}
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
close $channel
file delete $raw
puts "wrote $::env(STAGE_OUT)"
