===========
Release 1.1
===========

The release run of ``vpe`` with the register file's access order and the timing of ``scan_en`` in shift and
capture, and the layout of record from this run on. It was made in a fresh clone on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record     every stage, the sign-off command, the own checks
   make handoff-insertion                             the insertion report on the hand-off views
   make handoff-controller                            the controllers on the layout netlist

The clone started at commit 138f1e5 with an empty build folder and was brought forward as the flow was mended,
so that each stage ran again where its inputs had changed: synthesis and floorplan at 138f1e5, placement, scan
and the clock tree at c939704, and the global route, detailed route and GDS at b6bdb12. The stages' inputs
are those of every commit from b6bdb12 on, and the sign-off command and the own checks ran at commit 1738765 for the configuration and 2567887 for the pending list (neither is an input of a stage).

The verdict of ``make signoff``: **SIGNOFF OPEN** (21 checks passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical, rebuilt; not applicable: lock, frozen, levels, faults, record). The make target failed, since the own
checks check-insertion and check-cuts failed. ``--release`` was not run; the same checks would fail under it. The
block is not signed off. The rebuild comparison failed as listed, against the views kept from release 1.0, and
``make handoff-copy`` then kept this run's LEF and Liberty in handoff/.

.. image:: release_1_1/routed.png
   :width: 400

The routed design (flow/layout_image.py on build/vpe/final.odb): ten stores in dark grey, the logic band between
the two store columns coloured by unit, and the gaps between the store rows holding the port and channel cells.

.. image:: release_1_1/markers.png
   :width: 400

The router's 8,548 violation markers after its last pass (flow/congestion_image.py on the router's report,
yellow to red by count per pixel).

What changed
============

* The register file takes waiting accesses in the order in which they were presented, and the write first when a
  read and a write are presented in the same cycle (commit 138f1e5). The coefficients run of the bench checks the
  order and the data that each read returns; on the register file before the change it stops with five errors,
  the first ``R1 presented at core edge 49817 was taken at 49831, after W2 presented at 49823 and taken at 49825``.
* ``scan_en`` is timed in shift, against ``scan_clk`` with the scan ports' 18 ns budget, and in capture, where its
  fall is bounded by one ``core_clk`` period to every scan enable, clock-gate test enable and SRAM chip select
  (commit 55f9c5c). Both modes had held it constant by case analysis, so no sign-off mode timed it.
* The scan stage builds a tree for the scan enable (commit ddb8a50). Left to repair_design, the enable of 8,027
  registers was a chain of twenty ``buf_16``, each driving about 100 loads, 21.7 ns long at ss on placement
  parasitics:

  .. code-block:: text

     Startpoint: scan_en (input port)   Endpoint: u_fabric_egress/u_fifo/g_entry[15].word[54]$_DFF_P_/SCE
       Fanout   Cap     Slew    Delay     Time
           90  0.479   0.721    0.732    0.780 ^ input213/X (clkbuf_16)
           99  0.506   0.768    0.928    1.708 ^ load_slew5717/X (buf_16)
          ...  (18 more buf_16 of 98 to 127 loads)
          127  0.601   0.905    1.058   21.625 ^ u_fabric_egress/wire5659/X (buf_16)
                                       -11.13   slack against capture's 11.111 ns

  The tree groups the registers by region and place, 32 at most on a ``buf_4``, then 12 at most on a ``buf_8``,
  four levels up to one root behind the port buffer. On this run's stitched placement, with placement
  parasitics at ss, the enables arrive within 4.62 ns, and the worst path from ``scan_en`` is coefficient store
  3's chip select at 6.71 ns.

Stages
======

.. table:: Stage times (8 threads)

   ============ ======= ==================================================================================
   stage        time    result
   ============ ======= ==================================================================================
   synthesis    51 s    51,829 cells and 10 stores
   floorplan    254 s   form B, die 1,706.36 x 2,322.88 um
   placement    470 s
   scan         96 s    8 chains, longest 1,180 registers, scan enable tree of 4 levels
   clock tree   490 s   1,816 tree cells, 209 delay cells; setup +0.083 ns, hold +0.047 ns after repair
   global route 784 s   2,385 tracks over; after its repairs and diodes setup -0.580 ns, hold +0.050 ns
   route        6,902 s 8,548 violations after nine passes
   final        162 s   fill, report and GDS
   ============ ======= ==================================================================================

