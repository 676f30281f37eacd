Release 2.0
===========

Release 2.0 is the compact derivative: release 1.4's function (the RTL with the patches of releases 1.2 and 1.4,
ID 0x504E4303) laid out anew on the modem top's 243.000 x 162.000 um slot, from synthesis to GDS. It uses release
1.4's patched synthesis and release 1.1's stages, with the derivative's settings in ``flow/compact.tcl`` and its
results in ``build/compact`` (``make compact-gds compact-checks``). Its sign-off configuration is
``signoff/labasa_pnc_compact.toml``, which includes the specification's limits with the slot's die area. The plan
(Compact derivative) derives the floorplan, and this record gives the runs that decided it, the final layout's
figures, the checks and the sign-off.

Floorplan trials
----------------

Release 1.x's floorplan script placed the macros on the new core without change: ``u_ram_2`` ends at x 122.19 and
``u_bank_a0`` starts at 149.69, a gap of 27.5 um with the store's pins facing it. The floorplan check counts a gap
of 4 to 30 um with pins facing it as a pin channel, so the script now blocks such a gap too, and the check counts
the channels against ``pin_channels`` (7 on release 1.x, 8 here). Each trial below ran from the floorplan to the
final views in about two and a half minutes on 8 threads. Trial 1 had the spares left out, since their stage was
not written yet.

========================================= =============== =============== =============== ===============
Figure                                    Trial 1         Trial 2         Trial 3         Final layout
========================================= =============== =============== =============== ===============
Store channel blocked along               42 um (set A)   84 um (store)   84 um           84 um
Global-route adjustment, M6 and M7        25%             25%             15%             15%
Spares, room on the ``lite_clk`` chain    no, no          no, no          no, no          yes, yes
Global placement, cells over free rows    60.8%           65.2%           65.2%           65.2%
Placed setup slack (SS, ideal clocks)     +57.6 ps        +52.9 ps        +52.9 ps        +57.5 ps
Global-route overflow, final              45 (M6)         21 (M6)         0               0
Router violations, final                  0               0               0               0
Setup slack, flow, extracted (SS)         +47.2 ps        +66.6 ps        +67.3 ps        +42.6 ps
Hold slack, flow, extracted (FF)          +7.0 ps         +7.3 ps         +7.4 ps         +7.4 ps
========================================= =============== =============== =============== ===============

Trial 1 blocked only the 42 um of the gap where set A faces the store. Global routing then converged to 45
tracks of overflow, all on M6 and all over the store's east pin edge (x 119.7 to 122.0, y 83 to 135), from
congestion.rpt::

   violation type: Horizontal congestion
       srcs: net:net4856 net:net4869 net:net4870 net:net4871
       comment: capacity:3 usage:4 congestion:1
       bbox = (120.2700, 83.2200) - (120.8400, 83.7900) on Layer -

The M6 straps over the macro leave 3 to 6 tracks a gcell there. Trial 2 blocked the channel along the store's
whole pin edge, which cost 990 um2 of rows and left 21 tracks, still over the same edge. On the later layout that
kept 3 tracks over, the nets there were the store's write data (``wd_in``), which one driver near the channel
between ``u_ram_0`` and ``u_ram_1`` sends to all three macros, so the branch to ``u_ram_2`` runs 87 um east on M6
over the store and comes down at its pins. The nets of the first two trials were not traced. M6 carries long wires with no pins to reach, so trial
3 kept back 15% of its tracks (and M7's) for detailed routing instead of 25%, and the first global route was free
of overflow. A sign-off of trial 3 without the function and deck groups passed timing, clocks, electrical,
power and IR (VDD 1.48%, VSS 1.60%).

The spare stage then went in after the clock tree, and both stitches were changed to leave the ``lite_clk`` chain
one flop short. With the spares and release 1.1's stitch order, global routing left 3 tracks over the adjusted
capacity on M6 at the same edge (GRT-9010, every edge still with free tracks), and detailed routing finished with
no violation. The final layout, with the new stitch order, has none.

The final layout
----------------

From the stage logs in ``build/compact/pnr`` (func at SS unless marked):

============================================== ======================================
Stage                                          Figures
============================================== ======================================
Floorplan                                      65.80% (24,763.4 um2 on 37,635.1 um2)
Global placement                               0.6522 of free rows needed, density 0.70
Placed, after repair                           setup +57.5 ps, cells 9,113 um2
Clock tree and repair                          setup +25.8 ps, hold -33.4 ps (before hold repair)
Spares                                         86 clusters, 1,376 cells, 140.4 um2, reach 19.95 um
Global route                                   615,432 um, overflow 0, tightest gcell 102%
Detailed route, extracted                      setup +42.6 ps, hold -28.4 ps (before hold repair)
Hold repair, routed again                      680 buffers, router violations 0
Final, extracted (SS, FF)                      setup +42.6 ps, hold +7.4 ps at FF
============================================== ======================================

Hold was repaired once, after detailed routing, on sign-off's extraction, as on release 1.1. ``make
compact-hold-buffers`` counts the buffers by the path they pad:

======================================= ============= =============
Class                                   Release 1.4   Release 2.0
======================================= ============= =============
Scan links                              5             9
Input ports                             464           506
Register to register                    4             9
Between domains, in shift               0             4
SRAM inputs                             211           152
All                                     684           680
======================================= ============= =============

The total is release 1.4's, but fewer SRAM inputs and more input ports needed padding (284 of the 506 input port
buffers are on ``est_data``). We did not look further into the shift between the two classes.

