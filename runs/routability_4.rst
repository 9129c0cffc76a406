=============
Routability 4
=============

A third study of the global-route overflow, starting from the placement of commit 02e8042 (routability_3, trial 10,
18,745 GCells). It tried a smaller lane netlist, the fabric units and the spine logic as placement regions, wider
gaps, a second group of west pins and the peer writers held at their write gaps. Each trial ran ``make place
place-congestion`` in a build folder of its own, with the trial global route of routability_3 (met1 to met4, layer
adjustment 0.2, 30 extra iterations). None of the trials reached zero. The second group of west pins was adopted,
and with it the overflow fell to 14,549 GCells (trial 23).

Trials
======

.. table:: Trial global routes (overflow in GCells, layer adjustment 0.2)

   ========= ==================================================================================== ===============
   trial     change                                                                               overflow
   ========= ==================================================================================== ===============
   10        placement of commit 02e8042 (routability_3)                                          18,745
   11        the platform's adder map in synthesis, outline derived again                         legalization
                                                                                                  failed; 23,304
                                                                                                  with a wider
                                                                                                  window
   12        11 at a placement density of 0.55                                                    legalization
                                                                                                  failed
   13        11 with the line outputs through the gap north of sample store 0                     route stopped
   14        13 at a placement density of 0.65                                                    legalization
                                                                                                  failed
   15        14 with the fabric column as a placement region (ingress, egress, peer writers)      legalization
                                                                                                  failed
   16        15 with the spine at 120 um, the region 52.6% full, density 0.60                     21,047
   17        15 at density 0.63                                                                   legalization
                                                                                                  failed
   18        16 with the spine as a second region                                                 placement
                                                                                                  diverged
   19        16 with gaps of 38.86 um and the spine at 115 um                                     legalization
                                                                                                  failed
   20        16 with gaps of 45.76 um, the spine at 105 um and density 0.62                       legalization
                                                                                                  failed
   21        16 without the peer writers in the region                                            legalization
                                                                                                  failed
   22        netlist of commit 02e8042, line outputs as in 13, fabric region without the writers  19,275
   23        netlist of commit 02e8042, line outputs as in 13 (commit 0a72800)                    14,549
   24        23 with the peer writers of stores 1 to 3 held in regions at their write gaps        legalization
                                                                                                  check failed
   25        24 with the regions removed after global placement                                   legalization
                                                                                                  failed
   26        25 with a legalization window of 400 by 210 um                                       legalization
                                                                                                  failed
   ========= ==================================================================================== ===============

Findings
========

* The lanes' netlist. Without the platform's adder map, ABC built each lane from about 7,100 cells, 3,288 of
  them ``nand2``. With the map a lane takes 2,897 cells (340 full and 145 half adders) and the design 39,737
  cells and 358,245 um\ :sup:`2` at synthesis, against 51,377 and 387,520 um\ :sup:`2`. The lanes' setup slack
  at synthesis (ss, ideal clocks, no wires) falls from +5.2 to +1.3 ns. In trial 11 the lanes left the top of
  the overflow list, but the overflow rose to 23,304 GCells, led by the fabric egress (3,749 horizontal and
  1,261 vertical GCells over the east column), the sample store and the coefficient store.
* The reason is the outline rule. At 45% starting utilization the spine and the fabric column are as wide as
  their cells need, so a smaller netlist gives narrower channels (spine 150 um at its minimum, fabric column
  164.7 um, against 168.4 and 176.2 um). The buses between the stores, the spine and the fabric column stay as
  wide as the architecture makes them. The adder map was therefore not adopted.
* The fabric column as a region. Held in the column, the fabric egress left the overflow list in trial 16, but
  the sample store's release logic then settled in the gap between rows 1 and 2 of the east column, and its
  wires and those of the peer writers crossed the column (3,619 vertical and 1,735 horizontal GCells). Legalization
  inside the region succeeded only with the region 52.6% full at a density of 0.60. At 52.2% (trial 21) and above
  it stopped with DPL-0017 on a cell inside the region. On the netlist of commit 02e8042 the region gave 19,275
  GCells (trial 22) against 18,745. Regions were not adopted.
* A second region for the spine made global placement diverge (GPL-0305), because the cells outside both
  regions, the capture flops, store wrappers and port registers, had only the gaps and margins.
* In trial 13 the trial global route stopped twice in its third extra iteration with GRT-0228, an edge usage of
  65535 against a limit of 3000, which is a counter of the router that wrapped below zero. This is a fault of the
  router, and the trial has no figure.
* The gap south of sample store 0 holds that store's write registers, the port registers of coefficient store 1
  and the line ingress and egress. At legalization in trial 11 its west 250 um were about 80% full in its
  placement rows, and ten line ingress registers found no site. The line output pins (``m_line_``) now enter
  through the gap north of sample store 0, which holds no store's port 0, and the line egress sits there.

* Trial 23 is trial 10 with the line output pins moved. Over the west column the overflow fell from 6,205 to
  3,852 GCells (over sample store 0 from 2,613 to 1,393), and the total from 18,745 to 14,549. Trial 10's
  report lists only its first 10,000 vertical GCells, so its west figure is a lower bound. Of what remains, 69% lies over the
  east column, most of it vertical over rows 2 to 4 (4,800 GCells), and the sample store's nets take the most
  (2,991 vertical and 877 horizontal GCells), ahead of the coefficient store (2,045) and the fabric egress
  (1,456).

.. image:: routability_4/congestion_t23.png
   :width: 400

The picture is trial 23's congestion: every dot is a GCell over a macro that the router used with no capacity.

* The writers of sample stores 1 and 3 sat in the gap south of their store, while both stores' port 0 faces
  the gap to the north, so each write wire went round the macro; these wires lead trial 23's overflow. Trials 24
  to 26 held the writers at the east ends of their write gaps during global placement. In trial 24 detailed
  improvement left six cells outside their regions and the placement check stopped the stage (DPL-0008,
  DPL-0033). In trial 25 the regions were removed before legalization, which then left two line ingress
  registers without a site within 60 um, as in trial 11, where global placement had left such a register over
  the middle of sample store 0, 187 um from the nearest row. With a window of 210 um (trial 26) a line ingress register and a port
  register of coefficient store 1, both of the gap south of sample store 0, still found no site. Why the
  writers' regions in the east column crowd that west gap was not analysed. None of the three trials reached a
  global route.

What remains
============

Over every arrangement tried, the trial global route leaves 14,500 to 23,300 GCells of overflow, on wires that
cross the macro columns between the spine, the gaps and the fabric column. Moving whole units into regions moves
the crossing to another unit, and a smaller netlist narrows the channels that carry it. The overflow therefore
needs fewer wires between the columns, or channels that are wider than the starting utilization of 45% allows.
Both change the plan and go through the design review. Before that, the peer writers can be placed at their
stores' write gaps (trials 24 to 26), which needs a placement that also leaves room in the west gap south of
sample store 0. No trial reached detailed routing.
