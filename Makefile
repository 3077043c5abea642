# ============================================================================
# Makefile  Build, layout and checks of the ICU macro
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := all

# A stage that fails leaves no checkpoint that a later call would take
.DELETE_ON_ERROR:

DESIGN       ?= icu
BUILD        ?= build
OUT          := $(BUILD)/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC          := constraints/$(DESIGN)_func.sdc

export DESIGN PLATFORM_DIR

# Sources as the design description lists them, less the simulation models
# of the macros, which synthesis takes from their Liberty views
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' designs/$(DESIGN).json)

# The pair keeps each ICU as a hardened block
BLACKBOXES_icu_pair := icu

# Simulator checks of resets and scan chains
include tools/checks.mk

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC) constraints/icu_layout.sdc
STAGE_ENV    = BUILD_DIR=$(OUT) NETLIST=$(OUT)/synth.v

# Runs a layout stage with its log, showing the end of the log on failure
define stage
	$(STAGE_ENV) $(PNR_RUN) flow/$(1).tcl > $(OUT)/$(1).log 2>&1 || (tail -25 $(OUT)/$(1).log; exit 1)
endef

# Content stamps: a stage runs again when the content of its sources
# changes, not their dates, so a build folder kept from an earlier checkout
# stays valid. The stamp is rewritten only when the checksums differ.
STAMPS := $(OUT)/stamps

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A layout made elsewhere, such as the ECO's, is checked with
# LAYOUT_RULES=no and OUT set to its folder: make then takes its database
# as it stands and builds no stage of its own there.
LAYOUT_RULES ?= yes

ifeq ($(LAYOUT_RULES),yes)
$(eval $(call stamp_rule,synth,designs/$(DESIGN).json $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl))
$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,grid,flow/grid.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,global_place,flow/global_place.tcl tools/hooks/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,detail_place,flow/detail_place.tcl tools/hooks/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,cts,flow/cts.tcl tools/hooks/cts.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,repair,flow/repair.tcl tools/hooks/repair.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,global_route,flow/global_route.tcl tools/hooks/global_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,detail_route,flow/detail_route.tcl tools/hooks/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,finish,flow/finish.tcl tools/hooks/finish.tcl $(FLOW_COMMON)))
$(eval $(call stamp_rule,gds,flow/gds.py))
endif
$(eval $(call stamp_rule,clock_report,scripts/clock_report.tcl flow/settings.tcl $(SDC)))
$(eval $(call stamp_rule,picture,flow/picture.tcl))
$(eval $(call stamp_rule,picture_units,flow/picture_units.tcl flow/settings.tcl))
$(eval $(call stamp_rule,equivalence,tools/equivalence.tcl))

.PHONY: FORCE all tools synth floorplan grid scan global_place stitch place picture equivalence \
        cts repair global_route detail_route finish gds layout clock_report clock_report_bad signoff_icu picture_final picture_units \
        check_floorplan check_floorplan_bad early_icu early_icu_pair ci clean

all: place

# The tools of tools/tools.mk must be installed
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ============================================================================
# Synthesis
# ============================================================================

synth: $(OUT)/synth.v

ifeq ($(LAYOUT_RULES),yes)

$(OUT)/rtl.f: $(STAMPS)/synth.sha
	mkdir -p $(OUT)
	printf '%s\n' $(RTL_FILES) > $@

$(OUT)/synth.v: $(OUT)/rtl.f $(STAMPS)/synth.sha
	RTL_LIST=$(OUT)/rtl.f SDC_FILE=$(SDC) OUT_DIR=$(OUT) BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	    $(SYNTH_RUN) > $(OUT)/synth.log 2>&1 || (tail -25 $(OUT)/synth.log; exit 1)

# ============================================================================
# Layout through placement
# ============================================================================

floorplan:    $(OUT)/floorplan.odb
grid:         $(OUT)/grid.odb
scan:         $(OUT)/scan_swap.odb
global_place: $(OUT)/global_place.odb
stitch:       $(OUT)/scan_stitch.odb
place:        $(OUT)/placed.odb

$(OUT)/floorplan.odb: $(OUT)/synth.v $(STAMPS)/floorplan.sha
	$(call stage,floorplan)

$(OUT)/grid.odb: $(OUT)/floorplan.odb $(STAMPS)/grid.sha
	$(call stage,grid)

$(OUT)/scan_swap.odb: $(OUT)/grid.odb $(STAMPS)/scan_swap.sha
	$(call stage,scan_swap)

