Release 1.0
===========

Release 1.0 is the block that the second closure run rebuilt from a clean clone of commit 2979beb (run record,
Second closure run). On that same build, with ``runs/signoff.csv`` as the closure run had recorded it and nothing on the pending
list, sign-off's release bars ran in full:

.. code-block:: text

   signoff run signoff/labasa_pnc.toml --release -j 8 --out build/signoff/release

.. code-block:: text

   PASS  lock, size, structure, design, crossings, bench, equiv, coverage, grid, rtl, placement, lvs,
         electrical, parasitics, corners, slack, power, macros, constrained, exceptions, clocks, sdc, gatesim,
         ir, routing, mutants, drc, goals
   PASS  record       17 of 17 items passed
   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52885 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9547.4 wire_length_um=5.0736e+05 power_mw=136.84
            period_ns=0.909 setup_slack_ns=0.061254 hold_slack_ns=0.011601 timed_endpoints=54757
            exceptions=11 excepted_endpoints=168 max_delays_ns=6.795
   SIGNOFF PASS labasa_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 25 minutes on 8 cores. Its report marks it as a release run, with no check left out. Every figure
equals the closure runs', and the record check found all 17 within 2% of the recorded ones. The not-applicable
checks have nothing to judge here: no frozen design to compare with, no antenna rules in the kit, no committed
views to rebuild, no hardened block inside, and no fault of the project's own listed.

Release figures
---------------

============================== ============================== ======================
Figure                         Limit (the specification's)    Release
============================== ============================== ======================
Setup slack at SS              0 after 27 ps uncertainty      +61.3 ps
Hold slack at SS and FF        0 after 8 ps uncertainty       +11.6 ps
Symbol period                  9,800 cycles                   4,578 cycles
Estimate to first bin          6,000 cycles                   3,734 cycles
Die area                       49,532 to 49,534 um2           49,533 um2
Static drop, VDD and VSS       2.5% per rail                  1.58%, 1.66%
Power at TT, workload          none                           136.8 mW (estimate)
============================== ============================== ======================

Sign-off's DRC deck judges 107 of the die's 532 windows a run, drawn by a seed. Four more draws on the same
GDS (``signoff run signoff/labasa_pnc.toml --only drc --seed N`` for N = 1 to 4, about 10 minutes each) all
passed; their unjudged markers lay in 14 or 15 of the rules that stock blocks also break (57,316 to 59,280
markers). Windows may repeat between draws, so together they judge less than five times 107.

Since commit 2979beb the repository has gained records and documents only. Left as they were: the SRAM figures
that rest on typical-only views, the TT model's comparison with flat timing, and the ECO stage, which this
release did not need.
