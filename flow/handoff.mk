# ============================================================================
# handoff.mk : hand-off views, their read-back and its demonstration
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)
HANDOFF_FLAT    ?= $(CHECKS)/flat

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Place in the hand-off folder, kind and source of each view taken as it is
HANDOFF_VIEWS := \
  gds/vxu.gds:gds:$(VXU_OUT)/final/vxu.gds \
  gds/vxu_lane.gds:gds:$(LANE_OUT)/final/vxu_lane.gds \
  lef/vxu.lef:lef:$(VXU_OUT)/views/vxu.lef \
  lef/vxu_lane.lef:lef:$(LANE_LEF) \
  lib/vxu_slow.lib:liberty:$(VXU_OUT)/views/vxu_slow.lib \
  lib/vxu_typ.lib:liberty:$(VXU_OUT)/views/vxu_typ.lib \
  lib/vxu_fast.lib:liberty:$(VXU_OUT)/views/vxu_fast.lib \
  lib/vxu_lane_slow.lib:liberty:$(LANE_OUT)/views/vxu_lane_slow.lib \
  lib/vxu_lane_typ.lib:liberty:$(LANE_OUT)/views/vxu_lane_typ.lib \
  lib/vxu_lane_fast.lib:liberty:$(LANE_OUT)/views/vxu_lane_fast.lib \
  netlist/vxu_lane.v:verilog:$(LANE_OUT)/final/vxu_lane.v \
  netlist/vxu.v:verilog:$(VXU_OUT)/final/vxu.v \
  sdc/lane_func.sdc:sdc:constraints/lane_func.sdc \
  sdc/lane_shift.sdc:sdc:constraints/lane_shift.sdc \
  sdc/vxu_func.sdc:sdc:constraints/vxu_func.sdc \
  sdc/vxu_shift.sdc:sdc:constraints/vxu_shift.sdc \
  sdc/macro_derate.sdc:sdc:constraints/macro_derate.sdc

# Level, top, final DEF, the flow's extraction and the sign-off run. The
# sign-off run's parasitics of each corner are taken where its report names
# the same final DEF, and the flow's one set otherwise.
HANDOFF_LEVELS := \
  lane:vxu_lane:$(LANE_OUT)/final/vxu_lane.def:$(LANE_OUT)/routed.spef:$(HANDOFF_SIGNOFF)/lane \
  vxu:vxu:$(VXU_OUT)/final/vxu.def:$(VXU_OUT)/routed.spef:$(HANDOFF_SIGNOFF)/vxu

HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_VIEWS),$(lastword $(subst :, ,$(entry)))) \
                   $(foreach entry,$(HANDOFF_LEVELS),$(wordlist 3,4,$(subst :, ,$(entry))))

# Contents of the GDS and origin of the lane views, for the manifest
HANDOFF_GDS_NOTE := gds/vxu.gds is the merged unit. Its top cell vxu places four vxu_lane, \
  whose layout is that of gds/vxu_lane.gds, and three fakeregfile_128x64. Each vxu_lane \
  places three fakeregfile_64x64. Both register file macros are referenced without a \
  layout of their own and must be merged from the macro GDS. The standard cells carry \
  the kit's layouts.
HANDOFF_VIEW_NOTE := lib/vxu_lane_*.lib were written from the final lane and its routed \
  parasitics, each in a session of its corner, with lane_func.sdc less its \
  set_driving_cell lines and with no source latency on the clock. lef/vxu_lane.lef \
  blocks every layer that the lane uses over its whole area. lib/vxu_*.lib were \
  written from the final unit and its routed parasitics, each in a session of its \
  corner with every lane as its view of that corner, with vxu_func.sdc less its \
  set_driving_cell lines; they include the unit's clock tree. lef/vxu.lef blocks \
  every layer that the unit uses over its whole area.

HANDOFF_GRADE_NOTE := These views are of the $(GRADE) speed grade, clk at $(GRADE_PERIOD_NS) ns. \
  The constraints in sdc/ are those of both grades and take clk's period from the \
  environment variable VXU_GRADE (900mhz, the default, or 1ghz): read them with \
  VXU_GRADE=$(GRADE).

.PHONY: handoff handoff-check handoff-check-demo

# The flat timing report is taken from the flat timing check, which must
# have run on these final layouts. The folder is built aside and moved into
# place only when complete, so a failure leaves no hand-off behind.
handoff: $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF) $(HANDOFF).new
	$(PYTHON) flow/handoff/collect.py --out $(HANDOFF).new \
	  $(foreach entry,$(HANDOFF_VIEWS),--view $(subst :, ,$(entry))) \
	  $(foreach entry,$(HANDOFF_LEVELS),--level $(subst :, ,$(entry))) \
	  --flat $(HANDOFF_FLAT) \
	  --optional timing/lane_port_budgets.rst report $(FLAT_BUDGETS).rst \
	  --note "$(HANDOFF_GRADE_NOTE)" --note "$(HANDOFF_GDS_NOTE)" --note "$(HANDOFF_VIEW_NOTE)"
	@mv $(HANDOFF).new $(HANDOFF)
	@sed -n '/^# Notes/,$$p' $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read once by a tool that consumes it, from the hand-off folder
