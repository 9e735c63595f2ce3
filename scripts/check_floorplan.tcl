foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# settings from the flow's configuration
set settings [dict create]
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# utilization of the first floorplan, from the synthesized netlist
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(SYNTH_NETLIST)]
set synth_area 0.0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell] && [dict exists $master_area $cell]} {
    set synth_area [expr {$synth_area + [dict get $master_area $cell]}]
  }
}
close $netlist
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    set placed_area [expr {$placed_area + [dict get $master_area [[$inst getMaster] getName]]}]
  }
}
set target [dict get $settings CORE_UTILIZATION]
set utilization [expr {100.0 * $synth_area / $core_area}]
judge utilization [expr {abs($utilization - $target) <= 1.0}] [format \
  "synthesized cells and macros %.0f um2 over a core of %.1f x %.1f um: %.1f%% (target %s%%), %.1f%% placed" \
  $synth_area $core_width $core_height $utilization $target [expr {100.0 * $placed_area / $core_area}]]
judge outline [expr {abs($core_width / $core_height - 2.0) <= 0.04}] \
  [format "core %.1f x %.1f um, %.3f to 1, long side east-west" $core_width $core_height \
  [expr {$core_width / $core_height}]]

# macros by role
set separator {[./]}
set lane_order {
  u_lane u_nbr0 fakeram_256x64 MY
  u_lane u_nbr1 fakeram_256x64 R0
  u_lane u_species fakeram7_64x256 R0
  u_lane u_func fakeram7_64x256 R0
  u_nacc u_rfx fakeregfile_128x64 R0
  u_nacc u_rfy fakeregfile_128x64 R0
  u_nacc u_rfz fakeregfile_128x64 R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc role_macro {pattern master} {
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  return NULL
}

set wrong_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong_orient "[$inst getName] [$inst getOrient]"
  }
}
judge macro_orientation [expr {[llength $wrong_orient] == 0}] \
  [expr {[llength $wrong_orient] ? [join $wrong_orient ", "] : "[llength $macros] macros, all R0 or MY"}]

# each lane row: data-flow order west to east, flush with its long edge, pins into channels of 10 um or more
set problems {}
set found 0
foreach lane {0 1} {
  set previous_east $core_x0
  set previous ""
  foreach {unit wrapper master orient} $lane_order {
    set inst [role_macro "^g_lane\\\[$lane\\\]${separator}${unit}${separator}${wrapper}${separator}u_macro$" $master]
    if {$inst eq "NULL"} {
      lappend problems "lane $lane $wrapper missing"
      continue
    }
    incr found
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend problems "lane $lane $wrapper is [$inst getOrient], wants $orient"
    }
    if {$lane == 0 && abs([um [$box yMin]] - $core_y0) > 0.01} {
      lappend problems "lane 0 $wrapper is off the south edge"
    }
    if {$lane == 1 && abs([um [$box yMax]] - $core_y1) > 0.01} {
      lappend problems "lane 1 $wrapper is off the north edge"
    }
    set west_gap [expr {[um [$box xMin]] - $previous_east}]
    if {$west_gap < 0} {
      lappend problems "lane $lane $wrapper lies west of $previous"
    } elseif {$orient eq "R0" && $west_gap < 10.0} {
      lappend problems [format "lane %d %s has a %.1f um channel" $lane $wrapper $west_gap]
    }
    set previous_east [um [$box xMax]]
    set previous $wrapper
  }
}
judge macro_order [expr {[llength $problems] == 0 && $found == 14}] \
  [expr {[llength $problems] ? [join $problems ", "] :
  "lane 0 south, lane 1 north, nbr0 nbr1 species func rfx rfy rfz"}]

set problems {}
set south_top $core_y0
set north_bottom $core_y1
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box yMin]] - $core_y0 < 0.01} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
  if {$core_y1 - [um [$box yMax]] < 0.01} {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
}
foreach home {u_home0 u_home1} {
  set inst [role_macro "^u_loader${separator}${home}${separator}u_macro$" fakeram7_128x64]
  if {$inst eq "NULL"} {
    lappend problems "$home missing"
    continue
  }
  set box [$inst getBBox]
  if {[um [$box xMin]] - $core_x0 < 10.0 || [um [$box xMin]] - $core_x0 > 0.25 * $core_width} {
    lappend problems "$home is not at the west edge behind a channel"
  }
  if {[um [$box yMin]] < $south_top || [um [$box yMax]] > $north_bottom} {
    lappend problems "$home is not between the rows"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend problems "$home is [$inst getOrient]"
  }
}
judge home_buffers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "west edge, between the rows, pins west"}]

