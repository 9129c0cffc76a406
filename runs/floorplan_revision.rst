===================
Floorplan revision
===================

The floorplan of the first full pass (form A: west store column, spine, east store column mirrored, fabric column)
overflowed by about 10,000 GCells after the tree (runs route_2, route_3, routability_7). The revision gives every
unit a region, plans the channels with a cut table, and compares form A with form B, which has one logic band
between the two store columns and the east column at the east edge in R0 and MX with port 0 toward the band.
Both forms were built from commit 3e63491 in build folders of their own with ``make grt`` (form A at
NUM_CORES=6, form B at NUM_CORES=8, FLOORPLAN_FORM on make's command line), through placement, scan stitching,
the clock trees of runs/clock_budget.rst and the flow's own global route after the tree. Neither form passes the
gate for detailed routing, so no detailed route was run.

Regions
=======

The floorplan script writes a region for every unit. A gap segment holds the registers bound to the store pins
and block pins that face it and the cells whose nets end only in that segment, and every other cell lies in a
logic region (the band, or the spine and the fabric column). The gap ends beside the logic and beside the fabric
pins are closed to cells. After detailed placement no signal net has cells in two gaps of one store column in
either form, which the floorplan check holds. OpenROAD 26Q2 keeps group members inside their region in global
placement, but it does not keep other cells out of a region without a group, so channel cells are held at
computed spots during global placement and join their groups afterwards, and the cells that the tree, scan
stitching and repair add are put into the region of the net they serve before each legalization.

Cut table
=========

The cut table counts the nets that must cross each gap at its mouths and middle, each outer margin and the logic
region at the midline of every store row, against the tracks there after the grid, pin access and a 20% reserve,
and each logic region's density at the start of placement and after the repair that the tree adds (52,600 um2 in
route_2). ``make check-cuts`` judges it. It fails in both forms:

.. code-block:: text

   form B                                          form A
   east_2 inner mouth: 116 nets over 112 tracks    east_2 inner mouth, middle, outer mouth: 202, 197, 128 over 112
   west_2 inner mouth: 119 nets over 94 tracks     east_3 inner mouth, middle, outer mouth: 207, 172, 141 over 107
   west_2 middle: 159 nets over 94 tracks          west_2 inner mouth, middle: 119, 158 over 94
   west_3 inner mouth: 112 nets over 104 tracks    west_3 inner mouth: 112 over 104
   band: density 0.628 after repair over 0.6       spine 0.640, fabric column 0.621 after repair over 0.6

The logic regions' midlines fit with room in both forms (the band carries at most 219 nets against 698 tracks).
The table said that form B's east read gaps fit (99 of 108 and 101 of 105 at their inner mouths), while the
global route overflows over the stores beside them, so its supply model is optimistic and is being calibrated
against the router's capacity.

Comparison
==========

.. table:: Both forms from commit 3e63491

   ===================================== =========================== ===========================
   figure                                form A                      form B
   ===================================== =========================== ===========================
   die (um), area                        1,712.58 x 2,287.52,        1,731.66 x 2,287.52,
                                         3.918 mm2                   3.961 mm2
   aspect                                1.34                        1.32
   placed worst slack, TNS (ns)          -1.53, -8.93                -0.18, -0.93
   setup, hold after the tree (ns)       -0.611, +0.026              -0.151, +0.012
   global route after the tree           21,088 GCells               13,031 GCells
   by layer, met1 / met2 / met3 / met4   9,336 / 8,320 / 1,510 /     6,661 / 3,633 / 2,316 /
                                         1,922                       421
   over the east column, west column     12,038, 3,921               7,357, 3,423
   in logic regions, in channels         2,913, 1,755                207, 1,857
   setup, hold at global route (ns)      -2.470, -1.019              -1.375, -0.106
   ===================================== =========================== ===========================

.. table:: Insertion and skew at ss after the tree, estimated wires (``make check-insertion`` on the tree
   database), ns

   ========================== =============== =============== ===========
   mode, clock, domain        form A          form B          limit
   ========================== =============== =============== ===========
   func, core_clk, core       4.438 / 0.574   4.193 / 0.502   3.3 / 0.6
   func, axi_clk, axi         3.137 / 0.276   3.138 / 0.205   3.3 / 0.6
   func, fab_clk, fab         3.238 / 0.345   3.759 / 0.341   3.0 / 0.6
   shift, scan_clk, core      4.373 / 0.574   3.829 / 0.502   3.3 / 0.6
   shift, scan_clk, axi       3.402 / 0.276   3.087 / 0.206   3.3 / 0.6
   shift, scan_clk, fab       3.663 / 0.345   3.124 / 0.341   3.0 / 0.6
   capture, scan_clk, axi     3.402 / 0.276   3.087 / 0.206   3.3 / 0.6
   ========================== =============== =============== ===========

