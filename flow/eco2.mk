# ============================================================================
# eco2.mk  Release 1.2 ECO on the routed release 1.1 macro
# ============================================================================

# The patched sources are release 1.1's copy with the patches of release
# 1.2 on top. The ECO starts from release 1.1's routed database, which
# eco.mk builds and this file never writes.
ECO2_SRC     := $(BUILD)/eco2
ECO2_OUT     := $(BUILD)/icu_eco2
ECO2_PAIR    := $(BUILD)/icu_pair_eco2
ECO2_START   := $(ECO_OUT)/final.odb
ECO2_PATCHES := eco/rtl_1v2.patch eco/tb_1v2.patch

.PHONY: eco2_sources eco2_synth eco2 eco2_gds eco2_views eco2_pair eco2_pair_timing

$(eval $(call pair_stamp,$(ECO2_SRC),sources,$(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/icu.json designs/icu_pair.json scripts/eco_design.py flow/eco2.mk))
$(eval $(call pair_stamp,$(ECO2_OUT),synth,$(ECO_PATCHES) eco/rtl_1v2.patch $(wildcard rtl/*.sv) designs/icu.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_func.sdc))
$(eval $(call pair_stamp,$(ECO2_OUT),eco,$(ECO_OUT)/final.def flow/eco2.tcl tools/hooks/eco.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO2_OUT),finish,flow/finish.tcl tools/hooks/finish.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO2_OUT),gds,flow/gds.py))

# ============================================================================
# Patched sources
# ============================================================================

eco2_sources: $(ECO2_SRC)/icu.json

$(ECO2_SRC)/icu.json: $(ECO2_SRC)/stamps/sources.sha $(ECO_SRC)/icu.json
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --source designs/icu_pair.json --copy $(ECO2_SRC) --out $(ECO2_SRC)/icu_pair.json
	python3 scripts/eco_design.py --source designs/icu.json --copy $(ECO2_SRC) --out $@ \
	    $(foreach run,$(ECO_RUNS),--plusarg +test=$(run))

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The release script and settings; the netlist is the reference that the
# ECO is proved against, and is not laid out
eco2_synth: $(ECO2_OUT)/synth.v

$(ECO2_OUT)/synth.v: $(ECO2_OUT)/stamps/synth.sha | $(ECO2_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO2_SRC)/icu.json > $(ECO2_OUT)/rtl.f
	DESIGN=icu RTL_LIST=$(ECO2_OUT)/rtl.f SDC_FILE=constraints/icu_func.sdc OUT_DIR=$(ECO2_OUT) \
	    $(SYNTH_RUN) > $(ECO2_OUT)/synth.log 2>&1 || (tail -25 $(ECO2_OUT)/synth.log; exit 1)

# ============================================================================
# ECO on the routed database
# ============================================================================

# A change written for this fault alone, found by query on the start. It
# reads no netlist, but the patched netlist is built with it, since
# sign-off proves the ECO against that netlist.
eco2: $(ECO2_OUT)/routed.odb $(ECO2_OUT)/synth.v

$(ECO2_OUT)/routed.odb: $(ECO2_START) $(ECO2_OUT)/stamps/eco.sha
	cp $(ECO_OUT)/scan_order.txt $(ECO2_OUT)/scan_order.txt
	ECO_START=$(ECO2_START) DESIGN=icu BUILD_DIR=$(ECO2_OUT) $(PNR_RUN) flow/eco2.tcl > $(ECO2_OUT)/eco.log 2>&1 \
	    || (tail -25 $(ECO2_OUT)/eco.log; exit 1)

$(ECO2_OUT)/final.odb: $(ECO2_OUT)/routed.odb $(ECO2_OUT)/stamps/finish.sha
	DESIGN=icu BUILD_DIR=$(ECO2_OUT) $(PNR_RUN) flow/finish.tcl > $(ECO2_OUT)/finish.log 2>&1 || (tail -25 $(ECO2_OUT)/finish.log; exit 1)

eco2_gds: $(ECO2_OUT)/final.gds $(ECO2_OUT)/synth.v

$(ECO2_OUT)/final.gds: $(ECO2_OUT)/final.odb $(ECO2_OUT)/stamps/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO2_OUT)/final.def INPUTS_FILE=$(ECO2_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(ECO2_OUT)/gds.log 2>&1 || (tail -25 $(ECO2_OUT)/gds.log; rm -f $@; exit 1)

# ============================================================================
# Views and the pair on the ECO
# ============================================================================

ECO2_PAIR_VARS = ICU_OUT=$(ECO2_OUT) PAIR_OUT=$(ECO2_PAIR) VIEWS_DIR=$(ECO2_OUT)/views

$(eval $(call pair_stamp,$(ECO2_PAIR),synth,$(ECO_PATCHES) eco/rtl_1v2.patch $(wildcard rtl/*.sv) designs/icu_pair.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_pair_func.sdc))

$(ECO2_PAIR)/synth.v: $(ECO2_PAIR)/stamps/synth.sha | $(ECO2_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO2_SRC)/icu_pair.json > $(ECO2_PAIR)/rtl.f
	DESIGN=icu_pair RTL_LIST=$(ECO2_PAIR)/rtl.f SDC_FILE=constraints/icu_pair_func.sdc OUT_DIR=$(ECO2_PAIR) BLACKBOXES=icu \
	    $(SYNTH_RUN) > $(ECO2_PAIR)/synth.log 2>&1 || (tail -25 $(ECO2_PAIR)/synth.log; exit 1)

eco2_views: $(ECO2_OUT)/final.gds $(ECO2_OUT)/synth.v
	$(MAKE) $(ECO2_PAIR_VARS) views

eco2_pair: eco2_views
	$(MAKE) DESIGN=icu_pair $(ECO2_PAIR_VARS) pair_gds

eco2_pair_timing: eco2_pair
	$(MAKE) DESIGN=icu_pair $(ECO2_PAIR_VARS) pair_timing pair_timing_bad

# ============================================================================
# Release 1.2 hand-off and sign-off
# ============================================================================

$(ECO2_OUT)/handoff_%.sdc: $(ECO2_OUT)/final.odb constraints/icu_%.sdc scripts/handoff_sdc.tcl
	LAYOUT_DB=$(ECO2_OUT)/final.odb SPEF_FILE=$(ECO2_OUT)/final.spef MODE=$* SDC_OUT=$@ \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(ECO2_OUT)/handoff_$*.log 2>&1 || (tail -25 $(ECO2_OUT)/handoff_$*.log; rm -f $@; exit 1)

ECO2_CHECK = $(MAKE) DESIGN=icu OUT=$(ECO2_OUT) LAYOUT_RULES=no

# The ECO's GDS, LEF, Liberty, netlist, SPEF, SDC and pin alignment, with a
# manifest naming release 1.2, in $(BUILD)/handoff_1v2
handoff_1v2: eco2_views $(ECO2_OUT)/handoff_func.sdc $(ECO2_OUT)/handoff_shift.sdc
	$(ECO2_CHECK) CHECK_STAGE=final pin_alignment
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff_1v2 icu_eco2 1.2

# Release 1.2: release 1.0's layout, both ECOs, the pair on the second
# ECO's views, the whole sign-off of icu_eco2 and icu_pair_eco2 and the
# project's checks on its layout, with a summary; SIGNOFF_FLAGS may add
# --release or --record. From a clean checkout, build/ starts empty.
signoff_1v2:
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" MAKE="$(MAKE)" RELEASE=1.2 scripts/signoff_eco.sh

.PHONY: handoff_1v2 signoff_1v2

# The ECO's gate and its three nets, close up, for the record
$(eval $(call pair_stamp,$(ECO2_OUT),picture_eco2,flow/picture_eco2.tcl flow/settings.tcl))

picture_eco2: $(ECO2_OUT)/eco2.png

$(ECO2_OUT)/eco2.png: $(ECO2_OUT)/final.odb $(ECO2_OUT)/stamps/picture_eco2.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO2_OUT)/final.def IMAGE_FILE=$@ ECO_NETS=$(ECO2_OUT)/eco_nets.txt \
	    openroad -no_init -gui -exit flow/picture_eco2.tcl > $(ECO2_OUT)/picture_eco2.log 2>&1 || (tail -25 $(ECO2_OUT)/picture_eco2.log; exit 1)

.PHONY: picture_eco2
