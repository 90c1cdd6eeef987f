# ============================================================================
# flow.mk : floorplan, placement and views of both levels
# ============================================================================

FLOW_THREADS ?= 8
FLOW_VTS     ?= $(GRADE_FLOW_VTS)
OPENROAD     ?= openroad

LANE_OUT     := $(BUILD)/lane
VXU_OUT      := $(BUILD)/vxu
FLOW_COMMON  := $(addprefix flow/common/,checks.tcl reports.tcl scan_stitch.tcl scan_swap.tcl \
                  setup.tcl tap.tcl vts.tcl)
ROUTE_COMMON := $(addprefix flow/common/,clock_sinks.tcl corners.tcl register_vt.tcl stage_report.tcl \
                  vts.tcl) \
                tools/flow_hook.tcl
# Files that the constraint files source, and those of them that a copy of
# a constraint file needs beside it
SDC_BESIDE   := constraints/macro_derate.sdc
SDC_SOURCED  := /opt/signoff/sdc.tcl $(SDC_BESIDE)
KLAYOUT      ?= klayout

export FLOW_DIR      := $(abspath flow)
export FLOW_HOOK     := $(abspath tools/flow_hook.tcl)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_THREADS
export FLOW_VTS

# A stage runs its script with the level's environment and keeps the log. On
# a failure the log's tail is shown, and on success the stage's summary.
define flow_run
	@mkdir -p $(2)/logs
	env $(3) $(PNR) $(1) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -40 $(2)/logs/$(4).log; exit 1; }
	@cat $(2)/reports/$(4).summary 2>/dev/null || true
endef

define flow_picture
	env QT_QPA_PLATFORM=offscreen FLOW_BLOCK_LEFS="$(3)" FLOW_PICTURE_DEF=$(1) \
	  FLOW_PICTURE_PNG=$(2) FLOW_PICTURE_WIDTH=$(4) \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

LANE_ENV = FLOW_TOP=vxu_lane FLOW_OUT=$(abspath $(LANE_OUT)) \
           FLOW_NETLIST=$(abspath $(LANE_NETLIST)) \
           FLOW_SDC=$(abspath constraints/lane_func.sdc) \
           FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS=

LANE_FLOORPLAN_INPUTS := $(LANE_NETLIST) constraints/lane_func.sdc $(SDC_SOURCED) \
                         $(FLOW_COMMON) flow/lane/settings.tcl flow/lane/floorplan.tcl \
                         flow/lane/pdn.tcl

.PHONY: floorplan-lane place-lane picture-lane views-lane

floorplan-lane: $(LANE_OUT)/floorplan.odb
place-lane: $(LANE_OUT)/placed.odb
picture-lane: $(LANE_OUT)/placed.png
views-lane: $(LANE_OUT)/views/vxu_lane.lef $(foreach corner,slow typ fast,$(LANE_OUT)/views/vxu_lane_$(corner).lib)

$(STAMPS)/floorplan-lane.sha: $(LANE_NETLIST) FORCE
	$(call write_stamp,$(LANE_FLOORPLAN_INPUTS),$(PLATFORM_DIR) $(FLOW_VTS) $(PNR))

$(LANE_OUT)/floorplan.odb: $(STAMPS)/floorplan-lane.sha
	$(call flow_run,flow/lane/floorplan.tcl,$(LANE_OUT),$(LANE_ENV),floorplan)

$(STAMPS)/place-lane.sha: $(STAMPS)/floorplan-lane.sha FORCE
	$(call write_stamp,$(STAMPS)/floorplan-lane.sha flow/lane/place.tcl flow/common/scan_stitch.tcl tools/flow_hook.tcl,)

$(LANE_OUT)/placed.odb $(LANE_OUT)/placed.def $(LANE_OUT)/placed.v &: \
    $(STAMPS)/place-lane.sha $(LANE_OUT)/floorplan.odb
	$(call flow_run,flow/lane/place.tcl,$(LANE_OUT),$(LANE_ENV),placed)

$(LANE_OUT)/placed.png: $(LANE_OUT)/placed.def flow/common/picture.tcl
	$(call flow_picture,$(abspath $<),$(abspath $@),,500)

