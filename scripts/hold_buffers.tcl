proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DB_FILE SPEF_FILE FAST_LIBS SDC_FILE CHAIN_REPORT HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(CHAIN_REPORT) {*}$::env(FAST_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# layout at FF with its extracted parasitics
define_corners fast
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DB_FILE) holds no block"
}

# as in the repair after the tree, scan_en stays free, so that shift paths are timed beside the functional ones
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(SPEF_FILE)
set hold_margin $::env(HOLD_MARGIN)

# hold buffers, by the name that repair_timing gives them
set dbu [$block getDbUnitsPerMicron]
set hold_buffers {}
set area [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    fail "[$inst getName] is a [$master getName], not a buffer"
  }
  lappend hold_buffers $inst
  dict set area [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffer (hold<n>) in $::env(DB_FILE)"
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads at the end of each buffer's chain, by their names in the timer, which drop the escapes of the database
proc terminals {inst} {
  if {[dict exists $::terminals [$inst getName]]} {
    return [dict get $::terminals [$inst getName]]
  }
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend found {*}[terminals [$iterm getInst]]
      } else {
        set pin [sta::db_to_sta_pin $iterm]
        lappend found [get_full_name $pin]
        dict set ::terminal_pins [get_full_name $pin] $pin
      }
    }
    foreach bterm [$net getBTerms] {
      set port [get_ports -quiet [$bterm getName]]
      if {[llength $port] != 1} {
        fail "no single port [$bterm getName] in the timer"
      }
      lappend found [get_full_name $port]
      dict set ::terminal_pins [get_full_name $port] $port
    }
  }
  set found [lsort -unique $found]
  dict set ::terminals [$inst getName] $found
  return $found
}

set ::terminals [dict create]
set ::terminal_pins [dict create]
foreach inst $hold_buffers {
  if {[llength [terminals $inst]] == 0} {
    fail "[$inst getName] drives no load"
  }
}

# worst hold path of each terminal: a timed endpoint itself, or a path through the logic behind it
proc hold_paths {args} {
  return [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

set path_of [dict create]
foreach path [hold_paths -to [dict values $::terminal_pins]] {
  dict set path_of [get_full_name [get_property $path endpoint]] $path
}
dict for {name pin} $::terminal_pins {
  if {[dict exists $path_of $name]} {
    continue
  }
  set worst ""
  foreach path [hold_paths -through $pin] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no timed hold path through $name, which ends a hold buffer chain"
  }
  dict set path_of $name $worst
}

# figures of a path in ps. The skew is the capture clock's arrival, less the clock reconvergence credit, minus the
# launch clock's arrival. The need without skew is the delay that the path would lack, with its hold buffers taken
# out, to meet the repair margin at zero skew.
proc path_figures {path} {
  set slack [expr {1e12 * [$path slack]}]
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [regexp {^hold[0-9]+/Y$} $pin]} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  if {![$path is_check] || [string first / [get_full_name [get_property $path startpoint]]] < 0} {
    return [list $slack $hold_delay "" ""]
  }
  set uncertainty [expr {[$path data_required_time] - [$path target_clk_arrival] - [$path check_crpr] - [$path margin]}]
  set skew [expr {1e12 * (-[$path clk_skew] - $uncertainty)}]
  set need [expr {$::hold_margin - $slack + $hold_delay - $skew}]
  return [list $slack $hold_delay $skew $need]
}

# a path counts as scan when it ends at SI, as a port path when it starts or ends at a port, and otherwise by its
# endpoint's unit
proc path_class {path} {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  if {[string first / $endpoint] < 0} {
    return "output ports"
  }
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan"
  }
  if {[string first / $startpoint] < 0} {
    return "input ports"
  }
  if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
    return "SRAM inputs"
  }
  set parts [split [get_full_name $cell] .]
  if {[regexp {^g_[a-z_]+\[[0-9]+\]$} [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] == 1} {
    return "top level"
  }
  return [lindex $parts 0]
}

