# hold buffers of the final layout by cause, at FF on its extracted parasitics, or of an archived run in HOLD_RUN
ifdef HOLD_RUN
HOLD_DB     := $(HOLD_RUN)/6_final.odb
HOLD_SPEF   := $(HOLD_RUN)/6_final.spef
HOLD_CHAINS := $(HOLD_RUN)/reports/scan_chains.rpt
else
HOLD_DB     := $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF   := $(FLOW_FINAL_SPEF)
HOLD_CHAINS := $(CHAIN_REPORT)
endif
HOLD_THREADS := 4
HOLD_MARGIN  := $(patsubst HOLD_SLACK_MARGIN=%,%,$(filter HOLD_SLACK_MARGIN=%,$(FLOW_CTS_SETTINGS)))
HOLD_REPORT = env DB_FILE=$(HOLD_DB) SPEF_FILE=$(HOLD_SPEF) CHAIN_REPORT=$(1) HOLD_MARGIN=$(HOLD_MARGIN) \
  FAST_LIBS='$(call flow_corner_libs,FF)' SDC_FILE=$(FLOW_SDC) \
  $(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit $(FLOW_ROOT)/scripts/hold_buffers.tcl

$(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL_SPEF): $(FLOW_FINAL_GDS)

.PHONY: hold-buffers hold-buffers-broken

hold-buffers: $(HOLD_DB) $(HOLD_SPEF) $(HOLD_CHAINS)
	$(call HOLD_REPORT,$(HOLD_CHAINS))

# the same on a copy of the chain report without its last chain, which the script has to refuse
hold-buffers-broken: $(HOLD_DB) $(HOLD_SPEF) $(HOLD_CHAINS)
	mkdir -p $(BUILD)/hold
	sed '$$d' $(HOLD_CHAINS) > $(BUILD)/hold/scan_chains_short.rpt
	! $(call HOLD_REPORT,$(BUILD)/hold/scan_chains_short.rpt)

# power of the clock network of the same layout at TT, from the timer's default activity, to compare layouts
.PHONY: clock-power
clock-power: $(HOLD_DB) $(HOLD_SPEF)
	env DB_FILE=$(HOLD_DB) SPEF_FILE=$(HOLD_SPEF) TYPICAL_LIBS='$(call flow_corner_libs,TT)' SDC_FILE=$(FLOW_SDC) \
	  $(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit $(FLOW_ROOT)/scripts/clock_power.tcl
