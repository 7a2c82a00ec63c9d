# RECONNECTION ECO ON THE ROUTED DATABASE
# Reads the frozen design's routed database (RECONNECT_SOURCE) and makes
# the functional patch that eco/reconnect_patch.py wrote (RECONNECT_PATCH).
# New cells are placed by the cells that they connect, with every other
# cell locked, and only the nets on their pins and the nets that the moved
# pins leave lose their wires. The detailed route follows in a session of
# its own (flow/eco_route.tcl), as in the ECO stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECONNECT_SOURCE)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# GLOBAL ROUTES FOR THE EDITS
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PATCH
set touched [dict create]
set added {}

proc eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_touch { net } {
  upvar #0 touched touched
  if { ![$net isSpecial] } {
    dict set touched [$net getName] $net
  }
}

proc eco_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "reconnection ECO: instance $name is not in the database"
  }
  return $inst
}

proc eco_add_cell { name master_name pins } {
  upvar #0 added added
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "reconnection ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend added $inst
}

proc eco_move_load { inst_name pin net_name } {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  eco_touch $net
}

source $::env(RECONNECT_PATCH)

# A gate in front of a load stands on it. Every other new cell stands at
# the centre of the cells that drive its inputs, which are placed first.
proc eco_anchor { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set other [$iterm getInst]
    if { $other ne $inst && [$other getPlacementStatus] ne "NONE" } {
      return [$other getLocation]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [[$other getInst] getPlacementStatus] ne "NONE" } {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    error "reconnection ECO: [$inst getName] has no placed neighbour"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

foreach inst $added {
  $inst setLocation {*}[eco_anchor $inst]
  $inst setPlacementStatus PLACED
}
puts "Reconnection ECO: [llength $added] cells added, [dict size $touched] nets touched"

# LEGALIZE
# Only the new cells move. The fillers give way and are placed again after
# the detailed route.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  puts "Reconnection ECO: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reconnect.rpt

# The touched nets lose their wires, and the detailed router routes them
# alone. Every other net keeps its wires.
set removed 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "Reconnection ECO: [dict size $touched] nets to route, of which $removed had wires"

set nets_file [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file
orfs_write_db $::env(ECO_EDIT_ODB)