# Views for the top
# Each timing view is written from the final lane in a session of its own
# corner, from the constraints without their driving cell, which would
# otherwise be counted into every arc of the view. The files that the
# constraints source from their own folder are copied beside them.
LANE_VIEW_SDC    := $(LANE_OUT)/views/vxu_lane_views.sdc
LANE_VIEW_INPUTS := $(LANE_OUT)/final/vxu_lane.odb $(LANE_OUT)/routed.spef $(LANE_VIEW_SDC) \
                    flow/lane/views.tcl

$(LANE_VIEW_SDC): constraints/lane_func.sdc $(SDC_BESIDE)
	@mkdir -p $(@D)
	cp $(SDC_BESIDE) $(@D)/
	grep -v '^set_driving_cell' $< > $@

# The slow session also writes the abstract.
$(LANE_OUT)/views/vxu_lane_slow.lib $(LANE_OUT)/views/vxu_lane.lef &: $(LANE_VIEW_INPUTS)
	$(call flow_run,flow/lane/views.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_CORNER=slow \
	  FLOW_SDC=$(abspath $(LANE_VIEW_SDC)),views_slow)

$(LANE_OUT)/views/vxu_lane_%.lib: $(LANE_VIEW_INPUTS)
	$(call flow_run,flow/lane/views.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_CORNER=$* \
	  FLOW_SDC=$(abspath $(LANE_VIEW_SDC)),views_$*)

# Budget views of the lane for the top's flow
# The top is placed, repaired and routed against the lane's port budgets
# (flow/lane/budget_view.py): with ideal clocks up to placement, and with
# the mean clock arrival inside the lane, which the views step writes for
# each corner, from the tree on. Sign-off, flat timing and the hand-off read
# the lane's own views.
LANE_BUDGET_INPUTS := flow/lane/budget_view.py constraints/lane_func.sdc constraints/vxu_func.sdc \
                      flow/vxu/backend.tcl

# Each lane input pin of the budget views also takes the top's slew limit on
# the wires into the lanes (flow/vxu/backend.tcl, where its reason stands).
LANE_INPUT_SLEW := $(shell awk '$$1 == "set" && $$2 == "lane_input_slew_max" { print $$3 }' flow/vxu/backend.tcl)
ifeq ($(LANE_INPUT_SLEW),)
  $(error flow/vxu/backend.tcl sets no lane_input_slew_max)
endif

define budget_view
	@mkdir -p $(dir $(3))
	$(PYTHON) flow/lane/budget_view.py --view $(1) --clock $(basename $(1)).clock \
	  --lane-sdc constraints/lane_func.sdc --top-sdc constraints/vxu_func.sdc \
	  --clocks $(2) --input-slew $(LANE_INPUT_SLEW) --out $(3)
endef

$(LANE_OUT)/views/budget/vxu_lane_%.lib: $(LANE_OUT)/views/vxu_lane_%.lib $(LANE_BUDGET_INPUTS)
	$(call budget_view,$<,propagated,$@)

$(LANE_OUT)/views/ideal/vxu_lane_slow.lib: $(LANE_OUT)/views/vxu_lane_slow.lib $(LANE_BUDGET_INPUTS)
	$(call budget_view,$<,ideal,$@)

LANE_IDEAL_LIB   := $(LANE_OUT)/views/ideal/vxu_lane_slow.lib
LANE_BUDGET_LIBS := $(foreach corner,slow typ fast,$(LANE_OUT)/views/budget/vxu_lane_$(corner).lib)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

LANE_LEF := $(LANE_OUT)/views/vxu_lane.lef

# From the tree on, the top's stages read the budget views of every corner;
# the floorplan and placement read the ideal one.
VXU_ENV = FLOW_TOP=vxu FLOW_OUT=$(abspath $(VXU_OUT)) \
          FLOW_NETLIST=$(abspath $(VXU_NETLIST)) \
          FLOW_SDC=$(abspath constraints/vxu_func.sdc) \
          FLOW_BLOCK_LEFS=$(abspath $(LANE_LEF)) \
          FLOW_BLOCK_LIBS=$(abspath $(LANE_OUT)/views/budget/vxu_lane_slow.lib)
VXU_PLACE_ENV = $(VXU_ENV) FLOW_BLOCK_LIBS=$(abspath $(LANE_IDEAL_LIB))

