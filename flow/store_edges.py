import json
import sys

import odb

# openroad -python -exit flow/store_edges.py DATABASE STORE_DRC_JSON NETS_FILE
# The nets whose routed wires or vias lie at the cut-layer markers that the check
# of the kit's rules over the stores found (scripts/check_store_drc.py), for the
# repair stage to route again. Supply wires at a marker are printed too; the repair
# routes signal nets only, and writes an empty list where none lies at a marker.
database, faults_file, nets_file = sys.argv[1:4]

# A marker's box is grown by this much to catch both shapes of a spacing pair.
MARGIN_UM = 0.5

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Only the markers of the cut layers (mcon and via to via4) are repaired. The
# metal markers over the stores lie where the router left shorts in congested gap
# mouths, which its own check and the sign-off run's routing check count, and nets
# routed again through those mouths detour.
CUT_RULES = ("ct.", "via")
faults = [fault for fault in json.load(open(faults_file))["fault_list"] if fault["rule"].startswith(CUT_RULES)]
boxes = []
for fault in faults:
    x0, y0, x1, y1 = fault["box_um"]
    boxes.append((round((x0 - MARGIN_UM) * dbu), round((y0 - MARGIN_UM) * dbu),
                  round((x1 + MARGIN_UM) * dbu), round((y1 + MARGIN_UM) * dbu)))


def touches(box, x0, y0, x1, y1):
    return x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]


found = [set() for _ in boxes]
supply = [set() for _ in boxes]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for index, box in enumerate(boxes):
                    if touches(box, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                        supply[index].add(net.getName())
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            for index, box in enumerate(boxes):
                if touches(box, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    found[index].add(net.getName())

# A clock net of the built tree is routed again only where no other net lies at
# the marker, since the tree was balanced on its routed wire.
clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
nets = set()
for fault, names, supplies in zip(faults, found, supply):
    x0, y0, x1, y1 = fault["box_um"]
    where = f"{fault['rule']} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um"
    chosen = (names - clock_nets) or names
    print(f"store_edges: {where}: signal nets {', '.join(sorted(names)) or 'none'}"
          f"{'; supply ' + ', '.join(sorted(supplies)) if supplies else ''}; routed again: {', '.join(sorted(chosen)) or 'none'}")
    nets |= chosen
with open(nets_file, "w") as stream:
    for name in sorted(nets):
        stream.write(name + "\n")
print(f"store_edges: {len(nets)} nets to route again at {len(faults)} markers of the cut layers")
if not nets:
    print("store_edges: no signal net of the block lies at a cut-layer marker, so none is routed again")
