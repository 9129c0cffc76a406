============
regression_2
============

Attempts to win back the route that release_1_2 lost to its edge pass, while keeping what release 1.2 meets (core
skew in every mode, the insertion from ``scan_clk``, hold and ``scan_en`` in capture). Four placements were judged
at the global route and the two best were routed and signed off. Neither keeps every target that release 1.2
meets, so release_1_2 stays the layout of record and the flow in the tree is unchanged. Each attempt's change is
kept beside this record as a patch (``git diff`` output) that applies to commit 85d14ed; none is applied in the
tree or used by the build and CI.

Cause
=====

The edge pass of release 1.2 moves every cell within 5 um of the band's edge to the mean of its nets' other pins.
It ignores how full the destination is, and nearly a third of the moved cells landed in 20 um bins filled to 0.66
to 0.85 at global placement, against a band mean of 0.61. Many of them are store-port and fabric logic on nets
that reach a store, a channel segment or a port beyond the band's edge, and those pins draw them to the edge
beside a gap. In the 30 um of the band beside the busiest mouths the cells stand at 0.82 to 0.92 (west_2) and 0.69
to 0.79 (east_4) after legalization in every build read, release 1.0's among them, against 0.61, and every wire
between the band and a gap turns there.

Attempts at the global route
============================

Each attempt was built from the synthesis and floorplan of release_1_2 with ``make grt NUM_CORES=8``. All of them
keep the register file's access order and the scan enable tree of release 1.2 and differ from it only in
placement.

edge_2 (edge_2.patch) bounds the edge pass. A cell still moves toward the mean of its nets' other pins, but only as
far as it finds room: it takes the point nearest that mean, on the line back to where it stands, whose 20 um bin
stays within the band's mean cell density (0.610) with the cell added. The pass moved 299 of 595 cells in 13
passes, and the credit counter's logic of the fabric egress still came to stand between y = 1,324 and 1,500 um.

spread_1 (spread_1.patch on edge_2) adds routability-driven global placement with its target density bounded at
0.70. Left unbounded, the mode raised the target density to 0.73 and beyond. Bounded, it stopped when its target
would pass 0.70 (GPL-0053), took back its inflation to the snapshot of least estimated congestion (1.217, at a
target of 0.682), and left 853 cells at the band's edges, of which the pass moved 435.

mouth_1 (mouth_1.patch on edge_2) keeps a strip of the band 20 um deep, from 10 um south to 10 um north of each of
the twelve gaps, free during global placement as a soft blockage, and the pass moves no cell into it.

edge_3 (edge_3.patch on edge_2) leaves every cell on a net that reaches a store, a channel segment or a port where
global placement put it, since 41 of the 58 cells that edge_2 moved to between y = 800 and 1,000 um were on a net to a store's pins. The
pass then moves 134 cells, 95 of them the fabric egress's, where edge_2 moves 299.

.. table:: Attempts at the global route (8 threads)

   ============================================= ============ ============ ============ ============ ============
   figure                                        edge_1       edge_2       spread_1     mouth_1      edge_3
   ============================================= ============ ============ ============ ============ ============
   overflow after the tree (tracks)              2,475        1,873        1,925        2,373        1,896
   overflow map after the repair (tracks)        2,323        2,075        1,796        2,300        1,679
   wire after the tree (mm)                      4,098        4,038        4,044        4,099        4,009
   setup after the diodes, route parasitics (ns) -0.209       -0.097       -0.267       -0.019       -0.701
   hold after the diodes (ns)                    +0.075       +0.050       +0.045       +0.055       +0.074
   ============================================= ============ ============ ============ ============ ============