# alone. The top's floorplan stage also reads the top's synthesized netlist,
# which is no hand-off view.
HANDOFF_CHECK     ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(CHECKS)/handoff

HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_CHECK)) HANDOFF_PLATFORM=$(PLATFORM_DIR)

# Cell references that the GDS files must hold: file, parent, child, count
HANDOFF_GDS_TOPS    := gds/vxu.gds:vxu gds/vxu_lane.gds:vxu_lane
HANDOFF_GDS_REFS    := gds/vxu.gds:vxu:vxu_lane:4 \
                       gds/vxu.gds:vxu:fakeregfile_128x64:3 \
                       gds/vxu.gds:vxu_lane:fakeregfile_64x64:3 \
                       gds/vxu_lane.gds:vxu_lane:fakeregfile_64x64:3
HANDOFF_BLACK_BOXES := fakeregfile_64x64 fakeregfile_128x64

HANDOFF_FLOORPLAN_ENV = $(VXU_ENV) FLOW_OUT=$(abspath $(HANDOFF_CHECK_OUT))/floorplan \
  FLOW_SDC=$(abspath $(HANDOFF_CHECK))/sdc/vxu_func.sdc \
  FLOW_BLOCK_LEFS=$(abspath $(HANDOFF_CHECK))/lef/vxu_lane.lef \
  FLOW_BLOCK_LIBS=$(abspath $(HANDOFF_CHECK))/lib/vxu_lane_slow.lib FLOW_THREADS=$(THREADS)

# One step into its own log. Its verdict is the log's last line, and a step
# that ends without a verdict of its own fails. Arguments: step, command
define handoff_step
	@log=$(HANDOFF_CHECK_OUT)/$(1).log; \
	if ( $(2) ) > $$log 2>&1 && [[ "$$(tail -1 $$log)" == "handoff $(1) PASS"* ]]; then \
	  tail -1 $$log; \
	else \
	  grep "^handoff $(1) FAIL" $$log | tail -1 | grep . \
	    || echo "handoff $(1) FAIL: no verdict, $$log ends with: $$(tail -1 $$log)"; \
	  echo $(1) >> $(HANDOFF_CHECK_OUT)/failed; \
	fi
endef

# Every step runs before the verdict.
handoff-check:
	$(call require,$(HANDOFF_CHECK)/MANIFEST)
	@rm -rf $(HANDOFF_CHECK_OUT)
	@mkdir -p $(HANDOFF_CHECK_OUT)/floorplan
	@: > $(HANDOFF_CHECK_OUT)/failed
	$(call handoff_step,manifest,$(PYTHON) flow/handoff/verify_manifest.py $(HANDOFF_CHECK))
	$(call handoff_step,floorplan,env $(HANDOFF_FLOORPLAN_ENV) $(PNR) flow/handoff/floorplan.tcl)
	$(call handoff_step,gds,env $(HANDOFF_ENV) HANDOFF_GDS_TOPS="$(HANDOFF_GDS_TOPS)" \
	  HANDOFF_GDS_REFS="$(HANDOFF_GDS_REFS)" HANDOFF_GDS_BLACK_BOXES="$(HANDOFF_BLACK_BOXES)" \
	  $(KLAYOUT) -zz -r flow/handoff/gds_refs.py)
	$(call handoff_step,sdc-lane_func,env $(HANDOFF_ENV) HANDOFF_TOP=vxu_lane HANDOFF_SDC=lane_func.sdc \
	  $(PNR) flow/handoff/read_sdc.tcl)
	$(call handoff_step,sdc-lane_shift,env $(HANDOFF_ENV) HANDOFF_TOP=vxu_lane HANDOFF_SDC=lane_shift.sdc \
	  $(PNR) flow/handoff/read_sdc.tcl)
	$(call handoff_step,sdc-vxu_func,env $(HANDOFF_ENV) HANDOFF_TOP=vxu HANDOFF_SDC=vxu_func.sdc \
	  $(PNR) flow/handoff/read_sdc.tcl)
	$(call handoff_step,sdc-vxu_shift,env $(HANDOFF_ENV) HANDOFF_TOP=vxu HANDOFF_SDC=vxu_shift.sdc \
	  $(PNR) flow/handoff/read_sdc.tcl)
	$(call handoff_step,liberty-vxu_lane,env $(HANDOFF_ENV) HANDOFF_TOP=vxu_lane $(PNR) flow/handoff/read_liberty.tcl)
	$(call handoff_step,liberty-vxu,env $(HANDOFF_ENV) HANDOFF_TOP=vxu $(PNR) flow/handoff/read_liberty.tcl)
	$(call handoff_step,corners,$(PYTHON) flow/handoff/view_corners.py $(HANDOFF_CHECK) vxu_lane vxu)
	$(call handoff_step,lef-vxu,env $(HANDOFF_ENV) HANDOFF_TOP=vxu $(PNR) flow/handoff/read_lef.tcl)
	$(call handoff_step,spef-vxu_lane,env $(HANDOFF_ENV) HANDOFF_TOP=vxu_lane $(PNR) flow/handoff/read_spef.tcl)
	$(call handoff_step,spef-vxu,env $(HANDOFF_ENV) HANDOFF_TOP=vxu $(PNR) flow/handoff/read_spef.tcl)
	@if [ -s $(HANDOFF_CHECK_OUT)/failed ]; then \
	  echo "hand-off read-back of $(HANDOFF_CHECK) failed in: $$(tr '\n' ' ' < $(HANDOFF_CHECK_OUT)/failed)"; \
	  exit 1; \
	fi
	@echo "hand-off read-back of $(HANDOFF_CHECK) passed"

