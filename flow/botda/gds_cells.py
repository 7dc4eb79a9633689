# ------------------------------------------------------------------------------
# gds_cells.py : empty cells under the top cell of a merged GDS
# ------------------------------------------------------------------------------

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"no cell {top} in {gds}")
    sys.exit(1)

# A cell that the merge found in no GDS is left with neither shapes nor
# instances. The kit's SRAM GDS holds a few empty cells of its own, which
# pass since they are empty in their source too.
empty_at_source = set()
for path in sources.split():
    source = pya.Layout()
    source.read(path)
    empty_at_source.update(cell.name for cell in source.each_cell() if cell.is_empty())

used = [layout.cell(index) for index in top_cell.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty())
faults = [name for name in empty if name not in empty_at_source]

lines = [f"top cell              {top}",
         f"cells below it        {len(used)}",
         f"empty in the source   {len(empty) - len(faults)}",
         f"empty by the merge    {len(faults)}"]
lines += [f"  {name}" for name in faults]

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