edge_1 is the build of release_1_2 (record regression_1). The bound takes 602 tracks off the overflow after the
tree and improves setup at the global route. The hot spot at the mouth of east_4 is gone from edge_2's map, but
new ones stand at the mouth of east_2 (sample store 1's north edge, 147 tracks) and at coefficient store 5's north
edge (182 and 116 tracks over and at the edge), and the band still takes 440. mouth_1 brought the east_4 hot spot
back (273 tracks in east_4, 194 over coefficient store 5's south edge), for a reason not traced. edge_3 gives the
shortest wire and the smallest map, but setup at the global route falls to -0.701 ns. None of the four reaches
release 1.0's 1,565 tracks after the tree.

Routed attempts
===============

edge_2 and spread_1, the two with the least overflow after the tree and the least in the map, were routed side by
side in fresh clones, their build folders carried from the runs above, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``. Each clone's route overflow limit was set to its own global route (1,873 and 1,925
tracks). Run edge_route_1 is edge_2 routed, run spread_route_1 is spread_1 routed. The sign-off command read the
pending list of commit 85d14ed, which lists no rebuild comparison, so both verdicts are SIGNOFF FAIL on
``rebuilt`` (each layout's Liberty differs from release 1.2's kept views in 1,435 to 1,499 entries, as any new
layout's must) with the other checks open as in release 1.2.

.. table:: Router violations after each pass (8 threads, two routes side by side)

   ===== ============== ============== ============
   pass  edge_route_1   spread_route_1 release_1_2
   ===== ============== ============== ============
   0     75,454         76,657         78,895
   1     54,161         53,860         57,920
   2     51,701         51,825         54,519
   3     26,350         28,123         31,715
   4     16,941         18,836         21,657
   5     13,981         15,562         17,580
   6     12,282         13,504         15,931
   7     11,089         12,146         14,969
   8     10,237         11,079         14,136
   ===== ============== ============== ============

The routes took 9,433 s and 10,181 s.

.. table:: The routed attempts against release 1.0 and release 1.2 (sign-off command and own checks)

   ============================== ================ ================ ================ ================
   figure                         release_1_0      release_1_2      edge_route_1     spread_route_1
   ============================== ================ ================ ================ ================
   global route overflow          1,565 tracks     2,475 tracks     1,873 tracks     1,925 tracks
   router violations, 9 passes    6,547            14,136           10,237           11,079
   sign-off routing (shorts)      6,117 (1,835)    11,774 (8,843)   9,516 (7,210)    10,372 (7,796)
   antenna nets                   174              188              209              186
   DRC markers                    1,277            2,239            1,712            2,106
   LVS shorts, edge wires         126, 3           163, 282         188, 287         187, 252
   setup at ss                    -3.056 ns        -0.957 ns        -1.008 ns        -1.353 ns
   setup at ss in shift           not read         +0.717 ns        -0.066 ns        -0.356 ns
   hold, worst                    -0.014 ns        +0.028 ns        -0.054 ns        +0.030 ns
   scan_en in capture at ss       not timed        +2.973 ns        -0.555 ns        +3.570 ns
   insertion at ss, core / fab    3.451 / 3.188 ns 3.404 / 3.119 ns 3.450 / 3.060 ns 3.499 / 3.177 ns
   insertion from scan_clk, core  3.184 ns         3.148 ns         3.151 ns         3.191 ns
   skew at ss, core               0.583 ns         0.521 ns         0.535 ns         0.632 ns
   clock pins over 150 ps at tt   4 (159.9 ps)     21 (168.1 ps)    19 (162.4 ps)    15 (157.0 ps)
   worst slew / capacitance, ss   2.39 ns, 153.7fF 3.87 ns, 403 fF  5.53 ns, 522 fF  3.32 ns, 413 fF
   pins over slew / capacitance   not read         942 / 134        1,302 / 164      1,357 / 171
   power at tt                    140.0 mW         139.7 mW         140.1 mW         140.9 mW
   static IR drop                 1.67%            1.58%            1.54%            1.58%
   cell area                      535,678 um2      536,466 um2      534,889 um2      537,888 um2
   ============================== ================ ================ ================ ================

edge_route_1 is better than release_1_2 in the global route, the router's violations, the sign-off routing check,
DRC, fab insertion and clock slew, but it misses hold by 0.054 ns at ff in shift (30 endpoints) and 0.036 ns in
func and capture (16).
The worst hold path runs from the port ``s_line_tlast`` into a line ingress skid register. The worst setup path
runs from the fabric egress's ``beat_step`` to its CRC state, and a reset path from ``fab_rst_n`` misses in shift
by 0.066 ns. The fall of ``scan_en`` in capture reaches coefficient store 4's ``csb0`` 0.555 ns late, through a
``nand2_1`` of the store's select logic that drives 0.339 pF with a 5.4 ns slew (the worst slew of the layout).
Antennas, LVS shorts, the store-edge wires and the worst slew and
capacitance are worse than release 1.2's. spread_route_1 keeps hold (+0.030 ns) and is better than release 1.2 in
the route, the sign-off routing check, DRC, antennas, the store-edge wires and clock slew, but core skew at ss rises to 0.632 ns (from a lane register to
coefficient store 0's port-1 clock) and misses in func, shift and capture, and setup falls to -1.353 ns on a sample
store write-address register.

``scan_en`` in capture was read in OpenSTA like release_1_2's (``report_checks -from scan_en`` with the sign-off
run's ss parasitics and constraints/vpe_capture.sdc). Scan shift passes through both routed netlists (8 chains, 8,027 registers), as do the floorplan, reset, controller and
store-read checks. check-cuts fails as in release 1.2.

.. image:: regression_2/edge_route_1_markers.png
   :width: 400

edge_route_1's 10,237 markers (flow/congestion_image.py on the router's report): the band at west_2's mouth, the
mouths of east_1 and east_2, where the router led wires through sample store 1's north rows, and coefficient
store 5's north edge. The mouth of east_4 is nearly clear.

.. image:: regression_2/spread_route_1_markers.png
   :width: 400

spread_route_1's 11,079 markers.

Outcome
=======

Neither routed attempt keeps every target that release 1.2 meets, edge_route_1 losing hold and ``scan_en`` in
capture and spread_route_1 core skew, so release_1_2 stays the layout of record, and its figures stand in the README and signoff/pending. The best
figures reached with both repairs were edge_route_1's for the global route (1,873 tracks after the tree, with
edge_3's map at 1,679 tracks), the router (10,237), the sign-off routing check (9,516 with 7,210 shorts) and DRC
(1,712), and spread_route_1's for antennas (186), the store-edge wires (252) and clock slew (15 pins, 157.0 ps).
Every one of them is still worse than release 1.0's. What remains of the cause is the band's vertical tracks
(the band alone takes 425 to 585 tracks of each map), the mouths of west_2, east_1 and east_2 and coefficient store
5's north edge, which move from placement to placement, and the scan enable tree's extra wire (record
regression_1).

What was not run
================

* Attempts mouth_1 and edge_3 were not routed.
* No hold or slew repair ran after either route (``make eco`` was not run), and ``signoff run --release`` was not
  run.
* The hand-off insertion and controller checks were not run on the routed attempts.
