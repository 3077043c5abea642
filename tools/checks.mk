# ============================================================================
# checks.mk  Simulator runs of the reset and scan checks
# ============================================================================

SIM          ?= poppy
PNR          ?= laypnr
OUT          ?= build/icu
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS       ?= $(OUT)/checks

export PLATFORM_DIR

.PHONY: xcheck xcheck_bad scan_sim scan_sim_bad

# ============================================================================
# Four-state reset check
# ============================================================================

# RTL and macro models as the design description lists them; the ECO
# names its patched copy
XCHECK_DESIGN ?= designs/icu.json
XCHECK_BENCH  ?= tb/xcheck_tb.sv
XCHECK_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_DESIGN)) \
                 $(XCHECK_BENCH)
XCHECK_RUN   = $(SIM) sim --seed 1 --timescale 1ns/1ps

$(CHECKS)/xcheck.f: $(XCHECK_DESIGN)
	mkdir -p $(CHECKS)
	printf '%s\n' $(XCHECK_FILES) > $@

xcheck: $(CHECKS)/xcheck.f
	$(XCHECK_RUN) -f $< --top xcheck_tb > $(CHECKS)/xcheck.log 2>&1; \
	    status=$$?; grep -m 10 'xcheck_tb: ' $(CHECKS)/xcheck.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^xcheck_tb: PASS' $(CHECKS)/xcheck.log; then \
	        echo "xcheck: FAIL  see $(CHECKS)/xcheck.log"; exit 1; fi; \
	    echo "xcheck: PASS"

# The check must find the register block's outputs unknown when the
# fabric reset never reaches it
xcheck_bad: $(CHECKS)/xcheck.f
	$(XCHECK_RUN) -f $< tests/cases/xcheck_fab_reset_stuck.sv \
	    --top xcheck_tb --top xcheck_fab_reset_stuck > $(CHECKS)/xcheck_bad.log 2>&1; \
	    status=$$?; grep -m 3 'unknown:' $(CHECKS)/xcheck_bad.log; \
	    if [ $$status -eq 0 ]; then echo "xcheck_bad: FAIL  the check passed a register block left out of reset"; exit 1; fi; \
	    if ! grep -q 'unknown:.* irq' $(CHECKS)/xcheck_bad.log; then \
	        echo "xcheck_bad: FAIL  the run did not report irq unknown, see $(CHECKS)/xcheck_bad.log"; exit 1; fi; \
	    echo "xcheck_bad: PASS  the check refused the bad input"

# ============================================================================
# Scan shift simulation
# ============================================================================

# The stitched netlist, or one written from the placed database, and the
# chain list that stitching wrote beside it
SCAN_DB      ?= $(OUT)/placed.odb
SCAN_NETLIST ?= $(CHECKS)/scan_netlist.v
SCAN_CHAINS  ?= $(dir $(SCAN_DB))scan_chains.txt
CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv sim/models/fakeram7_64x28.sv
SCAN_RUN      = $(SIM) sim --seed 1 -nospecify --threads 4 -f files.f --top scan_sim_tb

# The chain whose scan input is tied low in the bad input, and the flop
SCAN_CUT_CHAIN := 7
SCAN_CUT_FLOP  := 1000

$(CHECKS)/scan_netlist.v: $(SCAN_DB) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)
	LAYOUT_DB=$(SCAN_DB) NETLIST_FILE=$@ $(PNR) -exit scripts/write_netlist.tcl > $(CHECKS)/scan_netlist.log 2>&1 \
	    || (tail -25 $(CHECKS)/scan_netlist.log; exit 1)

# prepare, simulate and check one netlist in one folder
define scan_shift
	python3 scripts/scan_sim.py prepare --netlist $(1) --chains $(SCAN_CHAINS) --cell-models $(CELL_MODELS) \
	    --project-models $(MACRO_MODELS) --work $(2)
	cd $(2) && $(SCAN_RUN) > sim.log 2>&1 || (tail -25 sim.log; echo "scan_sim: FAIL  the simulation did not run"; exit 1)
