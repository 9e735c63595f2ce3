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
.PHONY: synth sim bench model equiv early clock signoff check test clean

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

# the bench in the sign-off simulator, with mutants
$(BUILD)/signoff/bench.verdict: $(STAMPS)/bench.sum
	mkdir -p $(BUILD)/signoff; set -o pipefail; signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench \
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

signoff:
	signoff run $(SIGNOFF)

# what CI runs
test:
	@passed=0; failed=0; for step in model sim check bench synth equiv layout early clock; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: make $$step"; fi; done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

clean:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# layout
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
$(FLOW_STAMPS)/import.sum: $(SYNTH_DIR)/pfe.v
.PHONY: flow
flow: layout
endif

# sign-off reads the register file's run-time abstract
ifneq ($(wildcard flow/flow.mk),)
check bench early: | $(FLOW_REGFILE)
$(BUILD)/signoff/bench.verdict $(BUILD)/signoff/pfe.early/report.json: | $(FLOW_REGFILE)
endif
