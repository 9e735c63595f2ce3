set block [ord::get_db_block]

# rising-edge arrival of clk at a pin: {early late}, or empty where clk does not rise there
proc clock_times {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# midway between early and late
proc clock_arrival {pin scene} {
  set times [clock_times $pin $scene]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc slack_summary {label} {
  foreach scene [sta::scenes] {
    utl::report [format "Clock tree: %s at %s, setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $label [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# midway arrivals of the flops of clk at SS, and the latest late arrival among them in ::late_max
proc flop_arrivals {} {
  set arrivals {}
  set earlies {}
  set lates {}
  set ::early_min 1e9
  set ::late_max -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin "[$inst getName]/CLK"
      set times [clock_times [get_pins $pin] slow]
      if {$times ne ""} {
        lassign $times early late
        lappend arrivals [expr {($early + $late) / 2.0}]
        if {$early < $::early_min} {
          set ::early_min $early
          set ::early_pin $pin
        }
        if {$late > $::late_max} {
          set ::late_max $late
          set ::late_pin $pin
        }
      }
    }
  }
  utl::report [format "Clock tree: %d flops of clk from %.1f to %.1f ps at SS, mean %.1f, latest late %.1f" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $::late_max]
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc macro_arrival {pins} {
  return [mean [lmap pin $pins {clock_arrival [get_pins $pin] slow}]]
}

proc macro_summary {} {
  foreach entry $::macro_gates {
    lassign $entry name
    set tap [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[[$iterm getInst] findITerm A] getNet] getName]
      }
    }
    foreach pin [dict get $::macro_pins $name] {
      utl::report [format "Clock tree: %-48s from %-28s %6.1f ps at SS" $pin $driver \
        [clock_arrival [get_pins $pin] slow]]
    }
  }
}

# port budgets count from the mean arrival at the registers, so the constraints are read again on the built tree,
# and once more before repair. scan_en stays free, as in placement, so that repair also buffers it and times the
# shift paths.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# the tree alone comes in below the insertion window, so a chain of buffers at the port delays it as a whole. A
# buffer steps the tree by 15 to 30 ps, more than the window leaves at its two ends, so chains of none to three
# buffers are tried, the last of each in every size of CLOCK_CHAIN_CELLS and the others CLOCK_DELAY_CELL, and the
# one that leaves most room to both targets stays. The chain moves every flop alike, so each try is judged on the
# tree's earliest and latest flops alone.
set early_target $::env(CLOCK_EARLY_TARGET)
set late_target $::env(CLOCK_LATE_TARGET)
set root [[$block findBTerm clk] getNet]
set arrival [mean [flop_arrivals]]
set early_pin $::early_pin
set late_pin $::late_pin

proc chain_room {early_pin late_pin early_target late_target} {
  estimate_parasitics -placement
  set early [lindex [clock_times [get_pins $early_pin] slow] 0]
  set late [lindex [clock_times [get_pins $late_pin] slow] 1]
  return [list [expr {min($early - $early_target, $late_target - $late)}] $early $late]
}

set delays {}
lassign [chain_room $early_pin $late_pin $early_target $late_target] best_room early late
set best [list 0 ""]
utl::report [format "Clock tree: no chain, earliest flop %.1f ps, latest late %.1f ps" $early $late]
set cells $::env(CLOCK_CHAIN_CELLS)
for {set length 1} {$length <= 3 && $late < $late_target} {incr length} {
  set buffer [insert_buffer -net [$root getName] -buffer_cell [lindex $cells 0] -buffer_name clk_delay \
    -net_name clk_delay]
  set delays [linsert $delays 0 $buffer]
  detailed_placement
  foreach cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lassign [chain_room $early_pin $late_pin $early_target $late_target] room early late
    utl::report [format "Clock tree: chain of %d ending in %s, earliest flop %.1f ps, latest late %.1f ps" \
      $length $cell $early $late]
    if {$room > $best_room} {
      set best_room $room
      set best [list $length $cell]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
}

# back to the best chain: surplus buffers at the port come out, and the port's net drives the next one again
lassign $best length cell
while {[llength $delays] > $length} {
  set head [$block findInst [[lindex $delays 0] getName]]
  set delays [lrange $delays 1 end]
  set head_output [[$head findITerm Y] getNet]
  foreach iterm [$head_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_output
}
if {$length > 0} {
  [lindex $delays 0] swapMaster [[ord::get_db] findMaster $cell]
}
detailed_placement
estimate_parasitics -placement
set arrival [mean [flop_arrivals]]
utl::report [format "Clock tree: chain of %d buffers at the port%s, room %.1f ps to the targets" $length \
  [expr {$length > 0 ? ", the one at the port a $cell" : ""}] $best_room]

# A tree that runs later than the late target with no chain at all cannot be moved by the chain. The port buffer and
# the tree's root buffer, which every sink passes, then try the larger cells of CLOCK_TRUNK_CELLS, both alike, which
# moves every sink earlier by about the same amount; the size that leaves most room to both targets stays.
set late [lindex [chain_room $early_pin $late_pin $early_target $late_target] 2]
if {$length == 0 && $late > $late_target} {
  # the buffers that the port's net drives, and those that theirs drive
  set trunk {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
      lappend trunk $port_buffer
      foreach load [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend trunk [$load getInst]
        }
      }
    }
  }
  if {[llength $trunk] != 2} {
    utl::error FLW 7105 "Clock tree: expected the port buffer and one root buffer below it, found [llength $trunk] buffers"
  }
  # the port buffer is don't-touch and fixed beside the port from the tree's first stage; it is resized and placed
  # again here, and kept so after
  set touch [lmap buffer $trunk {$buffer isDoNotTouch}]
  set status [lmap buffer $trunk {$buffer getPlacementStatus}]
  foreach buffer $trunk {
    $buffer setDoNotTouch 0
    $buffer setPlacementStatus PLACED
  }
  set kept [lmap buffer $trunk {[$buffer getMaster] getName}]
  set best_trunk $kept
  set trunk_room $best_room
  foreach cell $::env(CLOCK_TRUNK_CELLS) {
    foreach buffer $trunk {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    detailed_placement
    lassign [chain_room $early_pin $late_pin $early_target $late_target] room early late
    utl::report [format "Clock tree: port and root buffers %s, earliest flop %.1f ps, latest late %.1f ps" $cell \
      $early $late]
    if {$room > $trunk_room} {
      set trunk_room $room
      set best_trunk [lrepeat [llength $trunk] $cell]
    }
  }
  foreach buffer $trunk cell $best_trunk {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  detailed_placement
  foreach buffer $trunk flag $touch placement $status {
    $buffer setPlacementStatus $placement
    $buffer setDoNotTouch $flag
  }
  estimate_parasitics -placement
  set arrival [mean [flop_arrivals]]
  set best_room $trunk_room
  utl::report [format "Clock tree: port and root buffers %s, room %.1f ps to the targets" [join $best_trunk /] \
    $best_room]
}

# legalizing around the repair buffers later would push these away from the port and slow the whole tree.
foreach buffer $delays {
  $buffer setPlacementStatus FIRM
}
if {[llength $delays] > 0} {
  set_dont_touch $delays
}
set flop_mean $arrival
utl::report [format "Clock tree: %d delay buffers at the port, flops' mean %.1f ps at SS" [llength $delays] $flop_mean]

# taps: the outputs of the ungated register tree, found from the port through buffers alone
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      set arrival [clock_arrival [get_pins [pin_name $output]] slow]
      if {$arrival ne ""} {
        lappend taps [list [$output getNet] {*}[iterm_center $output] $arrival]
      }
      lappend next [$output getNet]
    }
  }
  set nets $next
}
utl::report "Clock tree: [llength $taps] buffer outputs on the ungated tree"

