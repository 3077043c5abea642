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
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco_sources eco_synth eco eco_gds eco_views eco_pair eco_pair_timing

$(eval $(call pair_stamp,$(ECO_SRC),sources,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/icu.json designs/icu_pair.json))
$(eval $(call pair_stamp,$(ECO_OUT),synth,$(ECO_SRC)/icu.json tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/icu_func.sdc))
$(eval $(call pair_stamp,$(ECO_OUT),eco,flow/eco.tcl tools/hooks/eco.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))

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
	python3 scripts/eco_design.py --source designs/icu.json --copy $(ECO_SRC) --out $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Release 1.0's script and settings; the netlist is the reference that the
# ECO is proved against.
eco_synth: $(ECO_OUT)/synth.v

$(ECO_OUT)/synth.v: $(ECO_SRC)/icu.json $(ECO_OUT)/stamps/synth.sha
	python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' \
	    $(ECO_SRC)/icu.json > $(ECO_OUT)/rtl.f
	DESIGN=icu RTL_LIST=$(ECO_OUT)/rtl.f SDC_FILE=constraints/icu_func.sdc OUT_DIR=$(ECO_OUT) \
	    $(SYNTH_RUN) > $(ECO_OUT)/synth.log 2>&1 || (tail -25 $(ECO_OUT)/synth.log; exit 1)

# ============================================================================
# ECO on the routed database
# ============================================================================

# The cones of the changed registers, taken from the patched netlist
$(ECO_OUT)/eco_patch.txt: $(ECO_OUT)/synth.v $(BUILD)/icu/final.odb flow/eco_cones.py
	python3 flow/eco_cones.py --start $(BUILD)/icu/final.v --patched $(ECO_OUT)/synth.v \
	    --lef "$(PLATFORM_DIR)/lef/*.lef" --out $@ > $(ECO_OUT)/eco_cones.log 2>&1 || (cat $(ECO_OUT)/eco_cones.log; rm -f $@; exit 1)
	cat $(ECO_OUT)/eco_cones.log

eco: $(ECO_OUT)/routed.odb

$(ECO_OUT)/routed.odb: $(ECO_START) $(ECO_OUT)/eco_patch.txt $(ECO_OUT)/stamps/eco.sha
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_OUT)/eco_patch.txt ECO_SCAN_ORDER=$(BUILD)/icu/scan_order.txt \
	    DESIGN=icu BUILD_DIR=$(ECO_OUT) $(PNR_RUN) flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || (tail -25 $(ECO_OUT)/eco.log; exit 1)

# Antenna check, final database and parasitics as in the release
$(ECO_OUT)/final.odb: $(ECO_OUT)/routed.odb flow/finish.tcl tools/hooks/finish.tcl
	DESIGN=icu BUILD_DIR=$(ECO_OUT) $(PNR_RUN) flow/finish.tcl > $(ECO_OUT)/finish.log 2>&1 || (tail -25 $(ECO_OUT)/finish.log; exit 1)

eco_gds: $(ECO_OUT)/final.gds

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_OUT)/final.def INPUTS_FILE=$(ECO_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(ECO_OUT)/gds.log 2>&1 || (tail -25 $(ECO_OUT)/gds.log; rm -f $@; exit 1)
