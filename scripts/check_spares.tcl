set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "SPARE CHECK FAIL: [llength $::failures] problems in $::env(CHECK_DB)"
    exit 1
  }
  puts "SPARE CHECK PASS: $::env(CHECK_DB)"
  exit 0
}

source [file join [file dirname [file normalize [info script]]] .. flow scripts spare_plan.tcl]

if {![info exists ::env(CHECK_DB)]} {
  puts "SPARE CHECK FAIL: CHECK_DB is not set"
  exit 1
}
if {![file readable $::env(CHECK_DB)] || [catch {read_db $::env(CHECK_DB)} message]} {
  fail "cannot read the database"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CHECK_DB)"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# SPARE CELLS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_(\w+)$} [$inst getName] -> index suffix]} {
    dict set clusters $index $suffix $inst
  } elseif {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] is not a spare name"
  }
}
if {![dict size $clusters]} {
  fail "no spare cells"
}

# PLAN
set property [odb::dbStringProperty_find $block spare_plan]
if {$property eq "NULL"} {
  fail "the database carries no spare plan"
}
if {![dict size $clusters] || $property eq "NULL"} {
  finish
}
set plan {}
set planned {coarse 0 refined 0}
foreach {index kind x y} [$property getValue] {
  dict set plan $index [list $kind $x $y]
  dict incr planned $kind
}

set contents {}
set per_cluster {}
foreach {suffix master high_pins} $spare_cells {
  dict set contents $suffix [list $master $high_pins]
  dict incr per_cluster $master
}

dict for {index cells} $clusters {
  if {![dict exists $plan $index]} {
    fail "cluster $index is not in the plan"
  }
}

set found {}
set free {}
set used {}
dict for {index entry} $plan {
  if {![dict exists $clusters $index]} {
    fail "cluster $index ([lindex $entry 0]) is missing"
    continue
  }
  set cells [dict get $clusters $index]
  dict for {suffix inst} $cells {
    if {![dict exists $contents $suffix]} {
      fail "[$inst getName] is not a cluster member"
    }
  }
  dict for {suffix expected} $contents {
    set master [lindex $expected 0]
    if {![dict exists $cells $suffix]} {
      fail "spare_${index}_$suffix is missing"
      continue
    }
    set inst [dict get $cells $suffix]
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is [[$inst getMaster] getName], not $master"
      continue
    }
    dict incr found $master
  }
}

# USE
# A spare whose output has a net was taken by a metal fix. Such a spare must be named in the list
# of used spares (flow/spares_used.txt, one instance name a line, '#' for comments), and only its
# place is checked from then on. A connected spare that the list does not name fails.
set used_list {}
set used_file [file join [file dirname [file normalize [info script]]] .. flow spares_used.txt]
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set used_file $::env(CHECK_SPARES_USED)
}
if {![file readable $used_file]} {
  fail "the list of used spares $used_file cannot be read"
} else {
  set handle [open $used_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^spare_\d{3}_\w+$} $line]} {
      fail "unparsed line in $used_file: $line"
      continue
    }
    dict set used_list $line 1
  }
  close $handle
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

dict for {index cells} $clusters {
  dict for {suffix inst} $cells {
    set master [[$inst getMaster] getName]
    if {[spare_kind $master] eq "tie"} {
      continue
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      dict incr used $master
      puts "used: [$inst getName] drives [[$output getNet] getName]"
      if {![dict exists $used_list [$inst getName]]} {
        fail "[$inst getName] drives [[$output getNet] getName] but is not in the list of used spares"
      }
    } else {
      dict incr free $master
    }
  }
}

puts [format "clusters: %d planned (%d coarse, %d refined), %d found" [dict size $plan] \
  [dict get $planned coarse] [dict get $planned refined] [dict size $clusters]]
