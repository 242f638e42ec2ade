# A hand-off SDC against the constraints that sign-off judged (SIGNED_SDC,
# sign-off's write-out of its timer's constraints for the mode and corner),
# each read in plain sta on sign-off's netlist and parasitics: every slack
# must agree within TOLERANCE_PS. The hand-off side runs first and starts
# the sign-off side as a second sta, so that the hand-off SDC is read where
# no project or sign-off Tcl has been loaded.

proc stop {message} {
  puts "FAIL hand-off constraints $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER): $message"
  exit 1
}

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_CORNER_TAG HANDOFF_SDC SIGNED_SDC NETLIST TOP HANDOFF_LIBERTY HANDOFF_SPEF CHECK_OUT TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "the environment variable $name is not set"
  }
}
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "handoff"}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(SIGNED_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read '$file'"
  }
}

# design
suppress_msg 1212
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
if {![link_design $::env(TOP)]} {
  stop "$::env(TOP) does not link"
}
read_spef $::env(HANDOFF_SPEF)

# Drivers without a load, such as the tree's dummy loads, have nothing to
# annotate. Any other unannotated driver means the parasitics did not apply.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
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
    incr loaded
  }
}
if {$loaded} {
  stop "$loaded loaded nets have no parasitics from $::env(HANDOFF_SPEF)"
}

# constraints
if {$side eq "handoff"} {
  set sdc $::env(HANDOFF_SDC)
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
    set channel [open $sdc]
    set text [damage [read $channel]]
    close $channel
    set sdc $out/damaged.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
  }

  # A hand-off SDC reads alike in any session: no variable, substitution,
  # control command or source.
  set channel [open $sdc]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string match #* [string trim $line]]} {
      continue
    }
    if {[regexp {\$|::|\[(info|expr|source)\M|^\s*(set|if|source|proc|foreach|for)\s|-reference_pin} $line]} {
      close $channel
      stop "$sdc:$number is not self-contained: [string trim $line]"
    }
  }
  close $channel
  read_sdc $sdc
} else {
  # sign-off's write-out of the constraints that its run judged, in ns and fF
  foreach file $::env(SIGNED_SDC) {
    set_cmd_units -time ns -capacitance fF
    read_sdc $file
    set_cmd_units -time ps -capacitance fF
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $::env(HANDOFF_SPEF)
}

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slacks, over every endpoint and over the paths through each port
proc worst {side} {
  if {$side eq "max"} {
    with_output_to_variable text { report_worst_slack -max -digits 4 }
  } else {
    with_output_to_variable text { report_worst_slack -min -digits 4 }
  }
  if {![regexp {worst slack (?:max|min) (\S+)} $text -> value] || ![string is double -strict $value]} {
    stop "no worst slack in '[string trim $text]'"
  }
  return $value
}

# a port's worst path, or none where nothing is timed through it (a port
# held by case analysis)
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay]
  }
  if {![llength $ends]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

set figures [dict create "setup, every endpoint" [worst max] "hold, every endpoint" [worst min]]
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  foreach {kind delay} {setup max hold min} {
    dict set figures "$kind, port $port" [port_slack [get_ports $port] $delay]
  }
}

if {$side eq "project"} {
  set channel [open $out/project.figures w]
  puts $channel $figures
  close $channel
  exit 0
}

# the sign-off side in a session of its own
set ::env(CHECK_SIDE) project
if {[catch {exec sta -no_splash -exit [info script] > $out/project.log 2>@1} message]} {
  stop "the session with sign-off's constraints failed, see $out/project.log"
}
set channel [open $out/project.figures]
set project [read $channel]
close $channel

set tolerance $::env(TOLERANCE_PS)
set differ {}
set largest 0
set largest_at ""
set port_worst {}
set untimed 0
dict for {label value} $figures {
  if {![dict exists $project $label]} {
    stop "the sign-off side's session has no figure '$label'"
  }
  set other [dict get $project $label]
  if {$value eq "none" || $other eq "none"} {
    if {$value ne $other} {
      lappend differ "$label: $value against $other"
    } else {
      incr untimed
    }
    continue
  }
  set difference [expr {abs($value - $other)}]
  if {$difference > $largest} {
    set largest $difference
    set largest_at $label
  }
  if {$difference > $tolerance} {
    lappend differ "$label: [format %.4f $value] against [format %.4f $other] ps"
  }
  if {[regexp {^(setup|hold), port } $label -> kind]} {
    foreach {index number} [list 0 $value 1 $other] {
      set key "$kind $index"
      if {![dict exists $port_worst $key] || $number < [dict get $port_worst $key]} {
        dict set port_worst $key $number
      }
    }
  }
}

puts [format "%-28s %14s %14s %12s" "worst slack (ps)" "hand-off" "sign-off" "difference"]
foreach kind {setup hold} {
  set label "$kind, every endpoint"
  set a [dict get $figures $label]
  set b [dict get $project $label]
  puts [format "%-28s %14.4f %14.4f %12.4f" $label $a $b [expr {$a - $b}]]
}
foreach kind {setup hold} {
  if {![dict exists $port_worst "$kind 0"]} {
    stop "no port path is timed for $kind"
  }
  set a [dict get $port_worst "$kind 0"]
  set b [dict get $port_worst "$kind 1"]
  puts [format "%-28s %14.4f %14.4f %12.4f" "$kind, port paths" $a $b [expr {$a - $b}]]
}
puts "ports compared: [expr {([dict size $figures] - 2) / 2}], untimed on both sides: $untimed port checks"
puts "largest difference: [format %.4f $largest] ps ($largest_at)"

if {[llength $differ]} {
  foreach line [lrange $differ 0 19] {
    puts "differs: $line"
  }
  stop "[llength $differ] slacks differ by more than $tolerance ps"
}
puts "PASS hand-off constraints $mode $corner: every slack within $tolerance ps of sign-off's constraints"
