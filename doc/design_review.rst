Labasa-PNC design review
========================

Before design work the plan was worked through concrete cases, in two rounds, from the requirements and the plan
alone: ordinary operation, limits, errors, mode changes, resets and the budgets. R1 to R16 come from the first
round and S1 to S5 from the second. T1 to T9 come from a review of the changes made after the first build, which
worked from the requirements and the specification only. The plan, the specification or the integration notes
carry each fix below. C1 to C8 come from a reading of the block after its first whole sign-off, and were closed
before the closure run. M1 to M3 answer the three mutants that survive sign-off's mutant check, with unit benches
or a proof, for release 1.1. E1 to E5 come from the plan of the release 1.2 change (DROPS cleared by a write, a new
ID), made as an ECO on the routed release 1.1 block, and E6 to E17 from a review of that change that worked from
the requirements, the interface specification and the change alone. The run record Release 1.2 gives the runs
that the E rows name. P1 to P5 come from a review of the release 1.3 change (spare cells in the base layers of
the routed release 1.2 block) made before the work, and P6 to P11 from a review of the plan's spare section and
the stage, worked from the requirements, the plan and the trial run. The run record Release 1.3 gives their runs.
I1 to I5 come from a review of the release 1.4 change (the idle interrupt as a metal-only fix with the spares)
made before the work, and I6 to I14 from the plan, the stage and the trial runs of that change. The run record
Release 1.4 gives their runs. D1 to D5 come from a review of the release 2.0 change (release 1.4's function laid
out anew on the modem top's 243 x 162 um slot) made before the work, and D6 to D10 from its trial layouts and
sign-off, which the run record Release 2.0 gives. G1 to G5 come from a review of the release 2.1 change (a clock
gate ahead of each macro, for power) made before the work, and G6 to G10 from its layout, sign-off and checks,
which the run record Release 2.1 gives. F1 is a fault of releases 1.0 to 2.1 in the sample FIFO's core reset, seen
in simulation after release 2.1, and F2 to F5 come from a review of its repair (release 2.2), worked from the
requirements, the plan, the specification and the change. The run record Release 2.2 gives their runs. Each
serious finding has a test or a run that covers it. Bench runs are named by their
``+test=`` argument. All twelve pass in Verilator, through sign-off's bench check, and in the four-state simulator
(``make sim-bench``). Sign-off's coverage check passes its 90% bars on lines and branches, and its mutant check
passes with 27 of 30 mutants caught (20 of 20 in the control logic). The four-state reset-only simulation, the scan
shift simulation and the project's clock check on the routed layout pass. The whole sign-off of the closure run
passed every group in both modes and at the three corners (run record, Closure run). The last column
says what has run and what has not.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 24 21 12

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - R1
     - Butterflies 100 and 356 of pass 0 share twiddle word 44 for leg 3. The rule "the other half turned by a
       quadrant" gives W^556 = -jW^44 for butterfly 356, where W^1068 = -W^44 is needed. It is wrong for j = 86
       to 170, which spoils 512 of the 2,048 bins.
     - Serious
     - Each twiddle takes its word e[7:0], half e[8] and quadrant e[10:9] from its exponent e.
     - ``model/check_layout.py``, all twiddles of all passes against W^e. Each bench run compares each bin
       with the model.
     - Model check passes (140 checks) and fails with ``--bad-twiddle-rule``. All bench runs pass.
   * - R2
     - At 44,000 cells for P = 2 and 58,000 for P = 4, the rule "nearest 50,000" picks P = 2. Its latency is
       about 270 + 1,024 + 6 x 1,034 = 7,500 cycles against 6,000, and its read-to-write pipeline passes 10
       cycles.
     - Serious
     - P is chosen from 4 and 8 only.
     - test=latency prints ``FIGURE latency_cycles``, held to 6,000 by the goal ``bench_latency_cycles``.
     - Passes, 3,734 cycles at P = 4.
   * - R3
     - At power-up the output controller resets to idle on its first edge and its clock gate closes, so
       ``m_axis_tvalid`` keeps its power-up value through the reset and the equalizer takes a garbage beat.
     - Serious
     - The clock gates are open while their domain is in reset, and each minimum reset length covers the deepest
       gated pipeline.
     - The four-state reset-only simulation. test=reset_core and test=reset_both, also in the four-state
       simulator, from power-up.
     - Bench runs pass. The reset-only simulation passes (604 checks, no control output unknown).
   * - R4
     - With ``rst_n`` low for 100 cycles from a random state, the divider was held, ``lite_clk`` had no edges
       and ``s_axil_awready`` could stay 1, completing a write that the block never recorded. The first clk edge
       after release also sampled ENABLE and SCALE before they were reset.
     - Serious
     - Handshake outputs are forced inactive by the asynchronously asserted reset. The divider runs during
       reset. The lite reset is released two lite_clk edges after the early reset, and the clk domain after the
       lite domain.
     - test=reset_core and test=reset_both, with an access in the first cycle after each reset. The four-state
       reset-only simulation.
     - Bench runs pass. The reset-only simulation passes.
   * - R5
     - ``rst_n`` rising inside a clk edge's capture window lets the block's synchronizer and the master's resolve a
       cycle apart. The two half-rate clocks are then 909 ps apart, and each AXI4-Lite path has
       909 - 730 - 27 = 152 ps instead of 1,061.
     - Serious
     - The master aligns its clock or enable to ``lite_phase``. Since S4, ``lite_phase`` is an input that the
       block's divider follows too.
     - The bench drives its AXI4-Lite master from ``lite_phase`` in all runs. The integration notes state the rule.
     - All bench runs pass.
   * - R6
     - The host clears ENABLE during pass 2 and reloads the twiddles. Its writes collide with the butterfly's
       reads of the single-port legs, or the output stops mid-symbol without tlast. Twiddle reads were never
       refused.
     - Serious
     - Twiddle store accesses get SLVERR while BUSY, and a symbol does not start during one. ENABLE = 0 stops
       the engine after the last beat of the symbols already started.
     - test=registers (twiddle accesses while BUSY, the responses and all bins). test=scale_enable (ENABLE
       cleared mid-symbol).
     - Both pass.
   * - R7
     - Mid-symbol, ``rst_n`` alone clears the FIFO's read pointer while the fe side keeps writing, and the read
       side sees 23 entries in a 16-entry FIFO. ``fe_rst_n`` alone changes all Gray bits at once under a running
       synchronizer. The store then takes sample 1,000 as sample 0 for good.
     - Serious
     - Each reset clears both sides of the FIFO. ``fe_rst_n`` reaches the read side through a synchronizer on clk.
       The pin sets the core reset's synchronizers on the write side and on the read side, and the read side is
       released only after the write side, so no ``fe_clk`` edge is needed inside the ``rst_n`` pulse (F1).
       ``s_axis_tready`` is low while either side is in reset. After any reset the store drops samples through
       the first tlast. The estimator is reset with ``rst_n``.
     - test=reset_core, test=reset_fe and test=reset_both, mid-symbol and in each cycle of a pointer transfer,
       then checking the next whole symbol, with ``fe_clk`` running. ``make unit-fifo-reset`` with ``fe_clk``
       stopped in the ``rst_n`` pulse (F1).
     - All three pass on every release. ``make unit-fifo-reset`` passes on release 2.2 only.
   * - R8
     - With the divider clocked from a leaf at about 300 ps, 60 ps to QN, a 28 ps buffer, a 30 ps test mux and a
       70 ps lite tree put ``lite_clk`` at about 490 ps against 420.
     - Serious
     - The divider and its test mux sit beside the clk pin, clocked from the root ahead of the balanced tree. The
       lite tree lands near the clk sinks' mean, about 300 ps (estimate).
     - The project's insertion and skew script on the routed layout, at the slow corner.
     - Passes. lite_clk reaches its registers at 245.6 ps on average and 315.1 ps at the latest, against 420.
   * - R9
     - In R0 or MY a north-row macro's clock pin sits at y = 83.7 of 84 um against the core edge. The last buffer
       is then 86 um away and the pin slew about 118 ps against 60.
     - Serious
     - The north row is flipped (MX or R180) and the south row stays R0 or MY, so each clock pin sits at its
       channel's mouth, facing the logic.
     - ``checks/check_floorplan.tcl`` in CI (macro orientation). Sign-off's clock pin slew check.
     - Floorplan check passes. The project's clock check finds 57.7 ps at worst on the clock network at the slow
       corner. Sign-off's clock check (clock pin slew at most 60 ps at TT) passes.
   * - R10
     - The interpolator's two states covered the halves of the symbol, 1,024 samples apart, while the load pairs
       samples n and n + 256.
     - Minor
     - One state covers the samples with bit 8 clear and the other those with bit 8 set, each starting every
       segment from its coarse phasor. The second covers the bridge.
     - The bench compares each bin with the model (test=workload).
     - Passes.
   * - R11
     - c0 = (32,767, 0) with c+1 = (1,024, 0) gives p(0) = 33,791, which wraps. A sample (30,000, 30,000) turned
       by 45 degrees gives I = 42,426.
     - Minor
     - The trajectory, the derotator and the FFT passes saturate and set SAT.
     - test=saturation with the ``fullscale`` vectors.
     - Passes.
   * - R12
     - Point 0 of symbol m + 1 lies 32 + 144 samples after p(63), not 32, so a bridge over 32 samples turns too
       fast.
     - Minor
     - The last segment steps by (p(64) - p(63)) / (32 + N_CP), with N_CP a register (144 at reset). S5 adds the
       long prefix.
     - test=ncp with the ``ncp`` vectors (N_CP = 100).
     - Passes.
   * - R13
     - A one-cycle saturation or done pulse that falls between two lite_clk edges is never seen.
     - Minor
     - Flags are sticky on clk and read as levels, and events last two clk cycles.
     - test=saturation with the ``satpulse`` vectors (one isolated saturation).
     - Passes.
   * - R14
     - SCALE written mid-symbol gives half a pass the old shift.
     - Minor
     - SCALE, N_CP and N_CP_LONG are taken when a symbol starts.
     - test=scale_enable with the ``scale`` vectors.
     - Passes.
   * - R15
     - The clk pin sat under the twiddle legs.
     - Minor
     - clk enters on the free south stretch west of the legs, beside the divider and the AXI4-Lite block.
     - ``checks/check_floorplan.tcl`` in CI (pin edges).
     - Passes on the first placement.
   * - R16
     - The locked cell limit is 100,000, and sign-off lets synthesis reach 1.5 times that, so it does not hold the
       50,000 target.
     - Minor
     - None. The limit is a ceiling at twice the estimate, because synthesis settings alone move the count by
       half. The target is met by choosing P at the first synthesis.
     - The cell count of the first synthesis (run record, First synthesis and the choice of FFT_PAR).
     - 53,188 cells at P = 4 and 79,716 at P = 8. P = 4 is kept.
   * - S1
     - ``fe_rst_n`` alone mid-symbol discards that symbol while its estimate stays queued. Pairing by order then
       gives each later symbol the estimate of the one before.
     - Serious
     - Samples (``s_axis_tuser``) and estimates (``est_symbol``) carry symbol numbers from one counter, and
       pairing goes by number. The one without a partner is discarded with EST_ERR.
     - test=reset_fe, and test=pairing with missing, extra, late and out-of-order estimates.
     - Both pass.
   * - S2
     - With ``scan_en`` held at 1 in the shift mode, the capture cycle at 100 MHz is timed in no mode. Paths
       between the lite, fe and clk registers, which share one clock only in test mode, could then miss hold at
       capture.
     - Serious
     - The shift-mode SDC leaves ``scan_en`` free, so shift and capture are both timed.
     - Sign-off's timing of the shift mode with the shift-mode SDC.
     - Sign-off's slack check passes in the shift mode at SS and FF, setup and hold, with ``scan_en`` free.
   * - S3
     - The lite domain leaves reset two clk cycles before the core domain. A write accepted in between gets OKAY
       while the clk side that performs it is still in reset and drops it.
     - Serious
     - The AXI4-Lite readies stay low until the lite side has seen the core reset released.
     - test=reset_core, with a write and a read offered throughout the reset. test=reset_both.
     - Both pass.
   * - S4
     - Each instance released its divider through a synchronizer of its own, so two of the four instances could run
       ``lite_clk`` in opposite phases. A master aligned to one instance would leave 152 ps on the other's
       AXI4-Lite paths.
     - Serious
     - ``lite_phase`` is an input, driven from one source to all four instances, and each divider copies it
       during reset.
     - The bench drives ``lite_phase`` and its master from one phase in all runs. test=registers turns
       ``lite_phase`` by one clk cycle during a reset. The integration notes state the rule.
     - All bench runs pass.
   * - S5
     - With one N_CP register, the symbol before a long prefix bridges over 32 + 144 samples instead of
       32 + 272, so its last 32 samples turn toward the next phase point at the wrong rate.
     - Minor
     - Register N_CP_LONG (272 at reset) and the flag ``est_long_cp`` on each estimate select the bridge length.
     - test=ncp with the ``ncp`` vectors (long prefix before symbols 1 and 3).
     - Passes.
   * - T1
     - An estimate left at the head by a dropped symbol (200, after a late tlast) meets the next burst after a pause
       of 136 symbols, when the count has wrapped to 80. Taken as d = +120, it discards 120 good symbols and then
       pairs the new symbol 200 with the old estimate, without a flag.
     - Serious
     - The store discards a head estimate that has waited 19,600 ``clk`` cycles (two symbol periods) while no
       complete symbol is stored, with EST_ERR and DROPS[31:16] + 1 (``rtl/pnc_sample_store.sv``, commit
       8e64b79). The interface states the discard and the integration notes the estimator's timing. A stored
       symbol whose estimate is skipped before a pause is still paired by number alone, so the integration notes
       keep a rule of 127 numbers for a skipped estimate.
     - test=pairing ends with an orphan estimate that must be discarded no sooner than 19,600 cycles after it is
       accepted and within 16 more, counted once, and then a burst numbered 130 above it that must come out bin
       for bin. test=errors ends with 20,000 idle cycles with an empty queue, in which no flag or count may move.
     - Both pass. The pairing check fails on RTL copies without the discard, with the limit three cycles early or
       late, or without the count.
   * - T2
     - Sample 0 of a symbol finds no free store in the same ``clk`` cycle in which a new head estimate discards the
       oldest waiting symbol (d > 0). The specification said neither how far DROPS[15:0] rises nor whether the
       freed store serves that sample 0.
     - Minor
     - Specification gap. The RTL delays the pairing discard by one cycle when an overflow lands in the same
       cycle, so the arriving symbol overflows and DROPS[15:0] counts both. The interface states this (section
       Where requests meet).
     - The sample-store unit bench, with the register file, sweeps the estimate's arrival around sample 0 of a
       fourth symbol. At two offsets the overflow and the discard fall due in one cycle, and DROPS must read 2,
       with the discard's event one cycle after the overflow's. The bench fails if no offset reaches that cycle.
       The ports can reach it too, with the estimate six clk cycles after sample 0 is offered.
     - Passes at FFT_PAR 4 and 8. Fails on an RTL copy that counts the pair once (DROPS 1).
   * - T3
     - The last symbol of a burst carries ``est_last`` and so has no estimate of m + 1. In a burst without gaps
       it becomes ready together with its predecessor and starts after it, about 7,900 cycles after its own
       estimate, so the bound of 6,000 stated for it could not hold.
     - Minor
     - Specification gap. The 6,000-cycle bound counts from the estimate of m + 1. The interface now says that a
       burst's last symbol has none and starts when the engine is free after its predecessor.
     - test=latency measures symbols that bridge to a next estimate. The last symbol of a burst is not measured.
     - test=latency passes with 3,734 cycles for ordinary symbols.
   * - T4
     - The divider, clocked at the root about 270 ps ahead of the mean arrival, was the port register of
       ``lite_phase``, which left about 157 ps for the path from the pin and breaks sign-off's rule for port
       registers. A port register with reset would instead hold a constant during ``rst_n`` and stop lite_clk.
     - Minor
     - A port register without reset takes ``lite_phase`` at the mean arrival, and the divider copies its inverse
       (``rtl/pnc_clock_div.sv``, commit a2ae940). The path to the divider then has about 612 ps.
     - The bench's ``lite_phase`` alignment checks in every run, and test=registers turns ``lite_phase`` by one
       clk cycle during a reset. Sign-off's clock checks on the routed layout.
     - All bench runs pass. Sign-off's clock checks pass on the routed layout.
   * - T5
     - The handshake outputs are gated by the reset pins. Timed as ordinary paths from the 454.5 ps input budget
       of ``rst_n``, they would have -27.5 ps to ``m_axis_tvalid`` and -302.5 ps to the AXI4-Lite outputs.
     - Serious
     - Already handled in the constraints. The func constraints bound every path from ``rst_n`` by two clk
       periods and from ``fe_rst_n`` by two fe_clk periods (``set_max_delay -ignore_clock_latency``) and cut their
       hold checks, with the reason written above each. The integration notes (section Resets) give the modem
       this bound for the asynchronous paths to the handshake outputs.
     - Sign-off's early run (sdc, constrained and exceptions). Sign-off's slack check on the routed layout.
     - The early run passes, with 11 exceptions. Sign-off's slack check passes on the routed layout.
   * - T6
     - A read or write accepted just before ``rst_n`` falls loses its response. An AXI4-Lite master that is not
       reset with the block, and any interconnect before it, then waits for ever.
     - Minor
     - No design change. The integration notes (section Resets) require the master to be reset with ``rst_n``, or
       to drop its outstanding transaction when ``rst_n`` falls.
     - None. It is a rule for the modem.
     - Stated in the integration notes.
   * - T7
     - In shift the test mux put the lite registers on clk taken at the root, without the divider's 60 ps and its
       28 ps buffer. They would arrive about 90 ps ahead of the clk sinks, against the skew limit of 80 ps.
     - Minor
     - The layout keeps the two test muxes inside the balanced tree, so in shift the lite registers land at 246
       to 254 ps and the fe registers at 251 to 254 ps, level with the clk registers. The 80 ps skew target is
       measured in func.
     - ``checks/clock_tree.tcl`` on the routed layout, insertion and skew in func and clock slew in both modes.
       The shift arrivals come from one measurement with the shift constraints, outside that check.
     - Passes. Skew of clk and lite_clk 48.6 ps in func, clock slew at most 57.7 ps in both modes.
   * - T8
     - At FFT_PAR = 8 one multiplier makes exactly the points that the load uses. If the lower state took its new
       start from the FIFO at each segment jump, the FIFO would run dry at b = 24 and the load would use a missing
       point.
     - Minor
     - None needed. At each jump the lower state reuses the upper state's end point, and the last segment of each
       block reuses the saved upper start as its lower end, so a jump takes three points from the FIFO and the
       segment before it one. An assertion in ``pnc_interp`` checks at each segment's last beat that the next
       segment's points have arrived.
     - The front unit bench at FFT_PAR 4 and 8, with the assertion on.
     - Passes at both, last load beat at 589 and 333 cycles.
   * - T9
     - The specification never said when a started symbol's store is free again. Freed at the start, a sample 0
       could overwrite samples that the load had not read, and a testbench could not tell which outcome was right.
     - Minor
     - Specification gap. A store is free from 578 cycles after its symbol starts, once the load has issued its
       last read of it (the last load beat follows at 589), and an arriving symbol needs a free store at its
       sample 0. With three stores the estimator may lag its symbol by about one symbol period before a symbol
       overflows. The interface and the integration notes state both.
     - Not tested directly. test=errors withholds estimates until a fourth symbol overflows.
     - Stated in the interface. test=errors passes.
   * - C1
     - The last whole sign-off gave VSS 2.45% of static drop against 2.5% at bank a3, and VDD 1.57%. The lattice
       gives VSS 20 bumps to VDD's 24, and VSS's outer columns stand 34 um inside the west and east core edges,
       where the store and the east banks draw their current. Any ECO or busier workload would use up the margin.
     - Serious
     - The grid doubles a rail's M6 straps from the core edge to 8 um past its outer bump column wherever that
       column is more than a quarter pitch from the edge, joined to the rail's M5 and M7 straps
       (``flow/pdn.tcl``). The integration notes and ``signoff/bumps.tcl`` now agree on the landing model, and
       the notes say what the modem's pad must provide.
     - Sign-off's ir check on the layout of the closure run.
     - VDD 1.58%, VSS 1.66% (run record, Closure run), both under the aim of 2.2%.
   * - C2
     - The integration notes gave pin positions on the first placement's die, 272.754 um wide, not on the frozen
       die, 272.592 um wide. Four instances placed from that table would miss their pins.
     - Serious
     - ``flow/pin_table.py`` writes the pin table from the final DEF, and ``make check-pin-table``, part of
       ``make signoff``, fails when the committed table differs from the layout.
     - ``make check-pin-table`` in the closure run. It failed once on a DEF with one ``est_data`` pin moved by
       1 um.
     - Passes on the closure layout.
   * - C3
     - The bound of 10 cycles from SRAM read to SRAM write within an FFT pass was checked only by the FFT unit
       bench, which CI did not run.
     - Minor
     - The FFT unit bench runs in ``make ci`` (about 16 seconds). It reports the largest gap and fails when no
       write was timed or a read is left without its write.
     - ``make unit-fft``: 9 cycles at FFT_PAR 4 and 8 at FFT_PAR 8. A copy of the RTL with one more butterfly
       stage reads 10 and passes, and one with two more reads 11 and fails.
     - Passes in CI. The failing copy is made by hand, not by a committed script.
   * - C4
     - A symbol drop and an overflow in one ``clk`` cycle were specified but not tested (T2).
     - Minor
     - See T2. The case is reachable from the ports, so the specification needs no note that it is not.
     - The sample-store unit bench (T2).
     - Passes. The open row for it is gone from the pending list.
   * - C5
     - None of the project's layout, netlist and view checks had been seen to fail on a bad input.
     - Minor
     - ``checks/make_bad_inputs.py`` makes a bad copy of each check's input. The views check passed a folder
       without one file and now fails on any missing or empty hand-off file.
     - Run record, The project's own checks on bad inputs.
     - All eight checks fail on their bad inputs and pass on the good ones. The layer check also missed layers
       that the layer map does not name; made to fail on them, it found placement blockages on 26/0 in the
       closure run's GDS, which the merge now leaves out. The clock-tree check's slew items read only the
       Liberty limits.
   * - C6
     - About 6,800 of the routed cells were hold buffers, without a count by cause. The count by class found
       two faults: 253 scan links joined flops on different clock trees (586 buffers), and the clock divider,
       clocked at the root, sat mid-chain with 8 buffers on its link out.
     - Minor
     - The stitch keeps each clock's flops together and starts and ends every chain on ``clk`` flops, and the
       divider's register stays out of the chains. ``make hold-buffers`` counts the buffers by class. The
       remaining classes follow from the margins and the port budgets and were left as they are.
     - ``make hold-buffers`` on the closure layout.
     - 6,035 hold buffers, against 6,556, and none on a link between clock trees (run record, Closure run).
       Release 1.1 repairs hold once on sign-off's extraction and stitches scan by leaf: 684 (run record,
       Release 1.1).
   * - C7
     - Four statements no longer held: this table said that no bench run reaches the stale-estimate discard,
       the README's DRC row did not say that the deck ran on a fifth of the die's windows, the README's figures
       named a commit from before the bench changed, and nothing said that the block is flat.
     - Minor
     - The statements are mended in this table and the README.
     - Reading of the changed text.
     - Done.
   * - C8
     - The block's timing models give the top its only view of the ports, and nothing held them to the block's
       own timing. Their clock-to-output arcs carry no derate and came out up to 24 ps optimistic at SS.
     - Minor
     - ``make check-timing-model``, part of ``make signoff``, compares every port's setup, hold and output
       delay in the SS and FF models with flat timing of the final netlist, within 3 ps. The views' manifest and
       the integration notes tell the top to derate the instances by 5% and to repeat the reset exceptions.
     - ``make check-timing-model`` in the closure run. It failed once on a model with one hold arc lowered by
       10 ps and once on one with a setup arc removed.
     - Passes on the closure layout (run record, Timing model check).
   * - M1
     - Sign-off's mutant 3 holds the store's reset condition at 0 in the macro enable (``ram_enable`` in
       ``pnc_sample_store``), so a reset that lands on a load gives the 256x256 macro one read in its first
       cycle. No port shows it, since ``ram_held`` loads only behind the read pipeline that the reset clears,
       but the equivalence checker, which compares macros at their pins, finds it different at ``ce_in``.
     - Minor
     - No RTL change. The store reset bench requires every macro to be idle in the cycle after a reset edge
       and the next symbol to load in 2,048 / FFT_PAR beats, with resets in each of 12 cycles of a load.
     - ``make unit-store-reset`` (in ``make ci``) and ``make mutant-proofs``.
     - The bench passes on the RTL at FFT_PAR 4 and 8 and fails on the mutated copy in both simulators.
   * - M2
     - Sign-off's mutant 10 inverts bit 1 of ``low_base_imag`` in the interpolator's low sum. The low state's
       base starts each segment at a value whose bits 10 to 0 are zero and steps by differences scaled by 2^11,
       so the inversion adds 2, which never carries into bit 16, the lowest bit that the phasor keeps.
     - None (an equivalent mutant)
     - None needed. The equivalence checker gave no answer on the block and on ``pnc_front``, so a property
       proof (abc pdr) stands in: from any start and a reset, with free inputs and free macro read data, the
       kept bits 31 to 16 of every lane's sum equal the unmutated sum's whenever the phasor registers load.
       Those bits feed only those registers, so the block's state and ports are the same in every cycle.
     - ``make mutant-proofs`` (``checks/interp_store_proof.sv``), at FFT_PAR 4 and 8.
     - Proved in 7 s. The same proof fails on a copy that inverts bit 16 (counterexample at step 74).
   * - M3
     - Sign-off's mutant 11 resets ``leg_read_done`` in ``pnc_twiddle`` to 1, so the twiddle store captures its
       read data again in the first cycle after a reset. After a one-cycle reset on an engine read,
       ``leg_words`` then takes the words of a read that the reset cancelled.
     - Minor
     - No RTL change. The twiddle bench requires ``leg_words`` to change only at a reset edge or after an engine
       read, over 3,000 cycles of checked reads with resets of 1 to 6 cycles. A one-cycle reset comes only in
       test mode, where the core reset follows its pin.
     - ``make unit-twiddle`` (in ``make ci``) and ``make mutant-proofs``.
     - The bench passes on the RTL and fails on the mutated copy in both simulators.
   * - E1
     - The existing ``make eco`` stage locks only the cells whose master, place and nets are unchanged, and reads
       release 1.1's final database as it is, so its repair would move or resize start cells and miss the patch.
     - Major
     - A stage of its own, ``flow/eco_function.tcl``: every start cell is locked while the new cells are
       legalized, and its repair marks every start cell and untouched net ``dont_touch``. Sign-off's ``frozen``
       check keeps placement and the clock tree, and the goals bar moved and resized start cells.
     - ``make eco-layout``, sign-off ``frozen`` and ``goals`` on release 1.2.
     - 0 start cells moved or resized, 181 added, 149 removed. ``frozen`` passes.
   * - E2
     - DROPS cannot be driven to 0xFFFF in the top bench within a run's time, and the bench already has the twelve
       runs that sign-off allows.
     - Minor
     - The patched control unit bench saturates both fields and clears them. The patched top bench also reaches
       0xFFFF_FFFF inside its saturation run, with one-sample symbols and stale estimates.
     - ``make eco-unit-control``, ``+test=saturation`` of the patched bench.
     - Both pass. A copy of the patched RTL whose field at 0xFFFF does not clear fails both.
   * - E3
     - A new flop on a 640-flop chain makes it 641 against 639, and a ``lite_clk`` flop at a chain's end breaks the
       rule that chains start and end on ``clk``.
     - Major
     - Each new flop goes after a flop of its own clock and leaf on a 639-flop chain, never at an end. All
       ``lite_clk`` flops are on chain 5, which has 640, so one ``clk`` flop of chain 5 first moves to a 639-flop
       chain beside a flop of its own leaf. The chain check now fails a spread over one flop and a chain end off
       ``clk``.
     - ``make eco-layout``, ``make eco-checks`` (scan-shift, check-floorplan-final).
     - 16 chains of 639 or 640 flops, scan shift passes. The chain check fails a final DEF with a ``lite_clk``
       flop at the end of chain 0.
   * - E4
     - CI that runs only the bench of the ECO's configuration misses a mutant surviving in the clear logic, and on a
       clean checkout the patched copies do not exist until make applies the patch.
     - Major
     - ``make ci`` applies the patches first (``eco-sources``) and runs release 1.2's lock, design, bench,
       coverage and mutants, the patched top bench in the four-state simulator and the patched control unit
       bench, beside release 1.1's checks.
     - ``make ci``.
     - Passes on a clean clone (run record Release 1.2). Mutant draws 2 to 4 hit the clear logic once each, and
       each is caught.
   * - E5
     - Sign-off's DRC samples about a fifth of the die's windows and draws nearly the same windows for the same top,
       so patched wires may never be checked.
     - Minor
     - ``checks/drc_windows.py`` lists the windows that hold changed wires or new cells, and which of them each
       ``--seed`` draw checked. Further draws run the DRC check alone, each with its own output folder.
     - Sign-off ``drc`` with further seeds.
     - See the run record for the seeds and the windows still unchecked.
   * - E6
     - A clear and a drop in one ``clk`` cycle, for each field and both, and drops one cycle before and after.
     - None
     - No fault. From 0x0003_0005 the clear leaves 0x0000_0001, 0x0001_0000 or 0x0001_0001.
     - Patched control unit bench (all 8 patterns of drops in the three cycles), patched ``+test=pairing`` sweep.
     - Pass. Copies that miss the drop in the clear's cycle or clear a cycle late fail both.
   * - E7
     - A clear at 0xFFFF, with and without a drop in the clear's cycle.
     - None
     - No fault. The clear takes priority over the saturation.
     - As E2.
     - Pass.
   * - E8
     - Back-to-back clears, with a drop between them.
     - None
     - No fault. Writes are at least three ``lite_clk`` cycles apart, so each toggle reaches ``clk`` on its own.
     - Patched control unit bench.
     - Pass.
   * - E9
     - A read of DROPS accepted at the clearing write's edge, at the next edge, and one accepted before with its
       response held over the clear.
     - Minor
     - No RTL fault. The specification said "the counts at the edge", which was one cycle ambiguous: a drop
       counted at the edge of a read-and-clear is in neither count. The specification now names the cycle and
       that loss.
     - Patched control unit bench.
     - Pass.
   * - E10
     - Partial strobes 0x0 to 0xE, unaligned addresses 0x021 to 0x023, and the alias 0x420.
     - None
     - No fault. Each gets SLVERR and the counts are unchanged.
     - Patched control unit bench, patched ``+test=registers``.
     - Pass. A copy that clears on a partial write fails both.
   * - E11
     - ``rst_n`` asserted before, inside and after a clear, with a stale toggle, either release order, and a write
       waiting through the reset and accepted in the first cycle the readies allow.
     - None
     - No fault. Both clear registers reset to 0, the ``lite_clk`` side is released first, and no write is accepted
       before the ``clk`` side is up, so no clear is lost or invented.
     - Patched control unit bench, four-state reset-x on the patched RTL.
     - Pass.
   * - E12
     - ``fe_rst_n`` around a clear.
     - None
     - No fault. The counters and the clear have no ``fe_clk`` reset, and the store makes no drop on it.
     - Patched control unit bench.
     - Pass.
   * - E13
     - The new ``lite_clk`` to ``clk`` path of the clear (toggle straight into its ``clk`` copy, as for STATUS)
       and the setup path from the clear to the 32 counter bits.
     - Minor
     - A timing risk, not a fault. Sign-off times both like every other path.
     - Sign-off ``slack`` on release 1.2, ``make eco-paths``.
     - Pass: worst hold into the changed registers +36.7 ps at FF, setup +344.2 ps at SS.
   * - E14
     - A new flop placed after a synchronizer's first stage would split that pair.
     - Minor
     - The ECO never puts a flop after a first stage, nor moves a flop that ends a pair.
     - ``make eco-layout``, check-floorplan-final.
     - Pass.
   * - E15
     - The chain check passed a spread of two flops and did not look at chain ends.
     - Medium
     - As E3.
     - As E3.
     - Pass, and fails its bad input.
   * - E16
     - The specification gave no latency from a drop's cause at the ports to its count, so a bench could not tell
       whether a drop near a clear is counted.
     - Medium
     - The specification now says when a drop counts, that a discard counts and flags EST_ERR in one cycle, and
       that the order of a clear and a drop decided near it is free at the ports.
     - Patched ``+test=pairing``: the sweep checks that DROPS keeps a discard exactly when EST_ERR survives its own
       clear at the same offset.
     - Pass.
   * - E17
     - The ECO's sign-off configuration had no ``[frozen]`` table, ``make signoff`` did not build or sign off the
       ECO, and scan shift and reset-x did not run on the ECO's netlist and the patched RTL.
     - Medium
     - ``signoff/labasa_pnc_eco.toml`` with the generated ``[frozen]`` table and its goals. ``make signoff`` signs
       off release 1.1, then builds release 1.2 and runs the own checks on it (``make eco-checks``).
     - ``make signoff``.
     - See the run record Release 1.2.
   * - P1
     - A ``[frozen]`` start given as release 1.2's final ``.odb`` cannot be read by sign-off, whose database
       reader refuses the layout tool's newer revision, so ``frozen`` and the goals on its figures fail.
     - Serious
     - The start is release 1.2's final DEF, written with that database.
     - Sign-off ``frozen`` and ``goals`` on ``signoff/labasa_pnc_spares.toml``.
     - Pass: frozen 8 of 8, goals 9 of 9 (run record Release 1.3).
   * - P2
     - Spares in the register block fall in windows that sign-off's weighted DRC draw almost never reaches
       (release 1.2's six never-drawn windows lie at x 48.7 to 87.6 um, y 0 to 47.8 um), and draws aimed at
       windows with the most new wires add nothing there.
     - Medium
     - Further draws are chosen by how many unchecked windows with new cells or wires they add, from the window
       lists of many seeds read before their decks run. Spares are not moved for the sample.
     - ``checks/drc_windows.py`` and the DRC draws of the run record.
     - 130 of 139 windows with new cells or wires checked by eight draws, all clean; 9 listed unchecked, one of
       them, (10,5) on the register block's north edge, in none of 35 draws read.
   * - P3
     - The router moves untouched neighbours and clock trunks, and hold had 0.2 ps left above the stage's 7.2 ps
       margin at three scenes, with no repair allowed.
     - Serious
     - Every start net is held as special wiring in a scratch session from the DEF while only the tie nets are
       routed, and their wiring is spliced back. Sign-off counts the 194 new tie nets as rerouted, so the goal
       bounds ``nets_rerouted`` at 194, and ``flow/spare_wires.py`` fails on any start net whose wiring changed.
     - Goals, ``make spares-wires``, the stage's timing before and after at every scene.
     - Pass: 0 of 64,464 start nets rerouted, worst slack within 0.06 ps at every scene.
   * - P4
     - Spares exempted by name would hide a used spare flop left off every chain by the next fix.
     - Serious
     - An unused spare is told by its state (clock pin on a tie cell's net, outputs open); every other scan flop
       must be on a chain.
     - ``make scan-shift`` and the chain check of ``make check-floorplan-final`` on a bad input whose spare flop
       drives a register's D off the chains.
     - Pass on release 1.3; both fail on the bad input (run record, own checks on bad inputs).
   * - P5
     - Spare flops built from a plain flop, an AO22 select and an inverter take 0.467 um2 against 0.3645 um2 for
       the block's scan flop cell, 28% more under the 2% cap, and stop both chain tracers when used.
     - Medium
     - Spare flops are the block's scan flop cell (``SDFHx1``) with D, SI, SE and CLK tied low.
     - The stage's report of cells by kind, the chain check on a used spare.
     - Pass: 97 ``SDFHx1_ASAP7_75t_L`` spares.
   * - P6
     - Counted as release 1.2 counted them, refilled fill cells that take the names of removed ones would read as
       removed or resized start cells and break goals of 0.
     - Medium
     - Sign-off leaves fill out of ``frozen`` and its figures (a first table that listed the removed fill failed
       for naming no change), so the goals stay at 0. ``flow/spare_wires.py`` checks that only fill goes and that
       every new cell is a spare, a tie cell or fill.
     - Sign-off ``frozen`` and ``goals``; ``make spares-wires``, which fails on a DEF with one start cell moved a
       site.
     - Pass: cells added 1,358, removed 0, resized 0, moved 0.
   * - P7
     - The stage compared only the pins of cells within 1 um of a spare, and tie wiring runs over 273 more start
       cells whose paths were never timed.
     - Medium
     - Every start pin (244,652) is timed before and after at every scene; a pin that loses more than 1 ps is
       charged to its nearest cluster, which moves.
     - ``make spares-layout`` (rounds in its log).
     - Pass: seven rounds, then no pin loses more than 1.00 ps.
   * - P8
     - The plan's hand mapping of release 1.2 assumed that the ID's two bits move between tie nets by metal and
       that 2 buffers drive 32 reset pins; synthesis folded the ID into the read data logic, and the reset net is
       shared with ``symbol_count``.
     - Medium
     - The mapping counts 2 gates for the ID and the reset pins taken off the shared net: 15 gates and 2 flops,
       twice that within reach wanted. The mapping was not tried on the netlist and is an estimate.
     - The plan's count against the clusters within 20 um of the register block.
     - Open as an estimate: 12 clusters (144 gates, 12 flops) within 20 um, against 30 gates and 4 flops wanted.
   * - P9
     - A fix that puts a spare flop on one of the 13 chains of 640 gives 641 against 639, which the chain check's
       one-flop spread fails.
     - Minor
     - The plan and integration notes say that a new register goes on one of the three 639-flop chains, or a
       flop of its leaf moves onto one first, as release 1.2 did.
     - ``make scan-shift`` on ``netlist_spare_chained.v`` from ``checks/make_bad_inputs.py``: a spare flop joined
       by metal to a 639-flop chain.
     - Pass (16 chains of 639 or 640, SCAN PASS). The DEF form of the chain check was not run on it, and no real
       fix has been made with a spare.
   * - P10
     - A generated ``[frozen]`` table that lists removed fill moves with every round of cluster moves and falls
       out of step with the committed copy.
     - Minor
     - The table names only ``spare_*`` and stands in the configuration itself.
     - Sign-off ``frozen``.
     - Pass.
   * - P11
     - A tie wire beside the net of ``m_axis_tvalid`` moved the first load point of its model tables by 0.04 fF,
       so an exact comparison of the models fails on index points while no delay moved by 1 ps.
     - Minor
     - ``make compare-models`` reads such a table at the earlier release's points and lists it.
     - ``make compare-models`` on release 1.2 and 1.3 views, and on a copy with one of those tables moved 5 ps.
     - Pass: largest difference 0.77 ps (SS), 16 tables with moved index points; the 5 ps copy fails.
   * - I1
     - All 211 ``lite_clk`` registers are on chain 5 (640 flops), and the three 639-flop chains hold none and lie
       70 um or more from the register block, so the new register fits no chain under the one-flop spread.
     - Serious
     - A ``clk`` flop of chain 5 moves by metal onto the next chain beside a flop of its own leaf, and so on from
       chain to chain (chains share ``clk`` leaves only with their neighbours, 5 to 6 to 11), until chain 11 takes
       one; the new register then joins chain 5 after ``u_regs.core_up``, a register of its own leaf. Each move
       takes only links without hold buffers and nets without upper wiring (``flow/metal_map.py``).
     - ``make scan-shift`` and the chain part of ``make check-floorplan-final`` on release 1.4; shift-mode hold on
       the changed links in the stage's timing report.
     - Pass: 16 chains of 639 or 640 flops, ``clk`` flops at both ends of every chain, SCAN PASS; shift hold on
       the new register's link 26.7 ps (FF), worst shift hold 7.40 ps as before.
   * - I2
     - Changed wires in the register block's quiet windows fall outside every draw of sign-off's DRC read so far.
     - Serious
     - Every window whose wiring or cells changed since release 1.1 is tabled with the draw that checked it; the
       windows that no draw reaches get the kit's own deck run on them alone (``make window-drc``), judged by
       sign-off's bar for the kit (no class of mark beyond those of release 1.1's same windows).
     - Sign-off's draw and draws of seeds 32, 22, 31, 2, 4, 13, 26 and 29; ``make window-drc`` on the rest; ``make
       window-drc-bad``.
     - Pass: of the 182 windows changed since release 1.1, 158 by sign-off's draws (all clean) and 24 by the kit's
       deck alone (ten in none of 47 lists read), with no mark of a new class; the stand-in fails on an M2 bar
       10 nm from a wire.
   * - I3
     - With BUSY alone, IDLE misses or pulses for one ``lite_clk`` cycle between two transforms, by phase.
     - Serious
     - The term takes ENABLE at 0 as well (interface specification, Idle interrupt).
     - Top bench ``+test=scale_enable`` and the control unit bench's ``test_idle``, at both ``lite_clk`` phases,
       on the patched RTL and on a copy with BUSY alone.
     - Pass on the patch; the BUSY-alone copy fails at one phase in both benches.
   * - I4
     - A goal at twice the planned nets would pass untouched start nets rerouted on M1 to M4, which ``layers``,
       ``base_layers`` and the mask comparison all miss.
     - Serious
     - ``nets_rerouted`` is bounded at the plan's 46 nets exactly, ``make check-metal-plan`` holds the bound to
       the plan, ``flow/metal_wires.py`` fails on any other start net whose wiring changed, and ``clock_tree`` is
       kept with only the new sink excepted.
     - Sign-off ``goals`` and ``frozen``; ``make metal-wires-bad`` (one untouched net's wire moved a track, one
       branch net's M5 wire moved, one cell moved).
     - Pass on release 1.4 (46 nets); each bad copy fails.
   * - I5
     - The interface has no ``lite_rst_n``, so it must say which reset clears IDLE.
     - Minor
     - ``rst_n`` clears it; ``fe_rst_n`` leaves IDLE and ``irq`` unchanged (interface specification).
     - Control unit bench ``test_idle_resets``; top bench checks after each reset.
     - Pass; a copy in which ``fe_rst_n`` also resets the ``lite_clk`` domain fails.
   * - I6
     - BUSY leaves the FFT controller 120 um away and passes the register block only on M5 to M7, coming down to
       M1 at one pin, so no spare within the plan's reach can tap it on M2 to M4.
     - Minor
     - Its nearest wire on M2 to M4 is taken, and the net gains a 26 um branch to cluster 23 (plan, What release
       1.4 used).
     - The stage's timing report.
     - Pass: the path from BUSY to the interrupt register keeps 510 ps of setup slack (SS).
   * - I7
     - The extractor joins a branch to its net's old wiring only where the branch starts on a point of the old
       path; two nets came out in two pieces on the first layout.
     - Serious
     - The splice cuts the old wire where a branch meets it, and ``flow/metal_extracted.py`` fails the stage when a
       changed net's extracted network leaves a pin apart.
     - Sign-off ``parasitics``; ``flow/metal_extracted.py`` on the first layout's parasitics.
     - The first trial failed ``parasitics`` on ``clknet_leaf_3__011723_`` and ``net2744``, and the new check fails
       on its parasitics; release 1.4 passes both.
   * - I8
     - The router reports a branch net's tap against the net's own held wiring, and a real fault could hide
       among those marks.
     - Minor
     - The stage passes only marks whose two sources are the net and its own stand-in, and marks on the tap's
       bare outline with no new wire within 0.1 um; any other mark fails the stage.
     - Sign-off ``routing`` and ``drc``.
     - Pass.
   * - I9
     - A net that loses a pin must be rerouted whole, and one with wiring on M5 to M7 would change the upper
       masks.
     - Serious
     - ``flow/metal_map.py`` fails on such a net, so the plan picks links and tap points whose losing nets lie on
       M1 to M4.
     - ``make mask-layers`` and sign-off ``frozen`` (``layers``).
     - Pass: only M1 to M4 and V1 to V3 differ from release 1.3.
   * - I10
     - New wires add coupling to the unchanged nets beside them, which moves their delays without any change of
       their own wiring.
     - Minor
     - Every start pin is timed against release 1.3; the model comparison lists every arc over 1 ps.
     - ``make metal-layout`` (timing report) and ``make compare-models`` against release 1.3's views.
     - Pass: 208 unchanged nets moved by more than 0.01 fF, at most 0.32 fF (``make metal-coupling``). Off the
       changed paths three arcs moved by more than 1 ps, all under the 3 ps bar: ``scan_out[5]`` +2.2 ps at SS
       (0.27 fF on its last flop's output), and ``irq`` and ``s_axil_rdata`` +1.3 and +1.5 ps, whose registers sit
       on the ``lite_clk`` leaf that took the new sink.
   * - I11
     - In zero-delay simulation a ``lite_clk`` register takes a ``clk`` register's new value at a shared edge, so
       the top bench cannot see an engine that starts one cycle later after ENABLE is cleared.
     - Minor
     - The control unit bench drives BUSY 0.1 ns after the edge and models the engine's start as the RTL has it.
     - Control unit bench ``test_idle`` on a copy whose engine sees ENABLE one cycle late.
     - Fails there, as it should; the top bench's blind spot is listed, not closed.
   * - I12
     - A window clip with no substrate tap in it shows latch-up marks over more cells once spares fill it, which
       a mark-by-mark comparison with release 1.1 calls new.
     - Minor
     - The stand-in takes sign-off's bar for the kit: a mark of a class that release 1.1's windows show is listed,
       any other fails. Kit cells' own marks are matched against the master drawn alone.
     - ``make window-drc`` on windows (9,1), (8,1), (9,2) and (4,12); ``make window-drc-bad``.
     - Pass, with 37 marks of release 1.1's classes listed; the M2 bar and two decks that stop fail.
   * - I13
     - The kit's deck misses a 10 nm gap beside an 18 nm M2 wire: its two M2 spacing rules skip edges shorter and
       longer than 36 nm respectively.
     - Minor
     - None in the project; sign-off runs the same deck, so only the router's own check sees such a gap. The
       stage fails on any router mark.
     - ``make window-drc-bad`` uses a 40 nm bar.
     - Left as it is (a limit of the kit's deck).
   * - I14
     - A second draw of sign-off's mutants (seed 2) leaves 15, 91, 101 and 108 alive, outside the change.
     - Minor
     - No RTL change. Mutant 15 gates the AXI4-Lite handshakes and ``irq`` with the pin alone in ``u_reset_lite``,
       and 101 holds the trajectory's clock gate open. Neither shows at the ports, so each has a property proof
       (abc pdr, with the clocks as signals). In 15 a ``rst_n`` of the specified length, with ``lite_phase``
       toggling, has cleared every register behind those outputs before the lite reset ends. In 101 each register
       on the gated clock loads under a condition that the unmutated enable contains, or is a pipeline stage read
       only while ``stage_valid`` marks it. The equivalence checker found 15 different at the handshakes, since it
       takes neither ``lite_phase`` nor the reset's length, and gave no answer on the trajectory for 101.
       Mutants 91 and 108 show at their units' ports and get new benches. With the first group's points late, 91
       starts the slot read before they arrive. In the block they come 30 cycles after the start, inside the
       64-cycle lead, so the interpolator bench delays them by up to 250 cycles and requires the read to wait and
       every phasor to match. 108 raises ``m_axis_tlast``, with ``m_axis_tvalid`` low, at a core reset that meets
       beat 1023 waiting, for one cycle or, after a one-cycle reset, until the next beat. The bin output bench
       resets the unit there for one to four cycles and requires the stream outputs at 0 after every reset edge.
     - ``make mutant-proofs`` on release 1.4's patched copy (``checks/lite_reset_proof.sv``,
       ``checks/trajectory_proof.sv``, ``pnc_interp_lead_tb`` at FFT_PAR 4 and 8, ``pnc_bin_out_reset_tb``), and
       its bad inputs. ``make unit-interp-lead`` and ``make unit-bin-out-reset`` run the benches alone, and CI
       runs them.
     - Both proofs hold on the mutated copy and on the RTL (1 s and 5 s). They fail on a copy whose ``rst_n`` may
       rise after one ``clk`` edge (counterexample at step 1) and on one whose gate lacks ``issuing`` and the
       divider's count (step 3). Both benches pass on the RTL and fail on the mutated copy in both simulators.
       ``make mutant-proofs`` passes 7 of 7. Sign-off's seed 2 draw was not run again.
   * - D1
     - With release 1.x's rules on the 238.68 um core, ``u_ram_2`` (pins east) ends at x 122.2 and ``u_bank_a0``
       starts at 149.7. The 27.5 um gap is an eighth pin channel by the floorplan check's rule, with only seven
       under blockages, and blocking it takes logic rows from a core at 66%.
     - Serious
     - The floorplan script blocks any gap under 30 um that pins face (``max_channel_gap``), along the store's
       whole pin edge, and the check counts the channels against ``pin_channels`` (8 here, 7 on release 1.x). The
       plan places every macro, states each channel and derives the placement density, 0.70 for 65.2% of the
       free rows.
     - ``make compact-check-floorplan`` and the same check on the final layout; ``make compact-floorplan-bad``.
     - Pass: 8 of 8 channels under blockages on the placed and final layouts. The check fails on the derivative's
       DEF without the store channel's blockage (7 of 8).
   * - D2
     - The floorplan script derives the die from a target utilization and snaps it, so only a setting between
       0.65777 and 0.65806 gives 243.000 x 162.000 um, and a change of synthesis moves the die off its slot.
     - Serious
     - The derivative gives the die as a setting (``die_size``), used in place of the formula, and the script stops
       if its core is not whole rows and sites. The check holds the die to the setting and the utilization to the
       plan's 65.80%. Release 1.x's floorplan is unchanged.
     - Sign-off ``goals`` (die area) and ``make compact-check-floorplan``; release 1.1's floorplan DEF compared
       byte for byte; ``make compact-floorplan-bad``.
     - Pass: die 243.000 x 162.000 um, 39,366 um2 in the limits' 39,365 to 39,367, utilization 65.80%. Release 1.1's
       floorplan and final DEF are unchanged. With the derivative's settings, release 1.1's layout fails outline
       and utilization.
   * - D3
     - Once the derivative's limits file is locked, a checkout of an older commit lacks it and fails sign-off's
       lock check.
     - Minor
     - The README's steps for rebuilding an older commit copy ``signoff/labasa_pnc_compact.limits.toml`` from the
       current commit first. No older configuration includes it.
     - ``signoff run signoff/labasa_pnc_metal.toml --only lock`` on a checkout of ba0e263, without and with the
       copied file; ``make gds`` and ``signoff run signoff/labasa_pnc.toml --only lock,placement,grid,routing``
       in that checkout with the file.
     - Lock fails without the file (1 of 7 locked files missing) and passes with it. Release 1.1's layout rebuilt
       there equals the clean rebuild's DEF byte for byte, and the four groups pass. Its whole sign-off was not
       run in that checkout.
   * - D4
     - The scan stitch and the leaf reorder take every scan flop, so spare ``SDFHx1`` flops placed before the clock
       tree stage would join the chains with their clocks tied low, and scan shift fails.
     - Serious
     - The spares go in after the clock tree stage's restitch and before global routing (``flow/place_spares.tcl``),
       and the chain check tells unused spares by their state.
     - ``make compact-checks`` (chain check on the final layout and ``make scan-shift``).
     - Pass: 16 chains of 639 or 640 flops, 86 unused spare flops outside them, SCAN PASS.
   * - D5
     - Clean CI already took 20 minutes at ``make -j1``, and the derivative adds the patched synthesis, a placement,
       a floorplan check, an early sign-off and an equivalence whose fixed output paths a second run would
       overwrite.
     - Minor
     - CI synthesizes the patched RTL first and then runs three chains side by side: the function group, release
       1.1's placement and the derivative's, each with its own build and equivalence folders (``EQ_BUILD``).
     - The clean CI run of the run record Release 2.0.
     - Pass: clean CI (empty build and ``HOME``) passed in 12 minutes 35 seconds on 5f0d66c, on an idle machine,
       and in 14 minutes 9 seconds on 6cb0b44. The first clean run,
       of 1b0ca20, failed the derivative's equivalence as inconclusive, since its hints were release 1.1's
       synthesis stages; it now takes the patched synthesis's.
   * - D6
     - On the first trial, global routing was left with 45 tracks of overflow on M6 over the store's east pins.
       On a later layout the nets there were the store's write data, whose one driver sends each bit to all three
       macros, so the branch to ``u_ram_2`` runs over the store.
     - Minor
     - The store channel runs the store's whole height, and global routing keeps back 15% of the M6 and M7 tracks
       instead of 25%, since those layers carry long wires with no pins to reach.
     - The final layout's congestion report.
     - Pass: no overflow, no router violations.
   * - D7
     - ``make compact-gds`` marked the database old and kept the GDS of an earlier layout, so the GDS and the
       DEF disagreed.
     - Serious
     - The GDS rule follows the final database again.
     - Sign-off ``lvs`` and ``drc`` (the GDS held to the database).
     - The first sign-off failed LVS (804,457 wires and 134,421 cells missing from the GDS); after the fix it
       passed.
   * - D8
     - Repair put a clock inverter (``CKINVDCx20``) on a chain's output, and the chain tracer of the scan-shift
       check stopped at it.
     - Minor
     - The tracer takes a clock inverter as an inverter.
     - ``make scan-shift`` on the derivative.
     - Pass: SCAN PASS through all 16 chains.
   * - D9
     - Release 1.4's fix had to move flops across six chains, since no short chain held ``lite_clk`` flops (I1).
     - Minor
     - Both stitches make the chain that holds the middle of the ``lite_clk`` piece one of the short ones, and the
       chain check fails if that chain has no room.
     - ``make compact-checks`` (chain check); ``make compact-floorplan-bad`` (release 1.1's chains).
     - Pass: chain 5 has 639 flops, 213 of them on ``lite_clk``. Release 1.1's chains fail the part.
   * - D10
     - A cluster can land off its target where the sites there are taken, so logic could end beyond the spares'
       reach.
     - Minor
     - The spare stage repeats the search for far logic on the placed clusters and adds clusters until every logic
       cell is within 20 um, and stops after four more rounds.
     - The spare stage's figures (``placed.txt``).
     - Pass: reach at most 19.95 um (median 7.89 um) with 86 clusters; no extra round was needed.
   * - G1
     - The enable list must match the RTL's access paths. A twiddle read over AXI4-Lite (entry r at 0x800 + 4r
       while BUSY is low) is a leg read (``leg_enable = access | leg_read`` in ``pnc_twiddle``), so a leg gate
       enabled by the loads and the butterfly's reads alone gives ``u_leg_1`` no edge and the 512 read-backs of
       test=registers return the previous word. There is no bridge read from the store. At P = 4 a load beat
       writes two banks and an output read reads two, so a gate per set would clock two idle banks on 1,024 cycles
       a symbol.
     - Serious
     - One gate per macro, in its wrapper, each enabled by the register that drives its ``ce_in`` (``ram_enable``,
       ``bank_enable``, ``access | leg_read``), open in reset and in shift.
     - test=registers and test=workload on the gated copy in both simulators (sign-off ``bench``, ``make
       gated-sim-bench``); ``make gated-gate-count`` (G3).
     - Pass: all twelve runs in both simulators. In test=registers each leg has 12,838 accesses and as many edges,
       the AXI4-Lite reads among them.
   * - G2
     - With the schedule's counts the block should read about 107 mW, and a goal above 121 mW would still pass
       with all eight bank gates stuck open.
     - Serious
     - The goal is 112.0 mW, which fails if the gates of any group stay open (banks about 121, store about 115,
       legs about 113 mW), and the power by macro shows each group's saving.
     - Sign-off ``goals``; ``make gated-power-table`` (``runs/release-2.1-power.txt``).
     - Pass: 103.6 mW against 136.1 mW on release 2.0. The store saves 8.6 mW, the legs 6.9 mW and the banks
       16.5 mW (8.5, 6.4 and 14.4 mW in the plan's estimate, which counts steady symbols only), and the 14 gates
       draw 0.02 mW.
   * - G3
     - The gates stay open in reset and in shift, so a check that fails on any macro clock edge without an access
       fails a correct design. A mutant that ties an enable high changes no output.
     - Serious
     - A bench bound into both wrappers counts each macro's clock edges against its accesses on the cycles with
       reset and ``scan_en`` low, under the top bench's workload and registers runs, as the project's own power
       check.
     - ``make gated-gate-count``; ``make gated-gate-count-bad`` (bank b1's gate tied open).
     - Pass: every macro's edges equal its accesses in both runs. The copy with bank b1's gate open still passes
       the top bench and fails the count on that bank alone (46,747 edges, 14,336 accesses). Sign-off's mutant
       check did not replace that mutant by a proof: it is a survivor of the gated copy's draw (G6).
   * - G4
     - One driver sends each bit of the store's write data to all three store macros, so the branch to
       ``u_ram_2`` runs 87 um over the store on M6. A buffer at its pins only moves that run, and a packing
       register per macro adds 256 to 512 flops, an RTL change beyond the gating that moves the chains off 639
       or 640 and adds up to half a point of utilization.
     - Minor
     - The single driver stays. The run record gives those nets' wire length and power.
     - Run record Release 2.1 (``checks/store_write_nets.py`` on both layouts).
     - Pass: 256 nets, 32,691 um of wire (20,637 um on M6), 0.059 mW of switching power at their drivers, against
       32,419 um and 0.058 mW on release 2.0.
   * - G5
     - The spare clusters stand inside the pin channels. Repair puts buffers there, and the store's west channel
       is 84 um long and closed at the core edge, so the 20 um reach puts clusters back in the channels.
     - Minor
     - The channel clusters stay, are counted, and their track use is stated in the plan's channel table.
     - The spare stage's figures (``placed.txt``) and the plan's channel table.
     - Pass: 23 of 87 clusters stand in channels (7 in each store channel, 9 in the six bank and leg channels),
       with 175 um of tie wiring on M2 to M4 there, against about 1,190 free vertical tracks in a store channel.
   * - G6
     - The gated copy changes the RTL, so sign-off draws a new set of mutants. It caught 26 of 30. Survivors 3, 12
       and 13 are the same changes as M1 to M3 of release 1.1 (the store's enables kept through reset, bit 1 of
       the interpolator's base, the twiddle done flag's reset value), and survivor 5 ties bank b1's gate enable
       high.
     - Minor
     - The existing benches and proof of M1 to M3 run on the gated copy as well (``checks/mutants.toml``), and the
       gate count bench answers survivor 5 (G3).
     - ``make mutant-proofs``; ``make gated-gate-count-bad``.
     - Pass: ``make mutant-proofs`` 10 of 10. The store reset bench fails on the gated mutated copy in all eight
       runs (FFT_PAR 4 and 8, both simulators, two seeds) and the twiddle bench in all four, and the interpolator
       proof holds on both gated copies, as on release 1.1's. The store bench leaves the store's new ``scan_en``
       unconnected, so its entry holds it low by a bound module (``force_low``).
   * - G7
     - Repair's don't-use list leaves the clock inverters open to data nets, and a trial layout of release 2.0 had
       a ``CKINVDCx20`` on a scan chain's output (D8).
     - Minor
     - Release 2.1's settings (``flow/compact_gated.tcl``) add ``CKINVDC*`` to the list, so earlier releases
       rebuild unchanged. The tree takes its buffers from its own list.
     - ``make gated-dont-use`` and ``make gated-dont-use-bad`` (release 2.0's settings); the final netlist.
     - Pass: all 20 clock inverter views barred on release 2.1 and open on release 2.0's settings. The final
       netlist has no clock inverter.
   * - G8
     - Release 2.0's hold buffers moved from the SRAM inputs to the input ports against release 1.4 (152 and 506
       against 211 and 464), and the gated macro clocks could make hold on the macro inputs worse.
     - Minor
     - The cause was found (run record Release 2.1): the twiddle legs' clocks now land 2.6 to 7.4 ps after the
       ``lite_clk`` registers that drive their write data, against 8.7 to 9.5 ps, and the ``s_axis`` capture
       registers behind the front-end clock mux are clocked later in shift. Hold on every macro input at FF is
       listed by ``make macro-hold``.
     - ``make macro-hold`` and ``make gated-hold-buffers`` on both layouts.
     - Pass: worst hold on a macro input +7.5 ps (bank b0 address) against +7.4 ps on release 2.0; 63 SRAM-input
       hold buffers against 152, 665 in all against 680.
   * - G9
     - We expected the macros' clock pins to move later by the gate's delay.
     - Minor
     - None needed: the tree builder takes each gate as a sink, puts one buffer between gate and macro, and
       balances the gated branches.
     - ``make check-clock-tree`` (gates and macro pins listed).
     - Pass: macro pins at 211.8 to 218.4 ps against 243.0 ps mean at the flops, 41.4 ps of skew, clk at most
       274.7 ps (SS).
   * - G10
     - With the clocks gated, the macro model no longer turns its read data unknown after an idle cycle, so the
       bench no longer sees a read of stale data on the gated copy.
     - Minor
     - The gated copy changes no read-data use, and CI runs the bench on release 2.0's ungated copy beside it.
     - ``make metal-bench`` and ``make metal-sim-bench`` in CI beside the gated runs.
     - Pass in both simulators.
   * - F1
     - ``rst_n`` is pulsed for its 16 ``clk`` cycles while ``fe_clk`` is stopped, or makes only one or two edges.
       The core reset reaches the FIFO's write side through a plain two-stage synchronizer on ``fe_clk``, so the
       write side is never reset. ``s_axis_tready`` rises with the pin and no ``fe_clk``, the read side reads
       entries from before the reset again, and FRAME_ERR is set or the next symbol is lost.
     - Serious
     - Release 2.2: the write side's copy of the core reset is a reset synchronizer on ``fe_clk`` that the pin
       sets and that the core reset holds, the port and the write stay closed until ``fe_clk`` releases it, and
       the read side's copy is released on clk two edges after the write side's (plan, Clocks and resets).
       Releases 1.0 to 2.1 keep the fault (integration notes, Release 2.2).
     - ``make unit-fifo-reset``: the real reset synchronizers and front cluster, ``fe_clk`` stopped and with 0,
       1, 2 and 3 edges in the pulse and running throughout, 8 seeds at FFT_PAR 4 and 8, checking the port,
       every sample taken, no flag and the next symbol loaded whole. ``make unit-fifo-reset-bad`` on release
       2.1.
     - Pass on release 2.2 (96 runs). Release 2.1 fails all 64 runs with fewer than three edges, on
       ``s_axis_tready`` high with ``fe_clk`` stopped, then FRAME_ERR or an estimate error and a symbol drop.
   * - F2
     - The first repair wrote on ``s_axis_tvalid & s_axis_tready``, and ``s_axis_tready`` holds both reset pins,
       so the pins reached 667 ``fe_clk`` registers (entries, pointers, ready). Sign-off's crossing check fails:
       ``fail reset/rst_n: rst_n to u_front.u_fifo.entry[0][0] ... and 664 more``.
     - Serious
     - The write takes the same terms after the synchronizers, whose flops the pins set at once, and the pins
       reach only the port.
     - Sign-off's crossing check on release 2.2.
     - Pass (sign-off, release 2.2).
   * - F3
     - ``fe_rst_n`` is pulsed while ``fe_clk`` is stopped. The write pointer is cleared only on ``fe_clk`` edges
       two cycles into the pulse, while the read side leaves reset two clk edges after ``fe_reset`` falls, so
       it reads old entries again and then runs past the write pointer.
     - Moderate
     - None. The specification asks for 8 ``fe_clk`` cycles with ``fe_clk`` running through them, which clear
       the write pointer before the read side is released, and the plan says why. The review's fix, a register
       set by the pin and cleared after the pointer clear in place of ``fe_reset`` at the clk synchronizer, was
       not taken, because the case lies outside the specification.
     - None. A scratch simulation of the review showed the case.
     - Open, outside the specification.
   * - F4
     - The plan gave 8 clk cycles plus 3 ``fe_clk`` cycles from ``rst_n`` to ``s_axis_tready``, leaving out a
       first stage that resolves late and the crossing's 0.909 ns bound.
     - Minor
     - The plan gives 17.2 ns at worst, against the specification's 22.7 ns.
     - ``make unit-fifo-reset``, case running.
     - Pass: 9.7 to 11.5 ns in simulation.
   * - F5
     - The specification gave no time for ``s_axis_tready`` when ``fe_clk`` is stopped as ``rst_n`` rises.
     - Minor
     - The specification gives 4 ``fe_clk`` cycles after ``fe_clk`` runs again, or the table's time if that ends
       later.
     - ``make unit-fifo-reset`` checks 4 ``fe_clk`` cycles after the first edge.
     - Pass: high on the third edge, 4.07 ns after the first.
