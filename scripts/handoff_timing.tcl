foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(WRAPPER_FILE)
link_design $::env(WRAPPER_TOP)

# budgets from the mean clock arrival
# the constraints set each port budget against the register nearest the mean clock arrival, which the model does not
# hold. Each budget is moved by that register's latency in the flat sign-off run instead, given by the caller as
# "clock early late" in ps: later for an input, earlier for an output, by the late latency for setup (-max) and the
# early one for hold (-min), as sign-off counts it.
# without a reference latency, each budget counts from the clock's edge at the port, and the caller moves the slack
# by the arrival that the flat run counted from.
set reference [dict create]
foreach {clock early late} $::env(REFERENCE) {
  dict set reference $clock [dict create min $early max $late]
}

proc at_mean_arrival {clock} {
  if {![dict exists $::reference $clock]} {
    return [list -clock $clock]
  }
  return [list -clock $clock -from_mean $clock]
}

proc shifted {arguments side sign} {
  set at [lsearch -exact $arguments -from_mean]
  set clock [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set skip 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$skip} {
      set skip 0
    } elseif {$word in {-clock -reference_pin}} {
      set skip 1
    } elseif {[string is double -strict $word]} {
      set latency [dict get $::reference $clock $side]
      return [lreplace $arguments $index $index [expr {$word + $sign * $latency}]]
    }
  }
  error "no delay value in $arguments"
}

# a budget for both sides becomes one for each, since the two sides move apart
proc port_delay {command sign arguments} {
  if {[lsearch -exact $arguments -from_mean] < 0} {
    return [$command {*}$arguments]
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $arguments} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    foreach side {max min} {
      $command -$side {*}[shifted $arguments $side $sign]
    }
  } else {
    $command {*}[shifted $arguments [lindex $sides 0] $sign]
  }
}

rename set_input_delay model_set_input_delay
rename set_output_delay model_set_output_delay
proc set_input_delay {args} {
  port_delay model_set_input_delay 1 $args
}
proc set_output_delay {args} {
  port_delay model_set_output_delay -1 $args
}

# functional constraints
# the model's setup and hold arcs carry the derates of the run that wrote it, and the model has no inner pins or cells,
# so derates, the sign-off procedures and exceptions on inner objects are left out, with every command that uses a
# variable they set.
set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set left_out {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} {
    continue
  }
  set inner [regexp {^(source|set_timing_derate)\s|get_pins|get_cells|get_lib_cells} $words]
  foreach name $left_out {
    if {[string first "\$$name" $words] >= 0} {
      set inner 1
    }
  }
  if {$inner} {
    if {[regexp {^set\s+(\w+)\s} $words -> name]} {
      lappend left_out $name
    }
    puts "left out: [lindex [split $words \n] 0]"
    continue
  }
  uplevel #0 $words
}
set_propagated_clock [all_clocks]

# worst slack at each port, in ns
set result [open $::env(RESULT_FILE) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $result [format "%s\t%s\t%.6f" $name $check [expr {$worst / 1000.0}]]
    }
  }
}
close $result
puts "ports timed: [llength [get_ports *]]"
