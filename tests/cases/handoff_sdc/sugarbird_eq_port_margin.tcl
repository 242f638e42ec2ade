# run: func-slow
# expect: slacks differ by more than
# every -max port delay 50 ps longer, the margin that a plain session takes from this func.sdc before the tree
proc damage {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.* -max .*)$} $line -> command value rest]} {
      set line "$command [expr {$value + 50}] $rest"
    }
    lappend lines $line
  }
  return [join $lines \n]
}
