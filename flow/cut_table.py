import json
import math
import re
from collections import defaultdict, deque
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent

# tracks
# sky130hd routing pitches in um, with the direction each layer routes in.
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
# Share of each layer's tracks that the global router offers: 80% after its
# layer adjustment, and on met1 over rows of cells also less the rails. The
# cells' pin access takes a further share that grows with the density of cells
# in the region. Margins without rows keep the router's 80% of every layer.
# The shares are those of the trial route's GCell capacities in a 38.86 um gap
# (met1 69 to 75 and met3 44 to 45 tracks free at the mouths, where the earlier
# full-track model offered 78 and 57, so a cut that the router overflowed
# fitted in the table).
ROUTER_SHARE = 0.8
RAIL_SHARE = {"met1": 0.64, "met2": ROUTER_SHARE, "met3": ROUTER_SHARE, "met4": ROUTER_SHARE}
PIN_ACCESS = {"met1": 0.5, "met2": 0.4, "met3": 0.0, "met4": 0.0}
RESERVE = 0.20
# Each met4 strap with its via stacks blocks the met4 tracks under it and one
# more, and one met2 track where the stacks land on the rails.
STRAP_MET2_TRACKS = 1

# densities
# Repair and the tree added this much cell area in the last full run (route_2).
# It is shared among the regions in proportion to the cells that they hold.
REPAIR_AREA = 52600.0
TAP_SHARE = (0.46 * 2.72) / (28.0 * 2.72)

GLOBAL_FANOUT = 64
RELAX_PASSES = 40


def config_value(name):
    config = (FLOW_DIR / "config.mk").read_text()
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", config, re.M)
    if not match:
        raise SystemExit(f"cut_table: {name} is not set in flow/config.mk")
    return float(match.group(1))


def grid_straps():
    """met4 tracks that the core grid takes from a logic column and from a margin."""
    text = (FLOW_DIR / "pdn.tcl").read_text()
    width = re.search(r"^set met4_width\s+([\d.]+)", text, re.M)
    pitch = re.search(r"^set met4_pitch\s+([\d.]+)", text, re.M)
    if width and pitch and "-pitch $met4_pitch" in text:
        # straps of both nets every pitch, each over its own tracks and one more
        per_strap = math.ceil(float(width.group(1)) / PITCH["met4"]) + 1
        return {"model": f"met4 straps {width.group(1)} um wide every {float(pitch.group(1)) / 2} um",
                "pitch": float(pitch.group(1)), "met4_per_strap": per_strap, "met2_per_strap": STRAP_MET2_TRACKS}
    if width and "-number_of_straps 1" in text and "foreach column $pairs" in text:
        # one pair in each column that holds rows, four met4 tracks and two met2 tracks a strap
        return {"model": "one met4 pair per logic column", "pitch": None, "met4_per_column": 4,
                "met2_per_column": 4}
    raise SystemExit("cut_table: the met4 straps of the core grid are not recognized in flow/pdn.tcl")


def macro_pin_xy(place, local, size):
    width, height = size
    x, y = local
    if place["orientation"] in ("MX", "R180"):
        y = height - y
    if place["orientation"] in ("MY", "R180"):
        x = width - x
    return place["x"] + x, place["y"] + y


class Floorplan:
    def __init__(self, plan):
        self.form = plan["form"]
        self.regions = {r["name"]: r for r in plan["regions"]}
        self.macro_width, self.macro_height = plan["macro_size"]
        self.core = plan["core"]
        self.die = plan["die"]
        self.column_x = {}
        for macro in plan["macros"]:
            self.column_x[macro["column"]] = macro["x"]
        self.rows = sorted({m["y"] for m in plan["macros"]})
        self.midlines = [y + self.macro_height / 2 for y in self.rows]
        self.logic = [name for name, r in self.regions.items() if r["kind"] == "logic"]
        self.top_level = plan["top_level_region"]
        inner = "band" if self.form == "B" else "spine"
        # the logic or margin on each side of a column
        self.inner = {"west": inner, "east": inner}
        self.outer = {"west": "west_margin", "east": "east_margin" if self.form == "B" else "fabric"}
        # x of each column's inner and outer end
        self.ends = {
            "west": {"inner": self.column_x["west"] + self.macro_width, "outer": self.column_x["west"]},
            "east": {"inner": self.column_x["east"], "outer": self.column_x["east"] + self.macro_width},
        }

    def channel_box(self, column, channel):
        return self.regions[f"{column}_{channel}"]["box"]

    def channel_y(self, column, channel):
        box = self.channel_box(column, channel)
        return (box[1] + box[3]) / 2