Capture mode clocks the core and fab domains from core_clk and fab_clk, with the figures of func. Form B has 38%
less overflow after the tree, better placed timing (-0.18 against -1.53 ns) and less insertion in every domain
and mode except two. The axi domain in func is equal within 1 ps, and the fab domain in func is 0.52 ns later
than in form A, since fab_clk enters on the east edge and reaches the band over the east column (0.96 ns to the
fab controller, against 0.36 in form A), as the design review's finding on form B predicted. Form B is kept, and
it is the default of the floorplan script.

Where form B overflows
======================

Of form B's overflow, 7,357 GCells lie over the east column, mostly rows 3 to 5 near the band, 3,423 over the
west column near the gaps on both sides of sample store 0, 1,857 in the channels and 207 in the band. Shared out
by the nets of each overflowed GCell, the largest groups are the buffered nets into the sample stores' port 0
(2,292), the sample read data from the capture registers to the lanes (1,738), the fabric egress and its output
ports (1,571 and 1,033), and the coefficient read data (1,463). In form A the lanes' own nets (2,726) and the
lane results to the egress (1,205) cross the east column as well.

.. image:: floorplan_revision/form_b_global_route.png

Form B after the global route: the band holds the lanes (orange, pink, purple), the fabric ingress (blue) and
egress (teal); the read capture registers (yellow) and the stores' write registers (red, green) sit in the gaps.

.. image:: floorplan_revision/form_b_congestion.png

Form B's overflowed GCells after the tree (yellow to red). form_a_congestion.png and form_a_global_route.png
beside it show form A.

Second build of form B
======================

Form B was built again (run form_b_2) from commit be017cf with the clock trees of commit 3a696e9, which the tree
stage of the same build used, in a build folder of its own at NUM_CORES=8. Three changes of the floorplan went
into it:

* The cut table's supply was calibrated against the global router. A trial route of form_b_1's placement, read
  GCell by GCell, offered 111 to 120 tracks across a 38.86 um mouth (met1 67 to 75, met3 44 to 45), and 82 to
  110 at a gap's middle, where the old table counted 135 to 140 before its reserve. A layer now offers the
  router's 80% of its tracks, met1 over rows also less its rails and the cells' pin access. The calibrated table
  flags the nine cuts that the router overflowed on form_b_1's placement.
* The channel heights are set from the table: the gaps between rows 2 and 3 and between rows 4 and 5 take two
  more GCell rows (52.66 um), within the die-area goal, and the band narrows to 304.52 um. The line outputs move
  to the gap between rows 4 and 5, and the east pins are shared among the channels by the tracks that each has
  left at its mouth beside the band.
* Store writers stay in the band. A trial that let the writer of sample store 0 join its gap took the trial
  route from 9,343 to 3,317 GCells, but its worst placed path ran from the line ingress through the writer and
  the release logic to a coefficient port at the far side of the die, and placed slack fell to -1.61 ns.

.. table:: Form B, first and second build

   ===================================== =========================== ===========================
   figure                                form_b_1                    form_b_2
   ===================================== =========================== ===========================
   die (um), area                        1,731.66 x 2,287.52,        1,711.88 x 2,314.72,
                                         3.961 mm2                   3.963 mm2
   band, gaps (um)                       324.3, 38.86 each           304.52, 38.86 / 52.66 /
                                                                     38.86 / 52.66
   starting utilization                  45.3%                       45.3%
   placed worst slack, TNS (ns)          -0.18, -0.93                0.00, 0.00
   setup, hold after the tree (ns)       -0.151, +0.012              -0.008, +0.050
   global route after the tree           13,031 GCells               6,785 GCells
   by layer, met1 / met2 / met3 / met4   6,661 / 3,633 / 2,316 /     1,756 / 2,088 / 1,523 /
                                         421                         1,418
   over the east column, west column     7,357, 3,423                3,626, 528
   setup, hold at global route (ns)      -1.375, -0.106              -0.852, -0.074
   ===================================== =========================== ===========================

.. table:: Insertion and skew at ss after the tree of form_b_2, estimated wires (``make check-insertion``), ns

   ========================== =============== ===========
   mode, clock, domain        form_b_2        limit
   ========================== =============== ===========
   func, core_clk, core       3.283 / 0.321   3.3 / 0.6
   func, axi_clk, axi         3.001 / 0.072   3.3 / 0.6
   func, fab_clk, fab         3.271 / 0.300   3.0 / 0.6
   shift, scan_clk, core      2.965 / 0.321   3.3 / 0.6
   shift, scan_clk, axi       3.022 / 0.072   3.3 / 0.6
   shift, scan_clk, fab       2.892 / 0.300   3.0 / 0.6
   ========================== =============== ===========

Every domain meets its limits at tt and ff in every mode, and at ss every figure but the fab domain's insertion
in func and capture, 0.27 ns over. Its sinks lie in the band, and fab_clk enters 1.1 mm of channel away on the
east edge (runs/clock_budget.rst). The calibrated cut table still has six cuts over (the band-side mouths of
east_0, east_1, east_3 and east_5 by 9 to 20 nets, and west_2 at its mouth and middle) and the band at density
0.660 after the estimated repair.

