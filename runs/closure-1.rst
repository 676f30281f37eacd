Closure run
===========

The closure run rebuilt the block from a clean clone of commit 01c9ca9, with ``build/`` empty and the locked
limits in place, with the die-area goal among them:

.. code-block:: text

   make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record

It synthesized the frozen RTL, ran the seven-layer set-up and the layout flow to the GDS (4 minutes), the
project's own checks, the power-source and pin-table checks, the views and their checks, and the whole sign-off in
``func`` and ``shift`` at SS, TT and FF (about 32 minutes in all on 8 threads). It carries the fixes of the VSS drop
(VSS M6 edge straps), the chain order (each clock's flops together, every chain starting and ending on ``clk``
flops) and the divider register out of the chains. ``make views`` was not yet a step of ``make signoff`` and ran
after it on the same build, which the make file now does in order.

.. code-block:: text

   PASS  lock         2 of 2 items passed        PASS  electrical  13 of 13 items passed
   PASS  size         2 of 2 items passed        PASS  slack       45 of 45 items passed
   PASS  structure    6 of 6 items passed        PASS  corners     11 of 11 items passed
   PASS  design      14 of 14 items passed       PASS  macros      11 of 11 items passed
   PASS  crossings    9 of 9 items passed        PASS  constrained 19 of 19 items passed
   PASS  bench       16 of 16 items passed       PASS  clocks      16 of 16 items passed
   PASS  equiv        6 of 6 items passed        PASS  exceptions   3 of 3 items passed
   PASS  coverage     3 of 3 items passed        PASS  sdc         21 of 21 items passed
   PASS  rtl          6 of 6 items passed        PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed        PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed        PASS  gatesim     24 of 24 items passed
   PASS  lvs          7 of 7 items passed        PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed        PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed        PASS  drc          3 of 3 items passed
   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52885 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9547.4 wire_length_um=5.0736e+05 power_mw=136.84
            period_ns=0.909 setup_slack_ns=0.061254 hold_slack_ns=0.011601
   SIGNOFF PASS labasa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the 15 figures to ``runs/signoff.csv`` rather than comparing them, as a recorded run does.
Notes that matter: the SRAM paths and power rest on typical-only views, so those figures are estimates; the DRC
deck ran on 107 of the die's 532 windows; 58,407 markers lie in the 13 rules that stock blocks also break and are
not judged; mutants 27 of 30 caught (20 of 20 in the control logic), the same three survivors as before; line and
branch coverage 99.8% and 99.4%.

Worst paths
-----------

From sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), slack after the 27 ps setup and 8 ps
hold uncertainty:

===== ====== ======= ========== ============================================================================
Mode  Corner Check   Slack      Start point to end point
===== ====== ======= ========== ============================================================================
func  SS     setup   +61.3 ps   ``u_front.u_interp.high_base_imag[3]`` to ``u_front.u_interp.rotate_phasor_high[63]``
func  SS     hold    +28.8 ps   ``u_front.u_interp.rotate_phasor_low[1]`` to ``u_front.u_interp.rotate_phasor_low[5]``
func  FF     setup   +246.8 ps  ``m_axis_tready`` to ``u_fft.u_bin_out.outstanding[1]``
func  FF     hold    +11.6 ps   ``u_fft.u_butterfly.g_core[0].g_leg[2].twiddle_re_2[13]`` to ``...ri_carry[7]``
shift SS     setup   +3653.9 ps ``fe_rst_n`` to ``s_axis_tready``
shift SS     hold    +28.8 ps   as func at SS
shift FF     setup   +3801.4 ps ``fe_rst_n`` to ``s_axis_tready``
shift FF     hold    +11.6 ps   as func at FF
===== ====== ======= ========== ============================================================================

The worst setup path is now inside the interpolator, where the third sign-off's was a ``scan_in`` path into the
sample FIFO, which the new chain order removed. Hold is set by short register-to-register paths in the
butterfly's twiddle multiply at FF.

