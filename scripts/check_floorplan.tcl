# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Run from the project root:
#   LEVEL=eq_tile ODB=build/eq_tile/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# CASE names a script that damages the design first (tests/cases/floorplan).

source flow/scripts/kit.tcl
source flow/scripts/scan_trace.tcl

set level $::env(LEVEL)
read_db $::env(ODB)
if {[env_or_empty CASE] ne ""} {
  source $::env(CASE)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "flow setting $name is not set"
    return ""
  }
  return $::env($name)
}

# the edge of the die that a pin's shape touches
proc pin_edge {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$::die xMin]} { return [list west [[$box getTechLayer] getName] $box] }
      if {[$box xMax] == [$::die xMax]} { return [list east [[$box getTechLayer] getName] $box] }
      if {[$box yMin] == [$::die yMin]} { return [list south [[$box getTechLayer] getName] $box] }
      if {[$box yMax] == [$::die yMax]} { return [list north [[$box getTechLayer] getName] $box] }
    }
  }
  return {none none NULL}
}

# pins whose name matches pattern must lie on edge, on one of layers, and
# between low and high (um) along that edge
proc expect_pins {pattern edge layers {low ""} {high ""}} {
  set found 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr found
    lassign [pin_edge $bterm] side layer box
    if {$side ne $edge || $layer ni $layers} {
      fail "pin [$bterm getName] is on the $side edge on $layer, expected the $edge edge on [join $layers /]"
      continue
    }
    if {$low ne ""} {
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set along [micron $along]
      if {$along < $low || $along > $high} {
        fail [format "pin %s lies at %.2f um along the %s edge, outside %.2f to %.2f" [$bterm getName] $along $edge $low $high]
      }
    }
  }
  if {!$found} {
    fail "no pin matches $pattern"
  }
}

# routing layers: the flow's top signal layer is the specification's
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "the flow routes signals up to [setting MAX_ROUTING_LAYER], the specification allows $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] side layer box
  if {$layer eq "none"} {
    fail "pin [$bterm getName] is not on the die edge"
  } elseif {[layer_number $layer] > [layer_number $top_layer]} {
    fail "pin [$bterm getName] is on $layer, above $top_layer"
  }
}

# a net and the nets that buffers repeat it on
proc buffered {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# scan chains: from scan_in[index] through flops to scan_out[index]
proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fail "chain $index forks or stops after [llength $flops] flops ([llength $next] successors)"
      return $flops
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        fail "chain $index ends on $object"
      }
      return $flops
    }
    if {$object in $flops} {
      fail "chain $index loops"
      return $flops
    }
    lappend flops $object
    # a synchronizer's second stage takes its scan input from its own D net
    set net [[$object findITerm QN] getNet]
  }
}

