import argparse
import re
import time
from pathlib import Path

from kit_simulation import (CELL_DEFINES, CELL_LIBERTY, CELL_MODELS, CheckError, fail, require_files, require_tools,
                            run)

NAME = "check_controller"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/vpe_clock_controller_tb.sv"
CONTROLLER = ROOT / "rtl/vpe_clock_controller.sv"
MUX = ROOT / "rtl/vpe_clock_mux.sv"
INSTANCES = {"core_controller": "u_core_clock_controller", "fab_controller": "u_fab_clock_controller"}
TIMEOUT = 120

# Known-bad controllers, each made from the RTL by one edit, that the check
# must reject: a gate open for three pulses, an AND gate in place of the
# latch-based gate, which cuts a pulse where the enable falls, and a mux that
# stays on scan_clk through capture.
FAULTS = {
    "extra-pulse": ("assign capture_window = ~scan_en_sync & ~pulse_count[1];",
                    "assign capture_window = ~scan_en_sync & ~(pulse_count == 2'd3);"),
    "plain-gate": ("    sky130_fd_sc_hd__dlclkp_4 u_gate (\n"
                   "        .CLK  (func_clk),\n"
                   "        .GATE (gate_enable),\n"
                   "        .GCLK (gated_clk)\n"
                   "    );\n",
                   "    assign gated_clk = func_clk & gate_enable;\n"),
    "scan-leak": ("assign scan_select = test_mode & scan_en;", "assign scan_select = test_mode;"),
}


def module_text(netlist, name):
    match = re.search(r"^module " + re.escape(name) + r"\s*\(.*?^endmodule\s*$", netlist, re.M | re.S)
    if match is None:
        raise CheckError(f"module {name} is not in the netlist")
    return match.group(0)


def from_flow_netlist(path, work):
    # the controller instances of the block's synthesized netlist, kit cells and all
    require_files(path)
    netlist = Path(path).read_text()
    top = module_text(netlist, "vpe")
    extracted = []
    seen = set()
    for alias, instance in INSTANCES.items():
        found = re.search(r"^\s*(\\\S+|\w+)\s+" + re.escape(instance) + r"\s*\(", top, re.M)
        if found is None:
            raise CheckError(f"instance {instance} is not in module vpe of {path}")
        pending = [found.group(1)]
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            text = module_text(netlist, name)
            for child in re.findall(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
                if child not in ("module", "input", "output", "wire") and not child.startswith("sky130_fd_sc_hd__"):
                    pending.append(child)
            if name == found.group(1):
                text = text.replace("module " + name, "module " + alias, 1)
            extracted.append(text)
    design = work / "controllers.v"
    design.write_text("\n".join(extracted) + "\n")
    return design


# cells that may lie between a block port and a controller in the layout:
# port, tree and hold buffers
PATH_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|"
                       r"dlymetal6s\ds)_\d+")
CONTROLLER_PORTS = {"core_controller": "core_clk", "fab_controller": "fab_clk"}
SHARED_PORTS = ("scan_clk", "test_mode", "scan_en")


def cell_outputs():
    outputs = {}
    for name, body in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", CELL_MODELS[1].read_text(), re.M | re.S):
        outputs.setdefault(name, set()).update(re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M))
    return outputs


def from_layout_netlist(path, work):
    # each controller's cells with everything between them and the block's
    # ports, traced back from the root mux through the flat netlist
    require_files(path)
    top = module_text(Path(path).read_text(), "vpe")
    outputs = cell_outputs()
    instances = {}
    driver = {}
    for master, name, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", top, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()) and net:
                driver[net] = name
    extracted = []
    for alias, instance in INSTANCES.items():
        ports = {CONTROLLER_PORTS[alias]: "func_clk", **{port: port for port in SHARED_PORTS}}
        root = "\\" + instance + "/u_mux/u_cell"
        if root not in instances:
            raise CheckError(f"the root mux {instance}/u_mux/u_cell is not in {path}")
        cone = set()
        pending = [root]
        while pending:
            name = pending.pop()
            if name in cone:
                continue
            master, connections = instances[name]
            if master not in outputs:
                raise CheckError(f"{instance} depends on {name.lstrip(chr(92))} ({master}), which has no model")
            if not name.startswith("\\" + instance + "/") and not PATH_CELL.fullmatch(master):
                raise CheckError(f"{instance} depends on {name.lstrip(chr(92))} ({master}), "
                                 f"which is neither part of it nor a buffer")
            cone.add(name)
            for pin, net in connections.items():
                if pin in outputs[master] or not net or net in ports or re.fullmatch(r"1'b[01]", net):
                    continue
                if net not in driver:
                    raise CheckError(f"{net} at {name}/{pin} has no driver in {path}")
                pending.append(driver[net])
        nets = {}
        lines = [f"module {alias} (func_clk, scan_clk, test_mode, scan_en, clk_out);",
                 "    input func_clk, scan_clk, test_mode, scan_en;", "    output clk_out;"]
        body = []
        for name in sorted(cone):
            master, connections = instances[name]
            wired = []
            for pin, net in connections.items():
                if net in ports:
                    net = ports[net]
                elif net and not re.fullmatch(r"1'b[01]", net):
                    net = nets.setdefault(net, f"w{len(nets)}")
                wired.append(f".{pin}({net})")
            body.append(f"    {master} {name} ({', '.join(wired)});")
        lines += [f"    wire {wire};" for wire in nets.values()]
        lines.append(f"    assign clk_out = {nets[instances[root][1]['X']]};")
        extracted.append("\n".join(lines + body + ["endmodule"]))
        print(f"  {instance}: {len(cone)} cells from the block's ports to the root mux")
    design = work / "controllers.v"
    design.write_text("\n\n".join(extracted) + "\n")
    return design


