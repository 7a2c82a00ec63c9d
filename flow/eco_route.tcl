# ECO DETAILED ROUTE
# Reads the edited database of flow/eco.tcl, whose global routes for the
# edited nets are stored with it, and routes the nets that it lists. Every
# other net keeps its wires. With no net listed, the database is written as
# it was read.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TMON_FLOW)/port_registers.tcl
read_db $::env(ECO_EDIT_ODB)
set block [ord::get_db_block]

set nets_file [open $::env(ECO_NETS)]
set names [split [string trim [read $nets_file]] "\n"]
close $nets_file
set names [lsearch -all -inline -not -exact $names ""]
puts "ECO nets to route: [llength $names]"
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 962 "ECO: net $name is not in the edited database."
  }
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 963 "ECO: net $name still has wires."
  }
}

if { [llength $names] > 0 } {
  # The tree's upper nets carry its rule of double spacing (CTS_NDR_*),
  # which the route stage met. Read back with their wires, they gave 200 of
  # the 204 markers that run 39's ECO route could not remove: M1 and M2
  # spacing at buffer pins beside the rails, judged by that rule. The rule
  # comes off every net that keeps its wires, so the router judges them by
  # the layers' own spacing, as the sign-off deck does.
  set kept_rule_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr kept_rule_nets
    }
  }
  puts "ECO: $kept_rule_nets routed nets lose the tree's spacing rule"

  # The router can stop with DRT-1231 on the pin of a net that no edit
  # touched, whose kept wires leave that pin no access point (run 24). That
  # net then loses its wires too, and the route starts again. Markers left
  # at the end are answered the same way: their signal nets lose their
  # wires and are routed again from their guides. At most three attempts
  # follow the first; any other error stops the stage.
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set text [utl::teeStringEnd]
    if { !$failed } {
      set report_file [open $drc_report]
      set report [read $report_file]
      close $report_file
      set markers [regexp -all {violation type} $report]
      if { $markers == 0 || $attempt > 3 } {
        break
      }
      set destroyed 0
      foreach name [lsort -unique [regexp -all -inline {net:\S+} $report]] {
        set net [$block findNet [string range $name 4 end]]
        if { $net eq "NULL" } {
          set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        }
        if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
      puts "ECO route attempt $attempt left $markers markers: $destroyed nets lose their wires"
      if { $destroyed == 0 } {
        break
      }
      continue
    }
    if { $attempt > 3 || ![regexp {DRT-1231} $message] } {
      error $message
    }
    set destroyed 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin [string map {\\ {}} $pin]
      set cut [string last / $pin]
      set inst [find_db_inst [string range $pin 0 [expr {$cut - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
      if { $iterm eq "NULL" } {
        error "ECO: DRT-1231 names $pin, which the database does not hold"
      }
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
        puts "ECO route attempt $attempt stopped at $pin: net [$net getName] loses its wires"
      }
    }
    if { $destroyed == 0 } {
      error $message
    }
  }
  set_thread_count $::env(NUM_CORES)
  if { $markers > 0 } {
    utl::error FLW 960 "ECO route left $markers markers ($drc_report)."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 961 "ECO: the design has unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
