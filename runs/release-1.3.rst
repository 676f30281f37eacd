Release 1.3
===========

Release 1.3 adds spare cells to the base layers of the routed release 1.2 block and changes nothing that the block
does. Release 1.2 stays as it is, so ``make`` rebuilds its routed database, and the spares are a scripted stage on
that database (``make spares-layout``) with a sign-off configuration of its own, ``signoff/labasa_pnc_spares.toml``.
The plan (Floorplan, Spare cells) derives the spare set. This record gives the trial runs that shaped the stage,
the stage's figures, the checks and the sign-off.

Trial runs of the stage
-----------------------

The stage places each cluster's cells on the free sites nearest the cluster's centre, with every start cell where
it was, and routes the tie nets in a scratch session from the placed DEF in which every other net is held as
special wiring. Four trials found what that takes:

- The first placement allowed sites in the pin channels' soft blockages only as a last resort, so clusters meant
  for the logic inside the channel between the store macros landed up to 87 um away (reach 90.7 um). The soft
  blockages only kept the global placer out and logic sits there, so spares may too: reach 20.0 um.
- With spares on any free site the router stopped with DRT-0073: 12 spare pins under held wiring had no access
  point. Sites under a start net's M1 shape or under more than one M2 shape were then refused. The next trial
  routed but left 53 shorts and end-of-line faults on M2 beside 9 spare flops, whose cell has M2 shapes of its
  own, so the flop now takes no M2 wire over it or within 0.1 um. The tie nets then routed with no violation.
- The spare flops' clock pins were left unconnected in the first netlists, because the tie loop took only signal
  pins and CLK is a clock pin. The chain tracer found it at once (97 flops neither chained nor unused spares, as
  the clock was on no tie), and the CLK pins were tied low.
- The refilled gaps had no supplies: a DEF carries no connection rules. Sign-off's grid check failed with 1,364
  unconnected fill pins, and the stage now sets the rules before ``global_connect``.

Rounds
------

The first version timed the pins of the start cells within 1 um of a spare and moved a cluster that cost one of
them more than 1 ps; five rounds settled it. A review then showed tie wiring over 273 start cells outside that
set, so the stage now times every start pin (244,652) at every scene on release 1.2's parasitics and on the new
extraction, in one session on the same netlist, and charges a pin that loses more than 1 ps to the nearest
cluster. A charged cluster moves 4 um (east, west, north, then south, and 8 um from the fifth move on). Round by
round:

===== ========================= =========================== ===================
Round Pins losing over 1 ps     Clusters charged            Largest loss
===== ========================= =========================== ===================
1     801                       34                          2.94 ps
2     771                       22                          3.10 ps
3     206                       13                          1.74 ps
4     16                        3                           1.44 ps
5     10                        3                           1.59 ps
6     5                         1                           1.97 ps
7     0                         0                           1.00 ps
===== ========================= =========================== ===================

43 clusters moved at least once (21 once, 14 twice, 5 three times, 3 four times). The losses come from coupling:
a tie wire beside a start net adds up to 0.2 fF to it, and on a slow full adder's sum net that turned a 122 ps
path into a 119 ps one. The first trial of the stage ran with at most six rounds and stopped; the limit is now 12.
A round takes about three minutes on 8 threads.

The stage's figures
-------------------

From ``build/spares/pnr/spares.rpt`` and ``wires.rpt`` (``make spares-layout spares-wires``):

.. code-block:: text

   clusters 97
   control_clusters 7
   spare_cells 1358
   spare_area_um2 145.669
   fill_removed 5391
   reach_max_um 23.14
   reach_p99_um 16.47
   reach_median_um 7.97
   fill_added 668

   Worst slack, ps, release 1.2 then 1.3
   Scene           Setup                Hold
   slow            40.98     40.98      7.43      7.43
   fast           242.80    242.74      7.37      7.39
   shift_slow    3579.87   3580.04     16.96     17.09
   shift_fast    3743.81   3743.88      7.37      7.39

   Worst path through the cells beside a spare, ps, release 1.2 then 1.3
   slow        max      156.65    156.71
   slow        min       17.41     17.38
   fast        min        7.77      7.86
   shift_fast  max     3770.04   3770.04

   Start pins timed 244652, largest loss 1.00 ps at _080656_/A2
   pins losing more than 1.0 ps: 0, charged to 0 clusters

   start cells gone     5048, 0 of them not fill
   start cells changed  0 (master, place or orientation; fill aside)
   new cells            1683, 1358 spare and tie cells, 325 fill, 0 other
   start nets rerouted  0
   new nets             194
   Layer      Start um     Final um  New nets um  Rerouted um
   M2          71320.2      71839.5        519.2          0.0
   M3         109022.4     109408.9        386.5          0.0
   M4          98464.3      98497.0         32.7          0.0
   M5          93725.2      93725.2          0.0          0.0
   All        501800.7     502739.1        938.4          0.0

