rtl/pfe.sv
rtl/pfe_apb_bridge.sv
rtl/pfe_clock_gate.sv
rtl/pfe_drain.sv
rtl/pfe_fadd.sv
rtl/pfe_fmul.sv
rtl/pfe_force.sv
rtl/pfe_fp_csa_tree.sv
rtl/pfe_fp_finite.sv
rtl/pfe_fp_from_int.sv
rtl/pfe_fp_to_int.sv
rtl/pfe_home_accum.sv
rtl/pfe_issue.sv
rtl/pfe_lane.sv
rtl/pfe_loader.sv
rtl/pfe_nbr_accum.sv
rtl/pfe_pair.sv
rtl/pfe_regs.sv
rtl/pfe_repulsion.sv
rtl/pfe_reset_sync.sv
rtl/pfe_rf_128x64.sv
rtl/pfe_sram_128x64.sv
rtl/pfe_sram_256x64.sv
rtl/pfe_sram_64x256.sv
rtl/pfe_sync.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_128x64.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x64.sv
sim/fakeregfile_128x64.sv
tb/pfe_tb.sv
