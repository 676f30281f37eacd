Release 2.2
===========

Release 2.2 is release 2.1 with the sample FIFO's core reset repaired. The RTL change is ``eco/repair/rtl.patch``
on release 2.1's gated copy (``build/repair/src``), and the flow lays it out anew with release 2.1's stages and
settings (``flow/compact_gated.tcl``) in ``build/repair`` (``make repair-gds repair-checks``). Its sign-off
configuration is ``signoff/labasa_pnc_compact_repair.toml``, with release 2.1's limits and power goal. The plan
(Clocks and resets) gives the reset chain, design review F1 to F5 the cases, and this record the runs.

The fault
---------

On releases 1.0 to 2.1 the core reset reached the FIFO's write side through ``u_core_reset_sync``, a plain
two-flop synchronizer on ``fe_clk``, and the write side had no other clear. An ``rst_n`` pulse of the specified 16
``clk`` cycles with ``fe_clk`` stopped, or with one or two ``fe_clk`` edges in it, never reset the write side.
``s_axis_tready`` was gated by the pin alone and rose again with it, the write did not look at the pin, and the
read side left reset on ``clk`` and compared its cleared pointer with the old write pointer, so it read entries
from before the reset into the store again. When the write side's synchronizer finally asserted, after ``fe_clk``
ran again, its pointer jumped to zero under a running reader.

The FIFO reset bench (``tests/unit/front/pnc_fifo_reset_tb.sv``, ``make unit-fifo-reset-bad``) shows it on
release 2.1's copy. It drives the real reset synchronizers and front cluster, stops ``fe_clk`` before the pulse
(``stopped``) or after 0 to 3 edges in it (``edges0`` to ``edges3``), and has a case with ``fe_clk`` running
(``running``), 8 seeds each at FFT_PAR 4 and 8:

.. code-block:: text

   FFT_PAR=4 stopped seed 1: FAIL s_axis_tready rose 14.820 ns after rst_n fell, rst_n high and fe_clk stopped|estimate error event|symbol drop event
   FAIL s_axis_tready rose 14.835 ns after rst_n fell, rst_n high and fe_clk stopped     (edges1, seed 1)
   FAIL FRAME_ERR event
   failed as expected: edges0 (16 runs) edges1 (16 runs) edges2 (16 runs) stopped (16 runs)

In ``stopped`` the old entries' tlast ended the dropped part early, so symbol n was stored and later discarded
against the estimate for n + 1. In the edge cases FRAME_ERR was set. ``edges3`` and ``running`` pass on release
2.1, as expected from a write side that sees three edges in the pulse.

The repair
----------

``pnc_clock_reset`` gains two reset synchronizers of the kind the block uses for every domain. The write side's
(``u_reset_fifo_write``) is on ``fe_clk``, set by ``rst_n`` and held by the core reset, and the read side's
(``u_reset_fifo_read``) is on ``clk``, set by ``rst_n`` and held by the write side's. The FIFO clears its write
pointer while the write side's reset is asserted, keeps ``s_axis_tready`` low while its asynchronous form is, and
holds its read side in reset until the read side's copy is released. ``u_core_reset_sync`` is gone, so the flop
count grows by two (10,253 registers at synthesis against 10,251).

The first version wrote on ``s_axis_tvalid & s_axis_tready``. Since ``s_axis_tready`` holds both reset pins, the
pins then reached 667 ``fe_clk`` registers, and sign-off's crossing check, run on that layout in the review (F2),
failed:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
   fail reset/rst_n: rst_n to u_front.u_fifo.entry[0][0]: stage 1 of 2 (u_front.u_fifo.entry[0][0]) must feed one flip-flop of its own clock and nothing else ... and 664 more

