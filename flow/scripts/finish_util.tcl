# WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, more than twice any routing layer. The trunk
# and the upper tree run on M5, so its layer values are used instead.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# DONT USE
# Scan flops and clock gates stay resizable, although synthesis was barred from them.
proc set_flow_dont_use {} {
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni {SDF* ICG*}} {
      lappend dont_use $pattern
    }
  }
  set_dont_use $dont_use
}

# NETLIST EDITS
proc clock_source_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  # Follow a port buffer, if placement left one on the clock input.
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_clock_buffer $inst]} {
      return $net
    }
    set net [[output_iterm $inst] getNet]
  }
}

proc port_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [input_iterm $inst] connect $input_net
  [output_iterm $inst] connect $output
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  return $output
}

# A trunk buffer whose strip holds no sink is taken out again, with its net, up the trunk.
proc remove_unloaded_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set upper [[input_iterm $driver] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffer $upper
  return 1
}

# BRANCHES
# A branch is what one root net reaches through clock buffers, stopping at clock gates. Its
# sinks are register and macro clock pins.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[branch_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc branch_leaf_drivers {net} {
  set drivers {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend drivers {*}[branch_leaf_drivers $output]
      }
    } else {
      set has_sink 1
    }
  }
  if {$has_sink} {
    lappend drivers $net
  }
  return $drivers
}

proc pin_latency {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc branch_latency {net} {
  set times {}
  foreach iterm [branch_sinks $net] {
    lappend times [pin_latency $iterm]
  }
  if {![llength $times]} {
    return {}
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc nearest_leaf_net {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $::tap_nets {
    foreach leaf [branch_leaf_drivers $net] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return $best
}

proc gate_branch_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc report_branches {clock tap_nets gates} {
  puts "branch latency at the slow corner, $clock (ps: mean, min, max, sinks)"
  foreach net $tap_nets {
    lassign [branch_latency $net] mean low high count
    puts [format "  %-36s free   %6.1f %6.1f %6.1f %6d" [$net getName] $mean $low $high $count]
  }
  foreach gate $gates {
    set latency [branch_latency [gate_branch_net $gate]]
    if {![llength $latency]} {
      continue
    }
    lassign $latency mean low high count
    puts [format "  %-36s gated  %6.1f %6.1f %6.1f %6d" [$gate getName] $mean $low $high $count]
  }
}

# An early branch gets a delay buffer at its root, and each round re-estimates the wires and
# measures again. The reference is the latest branch as built, at most the ceiling, and stays
# fixed. A delay buffer that leaves its branch later than the reference by more than the tolerance
# is taken out again and the branch is left as it was, because one buffer is worth 15 to 45 ps and
# an overshoot sets the insertion delay of the whole tree.
proc balance_branches {clock tap_nets gates} {
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set branches {}
  foreach net $tap_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lappend branches [list [$net getName] $net $loads]
  }
  foreach gate $gates {
    lappend branches [list [$gate getName] [gate_branch_net $gate] [list [$gate findITerm CLK]]]
  }

  estimate_parasitics -placement
  set reference 0
  foreach branch $branches {
    set latency [branch_latency [lindex $branch 1]]
    if {[llength $latency]} {
      set reference [expr {max($reference, [lindex $latency 0])}]
    }
  }
  # Padding every branch up to a late one would push the whole tree past its insertion limit.
  set reference [expr {min($reference, $::env(CTS_BALANCE_CEILING))}]
  puts [format "balancing %s branches to %.1f ps" $clock $reference]

  # Every branch is measured before any is edited. An edit drops the estimated wires of the net
  # that it touches, and the gates share their driver's net, so a branch measured after an edit
  # beside it read up to 45 ps early and was padded past the rest.
  set settled {}
  for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set early {}
    foreach branch $branches {
      lassign $branch name net loads
      if {$name in $settled} {
        continue
      }
      set latency [branch_latency $net]
      if {[llength $latency] && [lindex $latency 0] - $reference < -$tolerance} {
        lappend early [list $name $net $loads [expr {[lindex $latency 0] - $reference}]]
      }
    }
    if {![llength $early]} {
      puts "branches balanced after [expr {$round - 1}] rounds"
      return
    }

    set added {}
    foreach item $early {
      lassign $item name net loads error
      lappend added [list $name $net [delay_pins $loads ${name}_delay_$round] $error]
    }

    estimate_parasitics -placement
    set late {}
    foreach item $added {
      lassign $item name net buffer error
      set after [expr {[lindex [branch_latency $net] 0] - $reference}]
      if {$after > $tolerance} {
        lappend late $buffer
        lappend settled $name
        puts [format "round %d: %s %.1f ps early, a delay buffer would leave it %.1f ps late" $round $name [expr {-$error}] $after]
      } else {
        puts [format "round %d: %s %.1f ps early, delayed to %+.1f ps" $round $name [expr {-$error}] $after]
      }
    }
    foreach buffer $late {
      remove_delay_buffer $buffer
    }
    estimate_parasitics -placement
  }
  puts "branch balancing stopped after $::env(CTS_BALANCE_ROUNDS) rounds"
}

proc delay_pins {iterms name} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set net [[lindex $iterms 0] getNet]
  set output [add_clock_buffer $name $::env(CTS_DELAY_BUFFER) $x $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return [[$output getFirstOutput] getInst]
}

proc remove_delay_buffer {buffer} {
  set input [[input_iterm $buffer] getNet]
  set output [[output_iterm $buffer] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# REPORTS
proc report_clock_tree {} {
  foreach clock {clk ring_clk} {
    report_clock_latency -clocks $clock -scenes slow
  }
}

proc report_stage_timing {stage} {
  puts "$stage timing (ps)"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "  %-5s %-5s WNS %8.1f TNS %10.1f" $corner $check $worst $total]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
}

# CELL COUNTS
# Taps, fillers and decaps have no signal pins and are left out of every share.
proc is_logic_master {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_logic_master $master]} {
      continue
    }
    incr total
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, $total)}]
}
