source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/finish_util.tcl
read_db $::env(BLOCK_DIR)/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_flow_dont_use
set block [ord::get_db_block]

# PORTS WITHOUT THEIR CELL
# The routing stage gives every port its cell (ports.tcl). This stage finds any port that is still
# without one on the routed database and mends it there.
source $::env(FLOW_SCRIPTS)/ports.tcl
set unbuffered [unbuffered_ports]
puts "ports without their cell: [llength $unbuffered]"

# HOLD ON EXTRACTED WIRES
# Global-route repair leaves a margin for extraction. What still misses it at FF on the extracted
# routed wires is repaired here. The wires are extracted in a session of their own, because the
# router crashed on nets that had been extracted in the same session (checkConnectivity breaks on
# 70 untouched nets, then a segmentation fault).
read_spef -corner slow $::env(BLOCK_DIR)/9_route.spef
read_spef -corner fast $::env(BLOCK_DIR)/9_route.spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "extracted worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
set hold_repair [expr {$hold_slack < $::env(ECO_HOLD_MARGIN)}]

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# Global-route repair judges Liberty's limits on estimated wires. On the first release build an
# 88-load net in the smoother came out at 330 ps at FF against the 320 ps limit.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "extracted slew and capacitance misses: $electrical_misses"

if {![llength $unbuffered] && !$hold_repair && !$electrical_misses} {
  puts "nothing to change"
  check_ports
  write_db $::env(BLOCK_DIR)/9_eco_edit.odb
  set flag [open $::env(BLOCK_DIR)/9_eco_edit.route w]
  puts $flag 0
  close $flag
  exit
}

# EDITS
# The cells already placed are locked, so that legalization moves only the new buffers. Fill is
# taken out first and put back once the buffers are placed.
remove_fillers
set locked {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set touched [buffer_ports eco_]
if {$electrical_misses} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
if {$hold_repair} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Every net on a new or resized cell is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
puts "nets to route again: [llength $touched]"
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# REROUTE
# The wires of every net whose pins changed are removed, and only those nets are routed again.
foreach net $touched {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BLOCK_DIR)/reports/9_eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_ports

# The edited database is routed in a session of its own (eco_route.tcl).
write_db $::env(BLOCK_DIR)/9_eco_edit.odb
set flag [open $::env(BLOCK_DIR)/9_eco_edit.route w]
puts $flag 1
close $flag
