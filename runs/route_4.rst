=======
Route 4
=======

The first detailed route of the revised floorplan (form B). It starts from the global route after the tree of run
form_b_13, whose overflow of 1,565 tracks misses the gate of zero that the floorplan revision set for detailed
routing (record floorplan_revision). That miss stands in signoff/pending; the route goes on from it so that form
B's wiring can be judged at all.

The build folder was carried forward from the build of form_b_13. Its stages through the tree were not run again,
because their stamps, which hash the inputs' content and the thread count, equal those of commit 1460ed1. The
global route and the detailed route were made at commit 1460ed1 with ``make route NUM_CORES=8``. A restart of the
machine ended the run during the router's thirteenth pass, and its build folder was lost with the machine, so
this run has no final stage, no sign-off run and no picture. Its figures below are read from the logs while it
ran. The route was made again from an empty build folder in run release_1_0.

Global route
============

The first route after the tree is that of form_b_13, 1,565 tracks over (met1 336, met2 211, met3 392, met4 626),
since its inputs are unchanged. The step then repairs on the global route's own parasitics before the diodes, as
the flow's own global-route step does:

.. table:: Repair after the global route

   ======================== ===================================================================================
   repair                   result
   ======================== ===================================================================================
   slew, capacitance, wire  267 wires over 800 um, 317 buffers in 328 nets, 43 cells resized
   setup                    192 endpoints; worst -0.699 ns after the slew repair to +0.036 ns, 3 buffers, 31
                            cells resized, 1 clone
   hold                     30 endpoints, 30 hold buffers
   antennas                 8,317 diodes in 5 rounds, 55 more taken off 9 nets that miss setup, no cell moved,
                            24 nets still over the ratio
   after the diodes         setup -0.543 ns, hold +0.058 ns on the global route's parasitics (flow constraints)
   ======================== ===================================================================================

Without the repair, form_b_13's global route read -1.127 ns. The worst path then ended at the port-0 enable
register of coefficient store 3: the enable logic sits at the south end of the band, 1.7 mm from the register
beside the store in the gap between rows 4 and 5, behind one ``buf_6`` that drove 0.475 pF of wire. With the repair
that path is -0.52 ns, and the worst is a product register of lane 0 (-0.54 ns), on two ``nand2_1`` and ``nor2_1``
cells whose output nets carry diodes. A second timing repair after the diodes stopped with EST-0104 (inconsistent
parasitics state) in OpenROAD, with and without an incremental route around it, and is not in the flow; the
post-route ECO stage is the place for that repair.

After the incremental routes of the repair, the per-layer overflow of the GCell grid reads 1,156 tracks (met1 399,
met2 298, met3 187, met4 272; the band 364, 250 of them on met4). The gate reads the first route's report.

The route stage's guard was seen to fail on bad inputs: with a limit of 1,000 tracks it stopped with FLW-0987
(1,565 over 1,000), with a limit that is not a number with FLW-0989, and with no global route log with FLW-0985.
With the limit of 1,565 it warns (FLW-0990) and the route goes on.

Detailed route
==============

The router was set to run 13 passes (0 to 12) on 8 threads, bounded by the flow (``DETAILED_ROUTE_END_ITERATION``),
with no antenna repair after them. A trial on form_b_13's global route without the timing repair, stopped after ten
passes, gave the first column below.

.. table:: Router violations after each pass

   ===== ============================ ============================ =========
   pass  form_b_13's global route     route_4                      route_4
         (trial, stopped)                                          minutes
   ===== ============================ ============================ =========
   0     66,848                       69,605                       10.7
   1     45,752                       48,445                       11.6
   2     42,978                       45,978                       10.4
   3     17,441                       20,520                       17.7
   4     9,326                        12,295                       13.4
   5     6,145                        9,220                        10.2
   6     4,849                        8,059                        8.6
   7     4,024                        7,301                        7.8
   8     3,413                        6,547                        14.2
   9     3,030                        6,142                        25.4
   10                                 4,791                        24.8
   11                                 4,059                        38.1
   12                                 (ended)
   ===== ============================ ============================ =========

After the sixth pass (pass 5) the router's report held 9,220 markers, 8,940 of them (97%) in the logic band
between the store columns, most of them shorts on met1 (4,596) and met2 (1,839). The trial on form_b_13's global
route left fewer violations at each pass, at the cost of the timing that the repair recovered.

The passes grew slower as the violations fell: the ninth to twelfth took 14 to 38 minutes each, against 8 to 18
for the first nine. The flow now stops after nine passes (0 to 8), which left 6,547 violations here.

What failed or went unchecked
=============================

* The gate of zero overflow before detailed route is not met (1,565 tracks), and the route went on from it.
* The route was bounded at 13 passes, and it was ended by the restart during its last pass; it was not run to
  convergence, and its database was lost.
* No antenna repair ran after the detailed route, so the nets that the diodes of the global route left over the
  ratio, and any that the detailed route made, stand as routed.
* The timing repair after the diodes could not run (EST-0104). No final stage, ECO or sign-off run was made.
* The stages through the tree were reused from the build of form_b_13, not run again from an empty build folder.
