# DETAILED ROUTE OF AN EDITED, ROUTED BLOCK
# The router's first pass over a routed block can stop with DRT-1231 ("Pin ... does not have access
# point") on a pin whose net keeps its wires: the worker window that takes the net holds the pin
# but none of its access points. It stopped so on the scan-enable pin of one assembler flop, on a
# net that the ECO had not touched, and the same database routed cleanly once that net's wires were
# removed and it was routed again from its guides. So the pin is read from the router's message,
# its net's wires are removed, and the route is run again, at most three times more. Any other
# error stops the stage. Returns the names of the nets routed again.
proc route_with_retry {args} {
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    set output ""
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} {
      return $rerouted
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> name]} {
      error $message
    }
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $name in the router's message"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $name in the router's message"
    }
    set net [$iterm getNet]
    puts "detailed route attempt $attempt stopped at the pin $name; its net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
