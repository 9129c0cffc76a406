import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from kit_simulation import CELL_DIR, SRAM, CheckError, require_files, require_tools

NAME = "check_insertion"
ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/insertion_delay.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
WIRE_RC = FLOW_HOME / "platforms/sky130hd/setRC.tcl"
MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
TIMEOUT = 1800

# the clock that runs each group of sinks in each mode
# The controllers' own flops have no clock in shift, where core_clk and
# fab_clk are held low.
CLOCKS = {
    "func": {"core": "core_clk", "axi": "axi_clk", "fab": "fab_clk",
             "core controller": "core_clk", "fab controller": "fab_clk"},
    "shift": {"core": "scan_clk", "axi": "scan_clk", "fab": "scan_clk"},
    "capture": {"core": "core_clk", "axi": "scan_clk", "fab": "fab_clk",
                "core controller": "core_clk", "fab controller": "fab_clk"},
}
DOMAINS = ("core", "axi", "fab")
GROUPS = ("core", "axi", "fab", "core controller", "fab controller")
INSERTION_LIMIT = {"core": 3.3, "axi": 3.3, "fab": 3.0, "core controller": 3.3, "fab controller": 3.0}
SKEW_LIMIT = 0.6

METHOD = [
    "Insertion is the propagated arrival of each sink's active clock edge, counted from that edge at the port that "
    "clocks the domain in the mode, as the mean of the early and late arrival under the constraints' derates.",
    "Sinks are every flip-flop and latch clock pin behind the domain's root mux, and clk0 and clk1 of the ten stores "
    "(counted under stores), and the domain's skew includes them.",
    "Integrated clock gates (sdlclkp in lanes and FIFOs, dlclkp in the controllers) are cells of the tree, not sinks. "
    "Their internal latches are covered by the clock-gating checks of sign-off timing.",
    "The controllers' own flops (scan enable synchronizer and pulse counter) run on the port clock ahead of the root "
    "and feed only the gate beside it. They are held to the domain's insertion limit on rows of their own and stay "
    "out of the domain's skew. They have no clock in shift.",
    "Antenna diodes on a clock net are loads of that net, timed through its parasitics; they are counted below "
    "and are neither sinks nor tree cells. Any other cell on a clock network fails the check.",
    "The stores have a typical Liberty view only, so their clock pins load the tree with typical capacitance at every "
    "corner, and the figures at those pins are estimates at ss and ff.",
]


def parse_spef(values):
    spef = {}
    for value in values:
        if "=" in value:
            corner, path = value.split("=", 1)
            if corner not in CORNERS:
                raise CheckError(f"--spef names corner {corner}, not one of {', '.join(CORNERS)}")
            spef[corner] = Path(path)
        else:
            for corner in CORNERS:
                spef[corner] = Path(value) / f"{corner}.spef"
    require_files(*spef.values())
    return spef


def run_session(mode, corner, args, spef, work):
    result = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       INSERTION_DB=str(args.odb),
                       INSERTION_LIBERTY=f"{CELL_DIR}/lib/sky130_fd_sc_hd__{corner}.lib {args.sram_lib}",
                       INSERTION_SDC=f"constraints/vpe_{mode}.sdc",
                       INSERTION_SPEF=str(spef.get(corner, "")),
                       INSERTION_RC=str(WIRE_RC),
                       INSERTION_MODE=mode,
                       INSERTION_CORNER=corner,
                       INSERTION_RESULT=str(result))
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", "-no_init", str(SESSION)],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        status = f"a time-out after {TIMEOUT} s"
    seconds = time.time() - start
    if status != 0:
        return seconds, None, f"openroad ended with {status} (log {log})"
    if not result.is_file():
        return seconds, None, f"openroad wrote no result (log {log})"
    return seconds, result.read_text().splitlines(), None


