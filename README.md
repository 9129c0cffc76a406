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

The design is not signed off. The RTL is frozen (record rtl_freeze in runs/), with one change after the freeze:
each coefficient store sends the lanes one 16-bit word a cycle, which takes 96 read wires out of the channels.
The layout of record is still route_2, built on the first floorplan (form A) at commit 6b63194. The floorplan has
since been revised (record floorplan_revision): the flow builds form B by default, with one logic band between the
two store columns, regions for every unit, port buffers beside their port registers, a cut table of the channels,
clock trees built from a stage budget and a grid set by its drop. Form B's global route after the tree still
overflows by 1,565 tracks (run form_b_13, against 1,651 in form_b_12, 3,378 in form_b_9 and 6,785 in form_b_2),
so it has not been routed in detail. Every
domain meets insertion and skew at ss after the tree, on estimated wires. The figures below are route_2's unless a row
says otherwise.

The design of route_2 is synthesized at full size,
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
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,384 (51,873 after the change to the coefficient capture) | route_2 (rtl_freeze) |
| global route overflow | 0 | 11,983 GCells (9,954 at commit f6776ad, whose build reached detailed route) | route_2 (route_3) |
| router violations | 0 | 53,906 after two passes (sign-off's checker: 17,341, and 15,918 shorts) | route_2 |
| antenna violations | 0 | 738 nets | route_2 |
| DRC (the kit's deck) | 0 | 18,136 markers (density not checked) | route_2 |
| LVS | clean | 1,605 shorts | route_2 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 98.7%, 98.5% (610 of 618 and 268 of 272 after the change) | signoff coverage |
| setup, every mode and corner | 0 ns | -2.953 ns at ss in func and capture (340 endpoints, worst from lane 3 to the fabric egress), -0.834 ns at ss in shift | route_2 |
| hold, every mode and corner | 0 ns | -0.298 ns at ss in shift, -0.058 ns at ff in func | route_2 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 4.71 / 3.75 / 3.52 ns (not met); form B after the tree, estimated wires: 3.08 / 2.80 / 2.90 ns | route_2; form_b_13 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 4.76 / 4.02 / 4.18 ns (not met); form B after the tree: 2.79 / 2.84 / 2.63 ns | route_2; form_b_13 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 1.29 / 0.06 / 0.95 ns (core and fab not met); form B after the tree: 0.30 / 0.07 / 0.29 ns | route_2; form_b_13 |
| global route after the tree, form B | 0 | 1,565 tracks (1,651 in form_b_12, 3,378 in form_b_9, 6,785 in form_b_2, 13,031 in form_b_1, and form A with regions 21,088) | form_b_13 |
| placed worst slack, form B | 0 ns | -0.33 ns (TNS -0.33 ns, one endpoint, form_b_12's placement, which form_b_13 repeats); -0.081 ns setup and +0.054 ns hold after the tree, -1.127 ns and -0.043 ns on global-route parasitics | form_b_12; form_b_13 |
| die area | 3.97 mm2 at most | 3.918 mm2 (form B: 3.964 mm2, 1,706.36 x 2,322.88 um, aspect 1.36) | route_2 (form_b_13) |
| power at tt over the workload | no limit (the grid is sized for 75 mW) | 134.7 mW, 99.9 mW of it in the stores (an estimate, typical-only store view) | route_2 |
| static IR drop per rail | 3% | 0.46% (VDD), 0.44% (VSS) | route_2 |

The layout figures come from run route_2, built with `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit
6b63194 from an empty build folder, from the frozen RTL of commit 19d40db, and judged by the sign-off command on
the extracted layout. The insertion figures are from `make check-insertion` with the parasitics that the sign-off
run extracted. The bench, mutant and coverage figures are the sign-off command's on the RTL and testbench of
commit 6b63194, and the figures after the change to the coefficient capture from the same runs on commit 22fe07c
(record rtl_freeze). The form B figures come from a build of commit a96e91f to the global route after the tree
(run form_b_13, record floorplan_revision), with insertion from `make check-insertion` on the tree database and
estimated wires, and the placed slack from form_b_12 (commit ebd5b3e), whose placement form_b_13 repeats byte for
byte. The earlier forms and builds are in that record.

Closed: the specification, interface, integration and review documents; the reference model and its vectors; two
Murphi models (fabric credit link, store pipeline); the full RTL, with the coefficient stores' port 0 reached over
a narrow bus, frozen at commit 19d40db and changed once after the freeze so that each coefficient store sends one
word a cycle (commit 22fe07c); the self-checking testbench (12 runs, both goals met), with exact reset
windows on every domain's port monitors; mutants and coverage bars, both in CI; per-mode constraints with every
crossing bounded and the scan ports constrained in every mode; synthesis, floorplan, power grid and placement;
scan stitching into eight chains with a shift simulation through every chain (`make check-scan-shift`); designed
clock trunks and trees; the insertion-delay and skew report for every domain, mode and corner
(`make check-insertion`); the four-state reset and clock-controller netlist simulations; the flow through global
and detailed route, fill on the kit's fill layers and GDS; the supply grid, power and static IR drop on the
layout; the hand-off views (`make handoff`); `make signoff`, which builds to the GDS and runs the command and
every own check; form B of the revised floorplan with regions and a cut table (`make check-cuts`); clock trees
with leaves sized for the clock slew limit; the store-read simulation (`make check-store-reads`), which holds
port 1 of the stores to the release rule; hand-off views with the port registers' clock insertion in the timing
models, one constraint file per mode, the insertion report and the controllers' check on the layout netlist.

Open:
- Routability. Form B's global route after the tree overflows by 1,565 tracks (run form_b_13), after the
  channel cells were spread along their gaps, the band's buffers for one gap moved level with it, the stores'
  top edges set 0.6 um above the GCell grid and the clock trunks started from slots across the band. By layer
  (`build/vpe/grt_overflow.txt`), 708 of them lie in the band, 606 of those on met4, where the band's vertical
  tracks are nearly spent at a cell density of 0.679 after the tree, and the rest in and over the west gaps
  between rows 2 and 3 and rows 4 and 5 and the east column's north and south margins (record
  floorplan_revision). The cut table fits every channel cut but the middle of the gap south of sample store 0
  (86 nets over 84 tracks), with the band at density 0.664 after the estimated repair against 0.60
  (`make check-cuts` fails). Wider gated registers during placement, routability-driven placement, the
  alternative router, lower clock layers, the trunks' double-width rule kept through the route, the flow's 30
  extra iterations of global route (806 to 839 tracks, but detours that took setup at global route to -4.2 ns)
  and shared core trunks were tried and not kept. Zero overflow needs fewer vertical wires in the band and fewer
  wires through the east column, which the outline and the region rules do not allow. A cut in the RTL that sends
  each sample store's read data to the lanes in two 16-bit halves passed the function checks and a review, but
  its trial build overflowed by 1,891 tracks, with wires spilled over coefficient store 1 beside the band, and
  it was not kept (record floorplan_revision). The line output moved to the gap between rows 3 and 4 gave 2,291.
- Detailed route, antennas, DRC and LVS follow from the overflow (run route_2). The router stopped after two
  passes with 53,906 violations, antennas were repaired with jumpers only, and 738 nets still break the rule.
  The flow now places diodes after global route without moving a cell (35 nets left on form_b_12's tree, run
  antenna_1). The gate of zero overflow before detailed route is not met, and the route stage now starts from
  a global route that overflows by no more than form_b_13's 1,565 tracks, so that form B gets wires to judge.
  It runs nine of the router's passes (0 to 8) and no antenna repair after them. On the global route of run
  route_4 the router left 69,605 violations after its first pass, 6,547 after its ninth (105 minutes on 8
  threads) and 4,059 after its twelfth, 88 minutes later, in a run that a restart of the machine ended. The global route step now also repairs slew, wires over 800 um and timing on its
  own parasitics before the diodes (setup -0.543 ns with the diodes, against -1.127 ns without the repair). No
  detailed route of form B has yet been judged by the sign-off command.
- Timing on the extracted layout misses setup by 2.95 ns at ss (the worst path from lane 3 to the fabric egress,
  across the east column) and hold by up to 0.30 ns (fabric FIFO pointers into the other domain's synchronizers
  in shift, whose hold the flow constraints cut until commit 6ded86a, not yet rebuilt). The layout of record has
  no repair after routing. Slew and capacitance miss on 721 and 241 pins at ss, the worst at coefficient store 2's `csb1`.
- The post-route ECO stage (`make eco`) fixed every hold miss of route_2 and about 60% of its slew and
  capacitance misses, but the nets that it routed again detoured in the overflowed layout and setup at ss fell
  to -4.425 ns (run eco_1). It is therefore not part of `make signoff`, and it has no sign-off configuration of
  its own yet.
- Clock trees miss insertion at ss in every domain and skew in the core and fab domains on the layout of
  record (route_2: core 4.71 ns at ss, 2,559 clock pins over 150 ps at tt, four fab port registers up to
  0.606 ns from the mean against 0.5). The trees built from the stage budget meet insertion and skew after the
  tree in every domain and mode on form_b_13 (fab 2.90 ns, core 3.08 ns in func at ss, runs/clock_budget.rst and
  record floorplan_revision), but the margin for routing that they were meant to keep (fab 2.80, core 3.05 ns) is
  not reached, and none of this is yet measured on an extracted layout.
- The power of 134.7 mW at tt is nearly twice the 75 mW for which the specification sizes the grid. Most of it is
  the stores' 99.9 mW, an estimate from their typical-only view against a budget of 5 mW a store. The drop
  stays at 0.46%, well inside the 3% limit. The revised grid, with one met4 pair per logic column and one
  in each store column, drops an estimated 1.30% (VDD) and 1.12% (VSS) in OpenROAD's own analysis of a placed
  form A database at 165 mW; the sign-off command's IR check runs only on a routed layout.
- Mutant 23 of the sign-off command survives (29 of 30 caught, against a bar of 26). It keeps the sample
  store's release flag from clearing, so the stores read port 1 at tone 0 at the first edge inside a core
  reset, which no output shows. The store-read simulation catches it, but the sign-off command refuses a bench
  that reaches inside the design, so its count is unchanged.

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
| `make grt`, `make route`, `make final` | global route (kept with its overflow, listed by place and layer in build/vpe/grt_overflow.txt), detailed route (stops unless the global route has no overflow), fill and GDS |
| `make eco` | post-route repair of slew, capacitance, hold and setup on the routed layout with the sign-off run's parasitics, then fill and GDS in build/vpe/eco.odb and eco.gds (not part of `make signoff`) |
| `make handoff` | the hand-off views in build/vpe/handoff: GDS, LEF, netlists, SPEF and Liberty for each corner, one SDC per mode, the insertion report and the controllers' check on the layout netlist; `make handoff-copy` copies the LEF and Liberty to handoff/ |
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
