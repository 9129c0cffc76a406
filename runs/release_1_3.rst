===========
Release 1.3
===========

Release 1.2's layout with the repair at the stores' edges (commit 91e6ca6). It is the layout of record from this
run on. It was made in a fresh clone on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record     every stage, the sign-off command, the own checks
   make handoff-copy                                  this run's LEF and Liberty into handoff/

The clone was at commit 91e6ca6, and its build folder was carried from a build of commit 831fcb6 from an empty
folder, whose stages from synthesis to the route are those of release 1.2 (commit 019bd65); its global route
overflowed by 2,475 tracks and its router left 14,136 violations after nine passes, as release 1.2's did. Only the
final stage ran again in the clone.

The verdict of ``make signoff``: **SIGNOFF OPEN** (21 checks passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, rebuilt; not applicable: lock, frozen, levels, faults, record). The make target failed, since the own checks
check-insertion, check-cuts and check-store-drc failed. ``--release`` was not run. The block is not signed off. The rebuild comparison failed as listed, against the
views kept from release 1.2 (the LEF equal, 5 to 20 Liberty entries apart, on fabric port arcs), and ``make
handoff-copy`` then kept this run's views in handoff/.

.. image:: release_1_3/routed.png
   :width: 400

The routed design (flow/layout_image.py on build/vpe/final.odb).

.. image:: release_1_3/markers.png
   :width: 400

The router's 14,115 violation markers after the repair's last pass (flow/congestion_image.py on the router's
report of the repair), in the same places as release 1.2's.

Faults over the stores
======================

The kit's KLayout deck (sky130A_mr.drc, back end and grid rules), run on cuts of release 1.2's GDS with pin and
fill shapes counted as metal, breaks rule via3.2 (via3 spacing, 0.2 um) at two places that the sign-off command
does not report as such:

* (697.765, 904.915) um, over coefficient store 1's vccd1 ring: the router's met4 wire of ``net5484`` runs 26 um
  down the ring's met4 inside the store's outline, and its via3 stands 0.15 um from a via3 of the store's own.
* (1169.665, 1820.700) um, over sample store 3's vssd1 ring: the via3 of ``capture_sample[117]`` and that of
  the clock trunk ``clock_core_trunk31_0`` stand 0.03 um apart, with met3 on the ring.

The sign-off command takes the kit's stores out of the GDS before its deck runs: the GDS that its drc check
writes (build/signoff/vpe/drc/checked.gds) holds no store cell, and its report notes the stores as black boxes not
checked inside. It finds the second place as ``rule/via3.2`` (one marker, between two of the block's vias), but
the first, which needs the store's own via3, it cannot see. Both are router faults in a congested gap mouth; the
router's own check counts them among its shorts.

The check check-store-drc (scripts/check_store_drc.py, ``make check-store-drc``) stands in for what the command
cannot see. It cuts windows around every shape of the block within a store's outline (the grid's met5 straps and
the fill over the stores open none, since the stores draw no met5 and no via4), puts each store's own layout into
them with 3 um of context, counts pins and fill as metal, runs the kit's deck on the windows twice, with the
block's shapes and without them, and counts each marker that the first run has and the second has not, matched by
rule and box, and that reaches inside a store's outline. It fails where the block draws over a store on a layer
outside the deck's back-end groups. It is seen to fail on a small layout with one store and a via3 0.05 um from
one of the store's own (tests/test_check_store_drc.py, in CI), and on release 1.2's layout:

.. code-block:: text

   check_store_drc: 10 stores, 538 windows (91048.0 um2), 3344 markers with the block's shapes, 1188 with the stores alone
   check_store_drc: via3.2 at (697.765, 904.915) um: edge-pair: (697.72,904.84;697.92,904.84)|(697.81,904.99;697.61,904.99)
   check_store_drc: via3.2 at (1169.665, 1820.700) um: edge-pair: (1169.68,1820.6;1169.68,1820.8)|(1169.65,1820.8;1169.65,1820.6)
   check_store_drc: FAIL: 196 markers of the kit's deck over the stores (m1.2 86, m2.2 15, m3.2 46, m3.7 4, m4.2 43, via3.2 2)

