# ============================================================================
# pair.mk  Hand-off views of the ICU, the abutted pair and its timing
# ============================================================================

# The views belong to the macro and are made with DESIGN=icu; the pair's
# stages and timing run with DESIGN=icu_pair, whose netlist holds the
# macro as a black box.
ICU_OUT    ?= $(BUILD)/icu
PAIR_OUT   ?= $(BUILD)/icu_pair
VIEWS_DIR  ?= $(ICU_OUT)/views
TIMING_DIR := $(PAIR_OUT)/timing

# Layout database of the macro that the views come from: final, or routed
# while the finish stage has not run
VIEWS_FROM ?= final

VIEW_CORNERS := SS TT FF

.PHONY: views pair_floorplan pair_route pair_gds pair_timing pair_timing_bad

# Content stamps of the pair's scripts, as in the main Makefile
define pair_stamp
$(1)/stamps/$(2).sha: FORCE
	@mkdir -p $(1)/stamps
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call pair_stamp,$(VIEWS_DIR),views,flow/views.tcl flow/settings.tcl flow/load.tcl constraints/icu_func.sdc constraints/icu_layout.sdc))
$(eval $(call pair_stamp,$(PAIR_OUT),pair_floorplan,flow/pair_floorplan.tcl flow/settings.tcl flow/load.tcl))
$(eval $(call pair_stamp,$(PAIR_OUT),pair_route,flow/pair_route.tcl flow/settings.tcl flow/load.tcl constraints/icu_pair_func.sdc))
$(eval $(call pair_stamp,$(TIMING_DIR),pair_timing,scripts/pair_timing.tcl flow/settings.tcl constraints/icu_pair_func.sdc))

# ============================================================================
# Views of the macro
# ============================================================================

views: $(VIEWS_DIR)/icu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/icu_$(corner).lib $(VIEWS_DIR)/icu_$(corner)_arrival.tcl)

# The timing views take the functional constraints with the layout's free
# scan enable, less every set_driving_cell, whose cell would otherwise enter
# each arc of the model through the clock port.
$(VIEWS_DIR)/icu_views.sdc: $(VIEWS_DIR)/stamps/views.sha
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/icu_func.sdc constraints/icu_layout.sdc > $@

VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=icu BUILD_DIR=$(ICU_OUT) VIEWS_DIR=$(VIEWS_DIR) \
            LAYOUT_DB=$(ICU_OUT)/$(VIEWS_FROM).odb VIEWS_SDC=$(VIEWS_DIR)/icu_views.sdc

# Abstract, netlist and parasitics in one session
$(VIEWS_DIR)/icu.lef: $(ICU_OUT)/$(VIEWS_FROM).odb $(VIEWS_DIR)/icu_views.sdc
	$(VIEWS_ENV) VIEW=layout $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_layout.log 2>&1 || \
	    (tail -25 $(VIEWS_DIR)/views_layout.log; rm -f $@; exit 1)

# Liberty, one corner a session
$(VIEWS_DIR)/icu_%.lib: $(VIEWS_DIR)/icu.lef
	$(VIEWS_ENV) VIEW=$* $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || \
	    (tail -25 $(VIEWS_DIR)/views_$*.log; rm -f $@; exit 1)

# Mean clock arrival, one corner a session, for the pair's port clocks
$(VIEWS_DIR)/icu_%_arrival.tcl: $(VIEWS_DIR)/icu.lef constraints/icu_func.sdc
	$(VIEWS_ENV) VIEW=arrival_$* $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_arrival_$*.log 2>&1 || \
	    (tail -25 $(VIEWS_DIR)/views_arrival_$*.log; rm -f $@; exit 1)
	grep '^arrival ' $(VIEWS_DIR)/views_arrival_$*.log

# ============================================================================
# Pair layout
# ============================================================================

pair_floorplan: $(PAIR_OUT)/pair_floorplan.odb
pair_route:     $(PAIR_OUT)/pair_routed.odb

PAIR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=icu_pair BUILD_DIR=$(PAIR_OUT) NETLIST=$(PAIR_OUT)/synth.v \
           COPY_LEF=$(VIEWS_DIR)/icu.lef COPY_LIB=$(VIEWS_DIR)/icu_SS.lib COPY_GDS=$(ICU_OUT)/final.gds \
           VIEWS_DIR=$(VIEWS_DIR) CORNER=SS PORT_CLOCKS=views

$(PAIR_OUT)/pair_floorplan.odb: $(PAIR_OUT)/synth.v $(VIEWS_DIR)/icu.lef $(VIEWS_DIR)/icu_SS.lib $(PAIR_OUT)/stamps/pair_floorplan.sha
	$(PAIR_ENV) $(PNR) -exit flow/pair_floorplan.tcl > $(PAIR_OUT)/pair_floorplan.log 2>&1 || \
	    (tail -25 $(PAIR_OUT)/pair_floorplan.log; rm -f $@; exit 1)

