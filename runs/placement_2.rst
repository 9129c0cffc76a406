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

Congestion
==========

A trial global route of this placement (``make place-congestion``, met1 to met4, the platform's layer adjustment
of 0.2, clocks not yet built) does not converge. After 30 extra iterations it leaves 65,208 GCell overflows
(``congestion.txt``), with met2 at 107% of its capacity while met3 and met4 stay under 60%. A first trial with the
larger adjustments that speed up detailed routing (0.45, 0.35, 0.2 and 0.15) left 93,227.

.. image:: placement_2/congestion.png
   :width: 400

The map draws the overflow that the router reports (its report holds the first 10,000 GCells of each
direction) over the store footprints in grey. Of that sample, 86% lies over the stores, where met1 to met3 have no
capacity, 5% in the spine, 5% in the gaps and under 2% each in the fabric column and the west margin. The nets that
cross the stores are mostly the coefficient stores' port-0 access nets with the buffers that repair put on them
(9,600 of the GCells), then lane nets (3,600) and the fabric egress (1,800). The router takes them across the stores
because the vertical channels are full. The spine (150 um), the fabric column (120 um) and the west margin (20 um)
are the only vertical routes past the five rows, and the spine and the fabric column run at 58% and 73% cell
density at the start of placement while the gaps hold 5%. The outline keeps 45% overall only because the gaps
and margins are nearly empty. The register file's access bus, fanned out to six stores whose port 0 faces the
outer sides, adds long vertical runs that the plan did not count.

So finding 9 of the design review (the spine sized by global route with no overflow) is not met by this
floorplan. The next floorplan must give the vertical channels their routing and not only their cells: a wider
spine at the cost of narrower gaps, a west margin that carries the access bus of the four west coefficient stores,
and the read-back select placed per column so that one 32-bit bus returns. Detailed routing is not started until a
global route shows no overflow.

What was not checked
====================

Hold is not read here, since the clocks are ideal. The clock tree, routing and sign-off have not been run on this
placement.
