import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

import odb

FLOW_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW_DIR))
import cut_table  # noqa: E402

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DBU = 1000

# outline targets
TARGET_UTILIZATION = 0.45
# the region map and cut table are made this many times at most while channels are sized
SIZING_PASSES = 3
ROWS_PER_PASS = 2
# one row between core and die at the south and north, so the outer rails stay inside the die
DIE_MARGIN_Y = ROW_HEIGHT
# The margins are held to what their horizontal wiring needs. Each gap carries
# one or two stores' buses and every wire between the logic and the far end of
# its column, and at 32 um its tracks overflowed into routes across the macros.
SOUTH_MARGIN = 20.0
NORTH_MARGIN = 20.0
MINIMUM_GAP = 38.0
MINIMUM_SPINE = 150.0
MINIMUM_FABRIC = 120.0

# The routing margin between the core and the west die edge holds no rows. It
# carries the west stores' port-0 control wiring and the line ports.
WEST_MARGIN = 20.0

# In form A two sites between the row ends and the east die edge keep the
# cells' n-well, which reaches 0.19 um past the cell outline, inside the die.
# In form B the east margin is a routing margin like the west one, and carries
# the read address, select and clock of the east stores' port 1.
EAST_MARGIN = {"A": 2 * SITE_WIDTH, "B": 20.0}

# Taps: one 0.46 x 2.72 um cell every 28 um of row (tapcell -distance 14, alternate rows offset).
TAP_SHARE = (0.46 * 2.72) / (28.0 * 2.72)

# Macro top edges sit 0.6 um above a multiple of 6.9 um, the GCell size. The
# GCell row above a store then ends below the centre of its met4 pins (0.53 um
# down) and clear of its obstruction (0.62 um down). At 0.8 um the obstruction
# reached 0.18 um into that row, which took every vertical track out of it, and
# each pin on the edge overflowed by one.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.6

# pins
WEST_PIN_PITCH = 1.36
SOUTH_PIN_PITCH = 0.92
MET3_PITCH = 0.68
MET3_OFFSET = 0.34
# pins keep this far from the macro edges at a gap mouth
MOUTH_CLEARANCE = 2.0

# Where each unit is placed in form A. Units not named here sit in the spine.
FABRIC_UNITS = {"u_fabric_ingress", "u_fabric_egress"}
GAP_UNITS = {"u_read_capture", "u_line_ingress", "u_line_egress", "coefficient_port"}
COEFFICIENT_PORT = re.compile(r"^u_coefficient_store/g_store\[\d+\]\.u_port/")

# Stores by column and row (row 1 is the southmost). Rows alternate so that rows
# 1 and 2, and rows 3 and 4, read (dout1, north edge in R0) into a shared gap and
# row 5 reads into the north margin. West-column macros keep port 1 (east end in
# R0) toward the logic. In form A the east column is mirrored about the y axis so
# that its port 1 faces the spine too. In form B the east column is R0 in every
# row, so its port 0 faces the band and its port 1 the east margin, and each gap
# takes the read data of the store below it and the write data of the store
# above. With rows 2 and 4 in MX, sample stores 1 and 3 were written from the
# band south of them and read by lanes north of them, and both buses crossed
# the band's hottest rows and, in the global route, the stores themselves.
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
    "A": {"west": {1: "R0", 2: "MX", 3: "R0", 4: "MX", 5: "R0"},
          "east": {1: "MY", 2: "R180", 3: "MY", 4: "R180", 5: "MY"}},
    "B": {"west": {1: "R0", 2: "MX", 3: "R0", 4: "MX", 5: "R0"},
          "east": {1: "R0", 2: "R0", 3: "R0", 4: "R0", 5: "R0"}},
}
STORE_PATH = re.compile(
    r"u_(sample|coefficient)_store/g_(?:line|store)\\?\[(\d+)\\?\]\.u_sram[./]u_macro$"
)

# pin groups by edge, in order along the edge
WEST_PINS = ["s_line_", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "m_line_"]
# The clocks and resets enter at the gap south of sample store 0, the shortest
# way to the roots in the middle of the band. The line input takes the gap
# between rows 1 and 2 and the line output the gap between rows 4 and 5, the
# west channels with the most tracks left beside their store buses.
WEST_PIN_BLOCKS = [(["s_line_"], 1), (["core_clk", "axi_clk", "core_rst_n", "axi_rst_n"], 2), (["m_line_"], 4)]
EAST_PINS = ["s_fab_", "fab_clk", "fab_rst_n", "m_fab_"]
# Form A: the fabric input pins face the peer stores' middle row, where the
# three ingress FIFOs sit beside their stores' port 0. The output pins face
# row 5, where the egress gathers lanes 2 and 3 from the north half of the spine.
EAST_PIN_PITCH = 2.72
EAST_PIN_BLOCKS = [(["s_fab_", "fab_clk", "fab_rst_n"], 3), (["m_fab_"], 5)]
# Form B: the fabric pins enter at the east mouths of the east column's gaps
# and margins, and their wires run along those channels to the band. Inputs
# take the south half and outputs the north half, with the clock and reset
# between them. The channels take pins so that their band-side mouths keep about
# the same number of tracks to spare after their store buses (cut table).
EAST_CHANNELS_B = [0, 1, 2, 3, 4, 5]
# fab_clk and fab_rst_n enter at the gap between rows 2 and 3, on the line where
# the fab root stands midway between the domain's southern and northern sinks.
# Shared with the other pins by tracks alone, fab_clk entered two gaps further
# north or south, and its chain to the root grew by up to 0.5 mm.
EAST_CLOCK_PINS = {"fab_clk", "fab_rst_n"}
EAST_CLOCK_CHANNEL = 2
SOUTH_PINS = ["scan_clk", "test_mode", "scan_en", "scan_in", "scan_out", "s_axil_"]