The write now takes the same terms after the synchronizers, whose flops the pins set at once, and the crossing
check passes (9 of 9). The review also found that ``fe_rst_n`` with ``fe_clk`` stopped has the same fault (F3).
The specification asks for eight running ``fe_clk`` cycles in that pulse, which clear the write pointer, so that
path was not changed, and the specification and the plan now say so plainly. The review found no other crossing
that needs a clock which the specification lets stop: ``fe_clk`` is the only such clock, and the FIFO holds all
of its crossings.

On the repaired copy ``make unit-fifo-reset`` passes all 96 runs. ``s_axis_tready`` rises on the third ``fe_clk``
edge after ``fe_clk`` runs again (4.07 ns after the first edge in all 80 stopped and edge runs) and 9.7 to 11.5 ns
after ``rst_n`` rises in ``running``, every sample is taken on a handshake edge, no flag is set, and the next
symbol loads whole with the right number and data (595 ``clk`` cycles at FFT_PAR 4, 339 at 8). ``make
unit-front-repair`` runs the front, store and FIFO benches on the repaired copy, and they pass as on ``rtl/``. The
locked bench passes on the repaired copy in Verilator (16 of 16 through sign-off) and in the four-state simulator
(``make repair-sim-bench``, 12 of 12).

The layout
----------

One layout after the first version's, judged at placement and global route, was the final one. From the stage
logs in ``build/repair/pnr`` (func at SS unless marked), against release 2.1's layout rebuilt from the same flow:

============================================== ====================================== ======================
Stage                                          Release 2.2                            Release 2.1
============================================== ====================================== ======================
Synthesis                                      53,023 cells, 10,253 registers         52,784, 10,251
Floorplan                                      65.80%                                 65.77%
Clock tree and repair                          setup +22.4 ps, hold -33.8 ps          +24.5, -37.8 ps
Spares                                         88 clusters, 1,408 cells, reach        87, 1,392, 18.77 um
                                               19.58 um
Global route                                   setup +7.2 ps, 2 tracks over the       +18.5 ps, 2 tracks
                                               adjusted capacity (GRT-9010, all with
                                               free tracks)
Detailed route, extracted                      setup +38.4 ps, hold -33.8 ps          +43.1, -37.6 ps
Hold repair, routed again                      659 buffers, router violations 0       665, 0
Final, extracted (SS; hold at SS and FF)       setup +38.4 ps, hold +15.4 and +7.3 ps +43.1, +11.3 and +7.4
============================================== ====================================== ======================

``make repair-hold-buffers`` classes the 659 buffers as 15 on scan links, 554 on input ports, 11 between
registers and 79 on SRAM inputs (release 2.1: 12, 578, 8, 4 between domains in shift, and 63). Of the input
port buffers, 2 pad ``rst_n`` to the synchronizers' set pins in shift (release 2.1: 3).

Sign-off
--------

``signoff run signoff/labasa_pnc_compact_repair.toml --record`` (8 threads, 27 minutes) on the final layout gave
SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 297 s
   PASS  slack        45 of 45 items passed, 547 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1592 s
   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=53009 die_area_um2=39366 core_area_um2=37635 cell_area_um2=9285.6 wire_length_um=5.088e+05 power_mw=103.83 period_ns=0.909 setup_slack_ns=0.044822 hold_slack_ns=0.006052 timed_endpoints=54828 exceptions=11 excepted_endpoints=186 max_delays_ns=6.795
   SIGNOFF PASS labasa_pnc_compact_repair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================== ================ ================
Figure (sign-off)                  Release 2.1      Release 2.2
================================== ================ ================
Setup, func SS                     +47.5 ps         +44.8 ps
Hold, func SS and FF               +10.9, +6.3 ps   +13.5, +6.1 ps
Power at TT, workload run          103.6 mW         103.8 mW
IR drop, VDD and VSS               1.05%, 1.14%     1.06%, 1.15%
Cells at synthesis (sign-off)      52,770           53,009
Wire                               502,466 um       508,800 um
Mutants caught                     26 of 30         26 of 30
================================== ================ ================