VXU_FLOORPLAN_INPUTS := $(VXU_NETLIST) constraints/vxu_func.sdc $(SDC_SOURCED) \
                        $(LANE_LEF) $(LANE_IDEAL_LIB) $(FLOW_COMMON) flow/vxu/settings.tcl \
                        flow/vxu/floorplan.tcl flow/vxu/pdn.tcl

.PHONY: floorplan-vxu place-vxu picture-vxu strip-trial

floorplan-vxu: $(VXU_OUT)/floorplan.odb
place-vxu: $(VXU_OUT)/placed.odb
picture-vxu: $(VXU_OUT)/placed.png

$(STAMPS)/floorplan-vxu.sha: $(VXU_NETLIST) $(LANE_LEF) $(LANE_IDEAL_LIB) FORCE
	$(call write_stamp,$(VXU_FLOORPLAN_INPUTS),$(PLATFORM_DIR) $(FLOW_VTS) $(PNR))

$(VXU_OUT)/floorplan.odb: $(STAMPS)/floorplan-vxu.sha
	$(call flow_run,flow/vxu/floorplan.tcl,$(VXU_OUT),$(VXU_PLACE_ENV),floorplan)

$(STAMPS)/place-vxu.sha: $(STAMPS)/floorplan-vxu.sha FORCE
	$(call write_stamp,$(STAMPS)/floorplan-vxu.sha flow/vxu/place.tcl flow/common/scan_stitch.tcl tools/flow_hook.tcl,)

$(VXU_OUT)/placed.odb $(VXU_OUT)/placed.def $(VXU_OUT)/placed.v &: \
    $(STAMPS)/place-vxu.sha $(VXU_OUT)/floorplan.odb
	$(call flow_run,flow/vxu/place.tcl,$(VXU_OUT),$(VXU_PLACE_ENV),placed)

$(VXU_OUT)/placed.png: $(VXU_OUT)/placed.def flow/common/picture.tcl
	$(call flow_picture,$(abspath $<),$(abspath $@),$(abspath $(LANE_LEF)),900)

# Westmost dispatch buffer macro with its strip logic, routed on its own
STRIP_OUT := $(BUILD)/pnr-trials/strip

$(STAMPS)/strip-trial.sha: $(STAMPS)/place-vxu.sha FORCE
	$(call write_stamp,$(STAMPS)/place-vxu.sha flow/vxu/strip_trial.tcl,)

$(STRIP_OUT)/routed.odb: $(STAMPS)/strip-trial.sha $(VXU_OUT)/placed.odb
	@mkdir -p $(STRIP_OUT)/logs
	env $(VXU_ENV) FLOW_OUT=$(abspath $(STRIP_OUT)) FLOW_TRIAL_DB=$(abspath $(VXU_OUT)/placed.odb) \
	  $(PNR) flow/vxu/strip_trial.tcl > $(STRIP_OUT)/logs/routed.log 2>&1 \
	  || { tail -40 $(STRIP_OUT)/logs/routed.log; exit 1; }
	@cat $(STRIP_OUT)/strip_trial.summary

strip-trial: $(STRIP_OUT)/routed.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------

# Stages of each level in order: target, script, database written. Every
# stage reads the database of the one before it, placed.odb for the first,
# and keeps its own content stamp, so a changed script redoes its stage and
# those after it.
ROUTE_STAGES := cts:cts:cts repair:repair:repaired groute:groute:groute \
                fill:fill:filled droute:droute:routed eco:eco:eco

# Rules of one stage: level, upper-case level, target, script, database
# written, and the target and database of the stage before
define route_stage
$(STAMPS)/$(3)-$(1).sha: $(STAMPS)/$(6)-$(1).sha FORCE
	$$(call write_stamp,$(STAMPS)/$(6)-$(1).sha flow/common/$(4).tcl $(ROUTE_COMMON) flow/$(1)/backend.tcl $$($(3)_$(1)_INPUTS),$$(FLOW_VTS))

$$($(2)_OUT)/$(5).odb: $(STAMPS)/$(3)-$(1).sha $$($(2)_OUT)/$(7).odb
	$$(call flow_run,flow/common/$(4).tcl,$$($(2)_OUT),$$($(2)_ENV) FLOW_LEVEL=$(1),$(5))

.PHONY: $(3)-$(1)
$(3)-$(1): $$($(2)_OUT)/$(5).odb
endef

