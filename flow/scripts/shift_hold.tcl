source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/finish_util.tcl
read_db $::env(BLOCK_DIR)/8_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SET_RC_TCL)
set_clock_wire_rc
set_flow_dont_use

# SHIFT HOLD
# The functional constraints hold scan_en low, which hides the scan paths from hold repair.
# Shift mode times them, scan_in with the hold allowance between abutted sites included.
estimate_parasitics -placement
report_stage_timing "shift mode, before hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "shift mode, after hold repair"

write_db $::env(BLOCK_DIR)/8_cts.odb
