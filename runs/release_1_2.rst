===========
Release 1.2
===========

The release run of ``vpe`` with the scan enable tree built by channel segment, whose clock gates' test enables
hang on their registers' enable nets (commit 787354d), and the pass after global placement that draws the cells
strung along the band's edges back toward their nets (commit 019bd65). It is the layout of record from this run
on. It was made in a fresh clone on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record     every stage, the sign-off command, the own checks
   make handoff-copy                                  this run's LEF and Liberty into handoff/
   make handoff-insertion                             the insertion report on the hand-off views
   make handoff-controller                            the controllers on the layout netlist

The clone was at commit 019bd65, and its build folder was carried from run edge_1 (record regression_1), whose
synthesis and floorplan are those of release_1_1 and whose placement, scan, tree and global-route stages ran on
the files of commit 019bd65. The sign-off command read the pending list of commit a6881c0. A second route, of run
tree_3 (run tree_route_1, record regression_1), ran beside it on the same machine.

The verdict of ``make signoff``: **SIGNOFF OPEN** (21 checks passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical, rebuilt; not applicable: lock, frozen, levels, faults, record). The make target failed, since
the own checks check-insertion and check-cuts failed. ``--release`` was not run. The block is not signed off. The
rebuild comparison failed as listed, against the views kept from release 1.1 (the LEF equal, 1,436 to 1,500
Liberty entries apart), and ``make handoff-copy`` then kept this run's views in handoff/.

.. image:: release_1_2/routed.png
   :width: 400

The routed design (flow/layout_image.py on build/vpe/final.odb).

.. image:: release_1_2/markers.png
   :width: 400

The router's 14,136 violation markers after its last pass (flow/congestion_image.py on the router's report). Most
lie at the inner mouth of east_4, the gap between rows 4 and 5 of the east column, where the router led wires
through coefficient store 5's south rows and sample store 3's north rows, in the band at the west gap between
rows 2 and 3, and at the inner mouth of the east gap between rows 1 and 2.

Stages
======

.. table:: Stage times (8 threads)

   ============ ======== ==================================================================================
   stage        time     result
   ============ ======== ==================================================================================
   placement    380 s    342 of 595 cells at the band's edges moved toward their nets in 15 passes
   scan         63 s     8 chains, scan enable tree of 6 levels, 68 clock gates on their registers' nets
   clock tree   318 s    205 delay cells
   global route 778 s    2,475 tracks over after the tree; after the repair and diodes setup -0.209 ns,
                         hold +0.075 ns, 2,323 tracks in the map by place and layer
   route        10,018 s 14,136 violations after nine passes, beside a second route
   final        203 s    fill, report and GDS
   ============ ======== ==================================================================================

.. table:: Router violations after each pass (8 threads)

   ===== ============ ============ ============
   pass  release_1_2  release_1_1  release_1_0
   ===== ============ ============ ============
   0     78,895       74,957       69,605
   1     57,920       53,618       48,445
   2     54,519       50,487       45,978
   3     31,715       25,881       20,520
   4     21,657       16,068       12,295
   5     17,580       12,210       9,220
   6     15,931       10,680       8,059
   7     14,969       9,334        7,301
   8     14,136       8,548        6,547
   ===== ============ ============ ============

The route has 3,251,590 um of wire (met1 899,769, met2 1,123,387, met3 676,660, met4 551,775).

Sign-off
========

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   power         pass     139.7 mW at tt over the workload, 99.9 mW of it in the stores (an estimate)
   ir            pass     1.58% (28.4 mV)
   routing       open     11,774 rule violations in the router's check (8,843 shorts: met1 5,582, met2 2,677,
                          met3 421, met4 163)
   antenna       open     188 nets over a ratio (worst ``capture_coefficient[20]`` on met3, 822 against 400)
   drc           open     2,239 markers (m1.2 1,362, m2.2 531, m1.7 102, m3.2 97, m2.7 58, m4.2 52, and more)
   lvs           open     163 shorts, and 282 wires touching a store's inner met1 at its edge
   slack         open     setup -0.957 ns at ss in func (533 endpoints, -208.0 ns) and capture (532, -207.9 ns);
                          hold +0.028 ns (ff, shift)
   clocks        open     clock slew 168.1 ps at tt on 21 of 8,035 pins, against 150
   electrical    open     slew on 942 pins and capacitance on 134 at ss (worst slew 3.87 ns at a sample store
                          write-address buffer, worst capacitance 403.2 fF on sample store 0's
                          ``write_address[3]`` register)
   rebuilt       open     the views kept from release 1.1 differ (1,436 to 1,500 Liberty entries)
   ============= ======== ==================================================================================

