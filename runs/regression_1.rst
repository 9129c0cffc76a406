============
regression_1
============

Why release_1_1 routed worse than release_1_0, and the changes tried against it. Release 1.1 carries two
repairs, the register file's access order (commit 138f1e5) and the scan enable tree (commit ddb8a50), and its
global route after the tree overflowed by 2,385 tracks against release 1.0's 1,565. Each run below was built
with ``make grt NUM_CORES=8`` and judged at the global route. Scratch builds, not kept.

Cause
=====

Two builds separate the two repairs. rebuild_1_0 is commit 6d5a415 built again from an empty build folder, and it
gives release 1.0's figures exactly (1,565 tracks after the tree). tree_on_1_0 is commit 25ee06c with the register
file of commit 6d5a415, so it has release 1.0's netlist and the flow of release 1.1. Its placement is the same as
rebuild_1_0's cell for cell, the buffers that split the gap nets aside (they were renamed in commit c939704), so
the two differ only from the scan stage on.

.. table:: The two repairs apart, at the global route

   ============================================= ============= ============= =============
   figure                                        rebuild_1_0   tree_on_1_0   release_1_1
   ============================================= ============= ============= =============
   netlist (register file)                       6d5a415       6d5a415       138f1e5
   scan enable                                   chain         tree          tree
   overflow after the tree (tracks)              1,565         2,076         2,385
   overflow map after the repair (tracks)        1,156         1,496         2,009
   wire after the tree (mm)                      4,022         4,075         4,088
   scan enable guides, met1 to met4 (mm)         325           393           386
   setup after the diodes, route parasitics (ns) -0.543        -0.710        -0.580
   ============================================= ============= ============= =============

The tree alone costs 511 tracks at the same placement. Its nets take a fifth more guide length than the chain
that repair_design had built (``guides`` of each net of the enable network in ``grt.odb``, by layer):

.. code-block:: text

   rebuild_1_0  other    nets  118  met1 190.1 met2 117.3 met3 12.7 met4  4.8
   tree_on_1_0  level1   nets  308  met1 168.5 met2  86.7 met3  5.6 met4  0.2
                level2   nets   32  met1   8.5 met2  13.7 met3  7.2 met4  4.9
                level3-4 nets    5  met1   1.7 met2   2.1 met3  2.5 met4  1.0
                other    nets   45  met1  40.4 met2  31.9 met3 11.6 met4  5.9

The registers' groups (level1) are no longer than the chain's wires to them, but the 1,307 clock gates and gate
copies, whose test enables the tree left on the port's net, got a second network of 45 nets from repair_design
("other", 90 mm). The second level also grouped the buffers of the channel segments and of the band by place
alone. The rest, 309 tracks, came with the changed netlist: the placement
moved (median 28 um, 10% of the cells over 83 um), and at the clock tree the read-capture repair buffers and tree
cells of coefficient store 5 crowded the west end of the north margin east_5, which pushed the egress output
registers 150 um east and put 514 tracks over and at coefficient store 5's north edge against 117.

Attempts
========

tree_1 (commit 25ee06c with the tree below, gate copies joined in the tree stage only) builds one subtree per
channel segment up to one buffer, so that one enable wire enters each segment, and joins each gate copy's test
enable to the enable net of a register in its share. tree_2 is tree_1 with the subtree balance's window at 0.2 ns
in place of 0.3, since the routed skew had been twice the estimated one. tree_3 is commit 787354d: tree_1, with
the gates joined in the scan stage as well and the enable buffers of the placement that lost their loads removed.
edge_1 is commit 019bd65: tree_3 and a pass after global placement that moves the cells strung along the band's
edges to the mean of their nets' other pins.

.. table:: Attempts on release 1.1's netlist, at the global route

   ============================================= ============= ============= ============= =============
   figure                                        release_1_1   tree_1        tree_3        edge_1
   ============================================= ============= ============= ============= =============
   overflow after the tree (tracks)              2,385         2,141         1,962         2,475
   overflow map after the repair (tracks)        2,009         1,693         1,795         2,323
   wire after the tree (mm)                      4,088         4,055         4,058         4,098
   scan enable guides, met1 to met4 (mm)         386           not read      357           357
   setup after the diodes, route parasitics (ns) -0.580        -0.772        -0.669        -0.209
   hold after the diodes (ns)                    +0.050        +0.050        +0.049        +0.075
   ============================================= ============= ============= ============= =============

tree_2 gave a tree database equal to tree_1's byte for byte (205 delay cells), so the window does not bind. The
smallest delay cell adds 0.3 ns, and a subtree whose latest sink lies within 0.3 ns of the domain's latest gets
none, however early its earliest. The estimated skew stays at about 0.3 ns in either case.

