read_db $::env(DB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# constraints on the built tree
# the port budgets count from a register that the constraints pick by its arrival when they are read, so the
# parasitics come first, and they are read once more after the constraints' loads.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set result [open $::env(RESULT_FILE) w]

# reference registers, early and late arrival in ns
# the constraints name each reference pin in their port budgets only, so it is read back from the written budgets.
write_sdc -no_timestamp $::env(RESULT_FILE).sdc
set stream [open $::env(RESULT_FILE).sdc]
set written [read $stream]
close $stream
foreach clock {clk apb_clk} {
  set pattern [format {set_(?:in|out)put_delay [^\n]*-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\n\}]+)\}\]} $clock]
  set names [lsort -unique [lmap {line name} [regexp -all -inline $pattern $written] {set name}]]
  if {[llength $names] != 1} {
    puts "ERROR the port budgets of $clock count from [llength $names] reference registers"
    exit 1
  }
  set name [lindex $names 0]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "ERROR no rising arrival of $clock at $name"
    exit 1
  }
  dict set arrival $clock early $early
  dict set arrival $clock late $late
  puts $result [format "reference\t%s\t%s\t%.6f\t%.6f" $clock $name [expr {$early / 1000.0}] [expr {$late / 1000.0}]]
  puts [format "reference register of %s: %.1f ps early, %.1f ps late, %s" $clock $early $late $name]
}

# worst slack at each port, the clock arrival that its budget counted from on that path, the slack that the credit
# in it gives, in ns, and the far end of that path: its endpoint for an input, its startpoint for an output
# an input budget counts from the reference register's late arrival for setup and its early one for hold. An output
# budget counts from the early arrival for setup and the late one for hold, and takes the credit for the clock path
# that the reference register shares with the launching flop, which a timing model cannot hold.
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {delay check side} {max setup late min hold early} {
    set worst ""
    foreach end [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay -group_path_count 1 \
                   -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    if {$worst eq ""} {
      continue
    }
    if {$input} {
      set clock [get_name [$worst_end startpoint_clock]]
      set origin [dict get $arrival $clock $side]
      set credit 0
    } else {
      set crpr [sta::time_sta_ui [$worst_end check_crpr]]
      set origin [expr {[sta::time_sta_ui [$worst_end target_clk_delay]] + $crpr}]
      set credit [expr {$check eq "setup" ? $crpr : -$crpr}]
    }
    set far [get_full_name [get_property $worst_end [expr {$input ? "endpoint" : "startpoint"}]]]
    puts $result [format "slack\t%s\t%s\t%.6f\t%.6f\t%.6f\t%s" $name $check [expr {$worst / 1000.0}] \
                    [expr {$origin / 1000.0}] [expr {$credit / 1000.0}] $far]
    incr timed
  }
}
close $result
puts "port checks timed: $timed"