Two earlier starts of the global route stage stopped after its first repair. repair_design added 330 buffers,
117 of them long-wire buffers that found no site within 500 sites and 100 rows, and the failed legalization ran
inside the parasitics update that each netlist change made during the incremental route, so the stage ended on
EST-0104 (``inconsistent parasitics state``). A wider search in the stage's own legalization (commit cefbf00)
did not reach that update. The stage now opens each incremental route on placement parasitics (commit b6bdb12),
and the new cells join their regions before they are legalized, as in release 1.0.

The global route after the tree overflows by 2,385 tracks (met1 582, met2 404, met3 506, met4 893) against
release 1.0's 1,565, and its map by place and layer after the repair reads 2,009 tracks against 1,156: 566 in
the band (345 on met4), 514 over and at the north edge of coefficient store 5, and the rest at the other stores'
edges and in the west gaps. The route's overflow limit was raised to 2,385 to route it (commit cefbf00). Of the
guide segments in overflowing GCells, 2.9% belong to the scan enable tree; the lanes', stores' and fabric units'
nets take the rest, as in release 1.0, on a placement that moved with the changed netlist.

Detailed route
==============

.. table:: Router violations after each pass (8 threads)

   ===== ============ ============
   pass  release_1_1  release_1_0
   ===== ============ ============
   0     74,957       69,605
   1     53,618       48,445
   2     50,487       45,978
   3     25,881       20,520
   4     16,068       12,295
   5     12,210       9,220
   6     10,680       8,059
   7     9,334        7,301
   8     8,548        6,547
   ===== ============ ============

The route has 3,245,421 um of wire (met1 899,810, met2 1,120,325, met3 671,854, met4 553,433) and 490,320 vias,
in 115 minutes against release 1.0's 93.

Sign-off
========

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   power         pass     141.1 mW at tt over the workload, 99.9 mW of it in the stores (an estimate)
   ir            pass     1.77% (31.8 mV)
   routing       open     7,960 rule violations in the router's check (5,914 shorts: met1 3,734, met2 1,803,
                          met3 300, met4 77; met1 spacing 1,242, met2 644)
   antenna       open     185 nets over a ratio (worst ``capture_coefficient[17]`` on met3, 877 against 400)
   drc           open     1,727 markers (m1.2 1,115, m2.2 413, m1.7 77, m3.2 53, m2.7 29, m4.2 20, and 20 more)
   lvs           open     182 shorts, and 536 wires touching a store's inner met1 at its edge
   slack         open     setup -4.622 ns at ss in func (563 endpoints, -232.8 ns) and capture (609, -391.6 ns);
                          hold +0.003 ns (ff, shift)
   clocks        open     clock slew 157.0 ps at tt on 24 of 8,035 pins, against 150
   electrical    open     slew on 1,100 pins and capacitance on 146 at ss (worst slew 6.18 ns at coefficient
                          store 4's chip-select buffer, worst capacitance 380 fF on its ``nand2_1``)
   rebuilt       open     the views kept from release 1.0 differ (LEF, and 1,545 to 1,581 Liberty entries)
   ============= ======== ==================================================================================

The design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, crossings, sdc,
constrained, exceptions, grid, parasitics, corners, placement, macros and goals checks passed: throughput 1,536
cycles a symbol, latency 14 cycles, 51,829 cells, mutants 29 of 30 and 20 of 20.

.. table:: Slack by mode and corner (ns)

   ======== ================= ================= =================
   mode     ss setup / hold   tt setup / hold   ff setup / hold
   ======== ================= ================= =================
   func     -4.622 / +0.445   +2.714 / +0.152   +3.824 / +0.057
   shift    +0.449 / +0.263   +5.570 / +0.064   +7.663 / +0.003
   capture  -4.622 / +0.445   +2.714 / +0.152   +3.824 / +0.057
   ======== ================= ================= =================

The worst path is again the fabric egress's credit counter (``credit[18]`` to ``credit[21]``). Shift, where
``scan_en`` now carries its 18 ns budget, meets setup and hold at every corner.

``scan_en`` in capture
----------------------

The sign-off run gives only each mode's worst path, so the paths from ``scan_en`` were read in OpenSTA on the
layout with the sign-off run's extracted parasitics and constraints/vpe_capture.sdc (report_checks -from
scan_en, at ss and ff). At ff they meet the bound by 6.26 ns. At ss the fall reaches coefficient store 4's
``csb0`` at 14.54 ns against 11.01, a miss of 3.53 ns: the store's chip-select gate, a ``nand2_1``, drives
380 fF of routed wire and antenna diodes with a 6.07 ns slew, the same net that is worst in the electrical check.

