# the tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the flops. Each
# macro sits behind its own clock gate, so that gate's clock input comes off the tree here, and the gate goes back
# onto the register tree once it is built.
set block [ord::get_db_block]

# the clock port drives a single buffer beside it, so that the chip's driver sees one input and not the wire to the
# tree's root, and the tree starts from a cell of the block. The port delay chain goes between the two later.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_PORT_CELL) \
  -buffer_name clk_port -net_name clk_port -location [list \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]]
detailed_placement
$port_buffer setPlacementStatus FIRM
set_dont_touch $port_buffer

set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # a spare gate leaves its output open
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [$gated getITerms]
  set macros 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  if {$macros == 0 || $macros != [llength $loads] - 1} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  lappend ::macro_gates [list [$inst getName] [[$clock_input getNet] getName]]
  $clock_input disconnect
}
utl::report "Clock tree: [llength $::macro_gates] SRAM clock gates held off the tree"

if {[info exists ::env(CLOCK_GATE_FANOUT)]} {
  source [file join [file dirname [info script]] gate_clone.tcl]
}