# region map
# Nets above this fanout (clocks, resets, enables) are built as trees later and
# do not tie a cell to a channel.
GLOBAL_FANOUT = 64
FLOP_MASTER = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
FLOP_DATA_PINS = {"D", "DE", "Q", "Q_N"}
# A port net with more registers than this is not a port register's net (the
# fabric inputs fan out to every entry of the three FIFOs).
PORT_REGISTER_LIMIT = 2
# Cells that a segment takes beyond its bound registers fill it, with its taps,
# to this share of its rows, which leaves room for the repair that the tree adds
# (about 12% of the cell area) under the placement density.
SEGMENT_FILL = 0.52
# Held channel cells are spread along their segment to this local density. With
# each cell at the mean of its nets, a segment's cells piled up at its mouth
# end, beside the port-0 pins, where every wire of the channel passes, and the
# global route spilled over the stores there.
SEGMENT_DENSITY = 0.35
# share of a module's bound registers that takes the whole module to their segment
MODULE_SHARE = 0.6
# Soft blockages at the gap ends (pre_global_place.tcl), by column: the end beside
# the logic and the outer end. Their lengths are GAP_MOUTH_SPINE and
# GAP_MOUTH_FABRIC in flow/config.mk.


def snap(value, pitch, origin=0.0, mode="nearest"):
    steps = (value - origin) / pitch
    steps = {"nearest": round, "down": math.floor, "up": math.ceil}[mode](steps + 1e-9)
    return round(origin + steps * pitch, 3)


def unit_of(name):
    if COEFFICIENT_PORT.match(name.replace("\\", "")):
        return "coefficient_port"
    top = name.replace("\\", "").split("/")[0]
    return re.sub(r"^g_\w+\[\d+\]\.", "", top) if "/" in name else "top"


def module_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else "top"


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
    cells = {}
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
        cells[name] = {"area": area, "unit": unit, "flop": bool(FLOP_MASTER.match(master.getName()))}

    # signal nets with their cell pins, store pins and ports
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins.append((inst.getName(), iterm.getMTerm().getName()))
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if len(pins) + len(ports) < 2:
            continue
        nets[net.getName()] = {"pins": pins, "ports": ports}

    ports = [bterm.getName() for bterm in block.getBTerms()]
    sram = db.findMaster(SRAM_MASTER)
    size = (sram.getWidth() / DBU, sram.getHeight() / DBU)
    pin_places = {}
    for mterm in sram.getMTerms():
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            pin_places[mterm.getName()] = ((box.xMin() + box.xMax()) / 2 / DBU, (box.yMin() + box.yMax()) / 2 / DBU)
            break
    return areas, cells, nets, flops, scan_extra, macros, ports, size, pin_places


def derive_outline(areas, macro_size, form, minimum_gap, added):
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
    gap = max(minimum_gap, gap_from_cells)

    # Rows repeat at a whole number of top-edge pitches, so every gap keeps at
    # least the minimum after the top edges are snapped.
    row_pitch = snap(height + gap, TOP_EDGE_PITCH, mode="up")
    gap = row_pitch - height
    # channels that the cut table finds short of tracks get whole GCell rows more
    extra = [count * TOP_EDGE_PITCH for count in added]
    tops = [snap(DIE_MARGIN_Y + SOUTH_MARGIN + extra[0] + height, TOP_EDGE_PITCH, TOP_EDGE_OFFSET, mode="up")]
    for channel in range(1, 5):
        tops.append(round(tops[-1] + row_pitch + extra[channel], 3))
    north_margin = NORTH_MARGIN + extra[5]
    core_height = tops[-1] + north_margin - DIE_MARGIN_Y
    core_height = snap(core_height, ROW_HEIGHT, mode="up")

    # The rest of the free area runs the full height in the logic columns.
    rest = free_area - band * (core_height - 5 * height)
    notes = []
    if form == "A":
        # Spine and fabric column split it in proportion to the units that each
        # holds. A spine raised to its minimum for the through wires takes its
        # extra width from the fabric column.
        spine_width = rest / core_height * spine / (spine + fabric)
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
    else:
        spine_width = snap(rest / core_height, SITE_WIDTH)
        fabric_width = 0.0
    core_width = 2 * snap(width, SITE_WIDTH, mode="up") + spine_width + fabric_width

    return {
        "cell_area_um2": round(total, 1),
        "spine_cell_area_um2": round(spine, 1),
        "fabric_cell_area_um2": round(fabric, 1),
        "gap_cell_area_um2": round(gap_cells, 1),
        "free_area_target_um2": round(free_area, 1),
        "gap_um": round(gap, 2),
        "gaps_um": [round(tops[row] - tops[row - 1] - height, 2) for row in range(1, 5)],
        "south_margin_um": round(tops[0] - height - DIE_MARGIN_Y, 2),
        "north_margin_um": round(DIE_MARGIN_Y + core_height - tops[-1], 2),
        "channel_rows_added": list(added),
        "row_tops_um": tops,
        "spine_um": spine_width,
        "fabric_um": fabric_width,
        "core_width_um": round(core_width, 3),
        "core_height_um": core_height,
        "notes": notes,
    }


