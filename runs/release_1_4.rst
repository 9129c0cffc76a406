===========
Release 1.4
===========

The layout after release 1.3, placed and routed anew, and the layout of record from this run on. It carries both
repairs of release 1.1, the register file's access order and the scan enable tree. The pass after global
placement is bounded by the band's mean cell density and leaves the cells on nets to a store, a channel segment or
a port alone (commit 8446b5a), and the router runs twelve passes on 14 threads in place of nine on 8. It was made
in a fresh clone:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record     every stage, the sign-off command, the own checks
   make handoff-copy                                  this run's LEF and Liberty into handoff/

The clone was at commit 0fc5b6e, and its build folder was carried from a build of commit 8446b5a from an empty
folder through the route, whose stages equal the clone's (every stage up to the route was up to date in the
clone). The final stage and everything after it ran in the clone.

The verdict of ``make signoff``: **SIGNOFF OPEN** (21 checks passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical, rebuilt; not applicable: lock, frozen, levels, faults, record). The make target failed, since
the own checks check-insertion, check-cuts and check-store-drc failed. ``--release`` was not run. The block is not
signed off. The rebuild comparison failed as listed before the run (the LEF equal to release 1.3's, 1,281 to
1,400 Liberty entries apart), and ``make handoff-copy`` then kept this run's views in handoff/.

.. image:: release_1_4/routed.png
   :width: 400

The routed design (flow/layout_image.py on build/vpe/final.odb).

.. image:: release_1_4/markers.png
   :width: 400

The router's 5,950 violation markers after its last pass (flow/congestion_image.py on the router's report). 5,592
lie in the band: about 4,300 between y = 850 and 1,000 um at the inner mouths of west_2 and east_2, about 500
beside the mouth of east_1 and about 400 beside the mouth of west_4. Of the 5,950, 4,527 are shorts and 1,404
metal spacing, 3,870 on met1 and 1,669 on met2.

Cause
=====

Release 1.3's router left 13,038 markers in its last report: 8,503 of them in the band, about 6,600 of those
beside the inner mouth of west_2 (y = 850 to 1,000 um), and 2,682 in east_4 with 380 more at coefficient store
5's south edge. Most are shorts on met1 (7,598 markers on met1, 3,988 on met2). The markers at east_4 follow the
pass after global placement of release 1.2, which moved every cell within 5 um of the band's edge to the mean of
its nets' other pins, however full the place it moved to; it drew store-port and fabric egress logic into the
mouth of east_4 (record regression_1). Beside the mouth of west_2 the cells stand at 66% of the area after
placement and 77% after the global route's repair and diodes in an 87 x 90 um box, against a band mean of 60% and
68%, most of them lane 0's arithmetic.

Two more costs were read on release 1.3's build and not changed here. The tree stage adds 1,225 clock gate copies
(27,589 um2 of ``sdlclkp_4``), and the global route stage 8,010 diodes on 1,063 nets (20,044 um2), up to 55 on one
net where a long wire ends at a store pin with the abstract's 0.06 um2 of gate area. The diodes are needed where
they stand: of the 121 nets with more than 20 diodes, 99 pass the antenna check after the route, and 152 of the
189 nets that fail have no diode. Of the nets whose pins span more than 300 um from south to north, 747 are data
nets (350 mm of the 1,257 mm that all data nets span that way), 40 are scan chain hops (22 mm) and 3 are scan
enable nets.

Change
======

The pass after global placement now moves a cell at the band's edges only as far as its 20 um bin stays within
the band's mean cell density, and leaves every cell on a net to a store, a channel segment or a port where global
placement put it (the patches edge_2 and edge_3 of record regression_2, commit 8446b5a). It moves 134 of 595
cells in 13 passes, 95 of them the fabric egress's credit counter, which release 1.2's pass had been written for.
Its global route repeats run edge_3 of record regression_2 exactly: 1,896 tracks after the tree, 1,679 in the map
by place and layer, 4,009 mm of wire, setup -0.701 ns and hold +0.074 ns after the repair and diodes. The hot spot
at east_4 is gone from the map; coefficient store 5's north edge (208 tracks over and at it), sample store 1's
north edge (155) and the band (425, 278 of them on met4) remain.