# Stage rules of one level, chained from its placement
define route_level
$(eval previous_stage := place)
$(eval previous_db := placed)
$(foreach entry,$(ROUTE_STAGES),$(eval fields := $(subst :, ,$(entry)))\
  $(eval $(call route_stage,$(1),$(2),$(word 1,$(fields)),$(word 2,$(fields)),$(word 3,$(fields)),$(previous_stage),$(previous_db)))\
  $(eval previous_stage := $(word 1,$(fields)))\
  $(eval previous_db := $(word 3,$(fields))))
endef

$(eval $(call route_level,lane,LANE))
$(eval $(call route_level,vxu,VXU))

# The top's timing from the tree on reads the lane's budget view of every
# corner, whose content joins the tree stage's stamp.
cts_vxu_INPUTS := $(LANE_BUDGET_LIBS)
$(STAMPS)/cts-vxu.sha: $(LANE_BUDGET_LIBS)

# The top's ECO holds each lane pin's trunk to the lane constraints' latency.
eco_vxu_INPUTS := constraints/lane_func.sdc

# The detailed route also writes the extracted wires.
$(LANE_OUT)/routed.spef: $(LANE_OUT)/routed.odb
$(VXU_OUT)/routed.spef: $(VXU_OUT)/routed.odb

# Final DEF, netlist and timing on extracted wires
$(STAMPS)/final-lane.sha: $(STAMPS)/eco-lane.sha FORCE
	$(call write_stamp,$(STAMPS)/eco-lane.sha flow/common/final.tcl $(ROUTE_COMMON) flow/lane/backend.tcl,$(FLOW_VTS))

$(LANE_OUT)/final/vxu_lane.odb $(LANE_OUT)/final/vxu_lane.def $(LANE_OUT)/final/vxu_lane.v &: \
    $(STAMPS)/final-lane.sha $(LANE_OUT)/eco.odb
	$(call flow_run,flow/common/final.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_LEVEL=lane,final)

$(STAMPS)/final-vxu.sha: $(STAMPS)/eco-vxu.sha FORCE
	$(call write_stamp,$(STAMPS)/eco-vxu.sha flow/common/final.tcl $(ROUTE_COMMON) flow/vxu/backend.tcl,$(FLOW_VTS))

$(VXU_OUT)/final/vxu.odb $(VXU_OUT)/final/vxu.def $(VXU_OUT)/final/vxu.v &: \
    $(STAMPS)/final-vxu.sha $(VXU_OUT)/eco.odb
	$(call flow_run,flow/common/final.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_LEVEL=vxu,final)

# GDS
# The cells take the kit's layouts, the top's lanes the final lane GDS, and
# the register file macros, which have none, stay empty.
define flow_gds
	env FLOW_GDS_DEF=$(abspath $(1)) FLOW_GDS_OUT=$(abspath $(2)) FLOW_TOP=$(3) \
	  FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(4)" FLOW_BLOCK_GDS="$(5)" \
	  $(KLAYOUT) -zz -r flow/common/gds.py > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
endef

$(LANE_OUT)/final/vxu_lane.gds: $(LANE_OUT)/final/vxu_lane.def flow/common/gds.py
	$(call flow_gds,$<,$@,vxu_lane,,)

$(VXU_OUT)/final/vxu.gds: $(VXU_OUT)/final/vxu.def $(LANE_OUT)/final/vxu_lane.gds $(LANE_LEF) flow/common/gds.py
	$(call flow_gds,$<,$@,vxu,$(abspath $(LANE_LEF)),$(abspath $(LANE_OUT)/final/vxu_lane.gds))

# Pictures of the final layouts
$(LANE_OUT)/final.png: $(LANE_OUT)/final/vxu_lane.def flow/common/picture.tcl
	$(call flow_picture,$(abspath $<),$(abspath $@),,500)

$(VXU_OUT)/final.png: $(VXU_OUT)/final/vxu.def flow/common/picture.tcl
	$(call flow_picture,$(abspath $<),$(abspath $@),$(abspath $(LANE_LEF)),900)

.PHONY: final-lane final-vxu
final-lane: $(addprefix $(LANE_OUT)/final/vxu_lane,.def .gds .v) $(LANE_OUT)/final.png
final-vxu: $(addprefix $(VXU_OUT)/final/vxu,.def .gds .v) $(VXU_OUT)/final.png

