# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![routed design](runs/route_2/routed.png)

The routed design (run route_2): ten stores in blue, the spine between the columns, the fabric column at the
east edge, and a white cross for each of the router's violation markers, which fill the spine and the fabric
column and cross the east column.

## Status

The design is not signed off. The RTL is frozen (record rtl_freeze in runs/). It is synthesized at full size,
placed on its derived floorplan, scan-stitched into eight chains, given designed clock trunks and trees, routed and written to
GDS with fill, and the full sign-off run has been made on that layout in every mode and corner (run route_2). The
global route overflows where wires cross the macro columns, so the layout holds 53,906 router violations, most of
them shorts in the spine, the gaps and the fabric column, and every check that judges the wiring fails with it.
Each miss stands in signoff/pending with its figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | bench workload |
| latency, last sample to local result | 16 cycles | 14 cycles | bench latency |
| starting utilization | 45% | 45.3% (taps included) | route_2 |
| outline aspect (die 1,712.58 x 2,287.52 um) | 2:1 at most | 1.34 | route_2 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,384 | route_2 |
| global route overflow | 0 | 11,983 GCells (9,954 at commit f6776ad, whose build reached detailed route) | route_2 (route_3) |
| router violations | 0 | 53,906 after two passes (sign-off's checker: 17,341, and 15,918 shorts) | route_2 |
| antenna violations | 0 | 738 nets | route_2 |
| DRC (the kit's deck) | 0 | 18,136 markers (density not checked) | route_2 |
| LVS | clean | 1,605 shorts | route_2 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 98.7%, 98.5% | signoff coverage |
| setup, every mode and corner | 0 ns | -2.953 ns at ss in func and capture (340 endpoints, worst from lane 3 to the fabric egress), -0.834 ns at ss in shift | route_2 |
| hold, every mode and corner | 0 ns | -0.298 ns at ss in shift, -0.058 ns at ff in func | route_2 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 4.71 / 3.75 / 3.52 ns (not met) | route_2 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 4.76 / 4.02 / 4.18 ns (not met) | route_2 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 1.29 / 0.06 / 0.95 ns (core and fab not met) | route_2 |
| power at tt over the workload | no limit (the grid is sized for 75 mW) | 134.7 mW, 99.9 mW of it in the stores (an estimate, typical-only store view) | route_2 |
| static IR drop per rail | 3% | 0.46% (VDD), 0.44% (VSS) | route_2 |

The layout figures come from run route_2, built with `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit
6b63194 from an empty build folder, from the frozen RTL of commit 19d40db, and judged by the sign-off command on
the extracted layout. The insertion figures are from `make check-insertion` with the parasitics that the sign-off
run extracted. The bench, mutant and coverage figures are the sign-off command's on the RTL and testbench of
commit 6b63194, which the later commits leave unchanged.

Closed: the specification, interface, integration and review documents; the reference model and its vectors; two
Murphi models (fabric credit link, store pipeline); the full RTL, with the coefficient stores' port 0 reached over
a narrow bus, frozen at commit 19d40db; the self-checking testbench (12 runs, both goals met), with exact reset
windows on every domain's port monitors; mutants and coverage bars, both in CI; per-mode constraints with every
crossing bounded and the scan ports constrained in every mode; synthesis, floorplan, power grid and placement;
scan stitching into eight chains with a shift simulation through every chain (`make check-scan-shift`); designed
clock trunks and trees; the insertion-delay and skew report for every domain, mode and corner
(`make check-insertion`); the four-state reset and clock-controller netlist simulations; the flow through global
and detailed route, fill on the kit's fill layers and GDS; the supply grid, power and static IR drop on the
layout; the hand-off views (`make handoff`); `make signoff`, which builds to the GDS and runs the command and
every own check.

Open:
- Routability, the design review's finding on the channels' tracks. Soft blockages over the gap ends and gaps of
  38.86 um brought the trial route of the placed design to 5,585 GCells (run routability_6), but the flow's route
  after the tree overflows by 11,983, most of it vertical on met2 in the spine and the fabric column (run
  route_2). Three quarters of the overflow over the macros lies on nets whose cells global placement split
  between two gaps across a macro. Moving the small split groups to the gap of their connections after global
  placement brought the flow's route after the tree to 9,996 GCells, at 0.21 ns more setup loss on its parasitics
  (run routability_7, commit 7d0f9b7), and the build of commit f6776ad to 9,954 (run route_3). Its detailed
  route still left 54,357 violations after two passes, against 53,906 in route_2, so the lower overflow did not
  lower the router's violations, and that build has not been judged by sign-off. The largest item left is the
  writer of sample store 1, whose write wires cross east row 2. A change to the wiring between the columns goes through the design review.
- Detailed route, antennas, DRC and LVS follow from the overflow (run route_2). The router stopped after two
  passes with 53,906 violations, antennas were repaired with jumpers only, and 738 nets still break the rule.
- Timing on the extracted layout misses setup by 2.95 ns at ss (the worst path from lane 3 to the fabric egress,
  across the east column) and hold by up to 0.30 ns (fabric FIFO pointers into the other domain's synchronizers
  in shift, whose hold the flow constraints cut until commit 6ded86a, not yet rebuilt). The layout of record has
  no repair after routing. Slew and capacitance miss on 721 and 241 pins at ss, the worst at coefficient store 2's `csb1`.
- The post-route ECO stage (`make eco`) fixed every hold miss of route_2 and about 60% of its slew and
  capacitance misses, but the nets that it routed again detoured in the overflowed layout and setup at ss fell
  to -4.425 ns (run eco_1). It is therefore not part of `make signoff`, and it has no sign-off configuration of
  its own yet.
- Clock trees miss insertion at ss in every domain and skew in the core and fab domains, after three designed
  attempts (runs cts_2 to cts_4, route_1, route_2). At ss the latest core pin is clocked 4.71 ns after core_clk.
  2,559 clock pins exceed the 150 ps clock slew at tt, and four fab port registers stand up to 0.606 ns from the
  mean arrival against 0.5.
- The power of 134.7 mW at tt is nearly twice the 75 mW for which the specification sizes the grid. Most of it is
  the stores' 99.9 mW, an estimate from their typical-only view against a budget of 5 mW a store. The drop
  stays at 0.46%, well inside the 3% limit.
- Mutant 23 survives. It removes the reset of the sample store's release_valid. A core reset that takes effect
  in the cycle after a release then leaves it high for one more cycle, but every unit that reads it is held in
  the same reset, so its only effect is a port-1 read of address 0 in the ten stores, whose data no output uses.
  With the mutation applied by hand and two core resets placed there, every m_line and m_fab beat was unchanged,
  so no check at the ports can catch it.
- The frozen outline stands in the specification, but the sign-off limits have no entry for it, and the floorplan
  check in CI holds the placed design to the outline that the floorplan script derives, not to fixed figures.

The design has one level, so flat timing across a hierarchy does not apply. The routing margins of a
routability trial were withdrawn because they kept 45% over the core but not over the die (run routability_2).
The build stamps hash the thread count and the input paths as well as the inputs' content, so a build folder
used with another NUM_CORES or from another checkout path runs every stage again.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, mutants and coverage, the flow through placement with its checks, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in build/vpe |
| `make place-report`, `make place-congestion` | timing and area by unit, the layout picture, a trial global route |
| `make checks` | the four-state reset simulation and the clock-controller netlist simulation on the synthesized netlist |
| `make scan`, `make cts` | scan stitching and the designed clock trees |
| `make grt`, `make route`, `make final` | global route (kept with its overflow), detailed route (two passes), fill and GDS |
| `make eco` | post-route repair of slew, capacitance, hold and setup on the routed layout with the sign-off run's parasitics, then fill and GDS in build/vpe/eco.odb and eco.gds (not part of `make signoff`) |
| `make handoff` | the hand-off views in build/vpe/handoff: GDS, LEF, netlists, SPEF and Liberty for each corner, and the SDC of each mode |
| `make signoff` | every stage to the GDS, the `signoff` command in every mode and corner, then the project's own checks on the same layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-scan-shift`, `make check-insertion`, `make check-floorplan` | scan shift simulation through every chain, insertion delay and skew per domain, mode and corner, floorplan and utilization; the first two read build/vpe/final.odb unless SCAN_SHIFT_ODB or INSERTION_ODB names another |
| `make model` | the Murphi models (outside CI) |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog 13, rumur and gcc, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. build/ holds every result and is not committed.

## Documents

The documents are in doc/: the Chameleon-VPE specification, with its floorplan, clocking and derived budgets; the
Chameleon-VPE interface, which gives every port and register and the outcome wherever requests meet; the
Chameleon-VPE integration notes, on the hand-off views and what the chip must provide; and the Chameleon-VPE
design review, the table of the plan's review findings with their fixes and covering runs.
