# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's average.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# OCV
set derate $::env(OCV_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# The SRAM has only a typical view, so its delays get a derate of their own.
set sram_cells [get_lib_cells -quiet */fakeregfile_64x64]
if { [llength $sram_cells] > 0 } {
  set_timing_derate -cell_delay -early [expr {1.0 - $::env(SRAM_DERATE)}] $sram_cells
  set_timing_derate -cell_delay -late [expr {1.0 + $::env(SRAM_DERATE)}] $sram_cells
}
