The project's own checks on bad inputs
======================================

Every check of our own must be seen to fail once. The model and pairing checks were, as the design review's table
says, and this run covers the other eight. Each ran on a bad input (a copy with one fault, or a limit under the
measured figure) and then on the good one, against the routed layout in ``build/pnr`` that the second whole
sign-off checked (commit fd3350e). ``checks/make_bad_inputs.py`` makes the copies under ``build/negative``:

.. code-block:: text

   $PYTHON_EXE checks/make_bad_inputs.py --lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt --out build/negative

The layout checks and ``check-views`` ran as their rule's command rather than through make. In this checkout
every flow script is newer than the layout, and ``make -n check-floorplan`` shows make starting again from
synthesis. ``check-power-sources`` ran as its rule's two commands with the result in ``build/negative``, because the
rule writes a fixed file in ``build/``. Exit status 2 below is make's own, after the recipe exited 1.

=================== ================================================================ ====== ==========
Check               Bad input                                                        Exit   Good input
=================== ================================================================ ====== ==========
check-floorplan     ``u_fft.u_bank_b1.u_macro`` placed FS instead of N               1      pass
check-clock-tree    clk insertion limit 280 ps, against 290.1 ps measured            1      pass
check-gds-layers    a 2 um square on M8 (80/0) in the top cell                       1      pass
scan-shift          one flop's SI from its own D net                                 2      pass
scan-shift          another flop's SE from the ``s_axis_tvalid`` input buffer        2      pass
reset-x             no reset of ``bvalid`` in the AXI4-Lite write responses          2      pass
vt-mix              ``MAX_SLVT_PERCENT=3``, against 3.59% measured                   2      pass
check-views         the views folder without ``labasa_pnc_fast.spef``                1 *    pass
check-power-sources every bump moved 5 um east                                       1      pass
=================== ================================================================ ====== ==========

\* after the fix to the views check below. Before it, the same input passed.

Floorplan
---------

.. code-block:: text

   $ PNR_RESULTS=build/negative/pnr openroad -no_init -no_splash -exit checks/check_floorplan.tcl
   pass  keep-outs: 14 macros with a 2.0 um halo, 0 cells or rows inside one, 7 of 7 pin channels under soft blockages (7 expected)
   FAIL  macro orientation: wrong: u_fft.u_bank_b1.u_macro MX
   pass  pin edges: 436 ports on their edges
   7 passed, 1 failed

Clock tree
----------

``build/negative/clock`` holds links to the routed DEF and both parasitics files, so that the SDC the check writes
lands there and not in ``build/pnr``. Only the ``func`` mode measures insertion, so the bad run is that mode alone.

.. code-block:: text

   $ CLOCK_CHECK_MODE=func CLOCK_MAX_INSERTION=280 PNR_RESULTS=build/negative/clock \
       openroad -no_init -no_splash -threads 4 -exit checks/clock_tree.tcl
   pass  clk macros: 14 macro clock pins, 14 expected
   FAIL  clk insertion: 9351 flops, mean 253.3, latest 290.1 ps; 14 macros, mean 224.8, latest 248.8 ps; limit 280 ps
   pass  lite_clk insertion: 213 flops, mean 245.6, latest 315.1 ps from the clk pin through the divider; limit 420 ps
   6 passed, 1 failed

The good runs, ``func`` and ``shift`` at the default limits, gave 7 and 2 passed.

GDS layers
----------

.. code-block:: text

   $ $PYTHON_EXE checks/check_gds_layers.py --lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
       --gds build/negative/pnr/labasa_pnc.gds
         M8 (80/0): 1 shapes, the first at (20,20;22,22)
   FAIL  labasa_pnc: 1 shapes above M7

Scan shift
----------

We broke the chains twice. A wrong SI stops the chain trace ahead of the simulation, and a wrong SE passes the trace
and reaches the shift simulation.

