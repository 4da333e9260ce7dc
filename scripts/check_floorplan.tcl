set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $::failures] problems in $::env(CHECK_DB)"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS: $::env(CHECK_DB)"
  exit 0
}

# SETTINGS
# Plain 'export NAME = VALUE' lines of the flow's settings. A key that the check needs and cannot
# find is a failure, never a default.
set settings {}
set channel [open $::env(CHECK_CONFIG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
set needed {CORE_UTILIZATION CORE_ASPECT KEEPOUT_SIZE KEEPOUT_LAYERS MACRO_CHANNEL PIN_SLOT_PITCH
  PIN_LAYER_SIDE PIN_LAYER_TOP SCAN_CHAINS SCAN_RING_CHAIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
foreach key $needed {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    fail "setting $key not found in $::env(CHECK_CONFIG)"
  }
}
if {[llength $failures]} {
  finish
}
foreach key $needed {
  set $key [dict get $settings $key]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CHECK_DB)"
  finish
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# UTILIZATION
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
  fail "the database carries no starting utilization"
} else {
  set starting [$property getValue]
  if {abs($starting - $CORE_UTILIZATION) > 1.0} {
    fail [format "starting utilization %.1f%%, set to %s%%" $starting $CORE_UTILIZATION]
  }
  puts [format "starting utilization %.1f%%" $starting]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $CORE_ASPECT) > 0.05 * $CORE_ASPECT} {
  fail [format "core aspect %.2f, set to %s" $aspect $CORE_ASPECT]
}

# FROZEN OUTLINE
# The die was fixed at RTL freeze. The floorplan still sizes the core from the synthesis area, so a
# later netlist that moves the outline fails here instead of changing the site's pitch in the column.
if {![info exists ::env(CHECK_OUTLINE)] || [llength $::env(CHECK_OUTLINE)] != 2} {
  fail "no frozen outline given (CHECK_OUTLINE = width height in um)"
} else {
  lassign $::env(CHECK_OUTLINE) frozen_width frozen_height
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {$width != [format %.3f $frozen_width] || $height != [format %.3f $frozen_height]} {
    fail "die $width x $height um, frozen at $frozen_width x $frozen_height um"
  } else {
    puts "die $width x $height um (frozen outline)"
  }
}

# KEEP-OUT
set keepout [expr {round($KEEPOUT_SIZE * $dbu)}]
set kx [expr {[$die xMax] - $keepout}]
set ky [expr {[$die yMax] - $keepout}]
proc overlaps {box} {
  expr {[$box xMax] > $::kx && [$box yMax] > $::ky}
}
proc covers {box} {
  expr {[$box xMin] <= $::kx && [$box yMin] <= $::ky && [$box xMax] >= [$::die xMax] && [$box yMax] >= [$::die yMax]}
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox]]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox]]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no hard placement blockage covers the keep-out"
}
foreach name $KEEPOUT_LAYERS {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [covers $box]} {
      set found 1
    }
  }
  if {!$found} {
    fail "no $name routing blockage covers the keep-out"
  }
}

# KEEP-OUT METAL
# No wire, via or supply shape on M1 to M4 may enter the keep-out. On a placed database only the
# supply grid is there to be read; on a routed one every signal wire is read too.
proc keepout_layer {layer} {
  expr {$layer ne "NULL" && [$layer getName] in $::KEEPOUT_LAYERS}
}
proc inside_keepout {x0 y0 x1 y1} {
  expr {$x1 > $::kx && $y1 > $::ky && $x0 < [$::die xMax] && $y0 < [$::die yMax]}
}
set keepout_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[keepout_layer $layer] && [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr keepout_shapes
          if {$keepout_shapes <= 10} {
            fail "supply shape of [$net getName] on [$layer getName] in the keep-out"
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [odb::dbWirePathShape_layer_get $path_shape]]
      }
      foreach layer $layers {
        if {[keepout_layer $layer] && [inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          incr keepout_shapes
          if {$keepout_shapes <= 10} {
            fail "wire of [$net getName] on [$layer getName] in the keep-out"
          }
        }
      }
    }
  }
}
if {$keepout_shapes > 10} {
  fail "$keepout_shapes shapes on $KEEPOUT_LAYERS in the keep-out in all"
}
puts "keep-out: $keepout_shapes shapes on $KEEPOUT_LAYERS"

# PINS
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    fail "port $name has no single pin"
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$::die xMin]} {
    set side west
  } elseif {[$box xMax] == [$::die xMax]} {
    set side east
  } elseif {[$box yMin] == [$::die yMin]} {
    set side south
  } elseif {[$box yMax] == [$::die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list side $side layer $layer xlo [$box xMin] xhi [$box xMax] ylo [$box yMin] yhi [$box yMax]]
}

proc expect_side {name side} {
  set pin [pin_of $name]
  if {[llength $pin] && [dict get $pin side] ne $side} {
    fail "$name is on the [dict get $pin side] edge, not $side"
  }
  return $pin
}

set west {in_valid}
set east {out_valid}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend west "in_data\[$bit\]"
  lappend east "out_data\[$bit\]"
}
lappend west in_ready
for {set bit 40} {$bit < 48} {incr bit} {
  lappend east "out_data\[$bit\]"
}

