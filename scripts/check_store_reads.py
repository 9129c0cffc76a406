import argparse
import json
import re
import shutil
import time
from pathlib import Path

from kit_simulation import (CELL_DEFINES, CELL_MODELS, SRAM_MODEL, CheckError, fail, require_files, require_tools,
                            run)

NAME = "check_store_reads"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/vpe_tb.sv"
MONITOR = ROOT / "tests/vpe_store_reads_monitor.sv"
RUNS = ("reset_core", "reset_fab", "startup", "workload")
VERILATE_TIMEOUT = 180
COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 60

# The bench's main process becomes one coroutine that Verilator cannot split,
# and GCC spends minutes on it with optimization. It runs once per run, so
# every generated file above this size is compiled without optimization, and
# without the precompiled header, which GCC rejects under other options.
LONG_SOURCE_BYTES = 4_000_000


def design_sources(args):
    if args.rtl:
        sources = [Path(name).resolve() for name in args.rtl]
    else:
        design = json.loads((ROOT / "design.json").read_text())
        sources = [ROOT / name for name in design["files"]]
    for replacement in args.replace:
        name, _, path = replacement.partition("=")
        target = (ROOT / name).resolve()
        if not path or target not in sources:
            raise CheckError(f"--replace {replacement}: {name} is not a source of the design")
        sources[sources.index(target)] = Path(path).resolve()
    require_files(*sources)
    return sources


def build(sources, work, jobs):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    version = run(["verilator", "--version"], work / "version.log", VERILATE_TIMEOUT).strip()
    run(["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", *CELL_DEFINES,
         "--top-module", "vpe_tb", "--output-split-cfuncs", "1000", "--Mdir", objects, "-o", "bench",
         "-I" + str(ROOT / "tb"), *CELL_MODELS, SRAM_MODEL, *sources, BENCH, MONITOR],
        work / "verilate.log", VERILATE_TIMEOUT)

    options = ["OPT_FAST = -O1", "OPT_GLOBAL = -O1"]
    for source in sorted(objects.glob("Vvpe_tb___024root__*.cpp")):
        if source.stat().st_size > LONG_SOURCE_BYTES:
            options += [f"{source.stem}.o: private OPT_FAST = -O0", f"{source.stem}.o: private VK_PCH_I_FAST ="]
    (objects / "options.mk").write_text("\n".join(options) + "\n")
    run(["make", "-s", "-C", objects, "-f", "Vvpe_tb.mk", "-f", "options.mk", f"-j{jobs}"],
        work / "compile.log", COMPILE_TIMEOUT)
    require_files(objects / "bench")
    return objects / "bench", version


def simulate(bench, test, period, plusargs, work):
    log = work / f"run_{test}.log"
    output = run([bench, f"+test={test}", f"+period_ns={period}", *plusargs], log, RUN_TIMEOUT, cwd=ROOT)
    verdicts = re.findall(r"^STORE-READS (PASS|FAIL): (.*)$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"{test}: no verdict of the monitor in {log}")
    verdict, detail = verdicts[0]
    for line in re.findall(r"^STORE-READS ERROR .*$", output, re.M)[:5]:
        print(f"  {test}: {line}")
    if "BENCH FAIL" in output or "BENCH PASS" not in output:
        print(f"  {test}: the bench itself did not pass (log {log})")
        verdict = "FAIL"
    return verdict, detail


def main():
    parser = argparse.ArgumentParser(description="port 1 reads of the ten stores in bench runs of vpe")
    parser.add_argument("--work", default=str(ROOT / "build/vpe/checks/store_reads"))
    parser.add_argument("--runs", default=",".join(RUNS), help="bench runs by test name, or all")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design source RTL")
    parser.add_argument("--rtl", action="append", default=[], metavar="FILE",
                        help="simulate these files in place of the design's sources")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    args = parser.parse_args()

    failed = False
    try:
        require_tools("verilator", "make", "c++")
        require_files(BENCH, MONITOR, SRAM_MODEL, *CELL_MODELS)
        design = json.loads((ROOT / "design.json").read_text())
        period = design["clocks"][0]["period_ns"]
        if args.runs == "all":
            tests = [entry.split()[0].removeprefix("+test=") for entry in design["bench"]["plusargs"]]
        else:
            tests = args.runs.split(",")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        start = time.time()
        bench, version = build(design_sources(args), work, args.jobs)
        print(f"{NAME}: bench built with {version} ({time.time() - start:.0f} s)")
        for test in tests:
            start = time.time()
            try:
                verdict, detail = simulate(bench, test, period, args.plusarg, work)
            except CheckError as error:
                verdict, detail = "FAIL", str(error)
            print(f"{NAME} {test}: {verdict}: {detail} ({time.time() - start:.0f} s)")
            failed |= verdict != "PASS"
    except CheckError as error:
        fail(NAME, str(error))
    if failed:
        fail(NAME, "a port 1 read of the stores breaks the release rule")
    print(f"{NAME}: PASS")


main()
