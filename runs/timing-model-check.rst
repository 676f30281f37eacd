Timing model check
==================

The modem top times its four instances with the block's Liberty models, which the router's timer writes one corner
a session from ``func.sdc`` without the port drivers. ``make check-timing-model`` holds the SS and FF models to flat
timing of the final netlist with its SPEF and the same constraints, one corner a session in the router's timer. It
ran on the routed block in the build folder (whose final stage reports setup +31.7 ps at SS and hold +12.8 ps at FF),
with the models written afresh into a folder of their own::

    make -o build/pnr/final.odb VIEWS_DIR=build/views_h3/views check-timing-model

Writing the three models took about 7 s a corner, and the check 5 s for both corners, at 4 threads.

What is compared
----------------

Every figure is taken per bit and per data edge, and counts from the clock edge at the block's ``clk`` or ``fe_clk``
pin, so that both sides hold the block's own tree as a top with propagated clocks sees it. ``lite_clk`` counts from
``clk`` through the divider.

============== =================================================== =====================================
Figure         Flat timing                                         Model
============== =================================================== =====================================
input setup    data delay + setup - capture clock arrival, worst   ``setup_rising`` table
               over the capture registers
input hold     capture clock arrival + hold - data delay           ``hold_rising`` table
output max/min arrival at the port from the launching clock edge,  ``rising_edge`` and ``combinational``
               and port-to-port delays                             tables, late and early groups
============== =================================================== =====================================

