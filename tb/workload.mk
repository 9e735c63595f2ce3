# sustained workload on the routed netlist, with the cycle figures judged against the model's prediction
WORKLOAD_DIR        := $(BUILD)/workload
WORKLOAD_CASE       := tests/cases/workload
WORKLOAD_SCRIPT     := scripts/workload_figures.py
WORKLOAD_LOG        := $(WORKLOAD_DIR)/good.log
# the slowest run seen took 1,185 s, in a rebuild of release 1.0 on another machine
WORKLOAD_TIME_LIMIT ?= 4800
WORKLOAD_JUDGE       = python3 $(WORKLOAD_SCRIPT) --log $(WORKLOAD_LOG) --status $(WORKLOAD_DIR)/good.status \
  --seconds $(WORKLOAD_DIR)/good.seconds

.PHONY: workload workload-broken workload-window-broken

workload: $(WORKLOAD_LOG) $(WORKLOAD_DIR)/predicted.txt
	@$(WORKLOAD_JUDGE) --prediction $(WORKLOAD_DIR)/predicted.txt

# the same judgement against a prediction one cycle off, which passes only when pair_cycles alone fails
workload-broken: $(WORKLOAD_LOG) $(WORKLOAD_DIR)/wrong.txt
	@$(WORKLOAD_JUDGE) --prediction $(WORKLOAD_DIR)/wrong.txt --expect-mismatch pair_cycles

# the same judgement on a copy of the log without the streaming window's end, which must give no judgement
workload-window-broken: $(WORKLOAD_LOG) $(WORKLOAD_DIR)/predicted.txt
	@grep -v '^FIGURE stream_end_ns' $(WORKLOAD_LOG) > $(WORKLOAD_DIR)/no_window_end.log
	@python3 $(WORKLOAD_SCRIPT) --log $(WORKLOAD_DIR)/no_window_end.log --status $(WORKLOAD_DIR)/good.status \
	  --prediction $(WORKLOAD_DIR)/predicted.txt; status=$$?; \
	  if [ $$status = 2 ]; then echo "workload: no judgement without the window's end, as required"; \
	  else echo "workload: the log without the window's end gave exit status $$status, not 2"; exit 1; fi

$(STAMPS)/workload.sum: $(NETLIST) always
	$(call input_sum,$(NETLIST) $(MODEL_FILES) $(BENCH_FILES) $(wildcard $(WORKLOAD_CASE)/*) $(SCAN_SCRIPT) \
	  tools/tools.mk design.json,$(SIM_VERSION); echo time limit $(WORKLOAD_TIME_LIMIT))

$(WORKLOAD_DIR)/cells.v: $(STAMPS)/workload.sum
	@mkdir -p $(@D)
	python3 $(SCAN_SCRIPT) cells --netlist $(NETLIST) --kit $(SCAN_KIT_MODELS) --output $@ $(MODEL_FILES)

# a run keeps its log, exit status and seconds whatever the outcome, and the targets above judge them
$(WORKLOAD_LOG): $(STAMPS)/workload.sum $(WORKLOAD_DIR)/cells.v
	@rm -f $(@:.log=.status) $(@:.log=.seconds)
	start=$$(date +%s); timeout --kill-after=60 $(WORKLOAD_TIME_LIMIT) \
	  $(call workload_simulation,$(NETLIST),$(WORKLOAD_DIR)/cells.v) > $@.new 2>&1; \
	  echo $$? > $(@:.log=.status); echo $$(( $$(date +%s) - start )) > $(@:.log=.seconds); mv $@.new $@

$(WORKLOAD_DIR)/predicted.txt: model/pfe_model.py model/tables.py $(WORKLOAD_CASE)/beats.hex
	@mkdir -p $(@D)
	python3 model/pfe_model.py cycles $(WORKLOAD_CASE) > $@.new
	mv $@.new $@

$(WORKLOAD_DIR)/wrong.txt: $(WORKLOAD_DIR)/predicted.txt
	awk '$$1 == "pair_cycles" { $$2 += 1 } { print }' $< > $@
