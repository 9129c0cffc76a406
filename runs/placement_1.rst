===========
Placement 1
===========

The first full-size placement on the designed floorplan, through global and detailed placement with scan flops,
clock gates, 5% derates and the specified uncertainties.

Result
======

The design placed legally, and ``make ci-place`` passed (constraints read without unmatched names, macros legal,
both supplies connected). Timing missed the placement criterion for core_clk.

.. table:: Worst setup slack at the slow corner

   ========= ============= ==============
   clock     slack (ns)    criterion (ns)
   ========= ============= ==============
   core_clk  -2.15         -0.56
   axi_clk   +2.80
   fab_clk   +3.27
   scan_clk  +9.77
   ========= ============= ==============

TNS was -12.71 ns. Cells after placement: 60,821, 542,259 um2.

Cause
=====

Sixteen endpoints failed on one path: the coefficient read-back. Each coefficient store's port-0 read data
(``dout0``) leaves the macro after the falling edge and went through a 6:1 select to the ``cfg_rdata`` register,
across both store columns, with about 15 repeaters. Half a period is not enough for a path that crosses the die.
The next paths were lane 3's product stage (-0.53 ns) and the fabric egress space sum, from ``release_tone``
through the beat arithmetic into ``fab_space`` (-1.01 ns in an earlier trial placement).

Fixes
=====

Each store's port-0 word is now taken by a register beside its pins in the cycle after the access, and the select
reads these registers one cycle later. The register-file handshake waits for the access to complete, so only the
read latency on AXI grows, by one core cycle, which the specification leaves free. The fabric egress now sums
its occupied and reserved beats from one registered snapshot, a cycle late. That is safe because the store
releases at most one tone every three cycles, so no reservation is missed, and a late snapshot can only
under-count the free space. No stage was added to the latency table. Placement 2 carries both changes.

The flow's own copy of the SDC was found to drop the cell lists from the crossing exceptions, which turned them
into bounds on every path of fab_clk and core_clk. The flow now reads ``constraints/vpe_flow.sdc`` directly at
every stage.