proc check_chains {chains} {
  set scanned {}
  foreach entry $chains {
    lassign [split $entry :] port indices
    lassign [split $indices -] first last
    if {$last eq ""} {
      set last $first
    }
    set lengths {}
    for {set index $first} {$index <= $last} {incr index} {
      set flops [trace_chain $index]
      lappend lengths [llength $flops]
      foreach inst $flops {
        dict set scanned $inst $index
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ne $port} {
          fail "chain $index ($port) holds [$inst getName] of clock port $clock"
        }
      }
      if {[llength $flops]} {
        set last_flop [lindex $flops end]
        lassign [source_of [[$last_flop findITerm D] getNet]] kind source
        if {($kind eq "register" && [clock_port [$source findITerm CLK]] ne $port) || ($kind eq "port" && $source in [env_or_empty ASYNC_PORTS])} {
          fail "chain $index ends on the first stage of a synchronizer, [$last_flop getName]"
        }
      }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.05 * $shortest + 2} {
      fail "chains $first to $last of $port are unbalanced: $shortest to $longest flops"
    }
    puts "scan chains $first to $last ($port): [join $lengths {, }] flops"
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      fail "register [$inst getName] ($master) is not a scan flop"
    } elseif {[string match SDFH* $master] && ![dict exists $scanned $inst]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

# placed standard cells, taps included, over the core; fillers and decaps
# of a routed layout are left out
proc utilization {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[$master isCore] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free [expr {double([$::core dx]) * [$::core dy]}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {100 * $area / $free}]
}

if {$level eq "eq_tile"} {
  # outline: a 2:1 rectangle sized for 58% from the scan netlist
  if {[setting TILE_UTILIZATION] != 58 || [setting TILE_ASPECT] != 2} {
    fail "the flow sizes the tile for [setting TILE_UTILIZATION]% at [setting TILE_ASPECT]:1, the target is 58% at 2:1"
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - 2) > 0.04} {
    fail [format "core aspect %.3f, expected 2" $aspect]
  }
  set used [utilization]
  puts [format "utilization %.1f%%" $used]
  if {$used < 57 || $used > 72} {
    fail [format "placed utilization %.1f%% lies outside 57%% to 72%%" $used]
  }

  # keep-out: every cell inside the core
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
  }

  # pins: bus west and east on M4 or M6, the rest south on M5, with the clock
  # and the channel row at the centre
  set centre [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
  expect_pins bus_in_* west {M4 M6}
  expect_pins bus_out_* east {M4 M6}
  expect_pins clk south M5 [expr {$centre - 0.05}] [expr {$centre + 0.05}]
  expect_pins row_* south M5 [expr {$centre - 12}] [expr {$centre + 12}]
  foreach pattern {rst_n scan_* cmd_* smp_* dir_* sum_*} {
    expect_pins $pattern south M5
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], expected M6"
          }
        }
      }
    }
  }

  check_chains [setting SCAN_CHAINS]
} else {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "eq_tile"} {
      regexp {(\d+)} [$inst getName] -> index
      dict set tiles $index $inst
    } elseif {$master eq "fakeram_256x128"} {
      regexp {(\d+)} [$inst getName] -> index
      dict set srams $index $inst
    }
  }
  if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
    fail "found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 of each"
  }

  # tile rows (DR-6): lower row MX and upper row R0, every south edge, where
  # the tile's clock pin sits, facing the spine
  set spine_low [micron [[[dict get $tiles 0] getBBox] yMax]]
  set spine_high [micron [[[dict get $tiles 4] getBBox] yMin]]
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    set expected [expr {$index < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is in [$inst getOrient], expected $expected"
    }
    set pin [$inst findITerm clk]
    set pin_y [micron [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
    set middle [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($index < 4 && $pin_y < $middle) || ($index >= 4 && $pin_y > $middle)} {
      fail "the south edge of [$inst getName] faces away from the spine"
    }
    if {$index % 4} {
      set west [[dict get $tiles [expr {$index - 1}]] getBBox]
      set gap [micron [expr {[$box xMin] - [$west xMax]}]]
      # place_macro moves a macro by up to a track pitch to put its pins on tracks
      if {abs($gap - [setting TILE_SPACING]) > 0.1 || $gap > 10} {
        fail [format "[$inst getName] stands %.2f um from its western neighbour, expected %s" $gap [setting TILE_SPACING]]
      }
    }
  }
  set spine [expr {$spine_high - $spine_low - 2 * [setting SPINE_CLEARANCE]}]
  if {abs($spine - [setting SPINE_HEIGHT]) > 0.3} {
    fail [format "the spine is %.2f um tall, expected %s" $spine [setting SPINE_HEIGHT]]
  }

  # SRAM pairs in the spine: the lower tile's to the west in MY, the upper
  # tile's to the east in R0, pins facing the feeder gap
  for {set column 0} {$column < 4} {incr column} {
    set west [dict get $srams $column]
    set east [dict get $srams [expr {$column + 4}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "SRAM pair of column $column is in [$west getOrient]/[$east getOrient], expected MY/R0"
    }
    set gap [micron [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($gap - [setting FEEDER_GAP]) > 0.1} {
      fail [format "feeder gap of column %d is %.2f um, expected %s" $column $gap [setting FEEDER_GAP]]
    }
    foreach sram [list $west $east] {
      set box [$sram getBBox]
      if {[micron [$box yMin]] < $spine_low || [micron [$box yMax]] > $spine_high} {
        fail "[$sram getName] is not inside the spine"
      }
    }
  }

  # keep-outs: no standard cell within 1 um of a macro
  set halo [expr {1 * $dbu}]
  set macros [concat [dict values $tiles] [dict values $srams]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
        fail "[$inst getName] lies within 1 um of [$macro getName]"
      }
    }
  }
  puts [format "utilization %.1f%% of the free core" [utilization]]

  # pins
  set tile_height [micron [[[dict get $tiles 0] getBBox] getDY]]
  set upper [micron [[[dict get $tiles 4] getBBox] yMin]]
  expect_pins bus_in_lo_* west {M4 M6} 0 $tile_height
  expect_pins bus_in_hi_* west {M4 M6} $upper [expr {$upper + $tile_height}]
  expect_pins bus_out_lo_* east {M4 M6} 0 $tile_height
  expect_pins bus_out_hi_* east {M4 M6} $upper [expr {$upper + $tile_height}]
  expect_pins smp_* west {M4 M6} $spine_low $spine_high
  expect_pins chn_* east {M4 M6} $spine_low $spine_high
  foreach pattern {res_* reg_* clk cfg_clk rst_n cfg_rst_n scan_en} {
    expect_pins $pattern south {M5 M7}
  }

  # a tile's chain ports on the die edge beside it, the top's own chains south
  dict for {index inst} $tiles {
    set edge [expr {$index < 4 ? "south" : "north"}]
    set box [$inst getBBox]
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
      foreach pattern [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"] {
        expect_pins $pattern $edge {M5 M7} [micron [$box xMin]] [micron [$box xMax]]
      }
    }
  }
  for {set chain 32} {$chain < 37} {incr chain} {
    foreach pattern [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"] {
      expect_pins $pattern south {M5 M7}
    }
  }

  # chains: the top's own, and four through each tile, whose wires repair may
  # have buffered
  check_chains [setting SCAN_CHAINS]
  dict for {index inst} $tiles {
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 * $index + $chain}]
      set tile_in [[$inst findITerm "scan_in\[$chain\]"] getNet]
      set tile_out [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set port_in [[$block findBTerm "scan_in\[$port\]"] getNet]
      set port_out [[$block findBTerm "scan_out\[$port\]"] getNet]
      if {$tile_in eq "NULL" || $tile_in ni [buffered $port_in]} {
        fail "[$inst getName] scan_in\[$chain\] is not on port scan_in\[$port\]"
      }
      if {$tile_out eq "NULL" || $port_out ni [buffered $tile_out]} {
        fail "[$inst getName] scan_out\[$chain\] is not on port scan_out\[$port\]"
      }
    }
  }
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] problems"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
