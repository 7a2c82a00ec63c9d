# Traces every scan chain of CHECK_ODB from its scan_in port to its
# scan_out port, writes the chain description to SCAN_DESCRIPTION, and
# fails unless the chains hold every scan flop once, differ by one flop at
# most, change clock only through a lockup latch, end on no synchronizer's
# first stage and take their scan enable from scan_en.
source $::env(TMON_FLOW)/scan_procs.tcl

source $::env(TMON_ROOT)/scripts/verdict.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# The chain elements reached from a net through buffers and inverters:
# scan inputs of flops, lockup latch inputs and scan output ports, each
# with the number of inversions on the way.
proc chain_loads { net inversions } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend loads [list flop $inst $inversions]
    } elseif { [string match DLL* $master] && $pin eq "D" } {
      lappend loads [list lockup $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $inversions]
    } elseif { [string match INV* $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $loads
}

# FLOPS
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# TRACE
set description [open $::env(SCAN_DESCRIPTION) w]
puts $description "# Scan chains of tmon, traced from the layout database by scripts/scan_chains.tcl."
puts $description "# Shift with test_mode = 1 and scan_en = 1, clk and ring_clk from one tester clock."
puts $description "# Each chain is listed from scan_in to scan_out. A flop shifts on the rising edge"
puts $description "# of its clock and inverts (SDFH has only QN). A lockup latch is open while its"
puts $description "# clock is low and adds no shift cycle. 'inverting' means that scan_out gives the"
puts $description "# complement of the bit shifted in 'length' cycles earlier."
set visited [dict create]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set elements {}
  set inversions 0
  set length 0
  set ending ""
  set clock ""
  set problem ""
  while { $net ne "NULL" } {
    set loads [chain_loads $net 0]
    if { [llength $loads] != 1 } {
      set problem "[$net getName] leads to [llength $loads] chain elements"
      break
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if { $kind eq "port" } {
      set ending $target
      break
    }
    set name [$target getName]
    if { [dict exists $visited $name] } {
      set problem "$name is reached twice"
      break
    }
    dict set visited $name $chain
    if { $kind eq "lockup" } {
      set latch_clock [clock_root [[$target findITerm CLK] getNet]]
      if { $latch_clock ne $clock } {
        set problem "lockup $name is clocked from $latch_clock, not from the launching $clock"
        break
      }
      lappend elements [list lockup $name $latch_clock]
      set clock ""
      set net [[$target findITerm Q] getNet]
      continue
    }
    set flop_clock [dict get $scan_flops $name]
    if { $clock ne "" && $clock ne $flop_clock } {
      set problem "the chain passes from $clock to $flop_clock at $name without a lockup latch"
      break
    }
    set clock $flop_clock
    lappend elements [list flop $name $flop_clock]
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if { $problem eq "" && $ending ne "scan_out\[$chain\]" } {
    set problem "the chain ends at '$ending'"
  }
  set last [lindex $elements end 1]
  if { $problem eq "" && [first_stage $last] } {
    set problem "the chain ends on the synchronizer stage $last"
  }
  verdict [expr {$problem eq ""}] "chain $chain from $port to scan_out\[$chain\], $length flops $problem"
  lappend lengths $length

  set parity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
  puts $description "chain $chain $port scan_out\[$chain\] length $length $parity"
  set index 0
  foreach element $elements {
    lassign $element kind name clock_name
    if { $kind eq "flop" } {
      puts $description "  flop $index $name $clock_name"
      incr index
    } else {
      puts $description "  lockup $name $clock_name"
    }
  }
}
close $description

# BALANCE AND COVERAGE
set sorted [lsort -integer $lengths]
verdict [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1 && [lindex $sorted 0] > 0}] \
  "$chain_count chains of [lindex $sorted 0] to [lindex $sorted end] flops differ by one flop at most"
set missing {}
dict for {name clock_name} $scan_flops {
  if { ![dict exists $visited $name] } {
    lappend missing $name
  }
}
verdict [expr {[llength $missing] == 0}] "every one of [dict size $scan_flops] scan flops is on a chain, [llength $missing] missing [lrange $missing 0 2]"

# SCAN ENABLE
# Shift mode holds scan_en at 1 by case analysis, and its constraints cut
# the hold check of the D inputs of the ring crossing's core-side flops,
# which carry no shift data. Both hold only if every scan flop's SE follows
# scan_en through buffers alone.
set enable_nets [dict create]
set bterm [$block findBTerm scan_en]
set pending [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [list [$bterm getNet]]}]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $enable_nets [$net getName]] } {
    continue
  }
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set free_enable {}
dict for {name clock_name} $scan_flops {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if { $net eq "NULL" || ![dict exists $enable_nets [$net getName]] } {
    lappend free_enable $name
  }
}
verdict [expr {[llength $free_enable] == 0}] "every one of [dict size $scan_flops] scan flops takes SE from scan_en through buffers, [llength $free_enable] not [lrange $free_enable 0 2]"

# Only the TAP's own flops, on tck, and the core and ring reset
# synchronizers, which need an asynchronous reset that no scan flop has
# and which test_mode bypasses, stay out of the chains.
set other {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^(DFF|DHL|DLL|SDF)} $master] && ![dict exists $visited $name] } {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { $root eq "tck" || ([regexp {^u_rst_(core|ring)[./]} $name] && [string match DFFASRHQN* $master]) } {
      lappend unscanned [list $name $root]
    } else {
      lappend other $name
    }
  }
}
verdict [expr {[llength $other] == 0}] "every storage cell off the chains is the TAP's or a core or ring reset synchronizer's [lrange $other 0 2]"

set description [open $::env(SCAN_DESCRIPTION) a]
puts $description "# Not scanned: the TAP's flops (tck) and the reset synchronizers' flops, which need an"
puts $description "# asynchronous reset and are bypassed while test_mode is 1."
foreach item [lsort -index 0 $unscanned] {
  puts $description "unscanned [lindex $item 0] [lindex $item 1]"
}
close $description

if { $failures > 0 } {
  utl::error FLW 970 "Scan chain check: $failures failures."
}
puts "Scan chain check passed. Description in $::env(SCAN_DESCRIPTION)."
