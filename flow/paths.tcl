source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# The final database has extracted parasitics, read for each corner. The
# placed one has the placer's estimate and ideal clocks.
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# WORST PATHS
# Setup at the slow corner and hold at the fast one.
set report $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report

# SRAM INPUTS
# Hold at the SRAMs' inputs, which need 50 ps.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $sram_inputs -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -to $sram_inputs -format full_clock_expanded -digits 1 >> $report
puts "Wrote $report."
