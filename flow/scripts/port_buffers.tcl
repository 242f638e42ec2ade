# signal ports whose net reaches a cell other than a buffer or an inverter,
# the rule by which sign-off asks for a buffer at each port that switches
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Each buffer sits at its port. An input's buffer takes every load of the
# port's net, and an output's takes the port alone, so that the logic on the
# net stays with its driver. The short net between port and buffer is kept
# from repair, which would otherwise take the buffer out again.
proc buffer_ports {ports buffer_cell prefix} {
  set index 0
  foreach port $ports {
    set net [$port getNet]
    lassign [$port getFirstPinLocation] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$port getIoType] eq "OUTPUT"} {
      insert_buffer -net [$net getName] -load_pins [get_ports [$port getName]] -buffer_cell $buffer_cell \
        -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    } else {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    }
    [$port getNet] setDoNotTouch 1
    incr index
  }
}
