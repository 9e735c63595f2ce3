read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set outline [format "%g %g %g %g" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# netlists
# physical-only cells are those without a signal pin: fill, taps and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only cells: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog $::env(PHYSICAL_NETLIST_FILE)

# abstract
# the occupied-layer abstract blocks each layer that the block uses over the whole die. Only the routing layers
# below M8 keep that blockage. The M8 supply straps go in as drawn, so that the top can route M8 between them, and
# M9 holds nothing but the supply pins.
proc obstructions {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set shapes [dict create]
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    error "$file has no obstructions"
  }
  foreach line [split $section \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set shapes $layer {}
    } elseif {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]} {
      dict lappend shapes $layer $box
    }
  }
  return [list $text $shapes]
}

set occupied [file join $::env(WORK_DIR) occupied.lef]
set exact [file join $::env(WORK_DIR) exact.lef]
write_abstract_lef -bloat_occupied_layers $occupied
write_abstract_lef -bloat_factor 0 $exact
lassign [obstructions $occupied] text occupied_shapes
lassign [obstructions $exact] - exact_shapes

set section "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[dict exists $occupied_shapes $layer]} {
    append section "\n    LAYER $layer ;\n      RECT  $outline ;"
  }
}
if {[dict exists $exact_shapes M8]} {
  append section "\n    LAYER M8 ;"
  foreach box [dict get $exact_shapes M8] {
    append section "\n      RECT  $box ;"
  }
}
append section "\n  END"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$section\n" text

set stream [open $::env(ABSTRACT_FILE) w]
puts -nonewline $stream $text
close $stream
file delete $occupied $exact
