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
* Leaves and gate copies are gathered into hubs of at most 0.3 pF (wires taken as their Steiner length), each
  within one logic column or one channel of a store column. A ``clkinv_16`` at the hub's centre drives them. A hub
  more than 1.0 mm of channel route from its root is held to 0.25 pF less per mm beyond that, and to no less than
  0.15 pF.
* Hubs near each other share a trunk. A trunk is a chain of ``clkinv_16`` from the root, spaced evenly along the
  channel route towards the centre of its hubs at most 2.2 mm apart. The last inverter of the chain drives the hub
  inputs, up to 0.3 pF with its wire. A chain and its hubs hold an even number of inverters. The root mux drives
  up to four trunks, and beyond that ``clkbuf_16`` beside the root drive four each. Each trunk starts at a slot of
  its own on the root's row, the slots spread evenly across the band in the order of the trunks' targets from
  west to east, and each root buffer drives four neighbouring slots.
* A tree cell that lies outside every region is moved to the nearest point inside one before legalization. This
  keeps the leaf of an east store's ``clk1`` pin in its channel segment, 70 um from the pin. Otherwise the leaf
  would be legalized into the band, 650 um away.
* Each clock port drives an even chain of ``clkinv_16`` to what it clocks (core_clk and fab_clk to their
  controller, axi_clk to the register test mux, scan_clk to the three roots), spaced at most 0.75 mm apart. Its
  first inverter stands in the channel region nearest the pin, since the mouths of the channels hold no cells.
  Loads within 300 um of each other share one chain.
* Trunk and hub nets take the double-width rule on met3 and met4. A tree cell in a channel, or within 10 um of
  one, joins that channel's region.

``flow/post_cts.tcl`` then balances each subtree. From the root down, a cell whose sinks all arrive early gets a
delay cell (``clkbuf_8``, 0.30 ns, or ``clkdlybuf4s15_2``, ``s25`` or ``s50``) at its input. The delay cell is the
longest one that keeps the cell's latest sink at or under the domain's latest undelayed sink. Cells are delayed
until their earliest sink is within 0.3 ns of that sink. The target is the latest undelayed sink, not the latest
sink, because a delay cell's small input also speeds up the cells beside it. Each round first takes back what the
last one overshot. A delay cell whose sinks now arrive after the target is stepped down to the next shorter cell.
A ``clkbuf_8`` that still overshoots is removed, and its cell is not delayed again. A delay cell stays in the
channel region of the cell it feeds. As a finer step, a hub whose sinks are all still 0.15 ns or more early is
swapped for a ``clkinv_8`` (about 0.1 to 0.2 ns more). A hub whose sinks then arrive after the target takes its
swap back, and a domain whose latest sink moves takes back all its swaps. The register domain is brought to the
core mean, but no later than 3.2 ns.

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
   hub                              ``clkinv_16``, 0.3 pF        0.45       0.30       0.46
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

Shared trunks on form B
=======================


With the fab root on the channel line, the latest fab sink spent 2.16 ns between the root mux input and the
register. Its hub and gate copy were the slowest stages: a hub of 0.36 pF took 0.41 ns and left a 0.39 ns slew,
and the gate copy behind it took 0.52 ns. Each of the 23 fab hubs had a trunk of its own. The trunk inverters at
the root drove 23 parallel runs down the band, up to 0.85 mm each. Lighter hubs with a trunk each were tried
twice: with 0.3 pF hubs, and with a limit that falls by 0.15 to 0.25 pF per mm of trunk. In both trials the
number of trunks grew (fab 37, core 53 to 61), so the root mux drove up to 16 root buffers. Fab came to
3.11 to 3.13 ns and core to 3.30 to 3.36 ns.