# endpoint of each terminal, and the figures of each endpoint on its worst path
set terminal_end [dict create]
set endpoint_figures [dict create]
set endpoint_class [dict create]
dict for {name path} $path_of {
  set endpoint [get_full_name [get_property $path endpoint]]
  dict set terminal_end $name $endpoint
  set figures [path_figures $path]
  if {![dict exists $endpoint_figures $endpoint]
      || [lindex $figures 0] < [lindex [dict get $endpoint_figures $endpoint] 0]} {
    dict set endpoint_figures $endpoint $figures
    dict set endpoint_class $endpoint [path_class $path]
  }
}

# each buffer counts once, for the endpoint of least slack behind it
set classes [dict create]
set mixed 0
foreach inst $hold_buffers {
  set worst ""
  set seen {}
  foreach name [dict get $::terminals [$inst getName]] {
    set endpoint [dict get $terminal_end $name]
    lappend seen [dict get $endpoint_class $endpoint]
    if {$worst eq "" || [lindex [dict get $endpoint_figures $endpoint] 0] < [lindex [dict get $endpoint_figures $worst] 0]} {
      set worst $endpoint
    }
  }
  if {[llength [lsort -unique $seen]] > 1} {
    incr mixed
  }
  set class [dict get $endpoint_class $worst]
  dict update classes $class entry {
    dict incr entry buffers
    dict set entry area [expr {[dict get $area [$inst getName]] + ([dict exists $entry area] ? [dict get $entry area] : 0.0)}]
    dict set entry endpoints $worst 1
    lassign [dict get $endpoint_figures $worst] slack hold_delay skew need
    if {$skew ne "" && $need <= 0} {
      dict incr entry skew_only_buffers
    }
  }
}

# scan chain links: each SI back to the flop output or scan port that drives it, through buffers and inverters
set links [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set buffer_area 0.0
  set source ""
  while {$source eq ""} {
    set from [driver $net]
    if {$from eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        fail "SI of [$inst getName] has no driver"
      }
      set source [[lindex $ports 0] getName]
      break
    }
    set cell [$from getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      set source [$cell getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {[is_hold $cell]} {
        incr buffers
        set buffer_area [expr {$buffer_area + [dict get $area [$cell getName]]}]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      fail "SI of [$inst getName] comes from [$cell getName] ($master)"
    }
  }
  dict set links [$inst getName] [list $source $buffers $buffer_area]
}

proc leaf_net {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}

set si_paths [dict create]
foreach path [hold_paths -to [lmap inst $flops {sta::db_to_sta_pin [$inst findITerm SI]}]] {
  dict set si_paths [get_full_name [get_property $path endpoint]] $path
}

set groups [dict create same {} different {}]
set group_buffers [dict create same 0 different 0]
set group_buffered [dict create same 0 different 0]
set group_area [dict create same 0.0 different 0.0]
set next [dict create]
dict for {name link} $links {
  lassign $link source buffers buffer_area
  dict set next $source $name
  if {[$block findInst $source] eq "NULL"} {
    continue
  }
  set group [expr {[leaf_net $source] eq [leaf_net $name] ? "same" : "different"}]
  set si [get_full_name [sta::db_to_sta_pin [[$block findInst $name] findITerm SI]]]
  if {![dict exists $si_paths $si]} {
    fail "no timed hold path to $si"
  }
  lassign [path_figures [dict get $si_paths $si]] slack hold_delay skew
  if {$skew eq ""} {
    fail "the hold path to $si starts at no flop"
  }
  dict lappend groups $group $skew
  dict incr group_buffers $group $buffers
  dict set group_area $group [expr {[dict get $group_area $group] + $buffer_area}]
  if {$buffers > 0} {
    dict incr group_buffered $group
  }
}

# chains from each scan input, checked against the chain report
set chains {}
set least_crossings 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach port [lsort -dictionary $scan_inputs] {
  if {![dict exists $next $port]} {
    fail "$port drives no scan flop"
  }
  set name [dict get $next $port]
  set length 0
  set nets {}
  while {$name ne ""} {
    incr length
    dict set nets [[leaf_net $name] getName] 1
    set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
    if {$length > [llength $flops]} {
      fail "chain from $port does not end"
    }
  }
  lappend chains [list [string map {\\ {}} $port] $length [dict size $nets]]
  incr least_crossings [expr {[dict size $nets] - 1}]
}

set reported {}
set stream [open $::env(CHAIN_REPORT)]
gets $stream header
if {![regexp {^chain\s+domain\s+flops} $header]} {
  fail "$::env(CHAIN_REPORT) does not start with the chain table"
}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
    fail "cannot read chain report line: $line"
  }
  lappend reported [list $chain $length]
}
close $stream
if {[llength $reported] != [llength $chains]} {
  fail "[llength $chains] chains from the scan inputs, [llength $reported] in the chain report"
}
foreach entry $reported {
  lassign $entry chain length
  set traced [lindex [lsearch -exact -inline -index 0 $chains "scan_in\[$chain\]"] 1]
  if {$traced ne $length} {
    fail "chain $chain has $traced flops from scan_in\[$chain\], $length in the chain report"
  }
}

