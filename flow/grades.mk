# ============================================================================
# grades.mk : settings by speed grade
# ============================================================================
#
# GRADE chooses the clock that the unit is built for:
#
#   900mhz   the release, clk at 1,111 ps (the default), built in build/
#   1ghz     the faster grade, clk at 1,000 ps, built in build/1ghz/
#
# Both grades build the same frozen RTL with the same scripts, floorplan,
# macros, pins, power grid and scan. The constraints take the period from
# VXU_GRADE, which every tool run inherits from here. The settings of the
# build that differ by grade stand below, once each. A layout setting that
# differs by grade stands once with its stage's settings, keyed by
# VXU_GRADE: the top's hold margin after the tree (flow/vxu/backend.tcl).

GRADE  ?= 900mhz
GRADES := 900mhz 1ghz

ifeq ($(filter $(GRADE),$(GRADES)),)
  $(error unknown GRADE '$(GRADE)'; the grades are $(GRADES))
endif

export VXU_GRADE := $(GRADE)

# ----------------------------------------------------------------------------
# Release, 900 MHz
# ----------------------------------------------------------------------------
ifeq ($(GRADE),900mhz)

# Build folder and sign-off configurations
GRADE_BUILD     := build
GRADE_SUFFIX    :=

# Clock period that the bench runs at, in ns, and the clock in MHz
GRADE_PERIOD_NS := 1.111
GRADE_MHZ       := 900

# Placement, tree, repair and routing take the threshold voltages that
# synthesis maps to, LVT and RVT.
GRADE_FLOW_VTS   = $(SYNTH_VT)

# Per-instance lane port budget table written by flat timing
GRADE_BUDGETS   := runs/lane_port_budgets

endif

# ----------------------------------------------------------------------------
# 1 GHz grade
# ----------------------------------------------------------------------------
ifeq ($(GRADE),1ghz)

GRADE_BUILD     := build/1ghz
GRADE_SUFFIX    := -1ghz
GRADE_PERIOD_NS := 1.0
GRADE_MHZ       := 1000

# Synthesis, placement, tree, repair and routing take LVT and RVT, as in
# the release. A first run that let repair swap cells to SLVT from placement
# on gained 5.5 ps at placement and ended 14.6 ps worse after routing than
# one without (record "1 GHz grade: first placement"), and no path of the
# grade misses without SLVT.
GRADE_FLOW_VTS   = $(SYNTH_VT)

GRADE_BUDGETS   := runs/1ghz/lane_port_budgets

endif
