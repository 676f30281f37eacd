Labasa-PNC design review
========================

Before design work the plan was worked through concrete cases, in two rounds, from the requirements and the plan
alone: ordinary operation, limits, errors, mode changes, resets and the budgets. R1 to R16 come from the first
round and S1 to S5 from the second. The plan carries each fix below, and each serious finding has a test or a run
that covers it. Bench runs are named by their ``+test=`` argument. All twelve pass in Verilator, through
sign-off's bench check, and in the four-state simulator (``make sim-bench``). Sign-off's coverage check passes its
90% bars on lines and branches, and its mutant check passes with 26 of 30 mutants caught. The last column says
what has run and what has not. Not run yet are the four-state reset-only simulation, the insertion and skew script
on a routed layout, sign-off's clock slew check and the scan shift simulation.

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
     - Bench runs pass. Reset-only simulation not run yet.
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
     - Bench runs pass. Reset-only simulation not run yet.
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
     - Each reset is synchronized into the other domain and clears both sides of the FIFO. ``s_axis_tready`` is
       low while either side is in reset. After any reset the store drops samples through the first tlast. The
       estimator is reset with ``rst_n``.
     - test=reset_core, test=reset_fe and test=reset_both, mid-symbol and in each cycle of a pointer transfer,
       then checking the next whole symbol.
     - All three pass.
   * - R8
     - With the divider clocked from a leaf at about 300 ps, 60 ps to QN, a 28 ps buffer, a 30 ps test mux and a
       70 ps lite tree put ``lite_clk`` at about 490 ps against 420.
     - Serious
     - The divider and its test mux sit beside the clk pin, clocked from the root ahead of the balanced tree. The
       lite tree lands near the clk sinks' mean, about 300 ps (estimate).
     - The project's insertion and skew script on the routed layout, at the slow corner.
     - Not run yet.
   * - R9
     - In R0 or MY a north-row macro's clock pin sits at y = 83.7 of 84 um against the core edge. The last buffer
       is then 86 um away and the pin slew about 118 ps against 60.
     - Serious
     - The north row is flipped (MX or R180) and the south row stays R0 or MY, so each clock pin sits at its
       channel's mouth, facing the logic.
     - ``checks/check_floorplan.tcl`` in CI (macro orientation). Sign-off's clock pin slew check.
     - Floorplan check passes on the first placement. Slew check not run yet.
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
     - The shift-mode SDC leaves ``scan_en`` free. Timing of the shift mode not run yet.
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