.. code-block:: text

   $ make scan-shift CHECK_NETLIST=build/negative/netlist_si.v CHECKS_DIR=build/negative/checks_si THREADS=4
   FAIL  chain 14 runs into AO32x1_ASAP7_75t_L _094432_ at net _049780_
   make: *** [checks/checks.mk:16: scan-chains] Error 1

   $ make scan-shift CHECK_NETLIST=build/negative/netlist_se.v CHECKS_DIR=build/negative/checks_se THREADS=4
      13    640      0          0  pass
      14    639      1        256  FAIL from bit 0
      15    640      0          0  pass
   15 passed, 1 failed
   ERROR: checks/scan_shift_tb.sv:118: SCAN FAIL
   make: *** [checks/checks.mk:27: scan-shift] Error 1

Unknown after reset
-------------------

.. code-block:: text

   $ make reset-x RESET_X_RTL=build/negative/rtl CHECKS_DIR=build/negative/checks THREADS=4
   23.660 ns, rst_n 1, fe_rst_n 1: s_axis_tready 0 est_ready 1 m_axis_tvalid 0 m_axis_tlast 0 awready 0 wready 0 bvalid x arready 0 rvalid 0 irq 0
   604 checks, 577 with an unknown control output
   ERROR: checks/reset_x_tb.sv:114: RESET X FAIL
   make: *** [checks/checks.mk:38: reset-x] Error 1

Threshold mix
-------------

.. code-block:: text

   $ make vt-mix MAX_SLVT_PERCENT=3
   SLVT        2276   3.59%
   all        63456, and 14 macros
   FAIL  SLVT is 3.59% of cells, over 3.0%
   make: *** [checks/checks.mk:45: vt-mix] Error 1

Views
-----

The first run on the folder without ``labasa_pnc_fast.spef`` passed (9 passed, 0 failed). The script read only
the abstract and the three timing models, and left the other files to make's prerequisites, which rebuild a missing
file instead of failing. We added an item that fails when any of the eleven hand-off files is missing or empty.

.. code-block:: text

   $ VIEWS_DIR=build/negative/views openroad -no_init -no_splash -threads 4 -exit checks/check_views.tcl
   FAIL  files: 10 of 11 in build/negative/views, missing or empty {labasa_pnc_fast.spef}
   pass  abstract loads: build/negative/views/labasa_pnc.lef with asap7_tech_1x_201209.lef
   9 passed, 1 failed

On ``build/views`` the changed script gave 10 passed.

Power sources
-------------

.. code-block:: text

   $ tclsh signoff/bumps.tcl build/negative/pnr/bumps.txt build/negative/pnr/pdn.def > build/negative/power_sources_check.toml \
       && diff -q build/negative/power_sources_check.toml signoff/labasa_pnc.power.toml
   Files build/negative/power_sources_check.toml and signoff/labasa_pnc.power.toml differ

The same commands on the files in ``build/pnr`` found no difference.

Not run through make: ``check-floorplan``, ``check-clock-tree``, ``check-gds-layers``, ``check-views`` and
``check-power-sources``. Their rules' commands ran instead, as shown above.

Weaknesses seen in these runs: the layer check knew only the layer numbers that the platform's layer map names,
so a shape on a number it does not name would have passed. It now also fails on any layer that neither the map nor
the cells' own layouts name. On the GDS of the closure run it failed at once, on seven shapes on 26/0, the soft
placement blockages over the macro channels, which the GDS merge had written onto a layer number that the kit does
not use:

.. code-block:: text

   $ $PYTHON_EXE checks/check_gds_layers.py --lyt .../asap7.lyt --cell-gds ..._L_220121a.gds \
       --cell-gds ..._SL_220121a.gds --gds build/pnr/labasa_pnc.gds
         26/0: not named by the layer map or the cells, the first shape at (37.41,95.544;53.458,179.544)
   FAIL  labasa_pnc: shapes on 1 layers that the kit does not name

The merge now leaves placement blockages out, and the same DEF merged again passes. The clock-tree check's slew
items read only the Liberty limits, because the SDC sets no clock slew limit; sign-off judges clock pin slew
itself.

Checks added since
------------------

