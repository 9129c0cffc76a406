=============
Routability 1
=============

A study of why placement 2 does not route globally, with one trial placement on a changed floorplan. The trial
floorplan was not adopted, because it did not converge and lost timing. Its changes are described here and are not
in the repository's flow scripts.

Measurements on placement 2
===========================

The congestion report of the trial global route of placement 2 (20,000 GCells) and the placed database gave the
following.

* The overflow over the stores is spread evenly with depth into the footprint (about 500 to 700 GCells at each
  depth from 0 to 9 GCells, and 5,100 deeper), so the macro-edge GCells are not its cause. Every store pin lies
  within 1.06 um of the macro edge on met3 or met4, and nets with a store pin make up only about 8% of the hits.
* Between 500 and 850 nets cross each row midline. Of these, 134 to 185 have every pin in the west-column gaps:
  the port-0 buses of coefficient stores 0, 1, 3 and 4 and the line-egress port buffers. Their only vertical
  channel was the 20 um west margin, about 50 tracks.
* 300 to 370 of the crossing nets have every pin in the spine, and 230 to 314 of those are lane nets. The plan
  counted about 130 signals along the spine. The lanes are drawn out into strips about 900 um tall in a 150 um
  spine, so their own wiring runs vertically.
* The GCell columns at the spine's edges had a capacity of 1.0 and 0.5 of about 18 tracks, because the store edges
  stopped part-way into a GCell.
* Each met4 strap with its via stacks takes 5 to 6 of the 18 vertical tracks of its GCell, one GCell column in four.
* The gaps carry about 1,000 horizontal overflows of the sample, so narrowing them is not free.

Trial floorplan
===============

The trial widened the west margin from 20.24 um to 76.82 um and added a 34.5 um cell-free margin at the east edge,
both outside the core so that utilization did not change. It moved the spine-facing store edges 0.92 um past a GCell
boundary and doubled the met4 strap pitch to 108.8 um. The die became 1,748.0 x 2,350.1 um (aspect 1.34), and
``scripts/check_floorplan.py`` passed (starting utilization 45.1%).

.. table:: Trial global route, layer adjustment 0.2

   ============== =========== ======== ======== ======= ======= ============ ======================
   run            overflow    met1     met2     met3    met4    met2 usage   core_clk at placement
   ============== =========== ======== ======== ======= ======= ============ ======================
   placement 2    65,208      18,578   41,916   2,509   2,205   107%         +0.14 ns
   trial          54,282      22,676   27,078   3,041   1,487   92%          -0.60 ns
   ============== =========== ======== ======== ======= ======= ============ ======================

The west margin, the fabric column and the new east margin were then nearly free of overflow, and met4 was only
41% used. The spine was still over its capacity beside rows 2 to 4, and nets with all their pins in the spine
detoured over the stores (13,700 of the reported GCells). The worst core_clk path was the same CRC path as in
placement 2, read from the flow's placement report, and missed the placement criterion by 0.04 ns. Whether the new
margin or ordinary placement variation caused that loss was not tested. The IR drop of the wider strap pitch was
estimated, not analysed.

Conclusion
==========

The spine needs about 425 vertical tracks at the row midlines before its cells' own wiring, and a 150 um spine
offers about 375, so it needs about 190 to 200 um. At 45% starting utilization that width can come only from the
gaps, which carry horizontal traffic of their own. Two ways remain that keep the 45% rule: take the register file
and the coefficient access bus out of the spine, with the west and east margins carrying the port-0 buses, or let
the lanes spread into the gap mouths beside the stores that feed them, which the plan's soft blockages now prevent.
The choice is made when the floorplan is redesigned, and the specification's count of signals along the spine
(about 130) is then corrected to the measured 300 to 370.
