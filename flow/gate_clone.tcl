# clock gates cloned at the leaves: each gate with more than CLOCK_GATE_FANOUT flops is split into copies that share
# its clock, enable and test enable. The flops are grouped by tiles of CLOCK_GATE_TILE um that every gate shares, and
# within a tile by halving the group's box across its longer side until each holds at most the limit, so that the
# copies of consecutive stages do not fall on either side of a cut of each gate's own. Each copy starts at its group's
# center.
# With CLOCK_GATE_COPY_CELL, each copy is that cell, and with CLOCK_GATE_COPY_TREE = 0 the tree builder leaves the
# copies' nets alone, so that each copy drives its flops itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_limit $::env(CLOCK_GATE_FANOUT)
set tile [expr {round($::env(CLOCK_GATE_TILE) * $dbu)}]
# with CLOCK_GATE_SPAN, a group whose box is wider and higher together than that many um is halved as well
set ::span_limit [expr {[info exists ::env(CLOCK_GATE_SPAN)] ? round($::env(CLOCK_GATE_SPAN) * $dbu) : 1e18}]
set tile_x [[$block getCoreArea] xMin]
set tile_y [[$block getCoreArea] yMin]

proc split_sinks {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $::span_limit)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]

  # halves in whole multiples of the limit where possible, so that few groups come out short
  set groups [expr {max(2, int(ceil(double([llength $sinks]) / $limit)))}]
  set first [expr {int(ceil($groups / 2.0)) * int(ceil(double([llength $sinks]) / $groups))}]
  if {$first >= [llength $sinks]} {
    set first [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_sinks [lrange $sorted $first end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copy_cell [expr {[info exists ::env(CLOCK_GATE_COPY_CELL)] ? $::env(CLOCK_GATE_COPY_CELL) : ""}]
set copy_tree [expr {![info exists ::env(CLOCK_GATE_COPY_TREE)] || $::env(CLOCK_GATE_COPY_TREE)}]
set copy_nets {}
set cloned 0
set tile_copies [dict create]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sinks {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  # without trees below the copies, every gate of flops is split, so that no copy drives flops spread wider than a tile
  if {[llength $sinks] == 0 || ([llength $sinks] <= $gate_limit && $copy_tree)} {
    continue
  }

  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set master [expr {$copy_cell ne "" ? [[ord::get_db] findMaster $copy_cell] : [$gate getMaster]}]
  # tiles common to every gate, so that the copies of consecutive stages come out side by side
  set tiles [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend tiles [list [expr {($x - $tile_x) / $tile}] [expr {($y - $tile_y) / $tile}]] $sink
  }
  set tile_groups {}
  dict for {key members} $tiles {
    foreach group [split_sinks $members $gate_limit] {
      lappend tile_groups [list $key $group]
    }
  }
  set number 0
  foreach entry $tile_groups {
    lassign $entry key group
    set name "[$gate getName]_leaf$number"
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "[$gated_net getName]_leaf$number"]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    [$copy findITerm GCLK] connect $net
    lappend copy_nets [$net getName]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict lappend tile_copies $key [list $copy [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    incr number
  }

  # the original gate now drives nothing
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
  incr cloned
  incr copies $number
}
dict for {key members} $tile_copies {
  foreach member $members {
    lassign $member copy x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
utl::report "Clock gates: $cloned split into $copies leaf copies of at most $gate_limit flops in [dict size $tile_copies] tiles"
# without trees below the copies, each copy drives its flops itself, and every gate of flops is split. Trees are built
# first on the nets of any gate that was still not split, so that the tree on the clock ports' nets, built after them
# alone, counts the time behind each gate when it balances its sinks.
if {!$copy_tree} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"
        || [[$inst findITerm CLK] getNet] eq "NULL" || [[[$inst findITerm GCLK] getNet] getName] in $copy_nets} {
      continue
    }
    lappend kept [[[$inst findITerm GCLK] getNet] getName]
  }
  set roots {}
  foreach port {clk apb_clk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_port* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    lappend roots [$net getName]
  }
  if {[llength $kept] > 0} {
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $kept
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
  utl::report "Clock gates: trees built on the nets of [llength $kept] gates that were not split; the tree on $roots follows"
}
detailed_placement
