# CLOCKS
# The tester drives clk and ring_clk from one clock in shift, so paths between them, lockup latches
# included, are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift selects the chains. test_mode bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {fault_irq fault_severed[*] tgt_rst_req[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macro has a typical view only, so its delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# NORTH AXI PORTS
set core [at_mean_arrival clk]
set north_inputs [get_ports -filter "direction == input" {s*_axi_* m*_axi_*}]
set north_outputs [get_ports -filter "direction == output" {s*_axi_* m*_axi_*}]
set_input_delay {*}$core -max 470 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 470 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# SAFETY OUTPUTS
set safety_outputs [get_ports {fault_irq fault_severed[*] tgt_rst_req[*]}]
set_output_delay {*}$core -max 640 $safety_outputs
set_output_delay {*}$core -min 0 $safety_outputs

# SCAN PORTS
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TAP PORTS
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports tdo] ;# tdo changes on the falling edge
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]

# RESETS AND STRAP
# Each reset is asserted at once and released through its own domain's reset synchronizer, or
# in test mode reaches the flops directly while the tester holds it, so it is bounded to one
# core period with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]
# The node number is a strap that is steady whenever the ring runs, so it is bounded like a reset.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# TAP AND CORE
# BIST start reaches the core through a two-flop synchronizer and the mask is held while start is
# set, so the paths are bounded to one core period with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done and running return through a two-flop synchronizer and the results are held while
# done is set, so they are bounded alike.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SHIFT DATA AT THE RING CROSSING
# With scan_en at 1 every scan flop (SDFH) takes SI. The Liberty's hold checks on D are
# conditioned on SE low, but the cell also has a default D check with no condition, which
# OpenSTA keeps. The D inputs of the core-side scan flops of the ring crossing carry no shift
# data, so their hold check from ring_clk is cut here; their setup stays timed. The chains cross
# between the clocks on SI pins and lockup latches, which keep both checks.
set ring_crossing_d {}
set core_registers {}
foreach cell [all_registers -clock clk -cells] { dict set core_registers [get_full_name $cell] 1 }
foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" u_ring_cdc.*] {
    if {[dict exists $core_registers [get_full_name $cell]]} {
        lappend ring_crossing_d [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == D"]
    }
}
if {[llength $ring_crossing_d] > 0} {
    # Shift data never passes these D pins: hold from ring_clk is cut, setup stays.
    set_false_path -hold -from [get_clocks ring_clk] -to $ring_crossing_d
}