# breakdown
proc mean {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

set tail {"top level" "SRAM inputs" "input ports" "output ports"}
set order {scan}
foreach class [lsort [dict keys $classes]] {
  if {$class ni [list scan {*}$tail]} {
    lappend order $class
  }
}
lappend order {*}$tail

puts ""
puts "hold buffers of [file tail $::env(DB_FILE)] at FF, repair margin $hold_margin ps"
puts [format "%-22s %7s %9s %9s %10s %9s %9s %10s %9s" class buffers "area um2" endpoints "skew>need" "need<=0" \
  "buffers" "mean skew" "mean need"]
puts [format "%-22s %7s %9s %9s %10s %9s %9s %10s %9s" "" "" "" "" "" "" "need<=0" ps ps]
set total_buffers 0
set total_area 0.0
set total_endpoints 0
set total_skewed 0
set total_skew_only 0
set total_skew_only_buffers 0
foreach class $order {
  if {![dict exists $classes $class]} {
    continue
  }
  set entry [dict get $classes $class]
  set endpoints [dict keys [dict get $entry endpoints]]
  set skews {}
  set needs {}
  set skewed 0
  set skew_only 0
  foreach endpoint $endpoints {
    lassign [dict get $endpoint_figures $endpoint] slack hold_delay skew need
    if {$skew eq ""} {
      continue
    }
    lappend skews $skew
    lappend needs $need
    if {$skew > $need} {
      incr skewed
    }
    if {$need <= 0} {
      incr skew_only
    }
  }
  set timed [llength $skews]
  set skew_only_buffers [expr {[dict exists $entry skew_only_buffers] ? [dict get $entry skew_only_buffers] : 0}]
  set skew_columns [expr {$timed > 0 ? [list $skewed $skew_only $skew_only_buffers] : {- - -}}]
  puts [format "%-22s %7d %9.2f %9d %10s %9s %9s %10s %9s" $class [dict get $entry buffers] [dict get $entry area] \
    [llength $endpoints] {*}$skew_columns [mean $skews] [mean $needs]]
  incr total_buffers [dict get $entry buffers]
  set total_area [expr {$total_area + [dict get $entry area]}]
  incr total_endpoints [llength $endpoints]
  incr total_skewed $skewed
  incr total_skew_only $skew_only
  incr total_skew_only_buffers $skew_only_buffers
}
puts [format "%-22s %7d %9.2f %9d %10d %9d %9d" all $total_buffers $total_area $total_endpoints $total_skewed \
  $total_skew_only $total_skew_only_buffers]
puts "need: delay that an endpoint's worst path lacks for the margin with its hold buffers out and no skew"
puts "skew: capture clock arrival less reconvergence credit, minus launch clock arrival, on register paths alone"
puts "$mixed buffers have endpoints of more than one class behind them and count for the one of least slack"

puts ""
puts [format "%-26s %7s %12s %12s %12s %9s" "scan chain links" links "mean skew ps" "with buffers" "hold buffers" \
  "area um2"]
foreach group {same different} {
  puts [format "%-26s %7d %12s %12d %12d %9.2f" "$group clock leaf net" [llength [dict get $groups $group]] \
    [mean [dict get $groups $group]] [dict get $group_buffered $group] [dict get $group_buffers $group] \
    [dict get $group_area $group]]
}
set leaf_nets [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
puts "[llength $chains] chains, [llength $flops] flops on $leaf_nets chain and leaf net pairs, so at least\
  $least_crossings links have to cross leaf nets"