The router runs twelve passes (0 to 11) on 14 threads in place of nine on 8 (``ROUTE_CORES``, recorded in the
route stage's stamp, and ``DETAILED_ROUTE_END_ITERATION`` = 11).

.. table:: Router violations after each pass

   ===== ============ ============ ============ ============
   pass  release_1_0  release_1_2  edge_route_1 this route
   ===== ============ ============ ============ ============
   0     69,605       78,895       75,454       72,811
   1     48,445       57,920       54,161       51,208
   2     45,978       54,519       51,701       47,260
   3     20,520       31,715       26,350       24,306
   4     12,295       21,657       16,941       15,634
   5     9,220        17,580       13,981       12,176
   6     8,059        15,931       12,282       10,898
   7     7,301        14,969       11,089       9,375
   8     6,547        14,136       10,237       8,651
   9     (6,142)                                7,789
   10    (4,791)                                6,615
   11    (4,059)                                5,950
   ===== ============ ============ ============ ============

Release 1.0's passes 9 to 11 are those of run route_4, which went on past the nine passes of its release.

Attempts not kept
=================

rip_up_1 is the same placement and tree with 30 rip-up rounds in the global route in place of 5. The overflow
after the tree fell to 992 tracks, but the wire rose to 4,447 mm (+11%) as the route detoured, and setup after the
global route's repair and diodes fell to -4.080 ns (hold +0.057 ns), worse than release 1.0's -3.056 ns at
sign-off. It was not routed.

eco_3 is ``make eco`` tried on release 1.3's routed layout, after the changes of commit fc050eb that let it run
on this version of the tools. On its own extraction it found 169 slew and 63 capacitance violations, added 76
buffers, resized 70 cells and sent 383 nets to the router again, whose count rose from 14,136 to 27,033 in its
first pass and 19,489 in its second. The repair therefore stays outside ``make signoff``; the worst slew and
capacitance wait on a repair that costs the route less.

Route
=====

The route took 13,902 s on 14 threads. Its last pass (pass 11) spent about 40 minutes on one worker near the
end, with one thread busy. The final stage streamed the layout and the check of the kit's rules over the stores
found 143 markers, one of them via.2 on ``sample_rdata[42]``. The repair at the stores' edges, which routes that
net again, stopped at its router's start:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fabric_ingress/g_peer\[2\].holding$_DFFE_PN0P_/RESET_B does not have access point

The pin lies on a net that the repair had not touched. The first run of ``make signoff`` failed there; the final
stage now keeps the layout streamed before the repair when the repair stops (commit 4139f18, with the message fixed
in commit 0fc5b6e), and check-store-drc counts the marker. The signed-off layout is that layout.

Sign-off
========

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   power         pass     139.2 mW at tt over the workload, 99.9 mW of it in the stores (an estimate)
   ir            pass     1.53% (27.6 mV) on VSS, 1.19% on VDD
   routing       open     5,541 rule violations in the router's check; 1,708 shorted net pairs; the short
                          rules count 4,167 (met1 2,669, met2 1,225, met3 216, met4 57)
   antenna       open     178 nets over a ratio (worst ``capture_coefficient[13]`` on met1, 823 against 400)
   drc           open     1,180 markers (m1.2 707, m2.2 314, m1.7 55, m3.2 44, m2.7 21, ct.2 13, m1.1 7,
                          m4.2 7, m2.1 6, m3.7 2, via.1a_b 2, via.2 2); the stores are black boxes
   lvs           open     114 shorts, and 440 wires touching a store's inner met1 at its edge
   slack         open     setup -0.933 ns at ss in func (455 endpoints, -125.2 ns) and capture (450, -124.2 ns);
                          hold +0.028 ns (ff, shift)
   clocks        open     clock slew 154.7 ps at tt on 10 of 8,035 pins, against 150
   electrical    open     slew on 977 pins and capacitance on 133 at ss (worst 2.86 ns at a sample store
                          write-address gate and its diodes, 141.4 fF at sample store 1's ``dout1[15]``)
   rebuilt       open     the views kept from release 1.3 differ (1,281 to 1,400 Liberty entries)
   ============= ======== ==================================================================================

The worst setup path runs from the port ``s_fab_tid[0]`` to the enable of a fabric ingress clock-gate copy, as in
release 1.3. Setup in shift is +0.384 ns at ss. Hold is +0.028 ns at ff in shift and +0.057 ns at ff in func.
``scan_en`` in capture, read in OpenSTA as in release 1.3 (``report_checks -from scan_en`` with the sign-off run's
ss parasitics and constraints/vpe_capture.sdc), reaches coefficient store 3's ``csb0`` at 7.373 ns, 3.635 ns inside
the period.

Own checks
==========

* ``check-scan-shift``: PASS, 8 chains, 8,027 registers, 1,244 shift cycles through the routed netlist.
* ``check-floorplan``, ``check-reset-x``, ``check-controller`` (112 captures) and ``check-store-reads``: PASS.
* ``check-cuts``: FAIL, as in release 1.3 (the middle of west_2 at 86 nets over 84 tracks, the band at density
  0.665 after the estimated repair against 0.60).
* ``check-insertion``: FAIL. At ss in func and capture the latest core sink, coefficient store 1's ``clk1``, is at
  3.500 ns against 3.3, and the latest fab sink 3.180 ns against 3.0. Skew at ss is 0.592, 0.258 and 0.491 ns in
  the core, axi and fab domains, in every mode, and the insertion from ``scan_clk`` 3.195, 3.088 and 2.941 ns.
* ``check-store-drc``: FAIL, 143 markers over the stores (m1.2 46, m1.7 2, m2.2 68, m2.7 3, m3.2 15, m3.7 1, m4.2
  7, via.2 1): 98 at sample store 1, 40 at coefficient store 5, 4 at coefficient store 2 and 1 at coefficient store
  3.

Before and after
================

.. table:: release_1_0, release_1_3 and release_1_4

   ================================= ================= ================= =================
   figure                            release_1_0       release_1_3       release_1_4
   ================================= ================= ================= =================
   overflow after the tree           1,565 tracks      2,475 tracks      1,896 tracks
   router violations                 6,547 (9 passes)  14,115 (9 and 3)  5,950 (12 passes)
   sign-off routing check            6,117             11,784            5,541
   shorted net pairs                 1,835             4,107             1,708
   short rule markers                not in record     8,870             4,167
   antenna nets                      174               189               178
   DRC markers outside the stores    1,277             2,235             1,180
   DRC markers over the stores       not measured      186               143 (1 via.2)
   LVS shorts, edge wires            126, 3            163, 282          114, 440
   clock pins over 150 ps at tt      4 (159.9 ps)      21 (168.1 ps)     10 (154.7 ps)
   pins over slew / capacitance, ss  not read          949 / 135         977 / 133
   worst slew, capacitance at ss     2.39 ns, 153.7 fF 3.87 ns, 403.2 fF 2.86 ns, 141.4 fF
   setup at ss                       -3.056 ns         -0.956 ns         -0.933 ns
   hold, worst                       -0.014 ns         +0.028 ns         +0.028 ns
   ``scan_en`` in capture            not timed         +2.972 ns         +3.635 ns
   skew at ss, core                  0.583 ns          0.521 ns          0.592 ns
   insertion at ss, core / fab       3.451 / 3.188 ns  3.404 / 3.119 ns  3.500 / 3.180 ns
   insertion from scan_clk, core     3.184 ns          3.148 ns          3.195 ns
   power at tt                       140.0 mW          139.7 mW          139.2 mW
   static IR drop                    1.67%             1.58%             1.53%
   cell area                         535,678 um2       536,466 um2       535,132 um2
   ================================= ================= ================= =================

Release 1.0's shorts are the sign-off command's count of shorted net pairs, which its record gives beside the
routing check's total; release 1.3's record gave the short rule markers, so both counts are listed. Release 1.4
keeps every target that release 1.3 meets (core skew in every mode, the insertion from ``scan_clk``, hold and
``scan_en`` in capture) and is better than release 1.0 in the router's count, the routing check, the shorts, DRC,
the LVS shorts, the worst clock slew, the worst capacitance and setup. It is worse than release 1.0 in the global
route's overflow (1,896 against 1,565 tracks), antenna nets (178 against 174), the wires at a store's inner met1
(440 against 3), the count of clock pins over 150 ps (10 against 4), the worst slew (2.86 against 2.39 ns) and
the core insertion at the latest sink (3.500 against 3.451 ns), and against release 1.3 the edge wires, the core
and fab insertion and the core skew (0.592 against 0.521 ns, inside the limit) moved the wrong way. The edge wires
gather at sample store 1's north edge (the mouth of east_2) and coefficient store 5, where the store DRC check's
markers stand too.

What was not run
================

* ``signoff run --release`` was not run. ``make handoff-insertion`` and ``make handoff-controller`` were not run
  on this layout.
* ``make eco`` was not run on this layout; its trial on release 1.3 (eco_3) is above.
* The repair at the stores' edges did not run to its end on this layout (DRT-1231), and the remedy that the tool
  notes give for that error, taking the wires off the net at the pin too and routing again, is not in the flow.
* The router's passes beyond twelve were not run.