Clock tree, drop and cells
--------------------------

``make check-clock-tree`` at SS in ``func``: ``clk`` reaches 9,351 flops at a mean of 225.2 ps and a latest of
262.3 ps, and the 14 macro clock pins at a mean of 200.9 ps and a latest of 223.2 ps (limit 350 ps). ``lite_clk``
reaches its 213 registers through the divider at a mean of 222.9 ps and a latest of 281.0 ps (limit 420 ps). Skew
over the ``clk`` and ``lite_clk`` sinks is 48.6 ps, and ``fe_clk``'s 683 flops lie within 6.0 ps (limit 80 ps).
The worst clock-pin slew is 53.9 ps at SS and 41.5 ps at FF. Sign-off's own clock-pin slew at TT is within its
60 ps.

Static drop at TT on the workload's power: VDD 1.58%, VSS 1.66% (limit 2.5%, aim 2.2%).

Cells of the routed layout, from its DEF, without fill, taps and decaps: 62,989 in all, of them 14 macros, 10,235
scan flops, 13 other flops (twelve reset synchronizer stages and the divider register, all outside the chains),
20 clock gates, 647 clock-tree buffers, 432 port buffers, 3,213 repair buffers, 6,035 hold buffers and 42,380
other logic cells.

``make hold-buffers`` classes the 6,035 hold buffers by the worst hold path through each:

======================================== ======== ========== =========== ==========
Class                                    Buffers  Area um2   Needed for  Only for
                                                             8 ps        the margin
======================================== ======== ========== =========== ==========
Scan links, Q or QN to SI                3,799    311.7      600         1,958
Input ports                              811      67.0       280         394
Functional register to register          477      37.3       9           98
Between functional domains, in shift     68       5.3        0           3
SRAM inputs                              879      72.6       467         202
Other                                    1        0.1        0           0
All                                      6,035    494.0      1,356       2,655
======================================== ======== ========== =========== ==========

"Needed for 8 ps" counts buffers whose path would miss the specified hold without its hold buffers, and "only for
the margin" those whose path would meet 8 ps but not the flow's 10 ps repair margin on top; the rest are more than
the final parasitics need, since each of the three repair stages adds buffers against its own estimates and none
removes them. The causes: a scan link is QN straight into SI, so one clock-to-output (30 to 33 ps at FF) must
cover the skew between two leaves, the SI hold and the margins; the inputs have a minimum delay of 0 from the mean
arrival while their capture flops sit on later leaves; the SRAM pins need about 50 ps of hold at every corner. No
padded scan link now joins flops of two clock trees: the 253 such links of the second sign-off's layout carried
586 buffers, and the divider's link 8 more. Area recovery on the margin's buffers was not attempted.

Global routing ended with 36 congested edges (30 on M6, against 6 before the edge straps took M6 tracks), which
detailed routing cleared with no violation.

Before and after
----------------

========================== ================== ================== ==================
Figure                     Second sign-off    Third sign-off     This run
========================== ================== ================== ==================
Setup slack                +37.5 ps           +37.2 ps           +61.3 ps
Hold slack                 +12.5 ps           +11.6 ps           +11.6 ps
IR drop, VDD               1.57%              1.57%              1.58%
IR drop, VSS               2.45%              1.66%              1.66%
clk insertion, latest      290.1 ps           -                  262.3 ps
Skew, clk and lite_clk     48.6 ps            -                  48.6 ps
Standard-cell area         9,580.8 um2        9,670.6 um2        9,547.4 um2
Hold buffers               6,556              6,768              6,035
Power                      136.6 mW           137.1 mW           136.8 mW
Verdict                    PASS               FAIL               PASS
========================== ================== ================== ==================

Not run here: the ECO stage, which had nothing to fix; the TT timing model's check; DRC outside the 107 sampled
windows.
