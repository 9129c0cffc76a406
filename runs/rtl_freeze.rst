==========
RTL freeze
==========

The RTL is frozen at commit 19d40db, the last commit that changed rtl/ or the list of design files. Every layout
from run route_2 on is built from it. After the freeze a change to the RTL needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

What was frozen
===============

* The RTL in rtl/ and its file list in design.json, at ``FIFO_DEPTH`` 16, the smallest depth that keeps full rate
  (run first_synthesis).
* The outline derived from its synthesis, which the Chameleon-VPE specification gives in its section Outline and
  utilization: die 1,712.58 x 2,287.52 um, core 1,691.42 x 2,282.08 um, spine 158.7 um, fabric column 165.6 um,
  gaps of 38.86 um between the macro rows, and 45.3% starting utilization. The floorplan script derives the
  outline from the synthesized cell area, so the frozen RTL gives the same outline at every synthesis with the
  same settings. A change of settings that moves it is stated in its commit. The sign-off limits have no entry
  for the outline.

State at the freeze
===================

The figures come from the sign-off command's runs of the function checks on the RTL and testbench of commit
6b63194 (``signoff run signoff/vpe.toml --only lock,design,bench,mutants,coverage``, the first step of ``make ci``),
and from the synthesis of run route_2.

.. table:: Function and size at the freeze

   ================================ ========================= ===========================================
   item                             limit                     figure
   ================================ ========================= ===========================================
   testbench runs                   every run passes          12 of 12 pass
   throughput, cycles per symbol    1,536                     1,536
   latency, last sample to result   16 cycles                 14 cycles
   mutants caught                   26 of 30, 14 of 20        29 of 30 (96.7%), 20 of 20
   line and branch coverage         90% each                  98.7% (601 of 609), 98.5% (261 of 265)
   cells at synthesis                                         51,384 standard cells and 10 stores
   ================================ ========================= ===========================================

Known at the freeze
===================

* Mutant 23 survives. It removes the reset of the sample store's ``release_valid``, whose only effect after a core
  reset is one port-1 read of address 0 in the ten stores, whose data no output uses, so no check at the ports can
  catch it.
* The layout does not route: the global route still overflows where wires cross the macro columns (runs
  routability_6 and route_2), and the design review's finding on the channels' tracks is open. A fix in the
  wiring between the columns would change the RTL, and would go through the review with the report that calls
  for it.
* Setup misses at the slow corner on paths that cross the east column (run route_2).

Changes after the freeze
========================

One change was made under the freeze rule. Its reason is the design review's finding 15 (the logic region too
dense with only pin registers in the gaps, and the demand cut in the RTL where no channel height fits) and the
cut table of run form_b_2, in which the channel mouths beside the band carried every coefficient store's 32 read
wires and four of them were over their tracks.

Each coefficient store now has a capture module of its own (``vpe_coefficient_capture``) in the channel beside its
read pins. Its 32 capture flops load only in the cycle after the read and hold the tone's word through its three
cycles, and it sends the lanes one 16-bit coefficient per cycle, the one that a lane uses in that cycle. Each lane
takes its coefficient from two stores into a single operand register. Function, latency and throughput are
unchanged. The change was reviewed by one review that had no part in writing it and found no fault (its row in the
design review table).

.. table:: Function and size before and after the change (``signoff run signoff/vpe.toml --only
   lock,design,bench,mutants,coverage`` on each RTL)

   ================================ ========================= ========================= =========================
   item                             limit                     frozen RTL                changed RTL
   ================================ ========================= ========================= =========================
   testbench runs                   every run passes          12 of 12 pass             12 of 12 pass
   throughput, cycles per symbol    1,536                     1,536                     1,536
   latency, last sample to result   16 cycles                 14 cycles                 14 cycles
   mutants caught                   26 of 30, 14 of 20        29 of 30, 20 of 20        29 of 30, 20 of 20
   line and branch coverage         90% each                  98.7%, 98.5%              98.7% (610 of 618),
                                                                                        98.5% (268 of 272)
   cells at synthesis                                         51,384                    51,873
   ================================ ========================= ========================= =========================

The one surviving mutant is the known one that removes the reset of the sample store's ``release_valid`` (numbered
24 after the change). Its check stays ``make check-store-reads``. The coefficient words leave the channels on 16
wires per store, so the band-side mouths carry 96 fewer read wires (record floorplan_revision).
