ECO stage on the routed block
=============================

``make eco`` ran on the routed block of commit fd3350e (the layout of the second whole sign-off), in a folder of
its own, at the default margins and with raised ones to give it work.

===================== ======= ====== ================ ============= ========== ===============
Margins               Missing Rounds Cells added      Nets rerouted Violations Hold after (FF)
===================== ======= ====== ================ ============= ========== ===============
default (0 / 0 ps)    0       0      none             0             0          +12.8 ps
hold 14 ps            128     1      136 BUFx2        289           0          +14.0 ps
hold 14 ps, every end 128     1      2,146            4,761         0          +15.4 ps
hold 25 ps            8,782   2      7,993            17,606        0          +25.1 ps
setup 35 ps           3       1      none (4 resized) 13            0          +12.8 ps
===================== ======= ====== ================ ============= ========== ===============

Setup at SS stayed at +31.0 to +38.6 ps in every case. At the default margins the database, DEF and netlist came
out byte for byte equal to the routed ones. The 25 ps netlist was proved equal to the RTL (``make equiv``) and its
16 chains passed the scan-shift simulation.

Decision. Hold repair in a round pads only the endpoints that miss (the row "hold 14 ps, every end" shows the
alternative, sixteen times the buffers), and a second round takes what the first leaves, because at 25 ps the first
round pushed 35 endpoints that had met the margin just under it (worst 22.4 ps at two SRAM pins). The stage fails if
an endpoint still misses after the rounds or the router leaves a violation; with one round at 25 ps it failed on the
35 endpoints.

Not done: no sign-off run on an ECO output, and ``make signoff`` does not use the stage, since the layout had
nothing to fix.

Release 1.1
-----------

The ECO stage now extracts each round's layout as the route and final stages do, with the extractor that
sign-off runs, and places the port budgets again on the extracted tree. It was tried on the release 1.1 layout
(the build of c23f5b1) with a hold margin of 9 ps, above the 7.2 ps that the flow keeps, so that it had work:

.. code-block:: text

   make eco ECO_HOLD_MARGIN=9 ECO_HOLD_OPTIONS=-hold_missed_only

   Round  Misses   Added Resized   Moved Removed Rerouted Violations    Left
       1      56      50       2       0       0      104          0       0
   fast: hold 7.4 ps before, 9.1 ps after; setup unchanged
   Rule check of the written layout: 0 violations

It took 55 seconds on 8 threads. No sign-off ran on its output, since the release needed no ECO.
