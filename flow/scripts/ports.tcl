# PORT BUFFERS
# Every signal port of the macro has one port cell beside its pin: the BUFx4 that the neighbours'
# budgets assume (set_driving_cell in the constraints), no more than 8 um from the pin. Most sit
# within 3 um; the scan_out[3] pin lies below a register file at the south edge, whose keep-out
# leaves the nearest free site 6.8 um away.
# - An input pin drives its port cell alone. The pin's capacitance is then the cell's input and a
#   short wire, and hold delay goes behind the cell. A hold buffer 35 um down the ring_in_valid
#   pin net left the timing model 25.5 ps from flat timing of two abutted sites at SS.
# - An output pin is driven by its port cell alone, and the cell drives nothing else. The timing
#   model lumps the wire behind the output into the driver's table, which misses the wire's
#   resistance against the chip's load: a BUFx2 20 um from ring_out_data[3] left the model 14 ps
#   early at SS, and an INVx1 beside ring_out_valid made that output's delay depend steeply on
#   the neighbour's pin.
# Once placed, the cell and the pin net are set dont_touch, so that later repair (hold buffers,
# resizing, slew and capacitance repair) builds behind the cell and leaves the pin as it is.
# The clock inputs are left to the clock tree.
set ::port_cell BUFx4_ASAP7_75t_L

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc port_distance {bterm inst} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

proc is_port_cell {bterm inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getName] eq $::port_cell
                && [port_distance $bterm $inst] <= round(8.0 * $dbu)}]
}

proc signal_ports {} {
  set clocks [clock_port_names]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

# The port's cell when the port is as the rule above asks, else "NULL".
proc port_cell_of {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {$output != [$iterm isOutputSignal] || ![is_port_cell $bterm $inst]} {
    return NULL
  }
  return $inst
}

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [signal_ports] {
    if {[port_cell_of $bterm] eq "NULL"} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Gives the port its cell, one micron inside the edge beside the pin. An input's cell takes over
# every load of the pin net; an output's cell drives the port alone and the former driver keeps
# its other loads. Returns the nets whose pins changed.
proc buffer_port {bterm index} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set inset [expr {round(1.0 * $dbu)}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set touched [list $net]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $::port_cell -load_pins $loads -location $location \
      -buffer_name port_buffer_$index -net_name port_net_$index
    lappend touched [$block findNet port_net_$index]
  } else {
    insert_buffer -buffer_cell $::port_cell -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer_$index -net_name port_net_$index
    lappend touched [$bterm getNet]
  }
  puts "  [$bterm getName]: port cell port_buffer_$index at $location"
  return $touched
}

# Buffers every port that lacks its cell, ties the new cells' supply pins, then sets every port
# cell and pin net dont_touch. global_connect leaves a dont_touch cell alone, so the supply pins are
# tied first: the other way round left all 256 of them on no net. Returns the nets whose pins
# changed.
proc buffer_ports {prefix} {
  set touched {}
  set index 0
  foreach bterm [unbuffered_ports] {
    lappend touched {*}[buffer_port $bterm ${prefix}$index]
    incr index
  }
  puts "port cells added: $index"
  global_connect
  foreach bterm [signal_ports] {
    set inst [port_cell_of $bterm]
    if {$inst eq "NULL"} {
      error "port [$bterm getName] has no port cell after buffering"
    }
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
  }
  return $touched
}

# Fails unless every signal port has its cell, both are dont_touch, and the cell's supply pins are
# tied.
proc check_ports {} {
  set bad {}
  foreach bterm [signal_ports] {
    set inst [port_cell_of $bterm]
    if {$inst eq "NULL" || ![$inst isDoNotTouch] || ![[$bterm getNet] isDoNotTouch]} {
      lappend bad [$bterm getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend bad "[$bterm getName] ([[$iterm getMTerm] getName] on no net)"
      }
    }
  }
  if {[llength $bad]} {
    error "ports without a protected port cell: [join $bad {, }]"
  }
  puts "ports checked: [llength [signal_ports]] with a protected port cell"
}
