# sourced after the floorplan, where it swaps the flops, and after the first global placement, where it also
# stitches the chains by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# LVT scan flops in place of the plain ones
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# the new flops drop out of the exceptions that named the old ones, so the constraints are read again.
if {$swapped > 0} {
  utl::report "Scan: $swapped flops swapped for SDFH"
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr others
  }
}
if {$others > 0} {
  utl::warn FLW 711 "Scan: $others sequential cells have no scan twin and stay off the chains."
}
if {[llength $flops] == 0 || ![[lindex $flops 0] isPlaced]
    || [[[lindex $flops 0] findITerm SI] getNet] ne "NULL"} {
  return
}

# spare cells, whose flops take their places on the chains like every other flop
source [file join [file dirname [info script]] spares.tcl]
lappend flops {*}$::spare_flops

# clock domain of each flop, traced through buffers, inverters and clock gates to a port
proc clock_port {net} {
  set steps 0
  while {$net ne "NULL" && [incr steps] < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops and ports behind a data pin, through up to three levels of logic
proc fanin_sources {iterm} {
  set sources {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sources [list port [$bterm getName]]
      }
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set driver [$term getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          lappend sources [list flop $driver]
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sources
}

set domain [dict create]
foreach flop $flops {
  dict set domain $flop [clock_port [[$flop findITerm CLK] getNet]]
}
set unclocked [llength [lsearch -all -exact [dict values $domain] ""]]
if {$unclocked > 0} {
  utl::warn FLW 712 "Scan: $unclocked flops trace to no clock port and join the core chains."
}

# A synchronizer's first stage samples another domain or an asynchronous port. It goes on the chain right
# before the flop that it feeds, so that its output reaches nothing else.
set first_stage [dict create]
set sources [dict create]
foreach flop $flops {
  dict set sources $flop [fanin_sources [$flop findITerm D]]
  foreach source [dict get $sources $flop] {
    lassign $source kind from
    if {($kind eq "port" && $from in $::env(SCAN_ASYNC_PORTS))
        || ($kind eq "flop" && [dict get $domain $from] ne [dict get $domain $flop])} {
      dict set first_stage $flop 1
    }
  }
}
set follower [dict create]
set leading [dict create]
foreach flop $flops {
  foreach source [dict get $sources $flop] {
    lassign $source kind from
    if {$kind eq "flop" && [dict exists $first_stage $from] && ![dict exists $leading $from]
        && ![dict exists $first_stage $flop] && ![dict exists $follower $flop]
        && [dict get $domain $from] eq [dict get $domain $flop]} {
      dict set follower $flop $from
      dict set leading $from $flop
    }
  }
}

# chain 15 takes the APB domain; chains 0 to 14 split the core domain into strips of equal count from west
# to east. Each strip runs south on its west half and back north on its east half, since both scan pins
# sit on the north edge. A second stage stands for its synchronizer pair.
proc strip_order {units} {
  set by_x [lsort -real -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -index 1 [lrange $by_x $half end]]
  return [lmap unit [concat $down $up] {lindex $unit 2}]
}

set core_units {}
set apb_units {}
set core_count 0
foreach flop $flops {
  if {[dict exists $leading $flop]} {
    continue
  }
  set box [$flop getBBox]
  set unit [list [$box xMin] [$box yMin] $flop]
  if {[dict get $domain $flop] eq "apb_clk"} {
    lappend apb_units $unit
  } else {
    lappend core_units $unit
    incr core_count [expr {[dict exists $follower $flop] ? 2 : 1}]
  }
}

set core_chains 15
set chains {}
set strip {}
set filled 0
foreach unit [lsort -real -index 0 $core_units] {
  lappend strip $unit
  incr filled [expr {[dict exists $follower [lindex $unit 2]] ? 2 : 1}]
  if {[llength $chains] < $core_chains - 1
      && $filled >= round(double($core_count) * ([llength $chains] + 1) / $core_chains)} {
    lappend chains $strip
    set strip {}
  }
}
lappend chains $strip $apb_units

# stitch: scan_in[N] to the first flop, each QN to the next SI, the last QN to scan_out[N]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %-40s %s" chain domain flops first last]
set chain 0
foreach strip $chains {
  set order {}
  foreach flop [strip_order $strip] {
    if {[dict exists $follower $flop]} {
      lappend order [dict get $follower $flop]
    }
    lappend order $flop
  }

  # no chain ends on a flop that samples another domain
  set last [expr {[llength $order] - 1}]
  if {[dict exists $first_stage [lindex $order $last]]} {
    while {$last > 0 && ([dict exists $first_stage [lindex $order $last]]
                         || [dict exists $follower [lindex $order $last]])} {
      incr last -1
    }
    lappend order [lindex $order $last]
    set order [lreplace $order $last $last]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # the scan output drops its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  set kind [expr {$chain == $core_chains ? "apb_clk" : "clk"}]
  puts $report [format "%-6d %-8s %6d %-40s %s" $chain $kind [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
utl::report "Scan: [llength $chains] chains stitched, [llength $flops] flops,\
  [dict size $first_stage] of them sampling another domain, see scan_chains.rpt"
