# Layout picture of the spare clusters over the supply grid. In this scratch session (the database
# is not written back, so dont_touch is cleared) every standard cell but the spares is removed, signal wires are hidden, and
# each cluster gets a 5 um square M3 obstruction as a marker (M3 carries almost no supply metal), since a cluster of 3.3 x 0.54 um
# is a few pixels at this scale. The rails and vias below M5 are hidden too, and in the first
# picture also M8 and M9, which would cover the markers.
read_db $::env(BLOCK_DIR)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clusters {}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict lappend clusters $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
if {![dict size $clusters]} {
  error "no spare cells in $::env(BLOCK_DIR)/final.odb"
}
set half [expr {round(2.5 * $dbu)}]
set marker_layer [[ord::get_db_tech] findLayer M3]
dict for {index centres} $clusters {
  set sum_x 0
  set sum_y 0
  foreach {cx cy} $centres {
    incr sum_x $cx
    incr sum_y $cy
  }
  set count [expr {[llength $centres] / 2}]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  {*}[concat {*}[lmap layer {M1 V1 M2 V2 V3 M4 V4 V7 M8 V8 M9} {list -display_option [list Layers/$layer false]}]] \
  $::env(PICTURE_FILE)

# The second picture shows the whole grid from M5 to M9 around the register files, where the
# markers lie under the M8 and M9 straps.
set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![llength $area]} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area xlo ylo xhi yhi
    set area [list [expr {min($xlo, [$box xMin])}] [expr {min($ylo, [$box yMin])}] \
      [expr {max($xhi, [$box xMax])}] [expr {max($yhi, [$box yMax])}]]
  }
}
lassign $area xlo ylo xhi yhi
set margin [expr {20 * $dbu}]
save_image -resolution $::env(PICTURE_TOP_RESOLUTION) \
  -area [list [expr {double($xlo - $margin) / $dbu}] [expr {double(max($ylo - $margin, 0)) / $dbu}] \
    [expr {double($xhi + $margin) / $dbu}] [expr {double($yhi + $margin) / $dbu}]] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  {*}[concat {*}[lmap layer {M1 V1 M2 V2 M3 V3 M4 V4} {list -display_option [list Layers/$layer false]}]] \
  {*}[concat {*}[lmap layer {V7 M8 V8 M9} {list -display_option [list Layers/$layer true]}]] \
  $::env(PICTURE_TOP_FILE)
