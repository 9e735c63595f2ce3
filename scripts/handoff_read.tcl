foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [expr {[info exists ::env(LIB_FILES)] ? $::env(LIB_FILES) : {}}] {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

set block [ord::get_db_block]
set unconnected 0
set terms 0
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr terms
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "instances [llength [$block getInsts]]"
puts "pins $terms unconnected $unconnected"
dict for {master count} $masters {
  puts "master $master $count"
}

# parasitics
# a driver without parasitics counts only where its net has a load: unused outputs of adders and macros have no wire.
foreach spef [expr {[info exists ::env(SPEF_FILES)] ? $::env(SPEF_FILES) : {}}] {
  read_spef $spef
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [llength [get_pins -quiet $name]] != 1} {
      continue
    }
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      incr loaded
    }
  }
  puts "parasitics [file tail $spef] unannotated $unannotated loaded $loaded"
}
