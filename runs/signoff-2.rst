Second whole sign-off
=====================

The layout that ``make gds`` built at commit fd3350e (RTL of commit 8e64b79), with the power sources fed along each
bump landing, went through ``signoff run signoff/labasa_pnc.toml --record``, every group, in ``func`` and ``shift``
at SS, TT and FF (22 minutes on 8 cores). Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52885 cell_area_um2=9580.8
            power_mw=136.57 period_ns=0.909 setup_slack_ns=0.037471 hold_slack_ns=0.012537
   SIGNOFF PASS labasa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ================== ==================
Figure                     First run          This run
========================== ================== ==================
Setup slack                +37.5 ps           +37.5 ps
Hold slack                 +12.5 ps           +12.5 ps
IR drop, VDD               2.33%              1.57%
IR drop, VSS               3.92%              2.45%
Verdict                    FAIL (ir, record)  PASS
========================== ================== ==================

Notes that the run printed and that matter: the SRAM paths and power rest on the typical-only views, so those
figures are estimates; the DRC deck ran on 107 of the die's 532 windows (a fifth, as sign-off does for a large
die); 55,760 markers lie in the 15 rules that stock blocks also break and are not judged; ASAP7 has no antenna
rules. Three mutants survive, each shown to change no port (see the bench commit of the mutant answers).
