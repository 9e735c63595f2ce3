# clock gates cloned at the leaves: each gate with more than CLOCK_GATE_FANOUT flops is split into copies that share
# its clock, enable and test enable. The flops are grouped by tiles of CLOCK_GATE_TILE um that every gate shares, and
# within a tile by halving the group's box across its longer side until each holds at most the limit, so that the
# copies of consecutive stages do not fall on either side of a cut of each gate's own. Each copy starts at its group's
# center.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_limit $::env(CLOCK_GATE_FANOUT)
set tile [expr {round($::env(CLOCK_GATE_TILE) * $dbu)}]
set tile_x [[$block getCoreArea] xMin]
set tile_y [[$block getCoreArea] yMin]

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]

  # halves in whole multiples of the limit where possible, so that few groups come out short
  set groups [expr {int(ceil(double([llength $sinks]) / $limit))}]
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
  if {[llength $sinks] <= $gate_limit} {
    continue
  }

  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set master [$gate getMaster]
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
detailed_placement
