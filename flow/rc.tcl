source $::env(PLATFORM_DIR)/setRC.tcl

# the tree runs on M5, whose wires are far lighter than the platform's clock estimate
set_wire_rc -clock -layer M5

# the platform leaves the grid's top layers without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the router's estimates from the extraction rules, where the tools provide them
set estimates [file join [file dirname [info script]] .. tools hooks estimates.tcl]
if {[file exists $estimates]} {
  source $estimates
}