The stage's slack is its own timer's on sign-off's extraction, so it reads 41.0 ps of setup at SS against
sign-off's 45.3 ps; what counts here is the change, under 0.1 ps at every scene. "Beside a spare" means within
1 um of one. Leakage at SS, from the stage's power reports with default activity: the 1,358 spare and tie cells
leak 13.3 uW, 1.9% of the standard cells' 0.70 mW and 0.5% of the block's 2.5 mW with the macros. IR drop is
sign-off's below.

Sign-off
--------

A whole sign-off of the trial layout, before the goals were settled, gave SIGNOFF FAIL on two checks: ``goals``,
since sign-off counts the 194 new tie nets as rerouted nets (``nets_rerouted: 194 (at most 0)``), and ``record``,
which has no row until a run with ``--record``. Every other check passed, among them equivalence with release
1.2's patched synthesis and with the patched RTL, ``frozen`` (8 of 8), placement, grid, routing, DRC on its
sampled windows, LVS, IR, power and timing in ``func`` and ``shift`` at SS, TT and FF. Its figures:

.. code-block:: text

   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52973 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9248.2 wire_length_um=5.0274e+05 power_mw=136.31 period_ns=0.909
            setup_slack_ns=0.045287 hold_slack_ns=0.004327 timed_endpoints=54767 exceptions=11
   cells_added 1358, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 194
   drop/VDD 1.5749 %, drop/VSS 1.6561 %; hold/func/FF 0.007037 ns

The goal now allows the 194 tie nets, with the reason in the configuration, and ``make spares-wires`` holds every
start net's wiring to release 1.2's. Sign-off leaves fill out of ``frozen`` and of the cell counts: a first
``[frozen]`` table that also listed the removed fill cells failed with "5397 frozen.except names that match no
change".

Own checks and the timing models
--------------------------------

