Release 2.1
===========

Release 2.1 is release 2.0 with each SRAM macro's clock gated off on the cycles that do not access it. The RTL
change is ``eco/gating/rtl.patch`` on release 1.4's patched copy (``build/gated/src``): each SRAM wrapper holds a
``pnc_clock_gate`` enabled by ``enable | reset`` with ``scan_en`` as its test enable, and its macro takes the gated
clock. The flow lays it out anew on release 2.0's slot with release 2.0's stages and settings and one more
(``flow/compact_gated.tcl``), in ``build/gated`` (``make gated-gds gated-checks``). Its sign-off configuration is
``signoff/labasa_pnc_compact_gated.toml``, with release 2.0's limits and a power goal of 112.0 mW. The plan
(Macro clock gating) gives the accesses, the enables and the tree, and this record gives the runs.

Accesses and power estimate
---------------------------

Release 2.0's sign-off read 136.1 mW, 117.7 mW of it in the macros, of which about 41 mW is their clock pins (2.96
mW a macro clocked on every cycle). From the schedule, the store's macros are accessed on 5.6%, 5.6% and 0% of the
cycles at the workload's rate, the legs on 28.0% and the banks on 39.1%, which saves 8.5, 6.4 and 14.4 mW, about
29.3 mW in all, for about 107 mW (plan, Macro clock gating). The plan first spread the store's accesses over its
three macros at 3.7% each; the gate count bench showed that a symbol takes the lowest free slot, so slots 0 and 1
take turns and ``u_ram_2`` stays idle at this rate, which leaves the store's saving as it was.

``make gated-gate-count`` runs the top bench's workload and registers tests on the gated copy with a counter bound
into both wrappers (``tests/unit/gating/``), and ``make compact-access-count`` runs it in report mode on release
2.0's copy. On the workload run (8 symbols, 46,747 clk cycles with reset and ``scan_en`` low):

============================ ========== ========== =========== ============== ==============
Macros                       Accesses   Edges      A symbol    Share, steady  Share, whole
============================ ========== ========== =========== ============== ==============
``u_bank_a0`` to ``a3``      14,336     14,336     1,792       38.35%         30.67%
``u_bank_b0`` to ``b3``      14,336     14,336     1,792       39.79%         30.67%
``u_leg_1`` to ``u_leg_3``   10,496     10,496     1,312       27.96%         22.45%
``u_ram_0``, ``u_ram_1``     2,048      2,048      256         4.77%, 5.42%   4.38%
``u_ram_2``                  0          0          0           0%             0%
============================ ========== ========== =========== ============== ==============

"Steady" is the window from the first to the last completed symbol, and "whole" the whole run, which also holds
the twiddle load (256 writes a leg), the first symbol's arrival and the drain. Release 2.0's copy makes the same
accesses and clocks every macro on all 46,747 cycles. On the gated copy every macro's edges equal its accesses in
both tests, and a copy with bank b1's gate tied open still passes the top bench but fails the count on that bank
alone (``make gated-gate-count-bad``):

.. code-block:: text

   gate count: FAIL dut.u_fft.u_bank_b1: 46747 macro clock edges, 14336 accesses
   gate count: FAIL, 1 of 14 macros

Sign-off's power check runs the workload over the whole run, so its saving follows the whole-run shares: 16.4 mW
for the banks, 6.9 mW for the legs and 8.6 mW for the store, 31.9 mW in all (estimate from the shares above).

The layout
----------

One layout, judged at placement and global route before detailed routing, was the final one. From the stage logs
in ``build/gated/pnr`` (func at SS unless marked), against release 2.0's final layout:

============================================== ====================================== ======================
Stage                                          Release 2.1                            Release 2.0
============================================== ====================================== ======================
Floorplan                                      65.77%                                 65.80%
Global placement, cells over free rows         0.6489, density 0.70                   0.6522
Placed, after repair (ideal clocks)            setup +52.6 ps, cells 9,056 um2        +57.5 ps, 9,113 um2
Clock tree and repair                          setup +24.5 ps, hold -37.8 ps          +25.8, -33.4 ps
Spares                                         87 clusters, 1,392 cells, 142.1 um2,   86, 1,376, 140.4 um2,
                                               reach 18.77 um                         19.95 um
Global route                                   627,444 um, 2 tracks over the adjusted 615,432 um, 0
                                               capacity (GRT-9010, all with free
                                               tracks), tightest gcell 105%