def estimate_positions(plan, floorplan, cells, nets, region, anchors, pin_xy, pin_places):
    """Cells start at their region's center and move to the mean of their nets."""
    place_of = {m["instance"]: m for m in plan["macros"]}
    size = (floorplan.macro_width, floorplan.macro_height)
    fixed = {}
    for net in nets.values():
        for inst, pin in net["pins"]:
            if inst in place_of and (inst, pin) not in fixed:
                fixed[(inst, pin)] = macro_pin_xy(place_of[inst], pin_places[pin], size)
    position = {}
    boxes = {}
    for inst, key in region.items():
        name = f"{key[0]}_{key[1]}" if isinstance(key, tuple) else key
        box = floorplan.regions[name]["box"]
        boxes[inst] = box
        position[inst] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    cell_nets = defaultdict(list)
    local_nets = [n for n in nets.values() if len(n["pins"]) + len(n["ports"]) <= GLOBAL_FANOUT]
    for index, net in enumerate(local_nets):
        for inst, _ in net["pins"]:
            if inst in position:
                cell_nets[inst].append(index)

    def pin_points(net):
        points = [fixed[(inst, pin)] if (inst, pin) in fixed else position[inst]
                  for inst, pin in net["pins"] if (inst, pin) in fixed or inst in position]
        points += [pin_xy[port] for port in net["ports"] if port in pin_xy]
        return points

    # Cells move to the mean of their nets' other pins, between the store pins,
    # ports and bound registers that hold them. Without spreading this is the
    # place that wire length alone gives each cell, so a cut counts the nets
    # that its fixed ends make cross it.
    for _ in range(RELAX_PASSES):
        centers = []
        for net in local_nets:
            points = pin_points(net)
            centers.append((sum(p[0] for p in points), sum(p[1] for p in points), len(points)))
        moved = {}
        for inst, indices in cell_nets.items():
            sx = sy = weight = 0.0
            own = position[inst]
            for index in indices:
                cx, cy, count = centers[index]
                if count < 2:
                    continue
                # mean of the other pins, weighted down for large nets
                w = 1.0 / (count - 1)
                sx += w * (cx - own[0]) / (count - 1)
                sy += w * (cy - own[1]) / (count - 1)
                weight += w
            if weight == 0:
                continue
            box = boxes[inst]
            moved[inst] = (min(max(sx / weight, box[0]), box[2]), min(max(sy / weight, box[1]), box[3]))
        position.update(moved)
    return position, fixed


def net_points(net, floorplan, region, anchors, position, fixed, pin_xy, pin_channels, macros):
    """Where a net's pins lie: in a channel (x), in a logic region (y) or on an outer face (y)."""
    channel_x = defaultdict(list)
    logic_y = defaultdict(list)
    outer_y = defaultdict(list)
    for inst, pin in net["pins"]:
        if (inst, pin) in fixed:
            x, y = fixed[(inst, pin)]
            anchor = anchors[(inst, pin)]
            column = next(c for c, x0 in floorplan.column_x.items() if x0 - 1 <= x <= x0 + floorplan.macro_width + 1)
            on_face = abs(x - floorplan.ends[column]["outer"]) < 1.0
            if isinstance(anchor, tuple) and not on_face:
                channel_x[anchor].append(x)
            elif isinstance(anchor, tuple):
                outer_y[column].append(y)
            else:
                logic_y[anchor].append(y)
        elif inst in region:
            key = region[inst]
            if isinstance(key, tuple):
                channel_x[key].append(position[inst][0])
            else:
                logic_y[key].append(position[inst][1])
    for port in net["ports"]:
        key = pin_channels.get(port)
        x, y = pin_xy[port]
        if isinstance(key, tuple):
            channel_x[key].append(floorplan.ends[key[0]]["outer"] if key[0] == "east" else floorplan.ends[key[0]]["outer"])
        elif key is not None:
            logic_y[key].append(y)
    return channel_x, logic_y, outer_y


