import argparse
import json
import os
import sys
from collections import Counter
from pathlib import Path

from kit_simulation import SRAM, CheckError, require_files, require_tools, run

NAME = "check_store_drc"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DECK = PDK_ROOT / "sky130A/libs.tech/klayout/drc/sky130A_mr.drc"
DECK_TIMEOUT = 3600

# The kit's rules at the stores' edges, with each store's own layout.
# The sign-off command takes the kit's stores as black boxes, so what the block
# draws over a store, within its outline, is checked by this check only: the
# router's wires and vias at the store pins, and the supply grid's met5 straps
# and via4 on the store rings. The check cuts windows around every shape of the
# block that lies within a store's outline, puts the store's own layout into
# them, runs the kit's deck (back end and grid rules) on the windows twice, with
# the block's shapes and without them, and counts each marker that the first
# run has and the second has not, and that touches a store's outline.

# pins and fill count as metal (layer, datatype)
METAL = {
    "li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20),
}
AS_METAL = {
    (67, 16): METAL["li1"], (68, 16): METAL["met1"], (69, 16): METAL["met2"], (70, 16): METAL["met3"],
    (71, 16): METAL["met4"], (72, 16): METAL["met5"],
    (36, 28): METAL["met1"], (41, 28): METAL["met2"], (34, 28): METAL["met3"], (51, 28): METAL["met4"],
    (59, 28): METAL["met5"],
}
CUTS = {(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)}
# the back-end layers that the block may draw over a store; labels (datatype 5)
# and the cells' outlines (235/4) carry no geometry
BACK_END = set(METAL.values()) | set(AS_METAL) | CUTS
LABELS = {(layer, 5) for layer in range(67, 73)} | {(235, 4)}
# The grid's met5 straps cross every store whole. They are checked where a
# window holds them, and do not open windows of their own, since the stores draw
# no met5 and no via4 (the check fails if they do).
NOT_SEEDING = {(72, 20), (72, 16), (59, 28)}
WINDOW_GROW_UM = 1.0
CONTEXT_UM = 3.0


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def build_windows(db, layout, top, sram_cells):
    instances = [inst for inst in top.each_inst() if inst.cell_index in sram_cells]
    if not instances:
        raise CheckError(f"no instance of {SRAM} in the top cell {top.name}")
    outlines = db.Region()
    stores = []
    for inst in instances:
        box = inst.bbox()
        outlines.insert(box)
        stores.append((f"{inst.cell.name} at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) um", box))

    # the block's own shapes near the stores, whole, store subtrees left out
    near = outlines.sized(round((WINDOW_GROW_UM + CONTEXT_UM + 1.0) / layout.dbu))
    block = {}
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        iterator = db.RecursiveShapeIterator(layout, top, index, near, True)
        iterator.unselect_cells(list(sram_cells))
        region = db.Region(iterator)
        if not region.is_empty():
            block[key] = region

    over = {}
    for key, region in block.items():
        inside = region.interacting(outlines)
        if not inside.is_empty():
            over[key] = inside.count()
    foreign = sorted(key for key in over if key not in BACK_END and key not in LABELS)
    if foreign:
        raise CheckError("the block draws layers over a store that the check leaves out: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in foreign))

    # store layers that the windows leave unchecked
    for cell in sram_cells:
        for index in layout.layer_indexes():
            key = layer_key(layout, index)
            if key in NOT_SEEDING or key == (71, 44):
                if not layout.cell(cell).bbox_per_layer(index).empty():
                    raise CheckError(f"{layout.cell(cell).name} draws {key[0]}/{key[1]}, which opens no window")

    grow = round(WINDOW_GROW_UM / layout.dbu)
    windows = db.Region()
    for key, region in block.items():
        if key in NOT_SEEDING or key in LABELS:
            continue
        for polygon in region.interacting(outlines).each():
            windows.insert(polygon.bbox().enlarged(grow, grow))
    windows = (windows & outlines.sized(grow)).merged()
    return stores, outlines, block, over, windows


def clip_layout(db, layout, top, sram_cells, block, windows, with_block):
    # each store cell and every cell it calls
    store_tree = set(sram_cells)
    for index in sram_cells:
        store_tree.update(layout.cell(index).called_cells())
    context = windows.sized(round(CONTEXT_UM / layout.dbu))
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell("check")
    merged = {}
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        if key in LABELS:
            continue
        target = AS_METAL.get(key, key)
        # the stores' own shapes only, near the windows
        iterator = db.RecursiveShapeIterator(layout, top, index, context, True)
        iterator.unselect_all_cells()
        iterator.select_cells(list(store_tree))
        store = db.Region(iterator)
        shapes = store & context
        if with_block and key in block:
            shapes = shapes + block[key].interacting(context)
        if not shapes.is_empty():
            merged.setdefault(target, db.Region())
            merged[target] += shapes
    for (layer, datatype), region in merged.items():
        cell.shapes(clip.layer(layer, datatype)).insert(region)
    return clip


def read_markers(db, rdb_module, path):
    report = rdb_module.ReportDatabase("")
    report.load(str(path))
    markers = []
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                raise CheckError(f"{path}: marker of {category} with a value the check cannot read: {value}")
            # the report's values are in um
            markers.append((category, str(value), box))
    return markers


def main():
    parser = argparse.ArgumentParser(description="the kit's rules over the stores, with their own layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*"):
        old.unlink()
    try:
        require_tools("klayout")
        require_files(args.gds, DECK)
        try:
            import klayout.db as db
            import klayout.rdb as rdb_module
        except ImportError as error:
            raise CheckError(f"the klayout module does not load: {error}")

        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        sram_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name == SRAM}
        if not sram_cells:
            raise CheckError(f"{args.gds} has no cell {SRAM}")
        stores, outlines, block, over, windows = build_windows(db, layout, top, sram_cells)
        if windows.is_empty():
            raise CheckError("no shape of the block lies within a store's outline, so there is nothing to check; "
                             "the supply grid alone should give windows at the store rings")

        runs = {}
        for name, with_block in (("block", True), ("stores", False)):
            clip = clip_layout(db, layout, top, sram_cells, block, windows, with_block)
            gds = work / f"{name}.gds"
            clip.write(str(gds))
            report = work / f"{name}.lyrdb"
            log = work / f"{name}.log"
            run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=check",
                 "-rd", f"report={report}", "-rd", "feol=0", "-rd", "beol=1", "-rd", "offgrid=1",
                 "-rd", f"thr={args.threads}"], log, DECK_TIMEOUT)
            text = log.read_text()
            if "END: 70/44 (via3)" not in text or "release " not in text:
                raise CheckError(f"the deck's log {log} does not reach its end")
            if not report.is_file():
                raise CheckError(f"the deck wrote no report {report}")
            runs[name] = read_markers(db, rdb_module, report)

        # A marker is matched by its rule and its box, since the deck may give
        # the two edges of the same pair in either order.
        known = Counter((category, marker_box.to_itype(layout.dbu)) for category, _, marker_box in runs["stores"])
        faults = []
        for category, value, marker_box in runs["block"]:
            key = (category, marker_box.to_itype(layout.dbu))
            if known[key] > 0:
                known[key] -= 1
                continue
            box = marker_box.to_itype(layout.dbu)
            # a marker that only touches a store from outside is the sign-off run's
            if not outlines.sized(-1).interacting(db.Region(box.enlarged(1, 1))).is_empty():
                store = next(name for name, outline in stores if outline.enlarged(1, 1).touches(box))
                faults.append({"rule": category, "store": store, "marker": value,
                               "box_um": [round(v, 3) for v in (marker_box.left, marker_box.bottom,
                                                                marker_box.right, marker_box.top)]})

        by_rule = {}
        for fault in faults:
            by_rule[fault["rule"]] = by_rule.get(fault["rule"], 0) + 1
        summary = {
            "gds": str(args.gds),
            "deck": str(DECK),
            "groups": "back end and grid (feol=0, beol=1, offgrid=1); pins and fill counted as metal",
            "stores": len(stores),
            "block_shapes_within_stores": {f"{layer}/{datatype}": count for (layer, datatype), count in sorted(over.items())},
            "windows": windows.count(),
            "window_area_um2": round(windows.area() * layout.dbu ** 2, 1),
            "markers_with_block": len(runs["block"]),
            "markers_stores_alone": len(runs["stores"]),
            "faults": len(faults),
            "faults_by_rule": by_rule,
            "fault_list": faults,
        }
        (work / "store_drc.json").write_text(json.dumps(summary, indent=1) + "\n")
        print(f"{NAME}: {len(stores)} stores, {summary['windows']} windows ({summary['window_area_um2']} um2), "
              f"{len(runs['block'])} markers with the block's shapes, {len(runs['stores'])} with the stores alone")
        for fault in faults:
            x0, y0, x1, y1 = fault["box_um"]
            print(f"{NAME}: {fault['rule']} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um: {fault['marker']}")
        if faults:
            rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
            print(f"{NAME}: FAIL: {len(faults)} markers of the kit's deck over the stores ({rules})")
            sys.exit(1)
        print(f"{NAME}: PASS: no marker of the kit's deck over the stores")
    except CheckError as error:
        print(f"{NAME}: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
