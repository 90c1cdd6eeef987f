# ============================================================================
# drop_reference.py : copy of a GDS with one reference removed
# ============================================================================

import os

import klayout.db as db

source = os.environ["HANDOFF_DAMAGE_IN"]
target = os.environ["HANDOFF_DAMAGE_OUT"]
parent_name = os.environ["HANDOFF_DAMAGE_PARENT"]
child_name = os.environ["HANDOFF_DAMAGE_CHILD"]

layout = db.Layout()
layout.read(source)
parent = layout.cell(parent_name)
child = layout.cell(child_name)
if parent is None or child is None:
    raise RuntimeError(f"damage: {source} has no {parent_name} or no {child_name}")

victim = next((inst for inst in parent.each_inst() if inst.cell_index == child.cell_index()), None)
if victim is None:
    raise RuntimeError(f"damage: {parent_name} holds no {child_name}")
print(f"damage: {victim.cell.name} at {victim.trans} taken out of {parent_name}")
victim.delete()
layout.write(target)
