import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DBU = 1000

# outline targets
TARGET_UTILIZATION = 0.45
# one row between core and die at the south and north, so the outer rails stay inside the die
DIE_MARGIN_Y = ROW_HEIGHT
# The margins are held to what their horizontal wiring needs. Each gap carries
# one or two stores' buses and every wire between the spine and the outer
# columns, and at 32 um its tracks overflowed into routes across the macros,
# so the gaps take 38 um at the cost of the spine and the fabric column.
SOUTH_MARGIN = 20.0
NORTH_MARGIN = 20.0
MINIMUM_GAP = 38.0
MINIMUM_SPINE = 150.0
MINIMUM_FABRIC = 120.0

# The routing margin between the core and the west die edge holds no rows. It
# carries the west stores' port-0 control wiring and the line ports.
WEST_MARGIN = 20.0

# Two sites between the row ends and the east die edge keep the cells' n-well,
# which reaches 0.19 um past the cell outline, inside the die.
EAST_MARGIN = 2 * SITE_WIDTH

# Taps: one 0.46 x 2.72 um cell every 28 um of row (tapcell -distance 14, alternate rows offset).
TAP_SHARE = (0.46 * 2.72) / (28.0 * 2.72)

# Macro top edges that sit 0.8 um above a multiple of 6.9 um leave the met3 and met4
# tracks beside them usable; other offsets overflowed in global route.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

# pins
WEST_PIN_PITCH = 1.36
SOUTH_PIN_PITCH = 0.92

# Where each unit is placed. Units not named here sit in the spine.
FABRIC_UNITS = {"u_fabric_ingress", "u_fabric_egress"}
GAP_UNITS = {"u_read_capture", "u_line_ingress", "u_line_egress", "coefficient_port"}
COEFFICIENT_PORT = re.compile(r"^u_coefficient_store/g_store\[\d+\]\.u_port/")

# Stores by column and row (row 1 is the southmost). West-column macros keep port 1
# (east end in R0) toward the spine, east-column macros are mirrored about the y axis.
# Rows alternate so that rows 1 and 2, and rows 3 and 4, read (dout1, north edge in R0)
# into a shared gap and row 5 reads into the north margin.
STORE_PLACES = {
    ("coefficient", 0): ("west", 1),
    ("coefficient", 1): ("west", 2),
    ("sample", 0): ("west", 3),
    ("coefficient", 3): ("west", 4),
    ("coefficient", 4): ("west", 5),
    ("coefficient", 2): ("east", 1),
    ("sample", 1): ("east", 2),
    ("sample", 2): ("east", 3),
    ("sample", 3): ("east", 4),
    ("coefficient", 5): ("east", 5),
}
ORIENTATIONS = {
    "west": {1: "R0", 2: "MX", 3: "R0", 4: "MX", 5: "R0"},
    "east": {1: "MY", 2: "R180", 3: "MY", 4: "R180", 5: "MY"},
}
STORE_PATH = re.compile(
    r"u_(sample|coefficient)_store/g_(?:line|store)\\?\[(\d+)\\?\]\.u_sram[./]u_macro$"
)

