=====
CTS 4
=====

The third change to the designed clock trees, made from the slowest clock paths of run cts_3. Each step was
built with ``make cts`` on the placement of commit 02e8042 (the database of cts_3) and measured with ``make
check-insertion`` and parasitics estimated from placement. The adopted scripts then ran on the placement of
commit 0a72800. Nothing here is routed or extracted.

.. image:: cts_4/cts.png
   :width: 400

Cause
=====

In cts_3 the clock path from ``core_clk`` to a capture flop at ss passed 14 cells, and most of them took 0.2 to
0.4 ns whatever their wire, so the number of stages set the delay. Three parts of the path were longer than their function needed:

* The trunks and routes had a ``clkinv_16`` repeater every 500 um and another at every turn. A repeater drives
  0.06 to 0.2 pF there, and its delay is mostly its own.
* The root mux (``mux2_8``) drove the 15 to 23 route buffers of its tree itself, 0.13 to 0.20 pF, in 0.56 to
  0.69 ns, and passed them a slew of 0.36 to 0.53 ns, which cost each of them 0.45 to 0.63 ns.
* The balance step inserts delay cells ahead of early taps. Its table gave them the delays of an earlier
  tree, 0.17, 0.47 and 0.86 ns, where they now take 0.49, 0.72 and 1.11 ns (means over 45 cells), so each
  inserted cell passed its target by about 0.25 ns and raised the domain's latest register.

Steps
=====

.. table:: Insertion and skew at ss on the placement of commit 02e8042 (max / skew in ns, func mode)

   ===================================================== ============= ============= ============= =========
   step                                                  core          axi           fab           shift fab
   ===================================================== ============= ============= ============= =========
   cts_3                                                 4.61 / 0.75   4.10 / 0.06   3.57 / 0.56   4.25
   repeaters 1,000 um apart                              4.59 / 0.74   4.12 / 0.08   3.23 / 0.62   3.76
   and no repeater at a trunk's turn, and one
   ``clkbuf_16`` after each root mux                     4.36 / 0.75   3.85 / 0.08   3.27 / 0.65   3.81
   and the measured delays in the balance table          4.25 / 0.96   3.39 / 0.02   3.27 / 0.85   3.81
   and the balance target 0.25 ns under the latest       4.21 / 0.84   3.39 / 0.02   3.27 / 0.74   3.81
   limit                                                 3.3 / 0.6     3.3 / 0.6     3.0 / 0.6     3.0
   ===================================================== ============= ============= ============= =========

The core domain's mean arrival fell from 4.27 to 3.85 ns and the register domain's from 4.21 to 3.39 ns. In
the last step the latest core register is a port register of coefficient store 2 at the south end of the east
column. Its path is the port (0.15 ns), the trunk (0.44 ns), the controller's gate and mux (0.57 ns), the root
buffer and a route buffer (0.99 ns), a repeater that drives four routes with 0.45 pF and a splitter after it
(1.17 ns), the tap (0.13 ns) and two tree levels (0.54 ns). With repeaters 1,000 um apart, a repeater where
routes part now carries up to 0.45 pF. The smallest delay cell adds about 0.5 ns ahead of a tap, so taps are
balanced to within 0.25 to 0.75 ns of the latest register, and the core and fab skew stay above 0.6 ns. At tt
and ff every domain meets both limits in every mode.

On the placement of commit 0a72800
==================================

The adopted scripts (commit 87cc2eb) on the placement of routability_4's trial 23, built by ``make cts`` and
measured by ``make check-insertion INSERTION_ODB=build/vpe/cts.odb`` (``cts_4/insertion.txt``):

.. table:: Insertion and skew at ss on the placement of commit 0a72800 (max / skew in ns)

   ============================= ================== ================== ==============
   clock, domain                 cts_3              cts_4              limit
   ============================= ================== ================== ==============
   core_clk, core                4.61 / 0.75        4.35 / 0.75        3.3 / 0.6
   axi_clk, axi                  4.10 / 0.06        3.55 / 0.03        3.3 / 0.6
   fab_clk, fab                  3.57 / 0.56        3.30 / 0.67        3.0 / 0.6
   scan_clk, core (shift)        4.36 / 0.75        4.30 / 0.75        3.3 / 0.6
   scan_clk, axi (shift)         4.19 / 0.06        3.85 / 0.03        3.3 / 0.6
   scan_clk, fab (shift)         4.25 / 0.56        3.81 / 0.67        3.0 / 0.6
   ============================= ================== ================== ==============

The cts_3 column is that run's last section, on the placement of commit 02e8042. Every domain still misses
insertion at ss, and core and fab miss skew. At tt the core domain reaches 2.47 ns with 0.49 ns of skew, and tt
and ff meet every limit in every mode. After the tree and its repair the worst setup slack at ss is +0.048 ns and
the worst hold slack +0.051 ns, with estimated wires. The tree has 429 trunk cells, 95 taps, 208 clock gate
copies and 46 delay cells.

This is the third designed change to the trees after cts_2 and cts_3, and it misses the same limits. What
remains is the depth of the path at ss: the controller's gate and mux, a root buffer, route buffers and
repeaters, the tap, a clock gate for gated registers and two tree levels, at 0.2 to 0.6 ns each.

What was not checked
====================

The scan shift simulation passes on the tree database of commit 87cc2eb (8 chains, 8,139 registers, 1,244 shift
cycles). No equivalence check or functional gate-level simulation has run on a post-tree netlist. The trees are not
routed, so the double-width rule and clock slew with extracted wires are unchecked.
