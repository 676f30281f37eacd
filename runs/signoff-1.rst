First whole sign-off
====================

The layout of commit 83ddad9 (flow as in runs/route-1.rst) went through ``signoff run signoff/labasa_pnc.toml``,
every group, in ``func`` and ``shift`` at SS, TT and FF (23 minutes on 8 cores).

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.9213 % (at most 2.5), 27.4 mV at u_fft.u_bank_a3.u_macro (262.052, 158.76)
   ERROR record       0 of 1 items passed
   figures: power_mw=136.57 setup_slack_ns=0.037471 hold_slack_ns=0.012537 cell_area_um2=9580.8
   SIGNOFF FAIL labasa_pnc (not signed off): 27 passed; failed: ir, record

Every other group passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, parasitics, electrical, corners, sdc, constrained, exceptions, power and goals.

Cause of the IR miss. VDD read 2.33% at bank b2 and VSS 3.92% at bank a3, both in the macro columns on the east
side, where the nearest VSS bumps lie 25 to 36 um away. The power sources fed each strap under a bump's 16 um
landing at one point, the bump's centre, so the current crowded into that point.

Fix. A landing contacts each strap of its rail beneath it over its whole 16 um, so ``signoff/bumps.tcl`` now feeds
each such strap at points 2 um apart along the landing (commit fd3350e). Sign-off's power and ir groups alone then
gave:

========== ============ ============
Rail       Before       After
========== ============ ============
VDD        2.33%        1.57%
VSS        3.92%        2.45%
========== ============ ============

VSS keeps only 0.05 points of margin. A denser M6 grid or a bump grid that gives VSS the east column would widen
it; neither was tried.

The record check failed because ``runs/signoff.csv`` did not exist yet; the next whole run writes it.
