============
Clock budget
============

The clock trees are laid out from a stage budget, first on form B (one logic band between the two store columns,
the floorplan's default) and then on form A. Both were built by ``make cts`` from commit 3e63491's placement and
scan stitching in build folders of their own (form B at NUM_CORES=8, form A at NUM_CORES=6). Each stage was
measured at ss (ss_100C_1v60, 5% late derate, parasitics estimated from placement with clock wires as met3).
Nothing here is routed or extracted.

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
pF (``clkinv_16`` 0.75 ns per pF at a fast input). The weak cells set the shape of the tree: the root mux
(``mux2_8``) adds about 1.9 ns per pF and a gate (``sdlclkp_4``) about 3.1 ns per pF, so the mux drives a few
small inputs and a gate drives only its nearby registers. At the typical corner a ``clkbuf_16`` keeps a 150 ps
slew up to about 0.12 pF, and a ``sdlclkp_4`` up to about 0.05 pF.

Tree
====

``flow/pre_cts.tcl`` builds every domain down to its sinks, and the flow's tree builder is not run.

* Each root (controller gate and mux, or the register test mux) stands in the logic column nearest the median of
  its sinks, midway between the lowest and the highest of them. Where fab_clk reaches the fab root through a
  channel of a store column, the fab root then moves along its column to that channel's line. On form B the core
  and register roots stand in the middle of the band and the fab root where fab_clk's channel meets the band.
* The ungated sinks (every register and both clock pins of every store) are grouped into leaves of at most
  0.09 pF, each behind a ``clkbuf_16``. A clock gate drives its own registers up to 0.045 pF, so a gate whose
  registers are spread gets a copy for each such share, and the copy takes the place of a leaf.
* Leaves and gate copies are gathered into hubs of at most 0.5 pF (wires taken as their Steiner length), each
  within one logic column or one channel of a store column. A ``clkinv_16`` at the hub's centre drives them.
* Every hub has a trunk of its own: a chain of ``clkinv_16`` from the root, spaced evenly along the channel route
  at most 1.3 mm apart, with an even number of inverters, and ending in the hub. No branch hangs on another
  hub's trunk. The root mux drives up to four trunks, and beyond that ``clkbuf_16`` beside the root drive four
  each, the hubs taken in order of their bearing.
* Each clock port drives an even chain of ``clkinv_16`` to what it clocks (core_clk and fab_clk to their
  controller, axi_clk to the register test mux, scan_clk to the three roots), spaced at most 0.75 mm apart. Its
  first inverter stands in the channel region nearest the pin, since the mouths of the channels hold no cells.
  Loads within 300 um of each other share one chain.
* Trunk and hub nets take the double-width rule on met3 and met4. A tree cell in a channel, or within 10 um of
  one, joins that channel's region.

``flow/post_cts.tcl`` then balances each subtree: from the root down, a cell whose sinks all arrive early gets a
delay cell (``clkbuf_8``, 0.30 ns, or ``clkdlybuf4s15_2``, ``s25`` or ``s50``) at its input, the longest that
keeps its latest sink under the domain's latest, until its earliest sink is within 0.3 ns. A delay cell stays in
the channel region of the cell it feeds. As a finer step, a hub, trunk or root cell whose sinks are all still
0.25 ns or more early is swapped for its half-size cell (about 0.1 to 0.25 ns more), and a domain whose latest
sink moves takes its swaps back. The register domain is brought to the core mean, but no later than 3.2 ns.

Budget
======

The budget counts from the port that clocks the domain to the farthest sink, at ss with the late derate, and
leaves 5% of the limit for variation (3.14 ns for core and axi, 2.86 ns for fab). On form B every root stands
at the middle of the band (866, 1144 um), and the band reaches 1.14 mm north and south of it. core_clk and
axi_clk enter on the west edge through the gap beside sample store 0 (1.08 mm of channel to the roots), fab_clk
on the east edge through the gap between sample stores 1 and 2 (1.09 mm, 0.71 mm of it across the east column),
and scan_clk on the south edge below the band (1.20 mm). The farthest sinks are the stores' outer clock pins,
about 1.9 mm of channel from the roots.

.. table:: Stage budget on form B at ss (ns), against the latest sink's path on the tree of this record

   ================================ ============================ ========== ========== ==========
   stage                            cells                        budget     core built fab built
   ================================ ============================ ========== ========== ==========
   port and trunk to the controller 2 ``clkinv_16``, 1.1 mm      0.65       0.63       0.65
   controller gate                  ``dlclkp_4``                 0.35       0.35       0.39
   root mux                         ``mux2_8``, 6 to 8 loads     0.45       0.46       0.39
   root buffer                      ``clkbuf_16``, 4 trunks      0.35       0.46       0.45
   trunk inverter                   ``clkinv_16``, to 1.3 mm     0.30       0.19       0.37
   hub                              ``clkinv_16``, 0.5 pF        0.45       0.30       0.46
   leaf or gate copy                ``clkbuf_16``, ``sdlclkp_4`` 0.45       0.50       0.55
   balance                          ``clkbuf_8``                 \-         0.37       \-
   total                                                         3.00       3.26       3.26
   ================================ ============================ ========== ========== ==========

.. table:: Budget and result per domain and mode on form B at ss (ns)

   ============== ============ ============ ========== ========== ========== ========
   domain, mode   clock        port to root cells      budget     built      limit
   ============== ============ ============ ========== ========== ========== ========
   core, func     core_clk     1.08 mm      8          3.00       3.26       3.3
   core, shift    scan_clk     1.20 mm      7          2.68       2.93       3.3
   axi, func      axi_clk      1.09 mm      6          3.10       3.04       3.3
   axi, shift     scan_clk     1.20 mm      6          3.10       3.05       3.3
   fab, func      fab_clk      1.09 mm      8          3.00       3.26       3.0
   fab, shift     scan_clk     1.20 mm      7          2.68       2.87       3.0
   ============== ============ ============ ========== ========== ========== ========

The cells are counted from the port to the sink, delay cells aside. In shift mode scan_clk goes straight to the
root mux, so the controller gate drops out. The register domain has no gate, and its budget is the core domain's
mean, to which it is balanced. Capture mode takes core and fab from func and the register domain from shift.
Before the balance the core domain's latest sinks lie at the ends of the band, 1.1 to 1.6 mm of channel from the
root, and the balance holds back the nearer subtrees, such as the lane register in the stage table, to within
0.3 ns of them.

Results
=======

The previous hooks (those of commit 3e63491) built both placements too, and their figures are the flow's own
clock report of those builds. The new figures are ``make check-insertion`` on the tree databases, which gives the
same numbers as the flow's report.

.. table:: Insertion (max) and skew at ss after the tree and its repair (ns)

   ======================= ============== ============== ============== ============== ==========
   clock, domain           previous, A    previous, B    this tree, A   this tree, B   limit
   ======================= ============== ============== ============== ============== ==========
   core_clk, core          4.44 / 0.57    4.19 / 0.50    3.50 / 0.34    3.26 / 0.30    3.3 / 0.6
   axi_clk, axi            3.14 / 0.28    3.14 / 0.21    3.18 / 0.23    3.04 / 0.08    3.3 / 0.6
   fab_clk, fab            3.24 / 0.35    3.76 / 0.34    2.85 / 0.30    3.26 / 0.31    3.0 / 0.6
   scan_clk, core (shift)  4.37 / 0.57    3.83 / 0.50    3.58 / 0.34    2.93 / 0.30    3.3 / 0.6
   scan_clk, axi (shift)   3.40 / 0.28    3.09 / 0.21    3.61 / 0.23    3.05 / 0.08    3.3 / 0.6
   scan_clk, fab (shift)   3.66 / 0.35    3.12 / 0.34    3.55 / 0.30    2.87 / 0.31    3.0 / 0.6
   ======================= ============== ============== ============== ============== ==========

Capture mode gives the func figures for core and fab and the shift figures for the register domain. Every
domain meets both limits at tt and ff in every mode on both forms. The form B lines at ss:

.. code-block:: text

   func     ss_100C_1v60  core_clk  core   4486  20  2.954  3.258  3.106  0.304  3.3/0.6  pass
   func     ss_100C_1v60  axi_clk   axi     137   0  2.968  3.044  3.018  0.076  3.3/0.6  pass
   func     ss_100C_1v60  fab_clk   fab    3538   0  2.951  3.258  3.081  0.307  3.0/0.6  FAIL
   shift    ss_100C_1v60  scan_clk  core   4486  20  2.629  2.933  2.782  0.304  3.3/0.6  pass
   shift    ss_100C_1v60  scan_clk  axi     137   0  2.976  3.052  3.026  0.076  3.3/0.6  pass
   shift    ss_100C_1v60  scan_clk  fab    3538   0  2.564  2.871  2.694  0.307  3.0/0.6  pass

.. table:: Other figures after the tree and its repair

   ========================================== ==================== ==================== ====================
   figure                                     previous, B          this tree, A         this tree, B
   ========================================== ==================== ==================== ====================
   clock slew at tt, worst (pins over 150 ps) not measured         136 ps (0)           125 ps (0)
   fab port registers, largest from the mean  not measured         0.15 ns              0.18 ns
   setup, hold (ns)                           -0.151, +0.012       -0.584, +0.044       -0.059, +0.049
   tree cells: all, gate copies, delay cells  2,256, 719, 218      2,052, 1,271, 271    2,062, 1,278, 290
   tree cell area (um2)                       52,200               45,800               45,800
   ========================================== ==================== ==================== ====================

The fab port registers are the 3,366 registers that capture from the fabric inputs or launch to the fabric
outputs, and the figure is the largest distance of their clock arrival from their mean at ss, against sign-off's
2% of the period (0.32 ns). The tree cells are the leaves, hubs, trunks, port chains and root buffers, the gate
copies and the delay cells. The gate copies are the leaves of the gated registers, which are more than half of
all sinks, so there are more of them and fewer leaf buffers (346 leaf nets against 1,026 on the previous tree).
A gate that drove leaf buffers instead would add a leaf stage, about 0.4 ns, to every gated path. The worst
setup path after the repair is a gate copy's enable on form B, and a store port's enable register on form A,
where the placement itself starts at -1.53 ns.

Fab root on form B
==================

On form_b_2 the fab root stood at the middle of the band (856, 1157 um), midway between the lowest and the highest
fab sink. Nine tenths of the 3,538 sinks lie below y = 786 um (median 438 um), and only the port registers in the
north margin and the east column's gaps lie above the root. fab_clk enters at y = 932 um and crosses the east column
in the channel at y = 924 um, so its chain ran 0.98 mm to the root, 0.23 mm of it back up the band. The root now
stands on that channel's line (856, 924 um). The chain shortens to 0.75 mm and the trunks to the southern hubs by
0.23 mm, while the northern trunks, which drive light hubs, lengthen by as much. scan_clk keeps a single chain to
the three roots, because splitting it over two chains loaded the port twice and slowed every shift-mode domain by
about 0.15 ns in a trial.

Both trees were built by ``make cts`` from form_b_2's placement and scan stitching at NUM_CORES=8 and measured with
``make check-insertion`` on the tree database. The latest fab sink is the same register on both
(``u_fabric_ingress/g_peer[0].u_fifo/g_entry[5].word[28]``), and its stages are the mean of early and late:

.. table:: Latest fab sink's path at ss, func (ns)

   ================================ ============================ ========== ========== ==========
   stage                            cells                        budget     form_b_2   root moved
   ================================ ============================ ========== ========== ==========
   port and trunk to the controller 2 ``clkinv_16``              0.65       0.65       0.60
   controller gate                  ``dlclkp_4``                 0.35       0.39       0.36
   root mux                         ``mux2_8``, 6 root buffers   0.45       0.39       0.40
   root buffer                      ``clkbuf_16``, 4 trunks      0.35       0.45       0.46
   trunk inverter                   ``clkinv_16``                0.30       0.37       0.33
   hub                              ``clkinv_16``, 0.39 pF       0.45       0.46       0.44
   gate copy                        ``sdlclkp_4``, 0.037 pF      0.45       0.55       0.53
   total                                                         3.00       3.27       3.12
   ================================ ============================ ========== ========== ==========

.. table:: Insertion and skew at ss after the tree on form B (ns)

   ========================== =============== =============== ===========
   mode, clock, domain        form_b_2        root moved      limit
   ========================== =============== =============== ===========
   func, core_clk, core       3.283 / 0.321   3.236 / 0.322   3.3 / 0.6
   func, axi_clk, axi         3.001 / 0.072   2.957 / 0.203   3.3 / 0.6
   func, fab_clk, fab         3.271 / 0.300   3.117 / 0.328   3.0 / 0.6
   shift, scan_clk, core      2.965 / 0.321   2.936 / 0.322   3.3 / 0.6
   shift, scan_clk, axi       3.022 / 0.072   2.973 / 0.203   3.3 / 0.6
   shift, scan_clk, fab       2.892 / 0.300   2.819 / 0.329   3.0 / 0.6
   ========================== =============== =============== ===========

Capture mode gives the func figures for core and fab and the shift figures for the register domain, and every
domain meets both limits at tt and ff in every mode. Setup and hold after the tree's repair are -0.003 and
+0.053 ns (form_b_2 -0.008 and +0.050). The trees hold 1,817 cells against 1,815, and the balance adds 233 delay
cells against 296. The register domain's skew grows to 0.20 ns, and its mean now lies 0.27 ns before the core
domain's (0.12 ns on form_b_2).

Lighter fab hubs (0.3 pF) with gates driving 0.03 pF were tried with the moved root. They took about 0.1 ns off the
hub and the gate copy, but the 40 hubs needed ten root buffers, which slowed the root mux and the root buffer by
0.13 ns on every path. Fab came to 3.206 ns in func and 3.019 ns in shift with setup at -0.175 ns, so they were not
kept.

What still misses
=================

On form B the fab domain misses by 0.12 ns in func and capture mode with its root on fab_clk's channel line, and
every other domain and mode meets its limit, core in func with 0.06 ns to spare. The fab path has the same
stages as the core path. Its port, trunk and controller gate take 0.96 ns before the root mux, because fab_clk's
chain runs 0.75 mm of channel to the root, and the distribution to 3,538 sinks (855 leaves and gate copies under
23 hubs) takes the root mux, a root buffer, a trunk inverter, a hub and a gate copy, 2.16 ns. The stage budget
itself sums to 3.00 ns against the 2.86 ns that the fab limit leaves, so no sizing of these stages closes it. A
tree under 2.86 ns needs about 0.26 ns less: the controller within about 0.2 mm of fab_clk and the sinks within
one trunk of it, as form A has, or one stage fewer between the root mux and the gate copies. The root mux
(``mux2_8``) cannot drive the 23 trunks itself, and lighter hubs only add root buffers, as the trial above shows.

On form A the fab domain meets its limit in func and capture mode (2.85 ns), because its root stands in the
fabric column beside fab_clk. The core domain misses by 0.20 ns, since its sinks lie in the spine, in both store
columns and in the fabric column (the FIFO read sides and the egress write side), and its farthest hubs take
four trunk inverters. Every shift-mode domain misses on form A, by 0.28 ns (core), 0.31 ns (register domain)
and 0.55 ns (fab). scan_clk reaches the spine's roots about 0.4 ns later than on form B, where one chain serves
the three roots side by side, and the register domain, held to the core domain's mean in func, carries that delay
into shift mode. For the clocks form B is the better of the two: it misses in one domain by 0.26 ns, form A in
four domain and mode lines by 0.20 to 0.55 ns.

What was not checked
====================

The trees are not routed, so the double-width rule and slew on extracted wires are unchecked. The port-register
figure is computed from the insertion check's arrivals over the registers that the timer finds on fabric port
paths, not by sign-off. No global route, equivalence check or scan shift simulation ran on these tree databases.
The floorplan of commit be017cf (channel heights from the cut table, east pins moved) was not built with these
trees. The moved fab root and the shared scan_clk chain were built on form B only. On form A the fab root
stands in the column that fab_clk enters and should not move, but that form was not built again. Clock slew
at tt and the fab port-register figure were not measured on the tree with the moved root.
