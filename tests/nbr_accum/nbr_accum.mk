# neighbor accumulator bench on the rtl, and on a copy whose forward select ignores the current bit
NACC_DIR         := $(BUILD)/nacc
NACC_BENCH       := tests/nbr_accum/nbr_accum_tb.sv
NACC_RTL         := rtl/pfe_nbr_accum.sv
NACC_FILES       := rtl/pfe_rf_128x64.sv rtl/pfe_clock_gate.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
NACC_SEEDS       := 1 2 3
NACC_BROKEN_RTL  := $(NACC_DIR)/broken/pfe_nbr_accum.sv
NACC_GOOD_LOGS   := $(NACC_SEEDS:%=$(NACC_DIR)/good_%.log)
NACC_BROKEN_LOGS := $(NACC_SEEDS:%=$(NACC_DIR)/broken_%.log)

.PHONY: nacc nacc-broken

nacc: $(NACC_GOOD_LOGS)
	@passed=0; failed=0; for seed in $(NACC_SEEDS); do log=$(NACC_DIR)/good_$$seed.log; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ "$$(cat $(NACC_DIR)/good_$$seed.status)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "pass  seed $$seed"; \
	  else failed=$$((failed + 1)); echo "FAIL  seed $$seed ($$log)"; grep -m 1 '^BENCH FAIL' $$log; fi; done; \
	echo "nacc: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# every seed has to fail on the broken copy
nacc-broken: $(NACC_BROKEN_LOGS)
	@passed=0; failed=0; for seed in $(NACC_SEEDS); do log=$(NACC_DIR)/broken_$$seed.log; \
	  if grep -q '^BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] \
	    && [ "$$(cat $(NACC_DIR)/broken_$$seed.status)" != 0 ]; then \
	    passed=$$((passed + 1)); echo "pass  seed $$seed fails as expected: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else failed=$$((failed + 1)); echo "FAIL  seed $$seed does not fail ($$log)"; fi; done; \
	echo "nacc-broken: $$passed passed, $$failed failed"; [ $$failed = 0 ]

$(STAMPS)/nacc.sum: always
	$(call input_sum,tools/tools.mk tests/nbr_accum/nbr_accum.mk $(NACC_RTL) $(NACC_FILES) $(NACC_BENCH),$(SIM_VERSION))

# the copy must differ from the rtl, so that a renamed signal stops the target rather than passing it
$(NACC_BROKEN_RTL): $(NACC_RTL) $(STAMPS)/nacc.sum
	@mkdir -p $(@D)
	sed '/assign forward =/s/ & operand_current\b//' $< > $@.new
	@if cmp -s $< $@.new; then rm $@.new; echo 'no current bit in the forward select of $<'; exit 1; fi
	mv $@.new $@

# a run keeps its log and exit status whatever the outcome, and the targets above judge them
$(NACC_DIR)/good_%.log: $(STAMPS)/nacc.sum
	@mkdir -p $(NACC_DIR)/cache
	$(NACC_SIM) $(NACC_RTL) $(NACC_FILES) $(NACC_BENCH) +seed=$* +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1; \
	  echo $$? > $(@:.log=.status); mv $@.new $@

$(NACC_DIR)/broken_%.log: $(NACC_BROKEN_RTL) $(STAMPS)/nacc.sum
	@mkdir -p $(NACC_DIR)/cache
	$(NACC_SIM) $(NACC_BROKEN_RTL) $(NACC_FILES) $(NACC_BENCH) +seed=$* +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1; \
	  echo $$? > $(@:.log=.status); mv $@.new $@