.. code-block:: text

     Fanout   Cap     Slew    Delay     Time
         84  0.471   0.318    0.443    4.728 v max_length6179/X (buf_16)
          1  0.008   0.210    0.622    5.350 ^ u_coefficient_store/g_store[4].u_sram/_2_/Y (inv_1)
          2  0.128   0.980    0.914    6.264 ^ u_coefficient_store/g_store[4].u_sram/place5356/X (buf_2)
          3  0.380   6.067    4.715   10.979 v u_coefficient_store/g_store[4].u_sram/_5_/Y (nand2_1)
          1  0.058   0.276    2.684   13.663 v u_coefficient_store/g_store[4].u_sram/place4583/X (buf_4)
         46  0.364   0.283    0.370   14.369 v u_coefficient_store/g_store[4].u_sram/wire6052/X (buf_12)
                    0.565    0.168   14.538 v u_coefficient_store/g_store[4].u_sram/u_macro/csb0
                                      -3.530   slack (VIOLATED) against max_delay 11.111

The same reading on shift at ss and ff had not ended when the record was written; shift's paths from ``scan_en``
are among those that the sign-off run judged in full there.

Own checks
==========

* ``check-scan-shift``: PASS, 8 chains, 8,027 registers, 1,244 shift cycles through the routed netlist.
* ``check-floorplan``, ``check-reset-x``, ``check-controller`` (112 captures) and ``check-store-reads``: PASS.
* ``check-cuts``: FAIL (the middle of west_2 at 86 nets over 84 tracks, the band at density 0.665 against 0.60).
* ``check-insertion``: FAIL. At ss in func and capture the latest core sink (a read capture register) is
  3.544 ns against 3.3 with skew 0.614 ns against 0.6, and the latest fab sink 3.062 ns against 3.0; in shift at
  ss the core domain reads 3.312 ns and skew 0.615 ns. The hand-off's own extraction gives 3.536 and 3.055 ns
  (release_1_1/insertion_delay.rpt, from ``make handoff-insertion``).
* ``make handoff-controller``: PASS, 112 captures in each controller on the layout netlist (224 pulses, 8.000 ns
  wide for fab).

Before and after
================

.. table:: release_1_0 and release_1_1

   ============================== ================ ================
   figure                         release_1_0      release_1_1
   ============================== ================ ================
   global route overflow          1,565 tracks     2,385 tracks
   router violations, 9 passes    6,547            8,548
   sign-off routing (shorts)      6,117 (1,835)    7,960 (5,914)
   antenna nets                   174              185
   DRC markers                    1,277            1,727
   LVS shorts, edge wires         126, 3           182, 536
   setup at ss                    -3.056 ns        -4.622 ns
   hold, worst                    -0.014 ns        +0.003 ns
   insertion at ss, core / fab    3.451 / 3.188 ns 3.544 / 3.062 ns
   skew at ss, core               0.583 ns         0.614 ns
   clock pins over 150 ps at tt   4                24
   power at tt                    140.0 mW         141.1 mW
   static IR drop                 1.67%            1.77%
   cell area                      535,678 um2      535,973 um2
   ============================== ================ ================

The layout is worse than release 1.0's in routing, DRC, LVS, setup and insertion; only hold now meets. The
placement moved with the changed netlist and the scan enable tree, and the global route's larger overflow, most
of it in the band and over coefficient store 5, carried into the router's violations.

What was not run
================

* ``signoff run --release`` was not run.
* The paths from ``scan_en`` in shift were not read apart from the sign-off run's worst paths.
* No repair or ECO ran after the route, and the capture miss of ``scan_en`` was not mended.