Two checks came later and were each seen to fail once. ``make check-pin-table`` on a copy of the final DEF with
``est_data[0]`` moved from y 65.004 to 66.012 um printed the changed table line and exited 1 (make's status 2):

.. code-block:: text

   11c11
   < ``est_data[159:0]``     160  west  M4    34.188 to 78.828 66.012 ...
   > ``est_data[159:0]``     160  west  M4    34.188 to 78.828 65.004 ...
   make: *** [flow/pins.mk:20: check-pin-table] Error 1

``make check-timing-model`` failed on a copy of the FF model with the ``s_axis_tvalid`` hold arc lowered by 10 ps
and on a copy of the SS model without the ``est_valid`` setup arc (run record, Timing model check). The hold-buffer
report is not a pass or fail, but it fails without a database and on one without hold buffers.

Checks added for release 1.1
----------------------------

Each of these was seen to fail on a bad input, on layouts of the hold trials:

=============================== ================================================================ ====== ==========
Check                           Bad input                                                        Exit   Good input
=============================== ================================================================ ====== ==========
check-timing-model, TT          the TT model's ``est_valid`` setup arc lowered by 10 ps          2      pass
hold-correlation, comparison    a flow table with ``12,5`` for a slack                           1      pass
hold-correlation, comparison    a sign-off folder that does not exist                            1      pass
hold-correlation, comparison    flow names with escaped brackets, so that nothing joins          1      pass
hold-correlation, comparison    5% of the flow's endpoints left out                              1      pass
hold-correlation, comparison    a sign-off table cut short before its closing row                1      pass
hold-correlation, timing        a fast SPEF without every tenth net                              1      pass
hold-buffers, port sections     port budgets set before the tree, so no reference register       1      pass
scan-leaves                     the first scan flop's SI left open                               1      pass
mutant-proofs                   bit 16 inverted for bit 1 in the interpolator's low sum          2      pass
mutant-proofs                   a twiddle change that the store bench cannot see                 2      pass
mutant-proofs                   a search text that occurs 10 times in its file                   2      pass
=============================== ================================================================ ====== ==========

The TT model check printed its failing line and the totals, and the other corners still passed:

.. code-block:: text

   est_valid          input  clk          1  setup 110.49/100.49          hold 102.90/102.90               -10.00  FAIL
   delay arcs derated by 0.05, tolerance 3 ps, interpolation estimate up to 0.07 ps, 1742 bit figures compared, 1740 within tolerance, 2 not

The three bad mutations ran together (``make mutant-proofs MUTANT_LIST=checks/mutants_bad.toml``, 364 s) and
ended with ``MUTANTS FAIL: interp_base_bit_16, twiddle_change_for_store_bench, store_pattern_twice``: the proof
found a counterexample, the bench passed so the mutant survived, and the copy was refused.
``check-floorplan-final`` is ``checks/check_floorplan.tcl`` on the final DEF, whose failing run is in the table
above. The scan-leaves and hold-buffer scripts are reports, and fail only where they can't read the layout.

Release 1.2
-----------

The chain part of the floorplan check now fails a spread of more than one flop and a chain that starts or ends off
``clk``. ``checks/make_bad_inputs.py`` also writes ``pnr/labasa_pnc_chain.def``, release 1.1's final DEF with
``u_regs.scale_register[0]`` (a ``lite_clk`` flop of chain 5) taken out of its chain and put at the end of chain 0.
On it the check failed, and on release 1.1's final DEF and release 1.2's it passed (commit c51ba0e):

.. code-block:: text

   $ CHECK_FLOORPLAN_DEF=build/negative/pnr/labasa_pnc_chain.def PNR_RESULTS=build/negative/pnr \
       openroad -no_init -no_splash -exit checks/check_floorplan.tcl
   FAIL  scan chains: chain 0 starts or ends on u_regs.scale_register\[0\]$_SDFFE_PP0P_, which is not on clk
   7 passed, 1 failed
   $ CHECK_FLOORPLAN_DEF=build/pnr/labasa_pnc.def PNR_RESULTS=build/pnr openroad -no_init -no_splash -exit checks/check_floorplan.tcl
   pass  scan chains: 16 chains of 639 to 640 flops, 0 scan flops outside them

``checks/drc_windows.py`` is a report that fails only where it cannot read a DEF or finds no window file.
``make eco-paths`` fails where it finds no changed register or no new gate, or a scene with no touched path.
The ECO stage itself stops on a start cell moved or resized, an endpoint under its margin, a router or antenna
violation, and chains that differ by more than one flop or end off ``clk``. These guards were not run on a bad
input, apart from the stop when no chain can take a new flop, which ended the stage's first runs before it moved
a ``clk`` flop off chain 5.

Release 1.3
-----------

The chain tracer behind scan shift, the chain part of the floorplan check and the SLVT share now tell an unused
spare flop by its state: its clock pin on a tie cell's net and its outputs open. ``checks/make_bad_inputs.py``
with ``--pnr build/spares/pnr --views build/spares/views --out build/negative_spares`` writes three inputs from
the release 1.3 layout. Two are bad: ``netlist_spare.v`` and ``pnr/labasa_pnc_spare.def``, in which
``spare_0_flop``'s QN drives the D of ``u_fft.u_bin_out.beat_count[1]`` while its clock stays tied and it stays
off every chain, and ``pnr/labasa_pnc_moved.def``, with that register moved one site east. One is good:
``netlist_spare_chained.v``, with ``spare_0_flop`` joined to a 639-flop chain between two of its flops, on the
first one's clock and scan enable, as a metal-only fix would join it. On release 1.3's own files every check
passed (run record Release 1.3).

.. code-block:: text

   $ python3 checks/scan_chains.py --netlist build/negative_spares/netlist_spare.v --out /tmp/x.txt
   FAIL  1 scan flops are in no chain and not unused spares: spare_0_flop
   $ make scan-shift CHECK_NETLIST=build/negative_spares/netlist_spare.v CHECKS_DIR=build/negative_spares/shift
   FAIL  1 scan flops are in no chain and not unused spares: spare_0_flop
   make: *** [checks/checks.mk:21: scan-chains] Error 1
   $ CHECK_FLOORPLAN_DEF=build/negative_spares/pnr/labasa_pnc_spare.def PNR_RESULTS=build/spares/pnr \
       openroad -no_init -no_splash -exit checks/check_floorplan.tcl
   FAIL  scan chains: 1 scan flops in no chain and not unused spares: spare_0_flop
   7 passed, 1 failed
   $ python3 flow/spare_wires.py --start-def build/eco/pnr/labasa_pnc.def \
       --def build/negative_spares/pnr/labasa_pnc_moved.def --out build/negative_spares/wires_moved.rpt
   start cells changed  1 (master, place or orientation; fill aside)
   FAIL  0 start nets rerouted, 0 removed, 0 start cells other than fill removed, 1 changed, 0 new cells neither spare nor fill
   $ make scan-shift CHECK_NETLIST=build/negative_spares/netlist_spare_chained.v CHECKS_DIR=build/negative_spares/shift_chained
   10238 of 10238 scan flops in 16 chains
   96 unused spare flops outside them, clock tied off and outputs open
   16 passed, 0 failed
   SCAN PASS

The SLVT share's limit was seen to fail on a spared netlist with ``MAX_SLVT_PERCENT=3`` (3.83% of function cells).
``make compare-models`` failed on copies of release 1.2's models with one value moved 5 ps, with an arc removed,
and with one of the 16 tables whose load index moved shifted 5 ps; it passed, and listed, a copy with a value
moved 2 ps, and passed release 1.2's models against themselves. The spare stage stops when a cluster has no free
site, when the router leaves a violation or a tie net unrouted, when a start pin has no timing, and when clusters
still cost slack after its last round. Only that last stop was seen, when the limit was six rounds.

Release 1.4
-----------

Each check that release 1.4 adds was seen to fail on a bad input, and to pass on the release's own files.

``checks/mask_layers.py`` (``make mask-layers``, ``make mask-layers-bad``) passed release 1.3 against itself (0 of
31 layers differ) and failed release 1.2 against release 1.3, whose new cells changed the base layers. Its bad
inputs, made by ``checks/make_bad_inputs.py --metal-gds``, are copies of release 1.3's GDS with one 0.2 um square
added: on M5 it fails, on M3 it passes with M3 listed.

.. code-block:: text

   FAIL  mask layers: differences outside M1 M2 M3 M4 V1 V2 V3 on GATE (7/0), 10/0, 11/0, 16/0, 17/0, V0 (18/0), 88/0, 97/0, 98/0
   FAIL  mask layers: differences outside M1 M2 M3 M4 V1 V2 V3 on M5 (50/0)
   PASS  mask layers: differences on 1 of 31 layers, all within M1 M2 M3 M4 V1 V2 V3

``checks/window_drc.py`` (``make window-drc-bad``) passed an unchanged window, (10,5) of release 1.3, and failed
a copy with a 40 nm M2 bar 10 nm from a wire in that window, on M2.S.1, a class that release 1.1's windows lack.
It failed a deck that stops with an error, both on the windows and on a cell's master alone. Six small layouts of
kit cells showed the cell's-own rule: a clean pair of tie cells passes, and a via added inside a cell, a via
across two cells, a via over a cell's free edge, a DEF orientation that the GDS does not hold and an edited cell
each fail. An 18 nm bar at the same gap gave no mark at all, since the kit's M2 spacing rules skip it (design
review I13).