The worst hold at FF is on ``u_ram_2``'s write enable, on the macros' typical-only view, so it and the IR and power
figures are estimates. The mutant check's survivors are the same four as on release 2.1 (design review M1 to M3
and G3).

The project's own checks on the final layout (``make repair-checks repair-macro-gates``) pass: scan shift through
the 16 chains, no control output unknown after reset (604 checks), floorplan and chains placed and final, clock
insertion (``clk`` mean 264.7 ps, latest 297.7 ps, ``lite_clk`` latest 308.6 ps, skew 45.0 ps), clock slew, SLVT
5.29%, no shape above M7, the power sources and pin table, the views, the SS, TT and FF models against flat timing,
and the 14 macro gates with positive enable slack. ``make repair-compare-models`` compares the models with release
2.1's arc by arc: one arc is new, ``rst_n``'s recovery check against ``fe_clk``, which the change adds, and the
largest move is ``est_ready``'s output from ``clk`` (+157 ps at SS), whose path now starts at the core reset's
synchronizer, 139 ps inside its budget in sign-off. ``make repair-equiv-placed`` proves the placed netlist equal to
the repaired RTL.

DRC of every window
-------------------

Sign-off's draw took 85 of the 425 windows, and its drc check passed. ``make repair-drc-windows`` lists the other
340 (``checks/repair_drc_windows.txt``), and ``make repair-window-drc`` ran the kit's deck on each one alone, on
the trial layout (byte for byte the clean rebuild's) with the stock markers of the clean rebuild's release 2.0 and
2.1 sign-offs and the trial's own in the bar (5 threads, 53 minutes, beside the clean rebuild's last sign-offs).
All 340 passed, and ``runs/release-2.2-drc.txt`` (``make repair-drc-table``) gives every window:

.. code-block:: text

   windows: 340 judged, 0 with a mark of a class beyond sign-off's windows' or without a result
   checked by sign-off's draw: 85, whose drc check passed (build/signoff/labasa_pnc_compact_repair/report.json)
   checked by the kit's deck on the window alone: 340, 0 failing
   unchecked: 0

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of d414b23 with an empty ``HOME`` (layouts on 8
threads, sign-offs on 4 each) rebuilt all seven releases, and each gave SIGNOFF PASS. It took 2 hours 48 minutes,
with release 2.2's sign-off last, after release 1.3's, and the window DRC below beside its last 40 minutes. No
more than three sign-offs ran at once, and the machine's used memory, sampled every 10 seconds, peaked at 45.0 GB
of 47 GB, 79 minutes in, with three sign-offs; no process was killed. ``runs/signoff.csv`` came out unchanged, so
every recorded figure of the seven releases is as before, and release 2.2's final DEF and netlist are byte for
byte the trial layout's. Release 2.2's models compared with release 2.1's as in the trial.

On that build, ``signoff run signoff/labasa_pnc_compact_repair.toml --release`` (6 threads, 38 minutes, beside a
clean CI run) gave SIGNOFF PASS with every check run and every recorded figure within 2%:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc_compact_repair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` on clean clones with an empty ``HOME`` passed on 7ffc735 in 20 minutes 47 seconds, on an otherwise
idle machine, and on 791d797 in 24 minutes 8 seconds, beside the release run.

Not run or unchecked
--------------------

- The insides of the SRAM macros and the 10 nm M2 gap that the kit's deck misses (design review I13) stay
  unchecked by DRC, and the whole-die deck was not run.
- The top bench has no case with ``fe_clk`` stopped; the FIFO reset bench covers it at the front cluster, with
  one reset a run between symbols. The bench sees the fault on release 2.1 through ``s_axis_tready`` and the flags
  first, and no run showed the lost symbol that a top-level run can show.
- The case of F3, ``fe_rst_n`` with ``fe_clk`` stopped, lies outside the specification and was not changed or
  simulated by the project's benches.