set total 0
dict for {master number} $per_cluster {
  set expected [expr {[dict size $plan] * $number}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set free_count [expr {[dict exists $free $master] ? [dict get $free $master] : 0}]
  set used_count [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
  incr total $have
  if {[spare_kind $master] eq "tie"} {
    puts [format "  %-24s %4d of %4d" $master $have $expected]
  } else {
    puts [format "  %-24s %4d of %4d, %4d free, %3d used" $master $have $expected $free_count $used_count]
  }
  if {$have != $expected} {
    fail "$have $master spares, the plan has $expected"
  }
}
puts "spare cells: $total"

# TIES, OUTPUTS AND PROTECTION
dict for {index cells} $clusters {
  set low [$block findNet spare_${index}_low]
  set high [$block findNet spare_${index}_high]
  foreach {net pin suffix} [list $low L tie_lo $high H tie_hi] {
    if {$net eq "NULL"} {
      fail "cluster $index has no [expr {$pin eq "L" ? "low" : "high"}] tie net"
      continue
    }
    if {![$net isDoNotTouch]} {
      fail "[$net getName] is not dont_touch"
    }
    if {[llength [$net getBTerms]]} {
      fail "[$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[$inst getName] ne "spare_${index}_$suffix" || $pin_name ne $pin} {
          fail "[$net getName] is driven by [$inst getName]/$pin_name"
        }
      } elseif {![string match spare_${index}_* [$inst getName]]} {
        fail "[$net getName] drives [$inst getName]/$pin_name outside its cluster"
      }
    }
  }

  dict for {suffix inst} $cells {
    if {![dict exists $contents $suffix]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kind [spare_kind $master]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {$kind eq "tie"} {
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      continue
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      continue
    }
    if {$kind eq "flop" && [$inst isDoNotTouch]} {
      fail "[$inst getName] is dont_touch, which stops the clock tree builder"
    }
    if {$kind eq "logic" && ![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    set high_pins [lindex [dict get $contents $suffix] 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set expected [expr {[$mterm getName] in $high_pins ? $high : $low}]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "[$inst getName]/[$mterm getName] is on no net"
      } elseif {$net ne $expected} {
        fail "[$inst getName]/[$mterm getName] is on [$net getName], not on its cluster's [expr {$expected eq $low ? "low" : "high"}] tie"
      }
    }
  }
}

# PLACE
# The keep-out is the hard blockage in the north-east corner. Port cells sit within a few microns
# of the core edge, so clusters keep the edge margin clear.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} {
  fail "no keep-out blockage in the north-east corner"
}
set margin [expr {round($spare_edge_margin * $dbu)}]
set boxes {}
puts "cluster  kind     box (um)                          free used"
foreach index [lsort [dict keys $clusters]] {
  set cells [dict get $clusters $index]
  set xlo Inf
  set ylo Inf
  set xhi -Inf
  set yhi -Inf
  set free_count 0
  set used_count 0
  dict for {suffix inst} $cells {
    if {[$inst getPlacementStatus] eq "UNPLACED"} {
      fail "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
    if {[spare_kind [[$inst getMaster] getName]] ne "tie"} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr used_count
      } else {
        incr free_count
      }
    }
  }
  if {$xlo == Inf} {
    continue
  }
  set kind [expr {[dict exists $plan $index] ? [lindex [dict get $plan $index] 0] : "unplanned"}]
  puts [format "%s      %-8s (%7s %7s) (%7s %7s) %4d %4d" $index $kind [um $xlo] [um $ylo] [um $xhi] [um $yhi] $free_count $used_count]
  lappend boxes [list $index $xlo $ylo $xhi $yhi]
  if {$xlo < [$core xMin] || $ylo < [$core yMin] || $xhi > [$core xMax] || $yhi > [$core yMax]} {
    fail "cluster $index leaves the core"
  } elseif {$xlo < [$core xMin] + $margin || $ylo < [$core yMin] + $margin || $xhi > [$core xMax] - $margin || $yhi > [$core yMax] - $margin} {
    fail "cluster $index lies within $spare_edge_margin um of the core edge, where the port cells go"
  }
  if {[llength $keepout]} {
    lassign $keepout kxlo kylo kxhi kyhi
    if {$xlo < $kxhi && $kxlo < $xhi && $ylo < $kyhi && $kylo < $yhi} {
      fail "cluster $index overlaps the keep-out"
    }
  }
  if {($xhi - $xlo) > round(8.0 * $dbu) || ($yhi - $ylo) > round(1.0 * $dbu)} {
    fail "cluster $index is spread over [um [expr {$xhi - $xlo}]] x [um [expr {$yhi - $ylo}]] um"
  }
}

