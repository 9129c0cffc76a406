# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![placed design](runs/placement_2/placed.png)

The placed design (run placement_2): stores in dark grey, lanes 0 and 1 (orange) and 2 and 3 (purple) in
the spine, fabric ingress (blue) and egress (teal) in the east column, line ports on the west edge.

## Status

The design is not signed off. It has been synthesized at full size and placed on its designed floorplan, where
every clock meets timing. A first pass of scan stitching and a stock clock tree has run (cts_1) and misses the
insertion limits, and the placed design does not yet route globally. Routing and GDS are not done, so the full
`signoff` run has not been made, and every check that needs a routed layout is open.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | bench workload |
| latency, last sample to local result | 16 cycles | 14 cycles | bench latency |
| setup at placement, core_clk (5% of the period) | -0.56 ns | +0.14 ns | placement_2 |
| setup at placement, axi_clk / fab_clk / scan_clk | | +4.02 / +4.03 / +10.28 ns | placement_2 |
| starting utilization | 45% | 45.1% | placement_2 |
| outline aspect (die 1,657 x 2,350 um) | 2:1 at most | 1.42 | placement_2 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 50,514 | first_synthesis |
| trial global route overflow (spine sized by route) | 0 | 65,208 GCells | placement_2 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 98.1%, 97.9% | signoff coverage |
| setup and hold, every mode and corner | 0 ns | not measured | open |
| insertion delay, latest sink at ss (core, axi 3.3 ns; fab 3.0 ns) | | core 7.75, axi 7.94, fab 5.12 ns (first stock tree, not met) | cts_1 |
| skew per domain | 0.6 ns | core 1.39, axi 0.16, fab 0.74 ns (not met) | cts_1 |
| static IR drop per rail | 3% | not measured | open |

Figures come from commit f40265c, on whose RTL and flow placement_2 ran. cts_1 ran the scripts of commit 8fe92a8
on the RTL of commit 9c05ff2 (before the m_line marks were reset) with a fabric column widened to 188 um. The runs
are recorded in runs/, and the placement slack is setup at the slow corner with ideal clocks.

Closed: the specification, interface and review documents; the reference model and its vectors; two Murphi
models (fabric credit link, store pipeline); the full RTL; the self-checking testbench (12 runs, both goals
met); mutants and coverage bars; per-mode constraints with every crossing bounded; synthesis, floorplan,
power grid and placement; the four-state reset and clock-controller simulations.

Open: routability of the floorplan (the trial global route of placement_2 overflows, mostly across the stores,
because the spine and the margins lack vertical tracks for the lanes' own wiring and the coefficient stores'
access buses; runs routability_1), designed clock trunks (the stock tree of cts_1 is more than twice the
insertion limit), routing, GDS, the full sign-off run and everything it judges after layout
(listed in signoff/pending), the insertion-delay and skew report, the scan shift simulation, and RTL freeze.
The design has one level, so flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, mutants and coverage, the flow through placement with its checks, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in build/vpe |
| `make place-report`, `make place-congestion` | timing and area by unit, the layout picture, a trial global route |
| `make checks` | the four-state reset simulation and the clock-controller netlist simulation |
| `make scan`, `make cts` | scan stitching and the clock tree (first pass; `grt`, `route` and `final` are written but have not run) |
| `make model` | the Murphi models (outside CI) |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, rumur and gcc, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. build/ holds every result and is not committed.

## Documents

The documents are in doc/: the Chameleon-VPE specification, with its floorplan, clocking and derived budgets; the
Chameleon-VPE interface, which gives every port and register and the outcome wherever requests meet; and the
Chameleon-VPE design review, the table of the plan's review findings with their fixes and covering runs.
