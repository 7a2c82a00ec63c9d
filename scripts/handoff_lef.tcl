source $::env(TMON_ROOT)/scripts/verdict.tcl

proc give_up { message } {
  puts "FAIL: $message"
  puts "LEF abstract check: stopped."
  exit 1
}

proc named { items last } {
  return [expr {[llength $items] ? " [join [lrange $items 0 $last] {, }]" : ""}]
}

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# INPUTS
foreach file [list $::env(TECH_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_NETLIST) $::env(PIN_ORDER_FILE)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    give_up "$file is missing or empty"
  }
}
if { [catch { read_lef $::env(TECH_LEF) } message] } {
  give_up "the technology LEF does not read: $message"
}
set libraries_before [llength [[ord::get_db] getLibs]]
if { [catch { read_lef $::env(HANDOFF_LEF) } message] } {
  give_up "[file tail $::env(HANDOFF_LEF)] does not read: $message"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set masters {}
foreach library [lrange [[ord::get_db] getLibs] $libraries_before end] {
  lappend masters {*}[$library getMasters]
}
set names [lmap master $masters { $master getName }]
if { $names ne "tmon" } {
  give_up "[file tail $::env(HANDOFF_LEF)] defines the macros '$names', not tmon alone"
}
set master [lindex $masters 0]
verdict [expr {[$master getType] eq "BLOCK"}] "tmon is a macro of class BLOCK, found [$master getType]"

# OUTLINE
lassign $::env(DIE_AREA) die_x die_y die_right die_top
set die_width [expr {round(($die_right - $die_x) * $dbu)}]
set die_height [expr {round(($die_top - $die_y) * $dbu)}]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {$width == $die_width && $height == $die_height}] \
  "size [um $width] x [um $height] um is the frozen die of the flow settings, [um $die_width] x [um $die_height] um"
lassign [$master getOrigin] origin_x origin_y
verdict [expr {$origin_x == 0 && $origin_y == 0}] "origin at [um $origin_x] [um $origin_y]"

set limits [open $::env(TMON_ROOT)/signoff/tmon.limits.toml]
set limit_text [read $limits]
close $limits
if { ![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limit_text -> area_limit] } {
  give_up "no die_area_um2 limit in the sign-off limits"
}
set area [expr {double($width) * $height / $dbu / $dbu}]
verdict [expr {$area <= $area_limit}] [format "die area %.1f um2 within the locked %s um2" $area $area_limit]

lassign $::env(CORE_AREA) core_x core_y core_right core_top
set core [list [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]

# NETLIST PORTS
# The declarations follow the module header and end at the first wire.
set netlist [open $::env(HANDOFF_NETLIST)]
set ports [dict create]
set in_module 0
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*module\s+tmon\s*\(} $line] } {
    set in_module 1
  } elseif { $in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name] } {
    if { $msb eq "" } {
      dict set ports $name [string toupper $direction]
    } else {
      for { set bit [expr {min($msb, $lsb)}] } { $bit <= max($msb, $lsb) } { incr bit } {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif { $in_module && [dict size $ports] > 0 && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] } {
    break
  }
}
close $netlist
if { [dict size $ports] == 0 } {
  give_up "no ports of module tmon in [file tail $::env(HANDOFF_NETLIST)]"
}

# PINS
set signal_pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set record [dict create direction [$mterm getIoType] boxes $boxes]
  if { [$mterm getSigType] in {POWER GROUND} } {
    dict set record use [$mterm getSigType]
    dict set supply_pins [$mterm getName] $record
  } else {
    dict set signal_pins [$mterm getName] $record
  }
}

set missing [lsort [lmap name [dict keys $ports] { expr {[dict exists $signal_pins $name] ? [continue] : $name} }]]
set extra [lsort [lmap name [dict keys $signal_pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]]
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $signal_pins] signal pins for the [dict size $ports] ports of [file tail $::env(HANDOFF_NETLIST)],\
  [llength $missing] missing[named $missing 2], [llength $extra] extra[named $extra 2]"
set turned {}
dict for {name record} $signal_pins {
  if { [dict exists $ports $name] && [dict get $ports $name] ne [dict get $record direction] } {
    lappend turned $name
  }
}
verdict [expr {[llength $turned] == 0}] "every pin has its port's direction, [llength $turned] not[named $turned 2]"