The remaining overflow lies over the east column, 2,191 GCells over rows 4 and 5 and 807 over row 2, and in the
band (656). Shared out by the nets of each overflowed GCell, the largest groups are the coefficient read data
(917), the buffered nets into the sample stores' port 0 (906), the sample read data (721), the fabric egress
(294 and the ``m_fab`` ports 255) and coefficient port addresses (270).

.. image:: floorplan_revision/form_b_2_congestion.png

Form B's overflowed GCells after the tree of form_b_2. form_b_2_global_route.png beside it shows the layout.

Coefficient words and pins
==========================

Four builds followed form_b_2, each from the tree through the flow's global route, in build folders of their own
at NUM_CORES=8 (runs form_b_3 to form_b_6). Their overflow is the flow's final figure after layer assignment, the
total of the per-layer overflow that the global route reports last, as for the runs before. The router's
intermediate reports during its extra iterations give two to seven times less, since they are taken before
layer assignment, and they were not used.

form_b_3 took three changes. The RTL change after the freeze (record rtl_freeze) sends each coefficient store's
words to the lanes one per cycle, so 16 read wires of each coefficient store leave its channel where 32 did. The
line inputs enter at the gap between rows 1 and 2, which has the most tracks left in the west column once the
coefficient reads are halved, and no longer at the gap south of sample store 0, whose middle carried 159 nets
over 108 tracks. The east pins are shared among the channels by water filling on the tracks that each mouth beside
the band has left, in place of shares in proportion to them. The cut table then fits every channel cut but the
middle of west_2 (86 nets over 84 tracks), with the band at 0.664 after the estimated repair.

Its global route after the tree still overflowed by 19,372 tracks. Of the 18,373 in its final congestion report,
13,357 lie over the east column's rows 4 and 5, where the ``m_fab`` port nets and the egress take 6,332. The output port buffers had been left in the band,
about 1,000 um from their pins: the flow adds them after the region map, and the pin-side reach that joins a new
cell to a channel segment (25 um) did not cross the closed east mouth (100 um) and the routing margin. With the
register in the segment, each output bit then runs from the band to the register, back to the buffer in the band
and out to the pin, three crossings of the channel's mouth and middle where the cut table counts one. A new cell
that connects a port and one segment now joins that segment across the mouth (reach 130 um), and a cell moved
into its region goes to the point of the region nearest the centre of what it connects, so that a port buffer
stands between its register and its pin.

form_b_4 and form_b_5 tried a store arrangement for the east column's channels: the four sample stores in the
west column, turned MY and R180 so that port 0 faces the band, and the five coefficient stores in the east column.
Its cut table fitted with room at the east mouths (391 nets against 471 tracks). Built without and then with the
port-buffer fix, it overflowed by 19,591 and 20,786 tracks, and 16,535 of the 19,331 in form_b_5's final report lie over the
east column: the
coefficient ports hold a 32-bit read-back register at their ``dout0`` pins, which spread over 400 um of channel,
and two of them share each east write channel with the fabric wires. The west column of that arrangement was
nearly clean, since a sample store's port 0 is wires only. The arrangement was not kept.

.. image:: floorplan_revision/form_b_3_congestion.png

form_b_3's overflowed tracks after the tree: the east column's rows 4 and 5 carry the output ports' three
crossings. form_b_5_congestion.png beside it shows the trial arrangement with the coefficient ports in the east
column.

