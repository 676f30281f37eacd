First placement of the full netlist
===================================

The netlist of the first synthesis (FFT_PAR = 4, commit 7dff574) went through floorplan, power grid, scan swap,
global placement, scan stitch, repair and legal placement (``make place``, 23 s on 4 threads).

========================================== ==============================================
Figure                                     Value
========================================== ==============================================
Die                                        272.754 x 181.710 um (width over height 1.501)
Utilization at the floorplan               52.03% (scan flops counted, 10,220 flops)
Utilization after repair                   53.1%
Standard-cell area after repair            8,953 um2
SLVT share after repair                    4.4% of cells
Scan chains                                16 of 638 to 639 flops
Global placement overflow                  0.099
WNS, func, SS, ideal clocks                +54.8 ps
TNS                                        0 ps
========================================== ==============================================

The timing is at SS with 5% derates on cells and wires, 10% on the SRAMs, 27 ps of setup uncertainty and the port
budgets, on placement parasitics and ideal clocks. The worst paths are the derotator's multiplier stage
(``u_interp.rotate_phasor_*`` to ``u_derotator...u_multiply...sum``). Repair swapped 7,086 cells between threshold
flavours and resized 3,140.

``make check-floorplan`` passed its eight items, ``make equiv-placed`` proved the placed netlist equal to the RTL in
15 s, and ``signoff run --early`` on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions in
both modes (54,680 timed endpoints, 11 exceptions, 508 endpoints under them).

Not checked here: clock tree, routing, parasitics from extraction, hold and the fast corner.
