# the placed timing is read at the slow corner alone, so that every figure below is an SS figure.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set block [ord::get_db_block]

proc section {report title} {
  set stream [open $report a]
  puts $stream "\n== $title"
  close $stream
}

proc loop_registers {pattern} {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    utl::warn FLW 721 "No register matches $pattern."
  }
  return $registers
}

file delete $report
section $report "setup at SS"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

section $report "worst endpoints at SS"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report

section $report "worst paths at SS"
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

# each one-cycle loop from its registers back to themselves
foreach {title pattern} [list "home accumulate loop" $::env(HOME_LOOP_REGS) \
                              "neighbor read-modify-write loop" $::env(NEIGHBOR_LOOP_REGS)] {
  section $report "$title ($pattern)"
  set registers [loop_registers $pattern]
  if {[llength $registers] > 0} {
    report_checks -path_delay max -from $registers -to $registers -fields {slew fanout} -digits 1 >> $report
  }
}

section $report "area"
report_design_area >> $report

# share of each threshold flavor among the standard cells
set count [dict create L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> flavor]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr count $flavor
    incr total
  }
}
set stream [open $report a]
dict for {flavor cells} $count {
  puts $stream [format "%-3s %7d cells %5.1f%%" $flavor $cells [expr {100.0 * $cells / max($total, 1)}]]
}
close $stream

write_def $::env(PLACED_DEF)
