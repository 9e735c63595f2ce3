GATESYN      := gatesyn
POPPY        := poppy
EQCHECK      := eqcheck
LAYPNR       := laypnr
OPENROAD_EXE := $(shell command -v $(LAYPNR))

SYNTH_VERSION = $(GATESYN) --version
SIM_VERSION   = $(POPPY) --version
TOOL_VERSIONS = $(GATESYN) --version; $(POPPY) --version; $(EQCHECK) --version

ASAP7_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_NAMES := fakeram7_128x64 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
SYNTH_LIBS  := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                 OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
                 SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(ASAP7_LIBS)/asap7sc7p5t_$(group)) \
               $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIBS)/$(macro).lib)

# synthesis
$(SYNTH_DIR)/pfe.v: $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^Warning' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.txt

# rtl simulation, one run per bench entry
# a failing run keeps its log and is not repeated until an input changes, and the sim target judges the logs
$(SIM_DIR)/%.log: $(STAMPS)/sim.sum
	@mkdir -p $(SIM_DIR)/cache
	$(POPPY) sim --timescale 1ns/1ps --cache $(SIM_DIR)/cache --threads 1 --top $(BENCH_TOP) --seed 1 \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) +test=$* +period_ns=$(CORE_PERIOD_NS) > $@.new 2>&1 || true
	mv $@.new $@

# the lanes1 case on a one-lane build of the same bench
$(SIM_DIR)/lanes1.log: $(STAMPS)/sim.sum
	@mkdir -p $(SIM_DIR)/cache
	$(POPPY) sim --timescale 1ns/1ps --cache $(SIM_DIR)/cache --threads 1 --top $(BENCH_TOP) --top pfe_one_lane --seed 1 \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tests/lanes1/pfe_one_lane.sv +test=lanes1 +period_ns=$(CORE_PERIOD_NS) \
	  > $@.new 2>&1 || true
	mv $@.new $@

# equivalence of the synthesized netlist with the rtl
# the checker refuses links and inputs in its working folder, so it works in the real folder with its inputs in in/
EQUIV_DIR := $(realpath $(BUILD))/eqcheck
$(EQUIV_DIR)/result.txt: $(STAMPS)/equiv.sum
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top pfe $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e '/^module pfe(/,/);/{s/, *scan_out\b//;s/\bscan_out, *//}' -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(SYNTH_DIR)/pfe.v > $(EQUIV_DIR)/in/pfe.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(SYNTH_LIBS:%=%,)|' -e 's|, *\]|]|' tools/equiv_job.yaml > $(EQUIV_DIR)/in/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; echo "exit $$?" > result.new
	tail -5 $(EQUIV_DIR)/eqcheck.log
	mv $(EQUIV_DIR)/result.new $@

# layout flow
# the stock flow runs on the router through OPENROAD_EXE, and flow/flow.mk adds the design's settings
FLOW_MAKE ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_EXE)

# equivalence of the final netlist with the synthesized one, which the job above proves equal to the rtl. Registers
# pair by name, the scan flops are held in capture and the scan outputs come off both sides. The spare cells, which
# synthesis does not have, come out of the layout's copy first, with the scan inputs that they drove tied low. After
# a metal-only change SPARES_USED names its tap record, and the spares that it used stay in.
EQUIV_FINAL_DIR := $(realpath $(BUILD))/eqcheck_final
SPARES_USED     ?=
$(EQUIV_FINAL_DIR)/result.txt: $(STAMPS)/equiv_final.sum
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in $(EQUIV_FINAL_DIR)/spares
	sed -e '/^module pfe(/,/);/{s/, *scan_out\b//;s/\bscan_out, *//}' -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(SYNTH_DIR)/pfe.v > $(EQUIV_FINAL_DIR)/in/synth.v
	python3 scripts/strip_spares.py $(FINAL_NETLIST) --output $(EQUIV_FINAL_DIR)/spares/pfe.v \
	  $(if $(SPARES_USED),--used $(SPARES_USED) --synth $(SYNTH_DIR)/pfe.v)
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/^(\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	  $(EQUIV_FINAL_DIR)/spares/pfe.v > $(EQUIV_FINAL_DIR)/in/pfe.v
	sed -e 's|@LIBS@|$(SYNTH_LIBS:%=%,)|' -e 's|, *\]|]|' tools/equiv_final_job.yaml > $(EQUIV_FINAL_DIR)/in/job.yaml
	cd $(EQUIV_FINAL_DIR) && $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; echo "exit $$?" > result.new
	tail -5 $(EQUIV_FINAL_DIR)/eqcheck.log
	mv $(EQUIV_FINAL_DIR)/result.new $@

# scan shift simulation of a netlist: $(1) the netlist, $(2) the log, with the exit status beside it
# the cell models carry only zero delays, so their specify blocks stay off.
scan_simulation = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 4 --top scan_shift_tb --seed 1 \
  $(SCAN_DIR)/cells.v $(MODEL_FILES) $(1) $(SCAN_BENCH) -f $(SCAN_DIR)/chains.f > $(2).new 2>&1; \
  echo $$? > $(2:.log=.status); mv $(2).new $(2)

# reset simulation from an all-unknown start, followed by the design's files and the bench's plusargs
RESET_SIM = $(POPPY) sim --timescale 1ns/1ps --cache $(RESET_DIR)/cache --threads 1 --build-threads 2 --top reset_tb \
  --seed 1

# workload run of the bench on a netlist: $(1) the netlist, $(2) the cell models
# the cell models carry only zero delays, so their specify blocks stay off.
workload_simulation = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 1 --top $(BENCH_TOP) --seed 1 \
  $(2) $(MODEL_FILES) $(1) $(BENCH_FILES) +test=workload +period_ns=$(CORE_PERIOD_NS)

# neighbor accumulator bench, followed by the module's files and the bench's plusargs
NACC_SIM = $(POPPY) sim --timescale 1ns/1ps --cache $(NACC_DIR)/cache --threads 1 --top nbr_accum_tb --seed 1

# the bench with the gate monitor as a second top, followed by the design's files, the bench's and the monitor
gating_simulation = $(POPPY) sim --timescale 1ns/1ps --cache $(GATING_DIR)/cache --threads 1 --top $(BENCH_TOP) \
  --top pfe_gate_monitor --seed 1
