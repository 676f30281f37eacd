Third whole sign-off
====================

The layout that ``make gds`` built at commit 182c57d, with the VSS edge straps and the first stitch that keeps
each clock's flops together, went through ``signoff run signoff/labasa_pnc.toml``, every group, in ``func`` and
``shift`` at SS, TT and FF (21 minutes on 8 cores, no ``--record``). The flow's own extracted timing had given
setup +43.5 ps at SS and hold +12.5 ps at FF, with no routing violation.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_front.u_fifo.fe_reset_delayed[1] (fe_clk)
         to scan_out[0] (clk)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.21695 ns (at most 0.04545), u_clock_reset.u_clock_div.divider_q$_DFF_P_/CLK
         at 0.04325, mean 0.2602; 1 of 807 port registers over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 17 items passed
         fail excepted_endpoints: 160, recorded as 448 (within 0.02)
   SIGNOFF FAIL labasa_pnc (not signed off): 26 passed; failed: crossings, clocks, record

Every other group passed. The edge straps did what the scratch analysis predicted: VDD 1.57% and VSS 1.66% of
static drop, against 1.57% and 2.45% before, and the deck found nothing on the added straps and vias.

Both failures came from the new chain order. The first chain held only fe_clk flops, since that clock's 674
flops came first in the order, so ``scan_out[0]`` was launched by an fe_clk register while the scan ports are
timed on clk in function. The stitch also put the divider register last in its chain, to give the link into it
hold margin, and that made it the port register of a ``scan_out``, clocked at the root 217 ps ahead of the mean
arrival. The record check failed only because the scan paths under exceptions changed in number; a recorded run
renews that figure.

The fixes are in commits 4678af7 and 0d88a8d. The other clocks' flops now go into the clk order in
pieces of at most 300, a chain length apart, and sit between the two halves of a chain's clk share, so every
chain starts and ends on clk flops. The divider register stays out of the chains: in test mode the lite
registers take clk through the mux, so its state reaches no capture. On the next layout the timing-model check
found every scan port on clk, and the flow's extracted timing gave setup +55.2 ps and hold +11.7 ps.

========================== ================== ==================
Figure                     Second sign-off    This run
========================== ================== ==================
Setup slack                +37.5 ps           +37.2 ps
Hold slack                 +12.5 ps           +11.6 ps
IR drop, VDD               1.57%              1.57%
IR drop, VSS               2.45%              1.66%
Standard-cell area         9,580.8 um2        9,670.6 um2
Power                      136.6 mW           137.1 mW
Verdict                    PASS               FAIL (crossings, clocks, record)
========================== ================== ==================