# The route stage also writes final.def, final.v and final.spef of the pair
$(PAIR_OUT)/pair_routed.odb: $(PAIR_OUT)/pair_floorplan.odb $(VIEWS_DIR)/icu_SS_arrival.tcl $(PAIR_OUT)/stamps/pair_route.sha
	$(PAIR_ENV) $(PNR) -exit flow/pair_route.tcl > $(PAIR_OUT)/pair_route.log 2>&1 || \
	    (tail -25 $(PAIR_OUT)/pair_route.log; rm -f $@; exit 1)

# GDS merge as for the macro, with the macro's layout in place of its
# abstract. The main Makefile's rule for final.gds belongs to the macro's
# own flow, so the pair's file takes another name.
pair_gds: $(PAIR_OUT)/pair_final.gds

$(PAIR_OUT)/pair_final.gds: $(PAIR_OUT)/pair_routed.odb $(ICU_OUT)/final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PAIR_OUT)/final.def INPUTS_FILE=$(PAIR_OUT)/gds_inputs.txt GDS_FILE=$@ \
	    klayout -zz -r flow/gds.py > $(PAIR_OUT)/pair_gds.log 2>&1 || (tail -25 $(PAIR_OUT)/pair_gds.log; rm -f $@; exit 1)

# ============================================================================
# Flat timing of the pair
# ============================================================================

# Per corner, each part in a session of its own: the shared edge of the
# flat pair with the port-to-port skew both ways, the boundary of the
# Liberty view, and the boundary of the flat macro against it.
pair_timing: $(foreach corner,$(VIEW_CORNERS),$(TIMING_DIR)/edge_$(corner).txt $(TIMING_DIR)/arcs_$(corner).txt)

TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) PAIR_NETLIST=$(PAIR_OUT)/final.v PORT_CLOCKS=views

define timing_part
	mkdir -p $(dir $@)
	$(TIMING_ENV) REPORT_DIR=$(TIMING_DIR) CORNER=$(1) PART=$(2) \
	    sta -no_init -exit scripts/pair_timing.tcl > $(TIMING_DIR)/$(2)_$(1).log 2>&1; \
	    status=$$?; grep '^edge\|^arcs\|^pair_timing' $(TIMING_DIR)/$(2)_$(1).log; \
	    if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
endef

$(TIMING_DIR)/edge_%.txt: $(PAIR_OUT)/pair_routed.odb $(VIEWS_DIR)/icu_%.lib $(VIEWS_DIR)/icu_%_arrival.tcl $(TIMING_DIR)/stamps/pair_timing.sha
	$(call timing_part,$*,edge)

$(TIMING_DIR)/arcs_view_%.txt: $(VIEWS_DIR)/icu_%.lib $(TIMING_DIR)/stamps/pair_timing.sha
	$(call timing_part,$*,view)

$(TIMING_DIR)/arcs_%.txt: $(TIMING_DIR)/arcs_view_%.txt
	$(call timing_part,$*,macro)

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TIMING_DIR)/arcs_view_$(corner).txt)

# The comparison must refuse a macro whose north pin ring_out_data[0]
# carries 50 fF more than the view was written with: this target passes
# only when the macro part fails on that pin.
BAD_DIR := $(TIMING_DIR)/bad

pair_timing_bad: $(TIMING_DIR)/arcs_view_SS.txt
	mkdir -p $(BAD_DIR)
	cp $(TIMING_DIR)/arcs_view_SS.txt $(BAD_DIR)/
	awk '$$1 ~ /^[0-9]+$$/ && $$2 == "ring_out_data[0]" && NF == 3 { $$3 = 0.05 } { print }' $(VIEWS_DIR)/icu_SS.spef > $(BAD_DIR)/icu_SS.spef
	$(TIMING_ENV) REPORT_DIR=$(BAD_DIR) CORNER=SS PART=macro MACRO_SPEF=$(BAD_DIR)/icu_SS.spef \
	    sta -no_init -exit scripts/pair_timing.tcl > $(BAD_DIR)/macro_SS.log 2>&1; \
	    status=$$?; grep '^arcs\|^pair_timing\|^ring_out' $(BAD_DIR)/macro_SS.log; \
	    if [ $$status -eq 0 ]; then echo "pair_timing passed a macro with a loaded north pin"; exit 1; fi; \
	    grep -q '^ring_out_data\[0\] late' $(BAD_DIR)/macro_SS.log
