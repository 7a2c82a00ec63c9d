# One session from the floorplan to global placement reads the libraries
# once. Each stage still writes its database.
set ::env(KEEP_VARS) 1
source $::env(SCRIPTS_DIR)/floorplan.tcl
source $::env(SCRIPTS_DIR)/macro_place.tcl
source $::env(SCRIPTS_DIR)/tapcell.tcl
source $::env(SCRIPTS_DIR)/pdn.tcl
source $::env(SCRIPTS_DIR)/global_place_skip_io.tcl
source $::env(SCRIPTS_DIR)/io_placement.tcl
source $::env(SCRIPTS_DIR)/global_place.tcl

# SCAN CHAINS
# Stitched here as the full flow does before its repair step.
source $::env(TMON_FLOW)/scan_stitch.tcl
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