``flow/metal_wires.py`` (``make metal-wires-bad``) failed each of three copies of release 1.4's DEF from
``checks/make_bad_metal.py``:

.. code-block:: text

   FAIL  1 start nets outside the plan changed: ['_000001_']                   (an M3 wire one track east)
   FAIL  branch net clknet_leaf_3__011723_ lost 1 of its old shapes            (an M5 wire one track aside)
   FAIL  clknet_leaf_3__011723_ changed its wiring on ['M5', 'M6', 'M7', 'V4', 'V5', 'V6']
   FAIL  1 cells added, removed, moved or changed: ['u_regs.bresp\\[0\\]$_SDFFE_PP0P_']   (one site east)

``flow/metal_extracted.py`` failed on the parasitics of the first layout of the stage, in which two branches
landed inside an old wire (``clknet_leaf_3__011723_: its 16 pins fall into 2 pieces``, and ``net2744``, 9 pins in
2 pieces), and passes on release 1.4's. ``make check-metal-plan`` failed on copies of the configuration that
allow 92 rerouted nets and that except ``spare_18_flop`` in place of the plan's new sink. ``make
compare-models`` with no touched ports failed on release 1.4's models (21 tables over 3 ps on the address, write
data and strobe inputs) and passes with the plan's port list, which still fails any other arc over 3 ps.

