source $::env(TMON_ROOT)/scripts/verdict.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE AND UTILIZATION
# Standard cells and macros over the core, taps, fill and decap aside. The
# tolerance is wide until the outline is fixed from the measured area.
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - 3.0) <= 0.01}] [format "core %s x %s um, aspect ratio %.3f (3 +- 0.01)" \
  [um [$core dx]] [um [$core dy]] $ratio]

set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match "CORE_*" $type] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if { $type eq "CORE" } {
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_cells
    }
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set target $::env(TARGET_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% (%s +- %s)" $utilization $target $tolerance]

# SLVT
# At most 28% of the cells, for the standby budget.
set slvt_pct [expr {100.0 * $slvt_cells / max($cells, 1)}]
verdict [expr {$cells > 0 && $slvt_pct <= 28.0}] [format "SLVT %d of %d cells, %.1f%% (28%% at most)" $slvt_cells $cells $slvt_pct]

# ROUTING LAYERS
# The top signal layer must be the locked one.
set limits [open $::env(TMON_ROOT)/signoff/tmon.limits.toml]
set locked_top ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> locked_top
}
close $limits
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $locked_top && $locked_top eq "M7"}] \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to locked $locked_top)"

# MACROS
set column [expr {[$core dx] / 3.0}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set order {rd_wheel rd_table wr_table wr_wheel}
set pins_east {rd_wheel MY rd_table R0 wr_table MY wr_wheel R0}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft_blockages [$blockage getBBox]
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { ![regexp {^u_port([0-2])[./]u_(rd|wr)_(table|wheel)[./]u_sram[./]u_macro$} $name -> port dir kind] } {
    verdict 0 "macro $name belongs to no port"
    continue
  }
  set role ${dir}_$kind
  set where "$name at ([um [$box xMin]], [um [$box yMin]]) $orient"

  verdict [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64"}] "$name is a fakeregfile_64x64"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$where is fixed"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$where lies inside the core"
  verdict [expr {[$box xMin] % round(0.054 * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round(0.27 * $dbu) == 0 && [$box yMin] % round(0.048 * $dbu) == 0}] \
    "$where is on the site, row and M4 track grid"
  verdict [expr {[dict get $pins_east $role] eq $orient}] "$where turns its pins towards its table logic ([dict get $pins_east $role])"
  set column_min [expr {[$core xMin] + $port * $column}]
  verdict [expr {[$box xMin] >= $column_min && [$box xMax] <= $column_min + $column}] "$where lies in the column of port $port"

  foreach other $macros {
    if { $other ne $inst } {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        verdict 0 "$where overlaps [$other getName]"
      }
    }
  }

  # The halo is judged by the rows, which also hold the cells once they are
  # legal, so that the check serves after global placement too. The pin side
  # needs the full channel and a soft blockage in it.
  set rows_inside 0
  foreach row $rows {
    if { [$row xMin] < [$box xMax] + $halo && [$row xMax] > [$box xMin] - $halo && [$row yMin] < [$box yMax] + $halo && [$row yMax] > [$box yMin] - $halo } {
      incr rows_inside
    }
  }
  verdict [expr {$rows_inside == 0}] "$where keeps its [um $halo] um halo free of rows ($rows_inside rows inside)"

  set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set x_min [expr {$orient eq "R0" ? $pin_edge - $channel : $pin_edge}]
  set x_max [expr {$orient eq "R0" ? $pin_edge : $pin_edge + $channel}]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$other_box xMin] < $x_max && [$other_box xMax] > $x_min && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      verdict 0 "$where has [$other getName] inside its [um $channel] um pin channel"
    }
  }
  set covered 0
  foreach blockage $soft_blockages {
    if { abs(($orient eq "R0" ? [$blockage xMax] : [$blockage xMin]) - $pin_edge) <= $halo && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax] } {
      set covered 1
    }
  }
  verdict $covered "$where has a soft blockage in its pin channel"
  dict set columns $port $role [$box xMin]
}
dict for {port roles} $columns {
  set positions {}
  foreach role $order {
    lappend positions [dict get $roles $role]
  }
  verdict [expr {$positions eq [lsort -integer $positions]}] "port $port macros west to east: $order"
}

# PINS
set north {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  if { $line ne "" && ![string match "#*" $line] } {
    lappend north $line
  }
}
close $file
verdict [expr {[llength $north] == 1932}] "[llength $north] pins in the pin order (1932)"

set layers {M2 M3 M4 M5 M6 M7}
set previous ""
set previous_x -1
set misplaced {}
set unordered {}
foreach name $north {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    lappend misplaced "$name (missing)"
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [$box yMax] != [$die yMax] || $layer ni $layers } {
    lappend misplaced "$name (y [um [$box yMax]] on $layer)"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if { $x <= $previous_x } {
    lappend unordered "$name at [um $x] after $previous"
  }
  set previous $name
  set previous_x $x
}
verdict [expr {[llength $misplaced] == 0}] "north pins on the north edge on M2 to M7 [lrange $misplaced 0 4]"
verdict [expr {[llength $unordered] == 0}] "north pins west to east in the pin order [lrange $unordered 0 4]"

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name in $north } {
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [$box yMin] != [$die yMin] || $layer ni $layers } {
    lappend misplaced "$name (y [um [$box yMin]] on $layer)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "other pins on the south edge on M2 to M7 [lrange $misplaced 0 4]"

if { $failures > 0 } {
  utl::error FLW 950 "Floorplan check: $failures failures."
}
puts "Floorplan check passed."
