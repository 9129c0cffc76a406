import sys

import klayout.db as kdb
import odb

# openroad -python -exit flow/stream_fill.py DATABASE GDS
database, gds = sys.argv[1:3]

# The stream step reads the fill from the DEF onto layers of its own numbering,
# which are no layers of the kit. The fill is therefore written again from the
# database onto the kit's fill layers (cmm1.fill to cmm5.fill).
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

layout = kdb.Layout()
layout.read(gds)
top = layout.cell(block.getName())
scale = layout.dbu * block.getDbUnitsPerMicron()

# the stream step's own fill cell goes, with its instance
for cell in list(layout.each_cell()):
    if cell.name.endswith("_DEF_FILL"):
        layout.delete_cell(cell.cell_index())

fill = layout.create_cell(block.getName() + "_FILL")
counts = {}
for shape in block.getFills():
    name = shape.getTechLayer().getName()
    if name not in FILL_LAYERS:
        sys.exit(f"stream_fill: fill on {name}, which has no fill layer")
    index = layout.layer(*FILL_LAYERS[name])
    rect = shape.getRect()
    fill.shapes(index).insert(kdb.Box(round(rect.xMin() / scale), round(rect.yMin() / scale),
                                      round(rect.xMax() / scale), round(rect.yMax() / scale)))
    counts[name] = counts.get(name, 0) + 1
top.insert(kdb.CellInstArray(fill.cell_index(), kdb.Trans()))
layout.write(gds)

summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
print(f"stream_fill: {sum(counts.values())} fill shapes on the kit's fill layers ({summary or 'none'})")
