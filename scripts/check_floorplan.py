import json
import re
import sys
import tomllib
from pathlib import Path

import odb

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# The specification's outline and I/O rules
TARGET_UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.5
MAXIMUM_ASPECT = 2.0
PIN_EDGES = [
    ("west", ("s_line_", "m_line_", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n")),
    ("east", ("s_fab_", "m_fab_", "fab_clk", "fab_rst_n")),
    ("south", ("s_axil_", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out")),
]
# Form A turns port 1 of both columns toward the spine, and its rows alternate.
# Form B's east column is R0 in every row, so its port 0 faces the band.
COLUMN_ORIENTATIONS = {
    "A": {"west": {"R0", "MX"}, "east": {"MY", "R180"}},
    "B": {"west": {"R0", "MX"}, "east": {"R0"}},
}
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "vpe.limits.toml"
MET3_PITCH = 0.68
# Nets above this fanout (clocks, resets, enables) are built as trees later.
GLOBAL_FANOUT = 64
CLOCK_PINS = {"CLK", "GATE", "GCLK", "clk0", "clk1"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
# macro top edges are snapped to this pitch, so a gap may differ by up to one step
GRID_LAYERS = {"met1", "met4", "met5"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def passed(message):
    print(f"pass: {message}")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def standard_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
            or inst.getMaster().getType().startswith("CORE_")]


def utilization(block):
    core = block.getCoreArea()
    macros = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts()
                 if inst.getMaster().isBlock())
    cells = sum(area_um2(block, inst.getBBox()) for inst in standard_cells(block))
    return 100.0 * cells / (area_um2(block, core) - macros)


def edge_of(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            elif box.yMin() <= die.yMin():
                sides.add("south")
            elif box.yMax() >= die.yMax():
                sides.add("north")
            else:
                sides.add("inside")
    return sides


def expected_edge(port):
    for edge, prefixes in PIN_EDGES:
        for prefix in prefixes:
            if port == prefix or port.startswith(prefix + "[") or prefix.endswith("_") and port.startswith(prefix):
                return edge
    return None


def channel_boxes(plan):
    return {(r["column"], r["channel"]): r["box"] for r in plan["regions"] if r["kind"] == "channel"}


def check_east_mouths(block, plan):
    # Form B: the fabric pins enter at the east mouths of the east channels, one met3 track apart or more.
    boxes = {key: box for key, box in channel_boxes(plan).items() if key[0] == "east"}
    ys = []
    outside = []
    for bterm in block.getBTerms():
        if expected_edge(bterm.getName()) != "east":
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                y = microns(block, (box.yMin() + box.yMax()) / 2)
                ys.append(y)
                if not any(b[1] <= y <= b[3] for b in boxes.values()):
                    outside.append(f"{bterm.getName()} at {y:.2f} um")
    ys.sort()
    close = [f"{a:.2f}/{b:.2f}" for a, b in zip(ys, ys[1:]) if b - a < MET3_PITCH - 0.005]
    if outside:
        fail(f"{len(outside)} east pins outside the mouths of the east channels, first {outside[0]}")
    elif close:
        fail(f"{len(close)} east pin pairs closer than one met3 track, first {close[0]}")
    else:
        passed(f"{len(ys)} east pins at the east mouths, at least one met3 track apart")


def check_regions(block, plan):
    # every cell in the region of its group, or else in the top-level logic region
    boxes = {r["name"]: r["box"] for r in plan["regions"]}
    logic = [r["box"] for r in plan["regions"] if r["kind"] == "logic"]
    top = plan["top_level_region"]
    units = block.getDbUnitsPerMicron()
    missing = [r["name"] for r in plan["regions"] if r["cells"] and r["kind"] == "channel"
               and block.findRegion(r["name"]) is None]
    if missing:
        fail(f"{len(missing)} regions of the map are not in the database, first {missing[0]}")
    outside = []
    counts = {}
    for inst in standard_cells(block):
        if inst.getMaster().getType() != "CORE":
            continue
        group = inst.getGroup()
        name = group.getName() if group else top
        counts[name] = counts.get(name, 0) + 1
        box = inst.getBBox()
        # the logic regions together are the top level
        allowed = [boxes[name]] if group else logic
        if not any(box.xMin() >= x0 * units - 1 and box.xMax() <= x1 * units + 1 and box.yMin() >= y0 * units - 1
                   and box.yMax() <= y1 * units + 1 for x0, y0, x1, y1 in allowed):
            outside.append(f"{inst.getName()} ({name})")
    if outside:
        fail(f"{len(outside)} cells outside their region, first {outside[0]}")
    else:
        passed("every cell inside its region: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


def check_split_nets(block, plan):
    # No net joins two gaps of one macro column except through a logic region.
    boxes = channel_boxes(plan)
    units = block.getDbUnitsPerMicron()
    split = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = list(net.getITerms())
        if len(iterms) > GLOBAL_FANOUT or any(i.getMTerm().getName() in CLOCK_PINS for i in iterms):
            continue
        channels = {}
        for iterm in iterms:
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2 / units
            y = (box.yMin() + box.yMax()) / 2 / units
            for (column, channel), b in boxes.items():
                if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
                    channels.setdefault(column, set()).add(channel)
        if any(len(found) > 1 for found in channels.values()):
            split.append(net.getName())
    if split:
        fail(f"{len(split)} nets have cells in two gaps of one macro column, first {split[0]}")
    else:
        passed("no net has cells in two gaps of one macro column")


def main():
    if len(sys.argv) != 5:
        sys.exit("FAIL: usage: check_floorplan.py FLOORPLAN_ODB PLACED_ODB FLOORPLAN_JSON CONFIG_MK")
    start_path, placed_path, plan_path, config_path = sys.argv[1:]
    _, start = load(start_path)
    _, block = load(placed_path)
    plan = json.loads(Path(plan_path).read_text())
    config = Path(config_path).read_text()

    # outline and utilization
    die = block.getDieArea()
    width = microns(block, die.xMax() - die.xMin())
    height = microns(block, die.yMax() - die.yMin())
    aspect = max(width, height) / min(width, height)
    if aspect > MAXIMUM_ASPECT:
        fail(f"outline {width:.1f} x {height:.1f} um is wider than {MAXIMUM_ASPECT}:1")
    else:
        passed(f"outline {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")
    die_area = width * height
    goals = tomllib.loads(LIMITS.read_text()).get("goal", [])
    die_goal = next((g["max"] for g in goals if g.get("figure") == "die_area_um2"), None)
    if die_goal is None:
        fail(f"no die_area_um2 goal in {LIMITS.name}")
    elif die_area > die_goal:
        fail(f"die area {die_area:.0f} um2 is over the goal of {die_goal} um2")
    else:
        passed(f"die area {die_area:.0f} um2 within {die_goal} um2")
    starting = utilization(start)
    if abs(starting - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {starting:.1f}% is not {TARGET_UTILIZATION}% "
             f"(within {UTILIZATION_TOLERANCE} points)")
    else:
        passed(f"starting utilization {starting:.1f}%")
    print(f"info: utilization after placement {utilization(block):.1f}%")

    # routing margins
    core = block.getCoreArea()
    margins = {"west": microns(block, core.xMin() - die.xMin()), "east": microns(block, die.xMax() - core.xMax())}
    for edge, margin in margins.items():
        planned = plan[f"{edge}_margin_um"]
        if abs(margin - planned) > 0.01:
            fail(f"{edge} margin is {margin:.2f} um, not the planned {planned:.2f} um")
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and not inst.getMaster().isBlock()
                 and (inst.getBBox().xMin() < core.xMin() or inst.getBBox().xMax() > core.xMax())]
    if intruders:
        fail(f"{len(intruders)} cells in the routing margins, first {intruders[0]}")
    else:
        passed(f"west and east margins of {margins['west']:.2f} and {margins['east']:.2f} um hold no cell")

    # gaps between macro rows
    rows = sorted({inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER})
    height = max(inst.getBBox().yMax() - inst.getBBox().yMin()
                 for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER) if rows else 0
    gaps = [microns(block, upper - lower - height) for lower, upper in zip(rows, rows[1:])]
    planned = plan["gaps_um"]
    if len(gaps) != 4 or any(abs(gap - want) > 0.01 for gap, want in zip(gaps, planned)):
        fail(f"gaps between macro rows are {', '.join(f'{gap:.2f}' for gap in gaps)} um, "
             f"planned {', '.join(f'{want:.2f}' for want in planned)} um")
    else:
        passed(f"gaps between macro rows {min(gaps):.2f} to {max(gaps):.2f} um")

    # macros and their orientation by column
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(macros) != 10:
        fail(f"{len(macros)} stores placed, 10 expected")
    form = plan.get("form")
    if form not in COLUMN_ORIENTATIONS:
        fail(f"the floorplan summary names no form ({form})")
        form = "B"
    spine = plan["spine"]
    rows = {item["instance"].replace("\\", ""): item["row"] for item in plan.get("macros", [])}
    for inst in macros:
        box = inst.getBBox()
        center = microns(block, (box.xMin() + box.xMax()) / 2)
        column = "west" if center < spine[0] else "east" if center > spine[2] else "spine"
        orient = inst.getOrient()
        if column == "spine" or orient not in COLUMN_ORIENTATIONS[form][column]:
            fail(f"{inst.getName()} is {orient} in the {column} column")
        # rows 1, 3 and 5 read to the north, rows 2 and 4 to the south, but
        # every row of form B's east column reads to the north
        row = rows.get(inst.getName().replace("\\", ""))
        alternate = not (form == "B" and column == "east")
        if row is None:
            fail(f"{inst.getName()} is not in the floorplan summary")
        elif alternate and (orient in ("R0", "MY")) != (row % 2 == 1):
            fail(f"{inst.getName()} has orientation {orient} in row {row}, which reads to the "
                 f"{'north' if row % 2 else 'south'}")
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
    if macros and not any("orient" in f or "column" in f for f in failures):
        passed("stores face port 1 to the spine in both columns, rows alternate" if form == "A" else
               "west stores face port 1 and east stores port 0 to the band, west rows alternate, "
               "east rows read north")

    # pins by prefix
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        port = bterm.getName()
        want = expected_edge(port)
        got = edge_of(block, bterm)
        if want is None or got != {want}:
            wrong.append(f"{port} on {'/'.join(sorted(got)) or 'no edge'}, expected {want}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    wrong.append(f"{port} on {box.getTechLayer().getName()}")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong edge or layer, first {wrong[0]}")
    else:
        passed("every pin on its edge by prefix")
    if form == "B":
        check_east_mouths(block, plan)

    check_regions(block, plan)
    check_split_nets(block, plan)

    # routing layers
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if not top or top.group(1) != "met4":
        fail("the flow does not stop signal routing at met4")
    grid_layers = set()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"supply net {net_name} is missing")
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                # via stacks leave short pads on met2 and met3
                length = max(wire.xMax() - wire.xMin(), wire.yMax() - wire.yMin())
                if not wire.isVia() and microns(block, length) > 10:
                    grid_layers.add(wire.getTechLayer().getName())
        if not any(b.getBPins() for b in net.getBTerms()):
            fail(f"supply net {net_name} has no pins")
    if grid_layers != GRID_LAYERS:
        fail(f"the grid uses {' '.join(sorted(grid_layers))}, expected {' '.join(sorted(GRID_LAYERS))}")
    else:
        passed("signals on met1 to met4, grid on met1, met4 and met5")

    # scan flops
    scan = 0
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"sky130_fd_sc_hd__(sdf|sedf)", name):
            scan += 1
        elif re.match(r"sky130_fd_sc_hd__(df|edf)", name):
            plain.append(inst.getName())
    if scan == 0 or plain:
        fail(f"{scan} scan flops and {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))
    else:
        passed(f"{scan} flops, all scan flops")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