Of the 196, 155 lie at coefficient store 5 and 26 at sample store 3, beside the mouth of east_4, where the router
left its shorts. The metal markers among them are where the router's wires reach into a store's pins and rings;
the router's check and the sign-off command's routing check count those places as shorts and spacing faults.

The repair
==========

The final stage streams the routed layout, runs the check on it, and routes again the nets at the markers on the
cut layers (flow/store_edges.py): their wires are taken off, a global route of every net gives guides, and the
router runs three passes on the layout, of which the first routes only the nets without wires (flow/store_edges.tcl,
in the flow variant ``edges``). A clock net of the tree is routed again only where no other net lies at a marker.
Fill and the GDS then follow as before. On release 1.2's layout the stage routed ``net5484`` and
``capture_sample[117]`` again; the router's count went from 14,136 to 14,180, 14,105 and 14,115 in its three
passes (287 s), and the stage took 803 s.

.. code-block:: text

   check_store_drc: 10 stores, 538 windows (91048.6 um2), 3437 markers with the block's shapes, 1189 with the stores alone
   check_store_drc: FAIL: 186 markers of the kit's deck over the stores (m1.2 86, m2.2 14, m3.2 43, m3.7 1, m4.2 42)

On the repaired layout the check finds no marker on a cut layer. Of the 186 metal markers, 155 lie at
coefficient store 5's south edge, 20 at sample store 3's north edge, 8 at coefficient store 2, 2 at coefficient
store 1 and 1 at sample store 1; they stand in signoff/pending as the check's miss.

Routing again every net at every marker
---------------------------------------

The first form of the stage routed again the 80 nets at all 196 markers (commit 831fcb6, run release_1_3a, judged
by ``make signoff`` in its own clone). It cleared both via3.2 faults and took the markers over the stores to 163
(with one via3.2 at (1008.83, 1458.24) um and three via3.1 markers at (1005.2, 1820.7) um left), and a second
round on its layout took them to 36 with no cut marker (a trial outside the flow, router count 13,830). But the
nets, many of them the read captures' outputs to the lanes, were routed again through the congested gap mouths and
detoured: ``capture_sample[106]`` drove 1.07 pF, setup at ss fell from -0.957 to -2.301 ns (545 endpoints), hold
from +0.028 to -0.091 ns at ff, core skew at ss rose to 0.671 ns and core insertion to 3.557 ns, and the wires at a
store's inner met1 rose from 282 to 706. That layout was not kept, and the stage now routes only the nets at the
cut-layer markers, which no other check finds against the stores' own layout.

Sign-off
========

