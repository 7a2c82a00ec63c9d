source [file join [file dirname [info script]] verdict.tcl]

lassign $argv part views work modes corners

# The worst setup slack at slow and the worst hold slack at fast must
# match sign-off's within 0.1 ps. The hand-off SDC counts each clock's
# budgets from one register at both corners, where sign-off's helper picks
# one at each corner, and the few TAP and ring registers leave tenths of a
# picosecond between them, so a port's slacks and the other worst slacks
# are held to 0.5 ps.
set tolerance_ps 0.1
set port_tolerance_ps 0.5
proc bound { check corner } {
  if { ($check eq "setup" && $corner eq "slow") || ($check eq "hold" && $corner eq "fast") } {
    return $::tolerance_ps
  }
  return $::port_tolerance_ps
}

proc read_figures { file } {
  if { ![file exists $file] } {
    return -code error "no figures in $file: the timing session did not run"
  }
  set figures [dict create worst {} port {} figure {} derated {} arc {} readback {} unannotated {}]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { $line eq "" } {
      continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
      worst    { dict set figures worst [lindex $words 1] [lindex $words 2] }
      port     { dict set figures port [lindex $words 1] [lrange $words 2 end] }
      figure   { dict set figures figure [lindex $words 2] [list [lindex $words 1] {*}[lrange $words 3 end]] }
      derated  { dict set figures derated [lindex $words 2] [list [lindex $words 1] {*}[lrange $words 3 end]] }
      arc      { dict lappend figures arc [lrange $words 1 end] }
      readback { dict lappend figures readback [join [lrange $words 1 end]] }
      unannotated { dict set figures unannotated [lrange $words 1 end] }
      default  { close $stream; return -code error "$file: unparsed line: $line" }
    }
  }
  close $stream
  if { [dict size [dict get $figures worst]] != 2 || [dict size [dict get $figures port]] == 0 } {
    return -code error "$file lacks the worst slacks or the port slacks"
  }
  return $figures
}

proc signed { value {digits 1} } {
  if { $value eq "none" } {
    return none
  }
  return [format %+.${digits}f $value]
}

# The first few of a list, with its length, or nothing.
proc some { label items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return "($label [llength $items]: [join [lrange $items 0 4] {, }])"
}

proc difference { first second } {
  if { $first eq "none" && $second eq "none" } {
    return 0.0
  }
  if { $first eq "none" || $second eq "none" } {
    return Inf
  }
  return [expr {abs($first - $second)}]
}

# Column widths from the longest cell, with a rule under the heading.
proc table { rows } {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if { $column >= [llength $widths] } {
        lappend widths $width
      } elseif { $width > [lindex $widths $column] } {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts [string trimright [join $cells "  "]]
    if { $first } {
      puts $rule
      set first 0
    }
  }
  puts $rule
}

