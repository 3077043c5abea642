# ============================================================================
# eco4.mk  Release 1.4 ECO on the routed release 1.3 macro
# ============================================================================

# The patched sources are release 1.3's copy with the patches of release
# 1.4 on top. The ECO starts from release 1.3's routed database, which
# eco3.mk builds and this file never writes.
ECO4_SRC     := $(BUILD)/eco4
ECO4_OUT     := $(BUILD)/icu_eco4
ECO4_PAIR    := $(BUILD)/icu_pair_eco4
ECO4_START   := $(ECO3_OUT)/final.odb
ECO4_PATCHES := eco/rtl_1v4.patch eco/tb_1v4.patch
ECO4_RTL     := $(ECO3_RTL) eco/rtl_1v4.patch

.PHONY: eco4_sources eco4_synth eco4 eco4_gds eco4_views eco4_pair eco4_pair_timing

$(eval $(call pair_stamp,$(ECO4_SRC),sources,$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/icu.json designs/icu_pair.json scripts/eco_design.py flow/eco3.mk flow/eco4.mk))
$(eval $(call pair_stamp,$(ECO4_OUT),synth,$(ECO4_RTL) $(wildcard rtl/*.sv) designs/icu.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_func.sdc))
$(eval $(call pair_stamp,$(ECO4_OUT),eco,$(ECO3_OUT)/final.def flow/eco4.tcl tools/hooks/eco.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO4_OUT),finish,flow/finish.tcl tools/hooks/finish.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO4_OUT),gds,flow/gds.py))

# ============================================================================
# Patched sources
# ============================================================================

# The bench runs and design files are release 1.3's; the patches change
# files that both already list
eco4_sources: $(ECO4_SRC)/icu.json

$(ECO4_SRC)/icu.json: $(ECO4_SRC)/stamps/sources.sha $(ECO3_SRC)/icu.json
	rm -rf $(ECO4_SRC)/rtl $(ECO4_SRC)/tb
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --source designs/icu_pair.json --copy $(ECO4_SRC) --out $(ECO4_SRC)/icu_pair.json \
	    $(foreach run,$(ECO3_PAIR_RUNS),--plusarg +test=$(run))
	python3 scripts/eco_design.py --source designs/icu.json --copy $(ECO4_SRC) --out $@ \
	    $(foreach run,$(ECO_RUNS) $(ECO3_RUNS),--plusarg +test=$(run))

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The release script and settings; the netlist is the reference that the
# ECO is proved against, and is not laid out
eco4_synth: $(ECO4_OUT)/synth.v

$(ECO4_OUT)/synth.v: $(ECO4_OUT)/stamps/synth.sha | $(ECO4_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO4_SRC)/icu.json > $(ECO4_OUT)/rtl.f
	DESIGN=icu RTL_LIST=$(ECO4_OUT)/rtl.f SDC_FILE=constraints/icu_func.sdc OUT_DIR=$(ECO4_OUT) \
	    $(SYNTH_RUN) > $(ECO4_OUT)/synth.log 2>&1 || (tail -25 $(ECO4_OUT)/synth.log; exit 1)

# ============================================================================
# ECO on the routed database
# ============================================================================

# A change of wiring alone, found by query on the start. It reads no
# netlist, but the patched netlist is built with it, since sign-off proves
# the ECO against that netlist.
eco4: $(ECO4_OUT)/routed.odb $(ECO4_OUT)/synth.v

$(ECO4_OUT)/routed.odb: $(ECO4_START) $(ECO4_OUT)/stamps/eco.sha
	cp $(ECO3_OUT)/scan_order.txt $(ECO4_OUT)/scan_order.txt
	ECO_START=$(ECO4_START) DESIGN=icu BUILD_DIR=$(ECO4_OUT) $(PNR_RUN) flow/eco4.tcl > $(ECO4_OUT)/eco.log 2>&1 \
	    || (tail -25 $(ECO4_OUT)/eco.log; exit 1)

$(ECO4_OUT)/final.odb: $(ECO4_OUT)/routed.odb $(ECO4_OUT)/stamps/finish.sha
	DESIGN=icu BUILD_DIR=$(ECO4_OUT) $(PNR_RUN) flow/finish.tcl > $(ECO4_OUT)/finish.log 2>&1 || (tail -25 $(ECO4_OUT)/finish.log; exit 1)

eco4_gds: $(ECO4_OUT)/final.gds $(ECO4_OUT)/synth.v

$(ECO4_OUT)/final.gds: $(ECO4_OUT)/final.odb $(ECO4_OUT)/stamps/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO4_OUT)/final.def INPUTS_FILE=$(ECO4_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(ECO4_OUT)/gds.log 2>&1 || (tail -25 $(ECO4_OUT)/gds.log; rm -f $@; exit 1)

# ============================================================================
# Views and the pair on the ECO
# ============================================================================

ECO4_PAIR_VARS = ICU_OUT=$(ECO4_OUT) PAIR_OUT=$(ECO4_PAIR) VIEWS_DIR=$(ECO4_OUT)/views

$(eval $(call pair_stamp,$(ECO4_PAIR),synth,$(ECO4_RTL) $(wildcard rtl/*.sv) designs/icu_pair.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_pair_func.sdc))

$(ECO4_PAIR)/synth.v: $(ECO4_PAIR)/stamps/synth.sha | $(ECO4_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO4_SRC)/icu_pair.json > $(ECO4_PAIR)/rtl.f
	DESIGN=icu_pair RTL_LIST=$(ECO4_PAIR)/rtl.f SDC_FILE=constraints/icu_pair_func.sdc OUT_DIR=$(ECO4_PAIR) BLACKBOXES=icu \
	    $(SYNTH_RUN) > $(ECO4_PAIR)/synth.log 2>&1 || (tail -25 $(ECO4_PAIR)/synth.log; exit 1)

eco4_views: $(ECO4_OUT)/final.gds $(ECO4_OUT)/synth.v
	$(MAKE) $(ECO4_PAIR_VARS) views

eco4_pair: eco4_views
	$(MAKE) DESIGN=icu_pair $(ECO4_PAIR_VARS) pair_gds

eco4_pair_timing: eco4_pair
	$(MAKE) DESIGN=icu_pair $(ECO4_PAIR_VARS) pair_timing pair_timing_bad

# ============================================================================
# Release 1.4 hand-off and sign-off
# ============================================================================

$(ECO4_OUT)/handoff_%.sdc: $(ECO4_OUT)/final.odb constraints/icu_%.sdc scripts/handoff_sdc.tcl
	LAYOUT_DB=$(ECO4_OUT)/final.odb SPEF_FILE=$(ECO4_OUT)/final.spef MODE=$* SDC_OUT=$@ \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(ECO4_OUT)/handoff_$*.log 2>&1 || (tail -25 $(ECO4_OUT)/handoff_$*.log; rm -f $@; exit 1)

ECO4_CHECK = $(MAKE) DESIGN=icu OUT=$(ECO4_OUT) LAYOUT_RULES=no

# The ECO's GDS, LEF, Liberty, netlist, SPEF, SDC and pin alignment, with a
# manifest naming release 1.4, in $(BUILD)/handoff
handoff: eco4_views $(ECO4_OUT)/handoff_func.sdc $(ECO4_OUT)/handoff_shift.sdc
	$(ECO4_CHECK) CHECK_STAGE=final pin_alignment
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff icu_eco4 1.4

# Release 1.4: release 1.0's layout, the four ECOs, the pair on the fourth
# ECO's views, the whole sign-off of icu_eco4 and icu_pair_eco4 and the
# project's checks on its layout, with a summary; SIGNOFF_FLAGS may add
# --release or --record. From a clean checkout, build/ starts empty.
signoff:
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" MAKE="$(MAKE)" RELEASE=1.4 scripts/signoff_eco.sh

.PHONY: handoff signoff

# The rewired gate and the gate that now drives it, close up, for the record
$(eval $(call pair_stamp,$(ECO4_OUT),picture_eco4,flow/picture_eco3.tcl flow/settings.tcl))

picture_eco4: $(ECO4_OUT)/eco4.png

$(ECO4_OUT)/eco4.png: $(ECO4_OUT)/final.odb $(ECO4_OUT)/stamps/picture_eco4.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO4_OUT)/final.def IMAGE_FILE=$@ ECO_NETS=$(ECO4_OUT)/eco_nets.txt \
	    ECO_CELLS="$$(cat $(ECO4_OUT)/eco_cells.txt)" \
	    openroad -no_init -gui -exit flow/picture_eco3.tcl > $(ECO4_OUT)/picture_eco4.log 2>&1 || (tail -25 $(ECO4_OUT)/picture_eco4.log; exit 1)

.PHONY: picture_eco4
