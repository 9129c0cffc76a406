==============================
Layer parasitics: rc_1 and rc_2
==============================

Two trials of the flow with the slow corner's layer parasitics scaled toward what the sign-off command extracts,
judged at the global route after the tree. Neither is kept: the flow is again that of run release_1_0 (commit
6256cfc takes the change out).

Why
===

On release_1_0's routed database (``build/vpe/final.odb``), the flow's own estimate from placement with the
platform's layer values (``setRC.tcl``) and the sign-off command's extraction at ss (the kit's maximum rules,
``vpe_ss_100C_1v60.spef`` of ``make handoff``) were compared in one OpenROAD session with the flow's constraints
at the slow corner:

.. table:: Estimate against extraction on release_1_0's routed layout

   ================================ ====================== ======================
   figure                           estimate (placement)   extraction (ss, max)
   ================================ ====================== ======================
   worst setup slack                +0.46 ns               -3.05 ns
   wire capacitance, sum            1                      1.33
   wire capacitance, median net     1                      1.22 (10% 1.00, 90% 1.52)
   nets of 5 to 20 fF               1                      1.30
   nets of 20 to 50 fF              1                      1.35
   nets over 50 fF                  1                      1.35
   ================================ ====================== ======================

The sample is one signal net in 25 with at least two pins (2,135 nets; 1,785 with an estimate over 0.5 fF). The
estimate is taken on the routed cells' places, so the gap holds both the extraction's higher values per um and
the detours of the route. Placement, the tree and the global route's repair judge slew, capacitance and setup on
the estimate, so they repaired toward a design that met setup, and the misses of release_1_0 (setup -3.056 ns,
1,322 slew and 140 capacitance misses at ss) appeared only at sign-off.

What was tried
==============

rc_1 (commit a8746a8, then 0363b73): a layer file for the flow (``flow/layer_rc.tcl``, read through ORFS's
``LAYER_PARASITICS_FILE`` and by the scan and placement-report steps) kept the platform's values at the fast
corner and took each routing layer's capacitance 1.3 times and resistance 1.1 times the platform's at the slow
corner (the maximum rules lie about 11% from nominal). It was built with ``make grt NUM_CORES=8`` from an empty
build folder in a fresh clone. The global-route stage of commit a8746a8 stopped after its slew repair: 625 new
buffers (317 in release_1_0) were legalized by the parasitics update of the incremental route before the stage put
them in their regions, and 281 found no site (DPL-0036, then EST-0104). Commit 0363b73 legalized them outside an
incremental route and routed every net again after each repair.

rc_2: the build of rc_1 through the tree, with the global-route stage of commit a8746a8 changed in one way only:
``estimate_parasitics -placement`` ahead of each ``global_route -start_incremental``, so that the parasitics
update no longer legalizes the new cells. It ran on the same build folder with ``make grt NUM_CORES=8`` (807 s);
that change was not committed.

Results
=======

.. table:: Scaled slow-corner parasitics against release_1_0 (8 threads)

   ================================================ ============== ============== ==============
   figure                                           release_1_0    rc_1           rc_2
   ================================================ ============== ============== ==============
   buffers from placement repair (three passes)     1,099          1,481          same as rc_1
   timing-driven placement, area added              3.40%          4.45%          same as rc_1
   buffers from the tree stage's design repairs     353            602            same as rc_1
   setup after the tree (flow's estimate)           -0.081 ns      -0.685 ns      same as rc_1
   insertion after the tree at slow, core / fab     3.076 / 2.895  3.340 / 3.165  same as rc_1
   global route after the tree, overflow            1,565          3,537          3,537
   buffers from the global route's slew repair      317            625            625
   overflow after that repair and its reroute       not read       6,717          not read
   setup before the global route's timing repair    -0.699 ns      -8.920 ns      -8.372 ns
   setup after the global route's timing repair     +0.036 ns      -2.039 ns      -1.456 ns
   overflow after the timing repair and reroute     not read       6,997          not read
   map by place and layer after the repairs         1,156          not written    6,120
   setup after the diodes (flow's estimate)         -0.543 ns      not reached    -3.763 ns
   ================================================ ============== ============== ==============

The insertion after the tree is the tree report of the clock-tree stage (``4_clock_tree.rpt``) at the slow
corner on the flow's estimate. With the scaled parasitics it reads 3.340 ns in the core domain and 3.165 ns in
the fab domain at the latest sink, against 3.451 and 3.188 ns that release_1_0's extracted layout gave, where the
platform's values had read 3.076 and 2.895 ns. rc_1's setup before the timing repair was read on a route that
overflowed by 6,717 tracks, and its worst path ended at coefficient store 1's port register
(``u_coefficient_store/g_store[1].u_port/capture[3]``); rc_2's repair also ended there (``capture[0]``).
In rc_2's map, the band holds 1,754 of the 6,120 tracks (met2 925, met4 618), and the north edges of coefficient
store 5, sample store 1 and coefficient store 1 368, 341 and 312.

.. image:: rc_1/rc_2_overflow.png
   :width: 400

rc_2's overflow after its repairs (flow/congestion_image.py on ``grt.odb`` and ``overflow_gcells.tsv``, the layers
summed per GCell, yellow to red): most of it at the east mouth of the gap between rows 3 and 4 and in the band
beside it, and over the stores' edges around that gap and the gap between rows 1 and 2.

Findings
========

* The flow's estimate at the slow corner lies a third under the extraction, and the placement that repairs on
  the scaled values is a different one: 382 more buffers from placement repair, 249 more from the tree stage's, a
  timing-driven placement that added 4.45% against 3.40%, and a global route after the tree that overflows by
  3,537 tracks against 1,565. The fabric egress's credit counter stands in a line along the band's east edge in
  this placement too (``credit[19]`` and ``credit[22]`` at x = 990 um, its gates at x = 1,001 um from y = 844 to
  1,695 um after global placement).
* Repairs on the scaled values add wires to a route that already overflows: the global route's slew repair
  doubled its buffers, and its reroutes took the overflow to 6,717 (full route) and, with incremental routes, the
  map to 6,120 tracks. Setup after the diodes read -3.763 ns on the flow's estimate (rc_2), close to what
  release_1_0 read at sign-off, against -0.543 ns on the platform's values.
* The scaled values therefore show at the global route what sign-off reads, but with this floorplan they cannot
  be met there, and the route they give overflows four to five times more. The cause of the misses is not the
  estimate but the congestion and the long nets that the floorplan leaves (record release_1_0, section Causes
  traced after the run). The trials went no further than the global route.

Not done: no detailed route, sign-off run or picture of either trial; a capacitance scale between 1.0 and 1.3 was
not tried, since the figure is measured and a smaller one would hide part of the gap.
