=============
Routability 7
=============

A sixth study of the global-route overflow. It measured where the flow's own global route after the clock tree
overflows on the full build of commit 6b63194 (``make signoff``, the design of commit c7765c7), found the nets that
cause it, and tried four changes to the placement. Each trial placed the design in a build folder of its own and
ran a trial global route of the placed database (met1 to met4, layer adjustment 0.2, 30 extra iterations), with the
routing guides written out. The placement hook of trial 41 takes the trial
global route from 7,563 to 4,258 GCells, and the flow's global route after the tree from 11,983 to 9,996. It is
adopted in flow/post_global_place.tcl, and the trial route now leaves out the ideal clock net (see Trials).

Post-tree route
===============

The flow's global route after the tree (flow/global_route.tcl) reported:

.. code-block:: text

   met1            235292        122724           52.16%             4 /  1 / 2387
   met2            237130        164273           69.28%             1 /  5 / 7067
   met3            195998         71148           36.30%             4 /  1 / 961
   met4            129598         72179           55.69%             1 /  3 / 1568
   Total           798018        430324           53.92%            10 / 10 / 11983

Its congestion report lists 10,237 GCells with 11,286 of overflow, 8,979 of it over the macros. The east column
carries 8,414 (rows 2, 3 and 4 with 3,246, 2,037 and 1,548), the west column 1,952 (794 over sample store 0), the
fabric column 651 and the spine 269. Clock nets take 262 GCells of the overflow over the macros.

Cause
=====

Each GCell over a macro has no track on met1 and met2, so a net that the router puts across a macro row
overflows in every GCell of it, about 60 for a row height of 416.5 um. 73% of the overflow over the macros
(6,568 GCells) lies on 377 nets whose pins sit in two different gaps of one macro column. In the placement their
pins face each other across a macro at the same x, for example a lane 1 gate at (1,103, 453) in the east gap between
rows 1 and 2 that drives a lane 1 gate at (1,102, 904) in the gap between rows 2 and 3. The split is already in the
global placement, before legalization, where only 539 cells are left over the macros. Its wire model counts a net
across a macro row like any other, so the density force pushes the cells of one cluster out over both edges of the
macro they were spread over.

.. table:: Overflow over the macros of the post-tree route by driving and receiving unit (GCells)

   ======================================================== ======= =======
   nets                                                     GCells  share
   ======================================================== ======= =======
   sample store writers to their store (1,540 of store 1)     1,864   20.8%
   lanes to the fabric egress                                 1,431   15.9%
   within a lane                                              1,298   14.5%
   read capture to the lanes                                    956   10.6%
   coefficient port registers to the coefficient control        628    7.0%
   clock nets                                                   262    2.9%
   ======================================================== ======= =======

Repair buffers sit on 78% of those nets, but they are split between the gaps like any other cell: the 1,928
buffers of the timing-driven global placement are placed by it, and the 33 ``din0`` drivers of sample store 1, with
the writer behind them, lie in the gap south of the store while its ``din0`` pins face the gap to the north. The rest
of the overflow lies at the spine and fabric ends of the east gaps, where 82 to 123 nets cross each gap against
the 74 to 103 that cross its middle, and over the macros between them (24 to 49 nets per row at each cut).

Trials
======

The project's trial global route stops on the current netlist in its first extra iteration with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (3, 9) usage=65535 limit=3000``, on the
placed database of commit 6b63194 and on the reference alike, and with a random seed at another GCell of the same
column. Routed with ``-skip_large_fanout_nets 1000``, which leaves out the ideal ``core_tree_clk`` net (1,978
sinks) that the clock tree replaces, it finishes. Every figure below is routed that way, so the reference was
measured again on the current netlist and is not comparable with trial 38 of run routability_6.

.. table:: Trial global routes (overflow in GCells)

   ========= ============================================================================ ======= ====== ====== ======
   trial     change                                                                       total   east   west   spine
   ========= ============================================================================ ======= ====== ====== ======
   reference placement of commit c7765c7                                                   7,563  5,959  1,461    143
   40        after global placement, every cell in a gap of a macro column moved to the   10,855  6,139  4,360    353
             gap that holds most of its connections (832 cells)
   41        40 limited to groups of at most 200 um\ :sup:`2`, and to 400 um\ :sup:`2`     4,258  3,504    608    146
             more cells in any gap, with chains moved as clusters (187 cells)
   42        41 with the writers of sample stores 1 to 3 moved to their ``din0`` gaps      5,679  4,732    787    160
   43        41 with the writer of sample store 1 moved to its ``din0`` gap                4,879  3,972    738    169
   ========= ============================================================================ ======= ====== ====== ======

.. table:: Trial routes by layer and placement figures

   ========= ====== ====== ===== ===== ============ ============= =================
   trial     met1   met2   met3  met4  split nets   HPWL (m)      WNS / TNS (ns)
   ========= ====== ====== ===== ===== ============ ============= =================
   reference  2,875  4,326   284    78          287         1.744  -1.04 / -5.24
   40         3,964  6,361   330   200          130         1.769  not kept
   41         1,495  2,591   107    65          196         1.747  -1.42 / -6.84
   42         2,057  3,386    96   140          154         1.776  -1.99 / -10.92
   43         1,783  2,759   176   161            -         1.756  -1.37 / -6.52
   ========= ====== ====== ===== ===== ============ ============= =================