form_b_6 is form_b_3 with the port-buffer fix, the trees of runs/clock_budget.rst with shared trunks, and
``fab_clk`` and ``fab_rst_n`` at the east mouth of the gap between rows 1 and 2, beside the south half of the band.
The output port buffers now stand beside their pins (``m_fab_tdata[0]``'s at x = 1,530 um), and the overflow over
the east column's rows 4 and 5 fell from 13,357 to 428 tracks in the final report. The flow's final overflow fell
to 10,808 tracks (met1 3,427, met2 4,403, met3 1,742, met4 1,236), but it is still above form_b_2's 6,785. Of the
10,025 in the final report, 4,512 lie over the east column's rows 1 and 2, where the water filling had put 54 of
the 150 east pins into the gap between rows 1 and 2 (the ``s_fab_tdata`` wires alone take 1,590), and 1,966 over
the west column's rows 2 and 3, beside the coefficient port of store 1 and the write port of sample store 0 in
the gap between them.
The router's last intermediate report before layer assignment gave 1,526, against 3,878 for form_b_2, so the
channels' totals fit in two dimensions but not on their layers: a channel's long wires run on met3, since met1 is
taken by the cells' pins and rails there, while the cut table still counts part of met1 over rows of cells. The water filling trusted that supply and crowded the mouths that it rated highest.

``fab_clk`` in the gap between rows 1 and 2 lengthened the fab domain instead of shortening it: the fab root stays
midway between the domain's southern and northern registers (931 um), and the chain ran 0.46 mm further, so
insertion at ss rose to 3.19 ns. form_b_7 puts the two pins into the gap between rows 2 and 3, the line of the root.

.. table:: form_b_6 after the tree at ss, estimated wires (``make check-insertion``), ns

   ========================== =============== ===========
   mode, clock, domain        form_b_6        limit
   ========================== =============== ===========
   func, core_clk, core       3.144 / 0.316   3.3 / 0.6
   func, axi_clk, axi         2.772 / 0.075   3.3 / 0.6
   func, fab_clk, fab         3.189 / 0.295   3.0 / 0.6
   shift, scan_clk, core      2.844 / 0.316   3.3 / 0.6
   shift, scan_clk, axi       2.807 / 0.075   3.3 / 0.6
   shift, scan_clk, fab       2.731 / 0.295   3.0 / 0.6
   ========================== =============== ===========

Placed worst slack was -0.27 ns (TNS -0.34 ns), setup and hold after the tree's repair -0.490 and +0.043 ns, and at
the global route -6.641 and -0.368 ns on parasitics of the overflowed route.

.. image:: floorplan_revision/form_b_6_congestion.png

form_b_6's overflowed tracks after the tree: the east rows 1 and 2 beside the gap that holds 54 east pins, and the
coefficient ports and sample store 0's port in the west column.

form_b_7 is the build of commit a421ca9, with ``fab_clk`` and ``fab_rst_n`` in the gap between rows 2 and 3 and
otherwise the scripts of form_b_6, whose floorplan it repeats. Its tree was routed twice from the same database:
with 20 extra iterations of the global router the overflow before layer assignment fell to 947, and 4,824 tracks
remained after it; with 5, as the flow had run before and runs again from commit 3f6426b, 3,582 remained (met1
288, met2 1,605, met3 466, met4 1,223). The figures of form_b_7 are those of the second route.

.. table:: form_b_2 and form_b_7

   ===================================== =========================== ===========================
   figure                                form_b_2                    form_b_7
   ===================================== =========================== ===========================
   die (um), area                        1,711.88 x 2,314.72,        1,706.36 x 2,322.88,
                                         3.963 mm2                   3.964 mm2
   band, gaps (um)                       304.52, 38.86 / 52.66 /     299.0, 52.66 / 38.86 /
                                         38.86 / 52.66               38.86 / 52.66
   south and north margins (um)          23.14, 20.40                23.14, 28.56
   starting utilization, aspect          45.3%, 1.35                 45.4%, 1.36
   cut table, cuts or regions over       7                           2 (west_2 middle 86 over
                                                                     84, band 0.664 after repair)
   placed worst slack, TNS (ns)          0.00, 0.00                  0.00, 0.00
   setup, hold after the tree (ns)       -0.008, +0.050              -0.221, +0.050
   global route after the tree           6,785                       3,582
   by layer, met1 / met2 / met3 / met4   1,756 / 2,088 / 1,523 /     288 / 1,605 / 466 /
                                         1,418                       1,223
   setup, hold at global route (ns)      -0.852, -0.074              -1.497, -0.098
   ===================================== =========================== ===========================

.. table:: form_b_7 after the tree at ss, estimated wires (``make check-insertion``), ns

   ========================== =============== ===========
   mode, clock, domain        form_b_7        limit
   ========================== =============== ===========
   func, core_clk, core       3.168 / 0.310   3.3 / 0.6
   func, axi_clk, axi         2.895 / 0.210   3.3 / 0.6
   func, fab_clk, fab         3.077 / 0.314   3.0 / 0.6
   shift, scan_clk, core      2.859 / 0.310   3.3 / 0.6
   shift, scan_clk, axi       2.924 / 0.210   3.3 / 0.6
   shift, scan_clk, fab       2.756 / 0.314   3.0 / 0.6
   ========================== =============== ===========

Every domain meets its limits at tt and ff in every mode, and at ss every figure but the fab domain's insertion in
func and capture, 0.08 ns over. Its latest sink is the register of ``m_fab_tdest[0]``, which now stands near its
pin at the far end of the north margin, since its port buffer no longer pulls it toward the band.

Of the 2,932 tracks in form_b_7's final report, 866 lie over sample store 1 beside its write pins (the buffered
nets into its port 0 and its read data), 612 over coefficient store 1 in the west column, 507 in the band and 247
over coefficient store 2 beside the ``s_fab_tdata`` pins. About 490 belong to clock trunk nets, most of them
running straight across the stores of row 2, each over one macro's height, between tree cells in the gaps on its
two sides: the split of nets that join two gaps of one column does not yet cover the tree's own nets.

.. image:: floorplan_revision/form_b_7_congestion.png

form_b_7's overflowed tracks after the tree: the trunk nets across the stores of row 2, sample store 1's write
pins, and the band. form_b_7_global_route.png beside it shows the layout.




Trees, routing settings and the east column
===========================================

The trees of commit 1925432 (one clkinv_16 per trunk up to 2.2 mm, lighter hubs far from the root) were built on
form_b_7's placement from commit 1fa20d8 (run form_b_8). They cost no overflow (3,663 tracks against 3,582) and
bring every domain within its insertion limit at ss in every mode, fab 2.950 ns in func.