$(OUT)/global_place.odb: $(OUT)/scan_swap.odb $(STAMPS)/global_place.sha
	$(call stage,global_place)

$(OUT)/scan_stitch.odb: $(OUT)/global_place.odb $(STAMPS)/scan_stitch.sha
	$(call stage,scan_stitch)

$(OUT)/placed.odb: $(OUT)/scan_stitch.odb $(STAMPS)/detail_place.sha
	$(call stage,detail_place)

# ============================================================================
# Layout from the clock tree to GDS
# ============================================================================

cts:          $(OUT)/cts.odb
repair:       $(OUT)/repaired.odb
global_route: $(OUT)/global_route.odb
detail_route: $(OUT)/routed.odb
finish:       $(OUT)/final.odb
gds:          $(OUT)/final.gds
layout:       gds clock_report

$(OUT)/cts.odb: $(OUT)/placed.odb $(STAMPS)/cts.sha
	$(call stage,cts)

$(OUT)/repaired.odb: $(OUT)/cts.odb $(STAMPS)/repair.sha
	$(call stage,repair)

$(OUT)/global_route.odb: $(OUT)/repaired.odb $(STAMPS)/global_route.sha
	$(call stage,global_route)

$(OUT)/routed.odb: $(OUT)/global_route.odb $(STAMPS)/detail_route.sha
	$(call stage,detail_route)

$(OUT)/final.odb: $(OUT)/routed.odb $(STAMPS)/finish.sha
	$(call stage,finish)

