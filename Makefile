SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

# build/ links to a cache folder where that exists, and is a plain folder on a fresh checkout
BUILD := build
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SIM_DIR   := $(BUILD)/sim
SIGNOFF   := signoff/pfe.toml
FUNC_SDC  := constraints/pfe_func.sdc
SHIFT_SDC := constraints/pfe_shift.sdc

# design.json holds the file lists and the bench runs
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES      := $(call design," ".join(d["files"]))
BENCH_TOP      := $(call design,d["bench"]["top"])
BENCH_FILES    := $(call design," ".join(d["bench"]["files"]))
BENCH_RUNS     := $(call design," ".join(p.partition("=")[2] for p in d["bench"]["plusargs"]))
CORE_PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
MODEL_FILES    := $(sort $(wildcard sim/*.sv))
CASE_FILES     := $(shell find tests/cases -type f | sort)
SIM_RUNS       := $(BENCH_RUNS) lanes1
SIM_LOGS       := $(SIM_RUNS:%=$(SIM_DIR)/%.log)

include tools/tools.mk

# input sums
# a stamp holds the sums of a stage's inputs and tools, and is rewritten only when they change, so that a stage
# follows content rather than dates.
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
always:

$(STAMPS)/synth.sum: always
	$(call input_sum,design.json tools/tools.mk tools/synth.tcl $(FUNC_SDC) $(RTL_FILES),$(SYNTH_VERSION))

$(STAMPS)/sim.sum: always
	$(call input_sum,design.json tools/tools.mk $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(CASE_FILES) tests/lanes1/pfe_one_lane.sv,$(SIM_VERSION))

$(STAMPS)/equiv.sum: $(SYNTH_DIR)/pfe.v always
	$(call input_sum,$(SYNTH_DIR)/pfe.v tools/tools.mk tools/equiv_job.yaml $(RTL_FILES),$(TOOL_VERSIONS))

PLACED_DEF := $(BUILD)/flow/pfe_placed.def

$(STAMPS)/early.sum: $(PLACED_DEF) always
	$(call input_sum,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF) signoff/pfe.limits.toml design.json,signoff --version)

$(STAMPS)/bench.sum: always
	$(call input_sum,design.json $(SIGNOFF) signoff/pfe.limits.toml $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(CASE_FILES),signoff --version)

# stages
.PHONY: synth sim bench model equiv early clock signoff check test clean route final-equiv loops final-clock scan scan-broken \
  reset reset-broken slvt slvt-tight

synth: $(SYNTH_DIR)/pfe.v

sim: $(SIM_LOGS)
	@passed=0; failed=0; for run in $(SIM_RUNS); do \
	  if [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "pass  $$run"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$run ($(SIM_DIR)/$$run.log)"; fi; done; \
	echo "bench: $$passed passed, $$failed failed"; [ $$failed = 0 ]

equiv: $(EQUIV_DIR)/result.txt
	@cat $<; grep -qx 'exit 0' $<

# the early run judges the constraints and taps on the placed design
$(BUILD)/signoff/pfe.early/report.json: $(STAMPS)/early.sum
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

# the bench in the sign-off simulator, with mutants and, since the RTL freeze, coverage
$(BUILD)/signoff/bench.verdict: $(STAMPS)/bench.sum
	mkdir -p $(BUILD)/signoff; set -o pipefail; signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench \
	  | tee $(BUILD)/signoff/bench.log
	tail -n 1 $(BUILD)/signoff/bench.log > $@

bench: $(BUILD)/signoff/bench.verdict
	@cat $<

model:
	python3 tests/model/test_model.py

early: $(BUILD)/signoff/pfe.early/report.json

# clock tree and global route, with the clock report at both corners and no negative slack after global route
GROUTE_TIMING := $(BUILD)/flow/reports/asap7/pfe/base/5_1_grt_timing.rpt

clock: layout-clock-groute
	@head -n 2 $(GROUTE_TIMING)
	@awk 'NR <= 2 && ($$3 != "WNS" || $$10 != "WNS") { bad = 1 } NR <= 2 && ($$4 < 0 || $$11 < 0) { bad = 1 } \
	  END { if (NR < 2) bad = 1; exit bad }' $(GROUTE_TIMING) || { echo 'negative slack after global route'; exit 1; }

check:
	@diff <(tr ' ' '\n' <<< '$(RTL_FILES)' | sort) <(ls rtl/*.sv | sort) || { echo 'design.json does not list rtl/*.sv'; exit 1; }
	signoff validate $(SIGNOFF)
	signoff run $(SIGNOFF) --only lock,design --out $(BUILD)/signoff/design

# the whole sign-off on a layout rebuilt from the sources, with the project's own scripts beside it. SIGNOFF_ARGS=--record
# writes the run's figures into runs/signoff.csv, which later runs are compared with.
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := reset reset-broken nacc nacc-broken gating gating-broken scan scan-broken final-clock loops slvt layout-check \
  layout-check-spares-broken final-equiv spares-strip-broken workload workload-broken workload-window-broken hold-buffers

signoff: layout-final
	@failed=0; for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "failed: make $$step"; }; done; \
	signoff run $(SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for step in macro-hold power-units power-units-broken; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "failed: make $$step"; }; done; \
	echo "sign-off and scripts: $$failed failed"; [ $$failed = 0 ]

# hold slack at the SRAM input pins in both modes at SS and FF, from the whole sign-off run's timing tables, and the
# same against a limit of 200 ps, which it has to fail
SIGNOFF_TIMING := $(BUILD)/signoff/pfe/timing

.PHONY: macro-hold macro-hold-tight

macro-hold:
	python3 scripts/macro_hold.py --timing $(SIGNOFF_TIMING)

macro-hold-tight:
	! python3 scripts/macro_hold.py --timing $(SIGNOFF_TIMING) --limit 200

# what CI runs
test:
	@passed=0; failed=0; for step in model sim reset reset-broken nacc nacc-broken gating gating-broken check bench synth equiv layout early clock \
	  route final-equiv scan scan-broken loops final-clock slvt handoff-ci; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: make $$step"; fi; done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

clean:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# layout
include flow/flow.mk
include flow/handoff.mk
$(FLOW_STAMPS)/import.sum: $(SYNTH_DIR)/pfe.v
.PHONY: flow
flow: layout

# sign-off reads the register file's run-time abstract
check bench early: | $(FLOW_REGFILE)
$(BUILD)/signoff/bench.verdict $(BUILD)/signoff/pfe.early/report.json: | $(FLOW_REGFILE)

# detailed route: no router marker and no negative slack at either corner, unless signoff/pending lists them
ROUTE_DRC    := $(FLOW_REPORTS)/5_route_drc.rpt
ROUTE_TIMING := $(FLOW_REPORTS)/5_route_timing.rpt

route: layout-route-report
	@test -f $(ROUTE_DRC) || { echo 'no router report $(ROUTE_DRC)'; exit 1; }
	@markers=$$(grep -c '^violation type' $(ROUTE_DRC) || true); echo "router markers: $$markers"; \
	if [ "$$markers" != 0 ] && ! grep -q '^pfe:routing ' signoff/pending; then echo 'router markers after detailed route'; exit 1; fi
	@head -n 2 $(ROUTE_TIMING)
	@awk 'NR <= 2 && ($$3 != "WNS" || $$10 != "WNS") { bad = 1 } NR <= 2 && ($$4 < 0 || $$11 < 0) { bad = 1 } \
	  END { if (NR < 2) bad = 1; exit bad }' $(ROUTE_TIMING) \
	  || grep -q '^pfe:slack ' signoff/pending || { echo 'negative slack after detailed route'; exit 1; }

# equivalence of the final netlist with the synthesized one, and so with the rtl
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
$(FINAL_NETLIST): $(FLOW_FINAL_GDS)

$(STAMPS)/equiv_final.sum: $(FINAL_NETLIST) always
	$(call input_sum,$(FINAL_NETLIST) $(SYNTH_DIR)/pfe.v tools/tools.mk tools/equiv_final_job.yaml \
	  scripts/strip_spares.py $(SPARES_USED),$(TOOL_VERSIONS))

final-equiv: equiv $(EQUIV_FINAL_DIR)/result.txt
	@cat $(EQUIV_FINAL_DIR)/result.txt; grep -qx 'exit 0' $(EQUIV_FINAL_DIR)/result.txt

# the spares' copy has to refuse a netlist in which a spare's tie drives a register's data input
.PHONY: spares-strip-broken
spares-strip-broken: $(FINAL_NETLIST)
	mkdir -p $(BUILD)/spares
	perl -0pe 's/(SDFHx\d_ASAP7_75t_L \\g_lane[^;]*?\.D\()[^)]*\)/$$1spare_c0_r0_a_high)/' $< > $(BUILD)/spares/broken.v
	grep -q 'spare_c0_r0_a_high)' $(BUILD)/spares/broken.v || { echo 'no register was rewired in the broken copy'; exit 1; }
	! python3 scripts/strip_spares.py $(BUILD)/spares/broken.v --output $(BUILD)/spares/broken_stripped.v > $(BUILD)/spares/broken.log 2>&1
	grep 'spare outputs reach more than scan inputs' $(BUILD)/spares/broken.log

# project scripts on the final layout
loops: layout-loops
final-clock: layout-clock-final

# the SLVT share of the final layout, and the same count against a limit of 5% that it has to fail
slvt: $(FLOW_FINAL_GDS)
	python3 scripts/slvt_share.py $(FLOW_RESULTS)/6_final.def

slvt-tight: $(FLOW_FINAL_GDS)
	! python3 scripts/slvt_share.py --limit 5 $(FLOW_RESULTS)/6_final.def

# scan shift simulation of the routed netlist
NETLIST           ?= $(FINAL_NETLIST)
CHAIN_REPORT      ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_DIR          := $(BUILD)/scan
SCAN_SCRIPT       := scripts/scan_shift.py
SCAN_BENCH        := tb/scan_shift_tb.sv
SCAN_KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BROKEN_CHAIN ?= 7
SCAN_BREAK        ?= skip
SCAN_BROKEN       := $(SCAN_DIR)/broken_$(SCAN_BREAK)_$(SCAN_BROKEN_CHAIN)
SCAN_INPUTS       := $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.f $(SCAN_BENCH) $(MODEL_FILES) tools/tools.mk

.PHONY: scan scan-broken

scan: $(SCAN_DIR)/good.log
	@python3 $(SCAN_SCRIPT) judge --report $(CHAIN_REPORT) --log $< --status $(SCAN_DIR)/good.status

# the same check on a copy with one chain mis-wired, which passes only when that chain alone fails
scan-broken: $(SCAN_BROKEN).log
	@python3 $(SCAN_SCRIPT) judge --report $(CHAIN_REPORT) --log $< --status $(SCAN_BROKEN).status \
	  --expect-fail $(SCAN_BROKEN_CHAIN)

# cell models under the netlist's names, and the chain lengths as plusargs
$(SCAN_DIR)/cells.v: $(NETLIST) $(SCAN_SCRIPT) $(MODEL_FILES)
	@mkdir -p $(@D)
	python3 $(SCAN_SCRIPT) cells --netlist $(NETLIST) --kit $(SCAN_KIT_MODELS) --output $@ $(MODEL_FILES)

$(SCAN_DIR)/chains.f: $(CHAIN_REPORT) $(NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	python3 $(SCAN_SCRIPT) plusargs --report $(CHAIN_REPORT) --netlist $(NETLIST) --output $@

$(SCAN_BROKEN).v: $(NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	python3 $(SCAN_SCRIPT) break --netlist $< --chain $(SCAN_BROKEN_CHAIN) --mode $(SCAN_BREAK) --output $@

# a run keeps its log and exit status whatever the outcome, and the targets above judge them
$(SCAN_DIR)/good.log: $(NETLIST) $(SCAN_INPUTS)
	$(call scan_simulation,$<,$@)

$(SCAN_BROKEN).log: $(SCAN_BROKEN).v $(SCAN_INPUTS)
	$(call scan_simulation,$<,$@)
# the chains are stitched again on the built tree
$(CHAIN_REPORT): $(FLOW_RESULTS)/4_cts.odb

# hold buffers by cause
include scripts/hold.mk

# workload power by unit and clock gate
include scripts/power.mk

# workload run of the routed netlist
include tb/workload.mk

# neighbor accumulator bench
include tests/nbr_accum/nbr_accum.mk

# kept-slot gating monitor
include tests/gating/gating.mk

# reset simulation
# each patch in tests/reset takes the reset off one flop in a copy of the rtl, and its run must fail with every line
# of the patch's .expect file in its log
RESET_DIR     := $(BUILD)/reset
RESET_BENCH   := tb/reset_tb.sv
RESET_PATCHES := $(sort $(wildcard tests/reset/*.patch))
RESET_LOGS    := $(RESET_PATCHES:tests/reset/%.patch=$(RESET_DIR)/%.log)

$(STAMPS)/reset.sum: always
	$(call input_sum,design.json tools/tools.mk $(RTL_FILES) $(MODEL_FILES) $(RESET_BENCH) $(wildcard tests/reset/*),\
	  $(SIM_VERSION))

# a log ends with the simulator's exit code
$(RESET_DIR)/good.log: $(STAMPS)/reset.sum
	@mkdir -p $(RESET_DIR)/cache
	$(RESET_SIM) $(RTL_FILES) $(MODEL_FILES) $(RESET_BENCH) +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1; \
	  echo "exit $$?" >> $@.new
	mv $@.new $@

# the patch must apply as it stands, without offset or fuzz
$(RESET_DIR)/%.log: tests/reset/%.patch $(STAMPS)/reset.sum
	rm -rf $(RESET_DIR)/$* && mkdir -p $(RESET_DIR)/$* $(RESET_DIR)/cache
	cp --parents $(RTL_FILES) $(RESET_DIR)/$*
	patch -d $(RESET_DIR)/$* -p1 -F 0 --no-backup-if-mismatch < $< > $(RESET_DIR)/$*/patch.out \
	  || { cat $(RESET_DIR)/$*/patch.out; echo '$< does not apply'; exit 1; }
	! grep -H 'Hunk' $(RESET_DIR)/$*/patch.out || { echo '$< does not apply cleanly'; exit 1; }
	$(RESET_SIM) $(addprefix $(RESET_DIR)/$*/,$(RTL_FILES)) $(MODEL_FILES) $(RESET_BENCH) +period_ns=$(CORE_PERIOD_NS) \
	  > $@.new 2>&1; echo "exit $$?" >> $@.new
	mv $@.new $@

.PHONY: reset reset-broken

reset: $(RESET_DIR)/good.log
	@grep -E '^(pass|FAIL) |^reset: ' $< || true
	@if tail -n 1 $< | grep -qx 'exit 0' && grep -qE '^reset: [0-9]+ passed, 0 failed$$' $<; then \
	  echo "reset simulation passed ($<)"; else echo "reset simulation failed ($<)"; exit 1; fi

reset-broken: $(RESET_LOGS)
	@passed=0; failed=0; for patch in $(RESET_PATCHES); do \
	  name=$$(basename $$patch .patch); log=$(RESET_DIR)/$$name.log; expect=tests/reset/$$name.expect; \
	  if [ -s $$expect ] && ! tail -n 1 $$log | grep -qx 'exit 0' \
	    && grep -qE '^reset: [0-9]+ passed, [1-9][0-9]* failed$$' $$log \
	    && (while IFS= read -r line; do grep -qF -- "$$line" $$log || exit 1; done < $$expect); then \
	    passed=$$((passed + 1)); echo "pass  $$name fails as expected"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name does not fail as $$expect says ($$log)"; fi; \
	done; \
	echo "reset-broken: $$passed passed, $$failed failed"; [ $$failed = 0 ] && [ $$passed != 0 ]
