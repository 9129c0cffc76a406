=============
Routability 6
=============

A fifth study of the global-route overflow. Each trial placed the synthesized netlist of run route_1 (the RTL of
commit 43b3a24) in a build folder of its own and ran the trial global route of routability_3 (met1 to met4,
layer adjustment 0.2, 30 extra iterations). The reference is trial 23 of routability_4, the placement of commit
0a72800, at 14,549 GCells. Two changes were adopted: soft blockages over the gap ends (trial 36, commit
baf74fd) and gaps of 38.86 um (trial 38, commit f8dbf48), which together halve the overflow of trial 36.

Cause
=====

In trial 32, which routes like the reference, 95% of the overflow (13,902 of 14,575 GCells)
lies on GCells over the macros, where no track is free, and the gaps
themselves show little. The router therefore fills the gaps and sends the rest of their wires straight across
the macros. A cut across each gap, counting the nets that must pass it from the placed pins, shows where the
gaps are over their 80 to 100 usable horizontal tracks. In trial 32 the east gap between rows 2 and 3 had 143
nets at its spine end, 74 of them lane 1's own, and the east gap between rows 4 and 5 had 128, 69 of them lane
3's own. Global placement had drawn the lanes' operand stages out of the spine toward the capture flops in the
gaps, and the fabric egress and the peer writers' control into the far ends of the east gaps.

Trials
======

.. table:: Trial global routes (total overflow in GCells)

   ========= ========================================================================================= =========
   trial     change                                                                                    overflow
   ========= ========================================================================================= =========
   23        placement of commit 0a72800 (routability_4)                                               14,549
   32        every store in one orientation per column (R0 west, MY east), so that each gap carries    14,575
             one store's read data and the next store's write data
   33        32 with the store pin cells held and the gaps closed to other logic, at a placement       64,121
             density of 0.68, as in trial 29 of routability_5
   34        soft blockages over the gap ends, 120 um beside the spine and 100 um beside the fabric    10,436
             column
   35        34 with the orientations of 32                                                            11,245
   36        34 with 150 um beside the spine, short of the first read pin at 153 um                    10,229
   37        34 with the store pin cells held during global placement                                  12,478
   38        36 with gaps of 38.86 um (row pitch 455.4 um), the spine and the fabric column narrowed   5,585
             to 158.7 and 165.6 um so that starting utilization stays at 45%
   39        36 with gaps of 45.76 um (row pitch 462.3 um), spine 150 um and fabric column 154.1 um    5,744
   ========= ========================================================================================= =========

Findings
========

* One orientation per column (trial 32) halves the read wires at a shared gap's spine end, but it moved nothing:
  the overflow came from other logic in the gaps, not from the stores' buses.
* With the gaps closed to all but the held pin cells (trial 33), the spine and the fabric column held their cells
  at 0.68, and the route needed 5.6 m of wire against 3.4 m. met2 was 99.6% used, and the overflow grew
  fourfold. The same change on the alternating rows had given 12,989 (trial 29), so the two do not combine.
* Blocking only the gap ends (trials 34 and 36) kept the lanes in the spine and left the rest of each gap to
  the capture flops, write registers and port registers, cutting the overflow by 30%. Over the west column the overflow
  fell from 3,560 GCells in trial 32 to 2,015. Blocking the spine end up to the first read pin was slightly better than 120 um.
* Holding the pin cells as well (trial 37) drew their neighbours into the gaps again and lost a third of the
  gain.
* With the gap ends blocked, wider gaps no longer stop global placement (as they did in trial 30 of routability_5,
  with the gaps closed and a density of 0.68). Gaps of 38.86 um halved the overflow of trial 36, and 45.76 um
  gave no more. Over the east column it fell from 8,071 to 4,456 GCells. The narrower of the two is taken, since
  its spine and fabric column keep more room for the cells that the clock tree and repair add. In trial 39 the
  spine would have fallen below its 150 um guard, which was raised there to 150 um, so that trial's starting
  utilization lies just under 45%.

.. image:: routability_6/congestion_t38.png
   :width: 400

The picture is trial 38's congestion. Every dot is a GCell that the router used beyond its capacity, nearly all
of them over a macro.

What remains
============

Trial 38 still overflows by 5,585 GCells, 4,456 of them over the east column, where vertical bundles cross rows
3 and 4 between the gaps. Repair during placement buffers the long nets between the spine and the fabric column,
and the buffers are legalized into the middle of the east gaps, from where their wires leave the gap across the
macros. The fabric egress's nets from the lanes (96 result wires) and the peer writers' control between the
fabric end of the east gaps and the spine carry most of the rest. In the west column about 1,000 GCells remain
around sample store 0, whose two gaps also hold the line ingress and egress. None of these trials went through the clock tree;
run route_2 carries the two adopted changes through the flow.