def parse_session(mode, corner, lines):
    session = {"clocks": set(), "roots": {}, "groups": {}, "others": [], "diodes": {}, "unreached": [],
               "unannotated": [],
               "untimed": None, "sinks": {}}
    problems = []
    if not lines or lines[0].split("\t") != ["session", mode, corner]:
        return session, ["the result does not open with its mode and corner"]
    if lines[-1] != "done":
        problems.append("the result ends early")
    for line in lines[1:-1]:
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "clock" and len(fields) == 2:
                session["clocks"].add(fields[1])
            elif kind == "root" and len(fields) == 4 and fields[3] == "missing":
                problems.append(f"root {fields[2]} of the {fields[1]} domain is not in the database")
            elif kind == "root" and len(fields) == 6:
                buffers, gates, fanout = (int(field) for field in fields[3:])
                session["roots"][fields[1]] = {"root": fields[2], "buffers": buffers, "gates": gates,
                                               "largest_fanout": fanout}
            elif kind == "group" and len(fields) == 3:
                session["groups"][fields[1]] = int(fields[2])
            elif kind == "other" and len(fields) == 4:
                session["others"].append(f"{fields[2]} ({fields[3]}, {fields[1]} network)")
            elif kind == "diode" and len(fields) == 3:
                session["diodes"].setdefault(fields[1], []).append(fields[2])
            elif kind == "unannotated" and len(fields) == 2:
                session["unannotated"].append(fields[1])
            elif kind == "unreached" and len(fields) == 2:
                session["unreached"].append(fields[1])
            elif kind == "untimed" and len(fields) == 2:
                session["untimed"] = fields[1]
            elif kind == "sink" and len(fields) == 7:
                group, sink_kind, pin, clock, early, late = fields[1:]
                sink = session["sinks"].setdefault(group, {}).setdefault(pin, {"kind": sink_kind, "clocks": {}})
                if clock != "-":
                    sink["clocks"][clock] = (float(early) if early != "-" else None,
                                             float(late) if late != "-" else None)
            else:
                raise ValueError
        except ValueError:
            problems.append(f"unparsed line: {line}")
    return session, problems


def measure(mode, corner, session):
    rows = []
    failures = []
    place = f"{mode} {corner}"
    if session["others"]:
        failures.append(f"{place}: a clock network reaches {len(session['others'])} pins that are neither sinks nor "
                        f"tree cells, first {session['others'][0]}")
    if session["unreached"]:
        failures.append(f"{place}: {len(session['unreached'])} sinks lie behind no root or clock port, "
                        f"first {session['unreached'][0]}")
    if session["unannotated"]:
        failures.append(f"{place}: the SPEF has no parasitics for {len(session['unannotated'])} of the clock nets, "
                        f"first {session['unannotated'][0]}")
    for group, count in session["groups"].items():
        if group not in GROUPS:
            failures.append(f"{place}: {count} sinks hang on the {group} ahead of its root")
    for domain in DOMAINS:
        if not session["groups"].get(domain):
            failures.append(f"{place}: no sinks found in the {domain} domain")
    if session["untimed"]:
        failures.append(f"{place}: not timed, {session['untimed']}")
        return rows, failures

    for group in GROUPS:
        clock = CLOCKS[mode].get(group)
        sinks = session["sinks"].get(group, {})
        if len(sinks) != session["groups"].get(group, 0):
            failures.append(f"{place} {group}: {len(sinks)} sinks timed of {session['groups'].get(group, 0)} found")
        if clock is None or not sinks:
            continue
        if clock not in session["clocks"]:
            failures.append(f"{place}: {clock} is not defined, so the {group} domain is not timed")
            continue
        figures = {}
        missing = []
        for pin, sink in sinks.items():
            early, late = sink["clocks"].get(clock, (None, None))
            if early is None or late is None:
                missing.append(pin)
            else:
                figures[pin] = (early + late) / 2
        if missing:
            failures.append(f"{place} {group}: {len(missing)} of {len(sinks)} sinks get no {clock} arrival, "
                            f"first {missing[0]}")
        if not figures:
            continue
        earliest = min(figures, key=figures.get)
        latest = max(figures, key=figures.get)
        row = {
            "mode": mode, "corner": corner, "clock": clock, "domain": group,
            "sinks": len(figures), "store_pins": sum(sinks[pin]["kind"] == "store" for pin in figures),
            "min_ns": round(figures[earliest], 4), "max_ns": round(figures[latest], 4),
            "mean_ns": round(sum(figures.values()) / len(figures), 4),
            "skew_ns": round(figures[latest] - figures[earliest], 4),
            "insertion_limit_ns": INSERTION_LIMIT[group], "skew_limit_ns": SKEW_LIMIT,
            "earliest_sink": earliest, "latest_sink": latest,
        }
        if row["max_ns"] > row["insertion_limit_ns"]:
            failures.append(f"{place} {group} ({clock}): insertion {row['max_ns']:.3f} ns over the "
                            f"{row['insertion_limit_ns']} ns limit at {latest}")
        if row["skew_ns"] > SKEW_LIMIT:
            failures.append(f"{place} {group} ({clock}): skew {row['skew_ns']:.3f} ns over the {SKEW_LIMIT} ns "
                            f"limit, {earliest} to {latest}")
        row["result"] = "pass" if row["max_ns"] <= row["insertion_limit_ns"] and row["skew_ns"] <= SKEW_LIMIT \
            else "FAIL"
        rows.append(row)
    return rows, failures