``make spares-checks`` on the trial layout passed scan shift through the 16 chains (the chain tracer reports 97
unused spare flops, clock tied off and outputs open), reset-x on the patched RTL, the SLVT share (3.83% of
function cells; 3.74% with the 1,358 spares counted, which are all LVT), the floorplan and chain checks on the
final DEF, the clock tree (clk insertion mean 258.2 ps and latest 294.3 ps, ``lite_clk`` latest 298.6 ps, skew
42.3 ps, all as release 1.2), no shape above M7, the pin table and the power sources. Its views, their check and
the model checks, though, ran on views of an earlier trial layout: the check target takes the layout as built
(make's ``-o``), so make never saw the views as older than the stage's new layout. Both check targets now remove
views older than the layout first (commit 087900b). The view figures below come from the clean rebuild, whose
views are the only ones it has.

On the clean rebuild, ``make compare-models`` first failed: from the same layout, the model writer gave one
``scan_out`` clock arc of release 1.3's SS model five slew points where release 1.2's had six:

.. code-block:: text

   scan_out 16 clk rising_edge - early cell_fall +0.07 scan_out[5] (0,3) at 0/11.52  FAIL, index_1 of 6 points before, 5 after
   FAIL timing model build/spares/views/labasa_pnc_slow.lib against build/eco/views/labasa_pnc_slow.lib: ...
        1 shape mismatches, 16 tables with moved index points

The comparison now reads a table whose index points moved, or whose writer chose other points, at the other
model's points, as a timer interpolates, and lists it (commit 169e12f). On the clean rebuild's views:

.. code-block:: text

   scan_out[14] clk rising_edge - early cell_fall: index_1 of 6 points (0,20,40,80,160,318.585) before,
        5 (0,40,80,160,318.585) after
   PASS ... slow.lib ...: 2354 tables and 98599 values compared, largest difference +0.77 ps on s_axis_tdata[28]
        fe_clk setup_rising rise_constraint, 0 tables over 1 ps, 0 over 3 ps, 0 arcs missing, 0 new
   PASS ... typical.lib ...: largest difference +0.55 ps on the same arc
   PASS ... fast.lib ...: largest difference +0.43 ps on the same arc

No value moved by more than 1 ps, so no difference needs an explanation under the 1 ps listing rule. Which tie
wire moves the largest one, on the setup constraint of ``s_axis_tdata[28]``, was not traced. The 16 tables whose
load index moved are the output arcs of ``m_axis_tvalid``, whose net gained 0.04 fF from a tie wire, so the first
point of its load index moved from 0.9206 to 0.9638 fF. A copy with one of them moved 5 ps still fails. The
models matched flat timing at SS, TT and FF (1,742 figures each within 3 ps), and the views' check passed.

DRC windows
-----------

``checks/drc_windows.py`` compared release 1.3's final DEF with release 1.2's: the 194 tie nets and the 1,358 new
cells lie in 139 of the die's 532 windows (28 by 19, 9.735 x 9.564 um). Sign-off's own draw of 107 windows holds
55 of them. To choose further draws, the window files of seeds 1 to 34 were written by starting the DRC check
alone with each seed and stopping it once its windows were cut, read, and deleted; each draw was then judged by
how many windows with new cells or wires it adds to those already checked. The draws run, each with its own
output folder (``signoff run signoff/labasa_pnc_spares.toml --only drc --seed N -j 4 --out
build/signoff/spares_drc_seedN``), all passed with no violation (rule classes that stock blocks break aside, as in
every run), in 14 to 16 minutes each on 4 threads beside other runs:

=================================== ================ ================ ================
Draw                                Windows with new New to the       Checked so far
                                    cells or wires   draws above
=================================== ================ ================ ================
Release 1.3's sign-off (default)    55               55               55
``--seed 2``                        63               33               88
``--seed 22``                       59               21               109
``--seed 27``                       63               8                117
``--seed 31``                       59               5                122
``--seed 26``                       51               3                125
``--seed 4``                        57               3                128
``--seed 12``                       63               2                130
=================================== ================ ================ ================

9 windows with new cells or wires stay unchecked: (0,0), (4,12), (4,18), (10,5), (17,2), (21,12), (21,13), (24,11)
and (27,6), as (column, row) from the die's lower left. Eight of them are in the draws of seeds 6, 7, 8, 9, 11,
13, 14, 15, 18, 19, 20, 21, 24, 25, 29, 30 or 32, which were not run for lack of time (seed 12 ran on 6 threads in
10 minutes 40 seconds). (10,5), at x 97.4 to 107.1 um and y 47.8 to 57.4 um on the north edge of the register
block, was in none of the 35 draws whose windows were read. ``build/spares/drc_windows.txt`` is written by

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --start-def build/eco/pnr/labasa_pnc.def --def build/spares/pnr/labasa_pnc.def \
       --drc build/signoff/labasa_pnc_spares/drc --drc build/signoff/spares_drc_seed2/drc ... --out build/spares/drc_windows.txt

The draws ran on the trial layout, whose final DEF and netlist are byte for byte those of the clean rebuilds
below.

Clean rebuilds and sign-off
---------------------------

A clean clone of commit e4c5512, with ``build/`` empty, an empty ``HOME`` and the locked files beside it, ran
``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record``. Release 1.1 and release 1.2 gave SIGNOFF PASS as
before. The spare stage then took the same seven rounds and wrote a final DEF and netlist equal, byte for byte, to
the trial's, and ``make spares-wires`` passed. ``make spares-checks`` stopped at ``compare-models`` on the scan
arc above, 79 minutes into the run. After the fix (commit 169e12f), the same clone ran ``make signoff-release-1.3
SIGNOFF_FLAGS=--record`` (6 threads, 31 minutes 30 seconds, beside the second clean rebuild below): every own
check and the model comparison passed, and release 1.3's whole sign-off gave

.. code-block:: text

   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52973 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9248.2 wire_length_um=5.0274e+05 power_mw=136.31 period_ns=0.909
            setup_slack_ns=0.045287 hold_slack_ns=0.004327 timed_endpoints=54767 exceptions=11
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS labasa_pnc_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/labasa_pnc_spares.toml --release`` on that build then gave SIGNOFF PASS with release = true,
30 checks passed and every figure within 2% of the recorded ones, in 23 minutes 38 seconds on 8 threads beside
the second clean rebuild:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

A second clean clone, of commit 169e12f, ran the whole ``make signoff THREADS=8 PNR_THREADS=8
SIGNOFF_FLAGS=--record`` without a stop: SIGNOFF PASS for release 1.1, release 1.2 and release 1.3 in turn, every
own check passing on each, release 1.3's model comparison passing as above, and release 1.3's final DEF and
netlist again equal to the trial's. It took 1 hour 43 minutes 44 seconds on 8 threads, with the first clone's
release 1.3 sign-off, its release run, CI and a DRC draw beside it for most of that time. Its sign-off figures
equal the first clone's and are those committed in ``runs/signoff.csv``; release 1.1's and 1.2's rows did not
change. The three sign-offs ran one after another, since the whole run stayed under two hours.

CI (``.ci/run``) on a clean clone of commit 6c8f7a4 with an empty ``HOME``, which now also runs the lock and
design checks of release 1.3's configuration, passed in 10 minutes 35 seconds on 8 threads beside the second
clean rebuild.