# pin groups by edge, in order along the edge
WEST_PINS = ["s_line_", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "m_line_"]
# The gap south of sample store 0 also holds the write registers of that store
# and of coefficient store 1, so the line output takes the gap north of it.
WEST_PIN_BLOCKS = [(["s_line_", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n"], 2), (["m_line_"], 3)]
EAST_PINS = ["s_fab_", "fab_clk", "fab_rst_n", "m_fab_"]
# The fabric input pins face the peer stores' middle row, where the three
# ingress FIFOs sit beside their stores' port 0. The output pins face row 5,
# where the egress gathers lanes 2 and 3 from the north half of the spine.
EAST_PIN_PITCH = 2.72
EAST_PIN_BLOCKS = [(["s_fab_", "fab_clk", "fab_rst_n"], 3), (["m_fab_"], 5)]
SOUTH_PINS = ["scan_clk", "test_mode", "scan_en", "scan_in", "scan_out", "s_axil_"]


def snap(value, pitch, origin=0.0, mode="nearest"):
    steps = (value - origin) / pitch
    steps = {"nearest": round, "down": math.floor, "up": math.ceil}[mode](steps + 1e-9)
    return round(origin + steps * pitch, 3)


def unit_of(name):
    if COEFFICIENT_PORT.match(name.replace("\\", "")):
        return "coefficient_port"
    top = name.replace("\\", "").split("/")[0]
    return re.sub(r"^g_\w+\[\d+\]\.", "", top) if "/" in name else "top"


def scan_twin(master_name):
    match = re.match(r"sky130_fd_sc_hd__(e?df\w+)_(\d+)$", master_name)
    if not match:
        return None
    base, drive = match.groups()
    return f"sky130_fd_sc_hd__s{base}_{drive}"


def read_netlist(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    areas = {}
    flops = 0
    scan_extra = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getName() == SRAM_MASTER:
            macros.append(name)
            continue
        area = master.getWidth() * master.getHeight() / DBU / DBU
        unit = unit_of(name)
        twin_name = scan_twin(master.getName())
        if twin_name:
            twin = db.findMaster(twin_name)
            if twin:
                flops += 1
                extra = twin.getWidth() * twin.getHeight() / DBU / DBU - area
                scan_extra += extra
                area += extra
        areas[unit] = areas.get(unit, 0.0) + area
    ports = [bterm.getName() for bterm in block.getBTerms()]
    sram = db.findMaster(SRAM_MASTER)
    size = (sram.getWidth() / DBU, sram.getHeight() / DBU)
    return areas, flops, scan_extra, macros, ports, size


def derive_outline(areas, macro_size):
    width, height = macro_size
    total = sum(areas.values())
    fabric = sum(a for u, a in areas.items() if u in FABRIC_UNITS)
    gap_cells = sum(a for u, a in areas.items() if u in GAP_UNITS)
    spine = total - fabric - gap_cells

    # Area outside the macros that holds the cells, with the taps, at the target.
    free_area = total / (TARGET_UTILIZATION - TAP_SHARE)

    # The gaps and the south and north margins span both macro columns. They are
    # widened only if the registers that they hold need more than the minimum.
    band = 2 * width
    gap_from_cells = (gap_cells / TARGET_UTILIZATION / band - SOUTH_MARGIN - NORTH_MARGIN) / 4
    gap = max(MINIMUM_GAP, gap_from_cells)

    # Rows repeat at a whole number of top-edge pitches, so every gap keeps at
    # least the minimum after the top edges are snapped.
    row_pitch = snap(height + gap, TOP_EDGE_PITCH, mode="up")
    gap = row_pitch - height
    first_top = snap(DIE_MARGIN_Y + SOUTH_MARGIN + height, TOP_EDGE_PITCH, TOP_EDGE_OFFSET, mode="up")
    core_height = first_top + 4 * row_pitch + NORTH_MARGIN - DIE_MARGIN_Y
    core_height = snap(core_height, ROW_HEIGHT, mode="up")

    # The rest of the free area runs the full height in the spine and the fabric
    # column, split in proportion to the units that each holds. A spine raised to
    # its minimum for the through wires takes its extra width from the fabric column.
    rest = free_area - band * (core_height - 5 * height)
    spine_width = rest / core_height * spine / (spine + fabric)
    notes = []
    if spine_width < MINIMUM_SPINE:
        notes.append(f"spine {spine_width:.1f} um raised to {MINIMUM_SPINE} um for its through wires")
        spine_width = MINIMUM_SPINE
    fabric_width = rest / core_height - spine_width
    if fabric_width < MINIMUM_FABRIC:
        notes.append(f"fabric column {fabric_width:.1f} um raised to {MINIMUM_FABRIC} um for its pins, "
                     f"so utilization falls below {TARGET_UTILIZATION:.0%}")
        fabric_width = MINIMUM_FABRIC
    spine_width = snap(spine_width, SITE_WIDTH)
    fabric_width = snap(fabric_width, SITE_WIDTH)
    core_width = 2 * snap(width, SITE_WIDTH, mode="up") + spine_width + fabric_width

    return {
        "cell_area_um2": round(total, 1),
        "spine_cell_area_um2": round(spine, 1),
        "fabric_cell_area_um2": round(fabric, 1),
        "gap_cell_area_um2": round(gap_cells, 1),
        "free_area_target_um2": round(free_area, 1),
        "gap_um": round(gap, 2),
        "row_pitch_um": row_pitch,
        "first_top_um": first_top,
        "spine_um": spine_width,
        "fabric_um": fabric_width,
        "core_width_um": round(core_width, 3),
        "core_height_um": core_height,
        "notes": notes,
    }


def place_macros(outline, macro_size, core_x0, core_y0):
    width, height = macro_size
    column_x = {
        "west": core_x0,
        "east": core_x0 + snap(width, SITE_WIDTH, mode="up") + outline["spine_um"],
    }
    rows = {}
    for row in range(1, 6):
        top = outline["first_top_um"] + (row - 1) * outline["row_pitch_um"]
        rows[row] = round(top - height, 3)
    return column_x, rows


def pin_lines(ports, groups, edge, layer, positions):
    lines = []
    ordered = []
    for prefix in groups:
        members = [p for p in ports if p == prefix or p.startswith(prefix + "[")
                   or prefix.endswith("_") and p.startswith(prefix)]
        ordered += sorted(members, key=port_order)
    for port, (x, y) in zip(ordered, positions(len(ordered))):
        size = "{1.0 0.3}" if edge in ("west", "east") else "{0.3 1.0}"
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {size} -force_to_die_boundary")
    return ordered, lines


def port_order(port):
    match = re.match(r"(.*?)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_odb")
    parser.add_argument("out_dir")
    parser.add_argument("--unit-area", action="append", default=[],
                        help="UNIT=UM2, replaces a unit's synthesized area (what-if sizing)")
    args = parser.parse_args()

    areas, flops, scan_extra, macros, ports, macro_size = read_netlist(args.synth_odb)
    for item in args.unit_area:
        unit, value = item.split("=")
        areas[unit] = float(value)
    if len(macros) != 10:
        sys.exit(f"floorplan: expected 10 {SRAM_MASTER} instances, found {len(macros)}")

    outline = derive_outline(areas, macro_size)
    core_x0 = snap(WEST_MARGIN, SITE_WIDTH, mode="up")
    core_y0 = DIE_MARGIN_Y
    core_x1 = round(core_x0 + outline["core_width_um"], 3)
    die = (0.0, 0.0, round(core_x1 + EAST_MARGIN, 3),
           round(outline["core_height_um"] + 2 * DIE_MARGIN_Y, 3))
    core = (core_x0, core_y0, core_x1, round(die[3] - DIE_MARGIN_Y, 3))
    column_x, row_y = place_macros(outline, macro_size, core_x0, core_y0)
    width, height = macro_size

    # macros by instance path
    macro_lines = []
    placements = []
    for name in sorted(macros):
        match = STORE_PATH.search(name.replace("\\", ""))
        if not match:
            sys.exit(f"floorplan: macro {name} is not a sample or coefficient store")
        column, row = STORE_PLACES[(match.group(1), int(match.group(2)))]
        x, y = column_x[column], row_y[row]
        orient = ORIENTATIONS[column][row]
        macro_lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
        placements.append({"instance": name, "column": column, "row": row, "orientation": orient,
                           "x": x, "y": y})

    spine_x0 = column_x["west"] + width
    spine_x1 = column_x["east"]
    fabric_x0 = column_x["east"] + width

    # west pins through the gaps south and north of sample store 0 (row 3, west column)
    def west_positions_at(lower_row):
        def positions(count):
            center = (row_y[lower_row] + height + row_y[lower_row + 1]) / 2
            start = center - (count - 1) * WEST_PIN_PITCH / 2
            return [(0.0, start + i * WEST_PIN_PITCH) for i in range(count)]
        return positions

    # east pins in two blocks, each centered on its macro row
    def east_positions_at(row):
        def positions(count):
            center = row_y[row] + height / 2
            start = snap(center - (count - 1) * EAST_PIN_PITCH / 2, EAST_PIN_PITCH)
            return [(die[2], start + i * EAST_PIN_PITCH) for i in range(count)]
        return positions

    # south pins in the spine
    def south_positions(count):
        center = (spine_x0 + spine_x1) / 2
        start = center - (count - 1) * SOUTH_PIN_PITCH / 2
        return [(start + i * SOUTH_PIN_PITCH, 0.0) for i in range(count)]

    pin_script = []
    pin_sides = {}
    edges = [("west", groups, "met3", west_positions_at(row)) for groups, row in WEST_PIN_BLOCKS]
    edges += [("east", groups, "met3", east_positions_at(row)) for groups, row in EAST_PIN_BLOCKS]
    edges += [("south", SOUTH_PINS, "met2", south_positions)]
    for edge, groups, layer, positions in edges:
        placed, lines = pin_lines(ports, groups, edge, layer, positions)
        pin_script += lines
        for port in placed:
            pin_sides[port] = edge
    unplaced = sorted(set(ports) - set(pin_sides))
    if unplaced:
        sys.exit(f"floorplan: ports without an edge: {' '.join(unplaced)}")

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")
    (out / "floorplan.tcl").write_text("# written by flow/floorplan.py\n" + "\n".join(pin_script) + "\n")
    (out / "macros.tcl").write_text("# written by flow/floorplan.py\n" + "\n".join(macro_lines) + "\n")

    summary = dict(outline)
    summary.update({
        "unit_area_um2": {u: round(a, 1) for u, a in sorted(areas.items())},
        "flops": flops,
        "scan_extra_um2": round(scan_extra, 1),
        "target_utilization": TARGET_UTILIZATION,
        "die": die,
        "core": core,
        "west_margin_um": round(core[0] - die[0], 3),
        "east_margin_um": round(die[2] - core[2], 3),
        "spine": [spine_x0, core_y0, spine_x1, core[3]],
        "fabric_column": [fabric_x0, core_y0, core[2], core[3]],
        "macro_master": SRAM_MASTER,
        "macros": placements,
        "orientations": {column: sorted(set(rows.values())) for column, rows in ORIENTATIONS.items()},
        "pin_edges": {"west": WEST_PINS, "east": EAST_PINS, "south": SOUTH_PINS},
        "pin_sides": pin_sides,
    })
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"floorplan: cells {outline['cell_area_um2']:.0f} um2 with {flops} scan flops, "
          f"core {outline['core_width_um']:.1f} x {outline['core_height_um']:.1f} um, "
          f"spine {outline['spine_um']} um, fabric column {outline['fabric_um']} um, gaps {outline['gap_um']} um")
    for note in outline["notes"]:
        print(f"floorplan: {note}")


main()
