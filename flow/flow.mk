FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/pfe.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/pfe_func.sdc
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow

FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pfe/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/pfe/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_PLACED  := $(FLOW_BUILD)/pfe_placed.def
FLOW_PICTURE := $(FLOW_BUILD)/pfe_placed.png
FLOW_CORES   := 8
FLOW_REGFILE := $(FLOW_BUILD)/views/fakeregfile_128x64.lef

# the platform sets its own list of cells not to use, so the list goes on the command line. Flops stay LVT, and
# the RVT buffers are read only as the constraints' port driver.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* SDFH*_ASAP7_75t_SL

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' PLACED_DEF=$(FLOW_PLACED) REGFILE_LEF=$(FLOW_REGFILE)

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS     := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_64x256,$(FLOW_PLATFORM)/lef/$(macro).lef) $(FLOW_REGFILE)
FLOW_OPEN := env LEF_FILES='$(FLOW_LEFS)' QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# inputs of each stage, by content
FLOW_COMMON           := $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_ROOT)/flow/rc.tcl $(wildcard $(FLOW_ROOT)/tools/hooks/*.tcl) \
  $(FLOW_REGFILE)
FLOW_IMPORT_INPUTS    := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_ROOT)/flow/import.tcl $(FLOW_COMMON)
FLOW_FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_synth.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl scan.tcl pins.tcl pdn.tcl)
FLOW_PLACE_INPUTS     := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,scan.tcl spares.tcl repair.tcl)
FLOW_REPORT_INPUTS    := $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report.tcl $(FLOW_COMMON)
FLOW_PICTURE_INPUTS   := $(FLOW_PLACED) $(FLOW_ROOT)/scripts/layout_picture.tcl
FLOW_CTS_INPUTS       := $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,cts.tcl gate_clone.tcl cts_repair.tcl scan_restitch.tcl scan_enable.tcl timing_report.tcl)
FLOW_GROUTE_INPUTS    := $(FLOW_RESULTS)/4_cts.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,groute.tcl timing_report.tcl)
FLOW_ROUTE_INPUTS     := $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_COMMON)
FLOW_ROUTED_INPUTS    := $(FLOW_RESULTS)/5_route.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,route_report.tcl timing_report.tcl)
FLOW_FINAL_INPUTS     := $(FLOW_RESULTS)/5_route.odb $(FLOW_COMMON)

CLOCK_GATE_FANOUT ?= 32
CLOCK_GATE_TILE   ?= 48
CLOCK_GATE_COPY_CELL ?= ICGx1_ASAP7_75t_L
CLOCK_GATE_COPY_TREE ?= 1
CLOCK_GATE_SPAN      ?=

# settings of the clock tree and global route reach only those stages, so that the placement's sums stay put.
# the SRAM gates come off the tree before it is built and go back on after it, and timing is repaired at both
# corners on the built tree with the port budgets read again.
FLOW_CTS_SETTINGS := PRE_CTS_TCL=$(FLOW_ROOT)/flow/cts.tcl POST_CTS_TCL=$(FLOW_ROOT)/flow/cts_repair.tcl \
  SKIP_CTS_REPAIR_TIMING=1 FUNC_SDC_FILE=$(FLOW_SDC) HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 CLOCK_LATE_TARGET=367 CLOCK_EARLY_TARGET=297 \
  'CLOCK_CHAIN_CELLS=$(foreach size,12 8 6f 5 4 3 2,BUFx$(size)_ASAP7_75t_L)' MACRO_HOLD_UNCERTAINTY=30 \
  'CLOCK_TRUNK_CELLS=$(foreach size,16f 24,BUFx$(size)_ASAP7_75t_L)' \
  TIMING_REPORT=4_cts_timing.rpt CLOCK_DELAY_CELL=BUFx4_ASAP7_75t_L MACRO_CLOCK_CELL=BUFx12_ASAP7_75t_L \
  MACRO_TAP_CELL=BUFx4_ASAP7_75t_L CLOCK_PORT_CELL=BUFx12_ASAP7_75t_L SCAN_ENABLE_HOLD_MARGIN=40 \
  SCAN_ENABLE_CHAIN_LIMIT=40 SCAN_ENABLE_DRIVE_CELL=BUFx4_ASAP7_75t_L SCAN_ENABLE_DELAY_CELL=BUFx2_ASAP7_75t_L \
  'CTS_ARGS=-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 15' CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT) \
  CLOCK_GATE_TILE=$(CLOCK_GATE_TILE) CLOCK_GATE_COPY_CELL=$(CLOCK_GATE_COPY_CELL) CLOCK_GATE_COPY_TREE=$(CLOCK_GATE_COPY_TREE) \
  $(if $(CLOCK_GATE_SPAN),CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN))
FLOW_GROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/groute.tcl HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/timing_report.tcl TIMING_REPORT=5_1_grt_timing.rpt

# detailed route starts from the committed global route, so the stock do-route, which routes globally again, is
# split into its later steps. The fill is fillers alone in both flavors, since decap cells placed among the wires
# break spacing.
FLOW_ROUTE_SETTINGS := 'FILL_CELLS=$(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))'
FLOW_ROUTED      := $(FLOW_BUILD)/pfe_routed.def
FLOW_ROUTED_SPEF := $(FLOW_RESULTS)/5_route.spef
FLOW_FINAL_GDS   := $(FLOW_RESULTS)/6_final.gds

# clock report at SS and FF, with the window and skew limits of the clock tree
FLOW_LIB_DIR   := $(FLOW_PLATFORM)/lib/NLDM
flow_corner_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(FLOW_LIB_DIR)/$(macro).lib)
CLOCK_WINDOW   ?= 295 380
CLOCK_SKEW     ?= 60
FLOW_CLOCK_REPORT = env LEF_FILES='$(FLOW_LEFS)' SLOW_LIBS='$(call flow_corner_libs,SS)' \
  FAST_LIBS='$(call flow_corner_libs,FF)' SDC_FILE=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) \
  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
  $(OPENROAD_EXE) -exit $(FLOW_ROOT)/scripts/clock_report.tcl

# A stage's sum is rewritten only when its inputs' content or the settings change, and the stage follows its sum. The
# settings are summed with the checkout's path taken out, so that another checkout of the same commit reuses the stages.
define flow_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(FLOW_DONT_USE) $(FLOW_CORES)'; $(if $(2),echo '$(subst $(FLOW_ROOT)/,,$(2))';) \
	  $(OPENROAD_EXE) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: layout layout-floorplan layout-place layout-report layout-picture layout-check layout-check-rotated \
  layout-check-spares-broken \
  layout-clean flow-force layout-cts layout-groute layout-clock layout-clock-groute layout-clock-tight \
  layout-route layout-route-report layout-final layout-picture-final layout-clock-final layout-loops layout-loops-tight

layout: layout-report layout-picture layout-check
layout-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
layout-place: $(FLOW_RESULTS)/3_place.odb
layout-report: $(FLOW_PLACED)
layout-picture: $(FLOW_PICTURE)
layout-cts: $(FLOW_RESULTS)/4_cts.odb
layout-groute: $(FLOW_RESULTS)/5_1_grt.odb
layout-route: $(FLOW_RESULTS)/5_route.odb
layout-route-report: $(FLOW_ROUTED)
layout-final: $(FLOW_FINAL_GDS)
layout-picture-final: $(FLOW_BUILD)/pfe_routed.png

flow-force:

$(FLOW_REGFILE): $(FLOW_ROOT)/flow/regfile_view.py $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	python3 $^ $@

$(FLOW_STAMPS)/import.sum: $(FLOW_REGFILE) flow-force
	$(call flow_sum,$(FLOW_IMPORT_INPUTS))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb flow-force
	$(call flow_sum,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow-force
	$(call flow_sum,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/report.sum: $(FLOW_RESULTS)/3_place.odb flow-force
	$(call flow_sum,$(FLOW_REPORT_INPUTS))

$(FLOW_STAMPS)/picture.sum: $(FLOW_PLACED) flow-force
	$(call flow_sum,$(FLOW_PICTURE_INPUTS))

$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb flow-force
	$(call flow_sum,$(FLOW_CTS_INPUTS),$(FLOW_CTS_SETTINGS))

$(FLOW_STAMPS)/groute.sum: $(FLOW_RESULTS)/4_cts.odb flow-force
	$(call flow_sum,$(FLOW_GROUTE_INPUTS),$(FLOW_GROUTE_SETTINGS))

$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/5_1_grt.odb flow-force
	$(call flow_sum,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_SETTINGS))

$(FLOW_STAMPS)/routed.sum: $(FLOW_RESULTS)/5_route.odb flow-force
	$(call flow_sum,$(FLOW_ROUTED_INPUTS))

$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb flow-force
	$(call flow_sum,$(FLOW_FINAL_INPUTS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/import.sum
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE names no router))
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(FLOW_MAKE) $(FLOW_CTS_SETTINGS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/groute.sum
	$(FLOW_MAKE) $(FLOW_GROUTE_SETTINGS) do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	$(FLOW_MAKE) $(FLOW_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and GDS, with the register files as empty cells in the GDS
$(FLOW_FINAL_GDS): $(FLOW_STAMPS)/final.sum
	$(FLOW_MAKE) do-finish do-gds

# routed DEF, extraction and the timing report at SS and FF
$(FLOW_ROUTED): $(FLOW_STAMPS)/routed.sum
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_report.tcl RUN_LOG_NAME_STEM=5_report \
	  ROUTED_DEF=$@ ROUTED_SPEF=$(FLOW_ROUTED_SPEF) TIMING_REPORT=5_route_timing.rpt

$(FLOW_PLACED): $(FLOW_STAMPS)/report.sum
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=3_report

$(FLOW_BUILD)/pfe_routed.png: $(FLOW_FINAL_GDS) $(FLOW_ROOT)/scripts/layout_picture.tcl
	env DEF_FILE=$(FLOW_RESULTS)/6_final.def PICTURE=$@ $(FLOW_OPEN) $(FLOW_ROOT)/scripts/layout_picture.tcl

$(FLOW_PICTURE): $(FLOW_STAMPS)/picture.sum
	env DEF_FILE=$(FLOW_PLACED) PICTURE=$@ $(FLOW_OPEN) $(FLOW_ROOT)/scripts/layout_picture.tcl

layout-check: $(FLOW_PLACED)
	env DEF_FILE=$(FLOW_PLACED) SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OPEN) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

# the check has to fail on a copy of the placement with both species tables turned a quarter (DEF E, R270).
layout-check-rotated: $(FLOW_PLACED)
	sed -E '/u_species\.u_macro fakeram7_64x256/s/\) N /) E /' $(FLOW_PLACED) > $(FLOW_BUILD)/pfe_rotated.def
	! env DEF_FILE=$(FLOW_BUILD)/pfe_rotated.def SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OPEN) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

# the check has to fail on a copy of the placement in which one spare group has lost its names
SPARE_BROKEN_GROUP ?= c3_r2_a
layout-check-spares-broken: $(FLOW_PLACED)
	sed 's/spare_$(SPARE_BROKEN_GROUP)_/moved_$(SPARE_BROKEN_GROUP)_/g' $(FLOW_PLACED) > $(FLOW_BUILD)/pfe_spares_broken.def
	env DEF_FILE=$(FLOW_BUILD)/pfe_spares_broken.def SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OPEN) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/pfe_spares_broken.log 2>&1; echo "exit $$?" >> $(FLOW_BUILD)/pfe_spares_broken.log
	@grep -E '^(PASS|FAIL) spares' $(FLOW_BUILD)/pfe_spares_broken.log || true
	@grep -qE '^FAIL spares .*grid cell $(subst _a,,$(SPARE_BROKEN_GROUP)) holds no spare group' $(FLOW_BUILD)/pfe_spares_broken.log \
	  && ! grep -qx 'exit 0' $(FLOW_BUILD)/pfe_spares_broken.log || { echo 'the check does not fail on the broken copy'; exit 1; }

# the clock report on the built tree, and on a copy of the limits tightened so far that it has to fail
layout-clock: $(FLOW_RESULTS)/4_cts.odb
	env DB_FILE=$< CLOCK_WINDOW='$(CLOCK_WINDOW)' CLOCK_SKEW=$(CLOCK_SKEW) REPORT_FILE=$(FLOW_REPORTS)/4_clock.rpt \
	  $(FLOW_CLOCK_REPORT)

layout-clock-groute: $(FLOW_RESULTS)/5_1_grt.odb
	env DB_FILE=$< CLOCK_WINDOW='$(CLOCK_WINDOW)' CLOCK_SKEW=$(CLOCK_SKEW) REPORT_FILE=$(FLOW_REPORTS)/5_clock.rpt \
	  $(FLOW_CLOCK_REPORT)

# the clock report and both loops on the final layout, with its extracted parasitics
FLOW_FINAL_DEF  := $(FLOW_RESULTS)/6_final.def
FLOW_FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG))
FLOW_LOOP_REPORT = env LEF_FILES='$(FLOW_LEFS)' SLOW_LIBS='$(call flow_corner_libs,SS)' SDC_FILE=$(FLOW_SDC) \
  PLATFORM_DIR=$(FLOW_PLATFORM) DEF_FILE=$(FLOW_FINAL_DEF) SPEF_FILE=$(FLOW_FINAL_SPEF) \
  'HOME_LOOP_REGS=$(call flow_setting,HOME_LOOP_REGS)' 'NEIGHBOR_LOOP_REGS=$(call flow_setting,NEIGHBOR_LOOP_REGS)' \
  $(1) $(OPENROAD_EXE) -exit $(FLOW_ROOT)/scripts/loop_report.tcl

layout-clock-final: $(FLOW_FINAL_GDS)
	env DEF_FILE=$(FLOW_FINAL_DEF) SPEF_FILE=$(FLOW_FINAL_SPEF) CLOCK_WINDOW='$(CLOCK_WINDOW)' CLOCK_SKEW=$(CLOCK_SKEW) \
	  REPORT_FILE=$(FLOW_REPORTS)/6_clock.rpt $(FLOW_CLOCK_REPORT)

layout-loops: $(FLOW_FINAL_GDS)
	rm -f $(FLOW_REPORTS)/6_loops.rpt
	$(call FLOW_LOOP_REPORT,REPORT_FILE=$(FLOW_REPORTS)/6_loops.rpt)

# the loop report has to fail when each loop must keep 200 ps of slack
layout-loops-tight: $(FLOW_FINAL_GDS)
	! $(call FLOW_LOOP_REPORT,LOOP_MARGIN=200)

layout-clock-tight: $(FLOW_RESULTS)/4_cts.odb
	! env DB_FILE=$< CLOCK_WINDOW='340 360' CLOCK_SKEW=10 $(FLOW_CLOCK_REPORT)

layout-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS) \
	  $(FLOW_PLACED) $(FLOW_PICTURE) $(FLOW_BUILD)/pfe_rotated.def $(FLOW_ROUTED)
