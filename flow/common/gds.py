# ============================================================================
# gds.py : final DEF merged with the cell and block GDS
# ============================================================================

import os
import re

import klayout.db as db

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file = os.environ["FLOW_GDS_DEF"]
gds_out = os.environ["FLOW_GDS_OUT"]
top_name = os.environ["FLOW_TOP"]
platform = os.environ["FLOW_PLATFORM"]
block_lefs = os.environ.get("FLOW_BLOCK_LEFS", "").split()
block_gds = os.environ.get("FLOW_BLOCK_GDS", "").split()

# Macros without a layout of their own stay empty black boxes. Failures are
# raised as errors, because KLayout ends with 0 on sys.exit with a message.
allow_empty = re.compile(r"fake.*")

tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
macro_lefs = [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_64x64", "fakeregfile_128x64")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The platform's technology file gives the layer map and database unit. Its
# LEF paths are relative to where a tool was started, so every LEF is named
# here by its full path, or the DEF would lose its vias. Cells are read as
# empty placeholders and take their layout from the GDS files below.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs + block_lefs
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"gds: the DEF has no cell {top_name}")

# ----------------------------------------------------------------------------
# Cell and block layouts
# ----------------------------------------------------------------------------

for path in cell_gds:
    layout.read(path)

# A block's GDS holds its own copies of the kit cells, which would otherwise
# be added on top of those already read. Only its new cells are taken.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_gds:
    layout.read(path, block_options)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} is a black box without layout")
        else:
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(missing))}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the top cell and what it calls are written, not the unused cells of
# the libraries.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"gds: {gds_out} with {len(top.called_cells())} cells below {top_name}")
