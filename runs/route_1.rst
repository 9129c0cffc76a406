=======
Route 1
=======

The first layout carried to the GDS and the full sign-off run. It starts from the placement of commit 0a72800 and
the clock trees of commit 87cc2eb (run cts_4), and it was built with ``make signoff NUM_CORES=8`` at commit
bc0a449. The global route overflows, so the layout has open and shorted wires,
and every check that judges it is listed with its figure. The RTL and bench are those of commit 43b3a24 and
c32e039, before the change to the core reset synchronizer.

.. image:: route_1/routed.png
   :width: 400

The picture is the flow's final report image, scaled down with ImageMagick: macros in blue, and a white cross
for each of the router's violation markers.

Global route
============

The flow's global-route step could not be used while the route overflows, and five attempts stopped before a
routed database:

.. table:: Attempts

   ============ ==================================================== ==============================================
   attempt      what stopped it                                      change that followed
   ============ ==================================================== ==============================================
   1            after each round of 30 extra iterations the router   rounds of 5 iterations
                took the double-width rule off a few clock nets and
                started another (``GRT-0273``), 5 rounds in 50 min
   2            still 7 rounds in 35 min, 40 of 153 clock nets       the rule taken off every clock net before the
                relaxed                                              route
   3            the incremental route after repair on global-route   repair at global route left out
                parasitics gave no output for over 30 minutes
   4            the route after power recovery does not allow        the project's own global-route step
                congestion: ``[ERROR GRT-0116] Global routing
                finished with congestion``
   5            antenna diodes, then legalization of every cell:     antennas repaired with jumpers only
                ``[ERROR DPL-0036]`` on 12 scan flops with enable
                in the gaps beside the west stores
   6            the detailed route's first pass took 25 minutes      two passes
                (84,160 violations), with 20 passes allowed
   ============ ==================================================== ==============================================

The project's global-route step (flow/global_route.tcl) routes once with 5 extra iterations and keeps the
overflow. It reported 16,076 GCells over met1 to met4 (4,719, 8,365, 1,724 and 1,268), against 14,549 for the
trial route of the same placement before the tree. The jumper repair inserted 343 jumpers on 273 nets and left
1,020 antenna violations. With global-route parasitics the worst setup slack was -1.455 ns and the worst hold
slack -0.071 ns.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 84160.     (pass 0, 25 min)
   [INFO DRT-0199]   Number of violations = 59960.     (pass 1, 19 min)
   Short                0  28409     12   9962     19   6105     50   2657
   Metal Spacing        0   6885      0   1447      0   2356      0   1978
   [INFO ANT-0002] Found 742 net violations.
   [INFO ANT-0001] Found 874 pin violations.

The route has 2,974,102 um of wire and 444,149 vias. Shorts are four fifths of the violations, most of them on
met1 and met2 in the spine and the gaps, where the global route left more wires than tracks. Fill, the final
report and the GDS took 276 s.

Sign-off
========

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran the sign-off command on the layout, with the parasitics
that it extracted, and wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL. Eleven checks failed only because
their rows in signoff/pending no longer covered a miss, and those rows are removed. Six checks passed outright.

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   gatesim       pass     every run on the synthesized and the final netlist, from three random starts and
                          from all ones
   equiv, rtl    pass     the final netlist equals the synthesized one and the RTL (2 of 25,276 compare
                          points on 20,000 random cycles)
   structure     pass
   placement     pass     53,784 cells, 494,577 um\ :sup:`2`
   macros        pass
   corners       pass
   crossings     open     a capture-mode crossing from the release count to the register file's read data
                          had no entry, because synthesis names the register count_symbol. With the entry
                          renamed, ``signoff run --only crossings`` passed on the same netlist.
   grid          open     1,716 supply pins of dont_touch clock-tree cells on no net
   routing       open     17,798 rule violations, 16,318 shorts, 2,974,102 um of wire
   antenna       open     742 nets
   drc           open     16,981 markers (m1.2 9,602, m2.2 4,389, m2.7 968, m3.2 717, m4.2 619), and the
                          met2 to met5 fill missing from the GDS
   lvs           open     1,489 shorts, 50,582 wires touching the stores' inner met1
   parasitics    open     32 of 54,075 loaded nets without parasitics
   power, ir     open     could not run: ``instance scan_out\[7\]_buffer:A not found`` in the parasitics
   slack         open     setup -2.102 ns (ss, func and capture), hold -0.308 ns (ss, shift), -0.072 ns
                          (ff, func)
   clocks        open     clock slew 375 ps at tt on 1,316 pins, fab port skew 0.515 ns
   electrical    open     slew on 533 pins and capacitance on 175 pins at ss, 21 store read pins at ff
   constrained   open     scan ports without port delays in func and capture
   ============= ======== ==================================================================================

Slack by mode and corner (ns):

.. table::

   ======== ================= ================= =================
   mode     ss setup / hold   tt setup / hold   ff setup / hold
   ======== ================= ================= =================
   func     -2.102 / +0.123   +2.454 / -0.025   +3.902 / -0.072
   shift    +0.908 / -0.308   +5.870 / -0.227   +7.883 / -0.180
   capture  -2.102 / +0.151   +2.454 / +0.049   +3.902 / -0.016
   ======== ================= ================= =================

The worst setup path runs from lane 1's output register to the fabric egress, across the east column. The
worst hold paths are a scan input in shift and a register-file request into the coefficient store in func.

The project's own checks ran on the same layout. The scan shift simulation of the routed netlist passed (8 chains,
8,139 registers, 1,244 shift cycles), and so did the floorplan check and the four-state reset and clock-controller
simulations of the synthesized netlist. The insertion check failed at ss in every domain and mode
(route_1/insertion.txt):

.. table:: Insertion and skew on the extracted layout, func mode (max / skew in ns)

   ============= ============= ============= =============
   corner        core          axi           fab
   ============= ============= ============= =============
   ss            5.19 / 1.23   3.65 / 0.04   3.55 / 0.83
   tt            2.95 / 0.79   2.04 / 0.02   1.98 / 0.47
   ff            1.98 / 0.55   1.36 / 0.02   1.32 / 0.32
   ============= ============= ============= =============

At ss the core domain's latest register is in the fabric egress, 0.84 ns later than with the estimated wires of
run cts_4. The clock nets were routed without their double-width rule through the same congested channels as the
other wires, and how much each of the two adds was not measured.

Three faults of the flow came to light here and are fixed in the scripts, but the layout has not been rebuilt
with them: the scan port buffers' names (power, IR and parasitics), the supply pins of dont_touch cells (grid),
and the crossing entry. The rows in signoff/pending name them.

What failed or went unchecked
=============================

* The detailed route stopped after two passes with 59,960 violations. No pass can clear the wires that global
  route left over the macros, so more passes were not run.
* Antennas were repaired with jumpers only. Diodes and the detailed route's own repair were left out, because
  legalizing after them failed, and 742 nets still break the antenna rule.
* Repair on global-route parasitics was left out, and the clock nets lost their double-width rule.
* The layout was not repaired after routing, and no ECO was run on it.
