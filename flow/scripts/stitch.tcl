set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/scan_util.tcl

set flop_clock {}
foreach inst [$block getInsts] {
  # Spare flops join no chain, and their clock pin is on a tie net that clock_port cannot follow.
  if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set flop_clock $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# CHAINS BY LOCATION
# Core flops are cut into stripes of equal count from west to east, one chain each, and the ring
# flops form the last chain. Inside a chain the order runs from north to south in bands, snaking
# east and west, so that each chain starts under its north pin and ends over its south pin.
set core_flops {}
set ring_flops {}
dict for {inst clock} $flop_clock {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch $clock {
    clk {lappend core_flops [list $inst $x $y]}
    ring_clk {lappend ring_flops [list $inst $x $y]}
    default {error "[$inst getName] is clocked by $clock"}
  }
}

set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [lrange $core_flops $first $last]
}
dict set chains $::env(SCAN_RING_CHAIN) $ring_flops

set band [expr {round(5.4 * $dbu)}]
set top [[$block getCoreArea] yMax]
foreach chain [lsort -integer [dict keys $chains]] {
  set keyed {}
  foreach entry [dict get $chains $chain] {
    lassign $entry inst x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  if {![llength $order]} {
    error "chain $chain has no flops"
  }

  # The flop nearest the end that loads no crossing is moved to the end.
  set clock [dict get $flop_clock [lindex $order 0]]
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [crosses [[[lindex $order $end] findITerm D] getNet] $clock 3]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $order]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was tied low in the RTL. It now leaves straight from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  puts "chain $chain: $clock, [llength $order] flops, ends on [[lindex $order end] getName]"
}