def route_net(floorplan, channel_x, logic_y, outer_y):
    """Intervals of x in each channel, and of y in each logic region and margin."""
    spans = defaultdict(list)
    entries = defaultdict(list)

    # the outer side of a column is its margin, or in form A the fabric column
    outer_points = {}
    for column, side in floorplan.outer.items():
        ys = list(outer_y.get(column, [])) + list(logic_y.get(side, []))
        if ys:
            outer_points[column] = ys
    inner_names = set(floorplan.inner.values())
    inner_pieces = any(name in inner_names for name in logic_y)

    # pins in a channel join the side whose end is nearer
    groups = {}
    for key, xs in channel_x.items():
        column = key[0]
        inner_x = floorplan.ends[column]["inner"]
        outer_x = floorplan.ends[column]["outer"]
        outer_group = [x for x in xs if column in outer_points and abs(x - outer_x) < abs(x - inner_x)]
        inner_group = [x for x in xs if not (column in outer_points and abs(x - outer_x) < abs(x - inner_x))]
        groups[key] = (inner_group, outer_group)
        if inner_group:
            inner_pieces = True

    alone = len(channel_x) == 1 and not logic_y and not outer_y
    for key, (inner_group, outer_group) in groups.items():
        column, channel = key
        inner_x = floorplan.ends[column]["inner"]
        outer_x = floorplan.ends[column]["outer"]
        xs = inner_group + outer_group
        if alone:
            spans[("channel", key)].append((min(xs), max(xs)))
            continue
        y = floorplan.channel_y(column, channel)
        if inner_group:
            far = max(inner_group, key=lambda x: abs(x - inner_x))
            spans[("channel", key)].append(tuple(sorted((inner_x, far))))
            entries[floorplan.inner[column]].append(y)
        if outer_group:
            far = max(outer_group, key=lambda x: abs(x - outer_x))
            spans[("channel", key)].append(tuple(sorted((outer_x, far))))
            entries[("outer", column)].append(y)

    # an outer side joins the rest of the net through one channel
    for column, ys in outer_points.items():
        others = inner_pieces or any(c != column for c in outer_points)
        if not others:
            continue
        both = [key for key, (inner_group, outer_group) in groups.items()
                if key[0] == column and inner_group and outer_group]
        if both:
            key = both[0]
        else:
            target = sum(ys) / len(ys)
            key = (column, min(range(6), key=lambda c: abs(floorplan.channel_y(column, c) - target)))
            y = floorplan.channel_y(*key)
            entries[floorplan.inner[column]].append(y)
            entries[("outer", column)].append(y)
        spans[("channel", key)].append(tuple(sorted((floorplan.ends[column]["inner"],
                                                     floorplan.ends[column]["outer"]))))

    # runs along the logic regions and margins
    for name in floorplan.logic:
        ys = list(logic_y.get(name, [])) + entries.get(name, [])
        for column, side in floorplan.outer.items():
            if side == name:
                ys += entries.get(("outer", column), [])
        if len(ys) > 1:
            spans[("logic", name)].append((min(ys), max(ys)))
    for column, side in floorplan.outer.items():
        if side in floorplan.logic:
            continue
        ys = list(outer_y.get(column, [])) + entries.get(("outer", column), [])
        if len(ys) > 1:
            spans[("margin", side)].append((min(ys), max(ys)))
    return spans


def max_flow(count, heads, targets, capacity, source, sink):
    """Dinic's algorithm on arcs stored in pairs (arc, reverse arc)."""
    flow = 0
    while True:
        level = [-1] * count
        level[source] = 0
        queue = deque([source])
        while queue:
            node = queue.popleft()
            for arc in heads[node]:
                other = targets[arc]
                if capacity[arc] > 0 and level[other] < 0:
                    level[other] = level[node] + 1
                    queue.append(other)
        if level[sink] < 0:
            return flow
        cursor = [0] * count
        while True:
            stack = [source]
            path = []
            while stack and stack[-1] != sink:
                node = stack[-1]
                while cursor[node] < len(heads[node]):
                    arc = heads[node][cursor[node]]
                    other = targets[arc]
                    if capacity[arc] > 0 and level[other] == level[node] + 1:
                        stack.append(other)
                        path.append(arc)
                        break
                    cursor[node] += 1
                else:
                    stack.pop()
                    level[node] = -1
                    if path:
                        path.pop()
                        cursor[stack[-1]] += 1
            if not stack:
                break
            pushed = min(capacity[arc] for arc in path)
            for arc in path:
                capacity[arc] -= pushed
                capacity[arc ^ 1] += pushed
            flow += pushed