The hubs are now limited to 0.3 pF, and hubs near each other share a trunk, so the root keeps six root buffers
for fab (23 trunks carry 39 hubs). The core domain has 33 trunks, which carry 45 hubs, under nine root buffers.
On the core domain the old balance overshot by 0.085 ns. The target of its first round was the latest sink
before any delay cell (3.262 ns). The delay cells then unloaded the root buffers, and the undelayed sinks settled
at 3.151 ns, but the delayed ones stayed at 3.215 ns, and 3.236 ns after repair. The balance now aims at the
latest undelayed sink and steps back what overshoots it.

Both trees were built by ``make cts`` from form_b_2's placement and scan stitching at NUM_CORES=8 and measured
with ``make check-insertion`` on the tree database (estimated wires, the late and early derates, and the mean
of the two).

.. table:: Insertion and skew at ss after the tree on form B (ns)

   ========================== =============== =============== ===========
   mode, clock, domain        root moved      shared trunks   limit
   ========================== =============== =============== ===========
   func, core_clk, core       3.236 / 0.322   3.167 / 0.321   3.3 / 0.6
   func, axi_clk, axi         2.957 / 0.203   2.961 / 0.202   3.3 / 0.6
   func, fab_clk, fab         3.117 / 0.328   2.984 / 0.251   3.0 / 0.6
   shift, scan_clk, core      2.936 / 0.322   2.862 / 0.320   3.3 / 0.6
   shift, scan_clk, axi       2.973 / 0.203   2.983 / 0.202   3.3 / 0.6
   shift, scan_clk, fab       2.819 / 0.329   2.662 / 0.251   3.0 / 0.6
   ========================== =============== =============== ===========

Capture mode gives the func figures for core and fab and the shift figures for the register domain. Every domain
meets both limits at ss, tt and ff in every mode. The fab latest sink in func mode is
``u_fabric_ingress/g_peer[2].u_fifo/g_entry[5].word[32]`` and the core latest sink is
``u_fabric_egress/u_fifo/g_entry[5].word[47]``. Both hang on a gate that holds a ``clkbuf_8`` delay cell, and
they are 0.017 ns (fab) and 0.019 ns (core) later than the latest undelayed sink of their domain after the
tree's repair.

.. table:: Latest undelayed sink's path at ss, func (ns)

   ==================== ============================= ============= ============= ============= =============
   stage                cells                         fab, before   fab, after    core, before  core, after
   ==================== ============================= ============= ============= ============= =============
   port                 buf_4 model                   0.21          0.22          0.17          0.17
   port chain           2 ``clkinv_16``               0.41          0.43          0.45          0.45
   controller gate      ``dlclkp_4``                  0.34          0.33          0.35          0.35
   root mux             ``mux2_8``                    0.40 (6)      0.40 (6)      0.44 (8)      0.45 (9)
   root buffer          ``clkbuf_16``, 4 trunks       0.46 (0.157)  0.46 (0.157)  0.44 (0.128)  0.49 (0.159)
   trunk inverter       ``clkinv_16``                 0.35 (0.239)  0.36 (0.246)  0.36 (0.271)  0.39 (0.283)
   hub                  ``clkinv_16``                 0.42 (0.362)  0.31 (0.199)  0.43 (0.364)  0.36 (0.249)
   gate copy            ``sdlclkp_4``                 0.52 (0.036)  0.46 (0.033)  0.52 (0.035)  0.49 (0.037)
   total                                              3.117         2.967         3.151         3.148
   ==================== ============================= ============= ============= ============= =============

Loads in pF are in parentheses, and so is the number of root buffers on the root mux. Stages include the wire
delay to the next cell. The fab sinks are ``g_peer[0].u_fifo/g_entry[5].word[28]`` before and
``g_peer[0].u_fifo/g_entry[3].word[9]`` after, both at the south end of the band, 0.85 mm of trunk below the
root. The core sinks are ``g_lane[3].u_lane/coefficient_i[5]`` before and
``u_fabric_egress/u_fifo/g_entry[12].word[3]`` after, both at the north end of the band.

