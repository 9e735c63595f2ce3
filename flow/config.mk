export DESIGN_NAME     = pfe
export DESIGN_NICKNAME = pfe
export PLATFORM        = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MACRO_NAMES  := fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

# libraries and corners
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
# the register file comes as the run-time abstract that flow/regfile_view.py writes, with its M4 obstruction from the
# pin edge
export ADDITIONAL_LEFS  = $(foreach macro,$(filter-out fakeregfile_128x64,$(MACRO_NAMES)),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(REGFILE_LEF)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# synthesis comes in as a netlist
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL     = $(FLOW_SCRIPTS)/import.tcl

# floorplan
export CORE_UTILIZATION   = 62
export CORE_SIZE          = 305.856 153.360
export CORE_MARGIN        = 2.16
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export REMOVE_ABC_BUFFERS = 1

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 1.08
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON        = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/repair.tcl
export TNS_END_PERCENT               = 100
export SCAN_ASYNC_PORTS              = rst_n apb_rst_n

# reports
export SKIP_REPORT_METRICS = 1
export HOME_LOOP_REGS      = u_hacc.sum_x* u_hacc.sum_y* u_hacc.sum_z*
export NEIGHBOR_LOOP_REGS  = g_lane*.u_nacc.write_x* g_lane*.u_nacc.write_y* g_lane*.u_nacc.write_z*