Detailed route, extracted                      setup +43.1 ps, hold -37.6 ps          +42.6, -28.4 ps
Hold repair, routed again                      665 buffers, router violations 0       680, 0
Final, extracted (SS; hold at SS and FF)       setup +43.1 ps, hold +11.3 and +7.4 ps +42.6, +16.3 and +7.4
============================================== ====================================== ======================

Global routing converged to 2 tracks over the adjusted capacity, with free tracks on every edge, as release 2.0's
trial with the spares did with 3, and detailed routing ended with no violation. The gates stand 2.8 to 6.4 um from
their macros' clock pins, and the tree builder put one buffer between each gate and its macro (``make
gated-macro-gates``, ``make check-clock-tree``):

.. code-block:: text

   info  macro u_fft.u_bank_a0.u_macro: gate u_fft.u_bank_a0.u_gate.u_cell 160.1 ps, 1 buffers, clock pin 218.2 ps (late 235.1 ps)
   info  macro u_front.u_store.u_ram_2.u_macro: gate u_front.u_store.u_ram_2.u_gate.u_cell 154.7 ps, 1 buffers, clock pin 216.1 ps (late 233.3 ps)
   pass  clk insertion: 9352 flops, mean 243.0, latest 274.7 ps; 14 macros, mean 215.1, latest 235.3 ps; limit 350 ps
   pass  skew clk and lite_clk: 41.4 ps between the earliest and latest sink; limit 80 ps

Gate enables
------------

Every gate enable has a full cycle from its register. Its worst setup path starts at the core reset's
synchronizer, through the ``| reset`` term, except on the legs, where it starts at ``leg_read``. The table gives
each gate's distance from its macro's clock pin on the final layout and its enable's slack at placement (ideal
clocks, ``make gated-macro-gates``) and in sign-off's timing (``make gated-enable-slack``). The hold paths start
at the enable registers.

=============== ============ ================ ================ ================
Gate of         Distance um  Setup, placed    Setup, sign-off  Hold, sign-off
                (final)      (SS, ps)         (SS, ps)         (FF, ps)
=============== ============ ================ ================ ================
``u_bank_a0``   4.0          406.5            350.9            122.8
``u_bank_a1``   4.3          405.9            351.1            119.0
``u_bank_a2``   4.5          430.4            356.5            119.9
``u_bank_a3``   5.9          430.6            356.5            122.4
``u_bank_b0``   4.9          410.0            334.4            125.2
``u_bank_b1``   2.9          410.0            338.1            123.6
``u_bank_b2``   2.8          509.5            430.4            123.8
``u_bank_b3``   6.2          508.8            430.2            122.7
``u_leg_1``     4.4          461.0            356.7            189.6
``u_leg_2``     3.4          461.2            358.7            186.4
``u_leg_3``     4.8          460.4            358.1            186.9
``u_ram_0``     4.6          578.5            508.6            126.7
``u_ram_1``     6.4          576.8            499.0            126.1
``u_ram_2``     6.3          497.1            433.0            159.3
=============== ============ ================ ================ ================

Hold
----

Hold was repaired once, after detailed routing, on sign-off's extraction. ``make gated-hold-buffers`` counts the
buffers by the path they pad:

======================================= ============= ============= =============
Class                                   Release 1.4   Release 2.0   Release 2.1
======================================= ============= ============= =============
Scan links                              5             9             12
Input ports                             464           506           578
Register to register                    4             9             8
Between domains, in shift               0             4             4
SRAM inputs                             211           152           63
All                                     684           680           665
======================================= ============= ============= =============

The SRAM inputs needed fewer buffers, although the gate and its buffer stand between the tree and each macro: the
tree builder balanced the gated branches, and at FF the median register that launches into each macro is now
clocked between 8.8 ps before and 1.2 ps after the macro's late arrival, against 14.1 ps before to 0.6 ps after on
release 2.0.
``make macro-hold`` lists the hold slack at FF on every input pin group of every macro (56 groups). The worst is
+7.5 ps on ``u_fft.u_bank_b0.u_macro/addr_in[4]``, against +7.4 ps on ``u_leg_1``'s write data on release 2.0,
on the typical-only SRAM views, so both are estimates.

