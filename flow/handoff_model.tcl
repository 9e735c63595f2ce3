# one corner a session: with several corners loaded, a fast view takes the slow corner's clock-to-output
read_db $::env(DB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] rc.tcl]

# extraction
# the kit's rules hold one model, so the SS and FF parasitics are the same. Nets that the router left shorted at the
# register files' pins are kept and priced as drawn, as in the flow's own extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints on the built tree
# the port budgets are measured when the constraints are read, so the parasitics come first, and they are read once
# more after the constraints' loads.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach clock {clk apb_clk} {
  puts "mean clock arrival $clock [format %.1f [mean_clock_arrival $clock]] ps"
}

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name pfe $::env(LIB_FILE)