def from_rtl(work, fault):
    # synthesized here alone, mapped to the kit on its typical Liberty view
    require_files(CONTROLLER, MUX, CELL_LIBERTY)
    source = CONTROLLER.read_text()
    if fault:
        original, replacement = FAULTS[fault]
        if source.count(original) != 1:
            raise CheckError(f"the fault {fault} no longer applies to {CONTROLLER}")
        source = source.replace(original, replacement)
    controller = work / "vpe_clock_controller.sv"
    controller.write_text(source)
    mapped = work / "controller_mapped.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -lib {CELL_LIBERTY}; read_slang {MUX} {controller} --top vpe_clock_controller; "
         f"hierarchy -top vpe_clock_controller; synth -top vpe_clock_controller -flatten; "
         f"dfflibmap -liberty {CELL_LIBERTY}; abc -liberty {CELL_LIBERTY}; opt_clean -purge; "
         f"write_verilog -noattr {mapped}"], work / "yosys.log", TIMEOUT)
    text = mapped.read_text()
    if text.count("module vpe_clock_controller(") != 1:
        raise CheckError(f"synthesis did not give one flat controller ({mapped})")
    design = work / "controllers.v"
    design.write_text("".join(text.replace("module vpe_clock_controller(", f"module {alias}(")
                              for alias in INSTANCES))
    return design


def main():
    parser = argparse.ArgumentParser(description="zero-delay netlist simulation of the clock controllers")
    parser.add_argument("--netlist", default=str(ROOT / "build/vpe/synth.v"))
    parser.add_argument("--work", default=str(ROOT / "build/vpe/checks/controller"))
    parser.add_argument("--layout-netlist",
                        help="take the controllers from this flat netlist of the layout, such as the hand-off vpe.v")
    parser.add_argument("--from-rtl", action="store_true",
                        help="synthesize the controller alone instead of taking it from the netlist")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="synthesize a known-bad controller, which the check must reject")
    args = parser.parse_args()

    start = time.time()
    try:
        require_tools("iverilog", "vvp", "yosys")
        require_files(BENCH, *CELL_MODELS)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if args.from_rtl or args.fault:
            design = from_rtl(work, args.fault)
            source = f"{CONTROLLER.name} synthesized alone" + (f" with the fault {args.fault}" if args.fault else "")
        elif args.layout_netlist:
            design = from_layout_netlist(args.layout_netlist, work)
            source = f"controllers traced from the ports in {args.layout_netlist}"
        else:
            design = from_flow_netlist(args.netlist, work)
            source = f"controller instances of {args.netlist}"
        image = work / "controller.vvp"
        run(["iverilog", "-g2012", "-s", "vpe_clock_controller_tb", "-o", image, *CELL_DEFINES,
             BENCH, design, *CELL_MODELS], work / "iverilog.log", TIMEOUT)
        output = run(["vvp", "-n", image], work / "vvp.log", TIMEOUT)
    except CheckError as error:
        fail(NAME, str(error))

    verdicts = re.findall(r"^CONTROLLER (PASS|FAIL): (.*)$", output, re.M)
    if len(verdicts) != 1:
        fail(NAME, f"no verdict in the simulation log {work / 'vvp.log'}")
    for line in output.splitlines():
        if line.startswith("error: ") or " controller: " in line:
            print(f"  {line}")
    verdict, detail = verdicts[0]
    if verdict != "PASS":
        fail(NAME, f"{detail} ({source})")
    print(f"{NAME}: PASS: {detail} ({source}, {time.time() - start:.0f} s)")


main()
