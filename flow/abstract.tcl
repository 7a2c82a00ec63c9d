# TIMING VIEW AND ABSTRACT
# One session for each corner (CORNERS holds one), because with both
# corners loaded the fast view takes the slow clock-to-output. The SDC is
# the func mode's without its driving cells, which the model would count
# into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/tmon_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/tmon.lef
}
