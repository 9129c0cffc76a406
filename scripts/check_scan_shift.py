import argparse
import json
import random
import re
import time
from pathlib import Path

from kit_simulation import CELL_MODELS, CheckError, fail, require_files, require_tools, run, sram_model

NAME = "check_scan_shift"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/vpe_scan_shift_tb.sv"
TRACER = ROOT / "scripts/scan_chains.py"
CHAINS = 8
MARGIN = 64
MINIMUM_MATCH = 24
MAX_CYCLES = 16384
TRACE_TIMEOUT = 300
COMPILE_TIMEOUT = 300
RUN_TIMEOUT = 600

# Registers get a 1 ns clock-to-output delay and every other cell none. With
# zero-delay registers a register whose clock comes through fewer tree levels
# would change its output before the next register in the chain samples it.
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def shift_lag(edges):
    # a falling-edge register right after a rising-edge one takes its bit in the same cycle
    same_cycle = sum(1 for before, after in zip(edges, edges[1:]) if before == "rising" and after == "falling")
    return len(edges) - same_cycle


def shift_bits(chain, cycles):
    source = random.Random(1000 + chain)
    return "".join(str(source.getrandbits(1)) for _ in range(cycles))


def follows(output, inputs, first):
    # the scan input, inversion and lag whose bits the output repeats from the given cycle on
    for lag in range(first + 1):
        for index, bits in enumerate(inputs):
            for inverted in (0, 1):
                expected = bits if not inverted else bits.translate(str.maketrans("01", "10"))
                if output[first:] == expected[first - lag:len(output) - lag]:
                    return index, inverted, lag
    return None


def diagnose(output, inputs, cycles):
    # The known bits at the end of the run are matched against every scan
    # input, which tells a short or long chain from one that takes another
    # chain's bits.
    unknown = [cycle for cycle, bit in enumerate(output) if bit not in "01"]
    first = max(cycles - MARGIN, unknown[-1] + 1 if unknown else 0)
    if cycles - first < MINIMUM_MATCH:
        return f"scan_out is unknown as late as cycle {unknown[-1]}"
    tail = output[first:]
    if len(set(tail)) == 1:
        return f"scan_out is stuck at {tail[0]} from cycle {first}"
    found = follows(output, inputs, first)
    if found is None:
        return "scan_out repeats no scan input at any lag"
    index, inverted, lag = found
    return f"scan_out repeats {'inverted ' if inverted else ''}scan_in[{index}] after {lag} cycles"


def main():
    parser = argparse.ArgumentParser(description="zero-delay scan shift simulation of every chain of vpe")
    parser.add_argument("--odb", required=True, help="stitched or routed database")
    parser.add_argument("--work", default=str(ROOT / "build/vpe/checks/scan_shift"))
    args = parser.parse_args()

    start = time.time()
    try:
        require_tools("openroad", "iverilog", "vvp")
        require_files(args.odb, BENCH, TRACER, *CELL_MODELS)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # chains and netlist from the database
        netlist = work / "vpe_scan.v"
        report = work / "chains.json"
        for stale in (netlist, report):
            stale.unlink(missing_ok=True)
        run(["openroad", "-threads", "1", "-python", "-exit", TRACER, Path(args.odb).resolve(), netlist, report],
            work / "openroad.log", TRACE_TIMEOUT)
        require_files(netlist, report)
        traced = json.loads(report.read_text())["chains"]
        if len(traced) != CHAINS:
            raise CheckError(f"{len(traced)} scan_out ports in {args.odb}, {CHAINS} expected")

        # stimulus
        lags = [shift_lag(chain["edges"]) for chain in traced]
        cycles = max(lags) + MARGIN
        if cycles > MAX_CYCLES:
            raise CheckError(f"{cycles} shift cycles, the bench holds {MAX_CYCLES}")
        inputs = [shift_bits(chain, cycles) for chain in range(CHAINS)]
        stimulus = work / "stimulus.txt"
        stimulus.write_text("".join("".join(inputs[chain][cycle] for chain in reversed(range(CHAINS))) + "\n"
                                    for cycle in range(cycles)))

        # simulation
        image = work / "scan_shift.vvp"
        response = work / "response.txt"
        response.unlink(missing_ok=True)
        run(["iverilog", "-g2012", "-s", "vpe_scan_shift_tb", "-o", image, *CELL_DEFINES,
             BENCH, netlist, sram_model(work), *CELL_MODELS], work / "iverilog.log", COMPILE_TIMEOUT)
        output = run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"],
                     work / "vvp.log", RUN_TIMEOUT)
        if f"SHIFT DONE: {cycles} cycles" not in output:
            errors = re.findall(r"^SHIFT ERROR: .*$", output, re.M)
            raise CheckError(errors[0] if errors else f"the simulation did not finish (log {work / 'vvp.log'})")
        require_files(response)
        lines = response.read_text().split()
        if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
            raise CheckError(f"{response} does not hold {cycles} samples of {CHAINS} bits")
    except CheckError as error:
        fail(NAME, str(error))

    # verdict per chain
    outputs = ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]
    print(f"{'chain':<6} {'registers':>9} {'lag':>5} {'checked':>8}  result")
    failed = []
    for chain, trace in enumerate(traced):
        lag = lags[chain]
        expected = inputs[chain][:cycles - lag]
        if trace["inverted"]:
            expected = expected.translate(str.maketrans("01", "10"))
        observed = outputs[chain][lag:]
        if trace["problem"]:
            result = f"FAIL: {trace['problem']}. In simulation {diagnose(outputs[chain], inputs, cycles)}"
        elif observed == expected:
            result = "pass"
        else:
            mismatch = next(cycle for cycle, (seen, wanted) in enumerate(zip(observed, expected)) if seen != wanted)
            seen = observed[mismatch]
            kind = "unknown" if seen not in "01" else f"{seen} where {expected[mismatch]} was shifted in"
            wrong = sum(1 for a, b in zip(observed, expected) if a != b)
            result = (f"FAIL: {kind} at cycle {lag + mismatch}, {wrong} of {cycles - lag} bits wrong. "
                      f"In simulation {diagnose(outputs[chain], inputs, cycles)}")
        if result != "pass":
            failed.append(chain)
        shown = ("-", "-") if trace["problem"] else (lag, cycles - lag)
        print(f"{chain:<6} {len(trace['registers']):>9} {shown[0]:>5} {shown[1]:>8}  {result}")

    registers = sum(len(trace["registers"]) for trace in traced)
    summary = f"{CHAINS} chains, {registers} registers, {cycles} shift cycles ({args.odb}, {time.time() - start:.0f} s)"
    if failed:
        fail(NAME, f"failing chains {' '.join(str(chain) for chain in failed)}; {summary}")
    print(f"{NAME}: PASS: {summary}")


main()