# Views of the unit for the core
# Each timing view is written from the final unit in a session of its own
# corner, with each lane taken as its own view of that corner, from the
# constraints without their driving cell.
VXU_VIEW_SDC    := $(VXU_OUT)/views/vxu_views.sdc
VXU_VIEW_INPUTS := $(VXU_OUT)/final/vxu.odb $(VXU_OUT)/routed.spef $(VXU_VIEW_SDC) \
                   flow/vxu/views.tcl

$(VXU_VIEW_SDC): constraints/vxu_func.sdc $(SDC_BESIDE)
	@mkdir -p $(@D)
	cp $(SDC_BESIDE) $(@D)/
	grep -v '^set_driving_cell' $< > $@

# The slow session also writes the abstract.
$(VXU_OUT)/views/vxu_slow.lib $(VXU_OUT)/views/vxu.lef &: $(VXU_VIEW_INPUTS) $(LANE_OUT)/views/vxu_lane_slow.lib
	$(call flow_run,flow/vxu/views.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_CORNER=slow \
	  FLOW_BLOCK_LIBS=$(abspath $(LANE_OUT)/views/vxu_lane_slow.lib) \
	  FLOW_SDC=$(abspath $(VXU_VIEW_SDC)),views_slow)

$(VXU_OUT)/views/vxu_%.lib: $(VXU_VIEW_INPUTS) $(LANE_OUT)/views/vxu_lane_%.lib
	$(call flow_run,flow/vxu/views.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_CORNER=$* \
	  FLOW_BLOCK_LIBS=$(abspath $(LANE_OUT)/views/vxu_lane_$*.lib) \
	  FLOW_SDC=$(abspath $(VXU_VIEW_SDC)),views_$*)

.PHONY: views-vxu
views-vxu: $(VXU_OUT)/views/vxu.lef $(foreach corner,slow typ fast,$(VXU_OUT)/views/vxu_$(corner).lib)

# ----------------------------------------------------------------------------
# IR drop estimate
# ----------------------------------------------------------------------------
# The flow's own solver on a final level, with each instance's power from
# the sign-off run of the same layout, once as it stands and once with the
# register file macros' locked power (an estimate at 900 MHz: 1.4 mW for
# each lane macro, 1.8 mW for each dispatch buffer macro) scaled to the
# grade's clock. At the top each lane also draws its three macros' share.
# Sign-off alone judges the drop; this is an estimate.
ir_extra = $(shell awk 'BEGIN { printf "%.4f", $(1) * ($(GRADE_MHZ) / 900 - 1) }')

IR_CASES_lane := scaled {fakeregfile_64x64 $(call ir_extra,1.4)}
IR_CASES_vxu  := scaled {fakeregfile_128x64 $(call ir_extra,1.8) vxu_lane $(call ir_extra,3 * 1.4)}

.PHONY: ir-estimate ir-estimate-lane ir-estimate-vxu
ir-estimate: ir-estimate-lane ir-estimate-vxu

ir-estimate-lane: $(LANE_OUT)/final/vxu_lane.odb
	$(call require,$(BUILD)/signoff/lane/power/instances.tsv)
	$(call flow_run,flow/common/ir_estimate.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_LEVEL=lane \
	  FLOW_IR_POWER=$(abspath $(BUILD)/signoff/lane/power/instances.tsv) \
	  FLOW_IR_CASES="$(IR_CASES_lane)" FLOW_IR_OUT=$(abspath $(LANE_OUT)/ir_estimate),ir_estimate)
	@cat $(LANE_OUT)/ir_estimate/ir_estimate.txt

ir-estimate-vxu: $(VXU_OUT)/final/vxu.odb
	$(call require,$(BUILD)/signoff/vxu/power/instances.tsv)
	$(call flow_run,flow/common/ir_estimate.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_LEVEL=vxu \
	  FLOW_IR_POWER=$(abspath $(BUILD)/signoff/vxu/power/instances.tsv) \
	  FLOW_IR_CASES="$(IR_CASES_vxu)" FLOW_IR_OUT=$(abspath $(VXU_OUT)/ir_estimate),ir_estimate)
	@cat $(VXU_OUT)/ir_estimate/ir_estimate.txt

