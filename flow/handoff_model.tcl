# one corner a session: with several corners loaded, a fast view takes the slow corner's clock-to-output
read_db $::env(DB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] rc.tcl]

# extraction
# the kit's rules hold one model, so the SS and FF parasitics are the same. Nets that the router left shorted at the
# register files' pins are kept and priced as drawn, as in the flow's own extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints on the built tree
# the port budgets are measured when the constraints are read, so the parasitics come first, and they are read once
# more after the constraints' loads.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach clock {clk apb_clk} {
  puts "mean clock arrival $clock [format %.1f [mean_clock_arrival $clock]] ps"
}

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name pfe $::env(LIB_FILE)

# reset figures
# each reset is bounded without clock latency, so its arc is the wire from the pin to the first stage of its
# synchronizer plus that flop's setup. The pin transitions are set only after the model is written.
set figures [open $::env(FIGURES_FILE) w]
foreach port $::env(RESET_PORTS) {
  foreach slew {0 5 10 20 40 80 160 320} {
    set_input_transition $slew [get_ports $port]
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
      if {$end eq "" || ![$end is_path_delay]} {
        puts "ERROR no bounded path from $port"
        exit 1
      }
      set points [get_property $end points]
      set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set value [expr {$wire + [sta::time_sta_ui [$end margin]]}]
      puts $figures [format "reset\t%s\t%s\t%s\t%g\t%.3f" $port [get_name [$end target_clk]] $edge $slew $value]
    }
  }
  set_input_transition 0 [get_ports $port]
}

# output arrivals from a sharp clock edge, with the constraints' derates and without
proc output_arrivals {} {
  set found {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    foreach {delay side} {max late min early} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if {$end ne ""} {
          dict set found [list [get_full_name $port] $side $edge] [get_property [lindex [get_property $end points] end] arrival]
        }
      }
    }
  }
  return $found
}
set derated [output_arrivals]
unset_timing_derate
set plain [output_arrivals]
dict for {key arrival} $derated {
  if {[dict exists $plain $key]} {
    puts $figures [format "output\t%s\t%.3f\t%.3f" [join $key \t] $arrival [dict get $plain $key]]
  }
}
close $figures
puts "arc figures: [llength $::env(RESET_PORTS)] resets, [dict size $derated] output arrivals"
