import collections
import json
import sys
from pathlib import Path

LAYERS = ("met1", "met2", "met3", "met4")
# A GCell within this distance of a store edge is listed apart from the ones
# deeper over the store, since it also holds the store's pin access.
EDGE_BAND = 14.0


def store_name(instance):
    name = instance.replace("\\", "")
    index = name.split("[")[1].split("]")[0]
    kind = "coefficient store" if "coefficient" in name else "sample store"
    return f"{kind} {index}"


def classify(x, y, plan):
    width, height = plan["macro_size"]
    for macro in plan["macros"]:
        x0, y0 = macro["x"], macro["y"]
        if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
            distance = {"south": y - y0, "north": y0 + height - y, "west": x - x0, "east": x0 + width - x}
            side = min(distance, key=distance.get)
            depth = "edge" if distance[side] < EDGE_BAND else "over"
            return f"{store_name(macro['instance'])}, {side} {depth}"
    for region in plan["regions"]:
        x0, y0, x1, y1 = region["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return region["name"]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    if x < core_x0:
        return "west margin"
    if x > core_x1:
        return "east margin"
    return "outside the regions"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: overflow_map.py OVERFLOW_GCELLS_TSV FLOORPLAN_JSON")
    plan = json.loads(Path(sys.argv[2]).read_text())

    # one line per GCell and layer over its tracks, written by the global-route step
    table = collections.defaultdict(collections.Counter)
    for number, line in enumerate(Path(sys.argv[1]).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in LAYERS:
            sys.exit(f"overflow_map: {sys.argv[1]} line {number} is not 'layer x0 y0 x1 y1 overflow'")
        x0, y0, x1, y1, over = (float(field) for field in fields[1:])
        table[classify((x0 + x1) / 2, (y0 + y1) / 2, plan)][fields[0]] += over

    totals = collections.Counter()
    for counts in table.values():
        totals.update(counts)
    print("global-route overflow by place and layer, in tracks")
    print(f"{'place':34s} {'total':>6s} " + " ".join(f"{name:>5s}" for name in LAYERS))
    for place, counts in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        print(f"{place:34s} {sum(counts.values()):6.0f} " + " ".join(f"{counts[name]:5.0f}" for name in LAYERS))
    print(f"{'total':34s} {sum(totals.values()):6.0f} " + " ".join(f"{totals[name]:5.0f}" for name in LAYERS))


main()
