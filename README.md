# Chameleon-VPE

Chameleon-VPE is the downstream vectoring precoder of one G.fast transceiver chip. It precodes 512 of the
2,048 tones for four lines: for every tone it stores one symbol of samples from the local line and from three
peer chips, reads the tone's 4 x 4 precoder matrix, forms y_k = x_k + sum of c_kj x_j in four precoder lanes,
and sends the local result to the transmitter and the peers' results over the fabric with a CRC-32 per frame.
It is one flat level, `vpe`, in sky130hd with ten 512 x 32 SRAMs, four clocks (core_clk 90 MHz, axi_clk
45 MHz, fab_clk 62.5 MHz, scan_clk 25 MHz) and three modes (func, shift, capture), timed at ss, 1.60 V, 100 C.

![routed design](runs/release_1_4/routed.png)

The routed design (run release_1_4, the layout of record): ten stores in dark grey, the logic band between the two
store columns coloured by unit, and the port and channel cells in the gaps between the store rows. The router's
violation markers are mapped in runs/release_1_4/markers.png.

## Status

The design is not signed off. Release 1.4 (below) is the layout of record: form B of the revised floorplan,
placed and routed anew at commit 8446b5a and finished at commit 0fc5b6e, judged by the sign-off command, whose
verdict is SIGNOFF OPEN. The RTL is frozen (record rtl_freeze in runs/), with two changes after the freeze: each
coefficient store sends the lanes one 16-bit word a cycle (commit 22fe07c), and the register file takes waiting
accesses in the order in which they were presented (commit 138f1e5). `scan_en` is timed at sign-off in shift and
capture, and the scan stage builds a tree for the scan enable with one subtree per channel segment and the clock
gates' test enables on their registers' enable nets. After global placement, cells strung along the band's edges
are drawn back toward their nets as far as the band's mean cell density allows, and cells on nets to a store, a
channel segment or a port stay. The router runs twelve passes. The final stage holds the routed layout to the
kit's rules over the stores, with each store's own layout, and routes again the nets at the markers on the cut
layers (`make check-store-drc` is the check).

