============
Clock budget
============

The clock trees were laid out again from a stage budget, on the form A floorplan (commit f6776ad's placement,
rebuilt by ``make cts`` in a build folder of its own). Each stage was measured at ss (ss_100C_1v60, 5% late
derate, parasitics estimated from placement with clock wires as met3). Nothing here is routed or extracted.

Measured stages
===============

A stage's delay at ss follows its load far more than its wire length: 1 mm of met3 adds 0.22 pF and only about
17 ps of RC delay. The cells of the trees of cts_4, measured on the tree database of commit f6776ad:

.. table:: Stage delays at ss, late

   ======================== =========== ============ =========== =====================================
   cell                     load (pF)   input slew   delay (ns)  where
   ======================== =========== ============ =========== =====================================
   port (buf_4 model)       0.05        \-           0.17        clock pins
   ``clkinv_16``            0.24        0.22         0.32        trunk at the pin
   ``clkinv_16``            0.02        0.27         0.14        trunk end, taps
   ``dlclkp_4``             0.01        0.07         0.32        controller gate
   ``mux2_8``               0.01        0.08         0.29        root mux
   ``clkbuf_16``            0.19        0.08         0.43        root buffer, 20 route buffers
   ``clkbuf_16``            0.28        0.29         0.62        route buffer
   ``clkinv_16``            0.46        0.44         0.58        repeater where four routes part
   ``clkbuf_16``            0.27        0.50         0.69        splitter
   ``sdlclkp_4``            0.01        0.06         0.32        lane and FIFO gates
   ``clkbuf_16``            0.06        0.09         0.29        leaf
   ======================== =========== ============ =========== =====================================

A ``clkbuf_16`` costs 0.27 ns before it drives anything, a ``clkinv_16`` 0.09 ns, and both add about 1.3 ns per
pF. A ``clkinv_16`` that drives 0.2 pF (about 0.8 mm of met3) with a 0.2 ns input slew takes 0.25 ns and passes
on a 0.21 ns slew, so repeaters are inverters sized to their load, and a tree of them costs about 0.3 ns for
every 0.2 pF that lies on its path. At the typical corner a ``clkbuf_16`` keeps a 150 ps slew up to about
0.12 pF, and a ``sdlclkp_4`` up to about 0.05 pF.

Budget
======

The budget counts from the port that clocks the domain to the farthest sink, at ss with the late derate, and
leaves 5% of the limit for variation (3.14 ns for core and axi, 2.86 ns for fab).

.. table:: Stage budget of the core domain in func mode (core_clk on the west edge, root at mid-height in the
   spine, farthest sinks at the west edge of row 1 and in the fabric column, 1.9 mm of channel from the root)

   ================================ ================= ============================= ========== ============
   stage                            distance          cells                         budget     built
   ================================ ================= ============================= ========== ============
   port                             \-                \-                            0.11       0.11
   trunk to the controller          1.05 mm           ``clkinv_8``, ``clkinv_16``   0.45       0.45
   controller gate and root mux     \-                ``dlclkp_4``, ``mux2_8``      0.70       0.70
   root inverter                    \-                ``clkinv_16``                 0.20       0.20
   routes to the top drivers        1.2 mm            ``clkinv_16``                 0.50       about 1.0
   level drivers                    0.7 mm            ``clkinv_16``, ``clkinv_8``   0.85       about 1.1
   leaf or clock gate copy          \-                ``clkbuf_16``, ``sdlclkp_4``  0.35       0.35
   total                                                                            3.16       about 3.9
   ================================ ================= ============================= ========== ============

The fab domain's root sits in the fabric column level with fab_clk, so its trunk is one inverter (0.19 ns) and
its distribution runs 1.15 mm up and down the column. In shift mode scan_clk reaches the fab root over 2.1 mm
along the south margin and the fabric column, and the core and register roots over 1.15 mm of the spine.

Tree
====

``flow/pre_cts.tcl`` builds every domain down to its sinks, and the flow's tree builder is not run:

* Each root stands in the logic column nearest the median of its sinks, midway between the lowest and the
  highest of them. On form A that is the middle of the spine for core and axi, and the middle of the fabric
  column for fab. The geometry is read from the macros in the database, so form B places the fab root in the
  band.
