===============
First synthesis
===============

The full RTL was synthesized by ``make synth`` with the flow's settings (ABC mapped for delay, no adder map,
``-noabc`` in the generic pass, hierarchy kept) at ``FIFO_DEPTH`` 16. The figures below are from the synthesis
that fed placement_2 (``build/vpe/orfs/reports/sky130hd/vpe/base/synth_stat.txt``).

.. table:: Size at synthesis

   ====================================== ============
   item                                   figure
   ====================================== ============
   cells, macros included                 50,514
   of which buffers                       1,972
   standard-cell area with scan flops     428,108 um2
   flip-flops                             7,901
   ====================================== ============

Choice of depth
===============

The specification sets ``FIFO_DEPTH`` to the power of two from 8 to 32 that brings the design nearest 36,000
cells. The design is already above that figure at depth 16, and each step of the depth moves about 280 cells per
entry over the four FIFOs. Depth 8 would come nearer in count (about 48,300 cells, estimated from the per-entry figure), but the fabric egress then
cannot keep full rate: its unit testbench measured about 1,980 cycles per symbol at depth 8, above the 1,875 of a
48 kHz symbol, and 1,533 at depth 16 and 32. Depth 16 is therefore the smallest depth that meets the throughput,
and it is kept. The planned size is corrected instead: the timing-driven synthesis gives about 50,500 cells, and
the four lanes take about a third of the area. A trial synthesis of an earlier version of the RTL with Yosys's default
area mapping gave about 36,600 cells, so most of the difference lies in the mapping for delay. Nothing was padded or
removed to approach a count.

Outline
=======

``flow/floorplan.py`` derives the outline from this synthesis. The cell area of each region (spine, fabric column
and the gaps between store rows), with the area that scan replacement adds, sets the region's width at 45%
utilization. The spine came out at 133.7 um and was raised to 150 um for the samples that run its length, and the
fabric column came out at 118.5 um and was raised to 120 um for its 150 pins. The core is 1,637.1 x 2,344.6 um
(aspect 1.43) inside a die of 1,657.4 x 2,350.1 um with a 20.24 um west margin. The starting utilization measured
by ``scripts/check_floorplan.py`` on the floorplan database is 45.1% (well taps included).