Function, structure, power, the supply grid, IR drop, scan shift, hold and the timing of `scan_en` pass, and skew
and the insertion from `scan_clk` meet their limits in every domain. What misses: the global route overflows by
1,896 tracks, the bounded detailed route leaves 5,950 violations, setup misses by 0.933 ns at ss on a fabric
ingress port path, insertion at ss misses in the core and fab domains, antennas, DRC and LVS are not clean, and the
kit's deck finds 143 markers over the stores, one of them on a cut layer, where the router left shorts into their
pins and rings. The sign-off command's drc takes the kit's stores out of the GDS before its deck runs, so
check-store-drc stands in for it there (a 'tool:' row in signoff/pending). Against release 1.0, the last layout
before the register file's repair and the scan enable tree, release 1.4 is better in the router's count, the
sign-off routing check and its shorts, DRC, the LVS shorts, the worst clock slew, the worst capacitance and setup,
and worse in the global route's overflow, antenna nets, the wires at a store's inner met1, the count of clock pins
over the slew limit, the worst slew and the core insertion (record release_1_4 has the table). Each miss stands in
signoff/pending with its figure and cause.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, cycles per symbol | 1,536 | 1,536 | release_1_4 (bench workload) |
| latency, last sample to local result | 16 cycles | 14 cycles | release_1_4 (bench latency) |
| starting utilization | 45% | 45.4% (taps included) | release_1_0 (check-floorplan passes in release_1_4) |
| outline aspect (die 1,706.36 x 2,322.88 um) | 2:1 at most | 1.36 | release_1_4 |
| die area | 3.97 mm2 at most | 3.963 mm2 | release_1_4 |
| cells (synthesized, FIFO_DEPTH 16) | 36,000 planned | 51,829 | release_1_4 |
| global route overflow | 0 | 1,896 tracks after the tree (1,679 in the map by place and layer after the global route's repair) | release_1_4 |
| router violations | 0 | 5,950 after twelve passes (sign-off's checker: 5,541, with 1,708 shorted net pairs) | release_1_4 |
| antenna violations | 0 | 178 nets | release_1_4 |
| DRC (the kit's deck) | 0 | 1,180 markers outside the stores (density not checked) | release_1_4 |
| DRC over the stores (the kit's deck with each store's layout, `make check-store-drc`) | 0 | 143 markers, one of them via.2 | release_1_4 |
| LVS | clean | 114 shorts, 440 wires touching a store's inner met1 | release_1_4 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | release_1_4 |
| coverage, lines and branches | 90% | 98.7%, 98.6% | release_1_4 (coverage check) |
| setup, every mode and corner | 0 ns | -0.933 ns at ss in func (455 endpoints) and capture (450), worst `s_fab_tid[0]` to a fabric ingress clock-gate copy; +0.384 ns at ss in shift; `scan_en` in capture +3.635 ns | release_1_4 |
| hold, every mode and corner | 0 ns | +0.028 ns at ff in shift, +0.057 ns at ff in func, +0.070 ns at ff in capture | release_1_4 |
| insertion delay at ss, core / axi / fab (func) | 3.3 / 3.3 / 3.0 ns | 3.500 / 3.040 / 3.180 ns at the latest sink (core and fab not met), means 3.111 / 2.834 / 2.901 ns | release_1_4 |
| insertion delay at ss from scan_clk, core / axi / fab | 3.3 / 3.3 / 3.0 ns | 3.195 / 3.088 / 2.941 ns | release_1_4 |
| skew per domain at ss, core / axi / fab | 0.6 ns | 0.592 / 0.258 / 0.491 ns | release_1_4 |
| clock slew at tt | 150 ps | 154.7 ps on 10 of 8,035 clock pins | release_1_4 |
| power at tt over the workload | no limit (the grid is sized for 75 mW) | 139.2 mW, 99.9 mW of it in the stores (an estimate, typical-only store view) | release_1_4 |
| static IR drop per rail | 3% | 1.53% (27.6 mV) | release_1_4 |

The figures come from run release_1_4: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone at
commit 0fc5b6e, whose build folder was carried from a build of commit 8446b5a through the route, so that the final
stage and the checks ran in the clone. The insertion and skew figures are `make check-insertion` in the same
target; the `scan_en` figure in capture is an OpenSTA reading on the same layout and extracted parasitics. The
record is runs/release_1_4.rst; those of release 1.3 (commit 91e6ca6), release 1.2 (commit 019bd65), release 1.1
(commit b6bdb12) and release 1.0 (commit 6d5a415) are runs/release_1_3.rst to runs/release_1_0.rst. The
post-route repair (`make eco`) is outside `make signoff` and CI; at commit fc050eb it was tried on release 1.3's
layout (run eco_3, record release_1_4) and not on release 1.4's.

## Release 1.4

Release 1.4 is placed and routed anew. The pass after global placement moves a cell at the band's edges only as
far as its 20 um bin stays within the band's mean cell density and leaves the cells on nets to a store, a channel
segment or a port where global placement put them, which takes the fabric egress's logic out of the mouth of
east_4; the router runs twelve passes on 14 threads. The global route after the tree overflows by 1,896 tracks
against release 1.3's 2,475, and the router's count after twelve passes is 5,950 against 14,115. The repair at the
stores' edges stopped at its router's start (DRT-1231 on a pin of a net that it had not touched), so the layout
before it stands and one via.2 marker over sample store 1 remains. The block is not signed off, and the hand-off
goes on from this routed database.

- `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`: SIGNOFF OPEN, 21 checks passed, 8 open (routing, antenna,
  drc, lvs, slack, clocks, electrical, rebuilt); of the own checks, scan shift, floorplan, reset X, controllers
  and store reads passed, and insertion, the cut table and the store DRC check failed. `--release` was not run.
- The rebuild comparison failed against the views kept from release 1.3, as listed before the run (the LEF equal,
  1,281 to 1,400 Liberty entries apart). `make handoff-copy` then kept this run's Liberty models in handoff/; no
  rebuild has compared them yet.
- `make handoff-insertion` and `make handoff-controller` were not run on this layout.
- To rebuild: `make signoff NUM_CORES=8` then `make handoff NUM_CORES=8` from a checkout of the release commit
  with an empty build folder. The stages up to the global route repeat figure for figure at 8 threads (this
  build repeated run edge_3's global route); the route at 14 threads (ROUTE_CORES) has run once.

Release 1.3 (commit 91e6ca6, record release_1_3), release 1.2 (commit 019bd65, record release_1_2), release 1.1
(commit b6bdb12, record release_1_1) and release 1.0 (commit 6d5a415, record release_1_0) were the earlier layouts
of record, all SIGNOFF OPEN. The patches of record regression_2 (edge_2 and edge_3 are in the flow since commit
8446b5a; mouth_1 and spread_1 are not) apply to commit 85d14ed.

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
kept in handoff/ and compared with each rebuild; the scan enable tree by channel segment, with the clock gates'
test enables on their registers' enable nets, and `scan_en` within its capture bound on the layout; the pass after
global placement that draws the cells strung along the band's edges back toward their nets, bounded by the
band's mean cell density; the check of the
kit's rules over the stores with each store's own layout (`make check-store-drc`), and the repair in the final stage
that routes again the nets at its cut-layer markers.

Open (the figures of release 1.4 are in the table above and in signoff/pending):
- Routability. The global route after the tree overflows by 1,896 tracks against release 1.0's 1,565, most in the
  band (425 tracks, 278 of them on met4), where the vertical tracks of met2 and met4 are nearly spent, and at
  coefficient store 5's north edge and sample store 1's north edge. The cut table finds the middle of west_2 (86
  nets over 84 tracks) and the band (density 0.665) over their supply (`make check-cuts` fails). A global route
  with 30 rip-up rounds took the overflow to 992 tracks but the wire up by 11% and setup to -4.080 ns (run
  rip_up_1), so it was not kept.
- Detailed route, antennas, DRC and LVS. The route stage starts from a global route that overflows by no more than
  1,896 tracks (`ROUTE_OVERFLOW_LIMIT`) and runs twelve of the router's passes with no antenna repair after them.
  They leave 5,950 violations, about 4,300 of them in the band at the inner mouths of west_2 and east_2, where
  lane 0's arithmetic stands at 77% of the area beside the gap. The sign-off command counts 5,541 router-rule
  violations with 1,708 shorted net pairs, 178 antenna nets (release 1.0: 174), 1,180 DRC markers, and 114 LVS
  shorts with 440 wires at a store's inner met1 (release 1.0: 3), most at sample store 1's north edge and
  coefficient store 5.
- DRC over the stores. The sign-off command's drc takes the kit's stores out of the GDS before its deck runs (still
  so in release 1.4's run), so it does not see the block's shapes against a store's own layout; check-store-drc
  stands in for it there, as the 'tool:' row in signoff/pending says. It finds 143 markers (m2.2 68, m1.2 46, m3.2
  15, m4.2 7, m2.7 3, m1.7 2, m3.7 1, via.2 1), 98 at sample store 1 and 40 at coefficient store 5. The final
  stage's repair, which would route the net at the via.2 marker again, stopped with DRT-1231 on a pin of a net that
  it had not touched; the tool notes' remedy, taking that net's wires off too and routing again, is not in the flow.
- Timing. Setup misses by 0.933 ns at ss in func and capture (455 endpoints), worst from the port `s_fab_tid[0]`
  to the enable of a fabric ingress clock-gate copy. The flow's estimate at ss is about a third under the
  extraction, so the repairs see only part of each long wire. Slew misses on 977 pins and capacitance on 133 at
  ss (worst 2.86 ns at a sample store write-address gate and its diodes, against release 1.0's 2.39 ns). The
  global route's diodes come after its electrical repair. No repair runs after routing in `make signoff`.
- Clock insertion at ss misses at the latest sink in the core domain (3.500 ns at coefficient store 1's `clk1`,
  against 3.3 and release 1.3's 3.404) and the fab domain (3.180 ns, against 3.0 and 3.119), in func and capture;
  skew (0.592 ns in the core domain) and every other domain, mode and corner meet their limits. The tree is
  balanced to about 0.3 ns on estimated wires, and routing adds about 0.3 ns to the latest sinks. A smaller balance
  window does not bind (attempt tree_2 gave the same tree byte for byte), since the smallest delay cell adds
  0.3 ns. Clock slew misses at tt on 10 of 8,035 pins (154.7 ps against 150; release 1.0: 4 pins).
- The post-route repair (`make eco`) is not part of `make signoff`. Tried on release 1.3's layout with its own
  extraction (run eco_3), it fixed most slew and capacitance misses but sent 383 nets to the router again, whose
  count rose from 14,136 to 19,489 after two passes. It has not run on release 1.4's layout.
- The power of 139.2 mW at tt is nearly twice the 75 mW for which the specification sizes the grid. Most of it is
  the stores' 99.9 mW, an estimate from their typical-only view against a budget of 5 mW a store. The drop is
  1.53%, inside the 3% limit.
- Mutant 23 of the sign-off command survives (29 of 30 caught, against a bar of 26). It keeps the sample
  store's release flag from clearing, so the stores read port 1 at tone 0 at the first edge inside a core
  reset, which no output shows. The store-read simulation catches it, but the sign-off command refuses a bench
  that reaches inside the design, so its count is unchanged.
- The LEF and Liberty kept in handoff/ are release 1.4's, taken from the run itself, so the `[[rebuilt]]`
  comparison has not yet compared them with another build.
- The bench accepts the first announcement pulse on `s_fab_credit` from edge 16 to 19 after the release of
  `fab_rst_n`, while the interface also allows edge 20, where the reset synchronizer resolves one edge late. The
  bench's reset timing never produces the late case, so it is not exercised.

The design has one level, so flat timing across a hierarchy does not apply. The routing margins of a
routability trial were withdrawn because they kept 45% over the core but not over the die (run routability_2).
The build stamps hash the thread count (NUM_CORES, and ROUTE_CORES for the detailed route) and the inputs'
content, with inputs named relative to the checkout or the build folder, so a build folder serves a checkout at
another path but not another thread count.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` on lock, design, bench, mutants and coverage, the store DRC check on a bad and a good small layout, the flow through placement with its checks, and `signoff --early` on the placed design |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in build/vpe; FLOORPLAN_FORM=A builds the first floorplan's form in place of form B |
| `make place-report`, `make place-congestion` | timing and area by unit, the layout picture, a trial global route |
| `make checks` | the four-state reset simulation and the clock-controller netlist simulation on the synthesized netlist, and the store-read simulation (`make check-store-reads`) on the RTL |
| `make check-cuts` | the cut table of the floorplan: nets across each channel against its tracks, and the logic regions' density |
| `make scan`, `make cts` | scan stitching and the designed clock trees |
| `make grt`, `make route`, `make final` | global route (kept with its overflow, listed by place and layer in build/vpe/grt_overflow.txt), detailed route of twelve passes on ROUTE_CORES threads (14; stops if the global route overflows by more than ROUTE_OVERFLOW_LIMIT, 1,896 tracks, and warns if it overflows at all), fill and GDS, then the store DRC check on that GDS and, where it finds cut-layer markers, the nets at them routed again and fill and GDS again (build/vpe/store_edges/), or the layout before that repair where its router stops |
| `make check-store-drc` | the kit's deck over the stores with each store's own layout, pins and fill counted as metal, on build/vpe/final.gds unless STORE_DRC_GDS names another (part of `make signoff`) |
| `make eco` | post-route repair of slew, capacitance and hold on the layout of `make final`, timed on its own extraction of the routed wires, then fill and GDS in build/vpe/eco.odb and eco.gds (not part of `make signoff`) |
| `make handoff` | the hand-off views in build/vpe/handoff: GDS, LEF, netlists, SPEF and Liberty for each corner, one SDC per mode, the insertion report and the controllers' check on the layout netlist; `make handoff-copy` copies the LEF and Liberty to handoff/ |
| `make signoff` | every stage to the GDS, the hand-off views (which the command compares with handoff/), the `signoff` command in every mode and corner, then the project's own checks on the same layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-scan-shift`, `make check-insertion`, `make check-floorplan` | scan shift simulation through every chain, insertion delay and skew per domain, mode and corner, floorplan and utilization; the first two read build/vpe/final.odb unless SCAN_SHIFT_ODB or INSERTION_ODB names another |
| `make model` | the Murphi models (outside CI) |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), KLayout with its Python module, Verilator 5, Icarus Verilog 13, rumur and gcc, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. build/ holds every result and is not committed.

## Documents

The documents are in doc/: the Chameleon-VPE specification, with its floorplan, clocking and derived budgets; the
Chameleon-VPE interface, which gives every port and register and the outcome wherever requests meet; the
Chameleon-VPE integration notes, on the hand-off views and what the chip must provide; and the Chameleon-VPE
design review, the table of the plan's review findings with their fixes and covering runs.
