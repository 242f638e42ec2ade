source flow/scripts/kit.tcl
source flow/scripts/router_estimate.tcl

# port budgets follow the propagated tree, as in the stages after it
set ::clock_tree_built 1
open_stage_corners $::env(STAGE_IN)
set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir

# parasitics
# A file of set_layer_rc or set_wire_rc lines in RC_CORRECTION is read after
# the stage's own settings, so that a proposed value can be held against the
# extraction.
set parasitics $::env(PARASITICS)
# The placement estimate is the tree stage's: M3 for signals, and for the
# clock the extracted figure of CTS_CLOCK_WIRE_RC where the level sets it
# (clock_balance.tcl), M5 otherwise.
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  if {[env_or_empty CTS_CLOCK_WIRE_RC] ne ""} {
    lassign $::env(CTS_CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
}
if {[env_or_empty RC_CORRECTION] ne ""} {
  source $::env(RC_CORRECTION)
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  global_route_clock {
    # the router's estimate with the clock nets at the extracted figure
    # (flow/scripts/router_estimate.tcl)
    set spef_dir [file join $out_dir spef]
    router_clock_spef $spef_dir
    read_router_clock_spef $spef_dir
  }
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(STAGE_SPEF)
    }
    report_parasitic_annotation
  }
  default {
    error "PARASITICS must be placement, global_route, global_route_clock or extracted, not $parasitics"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set scenes {slow fast}
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# endpoint slack by corner
# The worst path of each side and corner is taken from the endpoint's own
# path list, because the endpoint slack commands give the worst of all
# corners only.
set stream [open $out_dir/endpoints.tsv w]
puts $stream "endpoint\tcorner\tcheck\tslack\tarrival\trequired\tstartpoint"
set worst [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] end]
  set found [dict create]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        if {abs($slack) > 1e-6} {
          continue
        }
        set corner [lindex [$path tag] 1]
        if {![dict exists $found $corner,$side] || $slack < [lindex [dict get $found $corner,$side] 0]} {
          dict set found $corner,$side [list $slack $path]
        }
      }
      $paths finish
    }
  }
  dict for {key value} $found {
    lassign [split $key ,] corner side
    lassign $value slack path
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    # The launch point (a register output or a data port) is taken only
    # where a hold repair could act on it. The path lists its pins from
    # the endpoint back to the clock source.
    set start ""
    if {$side eq "min" && $slack < 40e-12} {
      foreach step [lreverse [$path pins]] {
        if {![sta::is_clock $step]} {
          set start [get_full_name $step]
          break
        }
      }
    }
    puts $stream "$name\t$corner\t$check\t[ps $slack]\t[ps [$path arrival]]\t[ps [$path required]]\t$start"
    if {![dict exists $worst $corner,$side] || $slack < [dict get $worst $corner,$side]} {
      dict set worst $corner,$side $slack
    }
  }
}
close $stream

# The tables must hold the same worst slack as the timer, or a corner or a
# group of endpoints was lost on the way.
foreach corner $scenes {
  foreach side {max min} {
    set timer [sta::worst_slack_scene [sta::find_scene $corner] $side]
    if {![dict exists $worst $corner,$side]} {
      error "no $side slack at the $corner corner in the endpoint table"
    }
    set table [dict get $worst $corner,$side]
    puts "worst $side slack $corner: timer [ps $timer] ps, table [ps $table] ps"
    if {abs($timer - $table) > 0.05e-12} {
      error "endpoint table differs from the timer at $corner $side"
    }
  }
}

# clock arrival at register and macro clock pins
set clock_pins [sta::all_registers -clock_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins [sta::find_pin [$iterm getName]]
    }
  }
}
set stream [open $out_dir/clock_pins.tsv w]
puts $stream "pin\tcorner\tclock\tearly\tlate"
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [$path arrival]
      set key [list $corner $clock]
      if {![dict exists $found $key]} {
        dict set found $key [list $time $time]
      }
      lassign [dict get $found $key] early late
      dict set found $key [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    }
    $paths finish
  }
  dict for {key times} $found {
    lassign $key corner clock
    lassign $times early late
    puts $stream "[get_full_name $pin]\t$corner\t$clock\t[ps $early]\t[ps $late]"
  }
}
close $stream

# net capacitance, worst wire delay and bounding box
set slow [sta::find_scene slow]
set stream [open $out_dir/nets.tsv w]
puts $stream "net\tdriver\tcell\tloads\tclock\twire_cap\ttotal_cap\twire_delay\thpwl"
foreach net [get_nets *] {
  set driver ""
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    } elseif {[$pin is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$driver eq "" || $loads == 0} {
    continue
  }
  set cell [expr {[$driver is_top_level_port] ? "port" : [get_name [[$driver instance] cell]]}]
  set delay 0
  set edges [[lindex [$driver vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delays $arc] {
        set delay [expr {max($delay, $value)}]
      }
    }
  }
  $edges finish
  set db_net [sta::sta_to_db_net $net]
  set box [$db_net getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  set clock [expr {[sta::is_clock $driver] ? 1 : 0}]
  puts $stream "[get_full_name $net]\t[get_full_name $driver]\t$cell\t$loads\t$clock\t[format %.3f [expr {[$net wire_capacitance $slow max] * 1e15}]]\t[format %.3f [expr {[$net capacitance $slow max] * 1e15}]]\t[ps $delay]\t[format %.2f $hpwl]"
}
close $stream

# clock and data paths of chosen endpoints
foreach endpoint [env_or_empty PATH_ENDPOINTS] {
  foreach corner $scenes {
    report_checks -path_delay min -to [get_pins $endpoint] -scenes $corner -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 >> $out_dir/paths.rpt
  }
}
