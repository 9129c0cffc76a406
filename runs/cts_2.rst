=====
CTS 2
=====

The designed clock trunks and register trees (commit 39940de) on the placement of the adopted floorplan
(commit fa696b7, run placement_3), built by ``make cts`` and measured by ``make check-insertion`` with parasitics
estimated from placement. The stage ran twice, the second time with a design repair after the clock-gate copies.
Nothing here is routed or extracted.

.. image:: cts_2/cts.png
   :width: 400

Trees
=====

``core_clk`` and ``axi_clk`` run side by side from the west pins through the gap south of sample store 0 to their
roots at mid-spine, ``fab_clk`` to the fab controller beside its pin, and ``scan_clk`` from the south pin to all
three roots. The trunks use ``clkinv_16`` repeaters about 500 um apart, which carry the clock at about 0.44 ns per
mm at the slow corner against 0.78 ns for ``clkbuf_16``. Each root drives one tap per band and column (122 taps),
and the tree builder builds only below the taps. A clock gate whose registers lie in several 350 um regions gets a
copy in each region (273 copies), since placement spreads the registers of one lane or FIFO entry over up to
2.3 mm. Measured tap latencies then set delay cells ahead of the early taps (155), and the axi taps are aligned
to the core mean. The store clock pins hang on the nearest register leaf.

.. table:: Insertion and skew at ss (``cts_2/insertion.txt``), against cts_1

   ============================= ================== ================== ==============
   clock, domain                 cts_1 max / skew   cts_2 max / skew   limit
   ============================= ================== ================== ==============
   core_clk, core                7.75 / 1.39        4.90 / 0.80        3.3 / 0.6
   axi_clk, axi                  7.94 / 0.16        4.49 / 0.20        3.3 / 0.6
   fab_clk, fab                  5.12 / 0.74        4.52 / 0.65        3.0 / 0.6
   scan_clk, core (shift)        7.64 / 1.39        4.68 / 0.80        3.3 / 0.6
   scan_clk, axi (shift)         9.14 / 0.16        4.58 / 0.20        3.3 / 0.6
   scan_clk, fab (shift)         6.05 / 0.74        5.22 / 0.65        3.0 / 0.6
   ============================= ================== ================== ==============

At tt every domain meets its limits except ``fab`` in shift (3.04 ns), and at ff every domain meets them. At ss
every domain misses insertion, and core and fab miss skew. Capture gives the figures of func for the core and fab
domains and of shift for the register domain.

Causes
======

The stage-by-stage arrivals of the first run of these scripts, on the placement of commit 1822601, show three
causes.

* Loaded junctions. Where routes split below a root, stages take 0.35 to 0.6 ns in place of 0.22 ns, and the
  controller's gate and mux take about 0.8 ns together.
* Scattered gated registers. Gated registers sit 1.0 to 1.4 ns below their tap against about 0.6 ns for ungated
  ones, and that spread is most of the remaining skew.
* ``fab`` in shift. The ``scan_clk`` pin is about 3.2 mm of wire from the north end of the fabric column, about
  1.4 ns of trunk before the mux, gate and leaves, so 3.0 ns is out of reach with the pin on the south edge.

Timing after the tree
=====================

In the first pass, repair after the tree inserted 33 buffers and 230 hold buffers and resized 199 cells. Read at
the slow corner with propagated clocks and estimated wires, core_clk ended at -0.01 ns and fab_clk missed by
2.66 ns at the enable of a FIFO entry's clock gate: the enable net, driven by a ``nor3_1``, had taken on the
loads of the gate copies after the last design repair and took 4.3 ns. The stage now repairs slew and
capacitance again before timing (``flow/post_cts.tcl``), which found 73 slew and 33 capacitance violations and
inserted 95 buffers.

.. table:: Worst slack after the tree and its repair (ss setup, ff hold, estimated wires)

   ============ ============ ============
   clock        first pass   second pass
   ============ ============ ============
   core_clk     -0.01 ns     +0.005 ns
   axi_clk      +2.81 ns     +2.79 ns
   fab_clk      -2.66 ns     -0.30 ns
   scan_clk     +0.38 ns     +0.38 ns
   TNS          -46.4 ns     -1.82 ns
   hold         +0.045 ns    +0.042 ns
   ============ ============ ============

The remaining fab_clk miss is the same kind of path (``cts_2/worst_path_fab_clk.txt``): ``s_fab_tid`` enters
with its 8.0 ns budget, is decoded into a FIFO entry's write enable and reaches a gate copy whose clock arrives at
3.09 ns, 1.5 ns ahead of the 4.61 ns from which the input's budget counts. Insertion and skew did not change
between the passes.

What was not checked
====================

The gate copies change the netlist though not its function. The scan shift simulation passes on the post-tree
database (all eight chains), but no equivalence check or functional gate-level simulation has been run on it yet.
The first tree databases gave each trunk, tap and delay cell the name of the net it drives, which no Verilog
netlist allows, and the tree stage now renames those 719 cells. The trees are not routed, so neither the double-width rule on met3 and met4 nor clock slew at the
typical corner has been checked.