# SDC BY MODE
if { $part eq "sdc" } {
  set allowed {
    current_design create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_clock_groups set_case_analysis set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_units set_sense
  }
  set selectors {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list}
  set rows {{mode "setup at slow, project (ps)" "hand-off (ps)" "hold at fast, project (ps)" "hand-off (ps)" "port slacks" "largest port difference, setup at slow and hold at fast (ps)" "others (ps)"}}
  foreach mode $modes {
    set file $views/tmon_$mode.sdc
    if { ![file exists $file] } {
      verdict 0 "$mode: $file was written"
      continue
    }

    # Self-contained
    set stream [open $file]
    set text [read $stream]
    close $stream
    set command ""
    set strays {}
    set commands 0
    foreach line [split $text "\n"] {
      append command $line "\n"
      if { ![info complete $command] || [string match {*\\} $line] } {
        continue
      }
      set command [string trim [regsub -all {\\\n} $command " "]]
      if { $command ne "" && ![string match "#*" $command] } {
        incr commands
        # Names are braced, and may hold brackets and dollars.
        set bare [regsub -all {\{[^{}]*\}} $command {}]
        set name [lindex [split $command] 0]
        set nested [lmap {match word} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] { set word }]
        if { $name ni $allowed || [llength [lmap word $nested { if { $word in $selectors } continue; set word }]] > 0
             || [string first "\$" $bare] >= 0
             || [regexp {(^|[\s\{\"])(/|~|\.\./)|\.(tcl|sdc|lib|lef|v|spef|gz)\M} $command] } {
          lappend strays [string range $command 0 99]
        }
      }
      set command ""
    }
    verdict [expr {$commands > 0 && [llength $strays] == 0}] \
      [string trim "$mode: tmon_$mode.sdc holds only constraints ($commands commands), sources nothing and names no file [some strays $strays]"]
    set references [dict create]
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^{}]*)\}\]} $text] {
      dict set references $clock $pin 1
    }
    dict for {clock pins} $references {
      puts "note: $mode: the $clock budgets count from [join [dict keys $pins] {, }]"
    }

    # Read back and compared
    set figures {}
    foreach corner $corners {
      foreach source {project handoff} {
        dict set figures $corner $source [read_figures $work/${mode}_${corner}_$source.txt]
      }
      set unannotated [dict get $figures $corner handoff unannotated]
      verdict [expr {$unannotated ne "" && [lindex $unannotated 0] == 0}] \
        [string trim "$mode: every loaded net of tmon.v is annotated from tmon.spef at $corner ([lindex $unannotated 0] not) [join [lrange $unannotated 1 end]]"]
      set readback [dict get $figures $corner handoff readback]
      verdict [expr {[llength $readback] == 0}] \
        [string trim "$mode: tmon_$mode.sdc reads back at $corner with no message [some messages $readback]"]
    }
    set largest [dict create binding 0.0 other 0.0]
    set compared 0
    set differing {}
    foreach corner $corners {
      set project [dict get $figures $corner project]
      set handoff [dict get $figures $corner handoff]
      foreach {side check} {max setup min hold} {
        set first [dict get $project worst $side]
        set second [dict get $handoff worst $side]
        set gap [difference $first $second]
        set bound [bound $check $corner]
        verdict [expr {$gap <= $bound}] [format "%s: worst %s slack at %s %s ps from the hand-off SDC, %s ps from the project's, differs by %.2f ps (%.1f at most)" \
          $mode $check $corner [signed $second] [signed $first] $gap $bound]
      }
      dict for {port values} [dict get $project port] {
        lassign $values direction project_setup project_hold
        if { ![dict exists $handoff port $port] } {
          lappend differing "$port missing at $corner"
          continue
        }
        lassign [dict get $handoff port $port] - handoff_setup handoff_hold
        foreach check {setup hold} first [list $project_setup $project_hold] second [list $handoff_setup $handoff_hold] {
          set gap [difference $first $second]
          if { $first ne "none" } {
            incr compared
          }
          set kind [expr {[bound $check $corner] == $tolerance_ps ? "binding" : "other"}]
          if { $gap > [dict get $largest $kind] } {
            dict set largest $kind $gap
          }
          if { $gap > $port_tolerance_ps } {
            lappend differing [format "%s %s slack at %s %s ps from the hand-off SDC, %s ps from the project's, differs by %.2f ps" \
              $port $check $corner [signed $second] [signed $first] $gap]
          }
        }
      }
    }
    foreach line [lrange $differing 0 9] {
      verdict 0 "$mode: $line"
    }
    verdict [expr {[llength $differing] == 0 && $compared > 0}] \
      [format "%s: %d port slacks within %.1f ps of the project SDC's, largest difference %.2f ps for setup at slow and hold at fast, %.2f ps for the others (%d differ)" \
        $mode $compared $port_tolerance_ps [dict get $largest binding] [dict get $largest other] [llength $differing]]
    set slow [lindex $corners 0]
    set fast [lindex $corners end]
    lappend rows [list $mode \
      [signed [dict get $figures $slow project worst max] 2] [signed [dict get $figures $slow handoff worst max] 2] \
      [signed [dict get $figures $fast project worst min] 2] [signed [dict get $figures $fast handoff worst min] 2] \
      $compared [format %.2f [dict get $largest binding]] [format %.2f [dict get $largest other]]]
  }
  puts ""
  table $rows
}

