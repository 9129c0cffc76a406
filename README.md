# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![routed design](runs/release_1_1/routed.png)

The routed design (run release_1_1, the layout of record): ten stores in dark grey, the logic band between the two
store columns coloured by unit, and the port and channel cells in the gaps between the store rows. The router's
violation markers are mapped in runs/release_1_1/markers.png.

## Status

The design is not signed off. Release 1.1 (below) is the layout of record: form B of the revised floorplan, built
in a fresh clone from the stages of commit b6bdb12, routed and judged by the sign-off command, whose verdict is
SIGNOFF OPEN. The RTL is frozen (record rtl_freeze in runs/), with two changes after the freeze: each coefficient
store sends the lanes one 16-bit word a cycle (commit 22fe07c), and the register file takes waiting accesses in
the order in which they were presented (commit 138f1e5). `scan_en` is timed at sign-off in shift and capture, and
the scan stage builds a tree for the scan enable.

Function, structure, power, the supply grid and IR drop pass, and hold now meets in every mode and corner. What
misses: the global route overflows by 2,385 tracks, the bounded detailed route leaves 8,548 violations, setup
misses by 4.622 ns at ss on the fabric egress's credit counter, the fall of `scan_en` in capture misses its bound
by 3.53 ns at one store's chip select, and insertion at ss misses in the core and fab domains. Release 1.1 is worse
than release 1.0 in routing, DRC, LVS, setup and insertion (record release_1_1). Each miss stands in
signoff/pending with its figure and cause.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | release_1_1 (bench workload) |
| latency, last sample to local result | 16 cycles | 14 cycles | release_1_1 (bench latency) |
| starting utilization | 45% | 45.4% (taps included) | release_1_0 (check-floorplan passes in release_1_1) |
| outline aspect (die 1,706.36 x 2,322.88 um) | 2:1 at most | 1.36 | release_1_1 |
| die area | 3.97 mm2 at most | 3.963 mm2 | release_1_1 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,829 | release_1_1 |
| global route overflow | 0 | 2,385 tracks after the tree (2,909 in the map by place and layer after the global route's repair) | release_1_1 |
| router violations | 0 | 8,548 after nine passes (sign-off's checker: 7,960, and 5,914 shorts) | release_1_1 |
| antenna violations | 0 | 185 nets | release_1_1 |
| DRC (the kit's deck) | 0 | 1,727 markers (density not checked) | release_1_1 |
| LVS | clean | 182 shorts, 536 wires touching a store's inner met1 | release_1_1 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | release_1_1 |
| coverage, lines and branches | 90% | 98.7%, 98.6% | release_1_1 (coverage check) |
| setup, every mode and corner | 0 ns | -4.622 ns at ss in func (563 endpoints) and capture (609), worst the fabric egress's credit counter; `scan_en` to coefficient store 4's chip select -3.53 ns in capture; +0.449 ns at ss in shift | release_1_1 |
| hold, every mode and corner | 0 ns | +0.003 ns at ff in shift, +0.057 ns at ff in func and capture | release_1_1 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 3.544 / 3.088 / 3.062 ns at the latest sink (core and fab not met), means 3.153 / 2.924 / 2.874 ns | release_1_1 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 3.312 / 3.192 / 2.907 ns (core not met) | release_1_1 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 0.614 / 0.245 / 0.429 ns (core not met) | release_1_1 |
| clock slew at tt | 150 ps | 157.0 ps on 24 of 8,035 clock pins | release_1_1 |
| power at tt over the workload | no limit (the grid is sized for 75 mW) | 141.1 mW, 99.9 mW of it in the stores (an estimate, typical-only store view) | release_1_1 |
| static IR drop per rail | 3% | 1.77% (31.8 mV) | release_1_1 |

The figures come from run release_1_1: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone whose
empty build folder was carried from commit 138f1e5 to b6bdb12, each stage built again where its inputs changed, so
that every stage's inputs are those of b6bdb12 and of this commit. The insertion and skew figures are
`make check-insertion` in the same target; the `scan_en` figure in capture is an OpenSTA reading on the same
layout and extracted parasitics. The record is runs/release_1_1.rst, and that of release 1.0 (commit 6d5a415)
is runs/release_1_0.rst. The post-route ECO stage (`make eco`) is outside `make signoff` and CI; it was last run
at commit 6ffea7a, on release 1.0's layout (run eco_2), and not on release 1.1's.

## Release 1.1

Release 1.1 is the layout of run release_1_1, with the register file's access order, the timing of `scan_en` in
shift and capture and the scan enable tree. The block is not signed off, and the hand-off goes on from this
routed database.

- `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`: SIGNOFF OPEN, 21 checks passed, 8 open (routing, antenna,
  drc, lvs, slack, clocks, electrical, rebuilt); of the own checks, scan shift, floorplan, reset X, controllers
  and store reads passed, and insertion and the cut table failed. `--release` was not run.
- The rebuild comparison failed against the views kept from release 1.0, as listed before the run. `make
  handoff-copy` then kept this run's LEF and three Liberty models in handoff/; no rebuild has compared them yet.
- `make handoff-insertion` wrote the insertion report (runs/release_1_1/insertion_delay.rpt), which fails as
  check-insertion does.
- `make handoff-controller`: the controllers' simulation on the layout netlist passed (112 captures each).

## Release 1.0

Release 1.0 was the layout of commit 6d5a415, made and judged in run release_1_0, and the layout of record until
release 1.1.

- `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from an empty build folder: SIGNOFF OPEN, 21 checks passed,
  7 open (routing, antenna, drc, lvs, slack, clocks, electrical); of the own checks, scan shift, floorplan,
  reset X, controllers and store reads passed, and insertion and the cut table failed.
- `signoff run signoff/vpe.toml --release`: SIGNOFF FAIL, 22 checks passed (the record among them), the same 7
  failed, since the release bars leave nothing open.
- `make handoff NUM_CORES=8`: the GDS with fill, the netlists, SPEF and Liberty at ss, tt and ff, the LEF abstract,
  one SDC per mode and the scan chains were built, and the controllers' simulation on the layout netlist passed
  (112 captures, no glitch); the target failed on its insertion report, whose verdict is that of check-insertion.
  The LEF and the three Liberty models are kept in handoff/ (generated, each naming its generator), and the
  sign-off command compares them with each rebuild.
- Closed and open as listed below; every target against its figure is in the table above.
- To rebuild: `make signoff NUM_CORES=8` then `make handoff NUM_CORES=8` from a checkout of the release commit
  with an empty build folder (about two and a half hours on 8 threads, 93 minutes of them in the detailed route).
  The stages repeat figure for figure at 8 threads.

Closed: the specification, interface, integration and review documents; the reference model and its vectors; two
Murphi models (fabric credit link, store pipeline); the full RTL, with the coefficient stores' port 0 reached over
a narrow bus, frozen at commit 19d40db and changed once after the freeze so that each coefficient store sends one
word a cycle (commit 22fe07c), and with the register file's access order (commit 138f1e5); the self-checking
testbench (12 runs, both goals met), with exact reset windows on every domain's port monitors and the register
interface's access order checked in the coefficients run; mutants and coverage bars, both in CI; per-mode constraints with every
crossing bounded, the scan ports constrained in every mode and `scan_en` timed in shift and capture; synthesis, floorplan, power grid and placement;
scan stitching into eight chains with a shift simulation through every chain (`make check-scan-shift`); designed
clock trunks and trees, with leaves sized for the clock slew limit; the insertion-delay and skew report for every
domain, mode and corner (`make check-insertion`); the four-state reset and clock-controller netlist simulations;
the flow through global and detailed route, fill on the kit's fill layers and GDS; the supply grid, power and
static IR drop on the layout; `make signoff`, which builds to the GDS and the hand-off views and runs the command
and every own check; form B of the revised floorplan with regions and a cut table (`make check-cuts`); the
store-read simulation (`make check-store-reads`), which holds port 1 of the stores to the release rule; the
hand-off views (`make handoff`) with the port registers' clock insertion in the timing models, one constraint
file per mode, the insertion report and the controllers' check on the layout netlist, and the LEF and Liberty
kept in handoff/ and compared with each rebuild.

Open (the figures of release 1.1 are in the table above and in signoff/pending; an item that names release_1_0 gives that run's cause, traced on its databases):
- Routability. Form B's global route after the tree overflows by 1,565 tracks (runs form_b_13 and release_1_0),
  after the channel cells were spread along their gaps, the band's buffers for one gap moved level with it, the
  stores' top edges set 0.6 um above the GCell grid and the clock trunks started from slots across the band. After
  the global route's repair, its map by place and layer (`build/vpe/grt_overflow.txt`) puts 364 tracks in the
  band, 250 of them on met4, where the band's vertical tracks are nearly spent, and the rest in and over the west
  gaps and the east column's margins (record floorplan_revision). The cut table fits every channel cut but the
  middle of the gap south of sample store 0 (86 nets over 84 tracks), with the band at density 0.664 after the
  estimated repair against 0.60 (`make check-cuts` fails). Wider gated registers during placement,
  routability-driven placement, the alternative router, lower clock layers, the trunks' double-width rule kept
  through the route, the flow's 30 extra iterations of global route and shared core trunks were tried and not
  kept; so were a cut in the RTL that sends each sample store's read data to the lanes in two 16-bit halves
  (1,891 tracks), the line output in the gap between rows 3 and 4 (2,291), and sample store 0 in MX, which clears
  the west channel's cut between rows 2 and 3 but overflows by 2,318 after the tree (run mx_1). Zero overflow
  needs fewer vertical wires in the band and fewer wires through the east column, which the outline and the
  region rules do not allow.
- Detailed route, antennas, DRC and LVS. The gate of zero overflow before detailed route is not met, and the route
  stage starts from a global route that overflows by no more than 2,385 tracks, so that form B has wires to judge.
  It runs nine of the router's passes (0 to 8), about 93 minutes on 8 threads, and no antenna repair after them;
  they leave 6,547 violations (run release_1_0), 4,118 of them in the band between y = 860 and 960 um, where the
  west gap between store rows 2 and 3, the fab clock root and the east `fab_clk` gap meet the band. Passes 9 to 11
  took 88 minutes more for 4,059 (run route_4). The sign-off command counts 6,117 router-rule violations with
  1,835 shorts, 174 antenna nets, 1,277 DRC markers and 126 LVS shorts. 57% of the markers lie in 6.7% of the
  band's tiles, where lanes 0 and 1's dense pins meet the horizontal demand of the gap mouths: both mouths of the
  gap between rows 2 and 3 carry a sample store's port 0, store and clock buffers stand among the lane cells
  there, and 332 antenna diodes take 13% of the area at the east mouth of the gap between rows 1 and 2 (record
  release_1_0, section Causes traced after the run).
- Timing. Setup misses by 3.056 ns at ss in func and capture (214 endpoints). The worst paths run through the
  fabric egress's credit counter, whose cells stand in a line 1 mm long along the band's east edge since global
  placement, which draws them against the east store column toward their port registers in the east channel
  between rows 4 and 5, and whose small gates drive up to 224 fF of routed wire; they read better than -0.543 ns
  on the global route's parasitics. On the routed cells the flow's estimate reads +0.46 ns, its wire capacitance a
  third under the extraction at ss; the flow's repairs on parasitics scaled to the extraction gave a global route
  that overflowed by 3,537 tracks after the tree, and 6,120 to 6,997 after its repairs, so they were not kept
  (runs rc_1 and rc_2, record rc_1). Lane 0's product register misses by 1.665 ns and the coefficient stores' port-0 enables by
  up to 0.659 ns. Hold misses by 0.014 ns at ff in shift on an input port. Slew misses on 1,322 pins and
  capacitance on 140 at ss. No repair runs after routing in `make signoff`.
- The post-route ECO stage (`make eco`) is not part of `make signoff`. On route_2 it fixed every hold miss but its
  reroutes detoured and setup fell to -4.425 ns (run eco_1). On release_1_0 it now runs (it had stopped on an
  incremental global route and on one cell that found no site) and brought setup to -0.052 ns on its own
  estimate, but the 618 nets that it routed again detoured through the band, and the sign-off command read
  -3.365 ns with 10,289 router violations (run eco_2, record release_1_0), so it was not kept.
- Clock insertion at ss misses at the latest sink in the core domain (3.451 ns at sample store 0's `clk0`,
  against 3.3) and the fab domain (3.188 ns, against 3.0), in func and capture; the means (3.091 and 2.894 ns),
  skew and every other domain, mode and corner meet their limits. The 30 antenna diodes that the global route's
  repair put on clock nets are counted as loads of their nets since commit 435ce8a (before, the check failed on
  them); on release_1_0's database the check then fails only on the two insertion figures. Clock slew misses at
  tt on 4 of 8,034 pins (159.9 ps against 150).
- The power of 140.0 mW at tt is nearly twice the 75 mW for which the specification sizes the grid. Most of it is
  the stores' 99.9 mW, an estimate from their typical-only view against a budget of 5 mW a store. The drop is
  1.67%, inside the 3% limit.
- Mutant 23 of the sign-off command survives (29 of 30 caught, against a bar of 26). It keeps the sample
  store's release flag from clearing, so the stores read port 1 at tone 0 at the first edge inside a core
  reset, which no output shows. The store-read simulation catches it, but the sign-off command refuses a bench
  that reaches inside the design, so its count is unchanged.
- The LEF and Liberty kept in handoff/ are release 1.1's, taken from the run itself, so the `[[rebuilt]]`
  comparison has not yet compared them with another build.
- `scan_en` in capture: its fall reaches coefficient store 4's `csb0` at 14.54 ns at ss against one `core_clk`
  period (11.01 ns with the store's setup), behind a `nand2_1` chip-select gate that drives 380 fF of routed wire
  and antenna diodes (run release_1_1). No repair runs after the route.
- The bench accepts the first announcement pulse on `s_fab_credit` from edge 16 to 19 after the release of
  `fab_rst_n`, while the interface also allows edge 20, where the reset synchronizer resolves one edge late. The
  bench's reset timing never produces the late case, so it is not exercised.

The design has one level, so flat timing across a hierarchy does not apply. The routing margins of a
routability trial were withdrawn because they kept 45% over the core but not over the die (run routability_2).
The build stamps hash the thread count and the inputs' content, with inputs named relative to the checkout or
the build folder, so a build folder serves a checkout at another path but not another NUM_CORES.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, mutants and coverage, the flow through placement with its checks, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in build/vpe; FLOORPLAN_FORM=A builds the first floorplan's form in place of form B |
| `make place-report`, `make place-congestion` | timing and area by unit, the layout picture, a trial global route |
| `make checks` | the four-state reset simulation and the clock-controller netlist simulation on the synthesized netlist, and the store-read simulation (`make check-store-reads`) on the RTL |
| `make check-cuts` | the cut table of the floorplan: nets across each channel against its tracks, and the logic regions' density |
| `make scan`, `make cts` | scan stitching and the designed clock trees |
| `make grt`, `make route`, `make final` | global route (kept with its overflow, listed by place and layer in build/vpe/grt_overflow.txt), detailed route of nine passes (stops if the global route overflows by more than ROUTE_OVERFLOW_LIMIT, 2,385 tracks, and warns if it overflows at all), fill and GDS |
| `make eco` | post-route repair of slew, capacitance, hold and setup on the routed layout with the sign-off run's parasitics, then fill and GDS in build/vpe/eco.odb and eco.gds (not part of `make signoff`) |
| `make handoff` | the hand-off views in build/vpe/handoff: GDS, LEF, netlists, SPEF and Liberty for each corner, one SDC per mode, the insertion report and the controllers' check on the layout netlist; `make handoff-copy` copies the LEF and Liberty to handoff/ |
| `make signoff` | every stage to the GDS, the hand-off views (which the command compares with handoff/), the `signoff` command in every mode and corner, then the project's own checks on the same layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