# ----------------------------------------------------------------------------
# Power of a stage
# ----------------------------------------------------------------------------
# The flow's own power of one stage of a level on the workload's activity,
# at the typical corner (flow/common/power.tcl): the placement estimate of
# the wires up to the detailed route, the extracted wires from there on.
# The activity is the one that the sign-off run of the level's final
# netlist recorded, by pin name; pins of cells that a later run adds take
# the activity that the timer propagates. POWER_STAGE names the stage's
# database (placed, cts, repaired, groute, routed, eco or final).
POWER_STAGE ?= final

power_db_lane  = $(if $(filter final,$(1)),$(LANE_OUT)/final/vxu_lane.odb,$(LANE_OUT)/$(1).odb)
power_db_vxu   = $(if $(filter final,$(1)),$(VXU_OUT)/final/vxu.odb,$(VXU_OUT)/$(1).odb)
power_spef     = $(if $(filter routed eco final,$(1)),$(abspath $(2)/routed.spef),)
power_tree     = $(if $(filter placed,$(1)),0,1)
POWER_ACTIVITY_lane = $(BUILD)/signoff/lane/activity/activity.tcl
POWER_ACTIVITY_vxu  = $(BUILD)/signoff/vxu/activity/activity.tcl

# The breakdown of a stage's power by group, unit, cell role, net and clock
# gate (flow/common/power_breakdown.py), from the tables that power-LEVEL
# wrote, in build/LEVEL/power/STAGE/breakdown.rst
.PHONY: power-lane power-vxu power-breakdown power-breakdown-lane power-breakdown-vxu
power-breakdown: power-breakdown-lane power-breakdown-vxu

# The rules are written out for each level, since make looks up no pattern
# rule for a phony target. The same folder also gets the power of the
# register banks that the RTL power measures name (banks.rst).
define power_breakdown_rule
power-breakdown-$(1):
	$$(call require,$$($(1)_POWER_DIR)/instances.tsv)
	$$(PYTHON) flow/common/power_breakdown.py --power $$($(1)_POWER_DIR) \
	  --activity $$(POWER_ACTIVITY_$(1)) --level $(1) > $$($(1)_POWER_DIR)/breakdown.rst
	$$(PYTHON) flow/common/power_banks.py --power $$($(1)_POWER_DIR) \
	  --level $(1) > $$($(1)_POWER_DIR)/banks.rst
	@head -12 $$($(1)_POWER_DIR)/breakdown.rst
endef

$(foreach level,lane vxu,$(eval $(call power_breakdown_rule,$(level))))

lane_POWER_DIR = $(LANE_OUT)/power/$(POWER_STAGE)
vxu_POWER_DIR  = $(VXU_OUT)/power/$(POWER_STAGE)

power-lane:
	$(call require,$(POWER_ACTIVITY_lane))
	$(call flow_run,flow/common/power.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_LEVEL=lane \
	  FLOW_POWER_DB=$(abspath $(call power_db_lane,$(POWER_STAGE))) \
	  FLOW_POWER_SPEF=$(call power_spef,$(POWER_STAGE),$(LANE_OUT)) \
	  FLOW_POWER_TREE=$(call power_tree,$(POWER_STAGE)) \
	  FLOW_POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY_lane)) \
	  FLOW_POWER_OUT=$(abspath $(LANE_OUT)/power/$(POWER_STAGE)),power_$(POWER_STAGE))

power-vxu:
	$(call require,$(POWER_ACTIVITY_vxu))
	$(call flow_run,flow/common/power.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_LEVEL=vxu \
	  FLOW_BLOCK_LIBS=$(abspath $(LANE_OUT)/views/vxu_lane_slow.lib) \
	  FLOW_POWER_DB=$(abspath $(call power_db_vxu,$(POWER_STAGE))) \
	  FLOW_POWER_SPEF=$(call power_spef,$(POWER_STAGE),$(VXU_OUT)) \
	  FLOW_POWER_TREE=$(call power_tree,$(POWER_STAGE)) \
	  FLOW_POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY_vxu)) \
	  FLOW_POWER_OUT=$(abspath $(VXU_OUT)/power/$(POWER_STAGE)),power_$(POWER_STAGE))

