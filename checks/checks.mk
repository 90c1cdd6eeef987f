# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS       := $(BUILD)/checks
CHECK_CELLS  := $(CHECKS)/cells
PYTHON       ?= python3

# Final results of the flow where they exist, earlier stages before that
latest = $(firstword $(wildcard $(1)) $(2))

CHECK_LANE_NETLIST  ?= $(call latest,$(LANE_OUT)/final/vxu_lane.v,$(LANE_OUT)/placed.v)
CHECK_VXU_NETLIST   ?= $(call latest,$(VXU_OUT)/final/vxu.v,$(VXU_OUT)/placed.v)
CHECK_LANE_TREE_DEF ?= $(call latest,$(LANE_OUT)/final/vxu_lane.def,$(LANE_OUT)/cts.def)
CHECK_VXU_TREE_DEF  ?= $(call latest,$(VXU_OUT)/final/vxu.def,$(VXU_OUT)/cts.def)
CHECK_LANE_FLAT_DEF ?= $(LANE_OUT)/final/vxu_lane.def
CHECK_VXU_FLAT_DEF  ?= $(VXU_OUT)/final/vxu.def
CHECK_LANE_SPEF     ?= $(LANE_OUT)/routed.spef
CHECK_VXU_SPEF      ?= $(VXU_OUT)/routed.spef
CHECK_LANE_FINAL_V  ?= $(LANE_OUT)/final/vxu_lane.v
CHECK_VXU_FINAL_V   ?= $(VXU_OUT)/final/vxu.v
CHECK_MASK_NETLIST  ?= $(call latest,$(VXU_OUT)/final/vxu.v,$(VXU_NETLIST))
CHECK_SLVT_LAYOUTS  ?= $(call latest,$(LANE_OUT)/final/vxu_lane.def,$(LANE_OUT)/placed.def) \
                       $(call latest,$(VXU_OUT)/final/vxu.def,$(VXU_OUT)/placed.def)
CHECK_SIGNOFF_DIR   ?= $(BUILD)/signoff
CHECK_LANE_REPORT   ?= $(CHECK_SIGNOFF_DIR)/lane/report.json
CHECK_VXU_REPORT    ?= $(CHECK_SIGNOFF_DIR)/vxu/report.json
FLAT_BUDGETS        ?= $(GRADE_BUDGETS)

# A check fails at once on an input that is missing or empty.
define require
	@for file in $(1); do \
	  [ -s "$$file" ] || { echo "$@: input $$file is missing"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models name the RVT cells only. The LVT and SLVT twins are made
# at run time by renaming a copy. The kit's dff.v repeats cells of its
# sequential file and stays out.
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(CHECK_CELLS)/cells.f: $(CELL_MODELS)
	@[ -n "$(CELL_MODELS)" ] || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS); do \
	  echo $$model >> $@.new; \
	  for vt in L SL; do \
	    copy=$(abspath $(@D))/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

SIM_CELLS = $(SIM_FILES) $(CHECK_CELLS)/cells.f

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
.PHONY: check-scan check-scan-lane check-scan-vxu check-scan-demo

check-scan: check-scan-lane check-scan-vxu

