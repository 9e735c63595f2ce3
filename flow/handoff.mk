# sources
# an archived run is handed off by naming its folder of final results, its sign-off folder, the register file abstract
# that it was routed with, and its number. An empty HANDOFF_SIGNOFF hands off a layout that has no whole sign-off run,
# and the manifest records that no sign-off figures are included. A layout made by an ECO names the database that it
# started from in HANDOFF_START; the released layout comes from the sources and has none.
HANDOFF_SOURCE  ?= $(FLOW_RESULTS)
HANDOFF_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/pfe
HANDOFF_START   ?=
HANDOFF_REGFILE ?= $(FLOW_REGFILE)
HANDOFF_RUN     ?=

# views
HANDOFF_DIR     := $(FLOW_ROOT)/build/handoff
HANDOFF_WORK    := $(FLOW_ROOT)/build/handoff_work
HANDOFF_THREADS := 8
HANDOFF_TOLERANCE ?=

HANDOFF_DB      := $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_OPEN     = /usr/bin/time -f '%e s wall, %M kB' -o $(1).time $(OPENROAD_EXE) -no_init -no_splash \
  -threads $(HANDOFF_THREADS) -exit $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
HANDOFF_CORNERS := ss ff
HANDOFF_VIEWS   := pfe.gds pfe.lef pfe.v pfe_physical.v $(HANDOFF_CORNERS:%=pfe_func_%.lib) \
  $(HANDOFF_CORNERS:%=pfe_%.spef) pfe_func.sdc pfe_shift.sdc $(if $(HANDOFF_SIGNOFF),signoff_figures.json)
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/,$(sort $(HANDOFF_VIEWS)))

.PHONY: handoff handoff-check handoff-check-broken handoff-ci handoff-clean

handoff: $(HANDOFF_DIR)/manifest.json

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef: $(FLOW_FINAL_GDS)

# the timing models are written from constraints without the port driver, which the model would otherwise count
# into every arc, the clock port's too.
$(HANDOFF_WORK)/pfe_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# timing model and parasitics, one corner a session. The model writer drops the bound of each reset and writes the
# clock-to-output and insertion arcs without the derates, so those arcs are added afterwards from the session's figures.
HANDOFF_RESETS := rst_n apb_rst_n

$(HANDOFF_DIR)/pfe_func_%.lib $(HANDOFF_DIR)/pfe_%.spef: $(HANDOFF_DB) $(HANDOFF_WORK)/pfe_func_model.sdc \
  $(FLOW_ROOT)/flow/handoff_model.tcl $(FLOW_ROOT)/flow/rc.tcl $(FLOW_ROOT)/flow/handoff_arcs.py
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	env DB_FILE=$(HANDOFF_DB) 'LIB_FILES=$(call flow_corner_libs,$(call handoff_corner,$*))' \
	  SDC_FILE=$(HANDOFF_WORK)/pfe_func_model.sdc LIBRARY_NAME=pfe_func_$* LIB_FILE=$(HANDOFF_WORK)/pfe_func_$*_written.lib \
	  SPEF_FILE=$(HANDOFF_DIR)/pfe_$*.spef PLATFORM_DIR=$(FLOW_PLATFORM) RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  'RESET_PORTS=$(HANDOFF_RESETS)' FIGURES_FILE=$(HANDOFF_WORK)/arcs_$*.tsv \
	  $(call HANDOFF_OPEN,$(HANDOFF_WORK)/model_$*.log,$(FLOW_ROOT)/flow/handoff_model.tcl)
	grep -E '^(worst slack|mean clock|arc figures)' $(HANDOFF_WORK)/model_$*.log; cat $(HANDOFF_WORK)/model_$*.log.time
	python3 $(FLOW_ROOT)/flow/handoff_arcs.py --model $(HANDOFF_WORK)/pfe_func_$*_written.lib \
	  --figures $(HANDOFF_WORK)/arcs_$*.tsv --constraints $(HANDOFF_WORK)/pfe_func_model.sdc \
	  --output $(HANDOFF_DIR)/pfe_func_$*.lib --record $(HANDOFF_WORK)/pfe_func_$*.arcs.json
handoff_corner = $(if $(filter ss,$(1)),SS,FF)

# abstract and netlists
$(HANDOFF_DIR)/pfe.lef $(HANDOFF_DIR)/pfe.v $(HANDOFF_DIR)/pfe_physical.v &: $(HANDOFF_DB) \
  $(FLOW_ROOT)/flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	env DB_FILE=$(HANDOFF_DB) WORK_DIR=$(HANDOFF_WORK) ABSTRACT_FILE=$(HANDOFF_DIR)/pfe.lef NETLIST_FILE=$(HANDOFF_DIR)/pfe.v \
	  PHYSICAL_NETLIST_FILE=$(HANDOFF_DIR)/pfe_physical.v \
	  $(call HANDOFF_OPEN,$(HANDOFF_WORK)/abstract.log,$(FLOW_ROOT)/flow/handoff_abstract.tcl)
	grep '^physical-only' $(HANDOFF_WORK)/abstract.log; cat $(HANDOFF_WORK)/abstract.log.time

$(HANDOFF_DIR)/pfe.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pfe_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pfe_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# a missing sign-off report stops the hand-off
$(HANDOFF_DIR)/signoff_figures.json: $(FLOW_ROOT)/flow/handoff_manifest.py always
	@mkdir -p $(@D) && rm -f $@ $(HANDOFF_DIR)/manifest.json
	python3 $(FLOW_ROOT)/flow/handoff_manifest.py figures --report $(HANDOFF_SIGNOFF)/report.json --output $@