# The GDS merge runs in KLayout with the platform's layer map
$(OUT)/final.gds: $(OUT)/final.odb $(STAMPS)/gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(OUT)/final.def INPUTS_FILE=$(OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(OUT)/gds.log 2>&1 || (tail -25 $(OUT)/gds.log; rm -f $@; exit 1)

endif

# Insertion delay and skew of the routed trees, one session a corner
CLOCK_CORNERS := SS TT FF

clock_report: $(foreach corner,$(CLOCK_CORNERS),$(OUT)/clock_report_$(corner).txt)

$(OUT)/clock_report_%.txt: $(OUT)/final.odb $(STAMPS)/clock_report.sha
	BUILD_DIR=$(OUT) LAYOUT_DB=$(OUT)/final.odb SPEF_FILE=$(OUT)/final.spef CORNER=$* \
	    $(PNR) -exit scripts/clock_report.tcl > $(OUT)/clock_report_$*.log 2>&1; \
	    status=$$?; grep '^PASS\|^FAIL' $(OUT)/clock_report_$*.log; \
	    if [ $$status -ne 0 ]; then mv $@ $(OUT)/clock_report_$*.failed; exit 1; fi

# The check must refuse a layout whose north edge register is clocked from
# the port, far ahead of the tree
clock_report_bad: $(OUT)/final.odb
	mkdir -p $(OUT)/clock_report_bad
	BUILD_DIR=$(OUT)/clock_report_bad LAYOUT_DB=$(OUT)/final.odb SPEF_FILE=$(OUT)/final.spef CORNER=SS EDGE_FAULT=1 \
	    $(PNR) -exit scripts/clock_report.tcl > $(OUT)/clock_report_bad/clock_report.log 2>&1; \
	    status=$$?; grep '^FAIL' $(OUT)/clock_report_bad/clock_report.log; \
	    if [ $$status -eq 0 ]; then echo "clock_report_bad: FAIL  the check passed a north edge register ahead of the tree"; exit 1; fi; \
	    if ! grep -q '^FAIL  a north edge register is clocked' $(OUT)/clock_report_bad/clock_report.log; then \
	        echo "clock_report_bad: FAIL  the early edge register was not reported"; exit 1; fi; \
	    echo "clock_report_bad: PASS  the check refused the early edge register"

# The whole sign-off of the macro, both modes, on this build folder
signoff_icu: $(OUT)/final.gds
	signoff run signoff/icu.toml -j 4 -D build=$(BUILD)

picture: $(OUT)/placed.png

$(OUT)/placed.png: $(OUT)/placed.odb $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/placed.def IMAGE_FILE=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(OUT)/picture.log 2>&1 || (tail -25 $(OUT)/picture.log; exit 1)

picture_final: $(OUT)/final.png

$(OUT)/final.png: $(OUT)/final.odb $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/final.def IMAGE_FILE=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(OUT)/picture_final.log 2>&1 || (tail -25 $(OUT)/picture_final.log; exit 1)

# Placement by unit for the README; the viewer needs its window
picture_units: $(OUT)/units.png

$(OUT)/units.png: $(OUT)/final.odb $(STAMPS)/picture_units.sha
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/final.def IMAGE_FILE=$@ \
	    openroad -no_init -gui -exit flow/picture_units.tcl > $(OUT)/picture_units.log 2>&1 || (tail -25 $(OUT)/picture_units.log; exit 1)

# ============================================================================
# Checks
# ============================================================================

# Floorplan and scan targets on the placed design, or on another stage's
# against the floorplan that it grew from
CHECK_STAGE    ?= placed
FLOORPLAN_FROM ?= $(OUT)/floorplan.def

check_floorplan: $(OUT)/$(CHECK_STAGE).odb
	FLOORPLAN_DEF=$(FLOORPLAN_FROM) PLACED_DEF=$(OUT)/$(CHECK_STAGE).def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/check_floorplan.log 2>&1; \
	    status=$$?; grep '^PASS\|^FAIL\|^check_floorplan\|chain ' $(OUT)/check_floorplan.log; exit $$status

# The check must refuse a floorplan with an SRAM turned against its pair
check_floorplan_bad:
	mkdir -p $(OUT)
	FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep '^FAIL' $(OUT)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad floorplan"; exit 1; fi; \
	    grep -q '^FAIL  u_v0 stands MY, got R0' $(OUT)/check_floorplan_bad.log

# Equivalence of the global placement's netlist with the RTL
equivalence: $(OUT)/global_place.odb $(STAMPS)/equivalence.sha
	OUT_DIR=$(OUT) RTL_LIST=$(OUT)/rtl.f NETLIST=$(OUT)/global_place.v $(EQUIV_RUN)

# Sign-off's early checks: the placed DEF of the macro, the synthesized
# netlist of the pair, whose level is not placed in CI
early_icu: $(OUT)/global_place.odb
	signoff run signoff/icu.toml -j 4 --early $(OUT)/global_place.def

early_icu_pair: $(OUT)/synth.v
	signoff run signoff/icu_pair.toml -j 4 -D port_clocks=ports --early $(OUT)/synth.v

# ============================================================================
# CI and housekeeping
# ============================================================================

# Every step runs, so that one failure hides no other, and any failure fails
# CI. The early sign-off of the macro, the longest step, runs beside the rest.
ci:
	mkdir -p $(BUILD)
	status=0; \
	$(MAKE) DESIGN=icu global_place || status=1; \
	$(MAKE) DESIGN=icu early_icu > $(BUILD)/early_icu.log 2>&1 & early=$$!; \
	signoff run signoff/icu.toml --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) eco4_sources || status=1; \
	signoff run signoff/icu_eco4.toml --only lock,design,bench || status=1; \
	$(MAKE) DESIGN=icu equivalence || status=1; \
	$(MAKE) DESIGN=icu_pair early_icu_pair || status=1; \
	$(MAKE) DESIGN=icu place check_floorplan || status=1; \
	$(MAKE) DESIGN=icu check_floorplan_bad || status=1; \
	wait $$early || status=1; \
	cat $(BUILD)/early_icu.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/icu $(BUILD)/icu_pair

FORCE:

# ============================================================================
# Edge pins and Vt mix of the placed macro
# ============================================================================

# The layout stage that the pin, Vt and utilization checks read: placed
# while the layout is worked on, final for sign-off and hand-off
CHECK_STAGE ?= placed

# Edge pins and straps of the macro, for abutment
pin_alignment: $(OUT)/$(CHECK_STAGE).odb
	LAYOUT=$(OUT)/$(CHECK_STAGE).def REPORT_FILE=$(OUT)/pin_alignment.txt \
	    openroad -no_init -exit scripts/pin_alignment.tcl > $(OUT)/pin_alignment.log 2>&1; \
	    status=$$?; grep '^pin_alignment: ' $(OUT)/pin_alignment.log || echo "pin_alignment: FAIL  see $(OUT)/pin_alignment.log"; exit $$status

