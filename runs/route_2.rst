=======
Route 2
=======

The second layout carried to the GDS and the full sign-off run, and the first from the frozen RTL (commit 19d40db).
It was built from an empty build folder with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 6b63194,
so every stage ran again: synthesis, the floorplan of commit f8dbf48 (gaps of 38.86 um), placement with the soft
blockages over the gap ends of commit baf74fd, scan stitching, the designed clock trees, global and detailed
route, fill and the GDS. It also carries the three faults of the flow that run route_1 found. The global route
still overflows, so the layout has open and shorted wires.

.. image:: route_2/routed.png
   :width: 400

The picture is the flow's final report image, scaled down with ImageMagick: macros in blue, and a white cross
for each of the router's violation markers. The markers fill the spine and the fabric column from end to end,
and cross the east column between rows 2 and 4.

Stages
======

.. table:: Stage times (8 threads)

   ============ ======= ==================================================================================
   stage        time    result
   ============ ======= ==================================================================================
   synthesis    81 s    51,384 cells and 10 stores, 438,897 um\ :sup:`2` with scan flops
   floorplan    153 s   die 1,712.58 x 2,287.52 um, starting utilization 45.3%
   placement    598 s   utilization after placement 46.1%
   scan         113 s   8 chains, 8,141 registers
   clock tree   725 s   latest register core 4.241 ns, fab 3.190 ns at ss with estimated wires; after
                        repair setup -0.058 ns, hold +0.051 ns
   global route 860 s   11,983 GCells overflow, setup -2.629 ns and hold -0.068 ns on its parasitics
   route        3,404 s 79,356 violations after the first pass, 53,906 after the second
   final        345 s   fill, final report, GDS and the fill streamed onto the kit's fill layers
   ============ ======= ==================================================================================

Global route
============

The flow's global route after the tree overflowed by 11,983 GCells, against 16,076 in run route_1:

.. code-block:: text

   met1            235292        122724           52.16%             4 /  1 / 2387
   met2            237130        164273           69.28%             1 /  5 / 7067
   met3            195998         71148           36.30%             4 /  1 / 961
   met4            129598         72179           55.69%             1 /  3 / 1568
   Total           798018        430324           53.92%            10 / 10 / 11983

The trial route of the placed design with the same floorplan and blockages gave 5,585 GCells (trial 38 of run
routability_6), so the tree, the scan chains and the repair after the tree, or the flow's own settings, double
the overflow, most of it vertical on met2. The flow's route allows 5 extra iterations and the trial 30. The same
route with 30, run on a copy of this build's clock-tree database, ended at 15,353 GCells with 13% more wire, so the
iteration count is not the cause. Which of the other differences is, was not measured in this run. The jumper
repair inserted 394 jumpers on 341 nets and left 687 nets over the antenna ratio.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 79356.     (pass 0)
   [INFO DRT-0199]   Number of violations = 53906.     (pass 1)
   Short                0  27404     19   9614      6   3497     26   1745
   Metal Spacing        0   6716      0   1657      0   1756      0   1394
   [INFO ANT-0002] Found 738 net violations.

The route has 3,036,994 um of wire and 442,690 vias. Shorts are still four fifths of the violations.

Sign-off
========

The sign-off command judged the layout with the parasitics that it extracted, and wrote runs/signoff.csv. Its
verdict was SIGNOFF FAIL. Eighteen checks passed. Grid, power, IR and parasitics failed only because their rows
in signoff/pending no longer covered a miss, since the fixes that route_1 called for now hold, and those rows are
removed. Seven checks stay open.

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   grid          pass     every supply pin on its net, the clock-tree cells included
   power         pass     134.7 mW at tt over the workload, 99.9 mW of it in the stores (an estimate, since
                          their view is typical only)
   ir            pass     0.46% (8.4 mV), each rail fed over its 152 pin shapes on met5 at the west and east
                          edges
   parasitics    pass     every loaded net has parasitics
   constrained   pass     the scan ports have port delays in every mode
   routing       open     17,341 rule violations and 15,918 shorts, 3,036,994 um of wire
   antenna       open     738 nets
   drc           open     18,136 markers (m1.2 11,108, m2.2 5,193, m1.7 530, m3.2 458, m4.2 397); density
                          is not checked
   lvs           open     1,605 shorts, 30,339 wires touching the stores' inner met1
   slack         open     setup -2.953 ns (ss, func and capture), hold -0.298 ns (ss, shift)
   clocks        open     clock slew 389 ps at tt on 2,559 of 8,149 pins, fab port skew 0.606 ns
   electrical    open     slew on 721 pins and capacitance on 241 pins at ss
   ============= ======== ==================================================================================

Slack by mode and corner (ns):

.. table::

   ======== ================= ================= =================
   mode     ss setup / hold   tt setup / hold   ff setup / hold
   ======== ================= ================= =================
   func     -2.953 / +0.095   +3.395 / -0.025   +3.951 / -0.058
   shift    -0.834 / -0.298   +5.216 / -0.251   +7.571 / -0.207
   capture  -2.953 / +0.095   +3.395 / -0.025   +3.951 / -0.058
   ======== ================= ================= =================

The worst setup path runs from lane 3's output shift register to a data register of the fabric egress, across
the east column, and 340 endpoints miss at ss. Setup was -2.629 ns on the global route's parasitics, so the
detailed route's detours cost another 0.32 ns. In shift, 73 endpoints miss setup at ss, the worst from
``fab_rst_n`` into the line ingress, and the worst hold path is a fabric ingress FIFO pointer into its own
synchronizer. The worst slew is 9.54 ns at coefficient store 2's ``csb1``, whose driver sees 446 fF of wire.

Own checks
==========

The project's checks ran on the same layout. The scan shift simulation of the routed netlist passed (8 chains,
8,141 registers, 1,244 shift cycles), and so did the floorplan check (starting utilization 45.3%) and the
four-state reset and clock-controller simulations of the synthesized netlist. The insertion check failed at ss
in every domain and mode (route_2/insertion.txt):

.. table:: Insertion and skew at ss, func mode (max / skew in ns)

   ============= ============= ============= =============
   run           core          axi           fab
   ============= ============= ============= =============
   route_1       5.19 / 1.23   3.65 / 0.04   3.55 / 0.83
   route_2       4.71 / 1.29   3.75 / 0.06   3.52 / 0.95
   ============= ============= ============= =============

The core domain's latest pin is now a port register of coefficient store 5, not the fabric egress.

Before and after
================

.. table:: route_1 and route_2

   ============================== ================ ================
   figure                         route_1          route_2
   ============================== ================ ================
   global route overflow          16,076 GCells    11,983 GCells
   router violations              59,960           53,906
   sign-off routing (and shorts)  17,798 (16,318)  17,341 (15,918)
   antenna nets                   742              738
   DRC markers                    16,981           18,136
   LVS shorts                     1,489            1,605
   setup at ss                    -2.102 ns        -2.953 ns
   hold, worst                    -0.308 ns        -0.298 ns
   cell area                      494,577 um2      491,534 um2
   ============================== ================ ================

What failed or went unchecked
=============================

* The global route after the tree overflows by twice the trial route of the same placement, and the cause was
  not isolated. The detailed route again stopped after two passes.
* Antennas were repaired with jumpers only, and 738 nets still break the rule.
* No repair was made after routing, so the slew, capacitance, setup and hold misses on the detailed route's
  detours stand as routed.
* DRC came out higher than in route_1 although the router left fewer violations. The markers were not
  matched to the router's.
