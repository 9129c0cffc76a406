=====
CTS 1
=====

The first pass of scan stitching and the clock tree, on a placement of the RTL as it stood before the local output
marks were reset (a change that does not touch the clocks), with the fabric column widened
to 188 um by the floorplan's unit-area option (``FLOORPLAN_ARGS="--unit-area u_fabric_ingress=199300"``), because
the 120 um column could not be legalized after the tree. It ran ``make scan cts`` in a build folder of its own.
Global routing was started and stopped while it was still clearing overflow, so nothing here is routed.

.. image:: cts_1/cts.png
   :width: 400

Scan chains
===========

``flow/scan_stitch.tcl`` finds each register's domain by walking its clock net back to the root mux of the core or
fab controller or the axi test mux, keeps registers behind one clock gate together and orders each chain by
location. A register whose clock reaches a port first (the controllers' own flops) stays out of the chains.
Tracing every chain from ``scan_in`` to ``scan_out`` gave the following, and no chain ends on a synchronizer's first
stage.

.. table:: Chains

   ======== ====== ==================
   chains   domain flops per chain
   ======== ====== ==================
   0 to 3   core   1,043 to 1,044
   4 to 6   fab    1,179 to 1,180
   7        axi    137
   ======== ====== ==================

Clock trees
===========

The stock tree builder, with the store clock pins hung on the register tree, gave these insertion delays at the
slow corner, store clock pins included (``flow/clock_report.tcl``).

.. table:: First tree, slow corner

   ============================== ============== ======= ========= ======
   clock, domain                  mean / max ns  limit   skew ns   limit
   ============================== ============== ======= ========= ======
   core_clk, core                 7.27 / 7.75    3.3     1.39      0.6
   fab_clk, fab                   4.72 / 5.12    3.0     0.74      0.6
   axi_clk, axi                   7.79 / 7.94    3.3     0.16      0.6
   scan_clk, core (shift)         7.16 / 7.64    3.3     1.39      0.6
   scan_clk, fab (shift)          5.65 / 6.05    3.0     0.74      0.6
   scan_clk, axi (shift, capture) 8.99 / 9.14    3.3     0.16      0.6
   ============================== ============== ======= ========= ======

The axi tree was delayed on purpose to match the core tree, since the two are timed as synchronous. Every domain
misses the insertion limit by more than a factor of two, and core and fab miss the skew limit. The core path to
its latest sink breaks down as 0.77 ns of port wire, 0.78 ns of root buffers, 1.48 ns through the controller's gate
and mux, 1.78 ns of balancing delay buffers added by the tree builder, 2.65 ns of H-tree and 0.64 ns of leaf. So the
tree cannot be left to the tree builder: the trunk from the west pin to the controller at mid-spine and from the
controller to the ten store clock pins has to be designed, as the plan says.

Timing after the tree
=====================

Repair after the tree met hold at the fast corner with 1,765 buffers and left -0.08 ns of setup at the
``m_line`` port registers. The legalization that followed failed on 156 cells in the crowded fabric column, and
the fallback moved cells up to 609 um (lane 1 into the fabric column, in the picture). Setup at the slow corner
then read core_clk -18.70 ns (TNS -2,546 ns over 541 endpoints), fab_clk -14.35 ns and scan_clk -10.96 ns.

Faults found
============

* The fabric column at its 120 um minimum holds 205,000 um2 of cells, which left its bins 90 to 97% full after
  placement. Even at 188 um its south end stayed 96% full.
* With ``scan_en`` free in the flow's SDC, hold is also repaired under scan_clk on paths between functional
  domains (the fab FIFO word into the core read register took four delay cells). Sign-off's shift mode holds
  ``scan_en`` at 1, where these paths capture nothing, so the flow wastes buffers on them.
* The store LEF antenna values that the routed design needs are not in place yet.
