# HOLD BY THRESHOLD VOLTAGE
# Sourced by the finishing stage of the ECO variant before its report
# (PRE_FINAL_REPORT_TCL), on the routed and filled database. The ECO's
# route moves wires, and with them a few picoseconds of hold. Each endpoint
# whose hold slack at the fast corner is under ECO_HOLD_MARGIN gets the
# next slower threshold voltage (SLVT to LVT, LVT to RVT) on one cell of
# its path, the one nearest the endpoint first and the launching register
# last. The flavors of a cell share their layout and pins, so the wires
# stay as they are. A swap that takes the worst setup slack at the slow
# corner under ECO_SETUP_FLOOR is undone. Up to ECO_HOLD_SWAPS swaps.
# The parasitics are the ECO stage's extraction of the same wires
# (eco_after.spef): an extraction here would re-encode the wires and drop
# the router's patches from the database that the report then writes.
set_propagated_clock [all_clocks]
set eco_hold_spef $::env(OBJECTS_DIR)/eco_after.spef
if { ![file exists $eco_hold_spef] } {
  error "ECO hold: no extraction of the routed wires at $eco_hold_spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_hold_spef
}

# The worst slack over every path group.
proc eco_worst { kind corner } {
  sta::redirect_string_begin
  report_checks -path_delay $kind -scenes $corner -format end -group_path_count 1
  set text [sta::redirect_string_end]
  set slacks [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
  if { [llength $slacks] == 0 } {
    error "ECO hold: no $kind path at $corner: $text"
  }
  set worst ""
  foreach {match slack} $slacks {
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Hold endpoints under the margin at the fast corner, worst first.
proc eco_hold_endpoints { margin } {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -format end -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $margin
  set text [sta::redirect_string_end]
  set ends {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack] } {
      lappend ends [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $ends]
}

# The instances on the worst hold path to an endpoint, from the endpoint
# back to the launching register.
proc eco_path_cells { endpoint } {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -to [get_pins $endpoint] -format full
  set text [sta::redirect_string_end]
  set cells {}
  set in_data 0
  foreach line [split $text "\n"] {
    if { [string match "*clock network delay*" $line] && [llength $cells] == 0 } {
      set in_data 1
      continue
    }
    if { [string match "*data arrival time*" $line] } {
      break
    }
    if { $in_data && [regexp {\s(\S+)/(\S+) \((\S+)\)\s*$} $line -> inst pin cell] } {
      if { [lindex $cells end] ne $inst } {
        lappend cells $inst
      }
    }
  }
  return [lreverse $cells]
}

proc eco_slower_master { master } {
  set name [$master getName]
  if { [regexp {^(.*_ASAP7_75t_)SL$} $name -> base] } {
    set slower ${base}L
  } elseif { [regexp {^(.*_ASAP7_75t_)L$} $name -> base] } {
    set slower ${base}R
  } else {
    return NULL
  }
  return [[ord::get_db] findMaster $slower]
}

set margin $::env(ECO_HOLD_MARGIN)
set floor $::env(ECO_SETUP_FLOOR)
set block [ord::get_db_block]
puts "ECO hold: worst hold [eco_worst min fast] ps at fast, worst setup [eco_worst max slow] ps at slow"
set swaps 0
set tried [dict create]
set given_up [dict create]
while { $swaps < $::env(ECO_HOLD_SWAPS) } {
  set ends {}
  foreach end [eco_hold_endpoints $margin] {
    if { ![dict exists $given_up [lindex $end 0]] } {
      lappend ends $end
    }
  }
  if { [llength $ends] == 0 } {
    break
  }
  lassign [lindex $ends 0] endpoint slack
  set swapped 0
  foreach name [eco_path_cells $endpoint] {
    # The database keeps bus brackets escaped.
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    if { $inst eq "NULL" } {
      set inst [$block findInst $name]
    }
    if { $inst eq "NULL" || [dict exists $tried $name] } {
      continue
    }
    set master [$inst getMaster]
    set slower [eco_slower_master $master]
    if { $slower eq "NULL" } {
      continue
    }
    dict set tried $name 1
    $inst swapMaster $slower
    set setup [eco_worst max slow]
    if { $setup < $floor } {
      $inst swapMaster $master
      puts "ECO hold: $name to [$slower getName] undone, setup $setup ps"
      continue
    }
    incr swaps
    set swapped 1
    puts "ECO hold: $endpoint at $slack ps: $name [$master getName] to [$slower getName]"
    break
  }
  if { !$swapped } {
    puts "ECO hold: no cell left to slow on the path to $endpoint ($slack ps)"
    dict set given_up $endpoint 1
  }
}
puts "ECO hold: $swaps swaps; worst hold [eco_worst min fast] ps at fast, worst setup [eco_worst max slow] ps at slow"