Four routing settings were tried on form_b_7's tree and not kept. The alternative router (``global_route
-use_cugr``) left 38,281 nets over. Clock layers met1 to met4 gave 2,869 tracks and met2 to met4 3,009, but the
trunks belong on met3 and met4. Keeping the double-width rule on the 81 trunk nets gave 2,181, but the router
dropped the rule from 73 of them over 44 restarts (GRT-0273), the stage took 4,534 s and setup at the global
route fell to -2.621 ns.

Three placement trials aimed at the fabric ingress FIFOs in rows 1 and 2 of the band, whose density rises from
0.62 to up to 0.79 after the tree (707 gate copies and the leaf buffers). Sizing the gated registers to
sdfxtp_4 during global placement and back after it spread them (0.72 to 0.76 after the tree) but raised the
overflow to 4,619 tracks, and to 5,086 with the new trees. Routability-driven placement on top of it could not
reach its target density (inflation 36.8%), and a lower overflow target made the placer diverge (GPL-0305). None
was kept.

Much of form_b_8's overflow lay over sample store 1 (912 tracks in the final congestion report) and in the band
around it: with rows 2 and 4 of the east column in MX, sample stores 1 and 3 were written from the band south of
them and read by lanes north of them. form_b_9 turns the east column R0 in every row, so each east gap carries the
read data of the store below and the write data of the store above. Its cut table has the same two cuts over.

.. table:: form_b_8 and form_b_9, builds of commits 1fa20d8 and 703bbab at NUM_CORES=8

   ===================================== =========================== ===========================
   figure                                form_b_8                    form_b_9
   ===================================== =========================== ===========================
   east column orientations              R0, MX, R0, MX, R0          R0 in every row
   placed worst slack, TNS (ns)          0.00, 0.00                  0.00, 0.00
   setup, hold after the tree (ns)       -0.194, +0.048              -0.129, +0.054
   global route after the tree           3,663                       3,378
   by layer, met1 / met2 / met3 / met4   311 / 1,679 / 491 / 1,182   910 / 893 / 744 / 831
   setup, hold at global route (ns)      -1.333, -0.149              -1.678, -0.068
   wire length (mm)                      4,231                       4,154
   ===================================== =========================== ===========================

.. table:: Insertion and skew at ss after the tree, estimated wires (``make check-insertion``), ns

   ========================== =============== =============== ===========
   mode, clock, domain        form_b_8        form_b_9        limit
   ========================== =============== =============== ===========
   func, core_clk, core       3.123 / 0.306   3.086 / 0.315   3.3 / 0.6
   func, axi_clk, axi         2.757 / 0.078   2.820 / 0.175   3.3 / 0.6
   func, fab_clk, fab         2.950 / 0.318   2.909 / 0.300   3.0 / 0.6
   shift, scan_clk, core      2.812 / 0.306   2.797 / 0.315   3.3 / 0.6
   shift, scan_clk, axi       2.786 / 0.078   2.850 / 0.175   3.3 / 0.6
   shift, scan_clk, fab       2.626 / 0.318   2.620 / 0.300   3.0 / 0.6
   ========================== =============== =============== ===========

Both pass the insertion check at ss, tt and ff in every mode, and form_b_9 passes the floorplan check. A copy of
its placement with sample store 1 turned MX fails it ("is MX in the east column").

Of the 2,477 tracks in form_b_9's final congestion report, about 1,700 lie at the inner mouths of the east
column's channels and over the corners of the stores beside them: coefficient store 2 (552, the ``s_fab_tdata``
wires of the south margin and the gap between rows 1 and 2), coefficient store 5 (481, the egress and the sample
read data at the gap between rows 4 and 5), that gap itself (276) and sample store 3 (199). The cut table fills
those mouths to 95% of its supply or more (495 nets over 521 tracks in all), so the router's supply there is
below the table's.

.. image:: floorplan_revision/form_b_9_congestion.png

form_b_9's overflowed tracks after the tree, at the east column's inner mouths. form_b_8_congestion.png beside it
shows form_b_8, and form_b_9_global_route.png the layout.


Channel cells and the store edges
=================================

form_b_9 was built again from commit 8803952 and gave the same route (3,378 tracks). Of the 2,477 in its final
congestion report, 1,621 lie in GCells of no capacity, over the stores, where the router spilled wires that found
no room in the channel beside them. Two causes were found in the router's own report and the placement, and
neither is the cut table's supply.

The floorplan script held each channel cell at the mean of its nets, clamped to its segment. Every cell pulled
toward the band therefore stood at the segment's end beside the closed mouth, where the store's port-0 pins and
every wire of the channel also pass: in the gap between rows 4 and 5 of the east column, 119 of coefficient store
5's 198 port cells lay in the first 72 um, and the horizontal overflow there peaked at x = 1,100 to 1,180 um. The
held cells are now spread along their segment, in the order of their wanted places, to a local density of 0.35
(run form_b_10, the spreading alone). A second cause showed in form_b_10: repair buffers of the band that drive one
segment's registers stood level with the middle of a store (``m_fab_tdata[7]``'s register at y = 1,863 um in the
gap, its buffer at y = 2,064 um beside coefficient store 5), and their wires crossed the store. Such a buffer now
moves level with its segment before each legalization (run form_b_11, commit 31f17a2).