def die_box(outline, form):
    core_x1 = snap(WEST_MARGIN, SITE_WIDTH, mode="up") + outline["core_width_um"]
    return (0.0, 0.0, round(core_x1 + EAST_MARGIN[form], 3), round(outline["core_height_um"] + 2 * DIE_MARGIN_Y, 3))


def die_area_goal():
    limits = tomllib.loads((FLOW_DIR.parent / "signoff" / "vpe.limits.toml").read_text())
    goal = next((item["max"] for item in limits.get("goal", []) if item.get("figure") == "die_area_um2"), None)
    if goal is None:
        sys.exit("floorplan: no die_area_um2 goal in signoff/vpe.limits.toml")
    return goal


# Each channel is widened by the GCell rows that its worst cut lacks, or
# narrowed by the rows that it has to spare, at most two rows a pass, and in
# form B the east pins are shared again by what each band-side mouth has left.
# The outline is then derived again, so the band gives up the width that the
# channels take. Rows are added only while the die stays within its area goal
# and the band's starting density within the placement density.
def share_pins(spare, count):
    """Pins per channel that leave every band-side mouth about the same tracks to spare."""
    low, high = min(spare) - count, max(spare)
    for _ in range(60):
        level = (low + high) / 2
        if sum(max(0.0, value - level) for value in spare) > count:
            low = level
        else:
            high = level
    return [max(0.0, value - high) for value in spare]


def channel_sizes(table, layout, added, areas, macro_size, form, minimum_gap, die_goal):
    cuts = [row for row in table["cuts"] if row["kind"] == "channel"]
    pins = [0] * 6
    for port, key in layout.pin_channels.items():
        if isinstance(key, tuple) and key[0] == "east":
            pins[key[1]] += 1
    planned = pins
    if form == "B":
        inner = {int(row["region"].split("_")[1]): row for row in cuts
                 if row["region"].startswith("east_") and row["cut"] == "inner mouth"}
        spare = [inner[channel]["supply"] - inner[channel]["demand"] + pins[channel] for channel in range(6)]
        planned = share_pins(spare, sum(pins))

    short = [0] * 6
    for row in cuts:
        column, channel = row["region"].split("_")
        channel = int(channel)
        demand = row["demand"] + (planned[channel] - pins[channel] if column == "east" and form == "B" else 0)
        per_row = row["supply"] / row["span"] * TOP_EDGE_PITCH
        lack = demand - row["supply"]
        short[channel] = max(short[channel], math.ceil(lack / per_row) if lack > 0 else -math.floor(-lack / per_row))
    more = [max(0, count + min(ROWS_PER_PASS, max(-ROWS_PER_PASS, lack))) for count, lack in zip(added, short)]

    # rows come off the channels that lack least until the die and the band are within their limits
    logic = next(entry for entry in table["densities"] if entry["kind"] == "logic" and entry["region"] in
                 ("band", "spine"))
    while True:
        outline = derive_outline(areas, macro_size, form, minimum_gap, more)
        box = die_box(outline, form)
        band_area = outline["spine_um"] * outline["core_height_um"]
        start = (logic["cells_um2"] + TAP_SHARE * band_area) / band_area
        if box[2] * box[3] <= die_goal and start <= logic["limit"] or not any(more[c] > added[c] for c in range(6)):
            break
        channel = min((c for c in range(6) if more[c] > added[c]), key=lambda c: short[c])
        more[channel] -= 1
        short[channel] -= 1

    # The pins are shared again for the channel heights just chosen, each
    # mouth's tracks scaled with its height.
    weights = None
    if form == "B":
        heights = [outline["south_margin_um"], *outline["gaps_um"], outline["north_margin_um"]]
        spare = [inner[channel]["supply"] * heights[channel] / inner[channel]["span"]
                 - inner[channel]["demand"] + pins[channel] for channel in range(6)]
        weights = share_pins(spare, sum(pins))
    return more, weights


def place_macros(outline, macro_size, core_x0):
    width, height = macro_size
    column_x = {
        "west": core_x0,
        "east": core_x0 + snap(width, SITE_WIDTH, mode="up") + outline["spine_um"],
    }
    rows = {}
    for row in range(1, 6):
        rows[row] = round(outline["row_tops_um"][row - 1] - height, 3)
    return column_x, rows


def port_members(ports, prefix):
    return [p for p in ports if p == prefix or p.startswith(prefix + "[")
            or prefix.endswith("_") and p.startswith(prefix)]