set pitch [expr {round($PIN_SLOT_PITCH * $dbu)}]
set origin [expr {[dict get [pin_of out_valid] ylo]}]
set slot 0
foreach name $east {
  set pin [expect_side $name east]
  if {[llength $pin]} {
    if {[dict get $pin ylo] != $origin + $slot * $pitch} {
      fail "$name is not on slot $slot"
    }
    if {[dict get $pin layer] ne $PIN_LAYER_SIDE} {
      fail "$name is on [dict get $pin layer]"
    }
  }
  if {$slot < [llength $west]} {
    set partner [expect_side [lindex $west $slot] west]
    if {[llength $pin] && [llength $partner]} {
      foreach key {ylo yhi layer} {
        if {[dict get $pin $key] ne [dict get $partner $key]} {
          fail "[lindex $west $slot] and $name differ in $key"
        }
      }
    }
  }
  incr slot
}
set band_low $origin
set band_high [expr {$origin + ([llength $east] - 1) * $pitch}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {abs(($band_low + $band_high) / 2.0 - $middle) > $pitch} {
  fail "the sample band is centred at [um [expr {($band_low + $band_high) / 2}]] um, the core at [um $middle] um"
}
if {$band_high >= $ky} {
  fail "the sample band reaches the keep-out"
}
foreach name {clk rst_n ring_clk ring_rst_n scan_en} {
  set pin [expect_side $name west]
  if {[llength $pin] && [dict get $pin yhi] >= $band_low && [dict get $pin ylo] <= $band_high} {
    fail "$name sits inside the sample band"
  }
}

set pairs {{ring_in_valid ring_out_valid}}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs [list "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"]
  lappend pairs [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
foreach pair $pairs {
  lassign $pair north south
  set upper [expect_side $north north]
  set lower [expect_side $south south]
  if {![llength $upper] || ![llength $lower]} {
    continue
  }
  foreach key {xlo xhi layer} {
    if {[dict get $upper $key] ne [dict get $lower $key]} {
      fail "$north and $south differ in $key"
    }
  }
  if {[dict get $upper layer] ne $PIN_LAYER_TOP} {
    fail "$north is on [dict get $upper layer]"
  }
  if {[dict get $upper xhi] > $kx} {
    fail "$north lies in the keep-out's x range"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected 4"
} else {
  set columns {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  set edges [lsort -integer [dict keys $columns]]
  if {[llength $edges] != 2} {
    fail "the macros stand in [llength $edges] columns, not 2"
  } else {
    lassign $edges west_x east_x
    foreach inst [dict get $columns $west_x] {
      if {[$inst getOrient] ne "MY"} {
        fail "[$inst getName] in the west column is [$inst getOrient], not MY"
      }
    }
    foreach inst [dict get $columns $east_x] {
      if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] in the east column is [$inst getOrient], not R0"
      }
    }
    set west_edge [[[lindex [dict get $columns $west_x] 0] getBBox] xMax]
    set gap [expr {$east_x - $west_edge}]
    if {abs($gap - $MACRO_CHANNEL * $dbu) > 0.06 * $dbu} {
      fail "the channel is [um $gap] um, not $MACRO_CHANNEL"
    }
    set centre [expr {($west_edge + $east_x) / 2.0}]
    set share [expr {($centre - [$core xMin]) / [$core dx]}]
    if {$share <= 0.5 || $share > 0.65} {
      fail [format "the channel centre is at %.0f%% of the core width, not a little east of centre" [expr {100 * $share}]]
    }
    foreach x $edges {
      set lowest [lindex [lsort -integer [lmap inst [dict get $columns $x] {[$inst getBBox] yMin}]] 0]
      if {$lowest != [$core yMin]} {
        fail "the column at [um $x] um is not flush with the south core edge"
      }
    }
  }
}

# SCAN CHAINS
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "none"
    }
    set net [$iterm getNet]
  }
}

# The scan inputs and ports that a net reaches, through any buffers that repair put in between.
proc reach {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [reach $output] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    # An unused spare flop, with its output open, belongs to no chain.
    if {[string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
      continue
    }
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {![llength $scan_flops]} {
  fail "no scan flops"
} elseif {$stitched == 0} {
  puts "scan chains are not stitched yet ([llength $scan_flops] scan flops)"
} else {
  set seen {}
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set expected [expr {$chain == $SCAN_RING_CHAIN ? "ring_clk" : "clk"}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "chain $chain has no scan ports"
      continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    while {1} {
      lassign [reach $net] next ports
      if {"scan_out\[$chain\]" in $ports} {
        break
      }
      if {[llength $next] != 1} {
        fail "chain $chain splits or stops after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen $inst]} {
        fail "chain $chain loops at [$inst getName]"
        break
      }
      dict set seen $inst $chain
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if {[dict keys $clocks] ne [list $expected]} {
      fail "chain $chain is clocked by [dict keys $clocks], not $expected"
    }
    puts "chain $chain: $length flops on [dict keys $clocks]"
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
  }
}

# ROUTING LAYERS
set lowest [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set highest [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
if {$lowest < [[$tech findLayer M1] getRoutingLevel] || $highest > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signals route on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, outside M1 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

finish