# ----------------------------------------------------------------------------
# Routing trials
# ----------------------------------------------------------------------------

# A global route of a placed level, with its overflow by layer and its worst
# windows, before the clock tree. The route is not kept.
.PHONY: route-trial-lane route-trial-vxu

route-trial-lane: $(LANE_OUT)/reports/route_trial.summary
route-trial-vxu: $(VXU_OUT)/reports/route_trial.summary

$(LANE_OUT)/reports/route_trial.summary: $(LANE_OUT)/placed.odb flow/common/route_trial.tcl
	$(call flow_run,flow/common/route_trial.tcl,$(LANE_OUT),$(LANE_ENV) FLOW_LEVEL=lane,route_trial)

$(VXU_OUT)/reports/route_trial.summary: $(VXU_OUT)/placed.odb flow/common/route_trial.tcl
	$(call flow_run,flow/common/route_trial.tcl,$(VXU_OUT),$(VXU_ENV) FLOW_LEVEL=vxu,route_trial)

# One turned dispatch buffer macro with a flop at every pin, routed with
# pin-wide escape stubs, with stubs as wide as the via landing, and without
# stubs. Each state is also streamed for the sign-off deck: the stubs alone
# before routing (escaped.gds) and the routed window (routed.gds).
ESCAPE_OUT    := $(BUILD)/pin-escape
ESCAPE_INPUTS := flow/vxu/escape_window.tcl flow/vxu/pin_escape.tcl flow/vxu/settings.tcl \
                 flow/vxu/backend.tcl flow/common/setup.tcl flow/common/tap.tcl

define escape_window
$(ESCAPE_OUT)/$(1)/routed.def: $(ESCAPE_INPUTS)
	@mkdir -p $$(@D)
	env FLOW_OUT=$$(abspath $$(@D)) FLOW_ESCAPE=$(2) $(3) $$(PNR) flow/vxu/escape_window.tcl \
	  > $$(@D)/run.log 2>&1 || { tail -40 $$(@D)/run.log; exit 1; }
	@cat $$(@D)/escape_window.summary
endef

$(eval $(call escape_window,escaped,1,))
$(eval $(call escape_window,wide,1,FLOW_ESCAPE_WIDTH=0.046))
$(eval $(call escape_window,bare,0,))

$(ESCAPE_OUT)/%/escaped.def: $(ESCAPE_OUT)/%/routed.def ;
.SECONDARY: $(ESCAPE_OUT)/escaped/escaped.def $(ESCAPE_OUT)/wide/escaped.def

$(ESCAPE_OUT)/%.gds: $(ESCAPE_OUT)/%.def flow/common/gds.py
	$(call flow_gds,$<,$@,escape_window,,)

.PHONY: escape-window
escape-window: $(addprefix $(ESCAPE_OUT)/,escaped/escaped.gds escaped/routed.gds \
                 wide/escaped.gds wide/routed.gds bare/routed.gds)

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

# The check reads a DEF against the level's settings and fails on any miss.
define flow_check
	env FLOW_CHECK_DEF=$(abspath $(1)) FLOW_CHECK_LEVEL=$(2) FLOW_BLOCK_LEFS="$(3)" \
	  $(PNR) flow/check_floorplan.tcl
endef

.PHONY: check-floorplan-lane check-floorplan-vxu check-floorplan-demo

check-floorplan-lane: $(LANE_OUT)/placed.def
	$(call flow_check,$<,lane,)

check-floorplan-vxu: $(VXU_OUT)/placed.def
	$(call flow_check,$<,vxu,$(abspath $(LANE_LEF)))

# The placed lane with its clock pin moved to the north edge must fail.
check-floorplan-demo: $(LANE_OUT)/placed.def
	@mkdir -p $(LANE_OUT)/demo
	awk -v pin=clk -f tests/cases/move_pin_north.awk $< > $(LANE_OUT)/demo/pin_north.def
	@if $(call flow_check,$(LANE_OUT)/demo/pin_north.def,lane,) \
	    > $(LANE_OUT)/demo/check.log 2>&1; then \
	  echo "the floorplan check passed a clock pin on the north edge"; exit 1; \
	fi
	@grep 'FLOW-CHECK' $(LANE_OUT)/demo/check.log
	@echo "the floorplan check failed the moved pin, as it must"
