foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
if {[info exists ::env(DB_FILE)]} {
  read_db $::env(DB_FILE)
} else {
  read_def $::env(DEF_FILE)
}
source [file join [file dirname [info script]] .. flow rc.tcl]

# the port budgets follow the built tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}

lassign $::env(CLOCK_WINDOW) window_low window_high
set skew_limit $::env(CLOCK_SKEW)
set corners {slow fast}

# rising-edge arrival of clk: {early late}, or empty where clk does not rise there
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# sinks: flop clock pins and macro clock pins; clock gates pass the clock on and are no sinks
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set pattern {^(clk|wclk|rclk)$}
  } elseif {[regexp {^(SDFH|SDFL|DFFH|DFFL|DFFHQN|ASYNC_DFFH)} [$master getName]]} {
    set kind flop
    set pattern {^CLK$}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sinks [list $kind "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# insertion midway between early and late, as the port budgets count it
set insertion [dict create]
foreach sink $sinks {
  lassign $sink kind name
  set pin [get_pins $name]
  foreach corner $corners {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    dict set insertion $corner $kind $name [list [expr {($early + $late) / 2.0}] $early $late]
  }
}

if {[info exists ::env(REPORT_FILE)]} {
  set stream [open $::env(REPORT_FILE) w]
  puts $stream [format "%-6s %-5s %8s %8s %8s  %s" corner kind mid early late pin]
  foreach corner $corners {
    foreach kind {flop macro} {
      if {![dict exists $insertion $corner $kind]} {
        continue
      }
      dict for {name times} [dict get $insertion $corner $kind] {
        puts $stream [format "%-6s %-5s %8.1f %8.1f %8.1f  %s" $corner $kind {*}$times $name]
      }
    }
  }
  close $stream
}

proc mids {pins} {
  return [lmap times [dict values $pins] {lindex $times 0}]
}

# summary by corner and kind
set failures {}
puts [format "\n%-6s %-7s %6s %8s %8s %8s %8s" corner sinks count min mean max skew]
foreach corner $corners {
  set all {}
  foreach kind {flop macro} {
    if {![dict exists $insertion $corner $kind]} {
      lappend failures "no $kind sink of clk at $corner"
      continue
    }
    set values [mids [dict get $insertion $corner $kind]]
    lappend all {*}$values
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $corner ${kind}s [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
  if {[llength $all] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  puts [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $corner all [llength $all] $low \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps at %s is above %s ps" $skew $corner $skew_limit]
  }
}

# worst sinks at SS against the window
set slow_pins [dict create]
foreach kind {flop macro} {
  if {[dict exists $insertion slow $kind]} {
    set slow_pins [dict merge $slow_pins [dict get $insertion slow $kind]]
  }
}
set ranked [lsort -real -index 1 [lmap {name times} $slow_pins {list $name [lindex $times 0]}]]
puts "\nearliest sinks at slow"
foreach entry [lrange $ranked 0 4] {
  puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "latest sinks at slow"
foreach entry [lreverse [lrange $ranked end-4 end]] {
  puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[dict exists $insertion slow macro]} {
  puts "macro clock pins at slow"
  dict for {name times} [dict get $insertion slow macro] {
    puts [format "  %8.1f  %s" [lindex $times 0] $name]
  }
}

set below 0
set above 0
foreach entry $ranked {
  set mid [lindex $entry 1]
  if {$mid < $window_low} {
    incr below
  } elseif {$mid > $window_high} {
    incr above
  }
}
if {$below > 0} {
  lappend failures "$below sinks below $window_low ps at slow"
}
if {$above > 0} {
  lappend failures "$above sinks above $window_high ps at slow"
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS all [llength $ranked] sinks of clk within $window_low to $window_high ps at slow, skew within $skew_limit ps"
