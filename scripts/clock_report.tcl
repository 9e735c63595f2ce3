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

# limits: the latest late arrival and the skew of late arrivals at every sink, and the earliest early arrival of
# the core clock, whose neighbors trade data with this block every cycle
lassign $::env(CLOCK_WINDOW) window_low window_high
set skew_limit $::env(CLOCK_SKEW)

# the margin that the constraints add to every core port budget
if {![info exists ::window_margin]} {
  puts "FAIL the constraints set no window_margin"
  exit 1
}
set window_margin $::window_margin
set clocks {clk apb_clk}
set corners {slow fast}

# rising-edge arrival of a clock at a pin: {early late}, or empty where that clock does not rise there
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# sinks: flop and macro clock pins; clock gates pass the clock on and are no sinks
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

# every sink has to rise on exactly one clock at both corners
set arrivals [dict create]
set unclocked {}
foreach sink $sinks {
  lassign $sink kind name
  set pin [get_pins $name]
  set found 0
  foreach clock $clocks {
    foreach corner $corners {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        dict set arrivals $clock $corner $kind $name $arrival
        incr found
      }
    }
  }
  if {$found != [llength $corners]} {
    lappend unclocked $name
  }
}

if {[info exists ::env(REPORT_FILE)]} {
  set stream [open $::env(REPORT_FILE) w]
  puts $stream [format "%-7s %-6s %-5s %8s %8s  %s" clock corner kind early late pin]
  foreach clock $clocks {
    foreach corner $corners {
      foreach kind {flop macro} {
        if {![dict exists $arrivals $clock $corner $kind]} {
          continue
        }
        dict for {name times} [dict get $arrivals $clock $corner $kind] {
          puts $stream [format "%-7s %-6s %-5s %8.1f %8.1f  %s" $clock $corner $kind {*}$times $name]
        }
      }
    }
  }
  close $stream
}

proc column {pins index} {
  return [lmap times [dict values $pins] {lindex $times $index}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# summary by clock, corner and kind, and the limits at every corner
set failures {}
foreach name $unclocked {
  lappend failures "$name rises on no clock, or on more than one"
}
puts [format "\n%-7s %-6s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks count "early min" "early max" \
  "late min" "late max" "late skew"]
foreach clock $clocks {
  foreach corner $corners {
    set all [dict create]
    foreach kind {flop macro} {
      if {![dict exists $arrivals $clock $corner $kind]} {
        if {$kind eq "flop" || $clock eq "clk"} {
          lappend failures "no $kind sink of $clock at $corner"
        }
        continue
      }
      set pins [dict get $arrivals $clock $corner $kind]
      set all [dict merge $all $pins]
      set early [column $pins 0]
      set late [column $pins 1]
      puts [format "%-7s %-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner ${kind}s [dict size $pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }
    if {[dict size $all] == 0} {
      continue
    }
    set early [column $all 0]
    set late [column $all 1]
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    puts [format "%-7s %-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner all [dict size $all] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] \
      [tcl::mathfunc::max {*}$late] $skew]
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps at %s is above %s ps" $clock $skew $corner $skew_limit]
    }

    # the window is stated at SS
    if {$corner ne "slow"} {
      continue
    }
    set above 0
    set below 0
    dict for {name times} $all {
      lassign $times early_time late_time
      if {$late_time > $window_high} {
        incr above
      }
      if {$clock eq "clk" && $early_time < $window_low} {
        incr below
      }
    }
    if {$above > 0} {
      lappend failures "$above sinks of $clock late above $window_high ps at $corner"
    }
    if {$below > 0} {
      lappend failures "$below sinks of $clock early below $window_low ps at $corner"
    }
  }
}

# latest and earliest sinks at SS
foreach clock $clocks {
  set pins [dict create]
  foreach kind {flop macro} {
    if {[dict exists $arrivals $clock slow $kind]} {
      set pins [dict merge $pins [dict get $arrivals $clock slow $kind]]
    }
  }
  set ranked [lsort -real -index 2 [lmap {name times} $pins {list $name {*}$times}]]
  puts "\nlatest sinks of $clock at slow (early, late)"
  foreach entry [lreverse [lrange $ranked end-4 end]] {
    puts [format "  %8.1f %8.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
  set ranked [lsort -real -index 1 $ranked]
  puts "earliest sinks of $clock at slow (early, late)"
  foreach entry [lrange $ranked 0 4] {
    puts [format "  %8.1f %8.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
  if {[dict exists $arrivals $clock slow macro]} {
    puts "macro clock pins of $clock at slow (early, late)"
    dict for {name times} [dict get $arrivals $clock slow macro] {
      puts [format "  %8.1f %8.1f  %s" {*}$times $name]
    }
  }
}

# the core port budgets count from the reference register that the constraints pick, and carry the window margin
# on both sides, so a neighbor's sink anywhere in the window has to lie within the margin of that register's own
# late and early arrival
set reference [dict get [at_mean_arrival clk] -reference_pin]
set reference_name [get_full_name $reference]
lassign [clock_arrival $reference clk slow] reference_early reference_late
puts [format "\nreference register of the core port budgets at slow: %.1f early, %.1f late, %s" $reference_early \
  $reference_late $reference_name]
if {$window_high - $reference_late > $window_margin} {
  lappend failures [format "window end %s ps lies %.1f ps after the reference's late arrival, above the margin of %s ps" \
    $window_high [expr {$window_high - $reference_late}] $window_margin]
}
if {$reference_early - $window_low > $window_margin} {
  lappend failures [format "window start %s ps lies %.1f ps before the reference's early arrival, above the margin of %s ps" \
    $window_low [expr {$reference_early - $window_low}] $window_margin]
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS [llength $sinks] sinks: late arrival at most $window_high ps, early arrival of clk at least $window_low ps,\
  late skew within $skew_limit ps at both corners, window within $window_margin ps of the reference register"
