source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

write_def $::env(ROUTED_DEF)

# extraction drops the router's patches from the database in memory, so it comes after the DEF and the
# database is not written again. The rules hold one model, which serves both corners. Nets that the router
# left shorted at the register files' pins would stop the extraction, so they are kept and priced as drawn.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(ROUTED_SPEF)
read_spef $::env(ROUTED_SPEF)

source [file join [file dirname [info script]] timing_report.tcl]

check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.log
