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

# ============================================================================
# Release 1.3 bench runs on release 1.2's RTL
# ============================================================================

# The release 1.3 bench on release 1.2's RTL must fail both runs that it
# adds. stream_carry fails through the force words dropped after step 0's
# last atom and the step that then never ends, and chain_late through the
# step 5 word that the north copy passed before its START, which leaves its
# CHAIN_STATUS at tag 4. The pair's descriptions are written with icu.json.
STREAM_BAD_RTL   ?= $(BUILD)/eco2/icu.json
STREAM_BAD_BENCH ?= $(BUILD)/eco3/icu.json
STREAM_BAD_DIR   ?= $(BUILD)/eco3/stream_1v2_bad
CHAIN_BAD_RTL    ?= $(BUILD)/eco2/icu_pair.json
CHAIN_BAD_BENCH  ?= $(BUILD)/eco3/icu_pair.json
CHAIN_BAD_DIR    ?= $(BUILD)/eco3/chain_1v2_bad

BAD_FILES = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["bench"]["files"]))'

stream_1v2_bad: $(STREAM_BAD_RTL) $(STREAM_BAD_BENCH)
	mkdir -p $(STREAM_BAD_DIR)
	$(BAD_FILES) $(STREAM_BAD_RTL) $(STREAM_BAD_BENCH) > $(STREAM_BAD_DIR)/files.f
	$(SIM) sim --seed 1 --timescale 1ns/1ps -f $(STREAM_BAD_DIR)/files.f --top icu_tb +test=stream_carry \
	    > $(STREAM_BAD_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -m 4 'after its last atom\|carried from step' $(STREAM_BAD_DIR)/sim.log; \
	    dropped=$$(sed -n 's/^check failed: step 0 dropped \([0-9]*\) force words offered after its last atom.*/\1/p' \
	        $(STREAM_BAD_DIR)/sim.log); \
	    if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $(STREAM_BAD_DIR)/sim.log; then \
	        echo "stream_1v2_bad: FAIL  the simulation did not run, see $(STREAM_BAD_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -q '^BENCH FAIL' $(STREAM_BAD_DIR)/sim.log || grep -q '^BENCH PASS' $(STREAM_BAD_DIR)/sim.log; then \
	        echo "stream_1v2_bad: FAIL  the bench passed release 1.2's RTL"; exit 1; fi; \
	    if [ -z "$$dropped" ]; then \
	        echo "stream_1v2_bad: FAIL  no force word after the last atom was dropped, see $(STREAM_BAD_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -q 'check failed: step 1 on the force words carried from step 0 did not end' $(STREAM_BAD_DIR)/sim.log; then \
	        echo "stream_1v2_bad: FAIL  the step on the carried words ended, see $(STREAM_BAD_DIR)/sim.log"; exit 1; fi; \
	    echo "stream_1v2_bad: PASS  the bench refused release 1.2's RTL, $$dropped force words dropped after the last atom"

chain_1v2_bad: $(dir $(CHAIN_BAD_RTL))icu.json $(dir $(CHAIN_BAD_BENCH))icu.json
	mkdir -p $(CHAIN_BAD_DIR)
	$(BAD_FILES) $(CHAIN_BAD_RTL) $(CHAIN_BAD_BENCH) > $(CHAIN_BAD_DIR)/files.f
	$(SIM) sim --seed 1 --timescale 1ns/1ps -f $(CHAIN_BAD_DIR)/files.f --top icu_pair_tb +test=chain_late \
	    > $(CHAIN_BAD_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -m 4 'step 5 south word\|c1 CHAIN_STATUS' $(CHAIN_BAD_DIR)/sim.log; \
	    chain_status=$$(sed -n 's/^check failed: c1 CHAIN_STATUS is \([0-9a-f]*\), expected 00000152.*/\1/p' \
	        $(CHAIN_BAD_DIR)/sim.log | head -1); \
	    if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $(CHAIN_BAD_DIR)/sim.log; then \
	        echo "chain_1v2_bad: FAIL  the simulation did not run, see $(CHAIN_BAD_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -q '^BENCH FAIL' $(CHAIN_BAD_DIR)/sim.log || grep -q '^BENCH PASS' $(CHAIN_BAD_DIR)/sim.log; then \
	        echo "chain_1v2_bad: FAIL  the bench passed release 1.2's RTL"; exit 1; fi; \
	    if ! grep -q 'check failed: chain word on red_out: step 5 south word held by the north copy before its START' \
	        $(CHAIN_BAD_DIR)/sim.log; then \
	        echo "chain_1v2_bad: FAIL  the north copy did not pass the step 5 word early, see $(CHAIN_BAD_DIR)/sim.log"; exit 1; fi; \
	    if [ -z "$$chain_status" ]; then \
	        echo "chain_1v2_bad: FAIL  the top's CHAIN_STATUS was not refused, see $(CHAIN_BAD_DIR)/sim.log"; exit 1; fi; \
	    echo "chain_1v2_bad: PASS  the bench refused release 1.2's RTL, the step 5 word passed early and CHAIN_STATUS read $$chain_status"

.PHONY: stream_1v2_bad chain_1v2_bad

# ============================================================================
# Release 1.4 bench run on release 1.3's RTL
# ============================================================================

# The release 1.4 bench on release 1.3's RTL must fail the run interrupts
# on the result registers alone: the step aborted at the offset where the
# core reset meets its end result loads them, and every other check holds.
RESULTS_BAD_RTL   ?= $(BUILD)/eco3/icu.json
RESULTS_BAD_BENCH ?= $(BUILD)/eco4/icu.json
RESULTS_BAD_DIR   ?= $(BUILD)/eco4/results_1v3_bad

results_1v3_bad: $(RESULTS_BAD_RTL) $(RESULTS_BAD_BENCH)
	mkdir -p $(RESULTS_BAD_DIR)
	$(BAD_FILES) $(RESULTS_BAD_RTL) $(RESULTS_BAD_BENCH) > $(RESULTS_BAD_DIR)/files.f
	$(SIM) sim --seed 1 --timescale 1ns/1ps -f $(RESULTS_BAD_DIR)/files.f --top icu_tb +test=interrupts \
	    > $(RESULTS_BAD_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -m 4 'check failed\|at the end result.s edge' $(RESULTS_BAD_DIR)/sim.log; \
	    offsets=$$(sed -n 's/^check failed: result registers loaded by an aborted step at offset \(-*[0-9]*\):.*/\1/p' \
	        $(RESULTS_BAD_DIR)/sim.log | tr '\n' ' '); \
	    if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $(RESULTS_BAD_DIR)/sim.log; then \
	        echo "results_1v3_bad: FAIL  the simulation did not run, see $(RESULTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -q '^BENCH FAIL' $(RESULTS_BAD_DIR)/sim.log || grep -q '^BENCH PASS' $(RESULTS_BAD_DIR)/sim.log; then \
	        echo "results_1v3_bad: FAIL  the bench passed release 1.3's RTL"; exit 1; fi; \
	    if [ -z "$$offsets" ]; then \
	        echo "results_1v3_bad: FAIL  no aborted step loaded the result registers, see $(RESULTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    if grep 'check failed' $(RESULTS_BAD_DIR)/sim.log | grep -qv 'result registers loaded by an aborted step'; then \
	        echo "results_1v3_bad: FAIL  another check failed too, see $(RESULTS_BAD_DIR)/sim.log"; exit 1; fi; \
	    echo "results_1v3_bad: PASS  the bench refused release 1.3's RTL, result registers loaded by the step aborted at offset $$offsets"

.PHONY: results_1v3_bad
