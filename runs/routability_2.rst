=============
Routability 2
=============

A study of the global-route overflow of the placed design, in trial placements that each changed one group of
floorplan or constraint settings, all but trial F from the RTL of commit 1822601 (50,504 cells at synthesis). Each trial
ran ``make place`` in a build folder of its own and then a trial global route of the placed database on met1 to
met4 with the platform's layer adjustment of 0.2 and 30 extra iterations, as ``make place-congestion`` does. The
floorplan of trial D was adopted in commit f37d42c without its routing margins, which commit fa696b7 withdrew:
they kept 45% over the core but left 31% over the die outside the macros, against the plan's derivation of the
outline from the 45% rule.

Cause
=====

No macro passes a signal on any layer, so every net with pins on both sides of a macro row must run vertically
in the west margin, the spine, the fabric column or the east margin. Counting from the pin positions of the placed
database, 465 to 836 nets cross the midline of a row in trial B, of which 190 to 333 have all their pins in the
spine and 123 to 195 in the fabric column. Those channels offer about 2.4 usable vertical tracks per um on met2
and met4 after the grid and the router's margin, less what their own cells use, about 650 tracks in all. The
overflow that the router reports lies mostly over the stores (80% of the reported GCells in trial D), where it
puts the wires that found no room in the channels. The nets that cross the stores are chiefly the coefficient
stores' port-0 access nets, then lane nets and the buffers that repair put on long nets.

Trials
======

.. table:: Trial global routes (overflow in GCells, layer adjustment 0.2)

   ========== ====================================================================== ========== =========== =========
   trial      change                                                                 cells      overflow    core_clk
   ========== ====================================================================== ========== =========== =========
   placement2 floorplan of commit 1822601 (run placement_2)                          60,187     65,208
   A          routing margins of 60 um west and 30 um east outside the core, met4    60,003     65,396
              straps at 108.8 um, no soft blockages at the gap mouths, placement
              density 0.50
   B          A with the east pins in two groups (inputs at row 3, outputs at row 5) 60,152     63,432      -3.45
   B, adj 0   B routed with no layer adjustment (25% more capacity)                  60,152     30,538
   C          B with each lane in a quarter of the spine (placement regions)         60,852     not routed
   D          routing margins of 100 and 80 um, gaps of 40 um, south and north       52,902     56,801      -2.23
              margins of 25 um, design slew limit of 1.5 ns
   F          placement 3's floorplan with the coefficient stores' port-0 access     51,731     25,573
              tied off in a scratch copy of the RTL, as a bound
   F, adj 0   F routed with no layer adjustment                                      51,731     9,046
   ========== ====================================================================== ========== =========== =========

core_clk is the worst setup slack at the slow corner after detailed placement and before timing repair (the flow
repairs setup after the clock tree), with ideal clocks and estimated wires.

.. image:: routability_2/congestion_d.png
   :width: 400

Findings
========

* Spreading the cells over the gaps (A) brought the spine and the fabric column from 57% and 75% to 50% and 68%
  cell density after placement, but did not lower the overflow, because the wiring between cells in different
  gaps must also pass the rows.
* Trial C gave compact lane boxes but raised the lanes' vertical half-perimeter wire length from 0.61 to 1.05 m,
  because the sample and coefficient buses that every lane takes then span all four regions, so it was not
  routed.
* Removing capacity or adding it moves the overflow strongly: 25% more capacity halved it (B, adj 0).
* The 0.5 ns design-wide slew limit made placement repair insert about 9,100 buffers. At the library's own 1.5 ns
  (D) the placed design has 52,902 cells and 459,453 um\ :sup:`2` in place of 60,152 and 541,392, at 2.23 ns of
  setup slack before repair, and the overflow fell by about 10% with the wider margins.
* A synthesis with the flow's default ABC script (not adopted) gave 35,230 placed cells and 475,689 um\ :sup:`2`,
  but its lanes missed setup by 6.49 ns before repair, and at 45% utilization its smaller area would also narrow
  the channels.
* The router's alternative three-dimensional engine (``global_route -use_cugr``) left more overflow on trial D
  (32,118 nets with overflow) and was not pursued.
* Trial F bounds what the coefficient stores' port-0 access costs. With that path tied off, in a scratch copy of
  the RTL that is not a design, the vertical half-perimeter length falls from 1.70 to 1.33 m and the overflow
  from 59,628 (placement 3) to 25,573 GCells. The access bus and its read-back wires cause more than half of the
  overflow. Routed with no layer adjustment, trial F still leaves 9,046 GCells.
* Trial E put the lanes in a placement region over the spine and the fabric units in one over the fabric
  column and the east ends of the gaps. Global placement diverged at a density of 0.50 (GPL-0305) and had not
  converged after 9,830 iterations at 0.60, so it was stopped.

Estimate
========

In trial D the vertical half-perimeter wire length is 1.70 m, of which the lanes take 0.58 m, the coefficient
stores' port-0 access 0.36 m, the nets between units 0.29 m and the fabric units 0.32 m. Steiner routes are
usually 1.1 to 1.3 times the half-perimeter length (trial D's global route gave 1.8 times, with its detours), so
the vertical wiring needs about 1.9 to 2.2 m. Without the routing margins, the west margin, the spine and the
fabric column are 325 um wide in all and hold about 2.4 usable vertical tracks per um over 2.29 mm, about 1.8 m
of track, of which their own cells use a part. The floorplan therefore lacks something like 10 to 40% of the
vertical tracks that the wiring needs, in line with trial B, where 25% more capacity halved the overflow.

What remains
============

At 45% starting utilization with signals on met1 to met4, the planned floorplan cannot carry this netlist's
wiring past the macro rows. Neither synthesis settings (the default ABC script saved 11% of vertical wire and
lost 6.5 ns of setup) nor the placement of the cells closes a gap of that size. The largest item that a change
of the architecture can shorten is the coefficient stores' port-0 access, which trial F shows to cause more than
half of the overflow. Write registers at each store's port 0 fed over a narrow bus, in place of the 46-bit access
bus and the 192 read-back wires, would keep most of that gain, and trial F's 25,573 GCells show that it alone does
not close the gap. The choice between such changes, which go through the design review,
and a change of the floorplan's rules is open, so RTL freeze is not declared.