.. table:: Other figures after the tree and its repair

   ============================================== ==================== ====================
   figure                                         root moved           shared trunks
   ============================================== ==================== ====================
   clock slew at tt, worst (pins over 150 ps)     198 ps (2)           130 ps (0)
   fab port registers, largest from the mean, ss  0.181 ns             0.122 ns
   fab port registers, largest from the mean, tt  0.112 ns             0.073 ns
   setup, hold (ns)                               -0.003, +0.053       -0.077, +0.039
   tree cells, gate copies, delay cells           1,817, 1,258, 233    1,858, 1,258, 341
   ============================================== ==================== ====================

The two pins over 150 ps on the earlier tree are ``clk1`` of sample store 3 and of coefficient store 5. Their
leaves had been legalized into the band, 650 um from the pins. Slew was read at every register and store clock
pin. The port-register figure is taken over the 3,366 registers that the netlist connects to a fabric input or
output through logic alone, from the insertion check's arrivals in func mode (fab_clk) and shift mode (scan_clk,
the same figure). Sign-off did not compute it.

The worst setup path after the tree is a clock-gate enable of an ingress FIFO entry
(``g_peer[0].u_fifo/g_entry[13].u_clock_gate``). It starts at ``s_fab_tid[0]`` and is budgeted from the port
registers' mean arrival. The hubs now run 0.1 ns faster, so the early gate copies' clocks arrive further ahead
of that mean. The setup repair in the closing hook leaves -0.077 ns, against -0.003 ns on the tree with the
moved root. The worst hold slack is +0.039 ns (+0.053 ns before).

.. table:: Trials on form_b_2 at ss, flow report after the balance and before repair (ns)

   ================================================================== ============ ============
   trial                                                              core         fab
   ================================================================== ============ ============
   tree with the moved root, rebuilt                                  3.215        3.112
   hubs 0.45 pF less 0.25 pF per mm of trunk, a trunk per hub         3.355        3.110
   hubs 0.5 pF less 0.35 pF per mm of trunk, a trunk per hub          3.302        3.133
   hubs 0.3 pF on shared trunks of 0.3 pF, old balance                3.187        3.097
   the same with the new balance                                      3.142        2.944
   hubs 0.25 pF, trunks 0.4 pF                                        3.162        3.024
   hubs 0.25 pF, trunks 0.25 pF                                       3.210        3.021
   hubs 0.35 pF, trunks 0.25 pF                                       3.254        3.121
   root buffers of three trunks                                       3.200        3.021
   trunk inverters up to 2.0 mm apart                                 3.146        2.964
   hubs 0.3 pF, trunks 0.3 pF, new balance, store leaves in segments  3.148        2.967
   ================================================================== ============ ============

What still misses
=================


Every domain and mode meets the specification's limits after the tree, fab in func and capture mode with
0.016 ns to spare. The margin asked for routing is not there. Fab is 0.18 ns over 2.80 ns in func and capture
mode, and core is 0.12 ns over 3.05 ns there. Shift mode meets both margins (fab 2.66 ns, core 2.86 ns). The
trials above show where the limit lies.

* The fixed part takes 1.38 ns on fab and 1.42 ns on core before the first root buffer. It is made of the port,
  two port-chain inverters over 0.75 mm (fab) or 1.08 mm (core), the controller gate and the root mux. A shorter
  port chain would need the controller nearer the pin, and then every trunk, or scan_clk's chain, carries that
  distance instead.
* The root mux can drive about six ``clkbuf_16``. Each additional root buffer adds about 0.02 ns at the mux, and
  a root buffer with four trunk inverters takes 0.45 ns. Fewer trunks per root buffer, more hubs or more trunks
  all moved the latest sink later.
* The trunk inverter to the south end of the band drives 0.85 mm of trunk (0.25 pF, 0.36 ns). Moving the fab root
  south shortens it by as much as it lengthens fab_clk's chain, and the north port registers are then the latest.