def write_report(args, spef, sessions, rows, failures, work):
    lines = [f"Insertion delay and skew of vpe, database {args.odb}"]
    for corner in CORNERS:
        if corner in spef:
            lines.append(f"Parasitics at {corner}: read from {spef[corner]}")
        else:
            lines.append(f"Parasitics at {corner}: no SPEF given, estimated from placement with the platform's "
                         f"set_wire_rc (clock nets as met3)")
    lines += METHOD
    lines.append("")
    heading = (f"{'mode':<8} {'corner':<13} {'clock':<9} {'domain':<16} {'sinks':>5} {'stores':>6} "
               f"{'min_ns':>7} {'max_ns':>7} {'mean_ns':>7} {'skew_ns':>7} {'limits':>9}  result  latest sink")
    lines.append(heading)
    if not rows:
        lines.append("(no figures: no mode and corner was timed)")
    for row in rows:
        limits = f"{row['insertion_limit_ns']:.1f}/{row['skew_limit_ns']:.1f}"
        lines.append(f"{row['mode']:<8} {row['corner']:<13} {row['clock']:<9} {row['domain']:<16} "
                     f"{row['sinks']:>5} {row['store_pins']:>6} {row['min_ns']:>7.3f} {row['max_ns']:>7.3f} "
                     f"{row['mean_ns']:>7.3f} {row['skew_ns']:>7.3f} {limits:>9}  {row['result']:<6}  "
                     f"{row['latest_sink']}")
    lines.append("")
    lines.append("Sessions, one openroad session a mode and corner, with the antenna diodes on each network:")
    for session in sessions:
        diodes = ", ".join(f"{network} {count}" for network, count in sorted(session.get("diodes", {}).items()))
        lines.append(f"  {session['mode']:<8} {session['corner']:<13} {session['seconds']:6.0f} s  "
                     f"{session['status']}" + (f"  diodes: {diodes}" if diodes else ""))
    lines.append("")
    lines += [f"{NAME}: FAIL: {failure}" for failure in failures]
    lines.append(f"{NAME}: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (work / "insertion_delay.rpt").write_text(text)
    if args.report:
        Path(args.report).write_text(text)
    summary = {
        "block": "vpe", "database": str(args.odb),
        "parasitics": {corner: str(spef[corner]) if corner in spef else "estimated from placement"
                       for corner in CORNERS},
        "method": METHOD, "sessions": sessions, "rows": rows, "failures": failures,
        "result": "FAIL" if failures else "PASS",
    }
    (work / "insertion_delay.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of every clock domain of vpe")
    parser.add_argument("--odb", default=str(ROOT / "build/vpe/final.odb"))
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE, or a folder holding CORNER.spef for every corner")
    parser.add_argument("--sram-lib", default=str(ROOT / f"build/vpe/lib/{SRAM}_TT_1p8V_25C.lib"))
    parser.add_argument("--work", default=str(ROOT / "build/vpe/checks/insertion"))
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2)
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()
    args.odb = Path(args.odb).resolve()
    args.sram_lib = Path(args.sram_lib).resolve()

    try:
        require_tools("openroad")
        require_files(args.odb, args.sram_lib, SESSION, WIRE_RC,
                      *(CELL_DIR / f"lib/sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS),
                      *(ROOT / f"constraints/vpe_{mode}.sdc" for mode in MODES))
        spef = {corner: path.resolve() for corner, path in parse_spef(args.spef).items()}
    except CheckError as error:
        print(f"{NAME}: FAIL: {error}")
        sys.exit(1)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    tasks = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda task: run_session(*task, args, spef, work), tasks))

    sessions = []
    rows = []
    failures = []
    for (mode, corner), (seconds, lines, error) in zip(tasks, outcomes):
        if error:
            failures.append(f"{mode} {corner}: not timed, {error}")
            sessions.append({"mode": mode, "corner": corner, "seconds": round(seconds), "status": "not timed"})
            continue
        session, problems = parse_session(mode, corner, lines)
        failures += [f"{mode} {corner}: {problem}" for problem in problems]
        found, missed = measure(mode, corner, session)
        rows += found
        failures += missed
        status = "not timed" if session["untimed"] else "unparsed" if problems else "timed"
        sessions.append({"mode": mode, "corner": corner, "seconds": round(seconds), "status": status,
                         "roots": session["roots"],
                         "diodes": {network: len(pins) for network, pins in session["diodes"].items()}})

    write_report(args, spef, sessions, rows, failures, work)
    sys.exit(1 if failures else 0)


main()