# an SRAM's clock pins load a gate of the smallest drive by far too much, so a buffer at the pins drives them, and
# the gate moves beside it, which leaves the long wire to a buffer of the tree.
set macro_buffers {}
set ::macro_pins [dict create]
foreach entry $::macro_gates {
  lassign $entry name
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      dict lappend ::macro_pins $name [pin_name $iterm]
    }
  }
  set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  lappend macro_buffers [insert_buffer -net [$net getName] -buffer_cell $::env(MACRO_CLOCK_CELL) \
    -buffer_name macro_clock -net_name macro_clock -location $location]
  $gate setLocation [$box xMin] [$box yMin]
}
detailed_placement
foreach buffer $macro_buffers {
  $buffer setPlacementStatus FIRM
}
set_dont_touch $macro_buffers

# the tree's nets above the flops that launch into a macro's inputs, with the number of those flops below each
proc launch_ancestors {gate_name} {
  set block [ord::get_db_block]
  set macros {}
  foreach pin [dict get $::macro_pins $gate_name] {
    lappend macros [file dirname $pin]
  }
  set inputs {}
  foreach macro [lsort -unique $macros] {
    foreach iterm [[$block findInst $macro] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]
          && [$iterm getNet] ne "NULL"} {
        lappend inputs [get_pins [pin_name $iterm]]
      }
    }
  }
  set counts [dict create]
  set flops 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || [get_property $start direction] ne "input"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
      dict incr counts [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [list $flops $counts]
}

