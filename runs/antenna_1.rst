=========
Antenna 1
=========

The antenna repair after global route was changed from jumpers only to diodes and jumpers, and detailed route
gained a gate. Both were tried on form_b_9's tree and then run on form_b_12's tree (commit ebd5b3e) with
``make grt NUM_CORES=8`` from the stage's own input.

Diodes had been left out because the repair legalizes every cell again after placing them, and in the gaps
twelve scan flops then found no site (DPL-0036). A diode beside a gap cell still fails in the exclusive channel
regions, so the regions and groups are dropped after global route, when no later step places cells by region.
Every placed cell is held FIRM in each of up to five rounds of ``repair_antennas -iterations 1 -ratio_margin 30``,
so that only the new diodes are legalized, and the free side of each ``conb_1`` is blocked for the repair, since
the kit's deck flags a diode that abuts a tie cell. The stage compares every cell's place before and after and
stops with FLW-0977 if any moved. The first version, which held the cells only before the first round, stopped
there (``antenna repair moved 272 cells, first place3914``).

With every diode kept, setup on global-route parasitics fell from -1.678 to -2.217 ns on form_b_9's tree: long
nets into the stores collected up to 55 diodes, placed where a site was free. Nets whose driver then misses setup
lose their diodes and are left to the detailed router's repair. A cap of ten diodes per net made no difference
to timing.

.. code-block:: text

   [INFO FLW-0976] antenna repair: 9680 diodes added in 5 rounds (428 more taken off 58 nets that miss setup),
   0 cells moved, 35 nets still violating, 64 tie cell sides blocked

.. table:: Global route after the tree of form_b_12

   ============================== ================= =================
   figure                         jumpers only      diodes and jumpers
   ============================== ================= =================
   nets breaking the rule         698               35
   diodes, jumpers                0, 0              9,680, 0
   cells moved                    0                 0
   setup, hold (ns)               -0.629, -0.036    -0.629, -0.036
   stage time (s)                 359               472
   ============================== ================= =================

On form_b_9's tree the same stage left 67 nets of 775 with 9,385 diodes and 390 jumpers.

Detailed route now starts with a check of the global route's log, which stops the stage when the log or its
final congestion report is missing (FLW-0985, FLW-0986) or the overflow is above zero (FLW-0987). It stopped
``make route`` after 22 s on form_b_9 (``global route overflows by 3378 tracks``) and passed a copy of the log
edited to zero overflow. The route takes the flow's 64 passes and its own antenna repair.

Not checked: the overflow after the diodes, since the incremental routes that follow them print no congestion
report and the gate reads only the first route's; the detailed router's antenna repair, which has not run, and
which may place a diode beside a ``conb_1`` since it sees no blockages; 33 diodes on clock nets, whose effect on
insertion and skew was not measured; and 36 diodes more than 50 um from the nearest gate of their net.
