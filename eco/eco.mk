# Release 1.4: STATUS bit 3 (SATURATED) and the metal revision in the ID, made as a metal-only ECO on the spare cells of
# release 1.3.1's routed database.
#
# The committed sources stay release 1.3.1's, so that make rebuilds its database. The change stands in the patches
# of eco/, which apply to a copy of the sources under $(ECO_SRC); the copy's cases are written by its own, patched
# generator. Every run on the patched copy goes from the project's root with the copy's files.

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_PATCHES  := eco/rtl.patch $(sort $(filter-out eco/rtl.patch,$(wildcard eco/*.patch)))
ECO_SIGNOFF  := signoff/pfe_eco.toml
# the lists come from design.json itself, since the rules below run the project's rules with the copy's lists
ECO_BASE_RTL   := $(call design," ".join(d["files"]))
ECO_BASE_BENCH := $(call design," ".join(d["bench"]["files"]))
ECO_COPIED   := design.json $(ECO_BASE_RTL) $(ECO_BASE_BENCH) model/pfe_model.py model/tables.py \
  model/gen_cases.py tb/reset_tb.sv tb/scan_shift_tb.sv tests/lanes1/pfe_one_lane.sv tests/model/test_model.py \
  $(wildcard tests/nbr_accum/*.sv) constraints/pfe_func.sdc constraints/pfe_shift.sdc
# fault patches for the ECO's sign-off: release 1.3.1's LAST faults and the change's own, each written against the
# patched copy and moved under $(ECO_SRC), since sign-off plants them in a copy of the project and its build
ECO_FAULTS   := $(sort $(wildcard tests/faults/*.patch eco/faults/*.patch))

# the copy's file lists, as the copy's design.json gives them
ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_BENCH))

.PHONY: eco-src eco-sim eco-model eco-check eco-bench eco-synth

eco-src: $(ECO_SRC)/design.json

$(ECO_STAMPS)/src.sum: always
	$(call input_sum,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_FAULTS) eco/eco.mk eco/copy_design.py,python3 --version)

# each patch must apply as it stands, without offset or fuzz, and the cases come from the patched generator
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.out 2>&1 \
	    || { cat $(ECO_DIR)/patch.out; echo "$$patch does not apply"; exit 1; }; \
	  ! grep -H 'Hunk' $(ECO_DIR)/patch.out || { echo "$$patch does not apply cleanly"; exit 1; }; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > $(abspath $(ECO_DIR))/gen_cases.log
	python3 eco/copy_design.py design.json $(ECO_SRC) --output $@.new
	rm -rf $(ECO_DIR)/faults && mkdir -p $(ECO_DIR)/faults
	for patch in $(ECO_FAULTS); do \
	  sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO_SRC)/#' $$patch > $(ECO_DIR)/faults/$$(basename $$patch); \
	  patch --dry-run -d $(ECO_SRC) -p1 -F 0 < $$patch > /dev/null || { echo "$$patch does not apply to the copy"; exit 1; }; done
	mv $@.new $@

# the model's own checks, in the copy
eco-model: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 tests/model/test_model.py

# the bench runs of the patched copy in the simulator, with the project's rules and the copy's files
ECO_SIM_VARS = STAMPS=$(ECO_STAMPS) SIM_DIR=$(ECO_DIR)/sim 'RTL_FILES=$(ECO_RTL_FILES)' \
  'BENCH_FILES=$(ECO_BENCH_FILES)' 'CASE_FILES=$(shell find $(ECO_SRC)/tests/cases -type f 2>/dev/null | sort)'

eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory sim $(ECO_SIM_VARS)

# lock and design of the ECO's configuration, and the patched copy's bench with mutants and coverage
eco-check: $(ECO_SRC)/design.json
	signoff validate $(ECO_SIGNOFF)
	signoff run $(ECO_SIGNOFF) --only lock,design --out $(ECO_DIR)/signoff/design

$(ECO_STAMPS)/bench.sum: $(ECO_SRC)/design.json always
	$(call input_sum,$(ECO_SRC)/design.json $(ECO_SIGNOFF) signoff/pfe_eco.limits.toml $(ECO_RTL_FILES) $(MODEL_FILES) \
	  $(ECO_BENCH_FILES) $(shell find $(ECO_SRC)/tests/cases -type f 2>/dev/null | sort),signoff --version)

$(ECO_DIR)/signoff/bench.verdict: $(ECO_STAMPS)/bench.sum | $(FLOW_REGFILE)
	mkdir -p $(@D); set -o pipefail; signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage \
	  --out $(ECO_DIR)/signoff/bench | tee $(ECO_DIR)/signoff/bench.log
	tail -n 1 $(ECO_DIR)/signoff/bench.log > $@

eco-bench: $(ECO_DIR)/signoff/bench.verdict
	@cat $<

# synthesis of the patched copy, by the project's synthesis rule and script
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_SYNTH_VARS = STAMPS=$(ECO_STAMPS) SYNTH_DIR=$(ECO_SYNTH_DIR) 'RTL_FILES=$(ECO_RTL_FILES)'

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# the ECO stage, in the layout's eco variant: release 1.3.1's final database as its start, the change made on its spare
# cells by eco/eco.tcl from the taps and spares that eco/taps.py finds, then the layout flow's final report and GDS
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/pfe/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/pfe/eco
ECO_CELLS   := $(ECO_DIR)/cells.tcl
ECO_TAPS    := $(ECO_DIR)/taps.json
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
ECO_FLOW    = $(FLOW_MAKE) FLOW_VARIANT=eco $(FLOW_ROUTE_SETTINGS) CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT)
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco eco-taps

eco: $(ECO_GDS)
eco-taps: $(ECO_CELLS)

$(ECO_STAMPS)/taps.sum: $(FLOW_FINAL_GDS) always
	$(call input_sum,$(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def eco/taps.py,python3 --version)

$(ECO_CELLS): $(ECO_STAMPS)/taps.sum
	python3 eco/taps.py --netlist $(FLOW_RESULTS)/6_final.v --def $(FLOW_RESULTS)/6_final.def --liberty $(ECO_LIBERTY) \
	  --json $(ECO_TAPS).new --tcl $@.new
	mv $(ECO_TAPS).new $(ECO_TAPS)
	mv $@.new $@

$(ECO_STAMPS)/eco.sum: $(ECO_CELLS) $(FLOW_FINAL_GDS) always
	$(call flow_sum,$(ECO_CELLS) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc eco/eco.tcl $(FLOW_COMMON) \
	  $(FLOW_ROOT)/flow/groute.tcl,$(FLOW_ROUTE_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/pfe/eco $(FLOW_BUILD)/objects/asap7/pfe/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/pfe/eco
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_FLOW) ECO_CELLS=$(abspath $(ECO_CELLS)) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

# the project's scripts on the ECO's database and the patched copy, by the same rules as on release 1.3.1's. The scan
# chains are release 1.3.1's, since every used spare flop keeps its place on its chain.
ECO_NETLIST   := $(ECO_RESULTS)/6_final.v
ECO_DEF       := $(ECO_RESULTS)/6_final.def
ECO_SPEF      := $(ECO_RESULTS)/6_final.spef
ECO_CHAINS    := $(FLOW_REPORTS)/scan_chains.rpt
ECO_RUN_VARS   = STAMPS=$(ECO_STAMPS) 'RTL_FILES=$(ECO_RTL_FILES)' 'BENCH_FILES=$(ECO_BENCH_FILES)' NETLIST=$(ECO_NETLIST) \
  CHAIN_REPORT=$(ECO_CHAINS) SCAN_DIR=$(ECO_DIR)/scan SYNTH_DIR=$(ECO_SYNTH_DIR) FINAL_NETLIST=$(ECO_NETLIST) \
  EQUIV_DIR=$(abspath $(ECO_DIR))/eqcheck EQUIV_FINAL_DIR=$(abspath $(ECO_DIR))/eqcheck_final SPARES_USED=$(ECO_TAPS) \
  RESET_DIR=$(ECO_DIR)/reset RESET_BENCH=$(ECO_SRC)/tb/reset_tb.sv NACC_DIR=$(ECO_DIR)/nacc \
  NACC_RTL=$(ECO_SRC)/rtl/pfe_nbr_accum.sv NACC_BENCH=$(ECO_SRC)/tests/nbr_accum/nbr_accum_tb.sv \
  WORKLOAD_DIR=$(ECO_DIR)/workload WORKLOAD_CASE=$(ECO_SRC)/tests/cases/workload \
  POWER_SIGNOFF=$(BUILD)/signoff/pfe_eco POWER_NETLIST=$(ECO_NETLIST) POWER_DIR=$(ECO_DIR)/power \
  POWER_BROKEN=$(ECO_DIR)/power/broken SIGNOFF_TIMING=$(BUILD)/signoff/pfe_eco/timing \
  HOLD_DB=$(ECO_RESULTS)/6_final.odb HOLD_SPEF=$(ECO_SPEF) HOLD_CHAINS=$(ECO_CHAINS) \
  SPARES_BROKEN_DIR=$(ECO_DIR)/spares

ECO_SCRIPTS := eco-model eco-sim eco-reset eco-nacc eco-nacc-broken eco-scan eco-scan-broken eco-final-clock eco-loops \
  eco-slvt eco-layout-check eco-layout-check-spares-broken eco-layout-check-used-broken eco-final-equiv \
  eco-spares-strip-broken eco-workload eco-workload-broken eco-workload-window-broken eco-hold-buffers
ECO_AFTER_SIGNOFF := eco-macro-hold eco-power-units eco-power-units-broken eco-slack-moves

.PHONY: $(ECO_SCRIPTS) $(ECO_AFTER_SIGNOFF)

eco-reset eco-nacc eco-nacc-broken: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_RUN_VARS)

eco-scan eco-scan-broken eco-final-equiv eco-workload eco-workload-broken eco-workload-window-broken \
  eco-hold-buffers: $(ECO_GDS) $(ECO_CELLS)
	$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_RUN_VARS)

eco-macro-hold eco-power-units eco-power-units-broken:
	$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_RUN_VARS)

eco-final-clock: $(ECO_GDS)
	env DEF_FILE=$(ECO_DEF) SPEF_FILE=$(ECO_SPEF) CLOCK_WINDOW='$(CLOCK_WINDOW)' CLOCK_SKEW=$(CLOCK_SKEW) \
	  REPORT_FILE=$(ECO_REPORTS)/6_clock.rpt $(FLOW_CLOCK_REPORT)

eco-loops: $(ECO_GDS)
	rm -f $(ECO_REPORTS)/6_loops.rpt
	$(call FLOW_LOOP_REPORT,REPORT_FILE=$(ECO_REPORTS)/6_loops.rpt DEF_FILE=$(ECO_DEF) SPEF_FILE=$(ECO_SPEF))

eco-slvt: $(ECO_GDS)
	python3 scripts/slvt_share.py $(ECO_DEF)

# the floorplan check on the ECO's layout takes exactly the spares of the tap record as used
ECO_CHECK = env DEF_FILE=$(1) SYNTH_NETLIST=$(ECO_SYNTH_DIR)/pfe.v SPARES_USED=$(2) $(FLOW_OPEN) \
  $(FLOW_ROOT)/scripts/check_floorplan.tcl

eco-layout-check: $(ECO_GDS) $(ECO_CELLS) eco-synth
	$(call ECO_CHECK,$(ECO_DEF),$(ECO_TAPS))

# the same on a copy in which one spare group has lost its names, and with a record that lists one unused spare more
eco-layout-check-spares-broken: $(ECO_GDS) $(ECO_CELLS) eco-synth
	sed 's/spare_$(SPARE_BROKEN_GROUP)_/moved_$(SPARE_BROKEN_GROUP)_/g' $(ECO_DEF) > $(ECO_DIR)/spares_broken.def
	$(call ECO_CHECK,$(ECO_DIR)/spares_broken.def,$(ECO_TAPS)) > $(ECO_DIR)/spares_broken.log 2>&1; \
	  echo "exit $$?" >> $(ECO_DIR)/spares_broken.log
	@grep -E '^(PASS|FAIL) spares' $(ECO_DIR)/spares_broken.log || true
	@grep -qE '^FAIL spares .*grid cell $(subst _a,,$(SPARE_BROKEN_GROUP)) holds no spare group' $(ECO_DIR)/spares_broken.log \
	  && ! grep -qx 'exit 0' $(ECO_DIR)/spares_broken.log || { echo 'the check does not fail on the broken copy'; exit 1; }

eco-layout-check-used-broken: $(ECO_GDS) $(ECO_CELLS) eco-synth
	sed 's/"spares": {/"spares": {"unused": "spare_c0_r0_a_nand2_0", /' $(ECO_TAPS) > $(ECO_DIR)/taps_broken.json
	$(call ECO_CHECK,$(ECO_DEF),$(ECO_DIR)/taps_broken.json) > $(ECO_DIR)/used_broken.log 2>&1; \
	  echo "exit $$?" >> $(ECO_DIR)/used_broken.log
	@grep -E '^(PASS|FAIL) spares' $(ECO_DIR)/used_broken.log || true
	@grep -qE '^FAIL spares .*spare_c0_r0_a_nand2_0/A is listed as used and still tied' $(ECO_DIR)/used_broken.log \
	  && ! grep -qx 'exit 0' $(ECO_DIR)/used_broken.log || { echo 'the check does not fail on the broken record'; exit 1; }

# the spares' copy has to refuse the ECO's netlist when the record leaves out a spare that the change uses
eco-spares-strip-broken: $(ECO_GDS) $(ECO_CELLS) eco-synth
	mkdir -p $(ECO_DIR)/spares
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["spares"]["read_8"]; json.dump(r, sys.stdout)' \
	  $(ECO_TAPS) > $(ECO_DIR)/spares/taps_short.json
	! python3 scripts/strip_spares.py $(ECO_NETLIST) --used $(ECO_DIR)/spares/taps_short.json \
	  --synth $(ECO_SYNTH_DIR)/pfe.v --output $(ECO_DIR)/spares/broken_stripped.v > $(ECO_DIR)/spares/broken.log 2>&1
	grep 'spare outputs reach more than scan inputs' $(ECO_DIR)/spares/broken.log

# the hand-off views come from the ECO's database
$(ECO_RESULTS)/6_final.odb $(ECO_SPEF) $(ECO_NETLIST) $(ECO_DEF): $(ECO_GDS)

# endpoint slacks that moved by more than 5 ps from release 1.3.1's sign-off run to the ECO's, outside the new logic
ECO_OWN_ENDPOINTS := 'spare_c' 'u_regs.resp_rdata[3]' 'u_regs.resp_rdata[8]'

eco-slack-moves:
	python3 eco/slack_moves.py --start $(BUILD)/signoff/pfe/timing --eco $(BUILD)/signoff/pfe_eco/timing \
	  --new $(ECO_OWN_ENDPOINTS) > $(ECO_DIR)/slack_moves.txt
	grep -E '^(endpoints|worst|group)' $(ECO_DIR)/slack_moves.txt