The shift of release 2.0's hold buffers from the SRAM inputs to the input ports against release 1.4 has two
causes, from both layouts' routed databases before hold repair and ``make macro-hold`` on both. The twiddle legs'
clock pins land only 2.6 to 7.4 ps after the ``lite_clk`` registers ``u_regs.tw_wdata`` that drive their write
data, against 8.7 to 9.5 ps on release 1.4, so the buffers on that path fell from 141 to 67. The ``s_axis``
capture registers, clocked through the front-end clock mux, land 30.4 ps after the reference flop's early arrival
in shift at FF against 21.4 ps (one more buffer level behind the mux on a sampled path), so ``s_axis_tdata``'s
median slack before repair fell from +5.4 to -7.8 ps and its buffers rose from 33 to 64. ``est_data`` changed
little between the two (276 and 284 buffers), with the same 0 ps budget and capture flops 20.9 and 19.2 ps after
the reference flop's early arrival at FF. The budget is launched at the reference flop's early arrival and the capture taken at
the late one, with no credit for the common clock path, so about half of the 23 to 24 ps spread between early and
late arrival at FF falls on every input port.

Release 2.1 has 578 input-port buffers against release 2.0's 506: 339 on ``est_data`` (284), 73 on
``s_axil_wdata`` (46) and 45 on ``s_axis_tdata`` (64). We did not trace that move further; the budgets and the
rule above are unchanged, and the clock tree that the buffers pad against is a new one.

Store write data
----------------

One driver still sends each bit of the store's write data to all three macros (design review G4). ``make
gated-store-write-nets`` reads both layouts and sign-off's instance power:

======================================= ==================== ====================
Figure                                  Release 2.0          Release 2.1
======================================= ==================== ====================
Nets ending at the 768 write data pins  264                  256
Wire                                    32,419 um            32,691 um
of which M6                             20,409 um            20,637 um
Switching power at their drivers        0.058 mW             0.059 mW
======================================= ==================== ====================

The nets are 6.6% of the block's wire and a tenth of a percent of its power, so a packing register per macro would
save almost nothing.

Sign-off
--------

``signoff run signoff/labasa_pnc_compact_gated.toml`` (6 threads, 27 minutes) passed every group in ``func`` and
``shift`` at SS, TT and FF, the power goal among them, and failed only ``record``, since ``runs/signoff.csv`` had
no row for the configuration yet. The same run with ``--record`` (27 minutes) gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 230 s
   PASS  power        4 of 4 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1485 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 53096 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS labasa_pnc_compact_gated: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ ================== ==================
