# ============================================================================
# eco3.mk  Release 1.3 ECO on the routed release 1.2 macro
# ============================================================================

# The patched sources are release 1.2's copy with the patches of release
# 1.3 on top. The ECO starts from release 1.2's routed database, which
# eco2.mk builds and this file never writes.
ECO3_SRC     := $(BUILD)/eco3
ECO3_OUT     := $(BUILD)/icu_eco3
ECO3_PAIR    := $(BUILD)/icu_pair_eco3
ECO3_START   := $(ECO2_OUT)/final.odb
ECO3_PATCHES := eco/rtl_1v3.patch eco/tb_1v3.patch
ECO3_RTL     := eco/rtl.patch eco/rtl_1v2.patch eco/rtl_1v3.patch

# Bench runs that the bench patch adds, to the macro and to the pair
ECO3_RUNS      := stream_carry
ECO3_PAIR_RUNS := chain_late

.PHONY: eco3_sources eco3_synth eco3 eco3_gds eco3_views eco3_pair eco3_pair_timing

$(eval $(call pair_stamp,$(ECO3_SRC),sources,$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/icu.json designs/icu_pair.json scripts/eco_design.py flow/eco3.mk))
$(eval $(call pair_stamp,$(ECO3_OUT),synth,$(ECO3_RTL) $(wildcard rtl/*.sv) designs/icu.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_func.sdc))
$(eval $(call pair_stamp,$(ECO3_OUT),eco,$(ECO2_OUT)/final.def flow/eco3.tcl tools/hooks/eco.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO3_OUT),finish,flow/finish.tcl tools/hooks/finish.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO3_OUT),gds,flow/gds.py))

# ============================================================================
# Patched sources
# ============================================================================

eco3_sources: $(ECO3_SRC)/icu.json

$(ECO3_SRC)/icu.json: $(ECO3_SRC)/stamps/sources.sha $(ECO2_SRC)/icu.json
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --source designs/icu_pair.json --copy $(ECO3_SRC) --out $(ECO3_SRC)/icu_pair.json \
	    $(foreach run,$(ECO3_PAIR_RUNS),--plusarg +test=$(run))
	python3 scripts/eco_design.py --source designs/icu.json --copy $(ECO3_SRC) --out $@ \
	    $(foreach run,$(ECO_RUNS) $(ECO3_RUNS),--plusarg +test=$(run))

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The release script and settings; the netlist is the reference that the
# ECO is proved against, and is not laid out
eco3_synth: $(ECO3_OUT)/synth.v

$(ECO3_OUT)/synth.v: $(ECO3_OUT)/stamps/synth.sha | $(ECO3_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO3_SRC)/icu.json > $(ECO3_OUT)/rtl.f
	DESIGN=icu RTL_LIST=$(ECO3_OUT)/rtl.f SDC_FILE=constraints/icu_func.sdc OUT_DIR=$(ECO3_OUT) \
	    $(SYNTH_RUN) > $(ECO3_OUT)/synth.log 2>&1 || (tail -25 $(ECO3_OUT)/synth.log; exit 1)

# ============================================================================
# ECO on the routed database
# ============================================================================

# A change written for these two faults alone, found by query on the
# start. It reads no netlist, but the patched netlist is built with it,
# since sign-off proves the ECO against that netlist.
eco3: $(ECO3_OUT)/routed.odb $(ECO3_OUT)/synth.v

$(ECO3_OUT)/routed.odb: $(ECO3_START) $(ECO3_OUT)/stamps/eco.sha
	cp $(ECO2_OUT)/scan_order.txt $(ECO3_OUT)/scan_order.txt
	ECO_START=$(ECO3_START) DESIGN=icu BUILD_DIR=$(ECO3_OUT) $(PNR_RUN) flow/eco3.tcl > $(ECO3_OUT)/eco.log 2>&1 \
	    || (tail -25 $(ECO3_OUT)/eco.log; exit 1)

$(ECO3_OUT)/final.odb: $(ECO3_OUT)/routed.odb $(ECO3_OUT)/stamps/finish.sha
	DESIGN=icu BUILD_DIR=$(ECO3_OUT) $(PNR_RUN) flow/finish.tcl > $(ECO3_OUT)/finish.log 2>&1 || (tail -25 $(ECO3_OUT)/finish.log; exit 1)

eco3_gds: $(ECO3_OUT)/final.gds $(ECO3_OUT)/synth.v

$(ECO3_OUT)/final.gds: $(ECO3_OUT)/final.odb $(ECO3_OUT)/stamps/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO3_OUT)/final.def INPUTS_FILE=$(ECO3_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(ECO3_OUT)/gds.log 2>&1 || (tail -25 $(ECO3_OUT)/gds.log; rm -f $@; exit 1)

# ============================================================================
# Views and the pair on the ECO
# ============================================================================

ECO3_PAIR_VARS = ICU_OUT=$(ECO3_OUT) PAIR_OUT=$(ECO3_PAIR) VIEWS_DIR=$(ECO3_OUT)/views

$(eval $(call pair_stamp,$(ECO3_PAIR),synth,$(ECO3_RTL) $(wildcard rtl/*.sv) designs/icu_pair.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_pair_func.sdc))

$(ECO3_PAIR)/synth.v: $(ECO3_PAIR)/stamps/synth.sha | $(ECO3_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO3_SRC)/icu_pair.json > $(ECO3_PAIR)/rtl.f
	DESIGN=icu_pair RTL_LIST=$(ECO3_PAIR)/rtl.f SDC_FILE=constraints/icu_pair_func.sdc OUT_DIR=$(ECO3_PAIR) BLACKBOXES=icu \
	    $(SYNTH_RUN) > $(ECO3_PAIR)/synth.log 2>&1 || (tail -25 $(ECO3_PAIR)/synth.log; exit 1)

eco3_views: $(ECO3_OUT)/final.gds $(ECO3_OUT)/synth.v
	$(MAKE) $(ECO3_PAIR_VARS) views

eco3_pair: eco3_views
	$(MAKE) DESIGN=icu_pair $(ECO3_PAIR_VARS) pair_gds

eco3_pair_timing: eco3_pair
	$(MAKE) DESIGN=icu_pair $(ECO3_PAIR_VARS) pair_timing pair_timing_bad

# ============================================================================
# Release 1.3 hand-off and sign-off
# ============================================================================

$(ECO3_OUT)/handoff_%.sdc: $(ECO3_OUT)/final.odb constraints/icu_%.sdc scripts/handoff_sdc.tcl
	LAYOUT_DB=$(ECO3_OUT)/final.odb SPEF_FILE=$(ECO3_OUT)/final.spef MODE=$* SDC_OUT=$@ \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(ECO3_OUT)/handoff_$*.log 2>&1 || (tail -25 $(ECO3_OUT)/handoff_$*.log; rm -f $@; exit 1)

ECO3_CHECK = $(MAKE) DESIGN=icu OUT=$(ECO3_OUT) LAYOUT_RULES=no

# The ECO's GDS, LEF, Liberty, netlist, SPEF, SDC and pin alignment, with a
# manifest naming release 1.3, in $(BUILD)/handoff_1v3
handoff_1v3: eco3_views $(ECO3_OUT)/handoff_func.sdc $(ECO3_OUT)/handoff_shift.sdc
	$(ECO3_CHECK) CHECK_STAGE=final pin_alignment
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff_1v3 icu_eco3 1.3

# Release 1.3: release 1.0's layout, the three ECOs, the pair on the third
# ECO's views, the whole sign-off of icu_eco3 and icu_pair_eco3 and the
# project's checks on its layout, with a summary; SIGNOFF_FLAGS may add
# --release or --record. From a clean checkout, build/ starts empty.
signoff_1v3:
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" MAKE="$(MAKE)" RELEASE=1.3 scripts/signoff_eco.sh

.PHONY: handoff_1v3 signoff_1v3

# The ECO's gates and their nets, close up at the force stream and at the
# chain, for the record
$(eval $(call pair_stamp,$(ECO3_OUT),picture_eco3,flow/picture_eco3.tcl flow/settings.tcl))

ECO3_STREAM_CELLS := u_stream_ctrl.eco3_drop_gate
ECO3_CHAIN_CELLS  := $(foreach gate,done state1 state0 ended hold,u_reduce_unit.u_chain.eco3_$(gate)_gate)

picture_eco3: $(ECO3_OUT)/eco3_stream.png $(ECO3_OUT)/eco3_chain.png

$(ECO3_OUT)/eco3_%.png: $(ECO3_OUT)/final.odb $(ECO3_OUT)/stamps/picture_eco3.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO3_OUT)/final.def IMAGE_FILE=$@ ECO_NETS=$(ECO3_OUT)/eco_nets.txt \
	    ECO_CELLS="$(ECO3_$(shell echo $* | tr a-z A-Z)_CELLS)" \
	    openroad -no_init -gui -exit flow/picture_eco3.tcl > $(ECO3_OUT)/picture_eco3_$*.log 2>&1 || (tail -25 $(ECO3_OUT)/picture_eco3_$*.log; exit 1)

.PHONY: picture_eco3
