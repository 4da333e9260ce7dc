set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/scan_util.tcl

# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched by location before the tree existed, so consecutive flops often sit on
# different leaves or behind different gates, and every such link needed hold buffers. Once the
# tree is built each chain keeps its flops, head and tail, but is ordered along the tree: flops of
# one leaf stay together, leaves of one branch stay together, and every group keeps the place that
# its flops held in the old order.
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_link_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The SI pin or scan output that a link from this net reaches, through buffers only.
proc next_link {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      return [list flop $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_link_buffer $inst]} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set found [next_link [$output getNet] $port]
        if {[llength $found]} {
          lappend ::link_buffers $inst
          return [list [lindex $found 0] [lindex $found 1] $iterm]
        }
      }
    }
  }
  return {}
}

# Clock nets from the root down to the flop's leaf, through buffers and gates.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [input_iterm [$driver getInst]]
    if {[is_clock_gate [$driver getInst]]} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

proc tree_order {entries depth} {
  set groups {}
  set leaves {}
  foreach entry $entries {
    lassign $entry inst index path
    if {$depth >= [llength $path]} {
      lappend leaves $entry
    } else {
      dict lappend groups [[lindex $path $depth] getId] $entry
    }
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $leaves] {
    lappend order [lindex $entry 0]
  }
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[tree_order [lindex $group 1] [expr {$depth + 1}]]
  }
  return $order
}

set flop_clock {}
foreach inst [$block getInsts] {
  # Spare flops join no chain, and their clock pin is on a tie net that clock_port cannot follow.
  if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set flop_clock $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

set link_changes 0
set link_buffers {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port "scan_out\[$chain\]"
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # OLD ORDER
  set flops {}
  set net $head_net
  while {1} {
    set found [next_link $net $port]
    if {![llength $found]} {
      error "chain $chain breaks after [llength $flops] flops"
    }
    lassign $found kind item
    if {$kind eq "port"} {
      set tail [lrange $found 2 end]
      break
    }
    if {![llength $flops]} {
      set head_net [$item getNet]
    }
    lappend flops [$item getInst]
    set net [[[$item getInst] findITerm QN] getNet]
  }
  set last_net $net

  # NEW ORDER
  set entries {}
  set index 0
  foreach inst $flops {
    lappend entries [list $inst $index [clock_path $inst]]
    incr index
  }
  set order [tree_order $entries 0]
  set clock [dict get $flop_clock [lindex $order 0]]
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [crosses [[[lindex $order $end] findITerm D] getNet] $clock 3]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # RESTITCH
  set before 0
  set after 0
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr before
    }
    set previous_leaf $leaf
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $head_net
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr after
    }
    set previous_leaf $leaf
  }

  # The path to the scan output moves from the old last flop to the new one.
  if {$previous ne $last_net} {
    if {[llength $tail]} {
      set sink [lindex $tail 0]
      $sink disconnect
      $sink connect $previous
    } else {
      set bterm [$block findBTerm $port]
      $bterm disconnect
      $bterm connect $previous
    }
  }
  puts "chain $chain: $clock, [llength $order] flops, leaf changes $before before and $after after, ends on [[lindex $order end] getName]"
  incr link_changes $after
}

# LINK BUFFERS LEFT WITHOUT LOADS
set removed 0
foreach inst $link_buffers {
  set output [output_iterm $inst]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan links across leaves: $link_changes, unloaded link buffers removed: $removed"
