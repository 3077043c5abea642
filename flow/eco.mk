# ============================================================================
# eco.mk  Release 1.1 ECO on the routed release 1.0 macro
# ============================================================================

# The patched sources live in $(ECO_SRC), the ECO's layout and views in
# $(ECO_OUT), the pair built on them in $(ECO_PAIR). The release 1.0 macro
# in $(BUILD)/icu is the start and is never written here.
ECO_SRC     := $(BUILD)/eco
ECO_OUT     := $(BUILD)/icu_eco
ECO_PAIR    := $(BUILD)/icu_pair_eco
ECO_START   := $(BUILD)/icu/final.odb
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Bench runs that the bench patch adds
ECO_RUNS    := interrupts

.PHONY: eco_sources eco_synth eco eco_gds eco_views eco_pair eco_pair_timing

$(eval $(call pair_stamp,$(ECO_SRC),sources,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/icu.json designs/icu_pair.json scripts/eco_design.py flow/eco.mk))
$(eval $(call pair_stamp,$(ECO_OUT),synth,eco/rtl.patch $(wildcard rtl/*.sv) designs/icu.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_func.sdc))
$(eval $(call pair_stamp,$(ECO_OUT),cones,$(ECO_OUT)/synth.v $(BUILD)/icu/final.v flow/eco_cones.py))
$(eval $(call pair_stamp,$(ECO_OUT),eco,$(BUILD)/icu/final.def $(BUILD)/icu/scan_order.txt flow/eco.tcl tools/hooks/eco.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO_OUT),finish,flow/finish.tcl tools/hooks/finish.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(ECO_OUT),gds,flow/gds.py))

# ============================================================================
# Patched sources
# ============================================================================

# A copy of rtl/ and tb/ with the patches applied, and design descriptions
# that name the copy. The committed sources stay as released.
eco_sources: $(ECO_SRC)/icu.json

$(ECO_SRC)/icu.json: $(ECO_SRC)/stamps/sources.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --source designs/icu_pair.json --copy $(ECO_SRC) --out $(ECO_SRC)/icu_pair.json
	python3 scripts/eco_design.py --source designs/icu.json --copy $(ECO_SRC) --out $@ \
	    $(foreach run,$(ECO_RUNS),--plusarg +test=$(run))

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Release 1.0's script and settings; the netlist is the reference that the
# ECO is proved against.
eco_synth: $(ECO_OUT)/synth.v

$(ECO_OUT)/synth.v: $(ECO_OUT)/stamps/synth.sha | $(ECO_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO_SRC)/icu.json > $(ECO_OUT)/rtl.f
	DESIGN=icu RTL_LIST=$(ECO_OUT)/rtl.f SDC_FILE=constraints/icu_func.sdc OUT_DIR=$(ECO_OUT) \
	    $(SYNTH_RUN) > $(ECO_OUT)/synth.log 2>&1 || (tail -25 $(ECO_OUT)/synth.log; exit 1)

# ============================================================================
# ECO on the routed database
# ============================================================================

# The cones of the changed registers, taken from the patched netlist. The
# description is replaced only when it differs, so that the ECO runs again
# only for a new patch.
$(ECO_OUT)/eco_patch.txt: $(ECO_OUT)/synth.v $(BUILD)/icu/final.odb $(ECO_OUT)/stamps/cones.sha
	python3 flow/eco_cones.py --start $(BUILD)/icu/final.v --patched $(ECO_OUT)/synth.v \
	    --lef "$(PLATFORM_DIR)/lef/*.lef" --out $@.new > $(ECO_OUT)/eco_cones.log 2>&1 || (cat $(ECO_OUT)/eco_cones.log; rm -f $@.new; exit 1)
	cat $(ECO_OUT)/eco_cones.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco: $(ECO_OUT)/routed.odb

$(ECO_OUT)/routed.odb: $(ECO_START) $(ECO_OUT)/eco_patch.txt $(ECO_OUT)/stamps/eco.sha
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_OUT)/eco_patch.txt ECO_SCAN_ORDER=$(BUILD)/icu/scan_order.txt \
	    DESIGN=icu BUILD_DIR=$(ECO_OUT) $(PNR_RUN) flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || (tail -25 $(ECO_OUT)/eco.log; exit 1)

# Antenna check, final database and parasitics as in the release
$(ECO_OUT)/final.odb: $(ECO_OUT)/routed.odb $(ECO_OUT)/stamps/finish.sha
	DESIGN=icu BUILD_DIR=$(ECO_OUT) $(PNR_RUN) flow/finish.tcl > $(ECO_OUT)/finish.log 2>&1 || (tail -25 $(ECO_OUT)/finish.log; exit 1)

eco_gds: $(ECO_OUT)/final.gds

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb $(ECO_OUT)/stamps/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_OUT)/final.def INPUTS_FILE=$(ECO_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(ECO_OUT)/gds.log 2>&1 || (tail -25 $(ECO_OUT)/gds.log; rm -f $@; exit 1)

# ============================================================================
# Views and the pair on the ECO
# ============================================================================

# The rules of pair.mk, pointed at the ECO's layout and a pair folder of its
# own; the pair's netlist comes from the patched sources.
ECO_PAIR_VARS = ICU_OUT=$(ECO_OUT) PAIR_OUT=$(ECO_PAIR) VIEWS_DIR=$(ECO_OUT)/views

$(eval $(call pair_stamp,$(ECO_PAIR),synth,eco/rtl.patch $(wildcard rtl/*.sv) designs/icu_pair.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_pair_func.sdc))

$(ECO_PAIR)/synth.v: $(ECO_PAIR)/stamps/synth.sha | $(ECO_SRC)/icu.json
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO_SRC)/icu_pair.json > $(ECO_PAIR)/rtl.f
	DESIGN=icu_pair RTL_LIST=$(ECO_PAIR)/rtl.f SDC_FILE=constraints/icu_pair_func.sdc OUT_DIR=$(ECO_PAIR) BLACKBOXES=icu \
	    $(SYNTH_RUN) > $(ECO_PAIR)/synth.log 2>&1 || (tail -25 $(ECO_PAIR)/synth.log; exit 1)

eco_views: $(ECO_OUT)/final.gds
	$(MAKE) $(ECO_PAIR_VARS) views

eco_pair: eco_views
	$(MAKE) DESIGN=icu_pair $(ECO_PAIR_VARS) pair_gds

eco_pair_timing: eco_pair
	$(MAKE) DESIGN=icu_pair $(ECO_PAIR_VARS) pair_timing pair_timing_bad

# ============================================================================
# Release 1.1 hand-off and sign-off
# ============================================================================

$(ECO_OUT)/handoff_%.sdc: $(ECO_OUT)/final.odb constraints/icu_%.sdc scripts/handoff_sdc.tcl
	LAYOUT_DB=$(ECO_OUT)/final.odb SPEF_FILE=$(ECO_OUT)/final.spef MODE=$* SDC_OUT=$@ \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(ECO_OUT)/handoff_$*.log 2>&1 || (tail -25 $(ECO_OUT)/handoff_$*.log; rm -f $@; exit 1)

# The project's checks read the ECO's layout through the main Makefile's
# rules, which then build no stage of their own
ECO_CHECK = $(MAKE) DESIGN=icu OUT=$(ECO_OUT) LAYOUT_RULES=no

# The ECO's GDS, LEF, Liberty, netlist, SPEF, SDC and pin alignment, with a
# manifest naming release 1.1, in $(BUILD)/handoff_1v1
handoff_1v1: eco_views $(ECO_OUT)/handoff_func.sdc $(ECO_OUT)/handoff_shift.sdc
	$(ECO_CHECK) CHECK_STAGE=final pin_alignment
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff_1v1 icu_eco 1.1

# Release 1.1: release 1.0's layout, the ECO, the pair on the ECO's views,
# the whole sign-off of icu_eco and icu_pair_eco and the project's checks
# on the ECO's layout, with a summary; SIGNOFF_FLAGS may add --release or
# --record. From a clean checkout, build/ starts empty.
signoff_1v1:
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" MAKE="$(MAKE)" RELEASE=1.1 scripts/signoff_eco.sh

.PHONY: handoff_1v1 signoff_1v1

# The ECO's cells over the register block, for the record
$(eval $(call pair_stamp,$(ECO_OUT),picture_eco,flow/picture_eco.tcl flow/settings.tcl))

picture_eco: $(ECO_OUT)/eco.png

$(ECO_OUT)/eco.png: $(ECO_OUT)/final.odb $(ECO_OUT)/stamps/picture_eco.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_OUT)/final.def IMAGE_FILE=$@ \
	    openroad -no_init -gui -exit flow/picture_eco.tcl > $(ECO_OUT)/picture_eco.log 2>&1 || (tail -25 $(ECO_OUT)/picture_eco.log; exit 1)

.PHONY: picture_eco