def crossing_at(y_cut, logic, nets, region, fixed, position, pin_xy, floorplan):
    """Nets that cross y_cut in a logic region however its cells are placed.

    The cells of the region are free, every other pin is held at its place.
    A net with held pins on both sides must cross, and the fewest further nets
    that separate the two sides through the free cells is a maximum flow."""
    index = {"source": 0, "sink": 1}
    heads = [[], []]
    targets = []
    capacity = []
    unbounded = 1 << 30

    def node(key):
        if key not in index:
            index[key] = len(heads)
            heads.append([])
        return index[key]

    def arc(a, b, amount):
        heads[a].append(len(targets))
        targets.append(b)
        capacity.append(amount)
        heads[b].append(len(targets))
        targets.append(a)
        capacity.append(0)

    forced = 0
    global_nets = 0
    for net_name, net in nets.items():
        below = above = False
        free = set()
        elsewhere = False
        for inst, pin in net["pins"]:
            if (inst, pin) in fixed:
                y = fixed[(inst, pin)][1]
            elif inst in region:
                if region[inst] == logic:
                    free.add(inst)
                    continue
                # A net with cells in another logic region runs there, and one
                # without logic cells runs in the top level.
                elsewhere |= not isinstance(region[inst], tuple)
                y = position[inst][1]
            else:
                continue
            below |= y < y_cut
            above |= y >= y_cut
        if not free and (elsewhere or logic != floorplan.top_level):
            continue
        for port in net["ports"]:
            below |= pin_xy[port][1] < y_cut
            above |= pin_xy[port][1] >= y_cut
        if len(net["pins"]) + len(net["ports"]) > GLOBAL_FANOUT:
            # built as a tree later, it crosses once wherever its pins lie on both sides
            ys = [position[inst][1] for inst, _ in net["pins"] if inst in position]
            if (below or any(y < y_cut for y in ys)) and (above or any(y >= y_cut for y in ys)):
                global_nets += 1
            continue
        if below and above:
            forced += 1
            continue
        if not free or len(free) + below + above < 2:
            continue
        entry = node((net_name, 0))
        exit_ = node((net_name, 1))
        arc(entry, exit_, 1)
        for inst in free:
            cell = node(inst)
            arc(cell, entry, unbounded)
            arc(exit_, cell, unbounded)
        if below:
            arc(0, entry, unbounded)
        if above:
            arc(exit_, 1, unbounded)
    return forced + global_nets + max_flow(len(heads), heads, targets, capacity, 0, 1)


# what a net carries, for the listing of a cut over its supply
def net_kinds(nets, cells, macros):
    read_pins = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst in macros and pin.startswith("dout1"):
                read_pins[name] = inst
    captured = {}
    for name, store in read_pins.items():
        for inst, pin in nets[name]["pins"]:
            if inst in cells and cells[inst]["flop"]:
                captured[inst] = store
    store_name = re.compile(r"u_(sample|coefficient)_store/g_(?:line|store)\\?\[(\d+)")

    def short(inst):
        match = store_name.search(inst)
        return f"{match.group(1)} store {match.group(2)}"

    capture_modules = {inst.rsplit("/", 1)[0]: store for inst, store in captured.items()
                       if "u_capture" in inst}
    kinds = {}
    for name, net in nets.items():
        if len(net["pins"]) + len(net["ports"]) > GLOBAL_FANOUT:
            kinds[name] = "clock, reset, scan or enable"
            continue
        found = set()
        for inst, pin in net["pins"]:
            if inst in macros:
                if pin.startswith("dout1"):
                    found.add(f"read data, {short(inst)}")
                elif pin.startswith(("addr1", "csb1", "clk1")):
                    found.add("read control")
                else:
                    found.add(f"port 0, {short(inst)}")
            elif inst in captured and pin in ("Q", "Q_N"):
                found.add(f"read data, {short(captured[inst])}")
            elif inst not in captured and inst.rsplit("/", 1)[0] in capture_modules:
                # the word select beside a coefficient store's capture flops
                found.add(f"read data, {short(capture_modules[inst.rsplit('/', 1)[0]])}")
        if not found and net["ports"]:
            port = net["ports"][0]
            group = re.match(r"(s_line_|m_line_|s_fab_|m_fab_|s_axil_|scan_)?", port).group(1)
            found.add(f"ports {group}*" if group else f"port {port}")
        if not found:
            units = sorted({cells[inst]["unit"] for inst, _ in net["pins"] if inst in cells})
            found.add("logic, " + " and ".join(units))
        kinds[name] = " + ".join(sorted(found))
    return kinds