# each SRAM gate hangs on the register tree through a buffer of its own beside a tap, so that the long wire to the
# gate loads no branch of flops. Hold into the macro is judged with the derates below the last tree cell that the
# macro shares with the flops that launch into it, so the taps are those above most of those flops. Wire and load
# move the arrival too much for a model, so up to eight taps are tried and timed, and the one that brings the macro
# closest to the flops' mean is kept.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100 * $dbu}]
set gate_delay 90.0
set tap_buffers {}
foreach entry $::macro_gates {
  lassign $entry name
  set clock_input [[$block findInst $name] findITerm CLK]
  lassign [iterm_center $clock_input] x y
  lassign [launch_ancestors $name] launch_flops ancestors
  set candidates {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set below [expr {[dict exists $ancestors [$net getName]] ? [dict get $ancestors [$net getName]] : 0}]
    if {$distance * $dbu <= $reach && 2 * $below > $launch_flops} {
      lappend candidates [list $tap [expr {$arrival + 0.2 * $distance}]]
    }
  }
  utl::report "Clock tree: $name, [llength $candidates] taps above most of the $launch_flops flops that launch into it"
  if {[llength $candidates] == 0} {
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance * $dbu <= $reach} {
        lappend candidates [list $tap [expr {$arrival + 0.2 * $distance}]]
      }
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 731 "No tap of the clock tree lies within reach of $name."
  }

  # after each try the offset from a tap's arrival to the macro is taken from the timing, and the next try is the
  # untried tap that this offset puts closest to the mean.
  set offset $gate_delay
  set tried {}
  set buffer ""
  set best ""
  set best_error 1e9
  # where every tap above most of the launching flops leaves the macro late by over 10 ps, a second round tries the
  # other taps within reach, since no delay buffer can make a macro earlier.
  for {set round 0} {$round < 2} {incr round} {
    if {$round == 1} {
      set early_tries 0
      foreach entry $tried {
        if {[lindex $entry 1] < 0} {
          incr early_tries
        }
      }
      if {$best_error <= 10.0 || $early_tries > 0} {
        break
      }
      set tried_nets [lmap entry $tried {[lindex $entry 0 0] getName}]
      set candidates {}
      foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance * $dbu <= $reach && [$net getName] ni $tried_nets} {
          lappend candidates [list $tap [expr {$arrival + 0.2 * $distance}]]
        }
      }
      utl::report "Clock tree: $name, every tried tap late, [llength $candidates] more taps within reach"
    }
    for {set try 0} {$try < 8 && $best_error > 3.0 && [llength $candidates] > 0} {incr try} {
      set ranked [lsort -real -index 1 [lmap candidate $candidates {
        list [lindex $candidate 0] [expr {abs([lindex $candidate 1] + $offset - $flop_mean)}] [lindex $candidate 1]
      }]]
      lassign [lindex $ranked 0] tap _ estimate
      set candidates [lmap candidate [lrange $ranked 1 end] {list [lindex $candidate 0] [lindex $candidate 2]}]
      lassign $tap net tap_x tap_y
      if {$buffer eq ""} {
        $clock_input connect $net
        set buffer [insert_buffer -load_pins [get_pins "$name/CLK"] -buffer_cell $::env(MACRO_TAP_CELL) \
          -buffer_name macro_tap -net_name macro_tap -location [list [expr {$tap_x / double($dbu)}] \
          [expr {$tap_y / double($dbu)}]]]
        lappend tap_buffers $buffer
        set buffer_input [$buffer findITerm A]
      } else {
        $buffer_input disconnect
        $buffer_input connect $net
        $buffer setPlacementStatus PLACED
        $buffer setLocation $tap_x $tap_y
      }
      detailed_placement
      estimate_parasitics -placement
      set arrival [macro_arrival [dict get $::macro_pins $name]]
      utl::report [format "Clock tree: try %s from %s, %.1f ps" $name [$net getName] $arrival]
      set offset [expr {$arrival - $estimate}]
      lappend tried [list $tap [expr {$arrival - $flop_mean}]]
      if {abs($arrival - $flop_mean) < $best_error} {
        set best_error [expr {abs($arrival - $flop_mean)}]
        set best $tap
      }
    }
  }

  # where no tap comes close, the latest early one is taken and delay buffers before the gate make up the rest.
  if {$best_error > 10.0} {
    set latest -1e9
    foreach entry $tried {
      lassign $entry tap error
      if {$error < 0 && $error > $latest} {
        set latest $error
        set best $tap
      }
    }
  }
  lassign $best net tap_x tap_y
  $buffer_input disconnect
  $buffer_input connect $net
  $buffer setPlacementStatus PLACED
  $buffer setLocation $tap_x $tap_y
  detailed_placement
  $buffer setPlacementStatus FIRM
  estimate_parasitics -placement
  set arrival [macro_arrival [dict get $::macro_pins $name]]
  set stage 25.0
  while {$arrival + $stage / 2 < $flop_mean} {
    set delay [insert_buffer -load_pins [get_pins "$name/CLK"] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -buffer_name macro_delay -net_name macro_delay -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]]
    lappend tap_buffers $delay
    detailed_placement
    $delay setPlacementStatus FIRM
    estimate_parasitics -placement
    set previous $arrival
    set arrival [macro_arrival [dict get $::macro_pins $name]]
    set stage [expr {$arrival - $previous}]
  }
}
set_dont_touch $tap_buffers
estimate_parasitics -placement
macro_summary
flop_arrivals

source [file join [file dirname [info script]] scan_restitch.tcl]

read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# the SRAMs' timing rests on a typical view, so their input pins get more hold margin than the flops: a larger hold
# uncertainty on the macro clock pins. It goes into the stage's constraints, so that repair after global routing
# keeps it too.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
        lappend macro_clock_pins [get_pins [pin_name $iterm]]
      }
    }
  }
}
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
utl::report "Clock tree: hold uncertainty $::env(MACRO_HOLD_UNCERTAINTY) ps at [llength $macro_clock_pins] macro clock pins"
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_enable.tcl]

slack_summary "before repair"
set hold_report $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $hold_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $hold_report

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

slack_summary "after repair"
flop_arrivals
macro_summary
source [file join [file dirname [info script]] timing_report.tcl]
