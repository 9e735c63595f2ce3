# Kept-slot gating monitor beside the bench on the rtl, and on a copy whose last stage gates take scan_en inverted
GATING_DIR     := $(BUILD)/gating
GATING_MONITOR := tests/gating/pfe_gate_monitor.sv
GATING_PATCH   := tests/gating/stage_test_enable.patch
GATING_RUN     := drops

.PHONY: gating gating-broken

# the run passes, and its stage gates passed edges, stood closed in some cycles and passed none with the enable low
gating: $(GATING_DIR)/good.log
	@grep -E '^gating: ' $< || true
	@if [ "$$(cat $(GATING_DIR)/good.status)" = 0 ] && grep -qx 'BENCH PASS' $< \
	  && grep -qE '^gating: [1-9][0-9]* gated edges passed with the enable high, [1-9][0-9]* closed cycles, 0 edges with the enable low$$' $<; then \
	  echo "gate monitor passed ($<)"; else echo "gate monitor failed ($<)"; exit 1; fi

# the copy's run must report gated edges with the enable low at the last stage of both lanes
gating-broken: $(GATING_DIR)/broken.log
	@grep -E '^gating: ' $< || true
	@if grep -qE '^gating: .* [1-9][0-9]* edges with the enable low$$' $< \
	  && grep -q '^GATE FAIL lane 0 stage 38:' $< && grep -q '^GATE FAIL lane 1 stage 38:' $< \
	  && ! grep -qE '^GATE FAIL lane [01] stage ([0-9]|[12][0-9]|3[0-7]):' $<; then \
	  echo "gate monitor fails on the broken copy as it should ($<)"; else echo "gate monitor does not fail on the broken copy ($<)"; exit 1; fi

$(STAMPS)/gating.sum: always
	$(call input_sum,tools/tools.mk tests/gating/gating.mk $(GATING_MONITOR) $(GATING_PATCH) $(RTL_FILES) $(MODEL_FILES) \
	  $(BENCH_FILES) $(CASE_FILES),$(SIM_VERSION))

# a run keeps its log and exit status whatever the outcome, and the targets above judge them
$(GATING_DIR)/good.log: $(STAMPS)/gating.sum
	@mkdir -p $(GATING_DIR)/cache
	$(gating_simulation) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(GATING_MONITOR) +test=$(GATING_RUN) \
	  +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1; echo $$? > $(@:.log=.status); mv $@.new $@

# the patch must apply as it stands, without offset or fuzz
$(GATING_DIR)/broken.log: $(STAMPS)/gating.sum
	rm -rf $(GATING_DIR)/broken && mkdir -p $(GATING_DIR)/broken $(GATING_DIR)/cache
	cp --parents $(RTL_FILES) $(GATING_DIR)/broken
	patch -d $(GATING_DIR)/broken -p1 -F 0 --no-backup-if-mismatch < $(GATING_PATCH) > $(GATING_DIR)/broken/patch.out \
	  || { cat $(GATING_DIR)/broken/patch.out; echo '$(GATING_PATCH) does not apply'; exit 1; }
	! grep -H 'Hunk' $(GATING_DIR)/broken/patch.out || { echo '$(GATING_PATCH) does not apply cleanly'; exit 1; }
	$(gating_simulation) $(addprefix $(GATING_DIR)/broken/,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) $(GATING_MONITOR) \
	  +test=$(GATING_RUN) +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1; echo $$? > $(@:.log=.status); mv $@.new $@