# EDGES
# A pin belongs to the edge that its shapes touch. Each edge is kept as a
# list of pins sorted west to east.
set edges [dict create north {} south {} west {} east {} none {}]
set layered {}
set one_layer 1
dict for {name record} $signal_pins {
  set layers [lsort -unique [lmap box [dict get $record boxes] { lindex $box 0 }]]
  if { [llength $layers] != 1 } {
    set one_layer 0
    lappend layered $name
  }
  set boxes [dict get $record boxes]
  if { [llength $boxes] == 0 } {
    dict lappend edges none [list $name 0 "" 0]
    continue
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
  set touched {}
  if { $top == $height } { lappend touched north }
  if { $bottom == 0 } { lappend touched south }
  if { $left == 0 } { lappend touched west }
  if { $right == $width } { lappend touched east }
  set edge [expr {[llength $touched] == 1 ? [lindex $touched 0] : "none"}]
  dict lappend edges $edge [list $name [expr {($left + $right) / 2}] [lindex $layers 0] [expr {$right - $left}]]
}
verdict $one_layer "every signal pin lies on one layer, [llength $layered] not[named $layered 2]"
foreach edge [dict keys $edges] {
  dict set edges $edge [lsort -integer -index 1 [dict get $edges $edge]]
}
set north [lmap pin [dict get $edges north] { lindex $pin 0 }]
set south [lmap pin [dict get $edges south] { lindex $pin 0 }]
puts "pins: [llength $north] north, [llength $south] south, [llength [dict get $edges west]] west,\
  [llength [dict get $edges east]] east, [llength [dict get $edges none]] on no single edge, [dict size $supply_pins] supply"

set order {}
set order_file [open $::env(PIN_ORDER_FILE)]
while { [gets $order_file line] >= 0 } {
  if { $line ne "" && ![string match "#*" $line] } {
    lappend order $line
  }
}
close $order_file
set axi [lsort [lmap name [dict keys $ports] { expr {[regexp {^[sm][0-9]_axi_} $name] ? $name : [continue]} }]]
verdict [expr {[lsort $order] eq $axi}] \
  "the pin order lists the [llength $axi] AXI4 ports of the netlist, [llength $order] entries"

set astray [lmap name $axi { expr {$name in $north ? [continue] : $name} }]
verdict [expr {[llength $astray] == 0}] \
  "every AXI4 pin is on the north edge, [llength $astray] not[named $astray 2]"
set others [lmap name [dict keys $signal_pins] { expr {[regexp {^[sm][0-9]_axi_} $name] ? [continue] : $name} }]
set astray [lmap name $others { expr {$name in $south ? [continue] : $name} }]
verdict [expr {[llength $astray] == 0}] \
  "every other signal pin ([llength $others]) is on the south edge, [llength $astray] not[named $astray 2]"

# The order is compared on the pins that are on the edge, so that a pin
# missing from it is reported once above and does not shift the rest.
set expected [lmap name $order { expr {$name in $north ? $name : [continue]} }]
set displaced {}
foreach name $north want $expected {
  if { $name ne $want } {
    lappend displaced "$name where $want belongs"
  }
}
verdict [expr {[llength $displaced] == 0}] \
  "north pins west to east in the pin order, [llength $displaced] out of place[named $displaced 1]"

set clock [lsearch -inline -index 0 [dict get $edges south] clk]
set centre [expr {$width / 2}]
verdict [expr {$clock ne "" && abs([lindex $clock 1] - $centre) <= 0.15 * $dbu}] \
  "clk at the centre of the south edge ([um $centre] um) within 0.15 um, at [um [lindex $clock 1]] um"

# PIN LAYERS
# The pins alternate between M5 and M7 from the west end of each edge, the
# vertical layers above the SRAMs' M4 pins, and stand two tracks of their
# own layer apart at least.
set pin_layers {M5 M7}
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  verdict [expr {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"}] \
    "$name is a vertical routing layer of the technology LEF"
}
foreach edge {north south} {
  set wrong {}
  set narrow {}
  set index 0
  foreach pin [dict get $edges $edge] {
    lassign $pin name centre layer pin_width
    set want [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    if { $layer ne $want } {
      lappend wrong "$name on $layer"
    } elseif { $pin_width != [[$tech findLayer $layer] getWidth] } {
      lappend narrow $name
    }
    incr index
  }
  verdict [expr {[llength $wrong] == 0}] \
    "$edge pins alternate [join $pin_layers {, }] from the west end, [llength $wrong] not[named $wrong 2]"
  verdict [expr {[llength $narrow] == 0}] \
    "$edge pins are as wide as their layer's wires, [llength $narrow] not[named $narrow 2]"

  foreach name $pin_layers {
    set centres [lmap pin [dict get $edges $edge] { expr {[lindex $pin 2] eq $name ? [lindex $pin 1] : [continue]} }]
    set pitch [[$tech findLayer $name] getPitch]
    set closest ""
    foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
      if { $closest eq "" || $next - $previous < $closest } {
        set closest [expr {$next - $previous}]
      }
    }
    if { $closest ne "" } {
      verdict [expr {$closest >= 2 * $pitch}] \
        "$edge $name pins at least two tracks apart ([um [expr {2 * $pitch}]] um), closest [um $closest] um"
    }
  }
}

# SUPPLY
# The chip feeds the block from bumps through its M8 and M9 straps. Only
# the M9 straps are pins, and a VDD and VSS pair is centred on every bump
# column.
set uses [lmap name [lsort [dict keys $supply_pins]] { list $name [dict get $supply_pins $name use] }]
verdict [expr {$uses eq {{VDD POWER} {VSS GROUND}}}] "supply pins VDD (POWER) and VSS (GROUND) only, found [join $uses {, }]"
set strap_centres [dict create VDD {} VSS {}]
foreach name [dict keys $strap_centres] {
  set boxes [expr {[dict exists $supply_pins $name] ? [dict get $supply_pins $name boxes] : {}}]
  set low [lmap box $boxes { expr {[lindex $box 0] eq "M9" ? [continue] : [lindex $box 0]} }]
  set short [lmap box $boxes { expr {[lindex $box 2] <= [lindex $core 1] && [lindex $box 4] >= [lindex $core 3] ? [continue] : $box} }]
  verdict [expr {[llength $boxes] > 0 && [llength $low] == 0}] \
    "$name has [llength $boxes] straps, all on M9, [llength $low] below[named [lsort -unique $low] 2]"
  verdict [expr {[llength $boxes] > 0 && [llength $short] == 0}] \
    "$name straps run the core's height, [llength $short] short"
  dict set strap_centres $name [lmap box $boxes { expr {([lindex $box 1] + [lindex $box 3]) / 2.0} }]
}

lassign $::env(BUMP_ORIGIN) bump_x
set columns {}
for { set x [expr {$core_x + $bump_x}] } { $x < $core_right } { set x [expr {$x + $::env(BUMP_PITCH)}] } {
  lappend columns $x
}
lassign $::env(BUMP_STRAP) strap_width strap_spacing
set pair_offset [expr {($strap_width + $strap_spacing) / 2 * $dbu}]
set unfed {}
foreach column $columns {
  set x [expr {$column * $dbu}]
  set paired 0
  foreach side {-1 1} {
    set vdd [lmap centre [dict get $strap_centres VDD] { expr {abs($centre - ($x + $side * $pair_offset)) <= 10 ? $centre : [continue]} }]
    set vss [lmap centre [dict get $strap_centres VSS] { expr {abs($centre - ($x - $side * $pair_offset)) <= 10 ? $centre : [continue]} }]
    incr paired [expr {[llength $vdd] == 1 && [llength $vss] == 1}]
  }
  if { $paired != 1 } {
    lappend unfed [format %.2f $column]
  }
}
verdict [expr {[llength $columns] > 0 && [llength $unfed] == 0}] \
  "a VDD and VSS strap pair is centred on each of the [llength $columns] bump columns within 0.01 um, [llength $unfed] not[named $unfed 2]"

# OBSTRUCTIONS
# M1 to M7 carry the block's cells and signal routes, and M8 and M9 its
# supply grid. The M8 straps are not pins, so M8 must be blocked over the
# core like the signal layers. The M9 straps are the supply pins, and the
# M9 obstruction is reported only.
proc covered { boxes area } {
  lassign $area left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if { $x0 < $x1 && $y0 < $y1 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set sum 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $clipped {
        if { [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 && [lindex $box 1] <= $y0 && [lindex $box 3] >= $y1 } {
          set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return [expr {$sum / (double($right - $left) * ($top - $bottom))}]
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer ne "NULL" } {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "obstructions on [join [dict keys $obstructions] {, }]"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set share [covered $boxes $core]
  set message [format "%s obstruction covers the core, %.1f%%" $name [expr {100 * $share}]]
  if { $name eq "M8" } {
    append message ", over the block's own M8 straps, which are not pins"
  }
  if { $name ne "M9" } {
    verdict [expr {$share >= 1.0}] $message
  } else {
    puts "  $message"
  }
  if { [llength $boxes] > 0 } {
    set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set share [covered $boxes [list 0 0 $width $height]]
    puts [format "  %s obstruction %s %s to %s %s um, %.1f%% of the die" $name [um $left] [um $bottom] [um $right] [um $top] [expr {100 * $share}]]
  }
}

# The writer covers every pin with the obstruction of its layer. OpenROAD's
# router still reaches an edge pin from outside the block if the pin lies on
# the chip's tracks, so the count is shown and not judged.
set buried [dict create]
foreach pins [list $signal_pins $supply_pins] {
  dict for {name record} $pins {
    foreach box [dict get $record boxes] {
      set layer [lindex $box 0]
      if { [dict exists $obstructions $layer] && [covered [dict get $obstructions $layer] [lrange $box 1 4]] >= 1.0 } {
        dict incr buried $layer
      }
    }
  }
}
puts "pin shapes under an obstruction of their own layer: [expr {[dict size $buried] ? $buried : "none"}]"

if { $failures > 0 } {
  puts "LEF abstract check: $failures failures."
  exit 1
}
puts "LEF abstract check passed."
