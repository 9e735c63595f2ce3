# Spare cells for metal-only changes, in groups on a grid over the core. Each group holds scan flops on the ungated
# core clock, a clock gate, two- and three-input gates, complex gates, inverters, a buffer and its own tie cells. Sourced
# from scan.tcl after the first global placement, ahead of the stitch, so that the spare flops take places on the
# chains. Every spare is fixed on a legal site, so that placement and legalization leave the groups where they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group content: master, count, name. The ties come first, since the other cells connect to them, and each TIELO
# takes at most eight inputs.
set spare_content {
  {TIEHIx1_ASAP7_75t_L 1 tiehi}
  {TIELOx1_ASAP7_75t_L 6 tielo}
  {SDFHx1_ASAP7_75t_L 2 flop}
  {ICGx1_ASAP7_75t_L 1 gate}
  {NAND2x1_ASAP7_75t_L 2 nand2}
  {NOR2x1_ASAP7_75t_L 2 nor2}
  {AND2x2_ASAP7_75t_L 1 and2}
  {OR2x2_ASAP7_75t_L 1 or2}
  {NAND3x1_ASAP7_75t_L 1 nand3}
  {NOR3x1_ASAP7_75t_L 1 nor3}
  {AO21x1_ASAP7_75t_L 1 ao21}
  {AO22x1_ASAP7_75t_L 1 ao22}
  {OA22x2_ASAP7_75t_L 1 oa22}
  {AOI22x1_ASAP7_75t_L 1 aoi22}
  {OAI22x1_ASAP7_75t_L 1 oai22}
  {INVx2_ASAP7_75t_L 2 inv}
  {BUFx4_ASAP7_75t_L 1 buf}
  {BUFx2_ASAP7_75t_L 2 delay}
}
set tie_loads 8

# grid: 8 columns by 4 rows over the core, one group a cell. A cell that holds a tenth of the drain's registers
# takes four groups, and one in the east column or with a tenth of the control logic's registers takes two.
set ::spare_columns 8
set ::spare_rows 4
set drain_pattern {u_drain.*}
set control_patterns {u_issue.* u_regs.* u_apb.*}
set share 0.10

set core [$block getCoreArea]
set ::spare_core_x [$core xMin]
set ::spare_core_y [$core yMin]
set ::spare_pitch_x [expr {double([$core dx]) / $::spare_columns}]
set ::spare_pitch_y [expr {double([$core dy]) / $::spare_rows}]

proc grid_cell {x y} {
  set column [expr {min($::spare_columns - 1, max(0, int(($x - $::spare_core_x) / $::spare_pitch_x)))}]
  set row [expr {min($::spare_rows - 1, max(0, int(($y - $::spare_core_y) / $::spare_pitch_y)))}]
  return [list $column $row]
}

set drain_counts [dict create]
set control_counts [dict create]
set drain_total 0
set control_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced] || ![string match {*DF*} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set cell [grid_cell $x $y]
  if {[string match $drain_pattern $name]} {
    dict incr drain_counts $cell
    incr drain_total
  }
  foreach pattern $control_patterns {
    if {[string match $pattern $name]} {
      dict incr control_counts $cell
      incr control_total
    }
  }
}
if {$drain_total == 0 || $control_total == 0} {
  utl::error FLW 751 "Spares: no registers of the drain or the control logic found by name."
}

# slots of a cell as fractions of its width and height
set groups {}
for {set column 0} {$column < $::spare_columns} {incr column} {
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set cell [list $column $row]
    set drain [expr {[dict exists $drain_counts $cell] ? [dict get $drain_counts $cell] : 0}]
    set control [expr {[dict exists $control_counts $cell] ? [dict get $control_counts $cell] : 0}]
    if {$drain >= $share * $drain_total} {
      set slots {{a 0.25 0.25} {b 0.75 0.25} {c 0.25 0.75} {d 0.75 0.75}}
    } elseif {$column == $::spare_columns - 1 || $control >= $share * $control_total} {
      set slots {{a 0.25 0.5} {b 0.75 0.5}}
    } else {
      set slots {{a 0.5 0.5}}
    }
    foreach slot $slots {
      lassign $slot letter fraction_x fraction_y
      lappend groups [list "c${column}_r${row}_$letter" \
        [expr {round($::spare_core_x + ($column + $fraction_x) * $::spare_pitch_x)}] \
        [expr {round($::spare_core_y + ($row + $fraction_y) * $::spare_pitch_y)}]]
    }
  }
}