def evaluate(plan, cells, nets, region, anchors, pin_xy, pin_places, estimate=None):
    floorplan = Floorplan(plan)
    density_limit = config_value("PLACE_DENSITY")
    grid = grid_straps()
    pin_channels = {}
    for port, name in plan["pin_channels"].items():
        match = re.match(r"(west|east)_(\d)$", name)
        pin_channels[port] = (match.group(1), int(match.group(2))) if match else name
    macros = {m["instance"] for m in plan["macros"]}

    position, fixed = estimate or estimate_positions(plan, floorplan, cells, nets, region, anchors, pin_xy,
                                                     pin_places)

    # cuts and their positions
    cuts = []
    for name, item in floorplan.regions.items():
        x0, y0, x1, y1 = item["box"]
        if item["kind"] == "mouth":
            continue
        if item["kind"] == "channel":
            column = item["column"]
            inner_x = floorplan.ends[column]["inner"]
            outer_x = floorplan.ends[column]["outer"]
            step = 1 if outer_x > inner_x else -1
            top = floorplan.rows[item["channel"]] if item["channel"] < 5 else floorplan.core[3]
            bottom = floorplan.rows[item["channel"] - 1] + floorplan.macro_height if item["channel"] > 0 \
                else floorplan.core[1]
            height = top - bottom
            for label, x in (("inner mouth", inner_x + step * 1.0), ("middle", (inner_x + outer_x) / 2),
                             ("outer mouth", outer_x - step * 1.0)):
                cuts.append({"region": name, "kind": "channel", "cut": label, "at": round(x, 2),
                             "direction": "horizontal", "span": round(height, 2), "rows": True,
                             "key": ("channel", (column, item["channel"])), "position": x})
        else:
            for row, y in enumerate(floorplan.midlines, start=1):
                cuts.append({"region": name, "kind": "logic", "cut": f"row {row} midline", "at": round(y, 2),
                             "direction": "vertical", "span": round(x1 - x0, 2), "rows": True,
                             "key": ("logic", name), "position": y})
    margins = {"west_margin": plan["west_margin_um"]}
    if floorplan.form == "B":
        margins["east_margin"] = plan["east_margin_um"]
    for name, width in margins.items():
        for row, y in enumerate(floorplan.midlines, start=1):
            cuts.append({"region": name, "kind": "margin", "cut": f"row {row} midline", "at": round(y, 2),
                         "direction": "vertical", "span": round(width, 2), "rows": False,
                         "key": ("margin", name), "position": y})

    # demand
    demand = defaultdict(int)
    for index, cut in enumerate(cuts):
        if cut["kind"] == "logic":
            demand[index] = crossing_at(cut["position"], cut["region"], nets, region, fixed, position,
                                        pin_xy, floorplan)
    kinds = net_kinds(nets, cells, macros)
    carried = defaultdict(lambda: defaultdict(int))
    for net_name, net in nets.items():
        channel_x, logic_y, outer_y = net_points(net, floorplan, region, anchors, position, fixed,
                                                 pin_xy, pin_channels, macros)
        spans = route_net(floorplan, channel_x, logic_y, outer_y)
        for index, cut in enumerate(cuts):
            if cut["kind"] == "logic":
                continue
            for a, b in spans.get(cut["key"], []):
                if a < cut["position"] < b:
                    demand[index] += 1
                    carried[index][kinds[net_name]] += 1
                    break

    failures = []
    # densities
    area = defaultdict(float)
    for inst, key in region.items():
        name = f"{key[0]}_{key[1]}" if isinstance(key, tuple) else key
        area[name] += cells[inst]["area"]
    total = sum(area.values())
    densities = []
    density_of = {}
    for name, item in floorplan.regions.items():
        if item["kind"] == "mouth":
            continue
        x0, y0, x1, y1 = item["box"]
        size = (x1 - x0) * (y1 - y0)
        placeable = size
        taps = TAP_SHARE * size
        start = (area[name] + taps) / placeable if placeable > 0 else 0.0
        repaired = (area[name] + taps + REPAIR_AREA * area[name] / total) / placeable if placeable > 0 else 0.0
        entry = {"region": name, "kind": item["kind"], "area_um2": round(size, 1),
                 "placeable_um2": round(placeable, 1), "cells_um2": round(area[name], 1),
                 "start": round(start, 3), "after_repair": round(repaired, 3), "limit": density_limit,
                 "fits": repaired <= density_limit}
        densities.append(entry)
        density_of[name] = repaired
        if repaired > density_limit:
            failures.append(f"{name}: density {repaired:.3f} after repair over {density_limit}")

    # supply
    rows = []
    for index, cut in enumerate(cuts):
        layers = HORIZONTAL if cut["direction"] == "horizontal" else VERTICAL
        tracks = {}
        for layer in layers:
            count = cut["span"] / PITCH[layer]
            if cut["rows"]:
                count *= RAIL_SHARE[layer] - PIN_ACCESS[layer] * density_of[cut["region"]]
            else:
                count *= ROUTER_SHARE
            if cut["direction"] == "vertical" and cut["rows"]:
                if grid["pitch"]:
                    straps = 2 * cut["span"] / grid["pitch"]
                    count -= straps * grid[f"{layer}_per_strap"]
                else:
                    count -= grid[f"{layer}_per_column"]
            tracks[layer] = max(0, int(count))
        supply = int(sum(tracks.values()) * (1 - RESERVE))
        need = demand[index]
        row = {k: v for k, v in cut.items() if k not in ("key", "position")}
        row.update({"tracks": tracks, "supply": supply, "demand": need, "fits": need <= supply,
                    "carries": dict(sorted(carried[index].items(), key=lambda item: -item[1]))})
        rows.append(row)
        if need > supply:
            failures.append(f"{cut['region']} {cut['cut']}: {need} nets over {supply} tracks")

    return {"form": floorplan.form, "reserve": RESERVE, "rail_share": RAIL_SHARE, "pin_access": PIN_ACCESS,
            "grid": grid,
            "repair_area_um2": REPAIR_AREA, "cuts": rows, "densities": densities, "failures": failures}


