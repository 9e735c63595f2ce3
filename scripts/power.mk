# workload power of the final layout by unit and by clock gate, from the whole sign-off run, or from another run's
# folder in POWER_SIGNOFF with its netlist in POWER_NETLIST
POWER_SIGNOFF ?= $(BUILD)/signoff/pfe
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DIR     := $(BUILD)/power
POWER_BROKEN  := $(POWER_DIR)/broken
POWER_UNITS    = python3 scripts/power_units.py --power $(1) --report $(POWER_SIGNOFF)/report.json \
  --activity $(POWER_SIGNOFF)/activity/activity.tcl --netlist $(POWER_NETLIST) --limits signoff/pfe.limits.toml \
  --units $(2)/units.txt --gates $(2)/gates.txt

.PHONY: power-units power-units-broken drop-share

power-units:
	$(call POWER_UNITS,$(POWER_SIGNOFF)/power,$(POWER_DIR))

# the same on a copy of the power folder without instances.tsv, which passes only when the script refuses it for that
# reason
power-units-broken:
	rm -rf $(POWER_BROKEN) && mkdir -p $(POWER_BROKEN)/power
	cp $(filter-out %/instances.tsv,$(wildcard $(POWER_SIGNOFF)/power/*)) $(POWER_BROKEN)/power
	@status=0; $(call POWER_UNITS,$(POWER_BROKEN)/power,$(POWER_BROKEN)) > $(POWER_BROKEN)/log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -qxF 'power_units: no file $(POWER_BROKEN)/power/instances.tsv' $(POWER_BROKEN)/log; then \
	  echo "power-units-broken: the copy without instances.tsv is refused"; \
	else cat $(POWER_BROKEN)/log; echo "power-units-broken: the copy without instances.tsv is not refused for it"; exit 1; fi

# share of the workload's pair slots that the drop rules drop, from the model
drop-share:
	python3 scripts/drop_share.py tests/cases/workload