* A hub of 0.2 to 0.25 pF takes 0.30 to 0.36 ns, and a gate copy of 0.033 pF takes 0.46 ns, of which 0.35 ns is
  the cell's own delay at no load.

On core the lighter hubs gained 0.10 ns at the hub and gate copy, and the ninth root buffer and the heavier shared
trunks lost as much again at the root mux, root buffer and trunk inverter. All of core's gain (3.236 to 3.167 ns)
is the balance that no longer overshoots. Fab gained 0.18 ns at the hub and gate copy and lost 0.03 ns in the port
chain and trunk inverter. Reaching 2.80 ns on fab would take one distribution stage fewer, about
0.3 to 0.45 ns. The root mux (``mux2_8``) cannot drive the trunks itself, and with this cell set no parity of
buffers and inverters removes a stage without loading the mux or a root buffer by as much as it saves.

What was not checked
====================


The trees are not routed. The double-width rule, slew on extracted wires and the routed insertion are unchecked.
No global route, equivalence check or scan shift simulation ran on this tree database. The port-register figure is
not sign-off's. The trials were run on the stitched database with the tree hooks and the balance, without the
repair that follows, so their figures lie about 0.02 ns under those of ``make cts``. The setup miss on the
ingress clock-gate enables was not repaired in the hooks.

Long trunks on form_b_7
=======================

On form_b_7 the fab domain came to 3.077 ns at ss in func and capture mode, over its 3.0 ns limit. Its latest sink
was the register of ``m_fab_tdest[0]`` at the east end of the north margin, 1.9 mm of channel route from the fab
root. Its path at ss with the late derate on form_b_7's tree database:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        1  0.064  0.288  0.226  0.226 ^ fab_clk (in)
        1  0.114  0.153  0.246  0.472 v clock_trunk_fab_clk_0_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        5  0.085  0.102  0.165  0.638 ^ clock_trunk_fab_clk_0_1_cell/Y (sky130_fd_sc_hd__clkinv_16)
        1  0.013  0.106  0.385  1.023 ^ u_fab_clock_controller/u_gate/GCLK (sky130_fd_sc_hd__dlclkp_4)
        6  0.058  0.187  0.418  1.441 ^ u_fab_clock_controller/u_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
        4  0.178  0.286  0.476  1.917 ^ clock_fab_root5_cell/X (sky130_fd_sc_hd__clkbuf_16)
        1  0.169  0.206  0.294  2.211 v clock_fab_trunk21_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        1  0.177  0.187  0.265  2.476 ^ clock_fab_trunk21_1_cell/Y (sky130_fd_sc_hd__clkinv_16)
        1  0.172  0.197  0.267  2.743 v clock_fab_trunk21_2_cell/Y (sky130_fd_sc_hd__clkinv_16)
        6  0.087  0.110  0.202  2.945 ^ clock_fab_hub21_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        5  0.042  0.096  0.286  3.231 ^ clock_fab_leaf_60_cell/X (sky130_fd_sc_hd__clkbuf_16)

The trunk held three inverters. A trunk took one inverter per 1.3 mm of route, and with its hub it must hold an
even number, so every trunk of 1.3 to 2.6 mm took three of about 0.27 ns each. The same rule gave three to the
egress FIFO read registers in a gap of the east column (3.174 ns late) and to five core trunks. One of them, to
``clk0`` of coefficient store 0, held the core domain's latest undelayed sink (3.317 ns late). One ``clkinv_16``
drives 1.9 mm of met3 and its hub, 0.45 pF, in 0.49 ns, so the step is now 2.2 mm and every trunk of the design has
a single inverter. The wire's slew then slows the hub, and the register of ``m_fab_tdest[0]`` comes to 3.097 ns
late:

.. code-block:: text

        4  0.178  0.286  0.476  1.917 ^ clock_fab_root5_cell/X (sky130_fd_sc_hd__clkbuf_16)
        1  0.447  0.479  0.487  2.403 v clock_fab_trunk20_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        6  0.087  0.162  0.383  2.786 ^ clock_fab_hub20_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        5  0.042  0.096  0.311  3.097 ^ clock_fab_leaf_60_cell/X (sky130_fd_sc_hd__clkbuf_16)

The next fab sinks were the other egress FIFO read registers, at the north end of the band (3.113 ns late),
behind a hub of 0.25 pF 1.2 mm from the root. A hub beyond 1.0 mm of route now has a lower limit, 0.25 pF less
per mm down to 0.15 pF, and that group is split into hubs that reach at most 2.991 ns late. The fab domain keeps its 24 trunks
and six root buffers, and the core domain goes from 31 trunks under eight root buffers to 34 under nine.

With the lower targets the balance left the enable register of coefficient store 3's port 0
(``g_store[3].u_port/p0_enable``) 0.21 ns before the core domain's latest sink. That is too little room for a
delay cell and under the finer step's 0.25 ns, so the register's clock came 0.10 ns earlier than on form_b_7, and
the setup path into it from ``u_line_ingress/head_beat`` fell from -0.211 to -0.282 ns. The finer step now swaps
hubs from 0.15 ns early and takes back a single hub that overshoots. In a trial that let trunk and root cells be
swapped from 0.15 ns as well, the core domain kept none of its swaps. With hubs only the core domain keeps nine
at half size and the fab domain six, and the register's clock comes 0.12 ns later again.

Both steps were built by ``make cts`` from form_b_7's placement and scan stitching at NUM_CORES=8 and measured
with ``make check-insertion`` on the tree database (estimated wires, the mean of the early and late arrival).

.. table:: Insertion and skew at ss after the tree on form_b_7's placement (ns)

   ========================== =============== =============== =============== ===========
   mode, clock, domain        form_b_7        trunk step      hub steps       limit
   ========================== =============== =============== =============== ===========
   func, core_clk, core       3.168 / 0.310   3.123 / 0.334   3.123 / 0.306   3.3 / 0.6
   func, axi_clk, axi         2.895 / 0.210   2.768 / 0.083   2.757 / 0.078   3.3 / 0.6
   func, fab_clk, fab         3.077 / 0.314   2.950 / 0.296   2.950 / 0.318   3.0 / 0.6
   shift, scan_clk, core      2.859 / 0.310   2.812 / 0.334   2.812 / 0.306   3.3 / 0.6
   shift, scan_clk, axi       2.924 / 0.210   2.796 / 0.083   2.786 / 0.078   3.3 / 0.6
   shift, scan_clk, fab       2.756 / 0.314   2.626 / 0.296   2.626 / 0.318   3.0 / 0.6
   ========================== =============== =============== =============== ===========

The trunk step is the 2.2 mm step with the far hubs, and the hub steps add the finer step on hubs. Capture mode
gives the func figures for core and fab and the shift figures for the register domain, and every domain meets
both limits at ss, tt and ff in every mode.

.. table:: Other figures after the tree and its repair

   ============================================== =============== =============== ===============
   figure                                         form_b_7        trunk step      hub steps
   ============================================== =============== =============== ===============
   clock slew at tt, worst (pins over 150 ps)     123 ps (0)      124 ps (0)      124 ps (0)
   fab port registers, largest from the mean, ss  0.192 ns        0.182 ns        0.210 ns
   fab port registers, largest from the mean, tt  0.151 ns        0.114 ns        0.118 ns
   setup, hold (ns)                               -0.221, +0.050  -0.282, +0.047  -0.194, +0.048
   tree cells, gate copies, delay cells           1,793, 1,214,   1,785, 1,214,   1,785, 1,214,
                                                  323             159             159
   ============================================== =============== =============== ===============

