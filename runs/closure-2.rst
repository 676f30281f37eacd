Second closure run
==================

After the first closure run the layer check was made to fail on any layer that neither the kit's layer map nor
its cells' layouts name, and on that run's GDS it failed on seven shapes on 26/0: the soft placement blockages
over the macro channels, written by the GDS merge (run record, The project's own checks on bad inputs). The
merge now leaves placement blockages out (commit 2979beb), so the closure run was repeated from a clean clone of
that commit, the same way:

.. code-block:: text

   make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record

The flow gave a DEF and a netlist byte for byte equal to the first closure run's, and the new GDS passed the
stricter layer check (13,826,511 shapes on M1 to M7, none on another layer). Every own check and the views
checks passed, and the whole sign-off gave the same result and figures:

.. code-block:: text

   figures: bench_symbol_cycles=4578 bench_latency_cycles=3734 synth_cells=52885 die_area_um2=49533
            core_area_um2=47589 cell_area_um2=9547.4 wire_length_um=5.0736e+05 power_mw=136.84
            period_ns=0.909 setup_slack_ns=0.061254 hold_slack_ns=0.011601
   SIGNOFF PASS labasa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures in ``runs/signoff.csv`` came out unchanged. Worst paths, clock tree, drop, cells and hold
buffers are those of the first closure run's record, since the layout is the same. It took 33 minutes on 8
threads, this time with ``make views`` as a step of ``make signoff``.
