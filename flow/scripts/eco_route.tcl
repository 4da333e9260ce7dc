source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(BLOCK_DIR)/9_eco_edit.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/ports.tcl
set block [ord::get_db_block]

# DETAILED ROUTE OF THE EDITED BLOCK
# eco.tcl leaves a flag: 1 when it changed the block, 0 when there was nothing to change.
set flag [open $::env(BLOCK_DIR)/9_eco_edit.route]
set changed [string trim [read $flag]]
close $flag
if {$changed ni {0 1}} {
  error "unreadable flag in 9_eco_edit.route: '$changed'"
}
if {!$changed} {
  write_db $::env(BLOCK_DIR)/9_eco.odb
  exit
}

# The router's first pass over a routed block can stop with DRT-1231 ("Pin ... does not have access
# point") on a pin whose net keeps its wires: the worker window that takes the net holds the pin
# but none of its access points. On the port-cell build it stopped so on the scan-enable pin of one
# assembler flop, on a net that the ECO had not touched; with that net's wires removed, the same
# database routed to no violation from its guides. When that happens the make rule writes the pin
# to 9_eco_reroute.txt and runs this script again in a new session, since a second route in the
# session that stopped was left with 49 shorts that it never cleared.
set reroute_file $::env(BLOCK_DIR)/9_eco_reroute.txt
if {[file exists $reroute_file]} {
  set list [open $reroute_file]
  foreach name [split [string trim [read $list]] \n] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $name"
    }
    set net [$iterm getNet]
    puts "the net [$net getName] of the pin $name is routed again from its guides"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $list
}

set drc_report $::env(BLOCK_DIR)/reports/9_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# The router ends without an error when violations remain, so they are counted from its report.
proc count_violations {report} {
  if {![file exists $report]} {
    error "no DRC report at $report"
  }
  set count 0
  set text [open $report]
  while {[gets $text line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $text
  return $count
}
set violations [count_violations $drc_report]
puts "routing violations after the ECO: $violations"
if {$violations} {
  error "$violations routing violations after the ECO (see $drc_report)"
}

set antenna_violations [check_antennas -report_file $::env(BLOCK_DIR)/reports/9_eco_antenna.rpt]
puts "antenna violations after the ECO: $antenna_violations"
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
check_ports

# Timing is read on the extracted parasitics of the final stage, since placement estimates mean
# little on a routed block.
write_db $::env(BLOCK_DIR)/9_eco.odb
