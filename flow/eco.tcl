# ECO ON THE ROUTED DATABASE
# Reads the routed database of the release variant (ECO_SOURCE), times it
# with parasitics extracted from its wires, and mends what the route left:
#   1. slew and capacitance, which the flow repaired only on the global
#      router's estimates: the driver of each pin over its limit takes the
#      next drive strength;
#   2. scan ports stitched to a flop with no buffer between: a buffer at
#      each; port registers whose clock arrives far before the mean of the
#      port registers: buffers on the clock pin of each;
#   3. the hold of the scan inputs of those registers, which their later
#      clock shortens: delay buffers on the scan input;
#   4. the router's remaining markers: new and resized cells are legalized
#      with every other cell locked, the edited nets get global routes, and
#      the detailed router routes the whole design again from the global
#      routes. The detailed router of this flow does not keep the wires of
#      a database read from disk (it assigns tracks to every net again),
#      so every signal wire is removed first.
# The result is written as 5_route.odb of this variant, from which the
# flow's finishing stage writes 6_final and the GDS. Timing repair by the
# resizer is not used here: on a database read from disk it times with no
# wires (EST-0027) instead of the extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

# The constraints as the flow repaired them after the tree (flow/cts.tcl).
set ::clock_tree_built 1
source $::env(TMON_FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set eco_threads $::env(NUM_CORES)
set_thread_count $eco_threads

# PARASITICS
# One extraction serves both corners: the kit has one set of rules.
define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { name } {
  puts "ECO $name:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
  report_check_types -max_capacitance -violators
}

# The registers of a clock on port paths: the first register from each
# input and the last before each output, the scan ports' included. Left
# out are scan_en and test_mode, which every sign-off mode holds constant,
# and the resets and the node number strap, which are bounded by a maximum
# delay with no clock.
proc port_register_clock_pins { clock } {
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![string match {ring_node_id*} [get_name $port]]
         && [lsearch -exact {scan_en test_mode rst_n ring_rst_n trst_n} [get_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set count 100000
  set points {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend points [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend points [get_property $path_end startpoint]
  }
  set cells {}
  foreach point $points {
    if { [catch { get_full_name [get_cells -of_objects $point] } cell] } {
      continue
    }
    if { [dict exists $registers $cell] } {
      dict set cells $cell 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    lappend pins [get_pins -of_objects [get_cells $cell] -filter "is_register_clock == 1"]
  }
  return $pins
}

# The clock's rising arrival at a register's clock pin: the middle of the
# early and late figures, which carry the derates.
proc clock_arrival { pin clock corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\)\\s+r\\s+(\\S+):(\\S+)" $text -> early late] } {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

eco_extract before
eco_report before

# STATE BEFORE THE EDITS
# Each instance's master and place, to find after the edits what is new or
# changed.
proc instance_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}

# 1. SLEW AND CAPACITANCE
# The driver of each pin over its slew or capacitance limit, timed with the
# extracted parasitics, takes the next drive strength of its family. The
# wires stay, so the extracted parasitics stay valid and the check is
# exact; up to four rounds.
proc limit_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  report_check_types -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc pin_driver { pin_name } {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    # The database keeps the brackets of bus bits escaped.
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next drive strength of a cell's family (same function and threshold
# voltage), among the masters that the flow may use; scan flops keep their
# own family.
proc stronger_master { master } {
  if { ![regexp {^(.+)x([0-9p]+)(f?)_(ASAP7_75t_\S+)$} [$master getName] -> family drive fast corner] } {
    return NULL
  }
  set drive [string map {p .} $drive]
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp {^(.+)x([0-9p]+)(f?)_(ASAP7_75t_\S+)$} $name -> other size other_fast other_corner]
           || $other ne $family || $other_corner ne $corner } {
        continue
      }
      if { [regexp {x1p|xp} $name] || ($family ne "SDFH" && [regexp {^(SDF|ICG)} $name]) } {
        continue
      }
      set size [string map {p .} $size]
      if { $size > $drive && ($best eq "NULL" || $size < $best_drive) } {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}

set strongest {}
for { set round 1 } { $round <= 4 } { incr round } {
  set violators [limit_violators]
  puts "ECO slew and capacitance, round $round: [llength $violators] pins over their limits"
  if { [llength $violators] == 0 } {
    break
  }
  set drivers [dict create]
  foreach pin $violators {
    set inst [pin_driver $pin]
    if { $inst ne "NULL" } {
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set stronger [stronger_master $master]
    if { $stronger eq "NULL" } {
      lappend strongest $inst
      continue
    }
    puts "ECO $name: [$master getName] to [$stronger getName]"
    $inst swapMaster $stronger
  }
}

# A driver that is already the strongest of its family keeps its cell,
# and its loads are split below (step 1b), once the global router follows
# the edits.
set strongest [lsort -unique $strongest]
foreach inst $strongest {
  puts "ECO no stronger cell than [[$inst getMaster] getName] for [$inst getName]: its loads are split"
}

# GLOBAL ROUTES FOR THE EDITS
# The global router follows every edit from here on.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_route -start_incremental

# 1b. LOADS SPLIT
# The loads of such a driver, in order of their x position, go to groups
# of at most 24, each behind a buffer at the group's centre.
set split_buffers 0
foreach inst $strongest {
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 23) / 24}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      # The database's names keep bus brackets escaped, as the pattern needs.
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                    [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    incr split_buffers
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_split_$split_buffers -net_name eco_split_net_$split_buffers
  }
  puts "ECO [$inst getName]: [llength $loads] loads split into $groups groups"
}

# 1c. PORT BUFFERS
# Every signal port that switches meets a buffer: an input whose net
# reaches a cell other than a buffer gets one behind it, and an output
# driven by a cell other than a buffer gets one in front of it. The scan
# ports, which the chains are stitched to after the flow buffered its
# ports, are the ones that need it. scan_en and test_mode, which every
# sign-off mode holds constant and which fan out to every scan flop
# through the flow's own buffer tree, are left as they are.
proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL"
       || [lsearch -exact {scan_en test_mode} [$bterm getName]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![is_buffer [$iterm getInst]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  incr port_buffers
  # The database keeps bus brackets escaped, as the pattern needs.
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  puts "ECO port buffer at [$bterm getName]"
}
puts "ECO port buffers: $port_buffers"

# 2. PORT REGISTERS CLOCKED EARLY
# Sign-off holds the port registers of clk to 5% of the period around
# their mean arrival at every corner. A register over three quarters of
# that before the mean at the slow corner gets buffers on its clock pin,
# beside it, until it is within half of it.
set period [get_property [get_clocks clk] period]
set port_limit [expr {0.05 * $period}]
set port_pins [port_register_clock_pins clk]
set sum 0.0
foreach pin $port_pins {
  set arrival([get_full_name $pin]) [clock_arrival $pin clk slow]
  set sum [expr {$sum + $arrival([get_full_name $pin])}]
}
set mean [expr {$sum / [llength $port_pins]}]
puts "ECO port registers of clk: [llength $port_pins], mean arrival [format %.1f $mean] ps at slow"
set delayed 0
set delayed_cells {}
foreach pin $port_pins {
  set name [get_full_name $pin]
  if { $arrival($name) >= $mean - 0.75 * $port_limit } {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
  set now $arrival($name)
  for { set count 0 } { $count < 3 && $now < $mean - 0.5 * $port_limit } { incr count } {
    incr delayed
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed
    set now [clock_arrival $pin clk slow]
  }
  puts "ECO clock buffers at $name: $count, from [format %.1f $arrival($name)] to [format %.1f $now] ps"
  lappend delayed_cells [get_cells -of_objects $pin]
}

# 3. HOLD AT THE DELAYED REGISTERS
# The scan input of each register whose clock was delayed gets buffers
# until its hold slack at the fast corner is over the flow's hold margin.
proc hold_slack { pin } {
  sta::redirect_string_begin
  report_checks -path_delay min -to $pin -format end -scenes fast
  set text [sta::redirect_string_end]
  if { ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] } {
    error "ECO: no hold check at [get_full_name $pin]: $text"
  }
  return $slack
}
set hold_buffers 0
foreach cell $delayed_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  set inst [$block findInst [get_full_name $cell]]
  set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
  set before [hold_slack $pin]
  set slack $before
  for { set count 0 } { $count < 8 && $slack < $::env(HOLD_SLACK_MARGIN) } { incr count } {
    incr hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    set slack [hold_slack $pin]
  }
  puts "ECO hold at [get_full_name $pin]: $count buffers, from $before to $slack ps"
}
puts "ECO after the edits, new nets without wires:"
report_worst_slack -max
report_worst_slack -min

# 4. LEGALIZE AND ROUTE
# Every instance that kept its master and place stays where it is; new and
# resized ones are placed around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $instances_before $name]
       && [dict get $instances_before $name] eq [instance_state $inst]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "ECO legalizing with [llength $locked] instances locked, $changed new or changed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO wires removed from $wires nets"

# DETAILED ROUTE
# The route stage's settings, with more passes (ECO_ROUTE_END_ITERATION);
# the router stops early once the route is clean.
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set_thread_count $eco_threads
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which re-encodes every
# wire as a path and drops the router's patches (the small M2 shapes that
# give vias their enclosure). The finishing stage reads this extraction
# (eco_after.spef) rather than extracting again.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
eco_extract after
eco_report after
