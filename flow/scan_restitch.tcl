# scan chains stitched again on the built tree: each chain keeps its flops, and so its length, but takes them leaf
# net by leaf net, so that a shift path mostly joins two flops on one clock net and needs no hold buffer. Between two
# leaf nets, the timing's derates weigh only the clock path below the last cell that both share, so the leaf nets
# follow the tree: those under one parent stand together, and among them the latest at FF comes first, so that a
# link is captured no later than it is launched. A synchronizer's first stage stays right before the flop that it
# feeds, and the last flop of each chain stays where it was.
set block [ord::get_db_block]

# scan loads of a net, through buffers and inverters, which the repair may have put on a shared output
proc scan_loads {net} {
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend loads [list port $bterm {} $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst $iterm $inverted]
        } elseif {[string match BUF* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc scan_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 741 "Scan: chain $chain has [llength $loads] scan loads after [llength $flops] flops."
    }
    lassign [lindex $loads 0] kind object iterm inverted
    if {$inverted} {
      utl::error FLW 746 "Scan: chain $chain runs through an odd number of inverters after [llength $flops] flops."
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 742 "Scan: chain $chain ends at [$object getName]."
      }
      return [list $head $flops]
    }
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      utl::error FLW 743 "Scan: chain $chain breaks after [llength $flops] flops."
    }
  }
}

# buffers and inverters that drove only scan inputs are left without loads
proc remove_unloaded_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# the cells that drive a clock net's driver, from the root down, as one name
proc tree_parent {net} {
  set path {}
  set first 1
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {!$first} {
      set path [linsert $path 0 [$driver getName]]
    }
    set first 0
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [join $path /]
}

set crossings_before 0
set crossings_after 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %-40s %s" chain domain flops first last]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [scan_trace $block $chain] head flops

  # units: a synchronizer's first stage with its follower, or one flop
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[regexp {^(.*)first_stage} [$flop getName] -> prefix] && $index + 1 < [llength $flops]} {
      set follower [lindex $flops [expr {$index + 1}]]
      if {![string match "$prefix*" [$follower getName]]} {
        utl::error FLW 744 "Scan: [$flop getName] is followed by [$follower getName] on chain $chain."
      }
      lappend units [list $index $flop $follower]
      incr index
    } else {
      lappend units [list $index $flop]
    }
  }
  set last_unit [lindex $units end]
  set units [lrange $units 0 end-1]

  # leaf nets by their parent's place in the tree, and under one parent from the latest arrival to the earliest
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 1] findITerm CLK] getNet] $unit
  }
  set ranked {}
  dict for {net members} $groups {
    set arrival 0.0
    if {$chain != 15} {
      set arrival [clock_arrival [get_pins "[[lindex $members 0 1] getName]/CLK"] fast]
      if {$arrival eq ""} {
        utl::error FLW 747 "Scan: no clock arrival at [[lindex $members 0 1] getName] on chain $chain."
      }
    }
    lappend ranked [list [tree_parent $net] $arrival $members]
  }
  set order {}
  foreach entry [lsort -index 0 [lsort -real -decreasing -index 1 $ranked]] {
    foreach unit [lindex $entry 2] {
      lappend order {*}[lrange $unit 1 end]
    }
  }
  lappend order {*}[lrange $last_unit 1 end]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 745 "Scan: chain $chain lost flops in its new order."
  }

  # count the links between leaf nets before and after
  foreach list [list $flops $order] counter {crossings_before crossings_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # stitch: the first flop takes the old head net, each later one its predecessor's output
  set net $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set kind [expr {$chain == 15 ? "apb_clk" : "clk"}]
  puts $report [format "%-6d %-8s %6d %-40s %s" $chain $kind [llength $order] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
close $report
set removed [remove_unloaded_buffers $block]
utl::report "Scan: chains stitched by clock leaf net, $crossings_before links between leaf nets before and\
  $crossings_after after, $removed buffers and inverters removed"