# halos, blockages in front of pin edges, and no cell inside a keep-out
set problems {}
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 1.0 || [um [$halo yMin]] < 1.0
      || [um [$halo xMax]] < 1.0 || [um [$halo yMax]] < 1.0} {
    lappend problems "[$inst getName] has no halo of 1 um"
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  lappend problems "$intruders cells inside macro keep-outs"
}
set pin_edge_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$macro_box xMax] : [$macro_box xMin]}]
    if {[$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]
        && abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) < 5 * $::dbu} {
      incr pin_edge_blockages
    }
  }
}
judge keepouts [expr {[llength $problems] == 0 && $pin_edge_blockages >= [llength $macros]}] \
  [expr {[llength $problems] ? [join $problems ", "] : \
  "[llength $macros] macro halos, no cell inside, $pin_edge_blockages blockages at pin edges"}]

# pins by edge, on the platform's pin layers
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          lappend problems "$name has a pin on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[regexp {^(clk|apb_clk|rst_n|apb_rst_n)$} $name]} {
    set edge top
  } elseif {[string match part_* $name]} {
    set edge left
  } elseif {[string match force_* $name]} {
    set edge right
  } elseif {[regexp {^(apb_|scan_)} $name]} {
    set edge top
  } else {
    lappend problems "$name has no edge"
    continue
  }
  set actual [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
    [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : "inside"}]
  if {$actual ne $edge} {
    lappend problems "$name on $actual"
  }
  if {$edge eq "top" && [regexp {^(clk|apb_clk|rst_n|apb_rst_n)$} $name]
      && abs(([$box xMin] + [$box xMax]) / 2 - $die_center) > 10 * $dbu} {
    lappend problems "$name off the center"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ne [expr {$edge eq "top" ? "M5" : "M4"}]} {
    lappend problems "$name on $layer"
  }
  incr counted
}
judge pin_sides [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] :
  "$counted signal pins: part_* west, force_* east, apb_* scan_* north, clocks and resets north center, supply on M9"}]

# signals from M1 to M7
set problems {}
set layer_number [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
set top [dict get $settings MAX_ROUTING_LAYER]
set bottom [dict get $settings MIN_ROUTING_LAYER]
if {$top ne "M7" || [dict get $layer_number $bottom] < 1 || [dict get $layer_number $bottom] > 7} {
  lappend problems "flow routes signals on $bottom to $top"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend problems "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
judge routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "signals on $bottom to $top, no signal pin above M7"}]

# scan chains, traced from each scan_in through buffers to scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the port behind a clock or enable pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [single_input $inst]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc domain_of {flop} {
  global domains
  if {![dict exists $domains $flop]} {
    dict set domains $flop [clock_root [[$flop findITerm CLK] getNet]]
  }
  return [dict get $domains $flop]
}

# a flop that samples another domain or an asynchronous port within three levels of logic
proc first_stage {flop} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n apb_rst_n}} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        if {[domain_of $inst] ne [domain_of $flop]} {
          return 1
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# the scan inputs and the scan output that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[single_input $inst] ne "NULL" && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set domains [dict create]
set problems {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set length 0
  set kinds {}
  set last ""
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set loads [scan_loads [$bterm getNet]]
  }
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    incr length
    dict set kinds [domain_of $flop] 1
    set last $flop
    set net [[$flop findITerm QN] getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [scan_loads $net]
    }
  }
  if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
    lappend problems "chain $chain breaks after $length flops"
  }
  set expected [expr {$chain == 15 ? "apb_clk" : "clk"}]
  if {[dict keys $kinds] ne [list $expected]} {
    lappend problems "chain $chain holds [join [dict keys $kinds] { and }]"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
set flops 0
set unenabled 0
set synchronizers 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
    if {[clock_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr unenabled
    }
    incr synchronizers [first_stage $inst]
  }
}
if {$stitched != $flops} {
  lappend problems "[expr {$flops - $stitched}] of $flops flops off the chains"
}
if {$unenabled > 0} {
  lappend problems "$unenabled flops without scan_en"
}
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / 15}]
set spread [expr {$mean > 0 ? 100.0 * ($longest - $shortest) / $mean : 100.0}]
judge scan_chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems ", "] :
  "16 chains, $flops flops, chain 15 apb_clk alone, none of $synchronizers crossing stages at an end"}]
judge scan_balance [expr {$spread <= 5.0}] \
  [format "core chains of %d to %d flops (%.1f%% of the mean), chain 15 of %d" \
  $shortest $longest $spread [lindex $lengths 15]]

