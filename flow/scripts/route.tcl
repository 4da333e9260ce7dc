source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/finish_util.tcl
read_db $::env(BLOCK_DIR)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_clock_wire_rc
set_flow_dont_use
file mkdir $::env(BLOCK_DIR)/reports

# PORT BUFFERS
# Every signal port gets its port cell beside the pin before any wire is laid, and the cell and
# the pin net are kept from later repair (ports.tcl). Hold buffers that the shift-mode repair put
# on scan_in pins move behind the new cells.
source $::env(FLOW_SCRIPTS)/ports.tcl
if {[llength [buffer_ports ""]]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  global_connect
}
check_ports

# LAYERS
# Signals stay on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(BLOCK_DIR)/reports/9_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing "global route"

# REPAIR ON ROUTED WIRES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BLOCK_DIR)/reports/9_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BLOCK_DIR)/reports/9_congestion_timing.rpt

# SLVT SHARE
# Repair swaps cells to SLVT freely. When the share nears its limit, cells with slack to spare
# are swapped back before the wires are fixed.
if {[slvt_share] > $::env(SLVT_SHARE_BUDGET)} {
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BLOCK_DIR)/reports/9_congestion_power.rpt
}
puts [format "SLVT share %.1f%%" [slvt_share]]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this normally finds nothing.
set antenna_violations [check_antennas -report_file $::env(BLOCK_DIR)/reports/9_antenna_global.rpt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

estimate_parasitics -global_routing
report_stage_timing "global route, repaired"
write_guides $::env(BLOCK_DIR)/9_route.guide
write_db $::env(BLOCK_DIR)/9_1_global_route.odb

# FILLER
# Fill goes in ahead of detailed routing, so the router sees the final rows and no cell is added
# next to finished wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BLOCK_DIR)/reports/9_route_drc.rpt \
  -output_maze $::env(BLOCK_DIR)/reports/9_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set antenna_violations [check_antennas -report_file $::env(BLOCK_DIR)/reports/9_antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"
if {![design_is_routed]} {
  error "design has unrouted nets"
}

check_ports
write_db $::env(BLOCK_DIR)/9_route.odb
