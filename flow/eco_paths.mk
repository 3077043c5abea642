# ============================================================================
# eco_paths.mk  Timing paths through the cells of an ECO
# ============================================================================

# ECO_PATHS_START is the DEF of the layout that the ECO started from, and
# ECO_PATHS_OUT the ECO's layout folder (final.odb, final.def, final.spef).
# The reports go beside the layout unless ECO_PATHS_REPORTS names a folder.
BUILD             ?= build
ECO_PATHS_START   ?= $(BUILD)/icu/final.def
ECO_PATHS_OUT     ?= $(BUILD)/icu_eco
ECO_PATHS_REPORTS ?= $(ECO_PATHS_OUT)

# Setup at the slow corner, hold at the fast one, in both modes
ECO_PATHS_CORNERS  := SS FF
ECO_PATHS_CHECK_SS := setup
ECO_PATHS_CHECK_FF := hold

ECO_PATHS_FILES = $(foreach corner,$(ECO_PATHS_CORNERS),$(ECO_PATHS_REPORTS)/eco_paths_$(corner).txt \
                  $(ECO_PATHS_REPORTS)/eco_paths_shift_$(corner).txt)

.PHONY: FORCE eco_paths eco_paths_bad

# ============================================================================
# Reports
# ============================================================================

# The layout is read as it stands. No rule here builds it, so the sessions
# run at every call and never start a stage in the layout's folder.
eco_paths: $(ECO_PATHS_FILES)

# One session of the timer: corner, mode, report, start DEF, layout DEF.
# The exit status is left in status.
define eco_paths_session
	mkdir -p $(dir $(3)); \
	for file in $(4) $(5) $(ECO_PATHS_OUT)/final.odb $(ECO_PATHS_OUT)/final.spef; do \
	    test -r $$file || { echo "eco_paths: FAIL  $$file is missing"; exit 1; }; \
	done; \
	DESIGN=icu BUILD_DIR=$(dir $(3)) LAYOUT_DB=$(ECO_PATHS_OUT)/final.odb LAYOUT_DEF=$(5) \
	    SPEF_FILE=$(ECO_PATHS_OUT)/final.spef START_DEF=$(4) CORNER=$(1) MODE=$(2) REPORT_FILE=$(3) \
	    $(PNR) -exit scripts/eco_paths.tcl > $(basename $(3)).log 2>&1; \
	status=$$?
endef

# A report counts only with every section and its summary line in it
define eco_paths_report
	@$(call eco_paths_session,$(1),$(2),$@,$(ECO_PATHS_START),$(ECO_PATHS_OUT)/final.def); \
	if [ $$status -ne 0 ]; then \
	    tail -5 $(basename $@).log; rm -f $@; echo "eco_paths: FAIL  $(2) $(1), see $(basename $@).log"; exit 1; \
	fi; \
	for section in "Changed cells" "Paths by cell" "Pins without a $(ECO_PATHS_CHECK_$(1)) path" \
	        "Worst $(ECO_PATHS_CHECK_$(1)) path" "eco_paths $(if $(filter shift,$(2)),shift )$(1): "; do \
	    grep -q "^$$section" $@ || { mv $@ $(basename $@).failed; echo "eco_paths: FAIL  $@ has no '$$section'"; exit 1; }; \
	done; \
	grep '^eco_paths ' $@ | tail -1
endef

$(ECO_PATHS_REPORTS)/eco_paths_SS.txt: FORCE
	$(call eco_paths_report,SS,func)

$(ECO_PATHS_REPORTS)/eco_paths_FF.txt: FORCE
	$(call eco_paths_report,FF,func)

$(ECO_PATHS_REPORTS)/eco_paths_shift_SS.txt: FORCE
	$(call eco_paths_report,SS,shift)

$(ECO_PATHS_REPORTS)/eco_paths_shift_FF.txt: FORCE
	$(call eco_paths_report,FF,shift)

# ============================================================================
# Bad inputs
# ============================================================================

# The report must refuse three inputs: the ECO's DEF given as the start,
# which changes no cell; an ECO DEF with one more component, a copy of its
# last under a name that the database lacks; and a start DEF without a
# reset bypass inverter. The functional mode holds that inverter constant,
# so the ECO then seems to add a cell with no path.
ECO_PATHS_BAD           = $(ECO_PATHS_REPORTS)/eco_paths_bad
ECO_PATHS_MISSING_CELL  = eco_paths_missing_cell
ECO_PATHS_CONSTANT_CELL = u_core_reset.u_bypass_inv

# One refusal: case, start DEF, layout DEF, what the input is, the message
define eco_paths_refusal
	@$(call eco_paths_session,SS,func,$(ECO_PATHS_BAD)/$(1).txt,$(2),$(3)); \
	grep '^eco_paths: FAIL' $(ECO_PATHS_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "eco_paths_bad: FAIL  the report passed $(strip $(4))"; exit 1; fi; \
	if ! grep -q '^eco_paths: FAIL  $(strip $(5))' $(ECO_PATHS_BAD)/$(1).log; then \
	    echo "eco_paths_bad: FAIL  $(strip $(4)) was not reported"; exit 1; fi
endef

eco_paths_bad:
	@mkdir -p $(ECO_PATHS_BAD)
	$(call eco_paths_refusal,same_def,$(ECO_PATHS_OUT)/final.def,$(ECO_PATHS_OUT)/final.def,\
	    the start as the ECO,no cell of .* is added. resized or rewired)
	@awk '/^COMPONENTS/ { inside = 1 } \
	    /^END COMPONENTS/ { sub(/- [^ ]+/, "- $(ECO_PATHS_MISSING_CELL)", last); print last; print; exit } \
	    inside { print; if ($$1 == "-") last = $$0 }' $(ECO_PATHS_OUT)/final.def > $(ECO_PATHS_BAD)/missing_cell.def
	$(call eco_paths_refusal,missing_cell,$(ECO_PATHS_START),$(ECO_PATHS_BAD)/missing_cell.def,\
	    a cell that the database lacks,the database lacks 1 of the changed cells: $(ECO_PATHS_MISSING_CELL)$$)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !inside || $$2 != "$(ECO_PATHS_CONSTANT_CELL)" { print }' \
	    $(ECO_PATHS_START) > $(ECO_PATHS_BAD)/constant_cell.def
	$(call eco_paths_refusal,constant_cell,$(ECO_PATHS_BAD)/constant_cell.def,$(ECO_PATHS_OUT)/final.def,\
	    a changed cell without a path,2 pins of changed cells have no setup or hold path: $(ECO_PATHS_CONSTANT_CELL)/)
	@rm -f $(ECO_PATHS_BAD)/missing_cell.def $(ECO_PATHS_BAD)/constant_cell.def
	@echo "eco_paths_bad: PASS  the report refused the start as the ECO, a cell missing from the database and a cell without a path"
