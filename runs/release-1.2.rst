Release 1.2
===========

Release 1.2 makes DROPS clearable by a write and reads a new ID (interface specification, Clearing DROPS). Release
1.1 stays frozen: its RTL and layout scripts are unchanged, so ``make`` rebuilds its routed database, and the
change is an ECO on that database. ``eco/rtl.patch`` changes ``pnc_axil_regs`` on a copy of the RTL, the bench
patches change copies of the top and control unit benches, and ``flow/eco_function.tcl`` carries the change into
the routed layout. Release 1.2 has its own sign-off configuration, ``signoff/labasa_pnc_eco.toml``, with the same
locked limits, a ``[frozen]`` table and goals of its own.

The ECO
-------

Synthesis of the patched RTL gave 52,987 cells and 10,250 registers (release 1.1: 52,899 and 10,248). Its
changed registers are the two new ones (``drops_clear_toggle`` on ``lite_clk``, ``drops_clear_seen`` on
``clk``), the 32 counter bits, ``bresp[1]`` and ``rdata[1:0]``. ``flow/eco_cones.py`` traced their fan-in cones in
the patched netlist back to registers and ports (241 gates) and found 62 of them already in the routed netlist,
with the same function on the same sources, buffers and cloned gates looked through. The other 179 gates and the 2
registers were copied in. The old D inputs' cones then drove nothing, and 149 cells were swept, hold buffers
among them.

The new cells were placed at the mean of the pins that they join and legalized with every start cell locked.
Each new register went onto a 639-flop chain after a register of its own clock and leaf. All 211 ``lite_clk``
registers sit on chain 5, which has 640, so one ``clk`` register of chain 5 first moved to chain 4 beside a
register of its own leaf, 0.8 um away:

.. code-block:: text

   ECO: 179 cone cells and 2 registers added, 35 registers take a new D
   ECO: 149 dead cells removed
   ECO: u_front.u_trajectory.step_real\[17\]$_DFFE_PP_ moves from chain 5 to chain 4 after u_front.u_trajectory.step_real\[14\]$_DFFE_PP_ on its leaf, 0.8 um apart
   ECO: u_regs.drops_clear_toggle$_SDFFE_PP0P_ after u_regs.tw_addr\[7\]$_SDFFE_PP0P_ on chain 5 (640 flops), 0.9 um from its first place
   ECO: u_regs.drops_clear_seen$_SDFF_PP0_ after u_fft.u_ctrl.leg_address\[0\]$_DFF_P_ on chain 8 (640 flops), 70.1 um from its first place
   ECO: chains of 639 640 flops

The nearest free 639-flop chain with a ``clk`` register for ``drops_clear_seen`` was 70 um from its logic, since
chain 4 had just taken the moved register. Its paths keep over 300 ps of setup slack, so this was left as it is.