# ----------------------------------------------------------------------------
# Damaged views
# ----------------------------------------------------------------------------

# A copy of the hand-off with one lane taken out of the merged GDS, a port
# renamed in the lane's functional constraints, the lane's abstract and
# typical view and the unit's abstract cut in half, and the unit's slow view
# written over its fast one must fail the read-back, in the steps that read
# those views and in no other.
HANDOFF_DEMO := $(CHECKS)/handoff-demo
HANDOFF_DEMO_FAILS := corners floorplan gds lef-vxu liberty-vxu_lane manifest sdc-lane_func

define cut_half
	head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)
endef

handoff-check-demo:
	$(call require,$(HANDOFF)/MANIFEST)
	@rm -rf $(HANDOFF_DEMO)
	@mkdir -p $(HANDOFF_DEMO)
	cp -r $(HANDOFF) $(HANDOFF_DEMO)/views
	env HANDOFF_DAMAGE_IN=$(HANDOFF)/gds/vxu.gds HANDOFF_DAMAGE_OUT=$(HANDOFF_DEMO)/views/gds/vxu.gds \
	  HANDOFF_DAMAGE_PARENT=vxu HANDOFF_DAMAGE_CHILD=vxu_lane $(KLAYOUT) -zz -r flow/handoff/drop_reference.py
	sed 's/\[get_ports scan_en\]/[get_ports scan_enable]/' $(HANDOFF)/sdc/lane_func.sdc \
	  > $(HANDOFF_DEMO)/views/sdc/lane_func.sdc
	@grep -q 'get_ports scan_enable' $(HANDOFF_DEMO)/views/sdc/lane_func.sdc || { echo "no port to rename"; exit 1; }
	$(call cut_half,$(HANDOFF)/lef/vxu_lane.lef,$(HANDOFF_DEMO)/views/lef/vxu_lane.lef)
	$(call cut_half,$(HANDOFF)/lib/vxu_lane_typ.lib,$(HANDOFF_DEMO)/views/lib/vxu_lane_typ.lib)
	$(call cut_half,$(HANDOFF)/lef/vxu.lef,$(HANDOFF_DEMO)/views/lef/vxu.lef)
	sed 's/^library (vxu_slow)/library (vxu_fast)/' $(HANDOFF)/lib/vxu_slow.lib > $(HANDOFF_DEMO)/views/lib/vxu_fast.lib
	@grep -q '^library (vxu_fast)' $(HANDOFF_DEMO)/views/lib/vxu_fast.lib || { echo "no library line to rename"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK=$(HANDOFF_DEMO)/views \
	    HANDOFF_CHECK_OUT=$(HANDOFF_DEMO)/check > $(HANDOFF_DEMO)/make.log 2>&1; then \
	  echo "the read-back passed the damaged views"; exit 1; \
	fi
	@grep -E '^(handoff |hand-off read-back)' $(HANDOFF_DEMO)/make.log
	@failed="$$(sort $(HANDOFF_DEMO)/check/failed | tr '\n' ' ')"; \
	if [ "$$failed" != "$(HANDOFF_DEMO_FAILS) " ]; then \
	  echo "the read-back failed in $$failed, not in $(HANDOFF_DEMO_FAILS)"; exit 1; \
	fi
	@echo "the read-back failed the damaged views, as it must, and passed the others"