Split nets are signal nets with pins in two gaps of one macro column after detailed placement. The slack is that of
detailed placement with placement parasitics and ideal clocks, before any timing repair, and its worst path in
every trial runs from the core reset synchronizer to the release registers.

Findings
========

* Moving every cell to the gap of its connections (trial 40) left 130 split nets of 287, but the overflow rose by
  half. The writer of sample store 0 (2,000 um\ :sup:`2`) went into the gap south of that store, which also holds the
  line ingress and the port registers of coefficient store 1, and the west column rose from 1,461 to 4,360 GCells,
  chiefly the line ingress's own nets (1,155) and the coefficient port registers (1,100). The gaps' horizontal
  tracks, not their rows, are what the moved cells lack.
* Moving only small groups (trial 41) mends the chains that global placement split at no cost to any gap: lane 1's
  gates across east row 2, lane 0's result gates across west row 3 and the stray buffers. The overflow falls by
  44%, over the west column by 58% and over the east column by 41%, for 0.1% more wire length. The worst slack
  before repair is 0.38 ns worse, on a reset path.
* The peer writers beside their ``din0`` pins (trials 42 and 43) remove the write wires across the macros, 706 GCells
  over east row 2 in trial 41, but the writer's own nets and its ingress nets then cross instead, and the gap that
  takes it fills: gap 4-5 with the writer of store 3 pushed the fabric egress's wiring over rows 4 and 5 (lanes to
  egress from 610 to 1,256 GCells). Both trials overflow more than trial 41.
* Moving the lanes' and the egress's cells out of the east gaps into the spine and the fabric column does not
  lower the count of nets that must cross the column (a pin count gives 315 across its middle before and 309
  after, and 27 more at the spine end), so it was not routed.

Trial 41 through the tree
=========================

Trial 41's hook, in flow/post_global_place.tcl, was carried through ``make grt NUM_CORES=5``. The reference placement
at 5 threads had the same legalized wire length as the 8-thread build of commit 6b63194, but the later stages at 5
threads were not compared with 8. The placement of that run is the same database as the trial's, and the flow's
global route after the tree gave:

.. code-block:: text

   met1            235292        120356           51.15%             3 /  1 / 2157
   met2            237130        162501           68.53%             1 /  4 / 5476
   met3            195998         70500           35.97%             3 /  1 / 735
   met4            129598         73281           56.54%             1 /  3 / 1628
   Total           798018        426638           53.46%             8 /  9 / 9996

.. table:: Flow's global route after the tree (overflow in GCells)

   ============================ ========= ========= ======== ======= ======== ==============
   placement                    total     east      west     spine   fabric   over macros
   ============================ ========= ========= ======== ======= ======== ==============
   commit 6b63194                 11,983     8,414    1,952      269      651          8,979
   trial 41                        9,996     6,599    1,341      411      895          6,786
   ============================ ========= ========= ======== ======= ======== ==============

.. image:: routability_7/post_tree.png
   :width: 600

The picture shows the two routes' congestion, commit 6b63194 on the left and trial 41 on the right, each drawn by
flow/congestion_image.py from its congestion report. Every dot is a GCell that the router used beyond its
capacity.

The region columns come from the congestion report, whose GCells sum to 11,286 and 9,246. The route has 3,972,267
um of wire against 3,998,784 um, and 1,013 antenna violations remain after the jumpers against 1,015. After the
tree's own repair the worst setup slack with placement parasitics was -0.001 ns against -0.058 ns, but with the
global route's parasitics it is -2.837 ns against -2.629 ns, and the worst hold slack -0.051 against -0.068 ns.

The release build of commit f6776ad at 8 threads (run route_3), whose flow constraints also repair the shift
hold of run route_2, moved the same 187 cells and reached 9,954 GCells after the tree (met1 2,325, met2 5,400,
met3 710, met4 1,519), with setup -2.916 ns and hold -0.046 ns on the global route's parasitics. Its detailed
route left 78,989 and 54,357 violations after its two passes, against 79,356 and 53,906 in route_2, so the lower
overflow did not lower the router's violations.

What remains
============

Trial 41 leaves 4,258 GCells in the trial route and 9,996 after the tree, most of them over the east column. The
largest item in both is the writer of sample store 1, whose ``din0`` wires cross east row 2 (706 GCells in the trial,
1,611 after the tree). Moving the writer across costs more than it saves (trial 43), so the next step is to place
the writer and the release logic it is drawn to together at the store's ``din0`` gap, or to turn sample store 1
so that its ``din0`` pins face the gap that holds them. The read capture to the lanes across east row 3 and the
lanes to the egress follow.

What failed or went unchecked
=============================

* The project's trial global route stops with GRT-0228 on this netlist, so every figure here leaves out
  ``core_tree_clk``. Why the router's usage counter wraps at that column was not found.
* Trials 40 to 43 took the reference's global placement, which the flow's hook had already run on, applied the
  new hook to it and ran the flow's resize and detailed placement. Global placement is deterministic here, and
  ``make place`` with trial 41's hook gave the same database byte for byte.
* Only trial 41 went through the tree, and no trial reached detailed routing. Where its worst setup path on the
  global route's parasitics lies, 0.21 ns worse than before, was not analysed.
