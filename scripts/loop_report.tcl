foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
} else {
  source [file join [file dirname [info script]] .. flow rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# each one-cycle loop, from its registers back to themselves, at SS
set margin [expr {[info exists ::env(LOOP_MARGIN)] ? $::env(LOOP_MARGIN) : 0.0}]
set failures {}
puts [format "%-16s %7s %9s  %s" loop registers "slack ps" "worst path"]
foreach {title pattern} [list home $::env(HOME_LOOP_REGS) neighbor $::env(NEIGHBOR_LOOP_REGS)] {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    lappend failures "$title: no register matches $pattern"
    continue
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "$title: no timed path from its registers back to them"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-16s %7d %9.1f  %s -> %s" $title [llength $registers] $slack $start $end]
  if {$slack < $margin} {
    lappend failures [format "%s: slack %.1f ps is below %.1f ps" $title $slack $margin]
  }
  if {[info exists ::env(REPORT_FILE)]} {
    set stream [open $::env(REPORT_FILE) a]
    puts $stream "\n== $title loop ($pattern), SS, $parasitics"
    close $stream
    report_checks -from $registers -to $registers -path_delay max -fields {slew fanout} -digits 1 \
      >> $::env(REPORT_FILE)
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS both loops meet setup at SS with at least $margin ps, $parasitics"