The patched benches were run on 20 bad copies of the patched RTL and on altered copies of the benches. Every new
check failed at least once: the ID on the old ID, the IRQ_EN read-back on a copy that reads bit 0 as 0, the
refused partial-strobe write on a copy that writes bit 0 anyway, the delays on a copy that delays the idle term
by one ``lite_clk`` edge, the idle term on copies without ENABLE or without BUSY in it (the BUSY-alone copy fails
at one ``lite_clk`` phase in both benches), the resets on copies in which ``fe_rst_n`` resets the ``lite_clk``
domain or IDLE has no reset. The top bench does not see an engine that starts one cycle later after ENABLE is
cleared, which the control unit bench does (design review I11).

Release 2.0
-----------

Each check or part of a check that release 2.0 adds was seen to fail on a bad input, and to pass on the
derivative's own files.

The floorplan check's new parts (``make compact-floorplan-bad``) failed on release 1.1's layout judged by the
derivative's settings, and on a copy of the derivative's DEF without the blockage of the channel between the store
and set A:

.. code-block:: text

   FAIL  utilization: 52.01% at the floorplan (10235 flops counted as scan flops), target 65.80%
   FAIL  outline: die 272.592 x 181.710 um, width over height 1.5001 (settings: 243.000 x 162.000 um)
   FAIL  keep-outs: 14 macros with a 2.0 um halo, 0 cells or rows inside one, 7 of 7 pin channels under soft blockages (8 expected)
   FAIL  scan chains: the chain with the most lite_clk flops has no room for one more
   FAIL  keep-outs: 14 macros with a 2.0 um halo, 0 cells or rows inside one, 7 of 8 pin channels under soft blockages (8 expected)