.. table:: Slack by mode and corner (ns)

   ======== ================= ================= =================
   mode     ss setup / hold   tt setup / hold   ff setup / hold
   ======== ================= ================= =================
   func     -0.957 / +0.456   +2.809 / +0.169   +3.880 / +0.065
   shift    +0.717 / +0.318   +5.716 / +0.098   +7.761 / +0.028
   capture  -0.957 / +0.449   +2.809 / +0.167   +3.880 / +0.065
   ======== ================= ================= =================

The credit counter of the fabric egress, the worst path of every earlier release, is no longer the worst: the edge
pass drew its logic from the band's east edge back toward its registers. The worst path now runs from the port
``s_fab_tid[0]`` to the enable of a clock-gate copy in fabric ingress FIFO 1, with the port's input budget.

``scan_en`` in capture, read in OpenSTA on the layout with the sign-off run's ss parasitics and
constraints/vpe_capture.sdc (``report_checks -from scan_en``), meets its bound: the worst fall reaches coefficient
store 3's ``csb0`` at 8.04 ns, 2.973 ns inside the period, against -3.53 ns in release_1_1.

Own checks
==========

* ``check-scan-shift``: PASS, 8 chains, 8,027 registers, 1,244 shift cycles through the routed netlist.
* ``check-floorplan``, ``check-reset-x``, ``check-controller`` (112 captures) and ``check-store-reads``: PASS.
* ``check-cuts``: FAIL (the middle of west_2 at 86 nets over 84 tracks, the band at density 0.665 against 0.60).
* ``check-insertion``: FAIL. At ss in func and capture the latest core sink (a port register of coefficient store
  1) is 3.404 ns against 3.3, and the latest fab sink 3.119 ns against 3.0. Skew is 0.521, 0.344 and 0.375 ns in
  the core, register and fab domains, within 0.6 ns in every mode, and insertion from ``scan_clk`` at ss is
  3.148, 3.196 and 2.894 ns, within its limits.
* ``make handoff-insertion``: FAIL, as check-insertion, on the hand-off's own extraction (release_1_2/insertion_delay.rpt).
* ``make handoff-controller``: PASS, 112 captures in each controller on the layout netlist.

Before and after
================

.. table:: release_1_0, release_1_1 and release_1_2

   ============================== ================ ================ ================
   figure                         release_1_0      release_1_1      release_1_2
   ============================== ================ ================ ================
   global route overflow          1,565 tracks     2,385 tracks     2,475 tracks
   router violations, 9 passes    6,547            8,548            14,136
   sign-off routing (shorts)      6,117 (1,835)    7,960 (5,914)    11,774 (8,843)
   antenna nets                   174              185              188
   DRC markers                    1,277            1,727            2,239
   LVS shorts, edge wires         126, 3           182, 536         163, 282
   setup at ss                    -3.056 ns        -4.622 ns        -0.957 ns
   hold, worst                    -0.014 ns        +0.003 ns        +0.028 ns
   scan_en in capture at ss       not timed        -3.53 ns         +2.973 ns
   insertion at ss, core / fab    3.451 / 3.188 ns 3.544 / 3.062 ns 3.404 / 3.119 ns
   insertion from scan_clk, core  3.184 ns         3.312 ns         3.148 ns
   skew at ss, core               0.583 ns         0.614 ns         0.521 ns
   clock pins over 150 ps at tt   4                24               21
   worst slew / capacitance, ss   2.39 ns, 153.7fF 6.18 ns, 380 fF  3.87 ns, 403 fF
   power at tt                    140.0 mW         141.1 mW         139.7 mW
   static IR drop                 1.67%            1.77%            1.58%
   cell area                      535,678 um2      535,973 um2      536,466 um2
   ============================== ================ ================ ================

Release 1.2 meets again every target that release 1.0 met (core skew in every mode and insertion from
``scan_clk``), keeps hold met, and is better than release 1.0 in setup, by 2.1 ns, and in core and fab insertion.
It is worse than release 1.0, and than release 1.1, in the global route's overflow and every routing figure that
follows from it (router violations, shorts, antennas, DRC, LVS edge wires), in clock slew at tt and in the worst
slew and capacitance at ss. The attempts against those figures are in record regression_1.

What was not run
================

* ``signoff run --release`` was not run, and no ECO or repair ran after the route.
* The paths from ``scan_en`` in shift and at the fast corner were not read apart from the sign-off run.
