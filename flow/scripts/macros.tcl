read_db $::env(BLOCK_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# DELAY BUFFER MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "expected four fakeregfile_64x64 macros, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $macros {
  puts "macro [$inst getName]"
}

# CLUSTER
# Two columns of two on the south edge. The west column is mirrored, so every pin faces the
# channel between the columns. The upper macro sits one M4 pitch short of abutment, because
# 28 um is not a whole number of M4 tracks.
set master [[lindex $macros 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set m4_pitch [expr {round(0.048 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set centre [expr {[$core xMin] + round($::env(MACRO_OFFSET) * ([$core xMax] - [$core xMin]))}]
set west_x [expr {[$core xMin] + $site_width * round(double($centre - $channel / 2 - $width - [$core xMin]) / $site_width)}]
set east_x [expr {$west_x + $width + $channel}]
set lower_y [$core yMin]
set upper_y [expr {$lower_y + $m4_pitch * int(ceil(double($height) / $m4_pitch))}]

set slots [list \
  [list $west_x $lower_y MY] \
  [list $west_x $upper_y MY] \
  [list $east_x $lower_y R0] \
  [list $east_x $upper_y R0]]
foreach inst $macros slot $slots {
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# TAPS
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

write_db $::env(BLOCK_DIR)/3_macros.odb