The stage then rerouted the 345 nets whose pins changed (the router moved 501 nets in all, by sign-off's count),
extracted the layout as sign-off does and timed it. Setup and the 7.2 ps hold margin were met at every scene, so
the repair rounds had nothing to do and added no hold buffer. The stage took 1 minute 24 seconds on 8 threads.
Its own timing, in ps:

=========== ============== ============== ============== ==============
Scene       Setup, 1.1     Setup, 1.2     Hold, 1.1      Hold, 1.2
=========== ============== ============== ============== ==============
func SS     +41.0          +41.0          +7.7           +7.4
func FF     +244.7         +242.8         +7.4           +7.4
shift SS    +3,582.6       +3,579.9       +16.9          +17.0
shift FF    +3,745.8       +3,743.8       +7.4           +7.4
=========== ============== ============== ============== ==============

``make eco-paths`` times the paths that the ECO touched, on the written layout with its extraction:

.. code-block:: text

   Scene       Paths                              Slack ps  Worst endpoint
   slow        setup into changed registers          344.2  u_regs.estimate_drop_count[4]$_SDFFE_PP0P_/D
   slow        hold into changed registers            79.0  u_regs.symbol_drop_count[7]$_SDFFE_PP0P_/D
   slow        hold from new registers                41.5  u_regs.estimate_drop_count[12]$_SDFFE_PP0P_/SI
   fast        setup into changed registers          603.4  u_regs.estimate_drop_count[4]$_SDFFE_PP0P_/D
   fast        hold into changed registers            36.7  u_regs.symbol_drop_count[7]$_SDFFE_PP0P_/D
   fast        hold from new registers                15.3  u_regs.estimate_drop_count[12]$_SDFFE_PP0P_/SI
   shift_fast  hold into changed registers            20.4  u_regs.rdata[0]$_SDFFE_PP0P_/D

Paths through the new gates have the same worst figures as those into the changed registers.

Before and after
----------------

Sign-off figures of release 1.1's record run and of release 1.2's whole sign-off on the same build (figures of the
clean run below agree):

============================================ ================ ================
Figure                                       Release 1.1      Release 1.2
============================================ ================ ================
Cells added, removed, resized, moved         -                181, 149, 0, 0
Nets rerouted (sign-off's ``frozen``)        -                501
Hold buffers added                           -                0
Cells at synthesis (sign-off)                52,885           52,973
Standard-cell area                           9,098.9 um2      9,102.6 um2
Wire length                                  500,360 um       501,800 um
Setup slack, worst (SS)                      +45.3 ps         +45.3 ps
Hold slack, worst (SS)                       +4.6 ps          +4.3 ps
Hold slack, worst (FF)                       +7.0 ps          +7.0 ps
Timed endpoints                              54,757           54,767
Power at TT, workload                        136.31 mW        136.31 mW
IR drop, VDD and VSS                         1.57%, 1.66%     1.57%, 1.66%
Scan chains                                  16 of 639 or 640 16 of 639 or 640
============================================ ================ ================

The worst setup path, in the derotator, is untouched. The worst hold path at SS is release 1.1's, the lite reset
synchronizer's first stage, 0.3 ps lower because the ``lite_clk`` leaf in the register block was rerouted for its
new sink.

The project's own checks on release 1.2 (``make eco-checks``) all passed: scan shift through the 16 chains of the
ECO's netlist, reset-x on the patched RTL, the SLVT share (3.83%), the floorplan and chain checks on the final DEF,
the clock tree (clk insertion mean 258.2 ps and latest 294.3 ps, ``lite_clk`` latest 298.6 ps, skew 42.3 ps),
no shape above M7, the pin table and the power sources against the layout, the views and their check, and the
SS, TT and FF timing models against flat timing (1,742 figures each, all within 3 ps).

Benches
-------

The patched top bench keeps its twelve runs (8.5 s together in Verilator, 7.3 s for release 1.1's) and passes in
both simulators, as does the patched control unit bench. Sign-off's function group on release 1.2 passed with
coverage of 99.76% of lines and 99.43% of branches and 27 of 30 mutants caught (20 of 20 in control logic). The
three survivors are release 1.1's, answered by M1 to M3 of the design review. Draws 2 to 4 hit the changed
logic three times: ``drops_clear_toggle`` stuck (caught by ``+test=registers``), bit 9 of the symbol counter's
increment stuck at 0 (it survived until the saturation run drove both fields to 0xFFFF) and, outside the change,
the twiddle write's condition seen only on ``s_axil_bresp`` while ``s_axil_bvalid`` is low, which the
specification leaves free. The benches failed on release 1.1's RTL and on six hand-broken copies of the patched
RTL (a drop in the clear's cycle lost, the clear a cycle late, a partial write that clears, a field at 0xFFFF that
does not clear, the increment's bit 9 stuck, a clear answered SLVERR).

``make ci`` now applies the patches first and runs release 1.2's function group, its four-state top bench and its
control unit bench beside release 1.1's checks. Through ``.ci/run`` on a clean clone of commit 255bc1c with an
empty ``HOME`` it passed in 10 minutes 56 seconds on 8 threads, with the clean ``make signoff`` below and a DRC draw
running beside it (release 1.1's CI took 6 minutes 46 seconds alone).

DRC windows
-----------

Sign-off's DRC runs the deck on 107 of the die's 532 windows (28 by 19, 9.735 x 9.564 um), and a draw follows the
top, so release 1.2's run checks nearly the windows that release 1.1's did. ``checks/drc_windows.py`` compared the
routing of the two final DEFs: 501 nets changed, and they and the 181 new cells lie in 64 windows. The release run's
draw holds 13 of them. Further draws of the DRC check alone, each with its own output folder
(``signoff run signoff/labasa_pnc_eco.toml --only drc --seed N``), were chosen to cover the rest: the window
files of seeds 2 to 55 were written and read without running the deck, and the seeds that covered most of the
remaining windows were run. Each run passed with no violation (rule classes that stock blocks break aside, as in
every run):

=================================== ================ ================ ================
Draw                                Windows with     New to the       Checked so far
                                    changed wires    draws above
=================================== ================ ================ ================
Release 1.2's sign-off (default)    13               13               13
``--seed 10``                       20               15               28
``--seed 14``                       19               7                35
``--seed 48``                       16               4                39
``--seed 7``                        16               3                42
``--seed 22``                       21               3                45
``--seed 4``                        18               2                47
``--seed 13``                       18               2                49
``--seed 15``                       13               2                51
=================================== ================ ================ ================

Each further draw took 12 to 15 minutes on 4 or 5 threads. 13 windows with changed wires stay unchecked:
(5,1), (5,2), (6,0), (6,5), (7,1), (7,2), (7,4), (7,6), (8,3), (8,4), (11,2), (11,4) and (12,3), as (column, row)
from the die's lower left. Six of them, (5,1), (6,0), (7,2), (7,4), (8,3) and (8,4), were in none of the 54 draws
whose window files were read, so more seeds are unlikely to reach them. The other seven are in the draws of seeds
3, 20, 28, 32, 42 and 52, which were not run. The window files of the first 60 probes filled the disk during the
first clean rebuild below, and were deleted. ``build/eco/drc_windows.txt`` is written by

.. code-block:: text

   $PYTHON_EXE checks/drc_windows.py --start-def build/pnr/labasa_pnc.def --def build/eco/pnr/labasa_pnc.def \
       --drc build/signoff/labasa_pnc_eco/drc --drc build/signoff/eco_drc_seed10/drc ... --out build/eco/drc_windows.txt

Clean rebuild and sign-off
--------------------------

A clean clone of commit 255bc1c, with ``build/`` empty, an empty ``HOME`` and the locked files beside it, ran:

.. code-block:: text

   make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt release 1.1, whose final DEF and netlist equal those of commit c23f5b1, ran its own checks, views and
model checks, and its whole sign-off gave SIGNOFF PASS with release 1.1's recorded figures. It then built release
1.2 by the ECO, with the same DEF and netlist as the runs above, found the committed ``[frozen]`` table equal to
the one that the ECO's report gives, passed every own check on it (the ones listed above), and release 1.2's
whole sign-off gave:

.. code-block:: text

   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52973 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9102.6 wire_length_um=5.018e+05 power_mw=136.31 period_ns=0.909
            setup_slack_ns=0.04529 hold_slack_ns=0.004328 timed_endpoints=54767 exceptions=11
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS labasa_pnc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   EXIT 0

The whole ``make signoff`` took 55 minutes 11 seconds on 8 threads, with CI (8 threads) and a DRC draw (4
threads) beside it for part of the time. Its first attempt stopped in release 1.1's sign-off on a full disk
(``OSError(28, 'No space left on device')`` in the mutant, gate simulation, routing, IR and DRC checks), filled by
the DRC window probes above. They were deleted and the run was repeated from an empty ``build/``.
``runs/signoff.csv`` holds the figures of both configurations.

``signoff run signoff/labasa_pnc_eco.toml --release`` on that build then gave SIGNOFF PASS with release = true,
30 checks passed and every figure within 2% of the recorded ones (record 17 of 17), in 21 minutes 58 seconds on 8
threads:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What did not run: the DRC deck on 13 of the 64 windows with changed wires (above), flat timing against the
modem's own netlist, and any timing at TT other than the TT timing model's comparison and the power run. SRAM
timing and power rest on the typical-only views, so the figures of paths at SRAM pins and the IR drop are
estimates, as for release 1.1.
