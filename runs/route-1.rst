First clock tree and route
==========================

The flow of commit 1b9791f took the netlist of RTL commit 8e64b79 (52,899 cells, FFT_PAR = 4) from legal
placement through the clock tree, repair in ``func`` and ``shift`` at SS and FF, global and detailed routing on M2 to M7, fill, extraction and the GDS
merge (``make gds``, about 3 minutes on 8 threads).

The first tries showed two faults, each mended before this run:

- Seven router spacing markers on M1 to M4 between macros placed back to back (``u_ram_1`` and ``u_ram_2``, banks a1
  and a2, b1 and b2, legs 2 and 3), whose edge obstructions touched. A 0.2 um gap between them cleared all seven.
- Sign-off's electrical check found 64 ports that met logic without a buffer. ``buffer_ports`` and a buffer on
  ``test_mode``, which case analysis hides from it, mended that.

Clock tree, measured by ``make check-clock-tree`` on the routed layout with extracted parasitics at SS:

=================================== ============== ==========
Figure                              Measured       Target
=================================== ============== ==========
clk insertion, latest flop          290.1 ps       350 ps
clk insertion, latest macro pin     248.8 ps       350 ps
lite_clk insertion, latest flop     315.1 ps       420 ps
Skew, clk and lite_clk sinks        48.6 ps        80 ps
fe_clk skew                         3.3 ps         80 ps
Worst clock pin slew, SS / FF       57.7 / 44.1 ps 60 ps (sign-off, at TT)
=================================== ============== ==========

Global route ended with 6 gcell edges over their derated capacity and none short of tracks (tightest area
(118.6, 156.2) to (120.8, 158.5) um, 97% of what detailed routing can fill), at the mouth of the store's pin channel
and east of ``u_ram_2``. The FFT crossbar's spine averaged 13 to 24% per layer. Detailed routing ended with 0
violations.

============== ============ ============ ============ ============
Extracted      setup WNS    setup TNS    hold WNS     hold TNS
============== ============ ============ ============ ============
func, SS       +31.7 ps     0            +34.2 ps     0
func, FF       +210.0 ps    0            +12.8 ps     0
shift, SS      +3,470.5 ps  0            +34.2 ps     0
shift, FF      +3,684.6 ps  0            +12.9 ps     0
============== ============ ============ ============ ============

Repair added about 6,800 hold buffers, mostly on scan links and input ports, so the routed design holds 63,456 cells
against 52,899 from synthesis. SLVT is 3.6% of the cells (``make vt-mix``), and the GDS has no shape above M7
(``make check-gds-layers``).
