# The repair round's result against its input, each a dict of markers,
# setup and hold (worst slack in ps). The result fails with more router
# markers than the limit, or than the input where no limit is given, or with
# a worst slack that fell by more than the allowed loss or from a pass to a
# miss. A limit of "report" puts the markers in the table and judges only
# slack.
proc check_eco_result {input result slack_loss {marker_limit ""} {report ""}} {
  foreach {name figures} [list input $input result $result] {
    foreach {key type} {markers integer setup double hold double} {
      if {![dict exists $figures $key] || ![string is $type -strict [dict get $figures $key]]} {
        error "the ${name}'s figure $key is missing or not a number"
      }
    }
  }
  if {![string is double -strict $slack_loss]} {
    error "the allowed slack loss '$slack_loss' is not a number"
  }

  set table [format "%-18s %10s %10s" "" input result]
  append table \n [format "%-18s %10d %10d" "router markers" [dict get $input markers] [dict get $result markers]]
  foreach key {setup hold} {
    append table \n [format "%-18s %10.1f %10.1f" "worst $key (ps)" [dict get $input $key] [dict get $result $key]]
  }

  set problems {}
  set before [dict get $input markers]
  set after [dict get $result markers]
  if {$marker_limit eq "" && $after > $before} {
    lappend problems "router markers up from $before to $after"
  }
  if {$marker_limit ne "" && $marker_limit ne "report" && ![string is integer -strict $marker_limit]} {
    error "the marker limit '$marker_limit' is not a number or report"
  }
  if {$marker_limit ne "" && $marker_limit ne "report" && $after > $marker_limit} {
    lappend problems "$after router markers left, more than the limit of $marker_limit"
  }
  foreach key {setup hold} {
    set before [dict get $input $key]
    set after [dict get $result $key]
    if {$before >= 0 && $after < 0} {
      lappend problems [format "worst %s slack from %.1f ps to %.1f ps, a pass turned into a miss" $key $before $after]
    } elseif {$before - $after > $slack_loss} {
      lappend problems [format "worst %s slack down by %.1f ps, more than %s ps" $key [expr {$before - $after}] $slack_loss]
    }
  }

  set verdict [expr {[llength $problems] ? "worse than its input" : "passed"}]
  set lines [concat [list $table] $problems [list "repair round $verdict"]]
  puts [join $lines \n]
  if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
  }
  if {[llength $problems]} {
    error "repair round worse than its input: [join $problems {; }]"
  }
}