.. table:: Sign-off checks on the layout

   ============= ======== ==================================================================================
   check         result   figure
   ============= ======== ==================================================================================
   power         pass     139.7 mW at tt over the workload, 99.9 mW of it in the stores (an estimate)
   ir            pass     1.58% (28.4 mV)
   routing       open     11,784 rule violations in the router's check (8,870 shorts: met1 5,597, met2 2,692,
                          met3 420, met4 161)
   antenna       open     189 nets over a ratio (worst ``capture_coefficient[20]`` on met3, 822 against 400)
   drc           open     2,235 markers (m1.2 1,364, m2.2 530, m1.7 101, m3.2 97, m2.7 58, m4.2 51, m1.1 16,
                          ct.2 11, via.2 3, m2.1 2, m3.7 2); the stores are black boxes, not checked inside
   lvs           open     163 shorts, and 282 wires touching a store's inner met1 at its edge
   slack         open     setup -0.956 ns at ss in func (534 endpoints, -207.9 ns) and capture (533, -207.7 ns);
                          hold +0.028 ns (ff, shift)
   clocks        open     clock slew 168.1 ps at tt on 21 of 8,035 pins, against 150
   electrical    open     slew on 949 pins and capacitance on 135 at ss (worst 3.87 ns and 403.2 fF, at sample
                          store 0's write-address register and its buffer)
   rebuilt       open     the views kept from release 1.2 differ (5 to 20 Liberty entries)
   ============= ======== ==================================================================================

Slack by mode and corner equals release 1.2's within 1 ps: setup -0.956 ns at ss in
func and capture and +0.717 ns in shift, hold +0.028 ns at ff in shift and +0.065 ns at ff in func and capture.
``scan_en`` in capture, read in OpenSTA as in release 1.2 (``report_checks -from scan_en`` with the sign-off run's
ss parasitics and constraints/vpe_capture.sdc), reaches coefficient store 3's ``csb0`` at 8.036 ns, 2.972 ns inside
the period.

Own checks
==========

* ``check-scan-shift``: PASS, 8 chains, 8,027 registers, 1,244 shift cycles through the routed netlist.
* ``check-floorplan``, ``check-reset-x``, ``check-controller`` (112 captures) and ``check-store-reads``: PASS.
* ``check-cuts``: FAIL, as in release 1.2.
* ``check-insertion``: FAIL, with release 1.2's figures: at ss in func and capture the latest core sink is
  3.404 ns against 3.3 and the latest fab sink 3.119 ns against 3.0; skew 0.521, 0.344 and 0.375 ns; insertion
  from ``scan_clk`` 3.148, 3.196 and 2.894 ns.
* ``check-store-drc``: FAIL, 186 markers, as above.

Before and after
================

.. table:: release_1_2, the first form of the repair (release_1_3a) and release_1_3

   ============================== ================ ================ ================
   figure                         release_1_2      release_1_3a     release_1_3
   ============================== ================ ================ ================
   markers over the stores        196 (2 via3.2)   163 (4 on vias)  186 (none on vias)
   nets routed again              none             80               2
   router violations              14,136           14,092           14,115
   sign-off routing (shorts)      11,774 (8,843)   11,883 (8,986)   11,784 (8,870)
   antenna nets                   188              194              189
   DRC markers                    2,239            2,230            2,235
   LVS shorts, edge wires         163, 282         156, 706         163, 282
   setup at ss                    -0.957 ns        -2.301 ns        -0.956 ns
   hold, worst                    +0.028 ns        -0.091 ns        +0.028 ns
   insertion at ss, core / fab    3.404 / 3.119 ns 3.557 / 3.118 ns 3.404 / 3.119 ns
   skew at ss, core               0.521 ns         0.671 ns         0.521 ns
   clock pins over 150 ps at tt   21               21               21
   slew / capacitance pins, ss    942 / 134        1,107 / 149      949 / 135
   worst slew / capacitance, ss   3.87 ns, 403 fF  11.86 ns, 1101fF 3.87 ns, 403 fF
   power at tt                    139.7 mW         139.9 mW         139.7 mW
   ============================== ================ ================ ================

The markers over the stores of release_1_2 are the check's on release 1.2's GDS as this build streamed it again
(the route repeated release 1.2's, 14,136 violations after nine passes). The sign-off figures of release_1_2 are
those of its own run; the present sign-off command gives 2,246 DRC markers on the same unrepaired GDS
(``signoff run --only drc``), against 2,239 in release 1.2's run, and its other checks were not run
again on that layout. Release 1.3 keeps every target that release 1.2 met; its router, shorts and antenna counts
are higher by 10, 27 and 1 and its slew count by 7, where the two nets' new wires and the repair's passes
changed neighbouring wires.

What was not run
================

* ``signoff run --release`` was not run. ``make handoff-insertion`` and ``make handoff-controller`` were not run
  on this layout.
* The check of the kit's rules over the stores was run on release 1.2's layout as this build made it, not on the
  GDS of release 1.2's own run, which the machine no longer holds.
