source [file join [file dirname [file normalize [info script]]] .. flow scripts spare_plan.tcl]

# SLOW CORNER ONLY
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clocks are propagated once the database holds the tree.
set ::clock_tree_built [expr {[$block findInst clk_root] ne "NULL"}]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# SPARE CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_} [$inst getName] -> index]} {
    set box [$inst getBBox]
    if {![dict exists $clusters $index]} {
      dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $clusters $index] xlo ylo xhi yhi
    dict set clusters $index [list [expr {min($xlo, [$box xMin])}] [expr {min($ylo, [$box yMin])}] \
      [expr {max($xhi, [$box xMax])}] [expr {max($yhi, [$box yMax])}]]
  }
}
if {![dict size $clusters]} {
  error "no spare cells in $::env(CHECK_DB)"
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Clusters by distance from a point, nearest first, keeping those whose two buffers are free.
proc clusters_near {x y} {
  set ranked {}
  dict for {index box} $::clusters {
    lassign $box xlo ylo xhi yhi
    set first [$::block findInst spare_${index}_buf_0]
    set second [$::block findInst spare_${index}_buf_1]
    if {$first eq "NULL" || $second eq "NULL" || ![is_free $first] || ![is_free $second]} {
      continue
    }
    lappend ranked [list [expr {max(0, $xlo - $x, $x - $xhi) + max(0, $ylo - $y, $y - $yhi)}] $index]
  }
  return [lsort -integer -index 0 $ranked]
}

proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc estimate {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# TRIAL FIX
# The D net is cut at the endpoint and led through the cluster's buffers, one or two in series.
# The spares and their tie net lose dont_touch for the trial and get it back after the undo. The
# parasitics of the changed nets are estimated before the slack is read, since the timer keeps
# delays that it has already computed.
proc trial {flop pin index gates} {
  set block $::block
  set d [$flop findITerm D]
  set net [$d getNet]
  set low [$block findNet spare_${index}_low]
  set buffers [lrange [list [$block findInst spare_${index}_buf_0] [$block findInst spare_${index}_buf_1]] 0 [expr {$gates - 1}]]
  set protected [list $low]
  foreach object [concat $buffers [list $net]] {
    if {[$object isDoNotTouch]} {
      lappend protected $object
    }
  }
  foreach object $protected {
    $object setDoNotTouch 0
  }

  set trial_nets {}
  set source $net
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block spare_trial_[llength $trial_nets]]
    [$buffer findITerm Y] connect $source
    lappend trial_nets $source
  }
  $d disconnect
  $d connect $source
  estimate [concat [list $net] $trial_nets]
  set slack [setup_slack $pin]

  $d disconnect
  $d connect $net
  foreach buffer $buffers {
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $low
  }
  foreach trial_net $trial_nets {
    odb::dbNet_destroy $trial_net
  }
  foreach object $protected {
    $object setDoNotTouch 1
  }
  estimate [list $net $low]
  return $slack
}

# CONTROL ENDPOINTS
# D pins of the control registers clocked by clk.
set endpoints {}
foreach cell [all_registers -clock clk -cells] {
  set flop [sta::sta_to_db_inst $cell]
  set master [[$flop getMaster] getName]
  if {[string match spare_* [$flop getName]] || ![spare_is_control [$flop getName] $master]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
  if {[llength $pin] != 1 || [[$flop findITerm D] getNet] eq "NULL"} {
    continue
  }
  lappend endpoints $flop $pin
}
if {![llength $endpoints]} {
  error "no clk control endpoints found"
}

# MEASUREMENT
# Every endpoint is measured, none is modelled. The slack must come back exactly after the undo.
set results {}
set unconstrained 0
foreach {flop pin} $endpoints {
  set before [setup_slack $pin]
  if {$before eq "" || $before eq "INF" || $before > 1e20} {
    incr unconstrained
    continue
  }
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex [clusters_near $x $y] 0] distance index
  if {$index eq ""} {
    error "no cluster with free buffers for [$flop getName]"
  }
  set one [trial $flop $pin $index 1]
  set two [trial $flop $pin $index 2]
  set after [setup_slack $pin]
  if {abs($after - $before) > 0.01} {
    error "[$flop getName]: slack $after after the undo, $before before"
  }
  if {$one eq "" || $two eq "" || $one >= $before || $two >= $one} {
    error "[$flop getName]: the trial fixes did not reach the timer ($before, $one, $two)"
  }
  lappend results [list [$flop getName] [expr {double($distance) / $dbu}] $index $before $one $two]
}

# COST AGAINST DISTANCE
puts "spare fix cost at the slow corner, [llength $results] clk control endpoints ($unconstrained without a timed path left out)"
puts "distance (um)  endpoints  one gate (ps)       two gates (ps)      per gate of two (ps)"
foreach {low high} {0 2 2 4 4 6 6 8 8 10 10 15 15 1000} {
  set one_costs {}
  set two_costs {}
  foreach result $results {
    lassign $result name distance index before one two
    if {$distance >= $low && $distance < $high} {
      lappend one_costs [expr {$before - $one}]
      lappend two_costs [expr {$before - $two}]
    }
  }
  if {![llength $one_costs]} {
    continue
  }
  set count [llength $one_costs]
  set one_mean [expr {[tcl::mathop::+ {*}$one_costs] / $count}]
  set two_mean [expr {[tcl::mathop::+ {*}$two_costs] / $count}]
  puts [format "%5s to %-5s  %9d  %6.1f (max %5.1f)  %6.1f (max %5.1f)  %6.1f" $low \
    [expr {$high > 100 ? "" : $high}] $count $one_mean [tcl::mathfunc::max {*}$one_costs] \
    $two_mean [tcl::mathfunc::max {*}$two_costs] [expr {$two_mean / 2}]]
}

# Least-squares line of each cost against distance.
foreach {label column} {"one gate" 4 "two gates" 5} {
  set n 0
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach result $results {
    set distance [lindex $result 1]
    set cost [expr {[lindex $result 3] - [lindex $result $column]}]
    incr n
    set sum_x [expr {$sum_x + $distance}]
    set sum_y [expr {$sum_y + $cost}]
    set sum_xx [expr {$sum_xx + $distance * $distance}]
    set sum_xy [expr {$sum_xy + $distance * $cost}]
  }
  set spread [expr {$n * $sum_xx - $sum_x * $sum_x}]
  if {$spread > 0} {
    set slope [expr {($n * $sum_xy - $sum_x * $sum_y) / $spread}]
    set offset [expr {($sum_y - $slope * $sum_x) / $n}]
    puts [format "%s: %.1f ps + %.2f ps/um of distance to the cluster" $label $offset $slope]
  }
}

# ENDPOINTS THAT KEEP THEIR SLACK
set kept_before 0
set kept_one 0
set kept_two 0
set misses {}
foreach result $results {
  lassign $result name distance index before one two
  incr kept_before [expr {$before >= 0}]
  incr kept_one [expr {$one >= 0}]
  incr kept_two [expr {$two >= 0}]
  if {$two < 0} {
    lappend misses $result
  }
}
puts "non-negative setup slack: $kept_before of [llength $results] as they are, $kept_one after a one-gate fix, $kept_two after a two-gate fix"
if {[llength $misses]} {
  puts "endpoints below zero after a fix (distance, cluster, slack now / one gate / two gates in ps):"
}
foreach result [lsort -real -index 5 $misses] {
  lassign $result name distance index before one two
  puts [format "  %-60s %5.1f um  %s  %7.1f %7.1f %7.1f" $name $distance $index $before $one $two]
}
