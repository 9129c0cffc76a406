import json
import re
import sys

from openroad import Design, Tech

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
CLOCK_MUX = re.compile(r"sky130_fd_sc_hd__mux2_\d+$")


def signal_terms(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


def is_scan_register(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def net_sinks(net, scan_out_names):
    # Walk forward through buffers and inverters, and collect the scan data
    # inputs and scan output ports that the net reaches, each with its parity.
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() in scan_out_names:
                sinks.append(("port", bterm.getName(), parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD" and is_scan_register(inst):
                sinks.append(("register", inst, parity))
            elif BUFFER.match(master) and iterm.getMTerm().getName() == "A":
                pending.append((inst.findITerm("X").getNet(), parity))
            elif INVERTER.match(master) and iterm.getMTerm().getName() == "A":
                pending.append((inst.findITerm("Y").getNet(), parity ^ 1))
    return sinks


def clock_edge(inst):
    # The edge of scan_clk on which a register shifts, found by walking its
    # clock back through the tree, the clock gates and the shift input of the
    # root mux to the scan_clk port.
    net = inst.findITerm("CLK").getNet()
    inverted = 0
    for _ in range(200):
        if net is None:
            return None, f"clock of {inst.getName()} is unconnected"
        if any(bterm.getName() == "scan_clk" for bterm in net.getBTerms()):
            return ("falling" if inverted else "rising"), None
        driver = net.getFirstOutput()
        if driver is None:
            return None, f"clock of {inst.getName()} reaches net {net.getName()} with no driver"
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if BUFFER.match(master):
            net = cell.findITerm("A").getNet()
        elif INVERTER.match(master):
            inverted ^= 1
            net = cell.findITerm("A").getNet()
        elif CLOCK_GATE.match(master):
            net = cell.findITerm("CLK").getNet()
        elif CLOCK_MUX.match(master):
            net = cell.findITerm("A1").getNet()
        else:
            return None, f"clock of {inst.getName()} reaches {cell.getName()} ({master})"
    return None, f"clock of {inst.getName()} does not reach scan_clk"


def trace(block, index, scan_out_names):
    chain = {"index": index, "registers": [], "edges": [], "inverted": 0, "problem": None}
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        chain["problem"] = f"port scan_in[{index}] does not exist"
        return chain
    net = port.getNet()
    parity = 0
    seen = set()
    while True:
        sinks = net_sinks(net, scan_out_names)
        if len(sinks) != 1:
            where = chain["registers"][-1] if chain["registers"] else f"scan_in[{index}]"
            if not sinks:
                chain["problem"] = f"the chain ends after {where}, which reaches no scan input or scan_out"
            else:
                names = [sink[1] if sink[0] == "port" else sink[1].getName() for sink in sinks]
                chain["problem"] = f"{where} reaches {len(sinks)} scan inputs or ports: {' '.join(names[:4])}"
            return chain
        kind, sink, sink_parity = sinks[0]
        parity ^= sink_parity
        if kind == "port":
            if sink != f"scan_out[{index}]":
                chain["problem"] = f"the chain ends at {sink}"
            chain["inverted"] = parity
            return chain
        name = sink.getName()
        if name in seen:
            chain["problem"] = f"the chain loops back to {name}"
            return chain
        seen.add(name)
        chain["registers"].append(name)
        edge, problem = clock_edge(sink)
        if problem:
            chain["problem"] = problem
            return chain
        chain["edges"].append(edge)
        net = sink.findITerm("Q").getNet()
        if net is None:
            chain["problem"] = f"{name} has no net on its Q output"
            return chain


def main():
    database, netlist, report = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    scan_out_names = {bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")}
    chains = [trace(block, index, scan_out_names) for index in range(len(scan_out_names))]

    # taps, fill and decap cells have no signal pins and no simulation model
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if not signal_terms(inst.getMaster())})
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")

    with open(report, "w") as stream:
        json.dump({"database": database, "removed": physical, "chains": chains}, stream, indent=1)


main()
