# ============================================================================
# place.tcl : lane global and detailed placement with repair
# ============================================================================

source $::env(FLOW_DIR)/lane/settings.tcl
set stage_db $::env(FLOW_OUT)/floorplan.odb
source $::env(FLOW_DIR)/common/setup.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis in the functional mode. The
# hook's options give it a buffer tree as well.
set hook_stage place
set repair_design_options {}
source $::env(FLOW_HOOK)
estimate_parasitics -placement
repair_design {*}$repair_design_options

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage placed
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl

write_db  $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
write_verilog $::env(FLOW_OUT)/placed.v
