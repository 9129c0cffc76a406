# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![placed design](runs/routability_4/placed.png)

The placed design (run routability_4, trial 23): stores in dark grey, the four lanes in the spine, fabric egress
(teal) and ingress (blue) in the fabric column along the east edge, the register file at the south end of the
spine and the line ports on the west edge.

## Status

The design is not signed off and not routed. It is synthesized at full size, placed on its derived floorplan,
scan-stitched into eight chains and given designed clock trunks and trees. Its global route still overflows
(14,549 GCells in a trial route of the placed design, down from 59,628) on wires that cross the macro columns
between the spine, the gaps and the fabric column, two thirds of them over the east column (runs routability_3
and routability_4).
Detailed routing, the GDS and the full `signoff` run have therefore not been made, and every check that needs a
routed layout stands open in signoff/pending.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | bench workload |
| latency, last sample to local result | 16 cycles | 14 cycles | bench latency |
| starting utilization | 45% | 45.3% (taps included) | routability_3 |
| outline aspect (die 1,731.9 x 2,260.3 um) | 2:1 at most | 1.31 | routability_3 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,387 | routability_3 |
| global route overflow | 0 | 14,549 GCells (trial route) | routability_4, trial 23 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 98.7%, 98.5% | signoff coverage |
| setup, every mode and corner | 0 ns | not measured on a routed design; +0.048 ns after the tree at ss, estimated wires | cts_4 |
| hold, every mode and corner | 0 ns | not measured on a routed design; +0.051 ns after the tree at ff, estimated wires | cts_4 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 4.35 / 3.55 / 3.30 ns (not met) | cts_4 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 4.30 / 3.85 / 3.81 ns (not met) | cts_4 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 0.75 / 0.03 / 0.67 ns (core and fab not met) | cts_4 |
| static IR drop per rail | 3% | not measured | open |

Figures come from commit 87cc2eb (routability_4's trial 23, the placement of commit 0a72800, and cts_4), with
parasitics estimated from placement. The insertion figures are from `make check-insertion`, and at tt and ff
every domain meets its limits in every mode. The bench, mutant and coverage figures are the sign-off command's,
run on the RTL of commit 43b3a24 with the testbench of commit c32e039.

Closed: the specification, interface and review documents; the reference model and its vectors; two Murphi
models (fabric credit link, store pipeline); the full RTL, with the coefficient stores' port 0 reached over a
narrow bus; the self-checking testbench (12 runs, both goals met); mutants and coverage bars, both in CI;
per-mode constraints with every crossing bounded; synthesis, floorplan, power grid and placement; scan
stitching into eight chains with a shift simulation through every chain (`make check-scan-shift`, passing on the
stitched design before and after the clock tree); designed clock trunks and trees; the insertion-delay and skew
report for every domain, mode and corner (`make check-insertion`); the four-state reset and clock-controller
netlist simulations; `make signoff`, which builds to the GDS and runs the command and every own check.

Open:
- Routability. The design review's finding on the channels' vertical tracks. The narrow coefficient access,
  placement without the routability mode, gaps held to their wiring, a placement density of 0.60 and the line
  outputs in a gap of their own cut the overflow to a quarter (runs routability_3 and routability_4). What
  remains crosses the macro columns, most of it over the east column. The largest share is the write wiring of
  sample stores 1 and 3, whose writers are placed in the gap on the far side of the store from its write port.
  A smaller lane netlist, the fabric units in a placement region, a spine region, wider gaps and the writers
  held at their write gaps each left 19,000 to 23,000 GCells or could not be legalized. The smaller netlist
  also shows that at 45% starting utilization the channels narrow with the cell area while the buses between
  the columns do not. The next change, to the wiring between the columns or to the floorplan's rules, goes
  through the design review.
- Clock trees miss insertion at ss in every domain and skew in the core and fab domains (run cts_4, the third
  designed change after cts_2 and cts_3, which took up to 0.55 ns off the latest registers). The path to
  the latest register passes about twelve cells at 0.2 to 0.6 ns each at the slow corner: the controller's gate
  and mux, a root buffer, route buffers and repeaters, the tap, a clock gate and two tree levels.
- A probe run of the testbench that resets the core domain at every cycle of a coefficient-window access sees
  the access taken at the first `axi_clk` edge after the core domain has entered reset, one core cycle later than
  the specification allows (design review, last row). The access then completes after the reset with the right
  word. The run (`+test=reset_core_coefficient`) is in the testbench and fails, a listed miss. It is not among
  the bench's twelve runs, the most that the sign-off command takes, so CI does not run it.
- Mutant 23 survives. It removes the reset of the sample store's release_valid, which then keeps its value
  through a core reset. By reasoning, not proven, it shows only when a core reset takes effect in the cycle
  after a release, and no bench run places its reset there.
- Routing, antenna repair, fill, GDS and the full sign-off run in every mode and corner, and every check that
  they judge (signoff/pending), including IR drop.
- RTL freeze is not declared while the routing finding may still change the architecture.

The design has one level, so flat timing across a hierarchy does not apply. The routing margins of a
routability trial were withdrawn because they kept 45% over the core but not over the die (run routability_2).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, mutants and coverage, the flow through placement with its checks, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in build/vpe |
| `make place-report`, `make place-congestion` | timing and area by unit, the layout picture, a trial global route |
| `make checks` | the four-state reset simulation and the clock-controller netlist simulation on the synthesized netlist |
| `make scan`, `make cts` | scan stitching and the designed clock trees |
| `make grt`, `make route`, `make final` | global route (fails while it overflows), detailed route, fill and GDS; not yet run to the end |
| `make signoff` | every stage to the GDS, the `signoff` command in every mode and corner, then the project's own checks on the same layout |
| `make check-scan-shift`, `make check-insertion`, `make check-floorplan` | scan shift simulation through every chain, insertion delay and skew per domain, mode and corner, floorplan and utilization; the first two read build/vpe/final.odb unless SCAN_SHIFT_ODB or INSERTION_ODB names another |
| `make model` | the Murphi models (outside CI) |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, rumur and gcc, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. build/ holds every result and is not committed.

## Documents

The documents are in doc/: the Chameleon-VPE specification, with its floorplan, clocking and derived budgets; the
Chameleon-VPE interface, which gives every port and register and the outcome wherever requests meet; and the
Chameleon-VPE design review, the table of the plan's review findings with their fixes and covering runs.
