source $::env(FLOW_SCRIPTS)/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_master {}
foreach {suffix master high_pins} $spare_cells {
  if {[$db findMaster $master] eq "NULL" || ![llength [get_lib_cells -quiet */$master]]} {
    error "spare cell $master is missing from the LEF or the Liberty"
  }
  dict set spare_master $suffix [$db findMaster $master]
}

# CONTROL LOGIC
set control_positions {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "the design already holds spare cells ([$inst getName])"
  }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr placed_cells
  if {[spare_is_control [$inst getName] [$master getName]]} {
    set box [$inst getBBox]
    lappend control_positions [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set points [spare_lattice $core $dbu $control_positions]
puts "spare lattice: [llength $points] points, [llength $control_positions] control cells"

# FREE ROW SPACE
# Row segments and the fixed cells, macros and hard blockages in each row. Movable cells are left
# out: detailed placement moves them off the clusters.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set obstacles {}

proc add_obstacle {xlo ylo xhi yhi} {
  foreach y $::row_ys {
    if {$y < $yhi && $y + $::row_height > $ylo} {
      dict lappend ::obstacles $y [list $xlo $xhi]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set margin [expr {round($spare_edge_margin * $dbu)}]
set inner_xlo [expr {[$core xMin] + $margin}]
set inner_ylo [expr {[$core yMin] + $margin}]
set inner_xhi [expr {[$core xMax] - $margin}]
set inner_yhi [expr {[$core yMax] - $margin}]

# Orientations of the two rows from y up when [x, x + width] is free in both, else nothing.
proc free_orients {x y width} {
  if {$x < $::inner_xlo || $x + $width > $::inner_xhi || $y < $::inner_ylo || $y + 2 * $::row_height > $::inner_yhi} {
    return {}
  }
  set orients {}
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {![dict exists $::segments $row_y]} {
      return {}
    }
    set orient ""
    foreach segment [dict get $::segments $row_y] {
      lassign $segment xlo xhi row_orient
      if {$x >= $xlo && $x + $width <= $xhi} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return {}
    }
    if {[dict exists $::obstacles $row_y]} {
      foreach obstacle [dict get $::obstacles $row_y] {
        lassign $obstacle xlo xhi
        if {$x < $xhi && $xlo < $x + $width} {
          return {}
        }
      }
    }
    lappend orients $orient
  }
  return $orients
}

# NEAREST FREE SPOT
# The lower left corner nearest to the point's cluster centre, searched outward row by row.
proc spare_spot {x_centre y_centre width} {
  set x_target [expr {$x_centre - $width / 2}]
  set y_target [expr {$y_centre - $::row_height}]
  set base [expr {round(double($x_target) / $::site) * $::site}]
  set best {}
  set best_cost Inf
  foreach y [lsort -command [list apply {{target a b} {expr {abs($a - $target) - abs($b - $target)}}} $y_target] $::row_ys] {
    set dy [expr {abs($y - $y_target)}]
    if {$dy >= $best_cost} {
      break
    }
    for {set step 0} {$dy + ($step - 1) * $::site < $best_cost && $step * $::site < [$::core dx]} {incr step} {
      foreach x [lsort -unique [list [expr {$base + $step * $::site}] [expr {$base - $step * $::site}]]] {
        set cost [expr {$dy + abs($x - $x_target)}]
        if {$cost < $best_cost && [llength [free_orients $x $y $width]]} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# CLUSTERS
# Two abutted rows: the flops lead each row and the tie cells close it.
set rows_of_cluster {
  {sdfh aoi22 oai22 nand2 inv_x1 tie_lo}
  {dffasr xor2 nor2 inv_x2 buf_0 buf_1 tie_hi}
}
set cluster_width 0
foreach suffixes $rows_of_cluster {
  set width 0
  foreach suffix $suffixes {
    incr width [[dict get $spare_master $suffix] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

set index 0
set plan {}
set spares {}
set tie_nets {}
set counts {coarse 0 refined 0}
foreach point $points {
  lassign $point kind x y
  set spot [spare_spot $x $y $cluster_width]
  if {![llength $spot]} {
    error "no free spot for a spare cluster near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  }
  lassign $spot left bottom
  set prefix [format spare_%03d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  lappend tie_nets $low $high
  foreach {suffix master high_pins} $spare_cells {
    set inst [odb::dbInst_create $block [dict get $spare_master $suffix] ${prefix}_$suffix]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect [expr {[$mterm getName] in $high_pins ? $high : $low}]
    }
  }
  [[$block findInst ${prefix}_tie_lo] findITerm L] connect $low
  [[$block findInst ${prefix}_tie_hi] findITerm H] connect $high

  set orients [free_orients $left $bottom $cluster_width]
  foreach suffixes $rows_of_cluster orient $orients row_y [list $bottom [expr {$bottom + $row_height}]] {
    set cursor $left
    foreach suffix $suffixes {
      set inst [$block findInst ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
  }
  add_obstacle $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + 2 * $row_height}]
  lappend plan [format %03d $index] $kind $x $y
  dict incr counts $kind
  incr index
}

# The plan goes with the database, so the spare check compares against what was inserted.
odb::dbStringProperty_create $block spare_plan $plan

# PROTECTION
# Supplies are tied before dont_touch is set, because global_connect passes over dont_touch cells.
# The flops stay off dont_touch: the clock tree builder stops on a dont_touch flop (ODB-0370).
global_connect
set kinds {}
foreach inst $spares {
  set kind [spare_kind [[$inst getMaster] getName]]
  dict incr kinds $kind
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts [format "spare cells: %d clusters (%d coarse, %d refined), %d flops, %d logic, %d tie, %d cells in all, %.2f%% of %d placed cells" \
  $index [dict get $counts coarse] [dict get $counts refined] [dict get $kinds flop] [dict get $kinds logic] \
  [dict get $kinds tie] [llength $spares] [expr {100.0 * [llength $spares] / $placed_cells}] $placed_cells]
