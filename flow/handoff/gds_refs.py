# ============================================================================
# gds_refs.py : cell references of the hand-off GDS files
# ============================================================================

import os
import sys

import klayout.db as db

folder = os.environ["HANDOFF_DIR"]
tops = dict(entry.split(":") for entry in os.environ["HANDOFF_GDS_TOPS"].split())
expected = [entry.split(":") for entry in os.environ["HANDOFF_GDS_REFS"].split()]
black_boxes = set(os.environ.get("HANDOFF_GDS_BLACK_BOXES", "").split())


def references(cell):
    counts = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + (inst.size() if inst.is_regular_array() else 1)
    return counts


# ----------------------------------------------------------------------------
# Read and count
# ----------------------------------------------------------------------------

# The macros have no layout of their own, so they are referenced but not
# defined. Every other cell below the top must be defined and hold something.
faults = []
found = []
for path, top_name in tops.items():
    layout = db.Layout()
    try:
        layout.read(os.path.join(folder, path))
    except RuntimeError as error:
        faults.append(f"{path} cannot be read ({str(error).splitlines()[0]})")
        continue

    names = [cell.name for cell in layout.top_cells()]
    if names != [top_name]:
        faults.append(f"{path} has top cells {names or 'none'}, not {top_name}")
        continue
    for index in layout.top_cell().called_cells():
        cell = layout.cell(index)
        if (cell.is_ghost_cell() or cell.is_empty()) and cell.name not in black_boxes:
            faults.append(f"{path}: cell {cell.name} has no layout")

    counts = []
    for file, parent, child, count in expected:
        if file != path:
            continue
        cell = layout.cell(parent)
        counted = references(cell).get(child, 0) if cell else 0
        counts.append(f"{parent} {counted} {child}")
        print(f"{path:20} {parent:10} {child:20} expected {count:>2}  found {counted:>2}")
        if counted != int(count):
            faults.append(f"{path}: {parent} holds {counted} {child}, not {count}")
    found.append(f"{path}: {', '.join(counts)}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for fault in faults:
    print(fault)
if faults:
    print(f"handoff gds FAIL: {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
    sys.exit(1)
print(f"handoff gds PASS: {'; '.join(found)}")
