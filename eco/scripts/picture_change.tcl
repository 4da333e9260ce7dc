# Layout picture of a revision's change. In this scratch session (the database is not written back)
# every wire but those of the routed nets is removed, and every standard cell but the used spares,
# each of which gets a 2 um square M7 obstruction as a marker, since a spare is a few pixels at
# this scale.
read_db $::env(BLOCK_DIR)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set routed {}
set list [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set routed [lindex $name 0] 1
}
close $list
set used {}
set list [open $::env(PICTURE_SPARES)]
foreach name [split [string trim [read $list]] \n] {
  dict set used $name 1
}
close $list

foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set half [expr {round(1.0 * $dbu)}]
set marker_layer [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[dict exists $used [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  {*}[concat {*}[lmap layer {M6 V6 M8 V7 V8 M9} {list -display_option [list Layers/$layer false]}]] \
  $::env(PICTURE_FILE)
