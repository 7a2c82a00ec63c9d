set views $::env(HANDOFF_VIEWS)
set corner $::env(CORNERS)
set view $::env(TIMING_VIEW)
set figures [open $::env(TIMING_FIGURES) w]

# FLAT NETLIST
# One corner a session, as sign-off times, with the hand-off parasitics
# read before the constraints, so that the project's SDC measures its
# clock arrivals on them.
if { $view eq "flat" } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/tmon.v
  link_design tmon
  read_spef $views/tmon.spef

  # Every loaded net must be annotated, as sign-off requires. The clock
  # tree's dummy loads drive no net and are left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend unannotated $name
    }
  }
  puts $figures "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
}

# TIMING MODEL
# The model is timed as a cell of a wrapper with the same ports.
if { $view eq "model" } {
  read_liberty $views/tmon_$corner.lib
  set model [get_lib_cells */tmon]
  if { [llength $model] != 1 } {
    error "$views/tmon_$corner.lib holds no single cell tmon"
  }
  set port_names {}
  set declarations {}
  set ports [$model liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    set name [regsub {\[.*} [$port bus_name] ""]
    set direction [get_property $port direction]
    if { [$port is_bus] } {
      set bits {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    } else {
      set range ""
    }
    lappend port_names $name
    lappend declarations "  $direction $range$name;"
  }
  $ports finish
  foreach arc [$model timing_arc_sets] {
    # Clock tree arcs have no start pin.
    set from [expr {[$arc from] eq "NULL" ? "-" : [[$arc from] name]}]
    puts $figures "arc $from [[$arc to] name] [string map {" " _} [$arc role]]"
  }
  set wrapper [file rootname $::env(TIMING_FIGURES)]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module tmon_model ([join $port_names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  tmon model ([join [lmap name $port_names { string cat . $name ( $name ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design tmon_model
}

# CONSTRAINTS
# Either an SDC by mode, or the port constraints that the model is compared
# by: func mode's clocks, case analysis and loads, every budget 0, no
# uncertainty and no driving cell, as the model was written. The clocks
# are propagated in both views, so that OpenSTA takes the model's arcs
# from its clock pins as they are; with ideal clocks it would take off the
# model's clock tree delay.
set groups {
  north_inputs  clk      input  {s*_axi_* m*_axi_*}
  north_outputs clk      output {s*_axi_* m*_axi_*}
  safety        clk      output {fault_irq fault_severed[*] tgt_rst_req[*]}
  scan_outputs  clk      output {scan_out[*]}
  ring_inputs   ring_clk input  {ring_in_valid ring_in_data[*]}
  ring_outputs  ring_clk output {ring_out_valid ring_out_data[*]}
  tap_inputs    tck      input  {tms tdi}
  tap_output    tck      output {tdo}
}
if { [info exists ::env(TIMING_SDC)] } {
  set ::clock_tree_built 1
  with_output_to_variable messages { read_sdc $::env(TIMING_SDC) }
  foreach line [split $messages "\n"] {
    if { [string trim $line] ne "" } {
      puts $figures "readback $line"
    }
  }
} else {
  create_clock -name clk -period 1176 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name tck -period 40000 [get_ports tck]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 4 [all_outputs]
  set_load 10 [get_ports {fault_irq fault_severed[*] tgt_rst_req[*]}]
  foreach {group clock direction names} $groups {
    set ports [get_ports -filter "direction == $direction" $names]
    set edge [expr {$group eq "tap_output" ? "-clock_fall" : ""}]
    if { $direction eq "input" } {
      set_input_delay 0 -clock $clock {*}$edge $ports
    } else {
      set_output_delay 0 -clock $clock {*}$edge $ports
    }
  }
}

# SLACKS
# In ps, and "none" where no path is constrained.
proc slack { object side } {
  set value [get_property $object slack_$side]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.4f $value]
}
foreach side {max min} {
  puts $figures [format "worst %s %.4f" $side [worst_slack -$side]]
}
foreach port [get_ports *] {
  puts $figures "port [get_full_name $port] [get_property $port direction] [slack $port max] [slack $port min]"
}

# PORT FIGURES
# With every budget 0 and no uncertainty, an input's setup is the period
# less its setup slack and its hold is its hold slack negated. An output's
# longest delay is the period less its setup slack and its shortest is its
# hold slack.
proc port_figures { stream tag groups } {
  foreach {group clock direction names} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports -filter "direction == $direction" $names] {
      set setup [slack $port max]
      set hold [slack $port min]
      set long [expr {$setup eq "none" ? "none" : [format %.4f [expr {$period - $setup}]]}]
      set short [expr {$hold eq "none" ? "none" : [format %.4f [expr {$direction eq "input" ? -$hold : $hold}]]}]
      puts $stream "$tag $group [get_full_name $port] $long $short"
    }
  }
}

# write_timing_model leaves out the derates, so the model is compared with
# the flat netlist timed without them. The flat figures with the SDC's
# derates show what the model leaves out.
if { ![info exists ::env(TIMING_SDC)] } {
  port_figures $figures figure $groups
  if { $view eq "flat" } {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
    port_figures $figures derated $groups
  }
}
close $figures
