set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# particle input on the west edge, between the lane rows
set row_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set west_low [expr {$::env(CORE_MARGIN) + $row_height + 4}]
set west_high [expr {$die_height - $::env(CORE_MARGIN) - $row_height - 4}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [port_names $block part_*]

# force output at the east center
set east_low [expr {0.25 * $die_height}]
set east_high [expr {0.75 * $die_height}]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names [port_names $block force_*]

# clocks and resets at the north center, APB and scan along the rest of the north edge
set center [expr {$die_width / 2}]
set clock_pins [concat [port_names $block clk] [port_names $block apb_clk] [port_names $block rst_n] \
  [port_names $block apb_rst_n]]
set_io_pin_constraint -region top:[expr {$center - 8}]-[expr {$center + 8}] -pin_names $clock_pins
set north_pins {}
foreach name [concat [port_names $block apb_*] [port_names $block scan_*]] {
  if {$name ni $clock_pins} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north_pins