In form_b_11, 354 of the 1,644 tracks in the report were vertical overflows of one in the GCell row above each
store, 35 per store with its read pins on the top edge, one per pin. The macro's obstruction ends 0.62 um below
its top edge, and with the top edge 0.8 um above the GCell grid it reached 0.18 um into that row, which took every
vertical track out of the row that holds the pins. The top edges now sit 0.6 um above the grid, so the row ends
below the centre of the met4 pins (0.53 um down) and clear of the obstruction. The met2 supply of the route rose
from 254,315 to 266,172. The first build of this change (commit 8abd021) gave 1,675 tracks, but the floorplan check
in CI found one east pin between a store and the first row of its channel, which the check takes as the mouth, so
the east pins now stay within their channel's rows (run form_b_12, commit ebd5b3e). A trial at 0.4 um, where the
pins' centres fall into the store's own GCell row, gave 2,076 tracks, and a trial that moved the clock and reset
pins to the west gap north of sample store 0 gave 2,173. Neither was kept.

.. table:: form_b_9 to form_b_12, builds at NUM_CORES=8

   ===================================== ============ ============ ============ ============
   figure                                form_b_9     form_b_10    form_b_11    form_b_12
   ===================================== ============ ============ ============ ============
   change                                none         spreading    and buffers  and edges
   placed worst slack, TNS (ns)          0.00, 0.00   not read     not read     -0.33, -0.33
   global route after the tree           3,378        2,969        2,673        1,651
   met1 / met2 / met3 / met4             910 / 893 /  777 / 767 /  549 / 621 /  341 / 203 /
                                         744 / 831    631 / 794    538 / 965    431 / 676
   final congestion report               2,477        2,058        1,644        844
   setup, hold after the tree (ns)       -0.129,      -0.370,      -0.563,      -0.076,
                                         +0.054       +0.052       +0.049       +0.054
   setup, hold at global route (ns)      -1.678,      -1.232,      -1.426,      -0.629,
                                         -0.068       -0.055       +0.006       -0.036
   wire length (mm)                      4,154        4,130        4,084        4,035
   ===================================== ============ ============ ============ ============

.. table:: Insertion and skew at ss after the tree, estimated wires (``make check-insertion``), ns

   ========================== =============== =============== =============== ===========
   mode, clock, domain        form_b_9        form_b_11       form_b_12       limit
   ========================== =============== =============== =============== ===========
   func, core_clk, core       3.086 / 0.315   3.148 / 0.319   3.135 / 0.303   3.3 / 0.6
   func, axi_clk, axi         2.820 / 0.175   2.841 / 0.136   2.818 / 0.110   3.3 / 0.6
   func, fab_clk, fab         2.909 / 0.300   2.896 / 0.306   2.939 / 0.287   3.0 / 0.6
   shift, scan_clk, core      2.797 / 0.315   2.824 / 0.319   2.810 / 0.303   3.3 / 0.6
   shift, scan_clk, axi       2.850 / 0.175   2.868 / 0.136   2.848 / 0.110   3.3 / 0.6
   shift, scan_clk, fab       2.620 / 0.300   2.619 / 0.306   2.627 / 0.287   3.0 / 0.6
   ========================== =============== =============== =============== ===========

Each passes the insertion check at ss, tt and ff in every mode. The spreading puts the port registers of the
west stores at the outer end of their gaps, beside their pins, and the path from the line ingress through the
writer of sample store 0 to ``p0_enable`` of coefficient store 3 (26 stages) became the worst placed path
(-0.33 ns). Setup after the tree's repair was -0.563 ns in form_b_11 (the same path) and is -0.076 ns in
form_b_12, and setup on global-route parasitics improved from -1.678 to -0.629 ns. The cut table still finds the
same two cuts over, since it counts from the unspread places.