Slew was read at every register and store clock pin with the tt library and estimated wires. The port registers
are the 3,366 registers that the netlist connects to a fabric input or output through logic alone, and their figure
is taken from the insertion check's func arrivals. On form_b_7 the largest is the register of ``m_fab_tdest[0]``,
after both steps the ingress write pointer ``g_peer[2].u_fifo/write_gray[1]`` at the early end. The worst setup
path after the tree is a coefficient store's port enable in all three (store 5 on form_b_7, store 3 after). With
the hub steps the earliest fab sink arrives 0.02 ns earlier than with the trunk step alone, and the fab skew and
the port-register figure grow by as much. A swapped hub's smaller input speeds the trunk inverter above it and the
hubs beside it, which is the likely cause, but it was not traced.

The fab domain meets its limit with 0.05 ns to spare, but not the 2.80 ns that routing needs. Its latest sinks now
lie in two places at nearly the same time: the north margin's port registers (3.097 ns late) and the ingress FIFO
entries at the south end of the band (3.074 ns late), whose path has no long wire:

.. code-block:: text

        6  0.058  0.187  0.418  1.441 ^ u_fab_clock_controller/u_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
        4  0.171  0.277  0.468  1.909 ^ clock_fab_root3_cell/X (sky130_fd_sc_hd__clkbuf_16)
        3  0.253  0.280  0.355  2.264 v clock_fab_trunk13_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
       26  0.193  0.212  0.327  2.591 ^ clock_fab_hub13_0_cell/Y (sky130_fd_sc_hd__clkinv_16)
        4  0.035  0.192  0.483  3.074 ^ .../g_entry[11].u_clock_gate/u_cell_copy924/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Each of its stages drives a load that the limits above allow, so 2.80 ns still needs one distribution stage fewer
for the whole domain, as the section above found. Core stays 0.07 ns over its 3.05 ns margin at the north end of
the band, behind hubs of about 0.25 pF 1.1 mm from the root.

The trees were not routed, and no global route ran on them, so the overflow of the single long trunks is not
known. The port-register figure is not sign-off's. No equivalence check or scan shift simulation ran on these tree
databases.


Trunk slots
===========

Clock nets that drive no register are routed on met3 and met4 only. With every trunk starting at its root, and
the core and fab roots in one column of the band (x = 853 um), about 60 trunks ran as one bundle of met4 tracks
up and down the band, and in form_b_12's global route clock nets held 1,300 of the 4,150 met4 tracks in the band's
overflowed GCells (record floorplan_revision). The trunks now start at slots spread across the band on the root's
row, with the root buffers at the root, so that each vertical run stands near its target (commit a96e91f).

.. table:: Insertion and skew at ss after the tree, estimated wires (``make check-insertion``), ns

   ========================== =============== =============== ===========
   mode, clock, domain        form_b_12       form_b_13       limit
   ========================== =============== =============== ===========
   func, core_clk, core       3.135 / 0.303   3.076 / 0.299   3.3 / 0.6
   func, axi_clk, axi         2.818 / 0.110   2.803 / 0.074   3.3 / 0.6
   func, fab_clk, fab         2.939 / 0.287   2.895 / 0.294   3.0 / 0.6
   shift, scan_clk, core      2.810 / 0.303   2.790 / 0.299   3.3 / 0.6
   shift, scan_clk, axi       2.848 / 0.110   2.837 / 0.074   3.3 / 0.6
   shift, scan_clk, fab       2.627 / 0.287   2.626 / 0.294   3.0 / 0.6
   ========================== =============== =============== ===========

Both pass at ss, tt and ff in every mode. The core and fab domains gained 59 and 44 ps, likely because the root
buffer now drives the horizontal run on met3 that each trunk inverter drove before, but this was not traced. With the root buffers at
the middle of their slots instead, the root mux drove the spread and the fab domain came to 3.000 ns. Core trunks
allowed 0.4 pF in place of 0.3 pF cut the core trunks from 39 to 28 at the same insertion (3.081 ns) but took
setup after the tree to -0.261 ns, and were not kept. Clock slew and the port-register spread were not read on
these trees.
