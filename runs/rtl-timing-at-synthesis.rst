Reset paths and the derotator at synthesis
==========================================

The first synthesis of the complete RTL estimated that clk missed 909 ps by 109 ps and fe_clk by 194 ps.

.. code-block:: text

   Note: [FLOW-040] 52085 cells, 10596 of them registers, area 23654.1; the clock of 909 ps is missed by 109 ps
   Note: [FLOW-046] the latest path runs from u_clock_reset.u_reset_early.stage_2$_DFF_PN1_/QN to s_axil_wready

Cause. Every figure was set by paths from reset registers to the handshake outputs. The lite and core reset
synchronizers were held through an AND of the pin and the earlier domain's reset, so the early reset register reached
``s_axil_*ready`` and ``s_axis_tready`` combinationally. Those paths never carry a release, because the domain's own
reset is still high when the earlier one falls, but they are real to a timer. While they missed, synthesis relaxed
its target for the whole domain and built the datapath slower, so the derotator's 16x8 partial products also showed
up to 125 ps short.

Fix. Three RTL changes, each a commit:

- The handshake gating takes the pin and the domain's own reset only, and the releases chain through the first
  synchronizer stage's data input, with every stage set by the pin (commit 993bc24).
- ``s_axis_tready`` is gated by the ``rst_n`` pin instead of the core reset register, which reached the fe_clk output
  with 94 ps of budget and missed by 34 ps after placement (commit 7dff574).
- The reset synchronizers' test bypass is an AO22 cell, since the mux was turned into logic that joined domains
  (commit 7dff574). The derotator and trajectory share ``pnc_complex_multiply``, a two-stage multiplier that ends
  its first stage in carry-save form (commit de0210b). It gives the same bits and saves 364 registers.

======================== =================== ==================
Estimate (FFT_PAR = 4)   Before              After
======================== =================== ==================
clk                      missed by 109 ps    met
lite_clk                 missed by 140 ps    missed by 22 ps
fe_clk                   missed by 194 ps    met
Cells                    52,085              53,188
Registers                10,596              10,232
======================== =================== ==================