Figure                                       Release 2.0        Release 2.1
============================================ ================== ==================
Power (TT, workload)                         136.12 mW          103.63 mW
of which the macros, with their fixed power  117.65 mW          85.61 mW
Setup slack, worst (SS)                      +45.2 ps           +47.5 ps
Hold slack, worst (SS, FF)                   +15.8, +4.9 ps     +10.9, +6.3 ps
IR drop, VDD and VSS                         1.48%, 1.60%       1.05%, 1.14%
Cells at synthesis                           52,823             52,770
Placed cells (sign-off)                      58,614             58,906
Standard-cell area (sign-off)                9,240.5 um2        9,224.2 um2
Utilization, final (sign-off)                67.71%             67.66%
Wire length                                  493,586 um         502,466 um
Hold buffers                                 680                665
clk insertion, mean and latest (SS)          236.3, 269.5 ps    243.0, 274.7 ps
Macro clock pins, mean and latest (SS)       208.6, 230.8 ps    215.1, 235.3 ps
lite_clk insertion, latest (SS)              281.6 ps           297.9 ps
Skew, clk and lite_clk (SS)                  54.0 ps            41.4 ps
SLVT share of function cells                 4.86%              4.72%
Mutants caught (sign-off's draw)             27 of 30           26 of 30
============================================ ================== ==================

The worst setup path is again a derotator multiplier's partial sum. The worst hold at FF is a store address
(``u_front.u_store.u_ram_1.u_macro/addr_in[7]``, +6.3 ps), on a typical-only SRAM view, so that figure is an
estimate. The gated copy's RTL gives sign-off a new draw of mutants, which caught 26 of 30. Survivors 3, 12 and
13 are the changes of release 1.1's M1 to M3, whose bench and proof entries in ``checks/mutants.toml`` now also
run on the gated copy (``make mutant-proofs``, 10 of 10), and survivor 5 ties bank b1's gate enable high, which
changes no output. Sign-off did not replace it by a proof; the gate count bench fails on it (design review G3
and G6).

Power by class and by macro
---------------------------

``make gated-power-table`` reads the two sign-offs' instance power and writes ``runs/release-2.1-power.txt``.
By class and by group, in mW:

======================================= ========== ========== ==========
Class                                   Before     After      Change
======================================= ========== ========== ==========
Macros, internal power (clock pin in)   41.51      9.65       -31.86
Macros, switching and leakage           2.14       1.96       -0.18
Macros, fixed power added by sign-off   74.00      74.00      0
Macro clock gates (14)                  0          0.02       +0.02
Clock tree buffers and inverters        4.22       3.79       -0.44
Sequential                              9.13       9.08       -0.05
Combinational                           5.09       5.11       +0.02
Total (sign-off ``power_mw``)           136.12     103.63     -32.49
======================================= ========== ========== ==========

=============== =========================== ============== ===============================
Group           Saving, measured            Plan estimate  Estimate from the whole-run
                                                           shares above
=============== =========================== ============== ===============================
Store           8.62 mW                     8.5 mW         8.6 mW
Legs            6.92 mW                     6.4 mW         6.9 mW
Banks           16.50 mW                    14.4 mW        16.4 mW
=============== =========================== ============== ===============================

Each group saves more than the plan's estimate, because sign-off's workload is the whole run, whose idle start and
drain leave the legs and banks idle longer than steady symbols do; the whole-run shares of the gate count bench
give the measured savings within 0.1 mW. ``u_ram_2`` saves its whole clock power (2.95 mW), since it is never
accessed at this rate. The gates of the 14 wrappers draw 0.018 mW. The instance report gives one internal power
per instance, so the macros' clock pin power cannot be split from their other pins; at 2.96 mW a macro clocked on
every cycle, it is nearly all of their internal power. The tree lost 9 buffers and 0.44 mW, since the 14 macro
pins now hang below their gates.

Checks
------

``make gated-checks`` passed on the final layout: scan shift through all 16 chains (SCAN PASS), the four-state
reset check on the gated RTL (RESET X PASS), the SLVT share (4.72% of function cells), the floorplan check on the
placed and final layouts (65.77% at the floorplan, 8 of 8 channels under blockages, chain 5 of 639 flops holding
213 ``lite_clk`` flops with room for one more), the clock check in both modes with the macro pins and their gates
listed, no shape above M7, the pin table (``doc/pins_compact_gated.rst``), the power sources against the grid,
the views and the timing models at SS, TT and FF against flat timing. ``make gated-equiv-placed`` proved the
placed netlist equal to the gated RTL (14 boxes compared at their pins). ``make gated-compare-models`` compared
every arc with release 2.0's: no arc or pin is added or missing, the largest change is ``m_axis_tvalid``'s output
slew (174 ps faster at SS), and the integration notes (Release 2.1) give the port figures. ``make gated-dont-use``
showed all 20 clock inverter views barred from repair, and the final netlist holds none.

DRC of every window
-------------------

Sign-off's DRC drew 85 of the 425 windows again (tried with sign-off 1.6d, the project's ``tool:`` item), not all
the same as release 2.0's. ``make gated-drc-windows`` lists the other 340 (``checks/gated_drc_windows.txt``), and
``make gated-window-drc`` runs the kit's deck on each one alone, as for release 2.0. The first run failed seven
windows of row 4 on GATE.S.1:

.. code-block:: text

   (8,4) GATE.S.1 (82.0090,46.1545,82.0970,46.1900), a class beyond sign-off's windows', fails, touches 3 cells:
         FILLER_163_1479 (FILLERxp5_ASAP7_75t_L), _085655_ (AO32x1_ASAP7_75t_L), rebuffer6700 (INVx4_ASAP7_75t_L)
   windows: 340 judged, 7 with a mark of a class beyond sign-off's windows' or without a result

The bar is the classes that the same clips show on sign-off's own windows, and release 2.1's draw happened to hold
no GATE.S.1 mark. Release 2.0's draw held 33, the same 88 x 40 nm boxes at a filler's abutment (x 83.251 to
83.339), which sign-off lists among the markers of rules that stock blocks break and does not judge. The window
check now also takes the rules of sign-off's own marker files (``--stock-markers``, here those of releases 2.0 and
2.1), and refuses a marker file it cannot read before any deck runs. The rerun (50 minutes on 5 threads, beside the
clean rebuild and CI) passed all 340 windows. ``runs/release-2.1-drc.txt`` (``make gated-drc-table``) gives every
window and the draw that checked it::

   windows on the die: 425 (25 x 17, 9.720 x 9.529 um each)
   checked by sign-off's draw: 85, whose drc check passed (build/signoff/labasa_pnc_compact_gated/report.json)
   checked by the kit's deck on the window alone: 340, 0 failing
   unchecked: 0
   windows under a macro, which the GDS holds as its abstract only: 77 wholly, 173 in part

