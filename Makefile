# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of Shendi-VXU
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/grades.mk

BUILD  := $(GRADE_BUILD)
STAMPS := $(BUILD)/stamps

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

VT_SUFFIX_LVT  := L
VT_SUFFIX_RVT  := R
VT_SUFFIX_SLVT := SL

# Slow corner Liberty of the threshold voltages given
slow_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

LANE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib
VXU_MACRO_LIBS  := $(LIB_DIR)/fakeregfile_128x64.lib
KIT_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES    := $(sort $(wildcard rtl/*.v))
RTL_HEADERS  := $(sort $(wildcard rtl/*.vh))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
BENCH_FILES  := $(sort $(wildcard tb/* model/*))

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
# The first threshold voltage gives the flip-flops. At most a quarter of the
# cells may be SLVT, so it is added only where timing needs it.
SYNTH_VT     ?= LVT RVT
SYNTH_LIBS   := $(call slow_libs,$(SYNTH_VT))

LANE_SYNTH   := $(BUILD)/lane/synth
LANE_NETLIST := $(LANE_SYNTH)/vxu_lane.v
VXU_SYNTH    := $(BUILD)/vxu/synth
VXU_NETLIST  := $(VXU_SYNTH)/vxu.v

# Lane timing view for the top
LANE_LIB     := $(BUILD)/lane/views/vxu_lane_slow.lib

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

# Lane results in CI
LANE_CI_NETLIST := $(LANE_OUT)/placed.v
LANE_PLACED_DEF := $(LANE_OUT)/placed.def

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage keeps a sum of its input files and settings, and rewrites it
# only when the sum changes, so a new date alone redoes nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth-lane synth-vxu

synth_options = include rtl files "$(RTL_FILES)" libs "$(SYNTH_LIBS)" \
  lefs "$(KIT_LEFS)" dont_use "$(SYNTH_DONT_USE)" threads $(THREADS)

synth-lane: $(LANE_NETLIST)
	@cat $(LANE_SYNTH)/counts.txt

$(STAMPS)/synth-lane.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(RTL_HEADERS) constraints/lane_func.sdc $(SDC_SOURCED) tools/synth.tcl,$(synth_options) $(LANE_MACRO_LIBS) $(SYNTH_RUN) $(GRADE))

# Each level is synthesized into a folder of its own and moved into place
# only when it succeeds, so a failed run leaves the last netlist intact.
$(LANE_NETLIST): $(STAMPS)/synth-lane.sha
	@echo "synthesis of vxu_lane in $(LANE_SYNTH)"
	@rm -rf $(LANE_SYNTH).new
	@mkdir -p $(LANE_SYNTH).new
	@$(SYNTH_RUN) top vxu_lane out $(LANE_SYNTH).new sdc constraints/lane_func.sdc \
	  $(synth_options) macro_libs "$(LANE_MACRO_LIBS)" \
	  > $(LANE_SYNTH).new/synth.log 2>&1 || { tail -20 $(LANE_SYNTH).new/synth.log; exit 1; }
	@rm -rf $(LANE_SYNTH)
	@mv $(LANE_SYNTH).new $(LANE_SYNTH)

# The lane is a black box in the top, timed by the slow Liberty view of the
# placed lane. With VXU_LANE_LIB empty it has only its RTL ports.
VXU_LANE_LIB ?= $(LANE_LIB)

synth-vxu: $(VXU_NETLIST)
	@cat $(VXU_SYNTH)/counts.txt

$(STAMPS)/synth-vxu.sha: $(VXU_LANE_LIB) FORCE
	$(call write_stamp,$(RTL_FILES) $(RTL_HEADERS) constraints/vxu_func.sdc $(SDC_SOURCED) tools/synth.tcl $(VXU_LANE_LIB),$(synth_options) $(VXU_MACRO_LIBS) $(VXU_LANE_LIB) $(SYNTH_RUN) $(GRADE))

$(VXU_NETLIST): $(STAMPS)/synth-vxu.sha
	@echo "synthesis of vxu in $(VXU_SYNTH)"
	@rm -rf $(VXU_SYNTH).new
	@mkdir -p $(VXU_SYNTH).new
	@$(SYNTH_RUN) top vxu out $(VXU_SYNTH).new sdc constraints/vxu_func.sdc blackbox vxu_lane \
	  $(synth_options) macro_libs "$(VXU_MACRO_LIBS) $(VXU_LANE_LIB)" \
	  > $(VXU_SYNTH).new/synth.log 2>&1 || { tail -20 $(VXU_SYNTH).new/synth.log; exit 1; }
	@rm -rf $(VXU_SYNTH)
	@mv $(VXU_SYNTH).new $(VXU_SYNTH)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Placed lane against its RTL
# Repair may have chosen any threshold voltage, so all three are read.
.PHONY: eq-lane

EQ_LANE   := $(BUILD)/eq/lane
EQ_LIBS   := $(call slow_libs,LVT RVT SLVT) $(LANE_MACRO_LIBS)

eq-lane: $(EQ_LANE)/proved

EQ_LANE_INPUTS := $(LANE_CI_NETLIST) $(RTL_FILES) $(RTL_HEADERS) tools/equiv.sh tools/strip_ports.tcl

$(STAMPS)/eq-lane.sha: place-lane FORCE
	$(call write_stamp,$(EQ_LANE_INPUTS),$(EQ_LIBS) $(EQUIV_RUN) $(EQUIV_BUDGET_S))

$(EQ_LANE)/proved: $(STAMPS)/eq-lane.sha
	@echo "equivalence of $(LANE_CI_NETLIST) and the lane RTL in $(EQ_LANE)"
	@rm -f $@
	@$(EQUIV_RUN) --top vxu_lane --netlist $(LANE_CI_NETLIST) --work $(EQ_LANE) \
	  --stages $(LANE_SYNTH)/stages --include rtl $(addprefix --lib ,$(EQ_LIBS)) \
	  --blackbox fakeregfile_64x64 --clock clk --const scan_en=0 --remove-port scan_out \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) -- $(RTL_FILES)
	touch $@

# ----------------------------------------------------------------------------
# Sign-off configurations of the grade
# ----------------------------------------------------------------------------
# Each grade has a configuration of each level, and every run of a level
# writes into the grade's build folder.
LANE_CONFIG := signoff/lane$(GRADE_SUFFIX).toml
VXU_CONFIG  := signoff/vxu$(GRADE_SUFFIX).toml
LANE_DESIGN := designs/lane$(GRADE_SUFFIX).json
VXU_DESIGN  := $(if $(GRADE_SUFFIX),designs/vxu$(GRADE_SUFFIX).json,design.json)
SIGNOFF_CONFIG_FILES := $(wildcard signoff/*.toml)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Constraints and taps before routing
# CI places only the lane, so the top is judged on its synthesized netlist
# unless VXU_EARLY_INPUT names a placed DEF.
.PHONY: early early-lane early-vxu

VXU_EARLY_INPUT ?= $(VXU_NETLIST)

early: early-lane early-vxu

early-lane: $(BUILD)/signoff-early-lane/passed

EARLY_LANE_INPUTS := $(LANE_PLACED_DEF) constraints/lane_func.sdc constraints/lane_shift.sdc $(SDC_SOURCED) \
                     $(SIGNOFF_CONFIG_FILES) $(LANE_DESIGN) $(RTL_FILES)

$(STAMPS)/early-lane.sha: place-lane FORCE
	$(call write_stamp,$(EARLY_LANE_INPUTS),)

$(BUILD)/signoff-early-lane/passed: $(STAMPS)/early-lane.sha
	signoff run $(LANE_CONFIG) --early $(LANE_PLACED_DEF) --out $(@D) -j $(THREADS)
	touch $@

early-vxu: $(BUILD)/signoff-early-vxu/passed

EARLY_VXU_INPUTS := $(VXU_EARLY_INPUT) constraints/vxu_func.sdc constraints/vxu_shift.sdc $(SDC_SOURCED) \
                    $(SIGNOFF_CONFIG_FILES) $(VXU_DESIGN) $(RTL_FILES) \
                    $(LANE_LEF) $(foreach corner,slow typ fast,$(LANE_OUT)/views/vxu_lane_$(corner).lib)

$(STAMPS)/early-vxu.sha: $(VXU_EARLY_INPUT) views-lane FORCE
	$(call write_stamp,$(EARLY_VXU_INPUTS),)

$(BUILD)/signoff-early-vxu/passed: $(STAMPS)/early-vxu.sha
	signoff run $(VXU_CONFIG) --early $(VXU_EARLY_INPUT) --out $(@D) -j $(THREADS)
	touch $@

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
.PHONY: bench

bench: $(BUILD)/signoff-bench/passed

BENCH_INPUTS := $(RTL_FILES) $(RTL_HEADERS) $(MACRO_MODELS) $(BENCH_FILES) $(VXU_DESIGN) \
                $(SIGNOFF_CONFIG_FILES) signoff/pending

$(STAMPS)/bench.sha: FORCE
	$(call write_stamp,$(BENCH_INPUTS),)

# Coverage and mutants run on every landing, since the bench passes and the
# RTL is frozen.
$(BUILD)/signoff-bench/passed: $(STAMPS)/bench.sha
	signoff run $(VXU_CONFIG) --only lock,design,bench,coverage,mutants --out $(@D) -j $(THREADS)
	touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The lane runs first, because the top's check of levels reads its report.
.PHONY: signoff signoff-lane signoff-vxu

# A whole run takes up to 36 GB, so one runs at a time, on most of the cores.
SIGNOFF_JOBS ?= 10

LANE_FINAL := $(BUILD)/lane/final/vxu_lane.def $(BUILD)/lane/final/vxu_lane.gds
VXU_FINAL  := $(BUILD)/vxu/final/vxu.def $(BUILD)/vxu/final/vxu.gds

signoff: signoff-lane signoff-vxu
	$(MAKE) own-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs, after a
# change to the design.
SIGNOFF_FLAGS ?=

signoff-lane: $(LANE_NETLIST) $(LANE_FINAL)
	signoff run $(LANE_CONFIG) --out $(BUILD)/signoff/lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-vxu: signoff-lane $(VXU_NETLIST) $(VXU_FINAL) views-lane
	signoff run $(VXU_CONFIG) --out $(BUILD)/signoff/vxu -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: all ci clean pictures

all: final-lane views-lane final-vxu pictures flat-timing handoff

pictures: picture-lane picture-vxu

ci: bench synth-lane place-lane check-floorplan-lane eq-lane synth-vxu early

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/lane $(BUILD)/vxu $(BUILD)/eq $(BUILD)/signoff-* $(STAMPS)