# spare groups: the content and grid that flow/spares.tcl sets, each group complete, tied by its own tie cells, its
# flops on the clock port's own net (the ungated core clock, before the tree or through its buffers), its clock gate with every input tied and
# its output open, and every grid cell holding at least one group
set source [open [file join [file dirname [info script]] .. flow spares.tcl]]
set text [read $source]
close $source
set problems {}
if {![regexp {set spare_content \{(.*?)\n\}} $text -> content_text]
    || ![regexp {set ::spare_columns (\d+)} $text -> columns] || ![regexp {set ::spare_rows (\d+)} $text -> rows]} {
  lappend problems "no group content or grid in flow/spares.tcl"
  set content_text ""
  set columns 0
  set rows 0
}
set content [dict create]
foreach line [split $content_text \n] {
  if {[regexp {\{(\S+) (\d+) (\w+)\}} $line -> master count kind]} {
    dict set content $kind [list $master $count]
  }
}
# the spares that a metal-only change used, from its tap record: each must be off its tie, and every other spare on it
set spares_used [dict create]
set spares_seen [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set record [open $::env(SPARES_USED)]
  set text [read $record]
  close $record
  if {![regexp {"spares": \{([^\}]*)\}} $text -> listed]} {
    lappend problems "no spare list in $::env(SPARES_USED)"
    set listed ""
  }
  foreach name [regexp -all -inline {"spare_[^"]+"} $listed] {
    dict set spares_used [string trim $name \"] 1
  }
}
# on the built tree a flop reaches the clock port through buffers and inverters alone
proc on_free_clock {net clock} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {$net eq $clock} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set groups [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
  }
  if {![regexp {^spare_(c\d+_r\d+_[a-z])_([a-z0-9]+)_(\d+)$} [$inst getName] -> label kind number]} {
    continue
  }
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict lappend groups $label [list $kind $inst]
}
set covered [dict create]
set spare_cells 0
set spare_clock [[$block findBTerm clk] getNet]
dict for {label members} $groups {
  set counts [dict create]
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    incr spare_cells
    if {![dict exists $content $kind] || [[$inst getMaster] getName] ne [lindex [dict get $content $kind] 0]} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName]"
    }
  }
  dict for {kind entry} $content {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend problems "group $label holds $have $kind of [lindex $entry 1]"
    }
  }
  foreach member $members {
    lassign $member kind inst
    if {[dict exists $spares_used [$inst getName]]} {
      dict set spares_seen [$inst getName] 1
    }
    if {$kind eq "flop" && ![on_free_clock [[$inst findITerm CLK] getNet] $spare_clock]} {
      lappend problems "[$inst getName] is not on the clock port's net"
    }
    if {$kind eq "gate"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
        lappend problems "[$inst getName] drives a load"
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($kind eq "flop" && [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0)} {
        continue
      }
      set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [driver_of [$iterm getNet]]}]
      set tied [expr {$driver ne "NULL" && [string match "spare_${label}_tie*" [[$driver getInst] getName]]}]
      if {[dict exists $spares_used [$inst getName]]} {
        if {$tied} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is listed as used and still tied"
        }
      } elseif {!$tied} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied by its group"
      }
    }
  }
  lassign [[lindex $members 0 1] getLocation] x y
  set column [expr {int(([um $x] - $core_x0) / ($core_width / max($columns, 1)))}]
  set row [expr {int(([um $y] - $core_y0) / ($core_height / max($rows, 1)))}]
  if {$label ne "" && ![string match "c${column}_r${row}_*" $label]} {
    lappend problems "group $label lies in grid cell c${column}_r${row}"
  }
  dict set covered "c${column}_r${row}" 1
}
dict for {name seen} $spares_used {
  if {![dict exists $spares_seen $name]} {
    lappend problems "$name is listed as used and is no spare of the layout"
  }
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {![dict exists $covered "c${column}_r${row}"]} {
      lappend problems "grid cell c${column}_r${row} holds no spare group"
    }
  }
}
set per_group [join [lmap {kind entry} $content {format "%d %s" [lindex $entry 1] $kind}] ", "]
judge spares [expr {[llength $problems] == 0 && [dict size $groups] > 0}] [expr {[llength $problems] ?
  [join [lrange $problems 0 9] ", "] :
  [format "%d groups on a %d x %d grid, each %s; %d cells, %d of them used, %.1f um2 (%.2f%% of the placed cells' area); the synthesized netlist with the spares fills %.1f%% of the core" \
    [dict size $groups] $columns $rows $per_group $spare_cells [dict size $spares_used] $spare_area [expr {100.0 * $spare_area / $cell_area}] \
    [expr {100.0 * ($synth_area + $spare_area) / $core_area}]]}]

puts [expr {$failures ? "floorplan check: $failures items failed" : "floorplan check: all items passed"}]
exit [expr {$failures > 0}]
