# verdicts of the layout checks, for openroad and sta alike

set check_name ""
set check_failures {}
set check_figures 0

proc start_check {name} {
  set ::check_name $name
  puts "check: $name"
}

# A check that cannot run stops here, so that no figure is taken as a pass.
proc stop {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    stop "cannot read '$path'"
  }
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "the environment variable $name is not set"
  }
  return $::env($name)
}

# one figure against its bound: min wants value >= bound, max value <= bound,
# and = the bound at the printed precision
proc judge {label value kind bound unit {digits 1}} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "$label: no figure measured ('$value')"
  }
  incr ::check_figures
  set shown [format "%.${digits}f" $value]
  switch -- $kind {
    min { set met [expr {$value >= $bound}] }
    max { set met [expr {$value <= $bound}] }
    = { set met [expr {abs($value - $bound) <= 0.5 * 10 ** -$digits}] }
    default { stop "$label: unknown bound kind $kind" }
  }
  set bound [format "%.${digits}f" $bound]
  if {!$met} {
    lappend ::check_failures "$label $shown $unit, $kind $bound"
  }
  puts [format "%-52s %12s %-4s %-3s %-10s %s" $label $shown $unit $kind $bound [expr {$met ? "ok" : "miss"}]]
}

# a figure that is reported without a bound
proc figure {label value unit {digits 1}} {
  puts [format "%-52s %12s %s" $label [format "%.${digits}f" $value] $unit]
}

proc finish_check {} {
  if {!$::check_figures} {
    stop "nothing measured"
  }
  if {[llength $::check_failures]} {
    foreach failure $::check_failures {
      puts "miss: $failure"
    }
    puts "FAIL $::check_name: [llength $::check_failures] figures out of bounds or not measured"
    exit 1
  }
  puts "PASS $::check_name: $::check_figures figures within bounds"
  exit 0
}

# an optional case script under tests/cases/checks; it may change the inputs
# here and define damage, which runs once the design is loaded
proc load_case {} {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $::env(CASE)
    puts "case: $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
}

proc apply_case {} {
  if {[info procs ::damage] ne ""} {
    uplevel #0 damage
  }
}

# Every loaded net must carry the parasitics just read. Drivers with no load,
# such as the tree's dummy loads and unread port bits, have nothing to annotate.
proc check_annotation {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no parasitic annotation report"
  }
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
    if {![llength $driver]} {
      stop "unannotated driver $name not found"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend loaded $name
    }
  }
  figure "unannotated drivers" $unannotated "" 0
  figure "unannotated drivers with a load" [llength $loaded] "" 0
  if {[llength $loaded]} {
    puts [join [lrange $loaded 0 19] \n]
    stop "[llength $loaded] loaded nets have no parasitics"
  }
}