# REACH
# Manhattan distance from a point to the nearest cluster box. Clusters are taken in order of their
# vertical distance, so the search stops early.
proc by_height {y} {
  set ranked {}
  foreach box $::boxes {
    lassign $box index xlo ylo xhi yhi
    lappend ranked [list [expr {max(0, $ylo - $y, $y - $yhi)}] $xlo $xhi $index]
  }
  return [lsort -integer -index 0 $ranked]
}

proc nearest {ranked x} {
  set best Inf
  set best_index ""
  foreach entry $ranked {
    lassign $entry dy xlo xhi index
    if {$dy >= $best} {
      break
    }
    set distance [expr {$dy + max(0, $xlo - $x, $x - $xhi)}]
    if {$distance < $best} {
      set best $distance
      set best_index $index
    }
  }
  return [list $best $best_index]
}

proc report_reach {region worst limit count} {
  lassign $worst distance x y where index
  if {$distance eq ""} {
    fail "$region: no point measured"
    return
  }
  set verdict [expr {$distance > round($limit * $::dbu) ? "FAIL" : "pass"}]
  puts [format "reach %s: %d points, worst %s um (limit %s) at (%s, %s) %s, nearest cluster %s: %s" \
    $region $count [um $distance] $limit [um $x] [um $y] $where $index $verdict]
  if {$verdict eq "FAIL"} {
    fail "$region: [um $distance] um from a spare cluster at ([um $x], [um $y]), limit $limit um"
  }
}

# The control cells are those of the plan, at their places in this database: the control logic of
# the placed netlist. The hold buffers and port cells that the flow adds after the spares are
# measured too and reported beside it, but do not gate: they are delay pads and pin buffers, which
# a logic change does not rebuild, and the port cells stand in the edge margin that spares keep out of.
proc inserted_after_plan {name} {
  return [regexp {(^|/)(hold\d+|port_buffer_\d+)$} $name]
}
set worst {}
set count 0
set worst_inserted {}
set count_inserted 0
set far_inserted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![spare_is_control [$inst getName] [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest [by_height $y] $x] distance index
  if {[inserted_after_plan [$inst getName]]} {
    if {![llength $worst_inserted] || $distance > [lindex $worst_inserted 0]} {
      set worst_inserted [list $distance $x $y [$inst getName] $index]
    }
    incr count_inserted
    incr far_inserted [expr {$distance > round($spare_reach_refined * $dbu)}]
    continue
  }
  if {![llength $worst] || $distance > [lindex $worst 0]} {
    set worst [list $distance $x $y [$inst getName] $index]
  }
  incr count
}
report_reach "control logic" $worst $spare_reach_refined $count
if {[llength $worst_inserted]} {
  lassign $worst_inserted distance x y where index
  puts [format "reach hold buffers and port cells added to the control logic after the plan (not gated): %d cells, %d beyond %s um, worst %s um at (%s, %s) %s, nearest cluster %s" \
    $count_inserted $far_inserted $spare_reach_refined [um $distance] [um $x] [um $y] $where $index]
}

# Row positions on a 1 um grid. Rows stop at the macro halos and do not enter the keep-out.
set worst {}
set count 0
set step [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked [by_height $y]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lassign [nearest $ranked $x] distance index
    if {![llength $worst] || $distance > [lindex $worst 0]} {
      set worst [list $distance $x $y "in [$row getName]" $index]
    }
    incr count
  }
}
report_reach "row positions" $worst $spare_reach_coarse $count

finish
