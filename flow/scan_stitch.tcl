# SCAN CHAINS
# The scan flops are cut into 16 chains of equal length (one flop apart at
# most) in placement order. Each chain covers a strip of the core, running
# north through the strip's west half and back south through its east half,
# so that it starts and ends near the south edge where the scan pins are.
# Within a chain the ring_clk flops come first, so that a chain changes
# clock at most once, and a DLLx1 lockup latch on the launching flop's clock
# sits at that change. SDFH has only QN, so every flop inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {4 * 0.27}]

source $::env(TMON_FLOW)/scan_procs.tcl

proc serpentine { flops band_height } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    if { $x < $middle } {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend west [list $inst $band $key]
    } else {
      set key [expr {$band % 2 ? $x : -$x}]
      lappend east [list $inst [expr {-$band}] $key]
    }
  }
  set order {}
  foreach half [list $west $east] {
    set half [lsort -real -index 2 $half]
    foreach item [lsort -integer -index 1 $half] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 951 "No port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A buffer on a scan port, placed in the core row next to the port's pin.
# The chains are stitched after the flow has buffered its ports, so the
# scan ports get theirs here, and every port that switches meets a buffer.
proc port_buffer { block port name input_net output_net } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
}

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# FLOPS BY CLOCK
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root ni {clk ring_clk} } {
    utl::error FLW 952 "Scan flop [$inst getName] is clocked from '$root', not from clk or ring_clk."
  }
  dict set domains $inst $root
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 953 "Only $flop_count scan flops."
}

# CHAIN ORDER
# Strips west to east, each holding the same number of flops to one.
set flops [lsort -real -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set ring {}
  set core {}
  foreach flop $strip {
    if { [dict get $domains [lindex $flop 0]] eq "ring_clk" } {
      lappend ring $flop
    } else {
      lappend core $flop
    }
  }
  lappend chains [concat [serpentine $ring $band_height] [serpentine $core $band_height]]
}

# STITCH
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set chain 0
foreach order $chains {
  set index [expr {[llength $order] - 1}]
  while { $index > 0 && [first_stage [[lindex $order $index] getName]] } {
    incr index -1
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  if { [first_stage [[lindex $order end] getName]] } {
    utl::error FLW 954 "Chain $chain holds only synchronizer first stages."
  }

  set previous ""
  foreach inst $order {
    if { $previous eq "" } {
      set net [odb::dbNet_create $block "scan_in_buffer_net_$chain"]
      port_buffer $block "scan_in\[$chain\]" scan_in_buffer_$chain [port_net $block "scan_in\[$chain\]"] $net
    } else {
      set net [[$previous findITerm QN] getNet]
      if { [dict get $domains $previous] ne [dict get $domains $inst] } {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        set location [$previous getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
    }
    reconnect [$inst findITerm SI] $net
    set previous $inst
  }

  # The RTL ties the scan outputs low until the chains exist.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  $out disconnect
  set net [odb::dbNet_create $block "scan_out_buffer_net_$chain"]
  $out connect $net
  port_buffer $block "scan_out\[$chain\]" scan_out_buffer_$chain [[$previous findITerm QN] getNet] $net
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr chain
}

utl::info FLW 950 "Stitched $flop_count scan flops into $chain_count chains of $base to [expr {$base + ($extra > 0)}] flops, with $lockups lockup latches."

# The lockup latches and port buffers join the grid.
global_connect
