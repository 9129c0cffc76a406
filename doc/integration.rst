===============================
Chameleon-VPE integration notes
===============================

Chameleon-VPE is handed to chip integration as one hardened block, ``vpe``, built in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` stores inside. The transceiver DSP lies beside its west edge and the fabric
block across the die beyond its east edge, and the register bus and the test ports reach it from the south. Its
function, clocking and floorplan are given in the Chameleon-VPE specification, and its ports and registers in the
Chameleon-VPE interface.

The block is not signed off. The views of release 1.4 are written from the layout of run release_1_4 (commit
0fc5b6e, placed and routed at commit 8446b5a), whose global route overflowed and whose detailed route holds
shorts, spacing violations and antenna violations (the README lists them), so its parasitics and timing models
are not final. They serve the chip's floorplan, grid and first timing, and are replaced by the views of the
signed-off layout. Every view named below was built from that commit by ``make handoff-views``, part of ``make
signoff``; the insertion report named below is release 1.2's.

Views
=====

``make handoff`` builds the routed layout first (``make final``) and then writes the views into build/vpe/handoff,
measures the clock insertion on that layout and simulates the clock controllers from its netlist. Every part runs,
and the target fails if any part failed. The SPEF and the timing model of each corner are written in an OpenROAD
session of their own, because with several corners loaded every model would get the slow corner's
clock-to-output delays. The session logs are kept with the flow's other logs as handoff_*.log.

.. table:: Views

   ============================= ================================================================================
   file                          content
   ============================= ================================================================================
   vpe.gds                       layout with metal fill, with the stores' layouts merged
   vpe.lef                       abstract with the outline and every pin. li1 to met4 are blocked over the whole
                                 outline and met5 everywhere except the supply pins at the strap ends.
   vpe.v                         netlist without supply ports, for simulation and timing. Cells without logic
                                 (taps and fill) are left out.
   vpe_power.v                   netlist with the supply ports ``VDD`` and ``VSS`` and every cell, for LVS
   vpe_CORNER.spef               parasitics of the routed layout, one file for each corner
   vpe_CORNER.lib                timing model of the functional mode, one file for each corner
   constraints/vpe_MODE.sdc      constraints of one mode (func, shift or capture) in one file, with the port
                                 budgets against the reference registers of this layout
   scan_chains.txt               domain, length and first and last register of each scan chain
   insertion_delay.rpt           insertion delay and skew of every domain, mode and corner
   controller/                   zero-delay simulation of both clock controllers, taken from vpe.v
   ============================= ================================================================================

Each constraint file is written from the mode's file in constraints/ with the files that it reads copied in. The
port budgets count from the register nearest the mean clock arrival at ss, and they are written as delays
against that register's clock pin, so the files need no procedure of the sign-off command. They apply to the
block's netlist with its SPEF.

The abstract and the three timing models are also kept in the repository, in handoff/, and each names its
generator in its first line or its comment. After a new layout of record, ``make handoff`` followed by
``make handoff-copy`` renews them. ``make handoff-copy`` refuses views written without extracted parasitics.
Sign-off compares the kept files with the ones that the last ``make handoff`` built, and timing figures may differ
by 1%. ``make handoff-insertion`` and ``make handoff-controller`` run the two reports alone on the views already
built. The insertion report is kept in runs/ with the record of the run that made it.

.. table:: Corners

   ============ ========================= ================================ ===============
   corner       standard cells            stores                           extraction
   ============ ========================= ================================ ===============
   ss_100C_1v60 ss, 1.60 V, 100 C         typical view (1.8 V, 25 C)       maximum RC
   tt_025C_1v80 tt, 1.80 V, 25 C          typical view (1.8 V, 25 C)       nominal RC
   ff_n40C_1v95 ff, 1.95 V, -40 C         typical view (1.8 V, 25 C)       minimum RC
   ============ ========================= ================================ ===============

The parasitics are extracted by OpenRCX with the PDK's rule sets for maximum, nominal and minimum RC, the same
sets that the sign-off uses. ``make handoff`` stops, and writes no SPEF, if any signal net of the database has no
wiring.

The timing models are extracted with the functional mode's constraints, propagated clocks and the corner's
parasitics. They hold setup and hold checks from each input to its clock, clock-to-output arcs for each output,
and the minimum and maximum clock tree path of ``core_clk``, ``axi_clk`` and ``fab_clk``. These are the earliest
and latest arrival of the clock at its port registers at that corner, without derates, so that the chip's tree
and its port timing see the insertion that the neighbours are balanced to. They carry no port delay, load or derate, and no driving cell is applied at the inputs, so
the chip's own drivers, loads and derates apply. ``test_mode`` and ``scan_en`` are held low, so the models have no
test timing. The shift and capture modes are timed flat, with the netlist, the SPEF and their SDC files. The
models list ``VDD`` and ``VSS`` as inputs without arcs, and the abstract marks them as supplies.
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant 0 and have no arcs.

Outline and pins
================

The block is a rectangle of 1,706.36 x 2,322.88 um with its origin at the lower left corner, and it is placed in R0
so that its pin groups face their neighbours. The abstract blocks li1 to met4 over the whole outline, and met5
everywhere except the supply pins at the strap ends, so no chip wire crosses the block. The outline and the pin
positions below are those of the layout of record, run release_1_4, on the revised floorplan (form B); its
abstract equals those of releases 1.2 and 1.3.

Signal pins are 0.3 um wide and 1 um deep, on met3 at the west and east edges and on met2 at the south edge. They
stand 1.36 um apart at the west edge, 0.92 um apart at the south edge and at least 0.68 um apart at the east edge.
The west pins enter at the west ends of the gaps between store rows 1 and 2, 2 and 3, and 4 and 5 (rows counted
from the south). The east pins enter at the east ends of the south margin, the four gaps and the north margin, in
the order of the table. The 359 signal pins, 80 at the west, 150 at the east and 129 at the south edge, are every
port of the block except the supplies. The positions below are the pin centres of the layout of run release_1_4. The
abstract is the reference.

.. table:: Signal pins

   ===== ===== ===== ================================================================ ====================
   edge  layer pins  ports                                                            position (um)
   ===== ===== ===== ================================================================ ====================
   west  met3  38    ``s_line_*``                                                     y 443.7 to 494.0
   west  met3  4     ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``         y 928.5 to 932.6
   west  met3  38    ``m_line_*``                                                     y 1,823.4 to 1,873.7
   east  met3  9     ``s_fab_credit[2:0]``, ``s_fab_tdata[5:0]``                      y 5.8 to 22.1
   east  met3  56    ``s_fab_tdata[61:6]``                                            y 449.1 to 486.5
   east  met3  4     ``fab_clk``, ``fab_rst_n``, ``s_fab_tdata[63:62]``               y 914.9 to 947.6
   east  met3  7     ``s_fab_tid[1:0]``, ``s_fab_tlast``, ``s_fab_tuser[2:0]``,       y 1,369.9 to 1,402.5
                     ``s_fab_tvalid``
   east  met3  39    ``m_fab_credit[2:0]``, ``m_fab_tdata[35:0]``                     y 1,835.7 to 1,861.5
   east  met3  35    ``m_fab_tdata[63:36]``, ``m_fab_tdest[1:0]``, ``m_fab_tlast``,   y 2,294.0 to 2,317.1
                     ``m_fab_tuser[2:0]``, ``m_fab_tvalid``
   south met2  19    ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,       x 794.2 to 810.8
                     ``scan_out[7:0]``
   south met2  110   ``s_axil_*``                                                     x 811.7 to 912.0
   ===== ===== ===== ================================================================ ====================

Every port is registered inside the block, and no path runs combinationally from an input to an output.

Supply
======

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, which also feeds the stores' ``vccd1`` and ``vssd1``.
Its grid has met1 rails 0.48 um wide, vertical met4 straps 1.6 um wide and horizontal met5 straps 3.2 um wide. The
met5 straps alternate between ``VDD`` and ``VSS`` every 30 um, so each net has a strap every 60 um, with centres at
y = 47.72 + 60k um for ``VDD`` (k = 0 to 37) and y = 17.72 + 60k um for ``VSS`` (k = 0 to 38). They also run
over the stores, whose rings join them through via4. These 77 straps run the full width of the block and end in
a pin 3.2 um wide and 4 um deep at both the west and the east edge, so each of the two edges has 77 supply pins on
met5, 38 of ``VDD`` and 39 of ``VSS``. Four shorter met5 straps, two of each net, lie between x = 366.3 and
1,353.2 um and have no pin.

The met4 straps stand in three pairs of one ``VDD`` and one ``VSS`` strap, with centres 2.76 um apart. The pair in
the middle of the logic band (``VDD`` at x = 851.0 um) runs the full height of the block. The pairs in the middle
of the west and east store columns (``VDD`` at x = 367.1 and 1,349.6 um) are cut by the stores into short straps
in the gaps and in the south and north margins, which tie the rails there to the met5 straps. The rest of met4 is
left to signals.

The chip grid must continue the met5 straps at the west and east edges, on the same tracks, and feed the block
nowhere else. The block's static IR analysis feeds each rail only at these strap ends. Its limit is 3% of 1.8 V
(54 mV) per rail at the typical corner, for a budget of 5 mW per store at full read rate and about 25 mW of logic,
about 42 mA per rail, as the Chameleon-VPE specification derives in section Power grid and IR drop. The chip
grid's drop up to the block's edges adds to the block's own, so the chip's IR limit must be shared between the
two. The block's own drop, fed that way, was 1.53% (27.6 mV) at 139.2 mW over the workload at tt, 99.9 mW of it
in the stores (run release_1_4). These are estimates, since the stores' view is typical only, and the stores'
estimate is twice their budget of 5 mW a store.

Clocks
======

.. table:: Clocks

   ======== ===== ========== ===============================================================
   clock    edge  period     source in the chip
   ======== ===== ========== ===============================================================
   core_clk west  11.111 ns  chip PLL
   axi_clk  west  22.222 ns  ``core_clk`` divided by 2 in the chip clock unit, rising edges
                             aligned
   fab_clk  east  16.000 ns  fabric SerDes reference, asynchronous to the other clocks
   scan_clk south 40.000 ns  test pad
   ======== ===== ========== ===============================================================

.. table:: Insertion and skew limits

   ======== ========== ========== ========== =============== ==========
   domain   func       capture    shift      insertion limit skew limit
   ======== ========== ========== ========== =============== ==========
   core     core_clk   core_clk   scan_clk   3.3 ns          0.6 ns
   register axi_clk    scan_clk   scan_clk   3.3 ns          0.6 ns
   fab      fab_clk    fab_clk    scan_clk   3.0 ns          0.6 ns
   ======== ========== ========== ========== =============== ==========

Insertion delay counts from the port that clocks a domain in the given mode to every flop and SRAM clock pin of
the domain, and skew includes the SRAM clock pins. The neighbouring blocks are balanced to these limits, not to
measured figures. On release 1.2's layout (run release_1_2, report runs/release_1_2/insertion_delay.rpt), whose
clock nets the layout of record keeps (check-insertion gives the same latest sinks in both), the
latest sink at ss in func is 3.399 ns in the core domain (a port register of coefficient store 1), 3.123 ns in
the register domain and 3.112 ns in the fab domain, so the core and fab domains miss their limits at ss by 0.10
and 0.11 ns; skew is 0.520, 0.347 and 0.371 ns, and every domain meets both limits at tt and ff and in shift. The timing
models carry the insertion delay of their own corner at the port registers, without derates:

.. table:: Clock insertion at the port registers in the timing models (min to max, ns, rising edge)

   ======== ================ ================ ================ ===============
   clock    ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95     port registers
   ======== ================ ================ ================ ===============
   core_clk 2.652 to 3.232   1.498 to 1.847   1.011 to 1.236   261
   axi_clk  2.535 to 2.587   1.426 to 1.458   0.952 to 0.975   97
   fab_clk  2.392 to 2.879   1.314 to 1.650   0.876 to 1.095   3,372
   ======== ================ ================ ================ ===============

The figures are those that the hand-off views logged (FLW-0983) while they wrote the models of run release_1_4.

Paths between ``core_clk`` and ``axi_clk`` are timed as synchronous, so the chip must deliver the two with their
rising edges aligned at the block's pins. ``fab_clk`` is asynchronous to both, and every path between it and
``core_clk`` inside the block goes through a synchronizer or a qualified FIFO word with a bounded delay.

Port budgets count from the mean clock arrival at the block's port registers, since the neighbours are balanced
to the insertion limits. The input and output delays below are the time allowed outside the block.

.. table:: Port budgets

   ========================== ======== =========================
   ports                      clock    input and output delay
   ========================== ======== =========================
   ``s_line_*``, ``m_line_*`` core_clk 4.4 ns
   ``s_fab_*``, ``m_fab_*``   fab_clk  8.0 ns
   ``s_axil_*``               axi_clk  12.2 ns
   scan ports                 scan_clk 18.0 ns
   ========================== ======== =========================

Modes
=====

.. table:: Modes

   ======= ========= ======= ========================================================= ===============
   mode    test_mode scan_en live clocks                                               constraints
   ======= ========= ======= ========================================================= ===============
   func    0         0       ``core_clk``, ``axi_clk``, ``fab_clk``                    vpe_func.sdc
   shift   1         1       ``scan_clk`` through every domain's test mux              vpe_shift.sdc
   capture 1         0       two pulses each of ``core_clk`` and ``fab_clk`` from the  vpe_capture.sdc
                             clock controllers, one ``scan_clk`` pulse on the register
                             domain
   ======= ========= ======= ========================================================= ===============

Each mode's constraint file is self-contained, with the common constraints and the crossings copied in and the
port budgets written as delays against the clock pin of a register inside the block. The files therefore apply
to the block's netlist, in block or flat timing, and not to the timing model.

In shift and capture ``scan_en`` is timed, not held. In shift its rise is timed against ``scan_clk`` with the scan
ports' budget of 18.0 ns. In capture its fall is bounded by one ``core_clk`` period (11.111 ns) to every scan
enable, clock-gate test enable and SRAM chip select, with no hold check, because each clock controller passes its
first pulse two of its own cycles after its synchronizer takes the fall. The controller muxes are held on
``scan_clk`` in shift and on the gated functional clocks in capture.

``test_mode`` is static. The functional clocks must run throughout test mode, because the clock controllers count
on them, and every domain is reset after test mode before functional use. The order of ``scan_en``, ``scan_clk``
and the controller pulses in capture is given in the Chameleon-VPE specification, section Clocks and modes.

Resets
======

Each domain has its own active-low reset port, ``core_rst_n``, ``axi_rst_n`` and ``fab_rst_n``. In func mode each
port enters through a synchronizer of flip-flops without asynchronous clear, four stages on ``core_clk`` for
``core_rst_n`` and two on ``axi_clk`` for ``axi_rst_n``. ``fab_rst_n`` passes through two synchronizers of two
stages, one on ``fab_clk`` for the fab domain and one on ``core_clk`` for the core side of the FIFOs. A port may
change at any time relative to its clock, but a reset acts only at edges of its own clock while that clock runs.
Each reset must therefore be held low for its minimum pulse with its clocks running, ``fab_rst_n`` with both
``fab_clk`` and ``core_clk``, as the Chameleon-VPE specification gives in section Resets, table Minimum reset pulse,
clocks running. A ``fab_rst_n`` asserted while ``fab_clk`` is stopped resets the core side of the FIFOs and not the
fab side. Each reset path is bounded by one ``core_clk`` period (11.111 ns) inside the block and has no hold check.
In test mode the synchronizers are bypassed and the tester drives the domain resets directly, changing them only
while the clocks are stopped.

The fabric's sender must be reset together with ``fab_rst_n``, because both ends announce their credits again
when the fab domain leaves reset. What a reset of one domain alone does at each port is given in the
Chameleon-VPE interface, section Resets.

Scan
====

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each chain lies inside one clock domain,
so no chain has a lockup latch. The chains are stitched in the layout, so the RTL leaves ``scan_in`` unread and
ties ``scan_out`` low, and only the netlists carry the chains. The scan stage writes each chain's domain, length
and first and last register to scan_chains.txt, which is handed off with the views. No scan DEF or test protocol
file is delivered.

Stores
======

The stores have a typical Liberty view only (1.8 V, 25 C), which is used at every corner. The block's own sign-off
derates its delays by 10% in place of the 5% of the other cells. The timing models carry no derate, so their arcs
through a store rest on typical data at every corner. Every figure that depends on the stores' timing or power,
including the 5 mW per store of the IR budget, is an estimate.