endef

scan_sim: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan)
	python3 scripts/scan_sim.py check --chains $(SCAN_CHAINS) --work $(CHECKS)/scan

scan_sim_bad: $(SCAN_NETLIST)
	mkdir -p $(CHECKS)/scan_cut
	python3 scripts/scan_sim.py cut --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --chain $(SCAN_CUT_CHAIN) --flop $(SCAN_CUT_FLOP) --out $(CHECKS)/scan_cut/netlist.v
	$(call scan_shift,$(CHECKS)/scan_cut/netlist.v,$(CHECKS)/scan_cut)
	python3 scripts/scan_sim.py check --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_cut > $(CHECKS)/scan_cut/check.log; \
	    status=$$?; grep FAIL $(CHECKS)/scan_cut/check.log; \
	    if [ $$status -eq 0 ]; then echo "scan_sim_bad: FAIL  the check passed a cut chain"; exit 1; fi; \
	    if ! grep -Eq '^FAIL  chain +$(SCAN_CUT_CHAIN) ' $(CHECKS)/scan_cut/check.log; then \
	        echo "scan_sim_bad: FAIL  chain $(SCAN_CUT_CHAIN) was not reported"; exit 1; fi; \
	    echo "scan_sim_bad: PASS  the check refused the cut chain"

# ============================================================================
# Interrupt cause rule on the RTL it was written against
# ============================================================================

# The release 1.2 bench on release 1.1's RTL must fail its interrupts run
# through the cause rule and the core reset sweep, at the offset where the
# end result meets the first cycle of the core reset
INTERRUPTS_BAD_RTL   ?= $(BUILD)/eco/icu.json
INTERRUPTS_BAD_BENCH ?= $(BUILD)/eco2/icu.json
INTERRUPTS_BAD_DIR   ?= $(BUILD)/eco2/interrupts_1v1_bad

interrupts_1v1_bad: $(INTERRUPTS_BAD_RTL) $(INTERRUPTS_BAD_BENCH)
	mkdir -p $(INTERRUPTS_BAD_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["bench"]["files"]))' \
	    $(INTERRUPTS_BAD_RTL) $(INTERRUPTS_BAD_BENCH) > $(INTERRUPTS_BAD_DIR)/files.f
	$(SIM) sim --seed 1 --timescale 1ns/1ps -f $(INTERRUPTS_BAD_DIR)/files.f --top icu_tb +test=interrupts \
	    > $(INTERRUPTS_BAD_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -m 4 'irq cause rule: IRQ_STATUS\|step aborted by a core reset at offset\|offsets aborted' $(INTERRUPTS_BAD_DIR)/sim.log; \
	    offsets=$$(grep -c 'check failed: step aborted by a core reset at offset' $(INTERRUPTS_BAD_DIR)/sim.log); \
	    if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $(INTERRUPTS_BAD_DIR)/sim.log; then \
	        echo "interrupts_1v1_bad: FAIL  the simulation did not run, see $(INTERRUPTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -q '^BENCH FAIL' $(INTERRUPTS_BAD_DIR)/sim.log || grep -q '^BENCH PASS' $(INTERRUPTS_BAD_DIR)/sim.log; then \
	        echo "interrupts_1v1_bad: FAIL  the bench passed release 1.1's RTL"; exit 1; fi; \
	    if ! grep -q 'check failed: irq cause rule: IRQ_STATUS.DONE raised' $(INTERRUPTS_BAD_DIR)/sim.log; then \
	        echo "interrupts_1v1_bad: FAIL  the cause rule did not fail, see $(INTERRUPTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    if [ $$offsets -eq 0 ]; then \
	        echo "interrupts_1v1_bad: FAIL  no offset of the sweep failed, see $(INTERRUPTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    echo "interrupts_1v1_bad: PASS  the bench refused release 1.1's RTL, $$offsets failing offset(s) of the sweep"

.PHONY: interrupts_1v1_bad
