=====
ECO 1
=====

The first post-route repair, made by the scripted stage ``make eco`` (flow/eco.tcl) on the routed layout of run
route_2. The stage reads the parasitics that the sign-off run extracted, repairs slew and capacitance, then hold,
then setup, legalizes only the new and resized cells, takes the wires off every net whose pins changed, and routes
those nets again with an incremental global route and two passes of the detailed router, before fill and the GDS.
It fixed every hold miss and about 60% of the slew and capacitance misses, but it made setup at ss 1.5 ns worse, so
it is not part of ``make signoff`` and the layout of record stays that of route_2.

Repair
======

The round was run with the flow constraints of commit 6ded86a, which no longer cut hold from ``scan_clk`` into the
crossing registers. With the sign-off run's parasitics read, the stage's own slack was -2.953 ns setup and
-0.298 ns hold, the same as sign-off's. It added 133 cells (21 for slew and capacitance, 90 hold buffers, 16 setup
buffers and 6 clones), resized 221 and swapped 6 pins, and 946 nets were routed again. The largest legalization
move was 253.5 um.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71711.     (pass 0)
   [INFO DRT-0199]   Number of violations = 58077.     (pass 1)

The router's first passes on a routed layout route only the nets without wires, but each pass still checks the
whole layout. The stage took 1,626 s at 8 threads on a shared machine, 1,272 s of it in the detailed route (pin
access 6:52, pass 0 7:40, pass 1 5:58), and fill, final report and GDS another 352 s.

The make target was also run, as ``make eco NUM_CORES=8``, on the same database with the constraints of commit
6b63194, which still cut that hold. It added 108 cells, resized 221 and routed 897 nets again, the router left
70,570 and 57,636 violations after its two passes, and the stage with fill and GDS took 1,751 s. That output was
not judged by sign-off.

Sign-off
========

``signoff run signoff/vpe.toml --only slack,electrical,parasitics`` judged the repaired layout:

.. table:: Before and after the ECO

   ====================================== ================================ ================================
   figure                                 route_2                          after ECO 1
   ====================================== ================================ ================================
   setup, ss func and capture             -2.953 ns, 340 endpoints         -4.425 ns, 328 endpoints
   setup TNS, ss func                     -249.9 ns                        -206 ns
   setup, ss shift                        -0.834 ns, 73 endpoints          -0.541 ns, 147 endpoints
   hold, worst of every mode and corner   -0.298 ns                        +0.038 ns
   slew / capacitance pins at ss          721 / 241                        285 / 82
   slew / capacitance pins at ff          17 / 22                          10 / 21
   router violations                      53,906                           58,077
   parasitics                             pass                             pass
   ====================================== ================================ ================================

Cause
=====

The new worst path runs from ``capture_sample[112]`` through a hold buffer into a capture register's scan input,
with 7.9 ns and 5.9 ns on its two nets. The hold buffer was legalized about 250 um from its driver, beside locked
cells, and its input net grew from 45 fF to 753 fF over a span of 405 um. Three other rerouted nets each gained
about 0.6 pF over spans of 790 to 1,250 um. On a layout whose global route overflows, a net routed again detours
3 to 10 times its span, which no placement estimate predicts, so the repair could not see the paths it made. Two
variants, setup repair after legalization and a fresh estimate of every changed net after it, saw at most
-2.750 ns and were stopped before their route.

What failed or went unchecked
=============================

* Setup got worse, so ECO 1 was not adopted. Ideas not yet tried: keeping the wires of resized cells whose pins
  did not move, hold buffers placed at their driver, a second round on parasitics extracted after the ECO's route,
  and a limit on the detours of the rerouted nets.
* Sign-off counts 147 shift endpoints missing setup against 73 before, while the stage's own timing counted 69
  and 37. The difference was not looked into.
* Routing, antenna, DRC, LVS, clock, insertion and scan-shift checks were not run on the repaired layout.
* The ECO has no sign-off configuration of its own with a [frozen] table yet.
