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

# The platform sets its own list of cells not to use, so the list goes on the command line. Flops stay LVT, and
# the RVT buffers are read only as the constraints' port driver.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* SDFH*_ASAP7_75t_SL

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' PLACED_DEF=$(FLOW_PLACED)

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS     := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_OPEN := env LEF_FILES='$(FLOW_LEFS)' QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# inputs of each stage, by content
FLOW_COMMON           := $(FLOW_CONFIG) $(FLOW_ROOT)/flow/rc.tcl $(wildcard $(FLOW_ROOT)/tools/hooks/*.tcl)
FLOW_IMPORT_INPUTS    := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_ROOT)/flow/import.tcl $(FLOW_COMMON)
FLOW_FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_synth.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl scan.tcl pins.tcl pdn.tcl)
FLOW_PLACE_INPUTS     := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_COMMON) \
  $(addprefix $(FLOW_ROOT)/flow/,scan.tcl repair.tcl)
FLOW_REPORT_INPUTS    := $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report.tcl $(FLOW_COMMON)
FLOW_PICTURE_INPUTS   := $(FLOW_PLACED) $(FLOW_ROOT)/scripts/layout_picture.tcl

# A stage's sum is rewritten only when its inputs' content or the settings change, and the stage follows its sum.
define flow_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(FLOW_DONT_USE) $(FLOW_CORES)'; $(OPENROAD_EXE) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: layout layout-floorplan layout-place layout-report layout-picture layout-check layout-check-rotated \
  layout-clean flow-force

layout: layout-report layout-picture layout-check
layout-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
layout-place: $(FLOW_RESULTS)/3_place.odb
layout-report: $(FLOW_PLACED)
layout-picture: $(FLOW_PICTURE)

flow-force:

$(FLOW_STAMPS)/import.sum: flow-force
	$(call flow_sum,$(FLOW_IMPORT_INPUTS))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb flow-force
	$(call flow_sum,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow-force
	$(call flow_sum,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/report.sum: $(FLOW_RESULTS)/3_place.odb flow-force
	$(call flow_sum,$(FLOW_REPORT_INPUTS))

$(FLOW_STAMPS)/picture.sum: $(FLOW_PLACED) flow-force
	$(call flow_sum,$(FLOW_PICTURE_INPUTS))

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

$(FLOW_PLACED): $(FLOW_STAMPS)/report.sum
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=3_report

$(FLOW_PICTURE): $(FLOW_STAMPS)/picture.sum
	env DEF_FILE=$(FLOW_PLACED) PICTURE=$@ $(FLOW_OPEN) $(FLOW_ROOT)/scripts/layout_picture.tcl

layout-check: $(FLOW_PLACED)
	env DEF_FILE=$(FLOW_PLACED) SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OPEN) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check has to fail on a copy of the placement with both species tables turned a quarter (DEF E, R270).
layout-check-rotated: $(FLOW_PLACED)
	sed -E '/u_species\.u_macro fakeram7_64x256/s/\) N /) E /' $(FLOW_PLACED) > $(FLOW_BUILD)/pfe_rotated.def
	! env DEF_FILE=$(FLOW_BUILD)/pfe_rotated.def SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OPEN) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS) \
	  $(FLOW_PLACED) $(FLOW_PICTURE) $(FLOW_BUILD)/pfe_rotated.def
