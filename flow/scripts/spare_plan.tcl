# CLUSTER CONTENTS
# Name suffix, master and the inputs held high. Every other input is held low.
set spare_cells {
  sdfh     SDFHx1_ASAP7_75t_L      {}
  dffasr   DFFASRHQNx1_ASAP7_75t_L {RESETN SETN}
  nand2    NAND2x1_ASAP7_75t_L     {}
  nor2     NOR2x1_ASAP7_75t_L      {}
  inv_x1   INVx1_ASAP7_75t_L       {}
  inv_x2   INVx2_ASAP7_75t_L       {}
  buf_0    BUFx2_ASAP7_75t_L       {}
  buf_1    BUFx2_ASAP7_75t_L       {}
  aoi22    AOI22x1_ASAP7_75t_L     {}
  oai22    OAI22x1_ASAP7_75t_L     {}
  xor2     XOR2x1_ASAP7_75t_L      {}
  tie_lo   TIELOx1_ASAP7_75t_L     {}
  tie_hi   TIEHIx1_ASAP7_75t_L     {}
}

proc spare_kind {master} {
  if {[string match TIE* $master]} {
    return tie
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  return logic
}

# REACH
set spare_reach_coarse 20.0
set spare_reach_refined 10.0
set spare_edge_margin 4.0

# CLK CONTROL LOGIC
# In the smoother, pilot extractor and rotator only the control registers of the unit's own level
# count. Their data paths are wide and need no spare close by.
set spare_control_registers {valid|busy|cycle|tap_a|tap_b|update|used|first|count|done|load|fresh|hop|tag|start|bypass|pointer|credits|sent_before|keep}

proc spare_is_control {name master} {
  set parts [split $name /]
  switch -- [lindex $parts 0] {
    u_ring - u_control - u_reset_sync - u_ring_reset_sync {
      return 1
    }
    u_delay_buffer {
      return [expr {![string match fakeregfile* $master]}]
    }
    u_output {
      return [expr {![regexp {storage|sample|data_out} $name] && ![string match u_output/lanes* $name]}]
    }
    u_smoother - u_pilot - u_rotator {
      return [expr {[llength $parts] == 2 && [regexp {^(SDF|DFF)} $master]
                    && [regexp $::spare_control_registers [lindex $parts 1]]}]
    }
  }
  return 0
}

# LATTICE
# Points sit on a diamond lattice in steps of 10 um, indexed (u, j) at (origin + 10u, origin + 10j)
# with u and j of equal parity. The coarse points are those with u and j even and u + j a multiple
# of four. Every point within reach plus the edge margin of the core is kept and then pulled
# inside the margin, because a clamped row along each edge is what covers the margin itself.
# A refined point is kept only where its own diamond holds a control cell.
proc spare_lattice {core dbu control_positions} {
  set step [expr {round(10.0 * $dbu)}]
  set margin [expr {round($::spare_edge_margin * $dbu)}]
  set coarse_reach [expr {round($::spare_reach_coarse * $dbu)}]
  set refined_reach [expr {round($::spare_reach_refined * $dbu)}]
  set xlo [expr {[$core xMin] + $margin}]
  set ylo [expr {[$core yMin] + $margin}]
  set xhi [expr {[$core xMax] - $margin}]
  set yhi [expr {[$core yMax] - $margin}]
  set origin_x [expr {$xlo + $step}]
  set origin_y [expr {$ylo + $step}]

  set wanted {}
  foreach position $control_positions {
    lassign $position x y
    set u0 [expr {int(floor(double($x - $origin_x) / $step))}]
    set j0 [expr {int(floor(double($y - $origin_y) / $step))}]
    for {set j [expr {$j0 - 1}]} {$j <= $j0 + 2} {incr j} {
      for {set u [expr {$u0 - 1}]} {$u <= $u0 + 2} {incr u} {
        if {($u - $j) % 2} {
          continue
        }
        set distance [expr {abs($x - $origin_x - $u * $step) + abs($y - $origin_y - $j * $step)}]
        if {$distance <= $refined_reach} {
          dict set wanted $u,$j 1
        }
      }
    }
  }

  set extra [expr {$coarse_reach + $margin + $step}]
  set u_first [expr {int(floor(double([$core xMin] - $extra - $origin_x) / $step))}]
  set u_last [expr {int(ceil(double([$core xMax] + $extra - $origin_x) / $step))}]
  set j_first [expr {int(floor(double([$core yMin] - $extra - $origin_y) / $step))}]
  set j_last [expr {int(ceil(double([$core yMax] + $extra - $origin_y) / $step))}]
  set points {}
  set taken {}
  foreach kind {coarse refined} {
    set reach [expr {$kind eq "coarse" ? $coarse_reach : $refined_reach}]
    for {set j $j_first} {$j <= $j_last} {incr j} {
      for {set u $u_first} {$u <= $u_last} {incr u} {
        if {($u - $j) % 2} {
          continue
        }
        set coarse [expr {$u % 2 == 0 && $j % 2 == 0 && ($u + $j) % 4 == 0}]
        if {$kind eq "coarse" && !$coarse || $kind eq "refined" && ($coarse || ![dict exists $wanted $u,$j])} {
          continue
        }
        set x [expr {$origin_x + $u * $step}]
        set y [expr {$origin_y + $j * $step}]
        set outside [expr {max(0, [$core xMin] - $x, $x - [$core xMax]) + max(0, [$core yMin] - $y, $y - [$core yMax])}]
        if {$outside >= $reach + $margin} {
          continue
        }
        set x [expr {min(max($x, $xlo), $xhi)}]
        set y [expr {min(max($y, $ylo), $yhi)}]
        if {[dict exists $taken $x,$y]} {
          continue
        }
        dict set taken $x,$y 1
        lappend points [list $kind $x $y]
      }
    }
  }
  return [lsort -integer -index 2 [lsort -integer -index 1 $points]]
}