* The sinks are every register and both clock pins of every store. They are grouped into leaves of at most
  0.09 pF, each behind a ``clkbuf_16``. The registers behind a clock gate are grouped alone, and each of their
  leaves has its own copy of the gate beside it, which drives it directly up to 0.035 pF or through a
  ``clkbuf_16``.
* The leaf inputs are grouped level by level, at most 0.2 to 0.25 pF a group, each group behind an inverter at
  its centre, so that every sink lies below the same number of inverters.
* A repeater tree along the channels (the spine and the gaps, with a point every 20 um) joins the root mux to
  the top drivers, with inverters sized to their load where it passes 0.22 pF. The top driver becomes a
  buffer where the inversions above it would leave the leaves inverted. The same repeater trees carry each
  clock port to its controller or mux.
* Repeater nets take the double-width rule on met3 and met4.

``flow/post_cts.tcl`` then balances each subtree: from the root down, a cell whose sinks all arrive early gets a
delay cell (``clkbuf_8``, 0.30 ns, or ``clkdlybuf4s15_2``, ``s25`` or ``s50``) at its input, the longest that
keeps its latest sink under the domain's latest, until its earliest sink is within 0.35 ns. A delay high in the
tree serves all of its sinks. The register domain is brought to the core mean, but no later than 3.2 ns.

Results
=======

.. table:: Insertion (max) and skew at ss after the tree and its repair, from the flow's clock report (ns)

   ============================= ================== ================== ==============
   clock, domain                 cts_4              this tree          limit
   ============================= ================== ================== ==============
   core_clk, core                4.35 / 0.75        4.09 / 0.35        3.3 / 0.6
   axi_clk, axi                  3.55 / 0.03        3.11 / 0.24        3.3 / 0.6
   fab_clk, fab                  3.30 / 0.67        3.25 / 0.34        3.0 / 0.6
   scan_clk, core (shift)        4.30 / 0.75        4.20 / 0.35        3.3 / 0.6
   scan_clk, axi (shift)         3.85 / 0.03        3.54 / 0.24        3.3 / 0.6
   scan_clk, fab (shift)         3.81 / 0.67        3.67 / 0.34        3.0 / 0.6
   ============================= ================== ================== ==============

``make check-insertion`` on the same database (the check's own run, estimated wires) gives the same figures in
func, shift and capture: every domain meets both limits at tt and ff, and at ss only skew passes. Its worst lines:

.. code-block:: text

   func     ss_100C_1v60  core_clk  core   4486  20  3.736  4.089  3.910  0.354  3.3/0.6  FAIL
   func     ss_100C_1v60  fab_clk   fab    3538   0  2.911  3.253  3.080  0.342  3.0/0.6  FAIL
   shift    ss_100C_1v60  scan_clk  fab    3538   0  3.326  3.668  3.495  0.342  3.0/0.6  FAIL
   capture  ss_100C_1v60  scan_clk  axi     137   0  3.303  3.538  3.399  0.236  3.3/0.6  FAIL

Skew meets the limit in every domain. Clock slew at tt on the register and store clock pins, with estimated
wires, is 131 ps at worst (0 of 8,189 pins over 150 ps), against 289 ps (2,058 pins over 150 ps) on the cts_4
tree of the same placement. The tree has 2,006 cells before balance, 694 of them gate copies, and 167 delay
cells. After the tree's repair the worst setup slack at ss is -0.127 ns and the worst hold slack +0.046 ns
(cts_4: +0.048 and +0.051).

What still misses
=================

Insertion misses in core (about 0.8 ns), in fab (0.25 ns) and in every shift-mode domain. The distribution
from the root to the leaves takes 9 to 10 inverter stages in core where the budget has 5. The repeater tree to
the top drivers runs along the spine with every branch hanging on it, so its load reaches the limit every
0.3 to 0.5 mm, and the level grouping, held to 0.25 pF with wires reckoned from each group's centre, merges only
two to four inputs a level over the spread of the lanes' and FIFOs' registers. The gated registers of one gate
lie among others (a lane's over 2 mm), which makes 694 gate copies.

The fab domain in shift mode is 0.4 ns later than in func mode, which the 2.1 mm scan trunk to the fabric
column sets. The controller's gate and root mux (0.70 ns) are the largest fixed stage.

What was not checked
====================

The trees are not routed, so the double-width rule and slew on extracted wires are unchecked. Form B was not
built. No equivalence check or scan shift simulation ran on this tree database.
