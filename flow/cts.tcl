# the tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the flops. Each
# macro sits behind its own clock gate, so that gate's clock input comes off the tree here, and the gate goes back
# onto the register tree once it is built.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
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
