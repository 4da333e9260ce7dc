source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(BLOCK_DIR)/7_1_global.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
apply_dont_use
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# TIE CELLS
# Synthesis leaves one tie cell for each constant net. One drove 132 multiplier inputs in the
# rotator and broke the slew limit after global route, and repair leaves tie nets alone, so each
# load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# SPARE CELLS
# Inserted after global placement, so the timing-driven placement of the function is not
# disturbed, and ahead of repair so that detailed placement moves the function's cells off them.
source $::env(FLOW_SCRIPTS)/spares.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Both corners are loaded, so sizing for setup at the slow corner cannot hide a fast-corner miss.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/7_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_cell_usage -file $reports/7_place_cells.rpt

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

write_db $::env(BLOCK_DIR)/7_place.odb

# PICTURE
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/7_place.png
