# Breaks the scan chains of CHECK_ODB in three ways and writes BAD_ODB:
# chain 0 ends three flops early, one lockup latch is bypassed, and one
# scan flop takes its scan enable from test_mode.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop that drives a chain net, through buffers and lockup latches.
proc chain_source { net } {
  while { 1 } {
    set inst [driver_inst $net]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return $inst
    }
    if { [string match DLL* $master] } {
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# CHAIN 0 ENDS EARLY
set out [$block findBTerm "scan_out\[0\]"]
set flop [chain_source [$out getNet]]
for { set step 0 } { $step < 3 } { incr step } {
  set flop [chain_source [[$flop findITerm SI] getNet]]
}
$out disconnect
$out connect [[$flop findITerm QN] getNet]

# A LOCKUP LATCH BYPASSED
set latch [lindex [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] scan_lockup_*] 0]
if { $latch eq "" } {
  utl::error FLW 990 "No lockup latch to bypass."
}
set latch [$block findInst $latch]
set input [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if { [$iterm getInst] ne $latch } {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch

# A SCAN ENABLE FROM test_mode
set flop [chain_source [$out getNet]]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]

write_db $::env(BAD_ODB)
