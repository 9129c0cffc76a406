====
mx_1
====

A trial of form B with sample store 0 (west column, row 3) in MX instead of R0, judged by the cut table and the
global route after the tree. It is not kept.

Why: in release_1_0 both mouths of the gap between store rows 2 and 3 carry a sample store's port 0 (record
release_1_0, section Causes traced after the run), and the middle of the west channel there was the one cut over
its supply (86 nets over 84 tracks). In MX, sample store 0's port 0 faces the gap between rows 3 and 4, and its
port 1, whose read data ends at the capture registers in the channel, faces the gap between rows 2 and 3.

How: commit 060513b with one change in flow/floorplan.py (form B's west row 3 in MX in the table of orientations),
built with ``make grt NUM_CORES=8`` in a fresh clone from an empty build folder. The floorplan check, which holds
the rows' alternation, was not run on it.

.. table:: mx_1 against release_1_0

   =============================================== ===================== =====================
   figure                                          release_1_0           mx_1
   =============================================== ===================== =====================
   west channel, rows 2 and 3: inner mouth, middle 81 / 84, 86 / 84 over 63 / 82, 58 / 82
   west channel, rows 3 and 4: inner mouth, middle 52 / 87, 33 / 87      75 / 88, 61 / 88
   band at the row 3 midline                       222 / 479             299 / 479
   cuts or regions over in the cut table           2 (west_2, band)      1 (band, 0.664)
   setup after the tree (flow's estimate)          -0.081 ns             -0.407 ns
   insertion after the tree at slow, core / fab    3.076 / 2.895 ns      3.077 / 2.909 ns
   global route after the tree, overflow           1,565                 2,318
   by layer, met1 / met2 / met3 / met4             336 / 211 / 392 / 626 360 / 440 / 582 / 936
   =============================================== ===================== =====================

Cut figures are nets against tracks after the reserve, from the floorplan generator's cut table. The global-route
stage then stopped after its slew repair (477 buffers in 450 nets): in the incremental route that places them, the
global router stopped with GRT-0228 (an edge's usage over its limit) inside the parasitics update, and then
EST-0104. That fault of the incremental route is recorded and was not pursued, since the route after the tree had
already missed the figure it was to improve.

Finding: the cut table clears the west channel, but the route after the tree overflows by 753 tracks more, most
of it on met2 to met4, and setup after the tree is worse, so moving sample store 0's write bus to the gap between
rows 3 and 4 loads the band and that gap more than it relieves the gap between rows 2 and 3. Not done: no
congestion map, no detailed route.
