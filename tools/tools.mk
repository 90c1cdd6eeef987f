# ============================================================================
# tools.mk : tool commands and their common options
# ============================================================================

THREADS         ?= 3

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH           := gatesyn
SYNTH_RUN       := $(SYNTH) tools/synth.tcl

# Plain DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap needs one.
# Flip-flops come from the first threshold of SYNTH_VT alone.
SYNTH_DONT_USE  =  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
                   $(foreach vt,$(wordlist 2,9,$(SYNTH_VT)),DFF*_ASAP7_75t_$(VT_SUFFIX_$(vt)))

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR             := laypnr -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM             := poppy sim --threads $(THREADS)
SIM_TOP         := --top
SIM_INCLUDE     := -I
SIM_DEFINE      := -D
SIM_FILES       := -f

# Netlists run in zero delay, from X, with the kit's cell models
SIM_GATES       := -nospecify

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV           := eqcheck
EQUIV_RUN       := SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tools/equiv.sh
EQUIV_BUDGET_S  ?= 900
