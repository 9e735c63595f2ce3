source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# cells and nets by name, and the net on a pin
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "ECO: no instance $name in the database."
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 802 "ECO: $name/$pin has no net."
  }
  return [$net getName]
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 803 "ECO: no port $name."
  }
  return [[$bterm getNet] getName]
}

# the port's tie cell goes, and the port keeps its net
proc eco_remove_tie {name port} {
  set tie [eco_inst $name]
  if {![string match TIE* [[$tie getMaster] getName]] || [eco_pin_net $name L] ne [eco_port_net $port]} {
    utl::error FLW 804 "ECO: $name is not the tie cell of $port."
  }
  odb::dbInst_destroy $tie
  lappend ::eco_removed $name
}

# the cone's output reaches the port through a port buffer, as its neighbors do
proc eco_port_buffer {port driver master} {
  set net "${::eco_prefix}port_[regsub -all {[][]} $port _]"
  set buffer "${::eco_prefix}output_[regsub -all {[][]} $port _]"
  make_net $net
  connect_pin $net $driver
  make_instance $buffer $master
  connect_pin $net $buffer/A
  lappend ::eco_port_buffers [list $buffer $port]
}

# the router follows every edit from here on
source [file join [file dirname [info script]] .. flow groute.tcl]
global_route -start_incremental

# a new flop keeps its register's name as the database writes it, with the brackets escaped, which the netlist
# commands would take off
proc eco_flop {name master} {
  set block [ord::get_db_block]
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

proc eco_flop_pin {name pin net} {
  [[eco_inst $name] findITerm $pin] connect [[ord::get_db_block] findNet $net]
}

set eco_prefix eco_
set eco_removed {}
set eco_port_buffers {}
set changed_nets {}

# the patched copy's logic
source $::env(ECO_CONE)
foreach entry $eco_port_buffers {
  lassign $entry buffer port
  [[eco_inst $buffer] findITerm Y] connect [[$block findBTerm $port] getNet]
  lappend changed_nets [[$block findBTerm $port] getNet]
}

# anchors: a new flop shares the clock net, the scan enable and the chain of bit 105 of its own register, the
# record's neighbor bit, so that its clock comes from that register's own gate copy or leaf net
set anchors [dict create]
foreach name $eco_registers {
  if {![regsub {\\\[106\\\](\$_[A-Z_]+)$} $name {\\[105\\]\1} anchor]} {
    utl::error FLW 805 "ECO: $name is not bit 106 of a record."
  }
  dict set anchors $name [eco_inst $anchor]
}

foreach name $eco_registers {
  set flop [eco_inst $name]
  set anchor [dict get $anchors $name]
  [$flop findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
}

# a gated new flop counts against its gate copy's limit of CLOCK_GATE_FANOUT flops
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      incr count [clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

foreach name $eco_registers {
  set driver [net_driver [[[eco_inst $name] findITerm CLK] getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    set sinks [clock_sinks [[$driver findITerm GCLK] getNet]]
    utl::report "ECO: $name takes its clock from [$driver getName], which now clocks $sinks flops"
    if {$sinks > $::env(CLOCK_GATE_FANOUT)} {
      utl::error FLW 811 "ECO: [$driver getName] would clock $sinks flops."
    }
  } else {
    utl::report "ECO: $name takes its clock from the free-running tree"
  }
}

# scan: each new flop follows its anchor in the anchor's chain. It takes the scan input net of the anchor's
# successor, which may hold a buffer, and the successor takes the new flop's output.
proc scan_successor {anchor} {
  set net [[$anchor findITerm QN] getNet]
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $iterm $net]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    utl::error FLW 806 "ECO: [$anchor getName] has [llength $found] scan successors."
  }
  return [lindex $found 0]
}

foreach name $eco_registers {
  set flop [eco_inst $name]
  lassign [scan_successor [dict get $anchors $name]] kind object net
  [$flop findITerm SI] connect $net
  lappend changed_nets $net
  set output [[$flop findITerm QN] getNet]
  if {$kind eq "flop"} {
    $object disconnect
    $object connect $output
  } else {
    utl::error FLW 807 "ECO: [$flop getName] would end a chain."
  }
}

# the chains as they now run, from each scan input through flops and buffers to its scan output
proc scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
          }
        }
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [$iterm getInst]
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $loads] != 1} {
      utl::error FLW 809 "ECO: chain $chain has [llength $loads] scan loads after [llength $flops] flops."
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      return $flops
    }
    if {[string match scan_out* $load]} {
      utl::error FLW 810 "ECO: chain $chain ends at $load."
    }
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %-40s %s" chain domain flops first last]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [scan_chain $block $chain]
  puts $report [format "%-6d %-8s %6d %-40s %s" $chain [expr {$chain == 15 ? "apb_clk" : "clk"}] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# placement: new flops beside their anchors, gates at the mean place of what they join, every start cell held
set new_insts {}
foreach name [concat $eco_registers $eco_cells [lmap entry $eco_port_buffers {lindex $entry 0}]] {
  lappend new_insts [eco_inst $name]
}
foreach name $eco_registers {
  lassign [[dict get $anchors $name] getLocation] x y
  [eco_inst $name] setLocation $x $y
}

foreach entry $eco_port_buffers {
  lassign $entry buffer port
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inward [expr {[$box xMin] - 2000}]
  [eco_inst $buffer] setLocation $inward [$box yMin]
}

set placed [dict create]
foreach inst $new_insts {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0} {
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $eco_cells {
    set inst [eco_inst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $peer] >= 0 && ![dict exists $placed [$peer getName]]} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set placed $name 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 808 "ECO: [$inst getName] joins nothing placed."
  }
  $inst setPlacementStatus PLACED
}

# room: the fill cells around each new cell come out, every start cell is held, and only the new cells are legalized
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set tile [expr {2 * $dbu}]
set reach 3
set tiles [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      dict set tiles "[expr {$x / $tile + $dx}],[expr {$y / $tile + $dy}]" 1
    }
  }
}
set fill_removed 0
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {[dict exists $tiles "[expr {$x / $tile}],[expr {$y / $tile}]"]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set held [lrange $held 1 end]
utl::report "ECO: [llength $eco_registers] flops, [llength $eco_cells] gates and [llength $eco_port_buffers] port\
  buffers added, [llength $eco_removed] cells removed, $fill_removed fill cells taken out, [llength $held] cells held"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing: every net on a new cell, and each net that lost or changed a pin, is routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
set rerouted [dict create]
foreach net $changed_nets {
  if {[dict exists $rerouted [$net getName]]} {
    continue
  }
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