Sign-off
--------

``signoff run signoff/labasa_pnc_compact.toml`` (6 threads, 29 minutes) passed every group in ``func`` and
``shift`` at SS, TT and FF, and failed only ``record``, since ``runs/signoff.csv`` had no row for the
configuration yet. Its first run was stopped after LVS failed: ``make compact-gds`` had kept the GDS of an
earlier layout, since the rule marked the database old, and LVS found 804,457 wires and 134,421 cells of the new
DEF missing from it. The rule was fixed and the GDS streamed again.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 267 s
   PASS  slack        45 of 45 items passed, 382 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1624 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 51613 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for labasa_pnc_compact: run once with --record, and commit it

Clean rebuild
-------------

From a clean clone of commit ea6dd51 with ``build/`` empty and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--record`` on this 15-core machine (layouts on 8 threads, each sign-off on 4) rebuilt releases 1.1
to 1.4 one after another and release 2.0 beside them, ran their own checks, views and model checks and the
comparison of release 2.0's models with release 1.4's, and gave SIGNOFF PASS for all five configurations, release
2.0's recording its figures in ``runs/signoff.csv``. It took 1 hour 35 minutes. No more than three sign-offs ran
at once, and the machine's used memory, sampled every 10 seconds, peaked at 41.6 GB of 47 GB (with three
sign-offs). No process was killed. For its last half hour the release run below ran beside it, and the peak then
rose to 45.1 GB.

The final DEFs and netlists of releases 1.1 to 1.4 equal byte for byte those of the clean rebuild of ba0e263,
whose flow files are those of 455f3cf, and so do the three synthesized netlists. Release 2.0's DEF and netlist
equal those of the trial layout that the sign-off above judged, and its GDS differs only in the date stamps of its
structures (1,032 bytes of 98 MB). Sign-off drew the same 85 DRC windows, so the window table stands.

Two clean runs before it were stopped. In the first, of ede19ff, the derivative's checks compared its models with
release 1.4's before release 1.4's views existed, and the comparison failed, so it became a step of its own after
both releases (33a31e3). The second, of 33a31e3, was stopped when three sign-offs took 39 GB with a fourth about
to start, since four at once had been seen to exhaust the memory in release 1.4's runs. Release 1.3's sign-off
now waits for release 2.0's, as release 1.4's waits for release 1.1's (ea6dd51).

On that build, ``signoff run signoff/labasa_pnc_compact.toml --release`` (4 threads, 39 minutes, beside the last
two sign-offs of the clean run) gave SIGNOFF PASS with every check run and every recorded figure within 2%:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2191 s
   PASS  mutants      2 of 2 items passed, 2321 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.4's figures are those of its sign-off in the clean rebuild of ba0e263, release 2.0's those of the
sign-off above and of ``make compact-checks``.

============================================ ================== ==================
Figure                                       Release 1.4        Release 2.0
============================================ ================== ==================
Die                                          272.592 x 181.710  243.000 x 162.000
Die area                                     49,533 um2         39,366 um2
Utilization at the floorplan                 52.01%             65.80%
Utilization, final (sign-off)                53.62%             67.71%
Placed cells (sign-off)                      59,014             58,614
Standard-cell area (sign-off)                9,248.2 um2        9,240.5 um2
Spare and tie cells                          1,358              1,376
Hold buffers                                 684                680
Wire length                                  502,944 um         493,586 um
Power (TT, workload)                         136.32 mW          136.12 mW
IR drop, VDD                                 1.57%              1.48%
IR drop, VSS                                 1.66%              1.60%
Bumps, VDD and VSS                           24 and 20          20 and 15
clk insertion, mean and latest (SS)          258.2, 294.3 ps    236.3, 269.5 ps
lite_clk insertion, latest (SS)              298.6 ps           281.6 ps
Skew, clk and lite_clk (SS)                  42.3 ps            54.0 ps
Setup slack, worst (SS)                      +45.3 ps           +45.2 ps
Hold slack, worst (SS, FF)                   +4.3, +7.0 ps      +15.8, +4.9 ps
============================================ ================== ==================

The cell counts are release 1.3's for release 1.4, with its spares. The worst setup path of both layouts runs from
a partial sum to the result register of one of the derotator's multipliers, with nearly the same slack. The worst
hold at FF is an FFT bank address (``u_fft.u_bank_a1.u_macro/addr_in[7]``), on a typical-only SRAM view, so that
figure is an estimate.

