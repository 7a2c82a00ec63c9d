source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMON_ROOT)/scripts/verdict.tcl

# DATABASE AND CONSTRAINTS
# The SDC is read from its source, so that a command matching nothing shows
# as the warning it gives, before any rewrite drops it.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
source $::env(LAYER_PARASITICS_FILE)
puts $sdc_log
set unmatched [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log]
verdict [expr {[llength $unmatched] == 0}] "the SDC reads without a warning, so every command matches its objects [lrange $unmatched 0 4]"

# TIMING SETUP
# Inputs without an input delay are left to sign-off, because the resets
# and the node strap are bounded by set_max_delay instead.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts $setup_log
verdict [expr {[string trim $setup_log] eq ""}] "no unconstrained endpoint, unclocked register, clock conflict or loop"

# MACROS
# The floorplan check holds the macros to their places; here they must be
# fixed, inside the core and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [find_macros]
foreach inst $macros {
  set box [$inst getBBox]
  set ok [expr {[$inst isFixed] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      set ok 0
    }
  }
  verdict $ok "macro [$inst getName] is fixed, inside the core and overlaps nothing"
}

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type) } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open] == 0}] "every supply pin is on its supply net ([llength $open] open) [lrange $open 0 4]"
foreach net {VDD VSS} {
  set ok [expr {![catch { check_power_grid -net $net -floorplanning } message]}]
  verdict $ok "$net grid is in one piece and reaches every macro[expr {$ok ? {} : " ($message)"}]"
}

if { $failures > 0 } {
  utl::error FLW 960 "CI checks: $failures failures."
}
puts "CI checks passed."
