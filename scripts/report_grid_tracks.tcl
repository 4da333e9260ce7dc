# Share of each routing layer's track length that the supply grid takes, M2 to M7, over the core.
# A track is taken where a supply shape (wire or via enclosure) lies within one minimum spacing of it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc merged_length {intervals} {
  set total 0
  set end -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval lo hi
    if {$lo > $end} {
      set total [expr {$total + $hi - $lo}]
      set end $hi
    } elseif {$hi > $end} {
      set total [expr {$total + $hi - $end}]
      set end $hi
    }
  }
  return $total
}

foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] along_min along_max across_min across_max
  } else {
    set tracks [$grid getGridX]
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] along_min along_max across_min across_max
  }
  set inside {}
  foreach track [lsort -integer -unique $tracks] {
    if {$track >= $across_min && $track <= $across_max} { lappend inside $track }
  }
  if {![llength $inside]} {
    puts "FAIL grid tracks: no $name tracks over the core"
    exit 1
  }

  # SUPPLY SHAPES ON THE LAYER
  array unset spans
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq $name} {
              lappend shapes [list [expr {$x_min + $x}] [expr {$y_min + $y}] \
                                [expr {$x_max + $x}] [expr {$y_max + $y}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x_min y_min x_max y_max
          if {$horizontal} {
            set lo [expr {$y_min - $reach}]; set hi [expr {$y_max + $reach}]
            set start [expr {max($x_min, $along_min)}]; set end [expr {min($x_max, $along_max)}]
          } else {
            set lo [expr {$x_min - $reach}]; set hi [expr {$x_max + $reach}]
            set start [expr {max($y_min, $along_min)}]; set end [expr {min($y_max, $along_max)}]
          }
          if {$end <= $start} continue
          set index [expr {[lsearch -integer -sorted -bisect $inside $lo] + 1}]
          while {$index < [llength $inside] && [lindex $inside $index] < $hi} {
            if {[lindex $inside $index] > $lo} { lappend spans($index) [list $start $end] }
            incr index
          }
        }
      }
    }
  }
  set used 0
  foreach index [array names spans] { set used [expr {$used + [merged_length $spans($index)]}] }
  set total [expr {double([llength $inside]) * ($along_max - $along_min)}]
  puts [format "grid tracks %s %5.1f%% of %d tracks" $name [expr {100.0 * $used / $total}] [llength $inside]]
}
