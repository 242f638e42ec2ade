# The router's parasitic estimate with the clock nets' capacitance a micron
# on their layers set to the extracted figure of CTS_CLOCK_WIRE_RC (the kit's
# resistance kept): one estimate of every net with the kit's figures, one with
# the clock layers' capacitance changed, and the clock nets of the second
# merged into the first (flow/scripts/spef_merge.py). Writes
# merged_slow.spef and merged_fast.spef into a folder and puts the kit's
# layer figures back. Set against the extraction of the routed top of run
# route-top-7 this estimate put the clock's group medians within 15.8 ps of
# each other (the tree stage's placement estimate: 152.9 ps), and found 1,482
# endpoints under the hold margin where the extraction found 1,466, with 96
# and 112 endpoints in only one of the two sets (compare_parasitics, view
# global_route_clock).
proc router_clock_spef {spef_dir} {
  if {[env_or_empty CTS_CLOCK_WIRE_RC] eq ""} {
    error "router_clock_spef needs CTS_CLOCK_WIRE_RC"
  }
  file mkdir $spef_dir
  estimate_parasitics -global_routing -spef_file $spef_dir/base.spef
  set capacitance [lindex $::env(CTS_CLOCK_WIRE_RC) 1]
  set kit_rc [read [set channel [open $::kit_dir/setRC.tcl]]]
  close $channel
  set tech [[ord::get_db] getTech]
  lassign [split $::env(CLOCK_LAYERS) -] low high
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
      continue
    }
    set name [$layer getName]
    if {![regexp -line "^set_layer_rc -layer $name -resistance (\\S+) " $kit_rc -> resistance]} {
      error "setRC.tcl gives no resistance for $name"
    }
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing -spef_file $spef_dir/clock.spef
  set_parasitic_models
  # CTS_CLOCK_CAP_SCALE, pairs of a half perimeter in um and a scale, sets
  # each clock net's capacitance by its length: a net scales by the first pair
  # whose length is at least its own half perimeter, and by 1 beyond the last.
  set bins {}
  foreach pair [env_or_empty CTS_CLOCK_CAP_SCALE] {
    if {![regexp {^([0-9.]+):([0-9.]+)$} $pair -> limit scale] || $scale <= 0} {
      error "CTS_CLOCK_CAP_SCALE: $pair is not a length and a positive scale"
    }
    lappend bins [expr {$limit * 1000}] $scale
  }
  set stream [open $spef_dir/clock_nets.txt w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set scale 1
    if {[llength $bins]} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        foreach {limit bin_scale} $bins {
          if {$hpwl <= $limit} {
            set scale $bin_scale
            break
          }
        }
      }
    }
    puts $stream "[$net getName] $scale"
    incr count
  }
  close $stream
  if {$count == 0} {
    error "router_clock_spef found no clock nets"
  }
  foreach corner {slow fast} {
    puts [exec python3 flow/scripts/spef_merge.py $spef_dir/base_$corner.spef $spef_dir/clock_$corner.spef \
      $spef_dir/clock_nets.txt $spef_dir/merged_$corner.spef]
  }
}

# reads the merged estimate of router_clock_spef for both corners
proc read_router_clock_spef {spef_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/merged_$corner.spef
  }
  report_parasitic_annotation
}
