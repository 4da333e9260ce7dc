read_db $::env(BLOCK_DIR)/3_macros.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set length [expr {round($::env(PIN_LENGTH) * $dbu)}]

# TRACKS
# Every pin sits on a track of its layer, so that a neighbour's pin lines up with the same track.
set side_layer [$tech findLayer $::env(PIN_LAYER_SIDE)]
set top_layer [$tech findLayer $::env(PIN_LAYER_TOP)]
set side_grid [$block findTrackGrid $side_layer]
set top_grid [$block findTrackGrid $top_layer]
set side_start [lindex [$side_grid getGridPatternY 0] 0]
set side_pitch [lindex [$side_grid getGridPatternY 0] 2]
set top_start [lindex [$top_grid getGridPatternX 0] 0]
set top_pitch [lindex [$top_grid getGridPatternX 0] 2]
set side_width [$side_layer getWidth]
set top_width [$top_layer getWidth]

proc on_track {value start pitch} {
  return [expr {$start + $pitch * round(double($value - $start) / $pitch)}]
}

proc place_side_pin {name edge y} {
  global side_layer side_width length die
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {$edge eq "west"} {
    set xlo [$die xMin]
  } else {
    set xlo [expr {[$die xMax] - $length}]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $side_layer $xlo [expr {$y - $side_width / 2}] [expr {$xlo + $length}] [expr {$y + $side_width / 2}]
  $pin setPlacementStatus FIRM
}

proc place_top_pin {name edge x} {
  global top_layer top_width length die
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {$edge eq "south"} {
    set ylo [$die yMin]
  } else {
    set ylo [expr {[$die yMax] - $length}]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_layer [expr {$x - $top_width / 2}] $ylo [expr {$x + $top_width / 2}] [expr {$ylo + $length}]
  $pin setPlacementStatus FIRM
}

# SAMPLE BAND
# West and east share one list of y slots, centred on the core height.
set slot_pitch [expr {round($::env(PIN_SLOT_PITCH) * $dbu)}]
set slots 49
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_start [on_track [expr {$middle - ($slots - 1) * $slot_pitch / 2}] $side_start $side_pitch]
set band_end [expr {$band_start + ($slots - 1) * $slot_pitch}]
if {$band_end >= [$die yMax] - $keepout} {
  error "the sample band reaches the keep-out"
}

set west [list in_valid]
set east [list out_valid]
for {set bit 0} {$bit < 40} {incr bit} {
  lappend west "in_data\[$bit\]"
  lappend east "out_data\[$bit\]"
}
lappend west in_ready
for {set bit 40} {$bit < 48} {incr bit} {
  lappend east "out_data\[$bit\]"
}
set slot 0
foreach name $east {
  place_side_pin $name east [expr {$band_start + $slot * $slot_pitch}]
  incr slot
}
set slot 0
foreach name $west {
  place_side_pin $name west [expr {$band_start + $slot * $slot_pitch}]
  incr slot
}

# CLOCKS, RESETS AND SCAN ENABLE
# West edge, outside the band. clk sits next to the band top, nearest the middle, and the ring's
# clock and reset above it towards the ring node.
place_side_pin clk west [expr {$band_end + 2 * $slot_pitch}]
place_side_pin ring_clk west [expr {$band_end + 6 * $slot_pitch}]
place_side_pin ring_rst_n west [expr {$band_end + 8 * $slot_pitch}]
place_side_pin rst_n west [expr {$band_start - 2 * $slot_pitch}]
place_side_pin scan_en west [expr {$band_start - 4 * $slot_pitch}]

# RING AND SCAN
# Every north pin has a south partner at the same x. The ring enters near the ring node in the
# north-west. Chain k (0 to 6) enters above the middle of the k-th seventh of the core, which is the
# stripe that the stitching gives it, and the ring clock's chain 7 next to the ring.
set ring_in [list ring_in_valid]
set ring_out [list ring_out_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ring_in "ring_in_data\[$bit\]"
  lappend ring_out "ring_out_data\[$bit\]"
}
lappend ring_in "scan_in\[$::env(SCAN_RING_CHAIN)\]"
lappend ring_out "scan_out\[$::env(SCAN_RING_CHAIN)\]"

set columns {}
set x [on_track [expr {[$core xMin] + 2 * $dbu}] $top_start $top_pitch]
foreach north $ring_in south $ring_out {
  lappend columns [list $north $south $x]
  set x [expr {$x + $slot_pitch}]
}
set ring_end $x
set stripe [expr {([$core xMax] - [$core xMin]) / 7.0}]
set limit [expr {[$die xMax] - $keepout - 2 * $dbu}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [on_track [expr {[$core xMin] + round(($chain + 0.5) * $stripe)}] $top_start $top_pitch]
  set x [expr {max($x, $ring_end)}]
  set x [expr {min($x, [on_track $limit $top_start $top_pitch] - $top_pitch)}]
  lappend columns [list "scan_in\[$chain\]" "scan_out\[$chain\]" $x]
}

set taken {}
foreach column $columns {
  lassign $column north south x
  foreach other $taken {
    if {abs($other - $x) < $slot_pitch} {
      error "$north at [expr {double($x) / $dbu}] um is too close to another north pin"
    }
  }
  lappend taken $x
  place_top_pin $north north $x
  place_top_pin $south south $x
}

# Stop here if any port was left without a pin.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(BLOCK_DIR)/4_pins.odb