The window DRC of the derivative (``make compact-window-drc-bad``) failed window (12,8) with a 40 nm M2 bar 10 nm
from a wire (M2.S.1, a class beyond those of sign-off's windows), passed the same window of the derivative's GDS,
failed a deck that stops, and its window lister refused a grid of 11 um windows that sign-off's folder
contradicts.

``make mutant-proofs`` with ``checks/mutants_bad.toml`` failed the two new proofs on weakened copies (a
``rst_n`` that may rise after one ``clk`` edge, counterexample at step 1, and a trajectory clock gate without
``issuing`` and the divider's count, step 3), and the two new benches fail on their mutated copies (design review
I14).

Release 2.1
-----------

Each check that release 2.1 adds was seen to fail on a bad input, and to pass on release 2.1's own files.

The gate count bench (``make gated-gate-count-bad``) ran on a copy of the gated RTL with bank b1's gate enable
tied high, the change of sign-off's surviving mutant 5. The top bench still passed, and the count failed on that
bank alone:

.. code-block:: text

   gate count: FAIL dut.u_fft.u_bank_b1: 46747 macro clock edges, 14336 accesses
   gate count: FAIL, 1 of 14 macros

The macro gate check (``make gated-macro-gates-bad``) failed on release 2.0's layout, which has no gate ahead of
any macro (``FAIL  0 macros with a gate, 14 expected``), and the enable slack table (``make gated-enable-slack``
with ``GATED_SIGNOFF_DIR`` set to release 2.0's sign-off) failed with no gate at either corner. The don't-use check
(``make gated-dont-use-bad``) failed on release 2.0's settings:

.. code-block:: text

   FAIL  dont-use: 20 clock inverter views open to repair, such as CKINVDCx10_ASAP7_75t_L

The power table (``make gated-power-table-bad``) refused four copies of release 2.0's sign-off folder, each with
one fault, each with its own message:

.. code-block:: text

   FAIL  power table: macro missing: u_front.u_store.u_ram_1.u_macro is not in .../missing_macro/power/instances.tsv
   FAIL  power table: .../short_line/power/instances.tsv:389021: cannot read the line 'clkbuf_0__011724_\tBUFx16f_ASAP7_75t_L\t1.4569001223208033e-6'
   FAIL  power table: .../cut_number/power/instances.tsv:389021: total 3.2304628803103697e-06 W is not the sum of its parts in ...
   FAIL  power table: after: the classes add up to 136.121 mW, sign-off's power_mw is 137.121 mW (.../high_total/report.json)

The macro hold check (``make macro-hold``) was run by hand on three bad inputs: a scratch copy of release 2.0's
database with ``u_bank_b3`` removed (``FAIL final.odb holds 13 macros, not 14``), constraints with the hold
uncertainty raised to 20 ps (35 pin groups negative, such as bank a0's write data at -4.3 ps), and a results folder
without the fast parasitics (``no file .../labasa_pnc_fast.spef``). The channel spares count failed when told to
expect seven channels on release 2.1's DEF (``8 soft blockages, 7 channels expected``), and the store write net
count failed when told to expect 700 write data pins (``768 write data pins reached, 700 expected``).

Release 2.2
-----------

Each check that release 2.2 adds or changes was seen to fail on a bad input, and to pass on release 2.2's own
files.

The FIFO reset bench fails on release 2.1's copy in every run with fewer than three ``fe_clk`` edges in the
``rst_n`` pulse (``make unit-fifo-reset-bad``, 64 of 96 runs), and ``run_fifo_reset.sh --expect-fault`` fails on
the repaired copy, whose fault cases pass. A deliberately wrong expected sample made the data check fail.

.. code-block:: text

   FFT_PAR=4 stopped seed 1: FAIL s_axis_tready rose 14.820 ns after rst_n fell, rst_n high and fe_clk stopped|estimate error event|symbol drop event
   failed as expected: edges0 (16 runs) edges1 (16 runs) edges2 (16 runs) stopped (16 runs)

The model comparison (``make repair-compare-models-bad``) fails against release 2.1's models when the arc that
the change adds is not named, and when the name given matches no new arc:

.. code-block:: text

   FAIL arc new after: rst_n fe_clk setup_rising - -
   FAIL no new arc matches --new-arc 'rst_n fe_clk hold_rising'