Of the 844 tracks in form_b_12's report, 143 are overflows of one or two in the band, mostly vertical (GCells of
18 or 19 vertical tracks) beside the fabric ingress FIFOs in rows 1 and 2 and the egress CRC in row 4. 101 lie in
the west gap between rows 4 and 5 (coefficient stores 3 and 4 and the line egress), 130 in and over the north
margin of the east column (the fabric outputs and the fab tree's hub), and about 220 in and beside the west gap
between rows 2 and 3 (the write bus of sample store 0, which the cut table finds over its tracks, and the core and
axi trunks, which run over the stores beside it).

Three trials on form_b_12's scripts were not kept. Spreading the channel cells to a local density of 0.25 in
place of 0.35 gave 1,747 tracks, with setup at -0.225 ns after the tree and -1.275 ns on global-route parasitics.
With the clock and reset pins in the west gap north of sample
store 0, where the cut table has room, the route overflowed by 1,817 tracks (the west gap between rows 2 and 3 fell
from about 220 to 105 in the report, and the band and the east margins rose). With the west column in R0 in every
row, so that each west gap carries one store's read data and the next store's port 0 as in the east column, it
overflowed by 1,529 tracks (report 646, the west gaps nearly clean), but setup fell to -0.365 ns after the tree and
-1.304 ns on global-route parasitics, and the cut table put the middle of the west gap between rows 1 and 2 at 125
nets over 106 tracks, where the line ingress meets coefficient store 1's port. The floorplan check also holds the
west rows to alternate. Builds that differ only in a few pins differ by up to 500 tracks in the router's result, so
a change of less than that is not read as a gain on its own. The build itself repeats: form_b_12 built again from
an empty build folder at NUM_CORES=4 gave the same congestion report byte for byte and the same slack.

.. image:: floorplan_revision/form_b_12_congestion.png

form_b_12's overflowed tracks after the tree. form_b_11_congestion.png beside it shows form_b_11, and
form_b_12_global_route.png the layout.


Layers of the overflow and the clock trunks
===========================================

The router's congestion report lists the GCells that overflow in its two-dimensional route, while the total that
the gate reads counts every layer after layer assignment. The global-route step now also writes each GCell's
overflow by layer (``overflow_gcells.tsv`` in the flow's reports), and ``flow/overflow_map.py`` sorts it by place
into ``build/vpe/grt_overflow.txt``. Its total equals the router's Total row. Read this way, form_b_12's 1,651 tracks
are mostly the band's, where the report showed only 143 GCells.

.. table:: Overflow after the tree by place and layer, tracks (form_b_12 from its database, which had no antenna
   repair, form_b_13 from ``build/vpe/grt_overflow.txt``)

   ============================================ ======================= =======================
   place                                        form_b_12               form_b_13
   ============================================ ======================= =======================
   band                                         749 (11/64/26/648)      708 (9/78/15/606)
   west gap between rows 4 and 5                201                     222
   west gap between rows 2 and 3                231                     225
   east north margin                            159                     135
   east south margin                            76                      68
   top GCell row of the west gap, rows 3 and 4  71                      84
   rest                                         163                     123
   total (met1/met2/met3/met4)                  1,651 (341/203/431/676) 1,565 (336/211/392/626)
   ============================================ ======================= =======================

Each gap and margin counts with the edges of the stores beside it (coefficient stores 3 and 4, coefficient store 1
and sample store 0, coefficient store 5, coefficient store 2), where wires that found no room in the channel
spilled over the store. The top GCell row of the west gap between rows 3 and 4 straddles coefficient store 3's
edge and lies outside every region.

In the band the overflow is met4, one track over in most GCells, while met2 in the same GCells mostly keeps one to
four tracks free. Its vertical tracks are nearly spent: over the band's rows from 400 to 2,000 um, form_b_12's
route used 83 to 92% of met2 and 86 to 96% of met4 (reserves included), against 24 to 66% of met3. After the
tree the band's cells cover 0.679 of it (0.612 placed, 0.618 after scan, and 42,000 um2 more from the tree,
28,000 of it in 1,239 clock-gate copies), and the rows of the fabric ingress FIFOs reach 0.757.

Clock nets that drive no register are routed on met3 and met4 only, so every vertical run of a trunk or hub in the
band takes a met4 track. In form_b_12, clock nets held 1,300 of the 4,150 met4 tracks in the band's 533 overflowed
GCells, the core trunks alone 708. Every trunk of a domain started at its root, and both roots stand at
x = 853 um, so about 60 trunks left one point and ran as a bundle. Each trunk now starts at a slot of its own on
the root's row, the slots spread across the band in the order of the trunks' targets from west to east, while the
root buffers stay at the root (commit a96e91f, run form_b_13). Insertion at ss fell by 59 ps in the core domain
and 44 ps in the fab domain, and the overflow by 86 tracks, within the scatter of a changed build.

.. table:: form_b_12 and form_b_13, builds at NUM_CORES=8

   ===================================== =============== ===============
   figure                                form_b_12       form_b_13
   ===================================== =============== ===============
   global route after the tree           1,651           1,565
   final congestion report               844             860
   setup, hold after the tree (ns)       -0.076, +0.054  -0.081, +0.054
   setup, hold at global route (ns)      -0.629, -0.036  -1.127, -0.043
   wire length (mm)                      4,035           4,022
   func at ss: core, axi, fab (ns)       3.135 / 0.303,  3.076 / 0.299,
   insertion / skew                      2.818 / 0.110,  2.803 / 0.074,
                                         2.939 / 0.287   2.895 / 0.294
   shift at ss: core, axi, fab (ns)      2.810, 2.848,   2.790, 2.837,
   insertion                             2.627           2.626
   ===================================== =============== ===============

Both pass the insertion check at ss, tt and ff in every mode. The worst path at global route is still the one
from the line ingress to ``p0_enable`` of coefficient store 3, now at -1.127 ns, and the next are the egress CRC
state (-0.70 ns) and the enables of the ingress FIFOs' gate copies (-0.65 ns in the fab domain). form_b_13's
antenna repair placed 9,467 diodes without moving a cell and left 47 nets over the rule. The database saved after
it reads 1,162 tracks in its GCell grid, since the repair routes the nets that got diodes again, but the gate
reads the route before the repair.

Trials on form_b_12 and form_b_13 that were not kept:

* The flow's own 30 extra iterations in place of 5 left 839 tracks on form_b_12's tree, but the wire grew by 7%
  (4,330 mm). On a tree with trunk slots whose root buffers stood at their slots they left 806, with the worst
  setup slack at global route at -4.224 ns and hold at -0.524 ns: the input ``m_line_tready`` reached its buffer
  over 0.335 pF and the line egress's data over 0.466 pF, both led around the west gap between rows 4 and 5.
  Marking the worst 10% of nets as critical (``-critical_nets_percentage 10``) gave the same route.
* The router's three-dimensional engine (``-use_cugr``) left 68,761 tracks of wire overflow on 36,557 nets.
* Layer adjustments of 0.2 on met3 and met4, the platform's value, left 3,541 tracks.
* Root buffers placed at the middle of their slots moved the fab domain's insertion to 3.000 ns, at its limit.
* The core trunks allowed 0.4 pF in place of 0.3 (28 trunks in place of 39) gave 1,417 tracks (band 619, met4
  547) with insertion unchanged (core 3.081 ns), but setup after the tree fell to -0.261 ns and hold at global
  route to -0.081 ns, and the change lies within the scatter.
* The line output pins and the line egress in the west gap between rows 3 and 4, which carries only read data,
  in place of the gap between rows 4 and 5 gave 2,291 tracks: the band rose to 974, and 179 tracks of met2 ran
  over coefficient store 1 beside the band.

Zero overflow is therefore not in reach of the placement and tree settings on this form. The band needs about a
tenth fewer vertical wires, and the east column's six band-side mouths carry 495 nets against the table's 520
tracks. The outline at 45% starting utilization and the die-area goal leave neither a wider band nor higher gaps,
and the region rules keep the band's cells out of the gaps. Two cuts in the RTL under the freeze rule would serve
both: each sample store's read data sent to the lanes as two 16-bit halves (64 fewer read wires from the gaps
to the lanes, and 16 fewer in each east gap from rows 2 to 4), and each sample store's write data as two halves
written with the byte masks (16 fewer in each gap that holds a sample store's port 0, and an estimated 35 mm less
vertical wire in the band's middle rows). Each adds a cycle to a store access, against one cycle of latency to
spare, and neither has been made.

.. image:: floorplan_revision/form_b_13_overflow.png

form_b_13's overflowed tracks after the tree by GCell, every layer summed (from its ``overflow_gcells.tsv``).


Sample words in two halves
==========================

The first of the two cuts in the RTL was made on a branch and built as a trial. Each sample store's capture
keeps its 32 flops loading at every edge, holds the Q half one cycle more in 16 flops, and sends the lanes 16 bits
in each of two cycles, in a module of its own so that the region map keeps it in the store's channel. The lanes
take the halves into their operand slots, hold each coefficient one cycle, and form their products one cycle
later. The function checks of the sign-off command passed on it (``signoff run signoff/vpe.toml --only
lock,design,bench,mutants,coverage``): 12 of 12 bench runs, 1,536 cycles per symbol, latency 15 cycles in the
bench (14 before) and 16 in the specification's worst case, 29 of 30 and 20 of 20 mutants, line and branch
coverage 98.7% and 98.6%. ``make checks`` passed, and synthesis gave 52,075 cells against 51,873. A review of
the change that had no part in writing it found no fault in the RTL, after a side-by-side simulation of the old
and new capture and lanes over 86,000 tones with release gaps of three to fourteen cycles and 265 core resets.
It found that the latency run measures only the better phase of the ingress pointer's synchronizer in a
zero-delay simulation, so that with the table at its limit one cycle more on the peer path would pass unseen.

Built from an empty tree through the global route after the tree (NUM_CORES=8), the trial overflowed by 1,891
tracks against form_b_13's 1,565 (final congestion report 1,031 GCells, wire 4,049 mm). The floorplan script
sized the outline from the larger netlist and gave the gap between rows 3 and 4 one GCell row more, so the band
narrowed from 299.46 to 297.16 um. The band fell to 692 tracks (540 on met4), but 407 tracks ran over coefficient
store 1, most of them on met2, and the west gap between rows 3 and 4 took 207 on met3, where the cut table has 36
of its 102 tracks in use at the band-side mouth. Setup after the tree was -0.540 ns and on
global-route parasitics -1.266 ns, hold -0.064 ns. In the table the band-side mouths of the east gaps between rows
2 and 3 and rows 4 and 5 lost 11 and 12 nets, as planned, but the router's overflow did not follow the table. The change was not kept, and the RTL of record is unchanged. The second cut, the write data in halves, has
no cycle of latency left for it.

.. image:: floorplan_revision/read_halves_overflow.png

The trial's overflowed tracks after the tree by GCell, every layer summed.


Gate
====

Detailed routing starts only from a global route after the tree with zero overflow, and with insertion and skew
at ss within the limits. form_b_13 meets insertion and skew but has 1,565 tracks of overflow, so it was not routed
in detail.