In tree_3 the enable network's guides fall by 29 mm against release_1_1, the second network of the gates from
90 to 28 mm, and the route after the tree by 423 tracks. The hot spot at coefficient store 5's north edge stays
(157 and 95 tracks over and at the edge, 113 in east_5), since the crowding of east_5 comes with the placement.

In edge_1 the step moved 342 of 595 cells at the edges in 15 passes, 95 of them more than 200 um. The credit
counter's logic of the fabric egress, which had stood on the east edge from y = 693 to 1,340 um with its registers
at 1,667 to 1,792 um and no pin to the south, now stands between 1,400 and 1,580 um. Setup after the global
route's repair improves by 0.46 ns, but the moved cells crowd the mouth of east_4, the gap between rows 4 and 5 of
the east column, where the egress's port registers stand: east_4 rises to 279 tracks, and coefficient store 5's
south edge and sample store 3's north edge to 343 and 283.

Routed attempts
===============

Both tree_3 and edge_1 were routed in fresh clones, their build folders carried from the runs above, with ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, the two routes side by side on the machine's 15 cores. tree_3's
route is run tree_route_1 (commit 787354d with the route's overflow limit at 1,962 tracks), and it is not kept.
edge_1's is run release_1_2 (commit 019bd65, record release_1_2).

.. table:: The routed attempts against the releases

   ============================== ================ ================ ================ ================
   figure                         release_1_0      release_1_1      tree_route_1     release_1_2
   ============================== ================ ================ ================ ================
   overflow after the tree        1,565            2,385            1,962            2,475
   router violations, 9 passes    6,547            8,548            8,419            14,136
   sign-off routing (shorts)      6,117 (1,835)    7,960 (5,914)    7,825 (5,928)    11,774 (8,843)
   antenna nets                   174              185              187              188
   DRC markers                    1,277            1,727            1,492            2,239
   LVS shorts, edge wires         126, 3           182, 536         174, 147         163, 282
   setup at ss                    -3.056 ns        -4.622 ns        -3.741 ns        -0.957 ns
   hold, worst                    -0.014 ns        +0.003 ns        -0.013 ns        +0.028 ns
   scan_en in capture at ss       not timed        -3.53 ns         +3.455 ns        +2.973 ns
   insertion at ss, core / fab    3.451 / 3.188 ns 3.544 / 3.062 ns 3.602 / 3.081 ns 3.404 / 3.119 ns
   insertion from scan_clk, core  3.184 ns         3.312 ns         3.267 ns         3.148 ns
   skew at ss, core               0.583 ns         0.614 ns         0.616 ns         0.521 ns
   clock pins over 150 ps at tt   4                24               18               21
   worst slew / capacitance, ss   2.39 ns, 153.7fF 6.18 ns, 380 fF  3.13 ns, 189 fF  3.87 ns, 403 fF
   ============================== ================ ================ ================ ================

tree_route_1 is better than release_1_1 in nearly every figure but keeps the credit counter's string (setup
-3.741 ns on ``credit[18]`` to ``credit[21]``), misses core skew (0.616 ns) and misses hold by 0.013 ns at ff in
shift on line ingress inputs. release_1_2 takes the credit counter off the worst paths (setup -0.957 ns, from the
port ``s_fab_tid[0]`` to a fabric ingress clock-gate copy), meets core skew in every mode, the insertion from
``scan_clk`` and hold, and routes worst of all: its markers gather at the inner mouth of east_4, where the
edge pass moved the egress logic, and the router led wires through the stores on either side of that gap.
release_1_2 is kept as the layout of record because it meets the targets that release 1.0 met and keeps hold,
which tree_route_1 does not.

Figures still worse than release 1.0
====================================

Release 1.2 is worse than release 1.0 in the global route's overflow and every routing figure that follows from it
(router violations, shorts, antennas, DRC, LVS edge wires), in clock slew at tt (21 pins against 4) and in the
worst slew and capacitance at ss. The three attempts against the overflow were tree_1, tree_3 and edge_1, the last
two routed; tree_3 came nearest (1,962 tracks, 8,419 router violations). The causes that remain are the placement
that came with the register file's change (the crowding of east_5 at coefficient store 5's north edge), the band's
spent vertical tracks, and, with the edge pass, the egress logic it draws to the mouth of east_4. Clock slew and
the worst slew and capacitance follow the routed detours (the worst capacitance is a sample store write-address
register driving 403 fF, with no repair after the route). The post-route ECO stage, which repairs slew and
capacitance on the extracted layout, was not run on either routed attempt.
