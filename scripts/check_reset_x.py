import argparse
import json
import re
import sys
import time
from pathlib import Path

from kit_simulation import (CELL_DEFINES, CELL_MODELS, CheckError, fail, require_files, require_tools, run,
                            sram_model)

NAME = "check_reset_x"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/vpe_reset_x_tb.sv"
RESETS = ("core_rst_n", "axi_rst_n", "fab_rst_n")
TIMEOUT = 120

# Icarus 13 has no packed-array parameters. The CRC circuit is parity trees
# alone, so its Yosys reading simulates with the same unknowns.
YOSYS_READ = {"rtl/vpe_crc32.sv"}


def rtl_sources(work):
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = ROOT / name
        require_files(path)
        if name in YOSYS_READ:
            converted = work / (path.stem + ".v")
            run(["yosys", "-q", "-p", f"read_slang {path}; proc; opt_clean; write_verilog -noattr {converted}"],
                work / f"yosys_{path.stem}.log", TIMEOUT)
            sources.append(converted)
        else:
            sources.append(path)
    return sources


def simulate(view, sources, work, skip_reset):
    image = work / f"{view}.vvp"
    run(["iverilog", "-g2012", "-s", "vpe_reset_x_tb", "-o", image, *CELL_DEFINES,
         BENCH, sram_model(work), *sources, *CELL_MODELS], work / f"iverilog_{view}.log", TIMEOUT)
    plusargs = [f"+skip_reset={skip_reset}"] if skip_reset else []
    output = run(["vvp", "-n", image, *plusargs], work / f"vvp_{view}.log", TIMEOUT)
    verdicts = re.findall(r"^RESET-X (PASS|FAIL): (.*)$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"{view}: no verdict in the simulation log {work / f'vvp_{view}.log'}")
    for line in output.splitlines():
        if line.startswith("unknown "):
            print(f"  {view}: {line}")
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of vpe")
    parser.add_argument("--netlist", default=str(ROOT / "build/vpe/synth.v"))
    parser.add_argument("--work", default=str(ROOT / "build/vpe/checks/reset_x"))
    parser.add_argument("--views", default="rtl,netlist")
    parser.add_argument("--skip-reset", choices=RESETS,
                        help="never assert this reset port (a bad stimulus that must fail)")
    args = parser.parse_args()

    failed = False
    try:
        require_tools("iverilog", "vvp", "yosys")
        require_files(BENCH, *CELL_MODELS)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        for view in args.views.split(","):
            start = time.time()
            if view == "rtl":
                sources = rtl_sources(work)
            elif view == "netlist":
                require_files(args.netlist)
                sources = [Path(args.netlist)]
            else:
                raise CheckError(f"unknown view {view}")
            verdict, detail = simulate(view, sources, work, args.skip_reset)
            print(f"{NAME} {view}: {verdict}: {detail} ({time.time() - start:.0f} s)")
            failed |= verdict != "PASS"
    except CheckError as error:
        fail(NAME, str(error))
    if failed:
        fail(NAME, "a control output is unknown after reset")
    print(f"{NAME}: PASS")


main()