def pin_lines(ports, groups, edge, layer, positions, clock_at=None):
    lines = []
    ordered = []
    for prefix in groups:
        ordered += sorted(port_members(ports, prefix), key=port_order)
    places = positions(len(ordered))
    if clock_at is not None:
        # the clock and its reset move to the place nearest the given height,
        # and the pins between keep their order
        clock = [port for port in ordered if port in EAST_CLOCK_PINS]
        rest = [port for port in ordered if port not in EAST_CLOCK_PINS]
        index = min(range(len(places) - len(clock) + 1), key=lambda i: abs(places[i][1] - clock_at))
        ordered = rest[:index] + clock + rest[index:]
    for port, (x, y) in zip(ordered, places):
        size = "{1.0 0.3}" if edge in ("west", "east") else "{0.3 1.0}"
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {size} -force_to_die_boundary")
    return ordered, lines, places


def port_order(port):
    match = re.match(r"(.*?)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def configured_form():
    form = os.environ.get("FLOORPLAN_FORM", "").strip()
    if not form:
        config = (FLOW_DIR / "config.mk").read_text()
        match = re.search(r"^export FLOORPLAN_FORM\s*\??=\s*(\S+)", config, re.M)
        if not match:
            sys.exit("floorplan: FLOORPLAN_FORM is set neither in the environment nor in flow/config.mk")
        form = match.group(1)
    if form not in ("A", "B"):
        sys.exit(f"floorplan: unknown FLOORPLAN_FORM {form}")
    return form


def config_number(name):
    config = (FLOW_DIR / "config.mk").read_text()
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", config, re.M)
    if not match:
        sys.exit(f"floorplan: {name} is not set in flow/config.mk")
    return float(match.group(1))


# the gap ends kept free of cells in global placement, as (west end, east end) of each column
def mouth_ends(form):
    logic_side = config_number("GAP_MOUTH_SPINE")
    port0_side = config_number("GAP_MOUTH_FABRIC")
    if form == "A":
        return {"west": (0.0, logic_side), "east": (logic_side, port0_side)}
    return {"west": (0.0, logic_side), "east": (port0_side, port0_side)}


def configured_gap():
    value = os.environ.get("FLOORPLAN_GAP", "").strip()
    if not value:
        config = (FLOW_DIR / "config.mk").read_text()
        match = re.search(r"^export FLOORPLAN_GAP\s*\??=\s*(\S+)", config, re.M)
        value = match.group(1) if match else str(MINIMUM_GAP)
    return float(value)


# store pins by the channel or logic region that they face
def pin_facing(local, size, orient):
    width, height = size
    x, y = local
    if orient in ("MX", "R180"):
        y = height - y
    if orient in ("MY", "R180"):
        x = width - x
    side = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
    return side, x, y


def channel_boxes(form, column_x, row_y, macro_size, core):
    width, height = macro_size
    edges = [core[1]]
    for row in range(1, 6):
        edges += [row_y[row], row_y[row] + height]
    edges.append(core[3])
    boxes = {}
    for column, x0 in column_x.items():
        for channel in range(6):
            y0, y1 = edges[2 * channel], edges[2 * channel + 1]
            boxes[(column, channel)] = (x0, y0, x0 + width, y1)
    return boxes


def region_map(form, cells, nets, macros, placements, pin_places, macro_size, pin_channels, logic_for_port,
               capacity):
    """Each cell goes to a channel segment or to a logic region."""
    width, height = macro_size
    place_of = {p["instance"]: p for p in placements}

    # what each store pin faces
    anchors = {}
    for name in macros:
        place = place_of[name]
        for pin, local in pin_places.items():
            side, x, y = pin_facing(local, macro_size, place["orientation"])
            column, row = place["column"], place["row"]
            if side == "south":
                anchor = (column, row - 1)
            elif side == "north":
                anchor = (column, row)
            elif (side == "east") == (column == "west") or form == "A" and column == "east" and side == "east":
                # The face toward a logic column: the spine or band, or in form A
                # the east column's port-0 face toward the fabric column.
                anchor = logic_for_port(column, side)
            else:
                # The outer face has no rows, so its registers take the nearer channel.
                anchor = (column, row - 1) if y < height / 2 else (column, row)
            anchors[(name, pin)] = anchor

    def net_anchors(net):
        found = set()
        for inst, pin in net["pins"]:
            if (inst, pin) in anchors:
                found.add(anchors[(inst, pin)])
        for port in net["ports"]:
            found.add(pin_channels[port])
        return found

    region = {}
    flop_pins = defaultdict(list)
    cell_nets = defaultdict(list)
    for net_name, net in nets.items():
        if len(net["pins"]) + len(net["ports"]) > GLOBAL_FANOUT:
            continue
        for inst, pin in net["pins"]:
            if inst in cells:
                cell_nets[inst].append(net_name)
                if cells[inst]["flop"] and pin in FLOP_DATA_PINS:
                    flop_pins[inst].append(net_name)

    # registers bound to store pins or ports that face one channel
    for inst, net_names in flop_pins.items():
        faced = set()
        for net_name in net_names:
            net = nets[net_name]
            flop_count = sum(1 for other, pin in net["pins"] if other in cells and cells[other]["flop"]
                             and pin in FLOP_DATA_PINS)
            found = net_anchors(net)
            if net["ports"] and flop_count > PORT_REGISTER_LIMIT:
                found -= {pin_channels[port] for port in net["ports"]}
            faced |= found
        channels = {a for a in faced if isinstance(a, tuple)}
        if len(faced) == 1 and channels:
            region[inst] = next(iter(channels))

    # cells whose nets end only in one channel segment
    changed = True
    while changed:
        changed = False
        for inst, net_names in cell_nets.items():
            if inst in region:
                continue
            home = set()
            for net_name in net_names:
                net = nets[net_name]
                home |= net_anchors(net)
                for other, _ in net["pins"]:
                    if other == inst or other not in cells:
                        continue
                    home.add(region.get(other, "logic"))
                if len(home) > 1:
                    break
            if len(home) == 1 and isinstance(next(iter(home)), tuple):
                region[inst] = next(iter(home))
                changed = True

    # A module whose bound registers lie mostly in one segment goes there whole
    # while the segment has room: the writers and coefficient ports beside
    # their store's port 0, the line ingress and egress beside their pins.
    # Their wires to the logic then replace the store buses at the mouth, and
    # the logic region keeps room for repair.
    fill = defaultdict(float)
    for inst, key in region.items():
        fill[key] += cells[inst]["area"]
    def mouth_gain(members, segment):
        # nets across the segment's edge before the move less those after it
        moving = set(members)
        touched = {net_name for inst in members for net_name in cell_nets[inst]}
        gain = 0
        for net_name in touched:
            net = nets[net_name]
            before = set(net_anchors(net))
            after = set(before)
            for other, _ in net["pins"]:
                if other in cells:
                    before.add(region.get(other, "logic"))
                    after.add(segment if other in moving else region.get(other, "logic"))
            gain += (segment in before and len(before) > 1) - (segment in after and len(after) > 1)
        return gain

    module_cells = defaultdict(list)
    for inst in cells:
        module_cells[module_of(inst)].append(inst)
    bound = defaultdict(lambda: defaultdict(float))
    for inst, key in region.items():
        bound[module_of(inst)][key] += cells[inst]["area"]
    # A store writer stays in the logic, because its paths from the line ingress
    # run on to the release and the coefficient ports across the die. With the
    # writer of sample store 0 in its gap, the worst placed path crossed the
    # die twice and slack fell from -0.25 to -1.61 ns.
    for module, by_segment in sorted(bound.items(), key=lambda item: -max(item[1].values())):
        segment = max(by_segment, key=by_segment.get)
        if module == "top" or "u_writer" in module or by_segment[segment] < MODULE_SHARE * sum(by_segment.values()):
            continue
        rest = [inst for inst in module_cells[module] if inst not in region]
        area = sum(cells[inst]["area"] for inst in rest)
        if fill[segment] + area <= capacity[segment] and mouth_gain(rest, segment) >= 0:
            for inst in rest:
                region[inst] = segment
            fill[segment] += area

    # A cell that ties more nets to one segment than it leads out of it joins
    # the segment while the segment stays under its fill limit, since each such
    # move takes at least one wire out of the channel's mouth.
    changed = True
    while changed:
        changed = False
        for inst, net_names in cell_nets.items():
            if inst in region:
                continue
            touching = defaultdict(int)
            places = []
            for net_name in net_names:
                net = nets[net_name]
                found = set(net_anchors(net))
                for other, _ in net["pins"]:
                    if other != inst and other in cells:
                        found.add(region.get(other, "logic"))
                places.append(found)
                for place in found:
                    if isinstance(place, tuple):
                        touching[place] += 1
            if not touching:
                continue
            segment = max(touching, key=touching.get)
            leaving = sum(1 for found in places if found - {segment})
            if touching[segment] - leaving >= 1 and fill[segment] + cells[inst]["area"] <= capacity[segment]:
                region[inst] = segment
                fill[segment] += cells[inst]["area"]
                changed = True

    # every other cell is in a logic region
    for inst, cell in cells.items():
        if inst not in region:
            region[inst] = logic_for_port(None, cell["unit"])
    return region, anchors


def spread_along(items, low, high):
    """Centres of spans (wanted x, length), in order, without overlap and nearest their wanted x."""
    clusters = []
    for wanted, length in items:
        # start, length, sum of wanted starts less offsets, members
        clusters.append([0.0, length, wanted, 1])
        while True:
            last = clusters[-1]
            last[0] = min(max(last[2] / last[3], low), high - last[1])
            if len(clusters) < 2 or clusters[-2][0] + clusters[-2][1] <= last[0]:
                break
            before = clusters.pop(-2)
            clusters[-1] = [0.0, before[1] + last[1], before[2] + last[2] - last[3] * before[1], before[3] + last[3]]
    result = []
    index = 0
    for start, _, _, count in clusters:
        offset = 0.0
        for _ in range(count):
            result.append(start + offset + items[index][1] / 2)
            offset += items[index][1]
            index += 1
    return result


def segment_name(key):
    return f"{key[0]}_{key[1]}" if isinstance(key, tuple) else key


def tcl_names(names):
    return "\n".join("  {" + name + "}" for name in sorted(names))


def lay_out(form, areas, netlist, minimum_gap, added, east_weights):
    cells, nets, flops, scan_extra, macros, ports, macro_size, pin_places = netlist
    outline = derive_outline(areas, macro_size, form, minimum_gap, added)
    core_x0 = snap(WEST_MARGIN, SITE_WIDTH, mode="up")
    core_y0 = DIE_MARGIN_Y
    core_x1 = round(core_x0 + outline["core_width_um"], 3)
    die = die_box(outline, form)
    core = (core_x0, core_y0, core_x1, round(die[3] - DIE_MARGIN_Y, 3))
    column_x, row_y = place_macros(outline, macro_size, core_x0)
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
        orient = ORIENTATIONS[form][column][row]
        macro_lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
        placements.append({"instance": name, "column": column, "row": row, "orientation": orient,
                           "x": x, "y": y})

    spine_x0 = column_x["west"] + width
    spine_x1 = column_x["east"]
    fabric_x0 = column_x["east"] + width
    boxes = channel_boxes(form, column_x, row_y, macro_size, core)

    # west pins through the gaps south and north of sample store 0 (row 3, west column)
    def west_positions_at(lower_row):
        def positions(count):
            center = (row_y[lower_row] + height + row_y[lower_row + 1]) / 2
            start = center - (count - 1) * WEST_PIN_PITCH / 2
            return [(0.0, start + i * WEST_PIN_PITCH) for i in range(count)]
        return positions

    # form A: east pins in two blocks, each centered on its macro row
    def east_positions_at(row):
        def positions(count):
            center = row_y[row] + height / 2
            start = snap(center - (count - 1) * EAST_PIN_PITCH / 2, EAST_PIN_PITCH)
            return [(die[2], start + i * EAST_PIN_PITCH) for i in range(count)]
        return positions

    # form B: east pins spread over the east mouths of the channels, on met3 tracks
    def east_mouth_positions(count):
        spans = []
        for channel in EAST_CHANNELS_B:
            _, y0, _, y1 = boxes[("east", channel)]
            # within the channel's rows, which the floorplan check takes as its mouth
            y0 = max(y0 + MOUTH_CLEARANCE, snap(y0 - 1e-6, ROW_HEIGHT, core[1], mode="up"))
            y1 = min(y1 - MOUTH_CLEARANCE, snap(y1 + 1e-6, ROW_HEIGHT, core[1], mode="down"))
            first = snap(y0, MET3_PITCH, MET3_OFFSET, mode="up")
            last = snap(y1, MET3_PITCH, MET3_OFFSET, mode="down")
            spans.append((first, last, int(round((last - first) / MET3_PITCH)) + 1))
        capacity = sum(tracks for _, _, tracks in spans)
        if count > capacity:
            sys.exit(f"floorplan: {count} east pins, the east mouths hold {capacity} at one met3 track")
        # pins shared among the channels in proportion to their weights, evenly spaced in each
        weights = east_weights or [tracks for _, _, tracks in spans]
        shares = [min(tracks, int(count * weight / sum(weights))) for (_, _, tracks), weight in zip(spans, weights)]
        while sum(shares) < count:
            index = max((i for i in range(len(spans)) if shares[i] < spans[i][2]),
                        key=lambda i: count * weights[i] / sum(weights) - shares[i])
            shares[index] += 1
        places = []
        for (first, last, tracks), share in zip(spans, shares):
            if share == 0:
                continue
            step = max(1, (tracks - 1) // max(1, share - 1)) if share > 1 else 0
            offset = (tracks - 1 - step * (share - 1)) // 2
            places += [(die[2], round(first + (offset + i * step) * MET3_PITCH, 3)) for i in range(share)]
        return places

    # south pins in the spine or band
    def south_positions(count):
        center = (spine_x0 + spine_x1) / 2
        start = center - (count - 1) * SOUTH_PIN_PITCH / 2
        return [(start + i * SOUTH_PIN_PITCH, 0.0) for i in range(count)]

    pin_script = []
    pin_sides = {}
    pin_xy = {}
    edges = [("west", groups, "met3", west_positions_at(row)) for groups, row in WEST_PIN_BLOCKS]
    if form == "A":
        edges += [("east", groups, "met3", east_positions_at(row)) for groups, row in EAST_PIN_BLOCKS]
    else:
        edges += [("east", EAST_PINS, "met3", east_mouth_positions)]
    edges += [("south", SOUTH_PINS, "met2", south_positions)]
    clock_box = boxes[("east", EAST_CLOCK_CHANNEL)]
    for edge, groups, layer, positions in edges:
        clock_at = (clock_box[1] + clock_box[3]) / 2 if form == "B" and edge == "east" else None
        placed, lines, places = pin_lines(ports, groups, edge, layer, positions, clock_at)
        pin_script += lines
        for port, place in zip(placed, places):
            pin_sides[port] = edge
            pin_xy[port] = place
    unplaced = sorted(set(ports) - set(pin_sides))
    if unplaced:
        sys.exit(f"floorplan: ports without an edge: {' '.join(unplaced)}")

    # logic regions
    logic_boxes = {"band" if form == "B" else "spine": (spine_x0, core[1], spine_x1, core[3])}
    if form == "A":
        logic_boxes["fabric"] = (fabric_x0, core[1], core[2], core[3])

    def logic_for_port(column, side_or_unit):
        if form == "B":
            return "band"
        if side_or_unit in FABRIC_UNITS or column == "east" and side_or_unit == "east":
            return "fabric"
        return "spine"

    # the channel or logic region that each port faces
    pin_channels = {}
    for port, (x, y) in pin_xy.items():
        edge = pin_sides[port]
        if edge == "south":
            pin_channels[port] = logic_for_port(None, "south")
        elif form == "A" and edge == "east":
            pin_channels[port] = "fabric"
        else:
            column = "west" if edge == "west" else "east"
            pin_channels[port] = min((key for key in boxes if key[0] == column),
                                     key=lambda key: abs((boxes[key][1] + boxes[key][3]) / 2 - y))

    # Region edges inside a channel sit on the nearest site, so neighbouring
    # regions meet, and rows lie wholly inside a region.
    def row_box(box):
        x0, y0, x1, y1 = box
        y0 = snap(y0 - 1e-6, ROW_HEIGHT, core[1], mode="up")
        y1 = snap(y1 + 1e-6, ROW_HEIGHT, core[1], mode="down")
        return (snap(x0, SITE_WIDTH, core[0]), y0, snap(x1, SITE_WIDTH, core[0]), y1)

    def segment_box(key):
        west_end, east_end = mouth_ends(form)[key[0]]
        x0, y0, x1, y1 = boxes[key]
        return row_box((x0 + west_end, y0, x1 - east_end, y1))

    capacity = {}
    for key in boxes:
        x0, y0, x1, y1 = segment_box(key)
        capacity[key] = (x1 - x0) * (y1 - y0) * (SEGMENT_FILL - TAP_SHARE)
    region, anchors = region_map(form, cells, nets, macros, placements, pin_places, macro_size,
                                 pin_channels, logic_for_port, capacity)

    # region boxes on whole rows and sites
    members = defaultdict(list)
    for inst, key in region.items():
        members[segment_name(key)].append(inst)
    regions = []
    for key, box in sorted(boxes.items()):
        name = segment_name(key)
        west_end, east_end = mouth_ends(form)[key[0]]
        x0, y0, x1, y1 = box
        regions.append({"name": name, "kind": "channel", "column": key[0], "channel": key[1],
                        "box": segment_box(key),
                        "cells": len(members.get(name, []))})
        for side, (a, b) in (("w", (x0, x0 + west_end)), ("e", (x1 - east_end, x1))):
            if b > a:
                regions.append({"name": f"{name}_{side}", "kind": "mouth", "column": key[0], "channel": key[1],
                                "box": row_box((a, y0, b, y1)), "cells": 0})
    for name, box in logic_boxes.items():
        regions.append({"name": name, "kind": "logic", "box": row_box(box), "cells": len(members.get(name, []))})

    top_level = next(iter(logic_boxes))

    summary = dict(outline)
    summary.update({
        "form": form,
        "unit_area_um2": {u: round(a, 1) for u, a in sorted(areas.items())},
        "flops": flops,
        "scan_extra_um2": round(scan_extra, 1),
        "target_utilization": TARGET_UTILIZATION,
        "die": die,
        "core": core,
        "die_area_um2": round((die[2] - die[0]) * (die[3] - die[1]), 1),
        "west_margin_um": round(core[0] - die[0], 3),
        "east_margin_um": round(die[2] - core[2], 3),
        "spine": [spine_x0, core_y0, spine_x1, core[3]],
        "fabric_column": [fabric_x0, core_y0, core[2], core[3]] if form == "A" else None,
        "macro_master": SRAM_MASTER,
        "macro_size": macro_size,
        "macros": placements,
        "orientations": {column: sorted(set(rows.values())) for column, rows in ORIENTATIONS[form].items()},
        "pin_edges": {"west": WEST_PINS, "east": EAST_PINS, "south": SOUTH_PINS},
        "pin_sides": pin_sides,
        "pin_channels": {port: segment_name(key) for port, key in pin_channels.items()},
        "regions": regions,
        "top_level_region": top_level,
    })
    floorplan = cut_table.Floorplan(summary)
    position, fixed = cut_table.estimate_positions(summary, floorplan, cells, nets, region, anchors, pin_xy,
                                                   pin_places)
    return SimpleNamespace(outline=outline, die=die, core=core, macro_lines=macro_lines,
                           pin_script=pin_script, pin_xy=pin_xy, pin_channels=pin_channels,
                           region=region, anchors=anchors, members=members, regions=regions,
                           summary=summary, top_level=top_level, position=position, fixed=fixed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_odb")
    parser.add_argument("out_dir")
    parser.add_argument("--unit-area", action="append", default=[],
                        help="UNIT=UM2, replaces a unit's synthesized area (what-if sizing)")
    parser.add_argument("--cut-table-advisory", action="store_true",
                        help="write the cut table but do not stop on a cut or region over its supply")
    args = parser.parse_args()
    form = configured_form()
    minimum_gap = configured_gap()

    areas, cells, nets, flops, scan_extra, macros, ports, macro_size, pin_places = read_netlist(args.synth_odb)
    for item in args.unit_area:
        unit, value = item.split("=")
        areas[unit] = float(value)
    if len(macros) != 10:
        sys.exit(f"floorplan: expected 10 {SRAM_MASTER} instances, found {len(macros)}")

    netlist = (cells, nets, flops, scan_extra, macros, ports, macro_size, pin_places)
    die_goal = die_area_goal()
    added = [0] * 6
    east_weights = None
    for sizing_pass in range(SIZING_PASSES):
        layout = lay_out(form, areas, netlist, minimum_gap, added, east_weights)
        table = cut_table.evaluate(layout.summary, cells, nets, layout.region, layout.anchors, layout.pin_xy,
                                   pin_places, (layout.position, layout.fixed))
        print(f"floorplan: sizing pass {sizing_pass + 1}, channel rows added {added}, "
              f"{len(table['failures'])} cuts or regions over")
        more, weights = channel_sizes(table, layout, added, areas, macro_size, form, minimum_gap, die_goal)
        if more == added and sizing_pass > 0:
            break
        added, east_weights = more, weights
    outline, die, core = layout.outline, layout.die, layout.core
    summary, regions, members, region = layout.summary, layout.regions, layout.members, layout.region
    position, fixed, top_level = layout.position, layout.fixed, layout.top_level

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")
    (out / "floorplan.tcl").write_text("# written by flow/floorplan.py\n" + "\n".join(layout.pin_script) + "\n")
    (out / "macros.tcl").write_text("# written by flow/floorplan.py\n" + "\n".join(layout.macro_lines) + "\n")

    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"floorplan: form {form}, cells {outline['cell_area_um2']:.0f} um2 with {flops} scan flops, "
          f"core {outline['core_width_um']:.1f} x {outline['core_height_um']:.1f} um, "
          f"die {die[2]:.2f} x {die[3]:.2f} um, "
          + (f"spine {outline['spine_um']} um, fabric column {outline['fabric_um']} um, "
             if form == "A" else f"band {outline['spine_um']} um, ")
          + f"gaps {' '.join(str(gap) for gap in outline['gaps_um'])} um, "
          + f"margins {outline['south_margin_um']} and {outline['north_margin_um']} um")
    for note in outline["notes"]:
        print(f"floorplan: {note}")
    for item in regions:
        print(f"floorplan: region {item['name']:8s} {item['cells']:6d} cells")

    # Global placement with many small groups diverged (GPL-0307), so the cells
    # of a channel segment are held at a place in their segment while the logic
    # is placed, and join their group afterwards. A register bound to store
    # pins starts beside them, other cells where their nets pull them, spread
    # over the segment's rows.
    store_x = defaultdict(list)
    for net in nets.values():
        if len(net["pins"]) > GLOBAL_FANOUT:
            continue
        held = [fixed[pin][0] for pin in net["pins"] if pin in fixed]
        if held:
            for inst, pin in net["pins"]:
                if inst in cells and cells[inst]["flop"] and pin in FLOP_DATA_PINS:
                    store_x[inst] += held
    places = {}
    for item in regions:
        if item["kind"] != "channel":
            continue
        x0, y0, x1, y1 = item["box"]
        rows = max(1, int(round((y1 - y0) / ROW_HEIGHT)))
        wanted = {inst: sum(store_x[inst]) / len(store_x[inst]) if store_x[inst] else position[inst][0]
                  for inst in members.get(item["name"], [])}
        names = sorted(wanted, key=lambda inst: (wanted[inst], inst))
        area = sum(cells[inst]["area"] for inst in names)
        depth = rows * ROW_HEIGHT * max(SEGMENT_DENSITY, 1.1 * area / ((x1 - x0) * rows * ROW_HEIGHT))
        spread = spread_along([(wanted[inst], cells[inst]["area"] / depth) for inst in names], x0, x1 - 10.0)
        for index, (inst, x) in enumerate(zip(names, spread)):
            y = y0 + (index % rows) * ROW_HEIGHT
            places[inst] = (snap(x, SITE_WIDTH, core[0], mode="down"), round(y, 3))

    # The first logic region is the placer's top level, which is where the
    # placer and the resizer put every new cell, so it gets no region of its own.
    lines = ["# written by flow/floorplan.py", f"set region_top_level {top_level}", "set region_map {}"]
    for item in regions:
        name = item["name"]
        x0, y0, x1, y1 = (round(value * DBU) for value in item["box"])
        lines.append(f"dict set region_map {name} box {{{x0} {y0} {x1} {y1}}}")
        lines.append(f"dict set region_map {name} kind {item['kind']}")
        if name == top_level:
            lines.append(f"dict set region_map {name} cells {{}}")
        elif item["kind"] == "channel":
            entries = "\n".join(f"  {{{{{inst}}} {round(places[inst][0] * DBU)} {round(places[inst][1] * DBU)}}}"
                                 for inst in sorted(members.get(name, [])))
            lines.append(f"dict set region_map {name} cells {{\n{entries}\n}}")
        else:
            lines.append(f"dict set region_map {name} cells {{\n{tcl_names(members.get(name, []))}\n}}")
    (out / "region_map.tcl").write_text("\n".join(lines) + "\n")

    # cut table
    status = cut_table.write(table, out)
    if status and args.cut_table_advisory:
        print(f"floorplan: {status} (advisory)")
    elif status:
        sys.exit(status)


main()