def write(table, out):
    rows, densities, failures = table["cuts"], table["densities"], table["failures"]
    grid = table["grid"]
    (Path(out) / "cut_table.json").write_text(json.dumps(table, indent=1) + "\n")

    lines = [f"form {table['form']}: nets that cross each cut against the tracks there "
             f"(reserve {RESERVE:.0%}, {grid['model']})", "",
             f"{'region':14s} {'cut':16s} {'at um':>9s} {'dir':>4s} {'span':>7s} "
             f"{'tracks':>22s} {'supply':>7s} {'demand':>7s}"]
    for row in rows:
        tracks = " ".join(f"{k}:{v}" for k, v in row["tracks"].items())
        lines.append(f"{row['region']:14s} {row['cut']:16s} {row['at']:9.1f} {row['direction'][0]:>4s} "
                     f"{row['span']:7.2f} {tracks:>22s} {row['supply']:7d} {row['demand']:7d}"
                     + ("" if row["fits"] else "  OVER"))
    lines += ["", f"{'region':14s} {'area um2':>10s} {'placeable':>10s} {'cells um2':>10s} "
              f"{'start':>6s} {'repaired':>8s} {'limit':>6s}"]
    for entry in densities:
        lines.append(f"{entry['region']:14s} {entry['area_um2']:10.0f} {entry['placeable_um2']:10.0f} "
                     f"{entry['cells_um2']:10.0f} {entry['start']:6.3f} {entry['after_repair']:8.3f} "
                     f"{entry['limit']:6.2f}" + ("" if entry["fits"] else "  OVER"))
    lines.append("")
    lines += [f"over: {f}" for f in failures] or ["every cut and region fits"]
    over = [row for row in rows if not row["fits"] and row["carries"]]
    if over:
        lines += ["", "nets across the cuts over their supply, by what they carry"]
    for row in over:
        lines.append(f"{row['region']} {row['cut']}: "
                     + ", ".join(f"{kind} {count}" for kind, count in row["carries"].items()))
    (Path(out) / "cut_table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"cut_table: {line}" for line in lines))
    if failures:
        return f"cut_table: {len(failures)} cuts or regions over their supply"
    return 0


def judge(path):
    table = json.loads(Path(path).read_text())
    over = [f"{row['region']} {row['cut']}: {row['demand']} nets over {row['supply']} tracks"
            for row in table["cuts"] if row["demand"] > row["supply"]]
    over += [f"{entry['region']}: density {entry['after_repair']:.3f} after repair over {entry['limit']}"
             for entry in table["densities"] if not entry["fits"]]
    if not table["cuts"] or not table["densities"]:
        over.append("the table has no cuts or no regions")
    for line in over:
        print(f"check_cuts: over: {line}")
    print(f"check_cuts: form {table['form']}, {len(table['cuts'])} cuts and {len(table['densities'])} regions, "
          + (f"FAIL, {len(over)} over their supply" if over else "PASS"))
    return 1 if over else 0


if __name__ == "__main__":
    import sys
    sys.exit(judge(sys.argv[1]))
