=============
Routability 5
=============

A fourth study of the global-route overflow, from the placement of commit 0a72800 (routability_4, trial 23,
14,549 GCells). Trial 23's overflow map showed the write logic of sample stores 1 and 3 in the gap on the far
side of the store from its ``din0`` pins, and control logic of the sample and coefficient stores spread over
gaps on both sides of a store. These trials hold the cells that belong at the store pins there, and keep other
logic out of the gaps. Each trial placed the synthesized netlist of commit 02e8042 in a build folder of its own
and ran the trial global route of routability_3 (met1 to met4, layer adjustment 0.2, 30 extra iterations). None
was adopted.

Trials
======

.. table:: Trial global routes (total overflow in GCells)

   ========= ========================================================================================= =========
   trial     change                                                                                    overflow
   ========= ========================================================================================= =========
   23        placement of commit 0a72800 (routability_4)                                               14,549
   27        the cell that drives each ``din0`` pin of the four sample stores held on the gap row      14,590
             beside its pin during global placement
   28        every capture flop and every ``din0`` and ``wmask0`` driver of the ten stores held        15,544
             beside its pin, and soft blockages over the gaps and margins beside the macros, except
             150 um at the west end of the two gaps beside sample store 0
   29        28 with both gaps beside sample store 0 open and a placement density of 0.68              12,989
   30        29 with gaps of 38.86 um (outline derived again: spine 158.7 um, fabric column 165.6 um)  global
                                                                                                       placement
                                                                                                       diverged
   31        29 through the flow to the tree (legalization window 800 by 60 um)                        21,179
                                                                                                       after the
                                                                                                       tree
   ========= ========================================================================================= =========

Trial 31's figure is the flow's global route after the tree, with 5 extra iterations and the clock nets'
double-width rule taken off (run route_1). The adopted placement gives 16,076 GCells there.

Findings
========

* Holding the ``din0`` drivers (trial 27) moved the drivers but not the logic behind them. The sample store's
  share fell from 3,868 to 3,072 GCells, and the lanes and the fabric egress took the difference. The write
  logic stayed in the gap on the far side, and the wires between it and the held drivers crossed the macro.
* Held pin cells and blocked gaps (trial 28) emptied the gaps of everything but the 680 held cells, and the
  overflow over the west column fell from 3,850 to 1,100 GCells. The spine and the fabric column then held
  nearly every cell at about 55%, so at a density of 0.60 global placement spread parts of lanes 1 and 2 and of
  the line egress into the fabric column, and their wires crossed the east column horizontally (8,358 GCells).
* At a density of 0.68 (trial 29) the lanes stayed in the spine, the east column fell to 5,225 GCells and the
  west column rose to 6,597. The gap south of sample store 0 then carried the line ingress, the write
  registers of sample store 0 and the port registers of coefficient store 1, and even wires that stay inside
  it, from a line input pin to its register, were routed over the macro.
* Legalization of trial 29 failed at a window of 400 um on three line ingress registers (``sedfxbp_1``, 14.26
  um wide). Gap rows have a tap every 27.6 um, and the rows beside a macro every 13.8 um, where no such flop
  fits. A window of 800 by 60 um placed them.
* With gaps of 38.86 um (trial 30) the spine and the fabric column narrow to keep 45% starting utilization.
  At a density of 0.68 global placement could not bring the overflow under 0.11, and its wire length tripled
  between iterations 400 and 550, so the trial was stopped.
* Carried through the tree (trial 31), trial 29's placement overflowed more than the adopted one, 21,179 against
  16,076 GCells. The fabric column, now at 0.68, overflowed vertically with the fab clock tree's root nets
  (1,219 GCells over the column), and the coefficient store's nets rose to 2,926 GCells.

.. image:: routability_5/congestion_t29.png
   :width: 400

The picture is trial 29's congestion: every dot is a GCell over a macro that the router used with no capacity.

What remains
============

Every trial so far moves the overflow between the columns and the gaps. Each gap is 31.96 um, about 120
horizontal tracks on met1 and met3, and it carries its stores' pin wiring, the wiring between the spine and the
fabric column and, beside sample store 0, the line ports. Wider gaps narrow the spine and the fabric column at
45% starting utilization, and their density then stops global placement. The overflow therefore needs fewer
wires across the columns, and that changes the architecture and goes through the design review. None of these
trials reached detailed routing. The layout was finished on the adopted placement instead (run route_1).