Uncertainty is left out on both sides, since the top adds its own. On the resets' ``set_max_delay
-ignore_clock_latency`` paths the flat figure keeps the capture clock's arrival, so it is the clocked recovery
requirement that a model can state. The tables are read where the flat run sits, at port slews of 0 ps (no drivers,
the first index point of every table) and at 10 fF, the load of ``common.sdc``, plus each output pin's own
capacitance, which a timer adds when it loads the pin (sta put 10.31 fF on ``m_axis_tlast`` with the SS model as a
one-instance top, and the router's timer gave the same delays). Against a parabola through three index points, the linear
reading in load is off by 0.09 ps at most.

Derates
-------

The first comparison failed on all 556 output figures at both corners. The models' clock-to-output and
port-to-port arcs hold no derate. At SS the late arcs came out 6 to 24 ps short of flat timing and the early ones
14 to 20 ps long, about 5% each way. The setup, hold and recovery arcs do hold the block's derates and matched. A
top with ``set_timing_derate -cell_delay`` at 0.95 and 1.05 puts that 5% on the instance's delay arcs and leaves its
check arcs alone. With the SS model as a one-instance top, both the router's timer and sta gave ``m_axis_tlast``
464.06 ps late and 387.87 ps early that way, against 463.86 and 388.19 ps in flat timing. The check therefore reads
the delay arcs with the top's 5% cell derate, and the views' MANIFEST states that the top must apply it.

=================== ======== ================= ============ ===================== ======================
Model               Delay    Bit figures       Within 3 ps  Most optimistic       Most pessimistic
                    derate
=================== ======== ================= ============ ===================== ======================
SS                  none     1,742             1,186        24.47 ps              2.73 ps
SS                  5%       1,742             1,742        0.01 ps               2.73 ps
FF                  none     1,742             1,186        14.86 ps              2.35 ps
FF                  5%       1,742             1,742        0.01 ps               2.35 ps
=================== ======== ================= ============ ===================== ======================

The most pessimistic figure at both corners is the hold of ``est_valid`` (158.16 ps flat, 160.89 ps in the SS
model). The cause of that gap was not found. No port figure starts or ends on an SRAM, so none rests on their
typical-only views. ``test_mode`` and ``scan_en`` are untimed on both sides, since ``func.sdc`` holds them by case
analysis. The models also carry early arcs from ``rst_n`` to nine outputs and from ``fe_rst_n`` to
``s_axis_tready``, where ``func.sdc`` takes hold off the flat paths. These are listed and do not fail the check.

Lines of the passing run at SS (bus bits and both edges folded into the worst, flat/model in ps)::

    port               kind   related   bits  first figure (flat/model)    second figure (flat/model)   worst diff  result
    est_last           input  clk          1  setup -17.02/-17.02          hold 139.35/139.35                +0.00  pass
    est_valid          input  clk          1  setup 107.23/107.23          hold 158.16/160.89                +2.73  pass
    fe_rst_n           input  fe_clk       1  setup 21.68/21.68            hold -                            +0.00  pass
    rst_n              input  clk          1  setup -48.68/-48.68          hold -                            +0.00  pass
    s_axil_wdata       input  clk         32  setup -35.95/-35.95          hold 205.40/205.40                +0.31  pass
    s_axis_tdata       input  fe_clk      32  setup 90.74/90.74            hold 49.52/49.52                  +0.00  pass
    s_axis_tvalid      input  fe_clk       1  setup 282.62/282.62          hold 39.26/39.26                  +0.00  pass
    est_ready          output clk          1  max 498.40/499.16            min 364.74/364.60                 +0.77  pass
    est_ready          output rst_n        1  max 361.83/362.00            min -                             +0.17  pass
    m_axis_tdata       output clk         64  max 436.86/436.87            min 350.87/350.61                 -0.36  pass
    s_axis_tready      output fe_clk       1  max 375.26/375.55            min 276.21/276.14                 +0.29  pass
    model at most 0.01 ps optimistic (output scan_out[2] max rise clk) and 2.73 ps pessimistic (input est_valid hold rise clk)
    delay arcs derated by 0.05, tolerance 3 ps, interpolation estimate up to 0.09 ps, 1742 bit figures compared, 1742 within tolerance, 0 not
    PASS timing model build/views_h3/views/labasa_pnc_slow.lib against build/views_h3/views/model_check/flat_ports_slow.tsv

Tolerance
---------

A figure fails when the model is more than 3 ps off flat timing either way. Reading the tables costs 0.1 ps at most
(values printed to 0.01 ps, interpolation 0.09 ps). Both sides count from the same pin edge, and port paths have no
reconvergence credit and no uncertainty here, so no systematic term is left. The model was never more than 0.01 ps
optimistic, and up to 2.7 ps pessimistic on a few ports. A lost derate (6 to 25 ps on these arcs) or one buffer of
the tree (16 to 44 ps here) lies well outside 3 ps, which is also under half of the 8 ps hold uncertainty.

Failing runs on edited models
-----------------------------

Two copies of the models, each with one arc edited, were given to the check through ``MODEL_LIB_FAST`` and
``MODEL_LIB_SLOW``. Both runs exited non-zero.

The FF copy with the hold arc of ``s_axis_tvalid`` lowered by 10 ps::

    s_axis_tvalid      input  fe_clk       1  setup 159.29/159.29          hold 31.33/21.33                 -10.00  FAIL
    model at most 10.00 ps optimistic (input s_axis_tvalid hold fall fe_clk) and 2.35 ps pessimistic (input est_valid hold rise clk)
    delay arcs derated by 0.05, tolerance 3 ps, interpolation estimate up to 0.06 ps, 1742 bit figures compared, 1740 within tolerance, 2 not
    FAIL timing model build/views_h3/bad/labasa_pnc_fast_shifted.lib against build/views_h3/views/model_check/flat_ports_fast.tsv

The SS copy without the setup arc of ``est_valid``::

    est_valid          input  clk          1  setup 107.23/none            hold 158.16/160.89                +2.73  FAIL, no arc
    delay arcs derated by 0.05, tolerance 3 ps, interpolation estimate up to 0.09 ps, 1742 bit figures compared, 1740 within tolerance, 2 not
    FAIL timing model build/views_h3/bad/labasa_pnc_slow_removed.lib against build/views_h3/views/model_check/flat_ports_slow.tsv

What the models leave out
-------------------------

The model writer warns that it leaves out exceptions that name an end with ``-to``, here the ``set_max_delay`` and
``set_false_path -hold`` pairs between ``fe_clk`` and the ``clk`` domains. No port path crosses there in flat timing.
Every ``s_axis_*`` input is captured and ``s_axis_tready`` is launched on ``fe_clk`` only, and no ``clk`` port
reaches an ``fe_clk`` register, so those crossings stay inside the block and change no arc. The resets' own
exceptions are not carried either. ``rst_n`` and ``fe_rst_n`` get a recovery arc against their clock pin and no hold
or removal arc, in place of their two-period bounds without clock latency, and late and early arcs to the handshake
outputs.

Not checked here: the TT model (see Release 1.1 below), scan shift, and the arcs on the clock pins (minimum period, pulse width and clock tree
paths). A top with ideal clocks reads the models differently, since sta then moves each check and delay arc by the
model's clock tree path (32 ps early and 287 ps late at SS), and that reading was not compared. Both sides of the
check come from the router's timer, so a fault that its delay calculation shares between the flat run and the
written model would pass.

On the closure run's layout
---------------------------

``make signoff`` of the closure run (run record, Closure run) ran the check on the views of the clean rebuild. All
1,742 bit figures at each corner lay within 3 ps: at SS the model was at most 0.01 ps optimistic and 0.71 ps
pessimistic (``s_axil_awaddr[1]`` setup), at FF at most 0.01 ps optimistic and 0.46 ps pessimistic
(``m_axis_tvalid`` late). The chains now start and end on ``clk`` flops, so every scan port's arc is on ``clk``;
on the layout between, one ``scan_out`` launched on ``fe_clk`` had failed the check by 158 ps, because the models
drop the exceptions between ``fe_clk`` and ``clk`` that bound that path in flat timing.

Release 1.1
-----------

The check now covers the TT model too. The kit has one set of extraction rules, so the TT model is written on the
slow extraction, and flat timing at TT reads the same file with the TT cell libraries. The comparison shows that
the model reproduces flat timing of the final netlist on those parasitics. It cannot show that they are right at
TT, since there is no TT extraction to hold them to, and any error from slow wires at TT appears alike in the
model and in flat timing. The same holds for the FF model, whose file is the same extraction under another name.

On the release 1.1 build (``make signoff`` from a clean checkout of commit c23f5b1) every model passed:

.. code-block:: text

   SS  model at most 0.02 ps optimistic (output m_axis_tlast max fall clk) and 0.85 ps pessimistic (output m_axis_tvalid max rise clk)
       1742 bit figures compared, 1742 within tolerance, 0 not
   TT  model at most 0.01 ps optimistic (output m_axis_tlast max rise clk) and 0.52 ps pessimistic (input s_axil_awaddr[1] setup rise clk)
       1742 bit figures compared, 1742 within tolerance, 0 not
   FF  model at most 0.01 ps optimistic (input est_data[10] setup rise clk) and 0.50 ps pessimistic (output est_ready max rise clk)
       1742 bit figures compared, 1742 within tolerance, 0 not

A copy of the TT model with the ``est_valid`` setup arc lowered by 10 ps failed, while SS and FF still passed
(run record, The project's own checks on bad inputs). Compared with the SS flat figures instead, the TT model had
only 160 of 1,742 figures within 3 ps, so a mix-up of corners would show.
