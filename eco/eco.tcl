source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "ECO: no instance $name in the database."
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 802 "ECO: no net $name in the database."
  }
  return $net
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# a spare input leaves its group's tie for the new net
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![regexp {^spare_c\d+_r\d+_[a-z]_(high|low_\d+)$} [$old getName]]} {
    utl::error FLW 803 "ECO: [$inst getName]/$pin is not on its group's tie."
  }
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
  eco_touch $old
  eco_touch $net
}

# a spare gate: every input from its tie to a tapped or new net, its open output to a new net
proc eco_gate {name pins output} {
  set inst [eco_inst $name]
  set out [$inst findITerm Y]
  if {[$out getNet] ne "NULL"} {
    utl::error FLW 804 "ECO: $name drives [[$out getNet] getName] already."
  }
  set net [[ord::get_db_block] findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $output]
  }
  $inst setDoNotTouch 0
  $out connect $net
  $inst setDoNotTouch 1
  eco_touch $net
  foreach {pin signal} $pins {
    set input [[ord::get_db_block] findNet $signal]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create [ord::get_db_block] $signal]
    }
    eco_connect $inst $pin $input
  }
  lappend ::eco_used $name
}

# a spare flop keeps its clock, scan input and scan output: its data input leaves the tie
proc eco_flop {name data} {
  set inst [eco_inst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 805 "ECO: $name is not a spare flop."
  }
  eco_connect $inst D [eco_net $data]
  lappend ::eco_used $name
}

# a register's data input moves to the new gate, which takes its old net
proc eco_rewire {name pin signal} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $signal]
  eco_touch $old
  eco_touch [eco_net $signal]
}

set eco_touched [dict create]
set eco_used {}
source $::env(ECO_CELLS)
utl::report "ECO: [llength $eco_used] spare cells used, [dict size $eco_touched] nets touched"

set report [open $::env(REPORTS_DIR)/eco_nets.rpt w]
dict for {name net} $eco_touched {
  puts $report [format "%-40s %-6s %d" $name [$net getSigType] [llength [$net getITerms]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report

# every other routed net is held: its wire is detached and stands in as special wiring while the touched nets are
# routed, since the router otherwise moves neighbours and clock trunks as well
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
utl::report "ECO: [llength $held] nets held"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# the held nets take their own wires back
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antenna.rpt
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
