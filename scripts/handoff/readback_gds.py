# Read-back of the layout
# Run with klayout -b -r, with gds, lef, level and record given by -rd.
import re
import sys

import pya

lines = []
faults = 0


def note(text):
    lines.append(text)
    print(f"handoff: {level} gds: {text}", flush=True)


level = globals()["level"]
layout = pya.Layout()

# Read the layout
try:
    layout.read(globals()["gds"])
    note(f"layout {level}.gds: read, {layout.cells()} cells")
except RuntimeError as error:
    faults += 1
    note(f"layout {level}.gds: FAIL, {error}")

# Hold the top cell to the abstract's outline
with open(globals()["lef"]) as handle:
    size = re.search(r"^\s*MACRO\s+" + level + r"\b.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(),
                     re.MULTILINE | re.DOTALL)
tops = [cell.name for cell in layout.top_cells()] if not faults else []
if tops != [level]:
    faults += 1
    note(f"top cells: FAIL, {len(tops)} ({', '.join(tops[:5]) or 'none'}), not {level} alone")
elif size is None:
    faults += 1
    note(f"abstract {level}.lef: FAIL, no SIZE for {level}")
else:
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    # The drawn box may reach past the outline (pins, rails), never fall short.
    if box.width() + 1e-3 < width or box.height() + 1e-3 < height:
        faults += 1
        note(f"outline: FAIL, {box.width():.3f} x {box.height():.3f} um drawn, {width:.3f} x {height:.3f} um in the abstract")
    else:
        note(f"outline: {box.width():.3f} x {box.height():.3f} um drawn, {width:.3f} x {height:.3f} um in the abstract")

# Find cells that are placed but hold nothing
# A macro whose layout was not merged stays an empty cell.
if not faults:
    empty = sorted({layout.cell(instance.cell_index).name for instance in layout.top_cell().each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        faults += 1
        note(f"placed cells: FAIL, empty: {', '.join(empty[:10])}")
    else:
        placed = {layout.cell(instance.cell_index).name for instance in layout.top_cell().each_inst()}
        blocks = sorted(name for name in placed
                        if not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not name.startswith("VIA_"))
        note(f"placed cells: {len(placed)} kinds, none empty" + (f", blocks {', '.join(blocks)}" if blocks else ""))

note(f"verdict {'FAIL' if faults else 'PASS'}")
with open(globals()["record"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