# legal sites: taps, fixed cells, macros with their halos and the blockages in front of their pins are taken
set ::spare_row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_row_list [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}
set ::spare_taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst isFixed]
      || [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach entry $::spare_row_list {
  lassign $entry row x_min y_min x_max
  set height [[$row getSite] getHeight]
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {$low_y < $y_min + $height && $high_y > $y_min} {
      dict lappend ::spare_taken $row [list $low_x $high_x]
    }
  }
}

proc free_at {row x width} {
  if {![dict exists $::spare_taken $row]} {
    return 1
  }
  foreach interval [dict get $::spare_taken $row] {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

# the free site nearest to a point, searched row by row outward from it
proc nearest_site {x y width} {
  set best ""
  set best_distance 1e18
  foreach entry [lsort -real -index 0 [lmap entry $::spare_row_list {
    list [expr {abs([lindex $entry 2] - $y)}] {*}$entry
  }]] {
    lassign $entry row_distance row x_min y_min x_max site
    if {$row_distance >= $best_distance} {
      break
    }
    set start [expr {$x_min + int(($x - $x_min) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $x_min || $candidate + $width > $x_max} {
          continue
        }
        set distance [expr {$row_distance + abs($candidate - $x)}]
        if {$distance < $best_distance && [free_at $row $candidate $width]} {
          set best [list $row $candidate $y_min]
          set best_distance $distance
        }
      }
      if {$step * $site + $row_distance > $best_distance} {
        break
      }
    }
  }
  return $best
}

proc spare_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# cells of each group, placed outward from its point
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set ::spare_flops {}
set created 0
foreach group $groups {
  lassign $group label x y
  set high [spare_net "spare_${label}_high"]
  set lows {}
  set tied 0
  foreach item $spare_content {
    lassign $item master_name count kind
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set name "spare_${label}_${kind}_$number"
      set site [nearest_site $x $y [$master getWidth]]
      if {$site eq ""} {
        utl::error FLW 752 "Spares: no free site for $name."
      }
      lassign $site row site_x site_y
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $row [list $site_x [expr {$site_x + [$master getWidth]}]]
      incr created

      # flops shift with the chains and, with scan_en at 0, load a tied constant at every edge of the ungated core
      # clock (the first a 1, the others a 0), so that their next state in function mode is that constant whatever
      # their state. They hang on clk itself before the tree is built, so that the tree builder takes them as ungated
      # sinks. The clock gate is a plain spare with every input tied and its output open.
      switch $kind {
        flop {
          [$inst findITerm CLK] connect $clock_net
          if {$number == 0} {
            [$inst findITerm D] connect $high
          } else {
            [$inst findITerm D] connect [lindex $lows [expr {$tied / $tie_loads}]]
            incr tied
          }
          [$inst findITerm SE] connect $scan_enable
          lappend ::spare_flops $inst
        }
        tiehi {
          [$inst findITerm H] connect $high
          $inst setDoNotTouch 1
        }
        tielo {
          set low [spare_net "spare_${label}_low_$number"]
          [$inst findITerm L] connect $low
          lappend lows $low
          $inst setDoNotTouch 1
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              if {$tied >= $tie_loads * [llength $lows]} {
                utl::error FLW 753 "Spares: group $label has more tied inputs than its ties take."
              }
              $iterm connect [lindex $lows [expr {$tied / $tie_loads}]]
              incr tied
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
  }
}
global_connect

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-12s %10s %10s" group x_um y_um]
foreach group $groups {
  lassign $group label x y
  puts $report [format "%-12s %10.3f %10.3f" $label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
utl::report "Spares: [llength $groups] groups, $created cells, [llength $::spare_flops] scan flops, see spares.rpt"
