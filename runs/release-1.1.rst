Release 1.1
===========

Release 1.1 is the build of commit c23f5b1. Its flow repairs hold once, after detailed route, on sign-off's
extraction with a measured margin, and stitches the scan chains again by clock-tree leaf (run records Hold
repaired once, Hold slack of the flow against sign-off, Padding that the margin did not ask for). The RTL, the
outline, the pins, the power grid and the constraints of both modes are those of release 1.0.

Clean rebuild
-------------

A clean clone of c23f5b1, with ``build/`` empty, an empty ``HOME`` and the locked files beside it, ran:

.. code-block:: text

   make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt the block to its GDS, passed every own check (scan shift through the 16 chains, reset-x, the SLVT share
at 3.84%, the floorplan and chain checks on the placed and the final layout, the clock tree, no shape above M7),
the power sources and the pin table against the layout, the views and their checks, and the SS, TT and FF timing
models against flat timing. The flow gave the same layout as the sixth hold trial, cell for cell. The whole
sign-off then gave:

.. code-block:: text

   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52885 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9098.9 wire_length_um=5.0036e+05 power_mw=136.31 period_ns=0.909
            setup_slack_ns=0.04529 hold_slack_ns=0.004575 timed_endpoints=54757 exceptions=11
   SIGNOFF PASS labasa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   EXIT 0 WALL 1597 s

The run took 26 minutes 37 seconds on 8 threads of this 15-core machine, with other runs beside it for part of
that time: the timing groups of the sixth trial's sign-off, then a six-thread layout run of another trial. ``runs/signoff.csv`` holds its figures.

Worst paths: setup +45.3 ps at SS inside the derotator's multiplier (``g_lane[1].u_multiply.g_part[1]``,
``sum[9]`` to ``result[32]``). Hold +4.6 ps at SS on the lite reset synchronizer's first stage, from the early
reset stage on clk, and +7.0 ps at FF on an SRAM data pin (``u_bank_b0`` ``wd_in[30]``). IR drop 1.57% on VDD and
1.66% on VSS, power 136.3 mW at TT, 0 routing violations, 64 congested edges after global route, cleared in
detailed route.

Hold against sign-off
---------------------

``make hold-correlation`` on this build, near the worst slack (within 30 ps), in ps:

.. code-block:: text

   Repair view less sign-off      Count   Median      99%  Highest
   func SS                          480     0.26     2.78     3.13   u_reset_lite.stage_1 D
   func FF                        15145     0.10     1.32     4.39   u_bank_b0 wd_in[40]
   shift SS                        7560     0.18     2.87     4.79   u_regs.tw_wdata[59] D
   shift FF                       15201     0.12     1.38     4.39   u_bank_b0 wd_in[40]

The highest, 4.8 ps, stays under the 5.2 ps that set the 7.2 ps margin, so the guard of 2 ps was not used.

Hold buffers
------------

=========================================== ============ ===========
Class                                       Release 1.0  Release 1.1
=========================================== ============ ===========
Scan links, QN to SI                        3,799        5
Input ports                                 811          464
Register to register, functional            477          4
Between functional domains, in shift        68           0
SRAM inputs                                 879          211
Other                                       1            0
All                                         6,035        684
Needed for the specified 8 ps               1,356        519
Needed only for the flow's margin           2,655        165
More than the final parasitics need         2,024        0
=========================================== ============ ===========

The margin column counts against each release's own margin (10 ps and 7.2 ps). ``checks/scan_leaves.tcl`` counts
9,637 of the 10,219 links on one leaf, 491 on leaves of one parent and 91 on other leaves, against 5,280, 1,997 and
2,942 on release 1.0. Of the 684 buffers, 138 come from the tree stage's setup repair, which restores hold where
its own resizing broke it; all of them are needed on the final parasitics.

Release run
-----------

On that build, ``signoff run signoff/labasa_pnc.toml --release`` (8 threads, its own output folder) ran every
check with the release bars and gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS labasa_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report has ``release`` true and nothing left unrun. The locked pending list in ``tb/`` holds one row that
lets any item stand open during rework; nothing failed under it. The run took 22 minutes.

After the run the layout picture was drawn again (``make picture``) and the hold-buffer, scan-leaf and
hold-correlation reports above were made on the same build. The pin table and the power sources did not change,
and their checks passed in ``make signoff``.
