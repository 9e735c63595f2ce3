# sourced twice: before the floorplan it sizes the outline, and in the macro step it places the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

if {[llength [$block getRows]] == 0} {
  # outline frozen at the RTL freeze: the cells and macros of the frozen netlist at 62%, 2:1, in rows of eight (2.16 um),
  # so that the macros' M4 pins stay on track along both long edges. Later netlists report their utilization in it.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $::env(CORE_SIZE) core_width core_height
  set margin $::env(CORE_MARGIN)
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]

  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  unset ::env(CORE_UTILIZATION)

  utl::report [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cells and macros %.1f um2 (%.2f%%)" \
    $core_width $core_height $die_width $die_height $area [expr {100 * $area / $core_width / $core_height}]]
  return
}

# macros by master and instance name
proc find_macro {block master pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  utl::error FLW 701 "No $master instance matches $pattern."
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set separator {[./]}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# lane rows in data-flow order, west to east: role, master, unit, wrapper, orientation
set lane_row {
  nbr0    fakeram_256x64     u_lane u_nbr0    MY
  nbr1    fakeram_256x64     u_lane u_nbr1    R0
  species fakeram7_64x256    u_lane u_species R0
  func    fakeram7_64x256    u_lane u_func    R0
  rfx     fakeregfile_128x64 u_nacc u_rfx     R0
  rfy     fakeregfile_128x64 u_nacc u_rfy     R0
  rfz     fakeregfile_128x64 u_nacc u_rfz     R0
}

# channels open west of every macro but the first. The pair lane's datapath and the east end, which holds the
# home accumulator and the output FIFO, take the larger shares of the width left over.
set channel_min 12.0
set east_min 20.0
set channel_weight {nbr0 0 nbr1 1 species 1 func 1 rfx 3 rfy 1 rfz 1 east 2}

set row_width 0.0
foreach {role master unit wrapper orient} $lane_row {
  set macro [find_macro $block $master "^g_lane\\\[0\\\]${separator}${unit}${separator}${wrapper}${separator}u_macro$"]
  set row_width [expr {$row_width + [[$macro getMaster] getWidth] / double($dbu)}]
  if {$role ne "nbr0"} {
    set row_width [expr {$row_width + $channel_min}]
  }
}
set spare [expr {$core_x1 - $core_x0 - $row_width - $east_min}]
if {$spare < 0} {
  utl::error FLW 702 "The lane rows need [format %.1f [expr {$row_width + $east_min}]] um, the core is\
    [format %.1f [expr {$core_x1 - $core_x0}]] um wide."
}
set weight_sum [tcl::mathop::+ {*}[dict values $channel_weight]]

# lane 0 along the south edge, lane 1 along the north edge
foreach lane {0 1} {
  set x $core_x0
  foreach {role master unit wrapper orient} $lane_row {
    set pattern "^g_lane\\\[$lane\\\]${separator}${unit}${separator}${wrapper}${separator}u_macro$"
    set macro [find_macro $block $master $pattern]
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
    set channel_x0 $x
    if {$role ne "nbr0"} {
      set x [snap_up [expr {$x + $channel_min + $spare * [dict get $channel_weight $role] / $weight_sum}] 0.432]
    }
    if {$lane == 1 && $role eq "rfx"} {
      set bridge [list $channel_x0 $x]
    }
    set y [expr {$lane == 0 ? $core_y0 : $core_y1 - $height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $width}]
  }
}

# home buffers at the west edge between the rows, pins facing the particle pins
set home_x [snap_up [expr {$core_x0 + $channel_min}] 0.432]
foreach home {u_home0 u_home1} {
  set macro [find_macro $block fakeram7_128x64 "^u_loader${separator}${home}${separator}u_macro$"]
  set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
  set home_y [expr {2.16 * round(($core_y0 + $core_y1 - $height) / 2 / 2.16)}]
  place_macro -macro_name [$macro getName] -location [list $home_x $home_y] -orientation R0
  set home_x [snap_up [expr {$home_x + $width + $channel_min}] 0.432]
}

# halos keep cells off the macro edges, and a soft blockage in front of each pin edge keeps the first placement
# out of the room that the hold buffers at the macro inputs will need after the clock tree.
set hold_room 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip_x0 [expr {[$box xMax] + round($halo_x * $dbu)}]
  } else {
    set strip_x0 [expr {[$box xMin] - round(($halo_x + $hold_room) * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $strip_x0 [$box yMin] \
    [expr {$strip_x0 + round($hold_room * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# the register bridge stays at the north edge under the APB pins, in the channel ahead of lane 1's register files.
lassign $bridge bridge_x0 bridge_x1
set region [odb::dbRegion_create $block bridge]
odb::dbBox_create $region [expr {round(($bridge_x0 + $halo_x) * $dbu)}] [expr {round(($core_y1 - 24.0) * $dbu)}] \
  [expr {round(($bridge_x1 - $halo_x - $hold_room) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region bridge]
foreach inst [$block getInsts] {
  if {[regexp "^u_apb$separator" [string map {\\ ""} [$inst getName]]]} {
    $group addInst $inst
  }
}
