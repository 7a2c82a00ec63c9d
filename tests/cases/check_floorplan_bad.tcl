read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place { bterm } {
  global dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# SWAP TWO NORTH PINS ON ONE LAYER
set first [$block findBTerm s1_axi_arvalid]
set second [$block findBTerm {s1_axi_arid[7]}]
lassign [pin_place $first] first_layer first_x first_y width height
lassign [pin_place $second] second_layer second_x second_y
place_pin -pin_name s1_axi_arvalid -layer $second_layer -location [list $second_x $second_y] -pin_size [list $width $height]
place_pin -pin_name {s1_axi_arid[7]} -layer $first_layer -location [list $first_x $first_y] -pin_size [list $width $height]

# MOVE AN SRAM INTO THE NEXT COLUMN
foreach inst [$block getInsts] {
  if { [regexp {^u_port0[./]u_wr_wheel[./]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK" } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + round(30.24 * $dbu)}] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

# A THIRD OF THE CELLS TO SLVT
set count 0
foreach inst [$block getInsts] {
  if { [incr count] % 3 == 0 && [regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem] } {
    set master [[ord::get_db] findMaster ${stem}SL]
    if { $master ne "NULL" } {
      $inst swapMaster $master
    }
  }
}

write_db $::env(BAD_ODB)
