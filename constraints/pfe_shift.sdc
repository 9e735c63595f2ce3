# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_clk}]

# scan_en is not held in shift mode: its budget below is timed to the SE pin of every scan flop and the test enable
# of every clock gate, setup and hold, and so is its change between shift and capture at the shift clock. Both inputs
# of every scan mux are timed, the scan input and the functional data.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros ship only a typical view, so their delays carry a 10% derate at every corner.
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

source /opt/signoff/sdc.tcl

# scan enable, to both domains: every scan flop and clock gate of either domain samples it
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]
set_input_delay {*}$core_arrival -max 4500 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$apb_arrival -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_arrival -min 0 -add_delay [get_ports scan_en]

# insertion window
# the neighbors shift on the same distributed clock, so the core ports carry the functional mode's window margin
set window_margin 30

# particle input, west edge
set particle_inputs [get_ports {part_valid part_data[*] part_first part_last part_self}]
set_input_delay {*}$core_arrival -max [expr {4500 + $window_margin}] $particle_inputs
set_input_delay {*}$core_arrival -min [expr {-$window_margin}] $particle_inputs
set_output_delay {*}$core_arrival -max [expr {4500 + $window_margin}] [get_ports part_ready]
set_output_delay {*}$core_arrival -min [expr {-$window_margin}] [get_ports part_ready]

# force output, east edge
set force_outputs [get_ports {force_valid force_data[*]}]
set_input_delay {*}$core_arrival -max [expr {4500 + $window_margin}] [get_ports force_ready]
set_input_delay {*}$core_arrival -min [expr {-$window_margin}] [get_ports force_ready]
set_output_delay {*}$core_arrival -max [expr {4500 + $window_margin}] $force_outputs
set_output_delay {*}$core_arrival -min [expr {-$window_margin}] $force_outputs

# scan chains 0 to 14, core domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14]}]
set_input_delay {*}$core_arrival -max 4500 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 4500 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# apb, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan chain 15, apb domain
set_input_delay {*}$apb_arrival -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# each reset pin feeds only the first stage of its synchronizer, which samples it at any time. Bound its wire to
# 714 ps, the functional core period, and drop the hold check.
set crossing_delay 714
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# handshake synchronizers
# the request, the acknowledge and the core reset state each enter a two-flop synchronizer of the receiving clock,
# whose first stage may go metastable. Bound the wire like a reset pin's and drop the hold check.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks apb_clk] -to [get_pins {u_regs.u_req_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins {u_regs.u_req_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks clk] -to [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_core_rst_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.u_ack_sync.first_stage*/D u_apb.u_core_rst_sync.first_stage*/D}]

# held command and response words
# address, write data and direction stay still from before the request rises until the acknowledge falls, and the
# response stays still while the acknowledge is up, so each is bounded like its handshake and has no hold check.
set apb_held [get_cells {u_apb.req_addr* u_apb.req_wdata* u_apb.req_write*}]
set core_held [get_cells {u_regs.resp_rdata* u_regs.resp_err*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $apb_held -to [get_clocks clk]
set_false_path -hold -from $apb_held -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_delay -from $core_held -to [get_clocks apb_clk]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]
