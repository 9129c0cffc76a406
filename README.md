# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![routed design](runs/route_1/routed.png)

The routed design (run route_1): ten stores in blue, the spine between the columns, the fabric column at the
east edge, and a white cross for each of the router's violation markers, which crowd the spine, the gaps and the
fabric column.

## Status

The design is not signed off. It is synthesized at full size, placed on its derived floorplan, scan-stitched into
eight chains, given designed clock trunks and trees, routed and written to GDS, and the full sign-off run has been
made on that layout (run route_1). The global route overflows where wires cross the macro columns, so the layout
holds 59,960 router violations, most of them shorts in the spine and the gaps, and every check that judges the
wiring fails with it. Each miss stands in signoff/pending with its figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | bench workload |
| latency, last sample to local result | 16 cycles | 14 cycles | bench latency |
| starting utilization | 45% | 45.3% (taps included) | routability_3 |
| outline aspect (die 1,731.9 x 2,260.3 um) | 2:1 at most | 1.31 | routability_3 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,387 | routability_3 |
| global route overflow | 0 | 16,076 GCells | route_1 |
| router violations | 0 | 59,960 after two passes (sign-off's checker: 17,798, and 16,318 shorts) | route_1 |
| antenna violations | 0 | 742 nets | route_1 |
| DRC (the kit's deck) | 0 | 16,981 markers (density not checked) | route_1 |
| LVS | clean | 1,489 shorts | route_1 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 98.7%, 98.5% | signoff coverage |
| setup, every mode and corner | 0 ns | -2.102 ns at ss in func and capture (187 endpoints, worst from lane 1 to the fabric egress) | route_1 |
| hold, every mode and corner | 0 ns | -0.308 ns at ss in shift, -0.072 ns at ff in func | route_1 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 5.19 / 3.65 / 3.55 ns (not met) | route_1 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 4.83 / 3.90 / 4.20 ns (not met) | route_1 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 1.23 / 0.04 / 0.83 ns (core and fab not met) | route_1 |
| static IR drop per rail | 3% | not measured (the check could not read the parasitics) | route_1 |

The layout figures come from run route_1, built at commit bc0a449 from the placement of commit 0a72800 and
the clock trees of run cts_4, and judged by the sign-off command on the extracted layout. The insertion figures
are from `make check-insertion` with the parasitics that the sign-off run extracted. The layout's netlist comes
from the RTL of commit 43b3a24. The bench, mutant and coverage figures are the sign-off command's on the RTL and
testbench of the current commit, whose core reset synchronizer has changed since (four stages in place of two),
so the next layout starts again from synthesis.

Closed: the specification, interface, integration and review documents; the reference model and its vectors; two
Murphi models (fabric credit link, store pipeline); the full RTL, with the coefficient stores' port 0 reached over
a narrow bus; the self-checking testbench (12 runs, both goals met); mutants and coverage bars, both in CI;
per-mode constraints with every crossing bounded; synthesis, floorplan, power grid and placement; scan stitching
into eight chains with a shift simulation through every chain (`make check-scan-shift`); designed clock trunks
and trees; the insertion-delay and skew report for every domain, mode and corner (`make check-insertion`); the
four-state reset and clock-controller netlist simulations; the flow through global and detailed route, fill and
GDS; the hand-off views (`make handoff`); `make signoff`, which builds to the GDS and runs the command and
every own check.

Open:
- Routability, the design review's finding on the channels' tracks. The global route overflows by 16,076 GCells
  after the tree, on wires that cross the macro columns between the spine, the gaps and the fabric column (runs
  routability_3 to routability_5). Holding the store pin cells at their pins and closing the gaps to other logic
  cut the trial route of the placed design to 12,989 GCells, but after the tree that placement overflowed more
  (21,179), and wider gaps made global placement diverge at 45% starting utilization. The next change, to the
  wiring between the columns or to the floorplan's rules, goes through the design review.
- Detailed route, antennas and LVS follow from the overflow (run route_1). The router stopped after two passes
  with 59,960 violations, antennas were repaired with jumpers only, and 742 nets still break the rule.
- Timing on the extracted layout misses setup by 2.10 ns at ss (the worst path from lane 1 to the fabric egress)
  and hold by up to 0.31 ns (a scan input in shift), with no repair after routing.
  Slew and capacitance miss on 533 and 175 pins at ss, among them 21 store read pins over their 27.6 fF at ff.
- Clock trees miss insertion at ss in every domain and skew in the core and fab domains, after three designed
  attempts (runs cts_2 to cts_4). On the extracted layout the latest core register, in the fabric egress, is
  clocked 5.19 ns after core_clk, against 4.35 ns with estimated wires. The path to the latest register passes
  about twelve cells at 0.2 to 0.6 ns each at the slow corner: the controller's gate and mux, a root buffer,
  route buffers and repeaters, the tap, a clock gate and two tree levels. On the layout, 1,316 clock pins exceed
  the 150 ps clock slew at tt, and one fab port register stands 0.515 ns from the mean arrival against 0.5.
- Faults of the flow found by the sign-off run, fixed in the scripts but not yet rebuilt: the scan port buffers
  were named after their ports with brackets, so the power and IR checks could not read the extracted
  parasitics; 1,716 supply pins of the clock-tree cells were left on no net, because global_connect skips
  dont_touch cells; and a capture-mode crossing entry named a register that synthesis calls count_symbol.
- The scan ports have no port delays in the func and capture modes (the constrained check).
- Mutant 23 survives. It removes the reset of the sample store's release_valid. A core reset that takes effect
  in the cycle after a release then leaves it high for one more cycle, but every unit that reads it is held in
  the same reset, so its only effect is a port-1 read of address 0 in the ten stores, whose data no output uses.
  With the mutation applied by hand and two core resets placed there, every m_line and m_fab beat was unchanged,
  so no check at the ports can catch it.
- The testbench's monitors of the axi and fab resets still allow one clock edge of slack at the start and end of
  a reset; only the core monitors are exact.
- The rows reach the die's east edge, so the cells' n-well stands 0.19 um beyond the outline in the GDS.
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
| `make grt`, `make route`, `make final` | global route (kept with its overflow), detailed route (two passes), fill and GDS |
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
