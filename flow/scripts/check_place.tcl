source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is watched while it is read. An empty answer is a failure.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [watched_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC_FILES) {
  set unmatched {}
  read_sdc $sdc
  foreach query $unmatched {
    lappend failures "[file tail $sdc]: '$query' matches nothing"
  }
}

# UNCONSTRAINED ENDPOINTS
# The last SDC read is the functional one, which the flow times.
read_sdc $::env(SDC_FILE)
set report [file join [file dirname $::env(CHECK_DB)] reports check_setup.rpt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set text [read [set channel [open $report]]]
close $channel
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  lappend failures "$count unconstrained endpoints (see $report)"
}
if {[regexp {There are (\d+) unclocked register} $text -> count]} {
  lappend failures "$count unclocked registers (see $report)"
}

# MACROS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name xlo ylo xhi yhi
    if {[$box xMin] < $xhi && $xlo < [$box xMax] && [$box yMin] < $yhi && $ylo < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      if {$unpowered <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unpowered > 10} {
  lappend failures "$unpowered supply pins without a net in all"
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
# Cells are not on their rows yet after global placement, so the grid is checked on its own and
# the cells by their supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} ok] || !$ok} {
    lappend failures "$net grid is not connected"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECK PLACE FAIL: [llength $failures] problems in $::env(CHECK_DB)"
  exit 1
}
puts "CHECK PLACE PASS: $::env(CHECK_DB)"
