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
