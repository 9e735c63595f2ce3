# Delay line at the root of scan_en, sourced by cts_repair.tcl on the built tree.
#
# In shift mode scan_en is timed against the mean clock arrival of both clocks, with a minimum input delay of 0, at the
# SE pin of every scan flop and the test enable of every clock gate. The APB clock's tree is short (its registers see
# the clock about 80 ps after the pin at SS) while the core clock's reaches its flops 300 to 380 ps after the pin, so a
# scan_en edge counted from the APB clock's arrival reaches the core flops before their own clock edge unless its tree
# delays it by about the difference. Every SE pin needs about the same extra delay, so it goes in once, as a chain of
# buffers between the port buffer and the tree that repair built, and not as hold buffers at each of the 28,000 pins.
#
# The shift constraints' minimum input delays are set here on scan_en, whose case analysis the flow has taken off, so
# that the chain is sized on the paths that sign-off times, and so that later repair keeps them in view. Function
# holds scan_en at 0 and gives it no maximum delay, so its setup is timed in shift mode alone.

set scan_port [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_port
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay $scan_port

# worst hold slack from scan_en over both corners, in ps
proc scan_enable_slack {} {
  set worst ""
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_checks -from [get_ports scan_en] -path_delay min -scene $scene \
      -format end -digits 3]
    set found 0
    foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
      incr found
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {!$found} {
      utl::error FLW 7101 "scan_en: no hold path from the port at [$scene name]"
    }
  }
  return $worst
}

# the port buffer that repair put at the pin drives the tree
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  utl::error FLW 7102 "scan_en: the port net has [llength $port_loads] loads, expected its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]

# the net that the port buffer drives: the tree at first, then the head of the chain
proc port_buffer_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 7104 "scan_en: the port buffer [$buffer getName] drives no net"
}
lassign [iterm_center [lindex $port_loads 0]] port_x port_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]

set margin $::env(SCAN_ENABLE_HOLD_MARGIN)
set limit $::env(SCAN_ENABLE_CHAIN_LIMIT)
set slack [scan_enable_slack]
utl::report [format "scan_en: worst hold slack %.1f ps before the chain, margin %s ps" $slack $margin]

# Each round adds the buffers that the gain of the last round says are missing, at least one, and is then placed and
# timed again. A buffer goes in on the port buffer's output net, between the port buffer and its loads, so the first
# one, the stronger cell, drives the tree and each later one goes in front of the chain.
set chain {}
set gain ""
while {$slack < $margin} {
  if {[llength $chain] >= $limit} {
    utl::error FLW 7103 "scan_en: $limit buffers leave the hold slack at $slack ps, below $margin ps"
  }
  if {$gain eq "" || $gain <= 0} {
    set count 1
  } else {
    set count [expr {max(1, int(ceil(($margin - $slack) / $gain)))}]
  }
  set count [expr {min($count, $limit - [llength $chain])}]
  for {set n 0} {$n < $count} {incr n} {
    set cell [expr {[llength $chain] == 0 ? $::env(SCAN_ENABLE_DRIVE_CELL) : $::env(SCAN_ENABLE_DELAY_CELL)}]
    lappend chain [insert_buffer -net [[port_buffer_net $port_buffer] getName] -buffer_cell $cell \
      -buffer_name scan_en_delay -net_name scan_en_delay -location $location]
  }
  detailed_placement
  estimate_parasitics -placement
  set previous $slack
  set slack [scan_enable_slack]
  set gain [expr {($slack - $previous) / $count}]
  utl::report [format "scan_en: %d buffers in the chain, worst hold slack %.1f ps, %.1f ps a buffer" \
    [llength $chain] $slack $gain]
}
if {[llength $chain]} {
  set_dont_touch $chain
}
utl::report [format "scan_en: chain of %d buffers, worst hold slack %.1f ps" [llength $chain] $slack]
