source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(BLOCK_DIR)/6_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
apply_dont_use

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven
global_connect

# The placer treats the keep-out as density only and leaves a few cells in it. Legalizing now
# clears it and gives the stitching real locations.
detailed_placement

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BLOCK_DIR)/7_1_global.odb
