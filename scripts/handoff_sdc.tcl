set views $::env(HANDOFF_VIEWS)

# LIBRARIES, NETLIST AND PARASITICS
foreach file $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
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

# PROJECT CONSTRAINTS
# One corner a session, as sign-off reads them. write_sdc gives every
# budget as a number against the clock pin of the register that sign-off's
# helper picks at this corner, and every computed list as the objects that
# it matched.
set ::clock_tree_built 1
read_sdc $::env(TMON_ROOT)/constraints/tmon_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# REGISTER ARRIVALS
# Late and early arrival of the rising edge at every flop, from which the
# two corners' SDCs get one reference register.
set stream [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    puts $stream [format "%s %s %.4f %.4f" [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $stream