# The check must refuse a north pin moved off its partner
pin_alignment_bad:
	mkdir -p $(OUT)
	LAYOUT=tests/cases/pin_alignment_bad.def openroad -no_init -exit scripts/pin_alignment.tcl > $(OUT)/pin_alignment_bad.log 2>&1; \
	    status=$$?; grep '^  ring_out\|^pin_alignment: ' $(OUT)/pin_alignment_bad.log; \
	    if [ $$status -eq 0 ]; then echo "pin_alignment passed a moved pin"; exit 1; fi; \
	    grep -q '^  ring_out_data\[1\] / ring_in_data\[1\]: x offset' $(OUT)/pin_alignment_bad.log

# A buffer behind every signal port of the macro, where the pair's sign-off
# sees only the copy's view
port_buffers: $(OUT)/final.odb
	LAYOUT_DB=$(OUT)/final.odb REPORT_FILE=$(OUT)/port_buffers.txt $(PNR) -exit scripts/port_buffers.tcl \
	    > $(OUT)/port_buffers.log 2>&1; status=$$?; grep '^port_buffers: ' $(OUT)/port_buffers.log \
	    || echo "port_buffers: FAIL  see $(OUT)/port_buffers.log"; exit $$status

# The check must refuse the synthesized netlist, which has no port buffers
port_buffers_bad: $(OUT)/synth.v
	NETLIST=$(OUT)/synth.v REPORT_FILE=$(OUT)/port_buffers_bad.txt $(PNR) -exit scripts/port_buffers.tcl \
	    > $(OUT)/port_buffers_bad.log 2>&1; status=$$?; grep '^port_buffers: ' $(OUT)/port_buffers_bad.log; \
	    if [ $$status -eq 0 ]; then echo "port_buffers_bad: FAIL  the check passed a netlist without port buffers"; exit 1; fi; \
	    if ! grep -q '^port_buffers: FAIL' $(OUT)/port_buffers_bad.log; then \
	        echo "port_buffers_bad: FAIL  the check stopped without a verdict"; exit 1; fi; \
	    echo "port_buffers_bad: PASS  the check refused the synthesized netlist"

# Hold buffers of the final layout by path class
hold_buffers: $(OUT)/final.odb
	LAYOUT_DB=$(OUT)/final.odb REPORT_FILE=$(OUT)/hold_buffers.txt $(PNR) -exit scripts/hold_buffers.tcl \
	    > $(OUT)/hold_buffers.log 2>&1 || (tail -25 $(OUT)/hold_buffers.log; exit 1)
	cat $(OUT)/hold_buffers.txt

# SLVT share and utilization of the macro
vt_mix: $(OUT)/$(CHECK_STAGE).odb
	LAYOUT=$(OUT)/$(CHECK_STAGE).def openroad -no_init -exit scripts/vt_mix.tcl > $(OUT)/vt_mix.log 2>&1; \
	    status=$$?; grep '^vt_mix: ' $(OUT)/vt_mix.log || echo "vt_mix: FAIL  see $(OUT)/vt_mix.log"; exit $$status

.PHONY: pin_alignment pin_alignment_bad vt_mix port_buffers port_buffers_bad hold_buffers

# ============================================================================
# Hand-off and sign-off of every level
# ============================================================================

# The constraints of each mode as the integrator reads them
$(OUT)/handoff_%.sdc: $(OUT)/final.odb constraints/icu_%.sdc scripts/handoff_sdc.tcl
	LAYOUT_DB=$(OUT)/final.odb SPEF_FILE=$(OUT)/final.spef MODE=$* SDC_OUT=$@ \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(OUT)/handoff_$*.log 2>&1 || (tail -25 $(OUT)/handoff_$*.log; rm -f $@; exit 1)

# GDS, LEF, Liberty, netlist, SPEF, SDC and the pin alignment of the
# release 1.0 macro, with a manifest, in $(BUILD)/handoff_1v0
handoff_1v0: $(OUT)/final.gds views $(OUT)/handoff_func.sdc $(OUT)/handoff_shift.sdc
	$(MAKE) DESIGN=icu CHECK_STAGE=final pin_alignment
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff_1v0

# Release 1.0 alone: both levels to GDS, their whole sign-off runs and the
# project's own checks, with a summary; SIGNOFF_FLAGS may add --release or
# --record. From a clean checkout, build/ starts empty.
signoff_1v0:
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" MAKE="$(MAKE)" scripts/signoff_levels.sh

.PHONY: handoff_1v0 signoff_1v0

# Hand-off views, the abutted pair and its flat timing
include flow/pair.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/eco4.mk
include flow/eco_paths.mk
