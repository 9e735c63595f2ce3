lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

set_thread_count 4
file mkdir $out_dir

# slow corner, LVT first
# the SLVT sequential library stays out, so that every flop and clock gate is LVT.
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# the port driver of the constraints is RVT, which the netlist may not use.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# cells
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and the layout swaps the rest for SDFH and SDFL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers as written
# sign-off pairs registers by name with the RTL, so none may be joined, dropped or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

read_rtl -top pfe $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# port budgets count from the registers' mean clock arrival, so the clocks are ideal here.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
write_netlist $out_dir/pfe.v

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

set total 0
set flops 0
set slvt 0
set macro_count 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {$master in $macros} {
    incr macro_count
  } elseif {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $total}]
set counts [open $out_dir/cell_count.txt w]
puts $counts [format "cells %d" $total]
puts $counts [format "flops %d" $flops]
puts $counts [format "macros %d" $macro_count]
puts $counts [format "slvt_cells %d" $slvt]
puts $counts [format "slvt_percent %.1f" $share]
puts $counts [format "area_um2 %.1f" $area]
close $counts

# SLVT stays within 28% of the cells
if {$share > 28.0} {
  flow_warning [format "SLVT cells are %.1f%% of the cells, above 28%%" $share]
}
