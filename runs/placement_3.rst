===========
Placement 3
===========

The full design placed by ``make place`` on the floorplan of commit fa696b7: gaps of 40 um, south and north
margins of 25 um, the derived spine (151.8 um) and fabric column (153.18 um), a 20 um west margin, no soft
blockages at the gap mouths, a placement density of 0.50, met4 straps 108.8 um apart, the east pins in two
groups and a design slew limit of 1.5 ns. Clocks are ideal. The clock tree on this placement is run cts_2.

.. image:: placement_3/placed.png
   :width: 400

Size and density
================

52,857 cells and 458,461 um\ :sup:`2` after placement, taps excluded, against 60,187 and 539,313 in placement 2.
``scripts/check_floorplan.py`` passes: outline 1,692.3 x 2,298.4 um (aspect 1.36), starting utilization 45.3%
and 48.0% after placement, taps included.

.. table:: Cell density after placement by region

   ============ =============== ================
   region       placement 2     placement 3
   ============ =============== ================
   west gaps    36%             24%
   spine        57%             46%
   east gaps    35%             28%
   fabric       75%             63%
   ============ =============== ================

Timing
======

Before timing repair, which the flow makes after the clock tree, the worst setup slack at the slow corner with
estimated wires is -1.58 ns at core_clk (a local output register fed from lane 0 across the west gap), +4.35 ns
at axi_clk, +2.77 ns at fab_clk and +9.05 ns at scan_clk, with a TNS of -137.9 ns.

Congestion
==========

A trial global route (``congestion.txt``) leaves 59,628 GCell overflows against 65,208 in placement 2, with met2
at 97% of its capacity. Run routability_2 gives the cause: the wiring that must pass the macro rows needs more
vertical tracks than the spine, the fabric column and the west margin hold at 45% starting utilization.

.. image:: placement_3/congestion.png
   :width: 400
