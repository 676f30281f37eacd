First synthesis and the choice of FFT_PAR
=========================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) on LVT and SLVT at both parallelisms that the
RTL supports, with registers kept for the equivalence checks. Commands: ``make synth`` and
``make synth FFT_PAR=8 SYNTH_DIR=build/synth_p8``, on the RTL of commit 7dff574.

======== ====== ========= =========================== ====================== ==================
FFT_PAR  Cells  Registers Area with macros (um2)      Standard cells (um2)   SLVT cells
======== ====== ========= =========================== ====================== ==================
4        53,188 10,232    23,750.6                    7,927.3                4,275 (8.0%)
8        79,716 13,422    27,652.7                    11,829.4               5,859 (7.3%)
======== ====== ========= =========================== ====================== ==================

Synthesis counts the 14 macros at their Liberty area, 15,823.3 um2, which the standard-cell column leaves out
(their footprint is 16,103.6 um2). P = 4 is 3,188 cells from the planned 50,000 and P = 8 is 29,716 away, so
``FFT_PAR`` is fixed at 4, the RTL's default. P = 2 was left out before synthesis, because its latency misses the
specification's 6,000 cycles.

Synthesis's own layout estimate (wires, tree and port buffers) for P = 4 misses lite_clk by 22 ps on the path from
``u_regs.write_ready`` to ``s_axil_wready``, which is within the spread between that estimate and a placed layout.
Placement met it (see the placement record).