# Netlists are copied first, because the flow may rewrite them meanwhile.
# Arguments: run folder, lane netlist, top netlist or nothing
define scan_run
	@rm -rf $(1)
	@mkdir -p $(1)
	cp $(2) $(1)/vxu_lane.v
	$(if $(3),cp $(3) $(1)/vxu.v)
	$(PYTHON) checks/scan_chains.py --lane $(1)/vxu_lane.v $(if $(3),--top $(1)/vxu.v) \
	  --out $(1)/scan_params.vh
	$(SIM) $(SIM_GATES) $(SIM_CELLS) $(sort $(wildcard rtl/macros/*.v)) $(1)/vxu_lane.v \
	  $(if $(3),$(1)/vxu.v) $(SIM_INCLUDE) $(1) checks/scan_tb.v $(SIM_TOP) scan_tb \
	  > $(1)/scan.log 2>&1 || { tail -30 $(1)/scan.log; exit 1; }
	@grep -v '^SCAN PASS' $(1)/scan.log | tail -25
	@grep -q '^SCAN PASS' $(1)/scan.log || { echo "$@: no SCAN PASS in $(1)/scan.log"; exit 1; }
	@echo "$@: every chain shifted its patterns"
endef

check-scan-lane: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_LANE_NETLIST))
	$(call scan_run,$(CHECKS)/scan/lane,$(CHECK_LANE_NETLIST),)

check-scan-vxu: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_LANE_NETLIST) $(CHECK_VXU_NETLIST))
	$(call scan_run,$(CHECKS)/scan/vxu,$(CHECK_LANE_NETLIST),$(CHECK_VXU_NETLIST))

# One scan flop taken out of its chain must fail the shift.
check-scan-demo: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_LANE_NETLIST))
	@mkdir -p $(CHECKS)/scan-demo
	$(PYTHON) checks/mutate.py skip-flop $(CHECK_LANE_NETLIST) $(CHECKS)/scan-demo/broken.v
	@if $(MAKE) --no-print-directory check-scan-lane CHECKS=$(CHECKS)/scan-demo \
	    CHECK_LANE_NETLIST=$(CHECKS)/scan-demo/broken.v > $(CHECKS)/scan-demo/make.log 2>&1; then \
	  echo "the scan check passed a broken chain"; exit 1; \
	fi
	@grep -E '^chain|SCAN FAIL' $(CHECKS)/scan-demo/scan/lane/scan.log
	@echo "the scan check failed the broken chain, as it must"

# ----------------------------------------------------------------------------
# Load and store beat rates at the ports
# ----------------------------------------------------------------------------
# A measurement on the RTL for the interface reference, sections 4.3 and 4.4,
# not a check: it prints the figures and ends with PORT RATES DONE.
.PHONY: port-rates

port-rates: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECKS)/port-rates
	$(SIM) $(SIM_CELLS) $(SIM_INCLUDE) rtl $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v)) \
	  checks/port_rates_tb.v $(SIM_TOP) port_rates_tb > $(CHECKS)/port-rates/sim.log 2>&1 \
	  || { tail -30 $(CHECKS)/port-rates/sim.log; exit 1; }
	@grep -E '^(load|store):' $(CHECKS)/port-rates/sim.log
	@grep -q '^PORT RATES DONE' $(CHECKS)/port-rates/sim.log \
	  || { echo "$@: no PORT RATES DONE in $(CHECKS)/port-rates/sim.log"; exit 1; }

# ----------------------------------------------------------------------------
# Four-state outputs after reset
# ----------------------------------------------------------------------------
.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-demo

check-xprop: check-xprop-rtl check-xprop-netlist

# Arguments: run folder, define for the lane or nothing, sources
define xprop_run
	@mkdir -p $(1)
	$(SIM) $(SIM_CELLS) $(if $(2),$(SIM_DEFINE) $(2)) $(3) checks/xprop_tb.v $(SIM_TOP) xprop_tb \
	  > $(1)/xprop.log 2>&1 || { tail -30 $(1)/xprop.log; exit 1; }
	@tail -2 $(1)/xprop.log
	@grep -q '^XPROP PASS' $(1)/xprop.log || { echo "$@: no XPROP PASS in $(1)/xprop.log"; exit 1; }
endef

XPROP_RTL_DIR ?= rtl

check-xprop-rtl: $(CHECK_CELLS)/cells.f
	$(call xprop_run,$(CHECKS)/xprop/rtl-vxu,,$(SIM_INCLUDE) $(XPROP_RTL_DIR) \
	  $(sort $(wildcard $(XPROP_RTL_DIR)/*.v)) $(sort $(wildcard rtl/macros/*.v)))
	$(call xprop_run,$(CHECKS)/xprop/rtl-lane,XPROP_LANE,$(SIM_INCLUDE) $(XPROP_RTL_DIR) \
	  $(sort $(wildcard $(XPROP_RTL_DIR)/*.v)) $(sort $(wildcard rtl/macros/*.v)))

check-xprop-netlist: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_LANE_FINAL_V) $(CHECK_VXU_FINAL_V))
	@rm -rf $(CHECKS)/xprop/netlist
	@mkdir -p $(CHECKS)/xprop/netlist
	cp $(CHECK_LANE_FINAL_V) $(CHECKS)/xprop/netlist/vxu_lane.v
	cp $(CHECK_VXU_FINAL_V) $(CHECKS)/xprop/netlist/vxu.v
	$(call xprop_run,$(CHECKS)/xprop/netlist/lane,XPROP_LANE,$(SIM_GATES) \
	  $(sort $(wildcard rtl/macros/*.v)) $(CHECKS)/xprop/netlist/vxu_lane.v)
	$(call xprop_run,$(CHECKS)/xprop/netlist/vxu,,$(SIM_GATES) \
	  $(sort $(wildcard rtl/macros/*.v)) $(CHECKS)/xprop/netlist/vxu_lane.v $(CHECKS)/xprop/netlist/vxu.v)

# A copy of the RTL whose write response valid has lost its reset must fail.
check-xprop-demo: $(CHECK_CELLS)/cells.f
	@rm -rf $(CHECKS)/xprop-demo
	@mkdir -p $(CHECKS)/xprop-demo/rtl
	cp rtl/*.v rtl/*.vh $(CHECKS)/xprop-demo/rtl/
	$(PYTHON) checks/mutate.py drop-line rtl/vxu_axi_regs.v "^\s*bvalid_q\s*<=\s*1'b0;" \
	  $(CHECKS)/xprop-demo/rtl/vxu_axi_regs.v
	@if $(MAKE) --no-print-directory check-xprop-rtl CHECKS=$(CHECKS)/xprop-demo \
	    XPROP_RTL_DIR=$(CHECKS)/xprop-demo/rtl > $(CHECKS)/xprop-demo/make.log 2>&1; then \
	  echo "the four-state check passed an output register without reset"; exit 1; \
	fi
	@grep -m 3 'axi_bvalid' $(CHECKS)/xprop-demo/xprop/rtl-vxu/xprop.log
	@echo "the four-state check failed the missing reset, as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
.PHONY: check-slvt check-slvt-demo

check-slvt:
	$(call require,$(CHECK_SLVT_LAYOUTS))
	$(PYTHON) checks/slvt_share.py $(CHECK_SLVT_LAYOUTS)

# The lane netlist with every LVT cell made SLVT must fail.
check-slvt-demo:
	$(call require,$(CHECK_LANE_NETLIST))
	@mkdir -p $(CHECKS)/slvt-demo
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(CHECK_LANE_NETLIST) > $(CHECKS)/slvt-demo/vxu_lane.v
	@if $(PYTHON) checks/slvt_share.py $(CHECKS)/slvt-demo/vxu_lane.v; then \
	  echo "the SLVT check passed a netlist over its share"; exit 1; \
	fi
	@echo "the SLVT check failed the share, as it must"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
.PHONY: check-clock check-clock-lane check-clock-vxu check-clock-demo check-clock-trunk-demo

# The lane constraints whose source latency each lane's trunk is held to
CHECK_LANE_SDC ?= constraints/lane_func.sdc

check-clock: check-clock-lane check-clock-vxu

CHECK_ENV = CHECK_DIR=$(abspath checks) CHECK_THREADS=$(THREADS) CHECK_PLATFORM=$(PLATFORM_DIR) \
            CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) PNR="$(PNR)"

# The flow's extraction serves a final DEF only. Arguments: level, output
# folder, DEF, the flow's SPEF
define timing_data
	env $(CHECK_ENV) CHECK_BLOCK_LEFS="$(if $(filter vxu,$(1)),$(abspath $(LANE_LEF)))" \
	  CHECK_BLOCK_LIBS="$(if $(filter vxu,$(1)),$(abspath $(LANE_LIB)))" \
	  checks/timing_data.sh $(1) $(2) $(3) $(if $(findstring /final/,$(3)),$(4))
endef

# Limits bind at the slow corner, and the typical and fast corners are
# reported. Arguments: level, run folder, constraints
define clock_run
	@for corner in slow typ fast; do \
	  env $(CHECK_ENV) CHECK_LEVEL=$(1) CHECK_CORNER=$$corner CHECK_LANE_DATA=$(2)/data/lane \
	    CHECK_LANE_SDC=$(CHECK_LANE_SDC) \
	    CHECK_TOP_DATA=$(2)/data/vxu CHECK_SDC=$(3) CHECK_REPORT=$(2)/clock_$$corner.rpt \
	    $(PNR) checks/clock_tree.tcl > $(2)/clock_$$corner.log 2>&1 \
	    || { tail -30 $(2)/clock_$$corner.log; exit 1; }; \
	  sed -n '/^level/,$$p' $(2)/clock_$$corner.log; \
	done
endef

check-clock-lane:
	$(call require,$(CHECK_LANE_TREE_DEF))
	@rm -rf $(CHECKS)/clock/lane
	$(call timing_data,lane,$(CHECKS)/clock/lane/data/lane,$(CHECK_LANE_TREE_DEF),$(CHECK_LANE_SPEF))
	$(call clock_run,lane,$(CHECKS)/clock/lane,constraints/lane_func.sdc)

check-clock-vxu:
	$(call require,$(CHECK_LANE_TREE_DEF) $(CHECK_VXU_TREE_DEF) $(LANE_LEF) $(LANE_LIB))
	@rm -rf $(CHECKS)/clock/vxu
	$(call timing_data,lane,$(CHECKS)/clock/vxu/data/lane,$(CHECK_LANE_TREE_DEF),$(CHECK_LANE_SPEF))
	$(call timing_data,vxu,$(CHECKS)/clock/vxu/data/vxu,$(CHECK_VXU_TREE_DEF),$(CHECK_VXU_SPEF))
	$(call clock_run,vxu,$(CHECKS)/clock/vxu,constraints/vxu_func.sdc)

# The placed lane has no clock tree yet and must fail its budgets.
check-clock-demo:
	$(call require,$(LANE_OUT)/placed.def)
	@mkdir -p $(CHECKS)/clock-demo
	@if $(MAKE) --no-print-directory check-clock-lane CHECKS=$(CHECKS)/clock-demo \
	    CHECK_LANE_TREE_DEF=$(LANE_OUT)/placed.def CHECK_SIGNOFF_DIR= \
	    > $(CHECKS)/clock-demo/make.log 2>&1; then \
	  echo "the clock check passed a lane without a clock tree"; exit 1; \
	fi
	@grep 'CLOCK FAIL' $(CHECKS)/clock-demo/make.log
	@echo "the clock check failed the lane without a tree, as it must"

# Lane constraints that assume 20 ps less source latency than they state put
# every lane's trunk over it, and the top's clock check must fail on it.
check-clock-trunk-demo:
	$(call require,$(CHECK_VXU_TREE_DEF))
	@mkdir -p $(CHECKS)/clock-trunk-demo
	cp $(SDC_BESIDE) $(CHECKS)/clock-trunk-demo/
	awk '/^set_clock_latency -source/ { $$3 = $$3 - 20 } { print }' constraints/lane_func.sdc \
	  > $(CHECKS)/clock-trunk-demo/lane_func.sdc
	@grep -q '^set_clock_latency -source 145 ' $(CHECKS)/clock-trunk-demo/lane_func.sdc \
	  || { echo "the damaged lane constraints do not state 145 ps"; exit 1; }
	@if $(MAKE) --no-print-directory check-clock-vxu CHECKS=$(CHECKS)/clock-trunk-demo \
	    CHECK_LANE_SDC=$(CHECKS)/clock-trunk-demo/lane_func.sdc \
	    > $(CHECKS)/clock-trunk-demo/make.log 2>&1; then \
	  echo "the clock check passed lane trunks over the lane set's latency"; exit 1; \
	fi
	@grep 'CLOCK FAIL' $(CHECKS)/clock-trunk-demo/make.log
	@grep -q "trunk, lane set's latency" $(CHECKS)/clock-trunk-demo/make.log \
	  || { echo "the clock check failed, but not on the lane trunks"; exit 1; }
	@echo "the clock check failed the lane trunks over 145 ps, as it must"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
.PHONY: flat-timing flat-timing-demo flat-coverage-demo

FLAT_SDC_func       ?= constraints/vxu_func.sdc
FLAT_SDC_shift      ?= constraints/vxu_shift.sdc
FLAT_LANE_SDC_func  ?= constraints/lane_func.sdc
FLAT_LANE_SDC_shift ?= constraints/lane_shift.sdc

# Setup and hold at the slow corner and hold at the fast one, each mode and
# corner in a session of its own. Every session runs before the verdict.
flat-timing:
	$(call require,$(FLAT_SDC_func) $(FLAT_SDC_shift) $(FLAT_LANE_SDC_func) $(FLAT_LANE_SDC_shift) \
	  $(LANE_LEF) $(LANE_LIB))
	@rm -rf $(CHECKS)/flat
	$(call timing_data,lane,$(CHECKS)/flat/data/lane,$(CHECK_LANE_FLAT_DEF),$(CHECK_LANE_SPEF))
	$(call timing_data,vxu,$(CHECKS)/flat/data/vxu,$(CHECK_VXU_FLAT_DEF),$(CHECK_VXU_SPEF))
	@mkdir -p $(dir $(FLAT_BUDGETS))
	@failed=""; \
	for session in slow:func slow:shift fast:func fast:shift; do \
	  corner=$${session%%:*}; mode=$${session#*:}; \
	  sdc=$(FLAT_SDC_func); lane_sdc=$(FLAT_LANE_SDC_func); \
	  [ $$mode = shift ] && { sdc=$(FLAT_SDC_shift); lane_sdc=$(FLAT_LANE_SDC_shift); }; \
	  env $(CHECK_ENV) CHECK_LEVEL=vxu CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_LANE_DATA=$(CHECKS)/flat/data/lane CHECK_TOP_DATA=$(CHECKS)/flat/data/vxu \
	    CHECK_SDC=$$sdc CHECK_LANE_SDC=$$lane_sdc \
	    CHECK_REPORTS=$(CHECKS)/flat/$${corner}_$$mode CHECK_BUDGET_OUT=$(CHECKS)/flat/budgets \
	    $(PNR) checks/flat_timing.tcl > $(CHECKS)/flat/$${corner}_$$mode.log 2>&1 \
	    || failed="$$failed $${corner}_$$mode"; \
	  sed -n '/^mode/,$$p' $(CHECKS)/flat/$${corner}_$$mode.log; \
	  grep -q '^FLAT TIMING' $(CHECKS)/flat/$${corner}_$$mode.log \
	    || { tail -20 $(CHECKS)/flat/$${corner}_$$mode.log; \
	         failed="$$failed $${corner}_$$mode"; }; \
	done; \
	$(PYTHON) checks/budget_table.py $(CHECKS)/flat/budgets $(FLAT_BUDGETS) || failed="$$failed budgets"; \
	if [ -n "$$failed" ]; then echo "flat timing failed in:$$failed"; exit 1; fi

# The worst setup path at the slow corner and hold path at the fast one through
# the read data of one lane copy's register file macro, in functional mode, on
# the timing data of the last flat timing run.
FLAT_PATH_MACRO ?= u_lane0/u_pipe.u_rf_a.u_macro

.PHONY: flat-path
flat-path:
	$(call require,$(CHECKS)/flat/data/lane/netlist.v $(CHECKS)/flat/data/vxu/netlist.v)
	@for corner in slow fast; do \
	  env $(CHECK_ENV) CHECK_LEVEL=vxu CHECK_CORNER=$$corner CHECK_MODE=func \
	    CHECK_LANE_DATA=$(CHECKS)/flat/data/lane CHECK_TOP_DATA=$(CHECKS)/flat/data/vxu \
	    CHECK_SDC=$(FLAT_SDC_func) CHECK_PATH_MACRO='$(FLAT_PATH_MACRO)' \
	    CHECK_REPORTS=$(CHECKS)/flat/path \
	    $(PNR) checks/flat_path.tcl > $(CHECKS)/flat/path_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS)/flat/path_$$corner.log; exit 1; }; \
	  grep '^FLAT PATH' $(CHECKS)/flat/path_$$corner.log \
	    || { tail -20 $(CHECKS)/flat/path_$$corner.log; exit 1; }; \
	done

# A clock period cut to 300 ps, in every grade, must fail setup.
flat-timing-demo:
	@mkdir -p $(CHECKS)/flat-demo
	cp $(SDC_BESIDE) $(CHECKS)/flat-demo/
	sed 's/^set grade_periods .*$$/set grade_periods {900mhz 300 1ghz 300}/' constraints/vxu_func.sdc \
	  > $(CHECKS)/flat-demo/vxu_func.sdc
	@grep -q '^set grade_periods {900mhz 300 1ghz 300}$$' $(CHECKS)/flat-demo/vxu_func.sdc \
	  || { echo "no period line to cut"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS)/flat-demo \
	    FLAT_SDC_func=$(CHECKS)/flat-demo/vxu_func.sdc FLAT_BUDGETS=$(CHECKS)/flat-demo/budgets \
	    > $(CHECKS)/flat-demo/make.log 2>&1; then \
	  echo "flat timing passed a 300 ps clock"; exit 1; \
	fi
	@grep 'FLAT TIMING FAIL (func, slow)' $(CHECKS)/flat-demo/make.log
	@echo "flat timing failed the 300 ps clock, as it must"

# A clock gate held shut and an output left without its budget must fail the
# coverage of flat timing.
FLAT_SHUT_GATE := u_dispatch_buffer.u_uop_low.u_clock_gate.u_icg

flat-coverage-demo:
	@mkdir -p $(CHECKS)/coverage-demo
	cp $(SDC_BESIDE) $(CHECKS)/coverage-demo/
	sed 's/{disp_ready}/{cmpl_valid}/' constraints/vxu_func.sdc > $(CHECKS)/coverage-demo/vxu_func.sdc
	@grep -q '{cmpl_valid} ' $(CHECKS)/coverage-demo/vxu_func.sdc || { echo "no disp_ready budget to drop"; exit 1; }
	echo 'set_case_analysis 0 [get_pins {$(FLAT_SHUT_GATE)/ENA $(FLAT_SHUT_GATE)/SE}]' \
	  >> $(CHECKS)/coverage-demo/vxu_func.sdc
	@if $(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS)/coverage-demo \
	    FLAT_SDC_func=$(CHECKS)/coverage-demo/vxu_func.sdc FLAT_BUDGETS=$(CHECKS)/coverage-demo/budgets \
	    > $(CHECKS)/coverage-demo/make.log 2>&1; then \
	  echo "flat timing passed a shut clock gate and an unconstrained output"; exit 1; \
	fi
	@grep 'FLAT TIMING FAIL (func, slow)' $(CHECKS)/coverage-demo/make.log \
	  | grep 'clock pins without clock' | grep 'unconstrained endpoints, first disp_ready'
	@echo "flat timing failed the shut clock gate and the unconstrained output, as it must"

# ----------------------------------------------------------------------------
# IR-drop split
# ----------------------------------------------------------------------------
.PHONY: check-ir check-ir-demo

check-ir:
	$(call require,$(CHECK_LANE_REPORT) $(CHECK_VXU_REPORT))
	$(PYTHON) checks/ir_split.py --lane $(CHECK_LANE_REPORT) --top $(CHECK_VXU_REPORT)

# A report without the figure, and a lane over its share, must both fail.
check-ir-demo:
	@mkdir -p $(CHECKS)/ir-demo
	@echo '{"verdict": "PASS", "figures": {"ir_drop_pct": 1.4}}' > $(CHECKS)/ir-demo/lane.json
	@echo '{"verdict": "PASS", "figures": {"ir_drop_pct": 1.2}}' > $(CHECKS)/ir-demo/vxu.json
	@echo '{"verdict": "PASS", "figures": {}}' > $(CHECKS)/ir-demo/none.json
	@if $(PYTHON) checks/ir_split.py --lane $(CHECKS)/ir-demo/lane.json --top $(CHECKS)/ir-demo/vxu.json; then \
	  echo "the IR check passed a lane over its share"; exit 1; \
	fi
	@if $(PYTHON) checks/ir_split.py --lane $(CHECKS)/ir-demo/none.json --top $(CHECKS)/ir-demo/vxu.json; then \
	  echo "the IR check passed a report without the figure"; exit 1; \
	fi
	@echo "the IR check failed both reports, as it must"

# ----------------------------------------------------------------------------
# Mask path on the netlists
# ----------------------------------------------------------------------------
.PHONY: check-mask-netlist check-mask-netlist-demo

MASK_PATH_MAX := 7

check-mask-netlist: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_LANE_NETLIST) $(CHECK_MASK_NETLIST))
	@rm -rf $(CHECKS)/mask
	@mkdir -p $(CHECKS)/mask
	cp $(CHECK_LANE_NETLIST) $(CHECKS)/mask/vxu_lane.v
	cp $(CHECK_MASK_NETLIST) $(CHECKS)/mask/vxu.v
	$(SIM) $(SIM_GATES) $(SIM_CELLS) $(SIM_INCLUDE) tb $(SIM_INCLUDE) model \
	  $(sort $(wildcard rtl/macros/*.v)) $(CHECKS)/mask/vxu_lane.v $(CHECKS)/mask/vxu.v \
	  model/vxu_model_pkg.sv tb/vxu_tb.sv $(SIM_TOP) vxu_tb +test=mask_bound +period_ns=$(GRADE_PERIOD_NS) \
	  > $(CHECKS)/mask/mask_bound.log 2>&1 || { tail -30 $(CHECKS)/mask/mask_bound.log; exit 1; }
	$(PYTHON) checks/bench_result.py $(CHECKS)/mask/mask_bound.log \
	  --figure mask_path_cycles --max $(MASK_PATH_MAX)

# Port block 0 with its mask valid register tied off must fail the run.
check-mask-netlist-demo: $(CHECK_CELLS)/cells.f
	$(call require,$(CHECK_MASK_NETLIST))
	@mkdir -p $(CHECKS)/mask-demo
	$(PYTHON) checks/mutate.py tie-pin $(CHECK_MASK_NETLIST) $(CHECKS)/mask-demo/vxu.v \
	  '\u_port0.msk_valid_q$$_SDFF_PP0_' D "1'b0"
	@if $(MAKE) --no-print-directory check-mask-netlist CHECKS=$(CHECKS)/mask-demo \
	    CHECK_MASK_NETLIST=$(CHECKS)/mask-demo/vxu.v > $(CHECKS)/mask-demo/make.log 2>&1; then \
	  echo "the mask path check passed a netlist without mask broadcasts to lane 0"; exit 1; \
	fi
	@grep -E 'ERROR' $(CHECKS)/mask-demo/make.log | head -3
	@echo "the mask path check failed the broken netlist, as it must"

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
.PHONY: own-checks

# Every check runs. One whose input is missing is listed as not run and
# fails the set. A check whose only misses are a target listed in
# signoff/pending is listed with its key and does not fail the set. Each
# entry gives the target, the pending key, the text that marks a miss line
# in the check's log and the text that each of those lines must hold.
comma := ,
space := $(subst ,, )

OWN_CHECKS := \
  check-floorplan-lane:$(LANE_OUT)/placed.def \
  check-floorplan-vxu:$(VXU_OUT)/placed.def,$(LANE_LEF) \
  check-scan-lane:$(CHECK_LANE_NETLIST) \
  check-scan-vxu:$(CHECK_LANE_NETLIST),$(CHECK_VXU_NETLIST) \
  check-xprop-rtl:rtl/vxu.v \
  check-xprop-netlist:$(CHECK_LANE_FINAL_V),$(CHECK_VXU_FINAL_V) \
  check-slvt:$(subst $(space),$(comma),$(strip $(CHECK_SLVT_LAYOUTS))) \
  check-clock-lane:$(CHECK_LANE_TREE_DEF) \
  check-clock-vxu:$(CHECK_LANE_TREE_DEF),$(CHECK_VXU_TREE_DEF) \
  flat-timing:$(CHECK_LANE_FLAT_DEF),$(CHECK_VXU_FLAT_DEF) \
  check-ir:$(CHECK_LANE_REPORT),$(CHECK_VXU_REPORT) \
  check-mask-netlist:$(CHECK_LANE_NETLIST),$(CHECK_MASK_NETLIST)

OWN_LISTED := check-floorplan-vxu:top-utilization:FLOW-CHECK?miss::utilization

own-checks:
	@checks/own_checks.sh "$(OWN_CHECKS)" "$(OWN_LISTED)" $(CHECKS) "$(MAKE)"