Checks
------

``make compact-checks`` passed on the final layout: scan shift through all 16 chains (SCAN PASS), the four-state
reset check on the patched RTL (RESET X PASS), the SLVT share (4.86% of function cells), the floorplan check on
the placed and the final layout, the clock check in both modes, no shape above M7, the pin table
(``doc/pins_compact.rst``), the power sources against the grid, the views and the timing models at SS, TT and FF
against flat timing. The chain check reads:

.. code-block:: text

   pass  scan chains: 16 chains of 639 to 640 flops, 0 scan flops outside them, 86 unused spare flops
         (clock tied off, outputs open), chain 5 (639 flops) holds 213 lite_clk flops and has room for one more
   pass  keep-outs: 14 macros with a 2.0 um halo, 0 cells or rows inside one, 8 of 8 pin channels under soft
         blockages (8 expected)

The floorplan check's new parts were seen to fail on bad input (``make compact-floorplan-bad``): with the
derivative's settings, release 1.1's layout fails utilization, outline, keep-outs (7 of 7 channels, 8 expected)
and the scan chains (no room on the ``lite_clk`` chain), and a copy of the derivative's DEF without the store
channel's blockage fails keep-outs (7 of 8 under blockages). The chain tracer of ``make scan-chains`` first
stopped at a clock inverter (``CKINVDCx20``) that repair had put on a chain's output, and now takes it as an
inverter.

``make compact-compare-models`` compares the timing models with release 1.4's arc by arc. Every one of the 2,354
tables moved, by up to 792 ps at the largest load (the output transition of ``s_axil_bvalid``, whose port buffer
is stronger). The integration notes (Release 2.0) give the port figures from flat timing of both releases.

DRC of every window
-------------------

Sign-off's DRC draws 85 of the derivative's 425 windows (25 x 17, each 9.720 x 9.529 um), so for a new layout
most windows are never drawn. The project's ``tool:`` item on this sampling was tried again with sign-off 1.6d:
its help still states a fifth of the windows, and its run says so. ``make compact-drc-windows`` lists the other
340 windows from sign-off's drc folder, and ``make compact-window-drc`` runs the kit's deck on each one alone,
with a 0.5 um halo around the clip. There is no earlier layout of this die to compare with, so the bar comes from
sign-off's own 85 windows, which passed, clipped and run the same way. Their marks fall in 15 rules that
sign-off's own markers show on its draw, with nearly the same counts (GATE.S.1 33 and 33, M4.S.3 26 and 26), plus
ACTIVE.LUP.1, which only a clip without a tap shows (as in design review I12) and which sign-off's ``wells``
check covers over the whole die. A mark of any other class fails, unless the kit cell that it lies in shows it
when drawn alone. All 340 windows passed, in 30 minutes on 6 threads, beside sign-off's own run.
``runs/release-2.0-drc.txt`` (``make compact-drc-table``) gives every window and the draw that checked it::

   windows on the die: 425 (25 x 17, 9.720 x 9.529 um each)
   checked by sign-off's draw: 85, whose drc check passed (build/signoff/labasa_pnc_compact/report.json)
   checked by the kit's deck on the window alone: 340, 0 failing
   unchecked: 0
   windows under a macro, which the GDS holds as its abstract only: 77 wholly, 173 in part

No window is left unchecked, but the insides of the SRAM macros, which the GDS holds as abstracts, are checked by
neither, and the kit's deck misses an M2 gap beside an edge shorter than 36 nm (design review I13). The whole-die
deck was not run. ``make compact-window-drc-bad`` fails on an M2 bar 10 nm from a wire in window (12,8) (M2.S.1,
a class beyond sign-off's windows), while the same window of the derivative passes, and on a deck that stops; the
lister refuses a grid of 11 um windows.

Releases 1.1 to 1.4 unchanged
-----------------------------

The scripts that releases 1.1 to 1.4 share with the derivative read the new settings only when a derivative names
them. Release 1.1's stages, run into a scratch folder with the changed scripts, gave a floorplan, placement,
clock tree, routed and final DEF and a netlist equal byte for byte to those of the clean rebuild of ba0e263, as
did release 1.3's spare stage, rerun on release 1.2's database after it was split into a shared part and its own
steps.

Older commits
-------------

Sign-off's lock check wants every locked file in the checkout. On a checkout of ba0e263, ``signoff run
signoff/labasa_pnc_metal.toml --only lock`` failed without the new limits file and passed once it was copied in
from this commit:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 7 locked files are missing or changed: signoff/labasa_pnc_compact.limits.toml
   PASS  lock         2 of 2 items passed, 0 s

With the file copied in, ``make gds`` in that checkout rebuilt release 1.1's layout, whose final DEF equals that
of the clean rebuild of ba0e263 byte for byte, and ``signoff run signoff/labasa_pnc.toml --only
lock,placement,grid,routing`` passed all four groups. The whole sign-off of that checkout was not run again.
