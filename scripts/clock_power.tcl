# power of the clock network of a final layout at TT, from the timer's default activity: the clock nets toggle at
# their clock's rate and data nets at 0.1 of it, so the figure compares layouts and is not the workload's power
foreach name {DB_FILE SPEF_FILE TYPICAL_LIBS SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

with_output_to_variable text {report_power -digits 4}
puts $text
if {![regexp -line {^Clock\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $text -> internal switching leakage total]} {
  puts "FAIL no clock row in the power report"
  exit 1
}
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clk_delay|clk_tile|macro_clock|macro_tap|macro_delay)} [$inst getName]]
      || [string match ICG* [[$inst getMaster] getName]]} {
    incr clock_cells
  }
}
puts [format "clock network: %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %d buffers and gates" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $clock_cells]