# run records, and the manifest of all files with the commit and the run
$(HANDOFF_DIR)/manifest.json: $(HANDOFF_FILES) $(wildcard $(FLOW_ROOT)/runs/*) $(FLOW_ROOT)/flow/handoff_manifest.py always
	rm -rf $(HANDOFF_DIR)/runs && cp -r $(FLOW_ROOT)/runs $(HANDOFF_DIR)/runs
	$(if $(HANDOFF_SIGNOFF),,rm -f $(HANDOFF_DIR)/signoff_figures.json)
	python3 $(FLOW_ROOT)/flow/handoff_manifest.py manifest --folder $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) \
	  --signoff '$(HANDOFF_SIGNOFF)' --run '$(HANDOFF_RUN)' --work $(HANDOFF_WORK) --start '$(HANDOFF_START)'

# flat port timing of the final layout on the router, the check's reference at every run, one corner a session
HANDOFF_SPEF := $(HANDOFF_SOURCE)/6_final.spef

$(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF_DB) $(HANDOFF_SPEF) $(FUNC_SDC) $(FLOW_ROOT)/scripts/port_timing.tcl
	@mkdir -p $(@D)
	env DB_FILE=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF) 'LIB_FILES=$(call flow_corner_libs,$(call handoff_corner,$*))' \
	  SDC_FILE=$(FLOW_ROOT)/$(FUNC_SDC) RESULT_FILE=$@ \
	  $(call HANDOFF_OPEN,$(HANDOFF_WORK)/flat_$*.log,$(FLOW_ROOT)/scripts/port_timing.tcl)
	grep -E '^(worst slack|reference register|port checks)' $(HANDOFF_WORK)/flat_$*.log; cat $(HANDOFF_WORK)/flat_$*.log.time

HANDOFF_FLAT := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_%.tsv)

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)

# read-back check of the views against the committed constraints, the kit, the router's flat run and the flat sign-off
HANDOFF_CHECK = python3 $(FLOW_ROOT)/scripts/handoff_check.py --signoff '$(HANDOFF_SIGNOFF)' --flat $(HANDOFF_WORK) \
  --constraints $(FLOW_ROOT)/constraints --runs $(FLOW_ROOT)/runs --tech-lef $(firstword $(FLOW_LEFS)) \
  --lefs '$(filter-out $(firstword $(FLOW_LEFS)) $(FLOW_REGFILE),$(FLOW_LEFS)) $(HANDOFF_REGFILE)' \
  --driver-lib $(foreach corner,SS FF,$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz) \
  --libs '$(call flow_corner_libs,SS)' --threads $(HANDOFF_THREADS) \
  $(if $(HANDOFF_TOLERANCE),--tolerance $(HANDOFF_TOLERANCE))

handoff-check: $(HANDOFF_DIR)/manifest.json $(HANDOFF_FLAT)
	$(HANDOFF_CHECK) --folder $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check

# the views and their check on a layout without a whole sign-off run, as in CI
handoff-ci:
	$(MAKE) --no-print-directory handoff-check HANDOFF_SIGNOFF=

# the check on copies with one view damaged and the manifest written again, so that only the view's own check can
# find it. Each copy must fail, with the checks named for its kind among the failures.
HANDOFF_BROKEN := lef-pin lib-setup lib-reset
handoff_expect_lef-pin   := lef pins,abstract and wrapper
handoff_expect_lib-setup := timing ss,sign-off timing ss
handoff_expect_lib-reset := liberty ss arcs,timing ss

define handoff_broken
	rm -rf $(HANDOFF_WORK)/broken_$(1) && cp -al $(HANDOFF_DIR) $(HANDOFF_WORK)/broken_$(1)
	python3 $(FLOW_ROOT)/scripts/handoff_damage.py --folder $(HANDOFF_WORK)/broken_$(1) --kind $(1)
	python3 $(FLOW_ROOT)/flow/handoff_manifest.py manifest --folder $(HANDOFF_WORK)/broken_$(1) \
	  --source $(HANDOFF_SOURCE) --signoff '$(HANDOFF_SIGNOFF)' --run '$(HANDOFF_RUN)' --work $(HANDOFF_WORK) --start '$(HANDOFF_START)'
	$(HANDOFF_CHECK) --folder $(HANDOFF_WORK)/broken_$(1) --work $(HANDOFF_WORK)/broken_$(1).check \
	  > $(HANDOFF_WORK)/broken_$(1).log 2>&1; echo "exit $$?" >> $(HANDOFF_WORK)/broken_$(1).log
	@grep '^FAIL' $(HANDOFF_WORK)/broken_$(1).log || true
	@tail -n 1 $(HANDOFF_WORK)/broken_$(1).log | grep -qx 'exit 1' || { echo '$(1): the check did not fail'; exit 1; }
	@expect='$(handoff_expect_$(1))'; IFS=,; for name in $$expect; do grep -q "^FAIL  $$name " $(HANDOFF_WORK)/broken_$(1).log \
	  || { echo "$(1): $$name did not fail"; exit 1; }; done
	@echo '$(1): the check fails as it should'

endef

handoff-check-broken: $(HANDOFF_DIR)/manifest.json $(HANDOFF_FLAT)
	$(foreach kind,$(HANDOFF_BROKEN),$(call handoff_broken,$(kind)))
