===========
Placement 2
===========

The full design after the two fixes of placement 1 and the reset of the local output marks, placed on the outline
derived from the first synthesis (``make place``, ``make place-report``). Scan flops, clock gates, 5% derates, 10%
on the stores and the specified uncertainties are in. Clocks are ideal.

.. image:: placement_2/placed.png
   :width: 400

The picture shows the stores in dark grey, lanes 0 and 1 (orange) beside rows 1 to 3 and lanes 2 and 3 (purple)
beside rows 3 to 5 in the spine, the fabric ingress (blue) beside the peer stores' port 0 and the fabric egress
(teal) in the east column, the line ports and the capture and write registers in the gaps.

Timing
======

.. table:: Worst setup slack at the slow corner after detailed placement

   ========= ============= ==============
   clock     slack (ns)    criterion (ns)
   ========= ============= ==============
   core_clk  +0.14         -0.56
   axi_clk   +4.02
   fab_clk   +4.03
   scan_clk  +10.28
   ========= ============= ==============

Every clock meets the placement criterion, and WNS and TNS are 0. The worst core_clk path now runs from the fabric
egress's beat counter through the CRC-32 parity network into a CRC state register (``worst_path_core_clk.txt``).
The set_max_delay bounds of the crossings hold with 1.85 ns to spare at the FIFO read registers. Lane 3's product
stage, which missed by 0.53 ns in placement 1, no longer appears among the worst paths.

Size
====

60,187 cells and 539,313 um\ :sup:`2` after placement, taps excluded (``units.txt``). The lanes take 38% of the
area, the fabric ingress 25% and the fabric egress 18%. Utilization is 45.1% at the start of placement and 55.9%
after repair. ``scripts/check_floorplan.py`` passes: outline, starting utilization, empty west margin, twelve soft
blockages, store orientations, pin edges, routing layers and scan flops.

What was not checked
====================

Hold is not read here, since the clocks are ideal. The congestion map comes from a trial global route of this
placement (``make place-congestion``), described below. The clock tree, routing and sign-off have not been run on
this placement.