As for release 2.0, the insides of the SRAM macros and the 10 nm M2 gap that the kit's deck misses (design review
I13) are checked by neither, and the whole-die deck was not run.

Clean rebuild
-------------

From a clean clone of commit 24d79d5 with ``build/`` empty and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--record`` (layouts on 8 threads, each sign-off on 4) rebuilt releases 1.1 to 1.4 one after another
and releases 2.0 and 2.1 beside them, ran their own checks, views and model checks, compared release 2.0's models
with release 1.4's and release 2.1's with release 2.0's, wrote the power table, and gave SIGNOFF PASS for all six
configurations. It took 1 hour 55 minutes. No more than three sign-offs ran at once, and the machine's used memory,
sampled every 10 seconds, peaked at 44.9 GB of 47 GB, 62 minutes in, with three sign-offs; no process was killed.
The window DRC rerun (below) ran beside its last 27 minutes.

The final DEFs and netlists of releases 1.1 to 2.0, and the synthesized netlists, equal byte for byte those of the
clean rebuild of ea6dd51, whose flow files are those of ebcb12e. Release 2.1's DEF and netlist equal those of the
layout that the sign-offs above judged, and the recorded figures and the power table came out the same.

A first clean run, of bd9cd70, stopped after 16 minutes: the clock check's new listing of
gated macro pins walked up the tree of releases 1.1 and 2.0 to the ``clk`` port and failed there, since it had been
tried on release 2.1 alone (fixed in 24d79d5). A second one, of 24d79d5, stopped 54 minutes in when the disk
filled with earlier clean builds; those were removed and the run started again.

On that build, ``signoff run signoff/labasa_pnc_compact_gated.toml --release`` (6 threads, 35 minutes, beside the
window DRC and CI) gave SIGNOFF PASS with every check run and every recorded figure within 2%:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2100 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc_compact_gated: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make ci`` now runs four chains of 4 threads, the fourth on release 2.1's gated copy. ``.ci/run`` on a clean clone
of 1a74019 with an empty ``HOME`` passed in 19 minutes 10 seconds, with the release run above beside it for its
first 9 minutes. A run before it, beside the window DRC and the release run, ended in 22 minutes 36 seconds with each
chain's last step done, but its exit status was not kept, so it is not counted. An earlier one was stopped at its
start, since a mistyped link had taken the lock files from beside the clone.

What failed or went unchecked
-----------------------------

- The first run of the window DRC failed seven windows of row 4 on GATE.S.1, a rule that release 2.1's draw
  happened not to show and that sign-off reports as stock on release 2.0. The stand-in's bar now takes the rules
  of both releases' sign-off markers (above).
- The plan's first count spread the store's accesses over its three macros at 3.7% each. The bench showed that
  ``u_ram_2`` is idle at the workload's rate; the store's saving is unchanged.
- The power figure holds for the bench's workload, a symbol every 4,578 cycles. At the specification's 9,800
  cycles a symbol the macros are idle longer; that rate was not run.
- The rise of the input-port hold buffers from 506 to 578 was not traced (section Hold).
- The macro clock pin power cannot be split from the macros' other internal power in sign-off's report.
- Sign-off's mutant check did not replace the stuck-open gate enable (survivor 5) by a proof. The gate count bench
  catches it, but sign-off's own figure counts it as a survivor.
- The SRAM paths, the worst hold at FF, the macro power and the IR drop rest on the macros' typical-only views and
  stated power. The TT and FF timing models use the kit's one extraction.
- DRC does not reach the insides of the SRAM macros, which the GDS holds as abstracts, or the 10 nm M2 gap that the
  kit's deck misses (design review I13). The whole-die deck was not run.
- The gate count bench's Verilator build (``make gated-gate-count-two-state``, workload only) is compiled without
  optimization, since at Verilator's default it took 15 minutes.
- The store's write data still has one driver for all three macros (design review G4).
