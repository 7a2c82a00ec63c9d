source $::env(TMON_ROOT)/scripts/verdict.tcl

proc give_up { message } {
  puts "FAIL: $message"
  puts "Pin access check: stopped."
  exit 1
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# INPUTS
foreach file [list $::env(TECH_LEF) {*}$::env(SC_LEF) $::env(HANDOFF_LEF) $::env(MAKE_TRACKS)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    give_up "$file is missing or empty"
  }
}
read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF) {
  read_lef $file
}
set libraries_before [llength [[ord::get_db] getLibs]]
if { [catch { read_lef $::env(HANDOFF_LEF) } message] } {
  give_up "[file tail $::env(HANDOFF_LEF)] does not read: $message"
}
set masters {}
foreach library [lrange [[ord::get_db] getLibs] $libraries_before end] {
  lappend masters {*}[$library getMasters]
}
set names [lmap master $masters { $master getName }]
if { $names ne "tmon" } {
  give_up "[file tail $::env(HANDOFF_LEF)] defines the macros '$names', not tmon alone"
}
set master [lindex $masters 0]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

if { ![info exists ::env(BLOCK_X)] || ![string is double -strict $::env(BLOCK_X)] } {
  give_up "BLOCK_X is not a position in um"
}
set block_x [expr {round($::env(BLOCK_X) * $dbu)}]
if { abs($::env(BLOCK_X) * $dbu - $block_x) > 1e-6 } {
  give_up "BLOCK_X $::env(BLOCK_X) um is off the database grid"
}

# TOP LEVEL
# The block sits 75 rows of the kit's site above the die's bottom edge and
# as far below its top edge. Each signal pin has a net of its own, which is
# all the pin access step needs: it skips only supply pins, pins without a
# net and pins on special nets.
set margin [expr {round(20.25 * $dbu)}]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip tmon_access]
# The Tcl wrapper of this build takes odb::Rect's corners only through init.
set die [odb::Rect]
$die init 0 0 [expr {$block_x + [$master getWidth] + $margin}] [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea $die

# FIRM is the database's name for a FIXED placement.
set instance [odb::dbInst_create $block $master u_tmon]
$instance setLocation $block_x $margin
$instance setPlacementStatus FIRM

set pins {}
set pin_layer [dict create]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  lappend pins $name
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  dict set pin_layer $name [join $layers /]
  [$instance findITerm $name] connect [odb::dbNet_create $block $name]
}
set layer_names [lsort -unique [dict values $pin_layer]]
puts "u_tmon at [um $block_x] [um $margin] um, [llength $pins] signal pins on [join $layer_names {, }]"

# TRACKS
source $::env(MAKE_TRACKS)

set common_pitch 1
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getDirection] ne "VERTICAL" } {
    give_up "signal pins on $name, not a single vertical routing layer"
  }
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set common_pitch [expr {$common_pitch * $step / [gcd $common_pitch $step]}]
}
set offset [expr {$block_x % $common_pitch}]
verdict [expr {$offset == 0}] \
  "block x = [um $block_x] um is a multiple of [um $common_pitch] um, the common pitch of the [join $layer_names { and }] tracks, [um $offset] um over"

# PIN ACCESS
# The pin access step stops at the first pin without an access point
# (DRT-0073). If it stops, every signal pin is tried again on its own, with
# only that pin's net connected, so that each pin gets a verdict.
set_thread_count 4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set without {}
set not_judged {}
if { ![catch { tee -variable output { pin_access } } message] } {
  if { ![regexp -line {^#macroNoAp\s*=\s*(\d+)$} $output -> no_access] || $no_access != 0 } {
    give_up "pin access completed without reporting #macroNoAp = 0"
  }
} elseif { $message ne "DRT-0073" } {
  give_up "pin access stopped with $message"
} else {
  if { ![regexp {No access point for u_tmon/(\S+)} $output -> first] } {
    give_up "pin access stopped with DRT-0073 and named no pin of u_tmon"
  }
  puts "pin access stopped at $first, trying each signal pin on its own"
  foreach name $pins {
    [$instance findITerm $name] disconnect
  }
  foreach name $pins {
    set iterm [$instance findITerm $name]
    $iterm connect [$block findNet $name]
    if { [catch { tee -quiet -variable output { pin_access } } message] } {
      if { $message eq "DRT-0073" } {
        lappend without $name
      } else {
        lappend not_judged "$name ($message)"
      }
    }
    $iterm disconnect
  }
  if { $first ni $without } {
    lappend not_judged "$first (stopped the first pass, has an access point on its own)"
  }
}

# VERDICT
set listed [expr {[llength $without] ? ": [join [lrange $without 0 2] { }][expr {[llength $without] > 3 ? " ..." : ""}]" : ""}]
verdict [expr {[llength $without] == 0 && [llength $not_judged] == 0}] \
  "every one of [llength $pins] signal pins of tmon has an access point at x = [um $block_x] um,\
  [llength $without] without$listed[expr {[llength $not_judged] ? ", [llength $not_judged] not judged" : ""}]"
foreach name $layer_names {
  set on_layer [lmap pin $pins { expr {[dict get $pin_layer $pin] eq $name ? $pin : [continue]} }]
  set lacking [lmap pin $without { expr {[dict get $pin_layer $pin] eq $name ? $pin : [continue]} }]
  puts "  $name: [llength $on_layer] pins, [llength $lacking] without an access point"
}
foreach name $without {
  puts "  no access point: $name ([dict get $pin_layer $name])"
}
foreach entry $not_judged {
  puts "  not judged: $entry"
}

if { $failures > 0 } {
  puts "Pin access check: $failures failures."
  exit 1
}
puts "Pin access check passed."
