# ============================================================================
# tools.mk  Tools and their command lines for the Makefile
# ============================================================================

SYNTH  := gatesyn
PNR    := laypnr
SIM    := poppy
EQUIV  := eqcheck

# ============================================================================
# Command lines
# ============================================================================

# Synthesis: the script reads DESIGN, RTL_LIST, SDC_FILE and OUT_DIR
SYNTH_RUN  = $(SYNTH) tools/synth.tcl

# Layout: a stage script; --no-guess stops at a constraint that matches
# nothing, and the hooks name each stage's end checks.
PNR_RUN    = HOOKS=tools/hooks $(PNR) --no-guess -exit

# Equivalence: the script writes and runs the jobs of $(EQUIV)
EQUIV_RUN  = tclsh tools/equivalence.tcl