# TIMING MODELS
# The model's arcs are the flat netlist's own paths without derates, so an
# input's setup and hold agree exactly. An output's delay is read from a
# table of load, to which OpenSTA adds the pin capacitance that the model
# gives the output, and that with the linear interpolation between load
# points costs up to 1.2% at the SDC's loads, hence 2% or 1 ps.
set model_tolerance_ps 1.0
set model_tolerance_pct 2.0
set exempt {
  clk            clock
  ring_clk       clock
  tck            clock
  rst_n          "reset, released through its synchronizer and bounded by set_max_delay"
  ring_rst_n     "reset, released through its synchronizer and bounded by set_max_delay"
  trst_n         "reset, released through its synchronizer and bounded by set_max_delay"
  ring_node_id*  "strap, bounded by set_max_delay"
  scan_en        "held at 0 by case analysis in func mode"
  test_mode      "held at 0 by case analysis in func mode"
  scan_in*       "shift path, closed while scan_en is 0"
}
if { $part eq "liberty" } {
  set groups {north_inputs north_outputs safety scan_outputs ring_inputs ring_outputs tap_inputs tap_output}
  set group_names {
    north_inputs "north AXI4 inputs" north_outputs "north AXI4 outputs" safety "safety outputs"
    scan_outputs "scan outputs" ring_inputs "ring inputs" ring_outputs "ring outputs"
    tap_inputs "TAP inputs (tms, tdi)" tap_output "TAP output (tdo, falling tck)"
  }
  foreach corner $corners {
    set library $views/tmon_$corner.lib
    set flat [read_figures $work/flat_$corner.txt]
    set model [read_figures $work/model_$corner.txt]

    set unannotated [dict get $flat unannotated]
    verdict [expr {$unannotated ne "" && [lindex $unannotated 0] == 0}] \
      [string trim "$corner: every loaded net of tmon.v is annotated from tmon.spef ([lindex $unannotated 0] not) [join [lrange $unannotated 1 end]]"]

    # Read by Yosys
    set status [catch {exec yosys -q -p "read_liberty -lib $library; select -assert-mod-count 1 =tmon" 2>@1} message]
    verdict [expr {$status == 0}] [string trim "$corner: Yosys reads tmon_$corner.lib as one cell [string range $message 0 199]"]

    # Pins against the netlist's ports
    set ports [dict map {port values} [dict get $flat port] { lindex $values 0 }]
    set pins [dict map {port values} [dict get $model port] { lindex $values 0 }]
    set missing [lmap port [dict keys $ports] { if { [dict exists $pins $port] && [dict get $pins $port] eq [dict get $ports $port] } continue; set port }]
    # write_timing_model gives the supplies as plain inputs without arcs.
    set extra [lmap pin [dict keys $pins] { if { [dict exists $ports $pin] || $pin in {VDD VSS} } continue; set pin }]
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      [string trim "$corner: the model's pins are the netlist's [dict size $ports] ports with their directions, and VDD and VSS [some missing $missing] [some extra $extra]"]

    # Arcs on every port
    set roles [dict create]
    foreach arc [dict get $model arc] {
      lassign $arc from to role
      dict lappend roles $to $role
    }
    set uncovered {}
    set listed {}
    dict for {port direction} $ports {
      set reason ""
      dict for {pattern why} $exempt {
        if { [string match $pattern $port] } {
          set reason $why
        }
      }
      set have [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
      if { $direction eq "input" } {
        set covered [expr {([lsearch -regexp $have {^(setup|recovery)}] >= 0 && [lsearch -regexp $have {^(hold|removal)}] >= 0)
                           || [lsearch -exact $have combinational] >= 0}]
      } else {
        set covered [expr {[lsearch -regexp $have {^(Reg_Clk_to_Q|combinational)$}] >= 0}]
      }
      if { $covered } {
        continue
      }
      if { $reason ne "" } {
        dict lappend listed $reason [regsub {\[\d+\]$} $port {[*]}]
      } else {
        set found [expr {$have eq {} ? "none" : [join [lsort -unique $have] {, }]}]
        if { $direction eq "input" } {
          lappend uncovered "$port lacks a setup or a hold arc and has no combinational arc (arcs: $found)"
        } else {
          lappend uncovered "$port has no clock-to-output or combinational arc (arcs: $found)"
        }
      }
    }
    foreach line [lrange $uncovered 0 9] {
      verdict 0 "$corner: $line"
    }
    verdict [expr {[llength $uncovered] == 0}] \
      "$corner: every input has setup and hold arcs and every output a clock-to-output or combinational arc, or is listed ([llength $uncovered] not)"
    dict for {reason names} $listed {
      puts "note: $corner: no arc on [join [lsort -unique $names] {, }]: $reason"
    }

    # Related clocks
    set group_clocks {
      north_inputs clk north_outputs clk safety clk scan_outputs clk
      ring_inputs ring_clk ring_outputs ring_clk tap_inputs tck tap_output tck
    }
    set related [dict create]
    foreach arc [dict get $model arc] {
      lassign $arc from to role
      if { $from ne "-" } {
        dict set related $to $from 1
      }
    }
    set strangers {}
    dict for {port values} [dict get $flat figure] {
      set clock [dict get $group_clocks [lindex $values 0]]
      if { [dict exists $related $port] && [dict keys [dict get $related $port]] ne [list $clock] } {
        lappend strangers "$port ([join [dict keys [dict get $related $port]] {, }])"
      }
    }
    verdict [expr {[llength $strangers] == 0}] \
      [string trim "$corner: the arcs of every port group are related to the group's own clock [some others $strangers]"]

    # Figures against the flat netlist
    # Setup and hold of inputs and the longest delay of outputs are held to
    # the tolerance. The model has one arc an output, so its shortest delay
    # is its longest, and that gap is given as a note.
    set rows [list [list "port group ($corner)" ports \
      "setup or longest delay: flat" model "flat, derated" \
      "hold or shortest delay: flat" model "flat, derated" "largest difference"]]
    set differing {}
    set compared 0
    set derate_gap 0.0
    set shortest_gap 0.0
    foreach group $groups {
      set output [expr {$group in {north_outputs safety scan_outputs ring_outputs tap_output}}]
      set count 0
      set largest 0.0
      set worst [dict create]
      dict for {port values} [dict get $flat figure] {
        lassign $values port_group flat_long flat_short
        if { $port_group ne $group } {
          continue
        }
        incr count
        if { ![dict exists $model figure $port] } {
          lappend differing "$port has no figure in the model"
          continue
        }
        lassign [dict get $model figure $port] - model_long model_short
        lassign [dict get $flat derated $port] - derated_long derated_short
        foreach name {long short} first [list $flat_long $flat_short] second [list $model_long $model_short] \
            third [list $derated_long $derated_short] {
          set gap [difference $first $second]
          if { $output && $name eq "short" } {
            if { $gap > $shortest_gap } {
              set shortest_gap $gap
            }
          } else {
            if { $gap > $largest } {
              set largest $gap
            }
            set figure [expr {$name eq "long" ? ($output ? "longest delay" : "setup") : "hold"}]
            if { $first eq "none" || $second eq "none" } {
              lappend differing "$port $figure: model [signed $second], flat [signed $first]"
            } elseif { $gap > max($model_tolerance_ps, $model_tolerance_pct / 100.0 * abs($first)) } {
              lappend differing [format "%s %s: model %s ps, flat %s ps, differs by %.1f ps" $port $figure [signed $second] [signed $first] $gap]
            }
            set gap [difference $third $second]
            if { $gap > $derate_gap } {
              set derate_gap $gap
            }
          }
          # A row holds the group's largest setup, hold and delay, and its smallest shortest delay.
          foreach view {flat model derated} value [list $first $second $third] {
            set key $view,$name
            if { $value eq "none" } {
              continue
            }
            if { ![dict exists $worst $key] || ($output && $name eq "short" ? $value < [dict get $worst $key] : $value > [dict get $worst $key]) } {
              dict set worst $key $value
            }
          }
        }
        incr compared
      }
      set row [list [dict get $group_names $group] $count]
      foreach key {flat,long model,long derated,long flat,short model,short derated,short} {
        lappend row [expr {[dict exists $worst $key] ? [signed [dict get $worst $key]] : "none"}]
      }
      lappend rows [list {*}$row [format %.1f $largest]]
      verdict [expr {$count > 0}] "$corner: [dict get $group_names $group] timed on the flat netlist ($count ports)"
    }
    foreach line [lrange $differing 0 9] {
      verdict 0 "$corner: $line"
    }
    verdict [expr {[llength $differing] == 0 && $compared > 0}] \
      [format "%s: setup, hold and longest delay of %d ports within %.1f ps or %.0f%% of the flat netlist's (%d differ)" \
        $corner $compared $model_tolerance_ps $model_tolerance_pct [llength $differing]]
    puts [format "note: %s: the model leaves out the derates, which add up to %.1f ps to a port's figure on the flat netlist" $corner $derate_gap]
    puts [format "note: %s: the model gives each output one delay, up to %.1f ps longer than its shortest path on the flat netlist" $corner $shortest_gap]
    puts ""
    puts "Port figures in ps at $corner: flat without derates as the model was written, the model, and flat with the SDC's derates."
    table $rows
    puts ""
  }
}

if { $part ni {sdc liberty} } {
  error "usage: handoff_timing_check.tcl sdc|liberty VIEWS WORK MODES CORNERS"
}
if { $::failures > 0 } {
  puts "HAND-OFF TIMING FAIL: $::failures failures ($part)"
  exit 1
}
puts "HAND-OFF TIMING PASS ($part)"
