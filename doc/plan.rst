Labasa-PNC plan
===============

Labasa-PNC removes the phase noise of one 200 MHz FR2 carrier in the time domain. It builds each symbol's phase
trajectory from the pilot estimator's five coefficients, derotates the symbol's 2,048 samples by the conjugate of
that trajectory, and transforms the corrected symbol with a 2,048-point FFT for the equalizer. The modem carries
four identical instances, one per carrier. We build it as one flat hardened block, ``labasa_pnc``, on ASAP7 with
seven metal layers (M1 to M7) at 1.1 GHz, with 53,188 cells at synthesis (about 50,000 planned) and 14 SRAM
macros. There are no partitions, because the FFT crossbar is best optimized without a boundary through it.

The ports, registers and arithmetic are specified in the interface specification, and what the modem must
provide in the integration notes. Figures marked (estimate) rest on an assumption that a later run replaces, and
the run record keeps the measured ones.

Data flow
---------

Samples move west to east through the block. Each unit is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Unit
     - Module
     - Clock
     - Work
   * - Sample input
     - ``pnc_sample_fifo``
     - fe_clk to clk
     - AXI4-Stream slave and a 16-entry asynchronous FIFO with Gray pointers
   * - Sample store
     - ``pnc_sample_store``
     - clk
     - Packs 8 samples per 256-bit word into one of three 256x256 macros, checks framing, pairs symbols with
       estimates
   * - Estimate input
     - ``pnc_est_queue``
     - clk
     - Queue of four estimate records
   * - Trajectory
     - ``pnc_trajectory``
     - clk
     - Five-tap inverse DFT giving the coarse phasors p(0) to p(63) at samples 32i, and p(64) from the bridge
       estimate. p(63) and p(64) come first, and the others follow in the interpolator's order through an
       eight-point FIFO
   * - Interpolator
     - ``pnc_interp``
     - clk
     - Linear interpolation, 32 samples a segment, and the bridge segment over 32 + N_CP (or N_CP_LONG)
       samples
   * - Derotator
     - ``pnc_derotator``
     - clk
     - P complex multiplies a cycle by the conjugate phasor, written into the FFT store
   * - FFT engine
     - ``pnc_fft_ctrl``, ``pnc_fft_butterfly``, ``pnc_fft_permute``
     - clk
     - Five radix-4 passes and one radix-2 pass between two ping-pong sets of four 256x64 banks
   * - Twiddle store
     - ``pnc_twiddle``
     - clk
     - Three 256x64 macros, one per butterfly leg 1 to 3, written over AXI4-Lite
   * - Bin output
     - ``pnc_bin_out``
     - clk
     - Reads the bins in natural order and drives the AXI4-Stream master, two bins a beat
   * - Control
     - ``pnc_axil_regs``
     - lite_clk
     - AXI4-Lite slave, registers, interrupt, and the status flags kept on clk
   * - Wrappers
     - ``pnc_clock_div``, ``pnc_clock_mux``, ``pnc_clock_gate``, ``pnc_sync``, ``pnc_reset_sync``,
       ``pnc_sram_256x256``, ``pnc_sram_256x64``
     -
     - Each clock cell, synchronizer and macro sits behind one of these

P is the FFT parallelism (parameter ``FFT_PAR``) in samples a cycle. The RTL is written for 4 and 8. The first
synthesis gave 53,188 cells at P = 4 and 79,716 at P = 8, so P is fixed at 4, the one nearer 50,000 (run record,
First synthesis and the choice of FFT_PAR). P = 2 is left out, because its latency of about 7,500 cycles misses
the 6,000 allowed and its read-to-write pipeline would pass 10 cycles. The figures below are for P = 4, with P = 8
beside them where they differ.

Symbol schedule
---------------

Symbol m starts when it is completely stored, it is paired with its estimate and a bridge (or its estimate
carries ``est_last``), ENABLE is set, the previous transform has finished its last pass, and no twiddle access is
in progress.

At the start the front takes the estimate and begins the trajectory. It computes p(63) and p(64) first, because
the step of the bridge segment needs a serial divide and multiply, and then the other points in the order in
which the interpolator uses them. One complex multiplier takes four cycles a point, and an eight-point FIFO
between the trajectory and the interpolator holds the trajectory back when the load has not caught up. The
store read starts a fixed 64 cycles after the start, so that the points are always there before the load,
which has no back-pressure, needs them. Cycles are counted from the start pulse (``symbol_start``):

========================================================= ========== ==========
Step                                                      P = 4      P = 8
========================================================= ========== ==========
Store read begins                                         64         64
First load beat                                           78         78
Last load beat                                            589        333
Six passes of 522 (P = 8: 266) cycles, drains included    3,132      1,596
First load beat to first bin                              3,652      1,860
Output, two bins a beat                                   1,024      1,024
========================================================= ========== ==========

Each load beat reads the store, interpolates, derotates and writes P samples into the free set. A pass takes 512
cycles at P = 4 (256 at P = 8) and a drain of 10. From the first load beat, the load takes 512 cycles and the
passes 3,132, and 8 cycles go to the hand-overs between load, passes and output, which makes 3,652. From the
acceptance of the estimate of m + 1 to the first bin of m, test=latency measures 3,734 cycles against the 6,000
allowed (``FIGURE latency_cycles``). That is the 78 + 3,652 above and 4 cycles to pair and start. At P = 8 the
same sum gives about 1,940.

Symbol m's result ends in the set it was loaded into, because there are six passes. While m is sent from that
set, the load of m + 1 (589 cycles from its start) runs into the other set and hides under the 1,024 output
cycles. Pass 0 of m + 1 writes the set that m is read from, so it waits for m's last beat. When symbols queue up,
one symbol thus takes 3,132 + 8 + 1,024 = 4,164 cycles at P = 4 and 2,628 at P = 8. At the full front-end rate
the samples are the limit instead. One sample per ``fe_clk`` cycle brings a symbol in 2,048 x 2.034 ns, about
4,580 ``clk`` cycles, and test=workload measures 4,578 (``FIGURE symbol_cycles``), against the 9,800 of one
symbol period.

FFT store
---------

Each 64-bit bank word holds two samples, the lower index in [31:0]. One access reads or writes one word in each
of the four banks of a set, that is 8 samples, which feed two radix-4 butterflies or four radix-2 butterflies. At
P = 4 a set is accessed every second cycle and at P = 8 every cycle. One set reads while the other writes, so the
single-port banks never see a read and a write together. Each pass writes in the layout that the next pass reads.
Two layouts serve all passes:

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 24 12

   * - Layout
     - Written by, read by
     - Word pairs samples
     - Bank
     - Bank address
   * - Pass-0
     - Load writes, pass 0 reads
     - n and n + 256 (n[8] = 0)
     - n[10:9] XOR n[1:0]
     - n[7:0]
   * - Pass-1
     - Passes 0 to 5 write, passes 1 to 5 and the output read
     - n and n + 1024 (n[10] = 0)
     - bit 0 = n9 ^ n7 ^ n6 ^ n4 ^ n2 ^ n0, bit 1 = n8 ^ n5 ^ n3 ^ n1
     - n[9:2]

The words of one access are:

=========== =====================================================================================================
Access      Words n
=========== =====================================================================================================
Load        base to base + 3, with n[8] = 0, in increasing order (0 to 255, 512 to 767, and so on)
Pass 0      j + 512d, d = 0 to 3, for j = 0 to 255. Butterflies j and j + 256
Pass 1 to 4 j + d * 2^(9-2s), d = 0 to 3. Butterflies j and j + 1024, which share one twiddle
Pass 5      4c to 4c + 3, c = 0 to 255. Radix-2 pairs (4c, 4c + 1), (4c + 2, 4c + 3) and their +1024 partners
Output      the words of pos(2b) and pos(2b + 1), which differ in bit 9. Each word also carries bins +2, so two
            bank reads serve two beats
=========== =====================================================================================================

In each access the digit bits that vary are spread over both bank bits, so the four words land in four
different banks. For example, pass 1 with j = 5 reads these words:

=========== ============== ========= ================
Word n      Set bits       Bank      Bank address
=========== ============== ========= ================
5           n2, n0         0         1
133         n7, n2, n0     1         33
261         n8, n2, n0     2         65
389         n8, n7, n2, n0 3         97
=========== ============== ========= ================

The load pairs samples n and n + 256, so the derotator works on those two together. One interpolator state covers
the samples with bit 8 clear (0 to 255, 512 to 767, 1,024 to 1,279 and 1,536 to 1,791) and the other those with
bit 8 set. Both move to a new 32-sample segment on the same beat and start it from that segment's coarse phasor,
and the second covers the bridge segment.

Twiddles
~~~~~~~~

Each twiddle word w holds quarter-wave entries w and w + 256, and the three legs have a copy each. Leg k of
butterfly j needs W^e with e = kj mod 2048 in pass 0, and its partner j + 256 needs e + 256k, which has the same
low eight bits and so lies in the same word. Each twiddle takes its word (e[7:0]), half (e[8]) and quadrant turn
(e[10:9]) from its own exponent, never from a fixed offset. For example, butterflies j = 100 and j = 356 of pass 0
both read word 44 for leg 3. Butterfly 100 needs e = 300, which is word 44, upper half, no turn. Butterfly 356
needs e = 1068, which is word 44, lower half, turned by two quadrants, so -W^44. A fixed rule of "the other half
turned by one quadrant" would give W^556 = -jW^44, wrong for all j from 86 to 170 and for 512 of the 2,048 bins.
Three single-port twiddle macros thus give each leg two twiddles per read. ``model/check_layout.py`` checks all
layouts, accesses and twiddles of all passes at P = 4 and 8 exhaustively, and fails on a wrong bank map or twiddle
rule.

Read-to-write pipeline
~~~~~~~~~~~~~~~~~~~~~~

Within a pass a word is written 9 cycles after it was read at P = 4 and 8 cycles at P = 8, against the 10
allowed. The twiddle legs are read on the same clock edge as the banks, and their words travel beside the sums.
Cycle 0 below ends with the edge at which the banks and the legs take the read address.

===== ===============================================================================================
Cycle Stage
===== ===============================================================================================
0     Bank and twiddle addresses at the macros
1     Bank and twiddle read registers
2     Read permute into butterfly order and the first sums and differences (a0 + a2, a0 - a2, a1 + a3,
      a1 - a3). Twiddle half selected and negated in 17 bits
3     Legs y0 to y3. Twiddle turned by its quadrant, before the multiply
4     Four real products per leg in radix-4 Booth multipliers, ending in carry-save form. Leg 0 is
      rounded, shifted and saturated here and waits for the others
5     Complex sums
6     Round, shift and saturate
7     Write permute into the bank write register
8     Bank write at the end of the cycle. At P = 4 the single butterfly core takes the two butterflies of an
      access a cycle apart, so the word is written at the end of cycle 9
===== ===============================================================================================

Turning the twiddle by (-j)^q before the multiply gives the same product as turning the product after it, and 17
bits hold the negation of -32,768 exactly. Pass 5 runs its radix-2 butterflies through the same stages, with the
legs taken straight from the first sums and differences and the twiddle forced to 2^15, which gives the radix-2
result exactly. Passes are separated by a drain of 10 cycles, so pass s + 1 never reads a word before pass s has
written it.

Memories
--------

All 14 macros are single-port, clocked by the ungated clk (release 2.1 gates each one, section Macro clock
gating), with all signal pins on one vertical edge in M4 and no write mask.

=========================================================== ================= ================================
Instances                                                   Macro             Holds
=========================================================== ================= ================================
``u_front.u_store.u_ram_0`` to ``u_ram_2``                  fakeram7_256x256  One symbol each, 8 samples a word
``u_fft.u_bank_a0`` to ``u_bank_a3``                        fakeram_256x64    Set A, two samples a word
``u_fft.u_bank_b0`` to ``u_bank_b3``                        fakeram_256x64    Set B, two samples a word
``u_fft.u_twiddle.u_leg_1`` to ``u_leg_3``                  fakeram_256x64    The 512 twiddle entries, entries
                                                                              w and w + 256 in word w
=========================================================== ================= ================================

Each name is the wrapper, which holds the macro as ``u_macro``.

The SRAM timing views are typical only, so a timing figure that rests on a macro path is an estimate and is
derated by 10% at sign-off.

Clocks and resets
-----------------

============ ====================================================== ========= =========================================
Clock        Source                                                 Period    Registers
============ ====================================================== ========= =========================================
clk          port ``clk``                                           0.909 ns  All others, and all 14 macros
lite_clk     clk divided by two in ``pnc_clock_div``, defined on    1.818 ns  AXI4-Lite slave and registers
             the buffer after the divider flop
fe_clk       port ``fe_clk``                                        2.034 ns  Write side of the sample FIFO
============ ====================================================== ========= =========================================

lite_clk is synchronous to clk, so paths between them are timed as ordinary single-cycle paths on the nearer edges.
A port register without reset takes ``lite_phase`` at the mean clock arrival, and the divider flop copies its
inverse while the early reset is asserted. Because ``lite_phase`` toggles every cycle, that inverse is the current
``lite_phase``. After release the divider toggles on its own. The divider is clocked at the root, so it can't be the
port register itself, and a reset port register would stop lite_clk during ``rst_n``. The modem drives
``lite_phase`` from one source to all four instances and aligns its AXI4-Lite master to it, so all instances and the
master share one phase of the half-rate clock. In test mode, clock muxes put the lite and fe registers on clk, so
scan shift has one clock.

``rst_n`` is released in a chain, so that the first clk edge never samples an unreset lite register. The pin sets
every synchronizer stage at once. Each later release waits for the earlier domain's reset, which enters its
synchronizer through the first stage's data input:

======================================================== =========================== ==========================
Step                                                     Synchronizer                clk edges after ``rst_n``
                                                                                     rises
======================================================== =========================== ==========================
Early reset released, divider runs free in phase         two stages on clk           2
Lite reset released                                      two stages on lite_clk      5 or 6
Core reset released                                      two stages on clk           7 or 8
Lite side sees the core out of reset (``core_up``)       one lite_clk register       9 or 10
AXI4-Lite readies may rise                               one lite_clk register       11 or 12
Sample FIFO's write side released                        two stages on fe_clk        7 or 8, then 2 fe_clk
                                                                                     edges
``s_axis_tready`` may rise                               one fe_clk register         one fe_clk edge later
Sample FIFO's read side released                         two stages on clk           2 clk edges after the
                                                                                     write side
======================================================== =========================== ==========================

Which of the two figures applies depends on the phase of lite_clk. The testbench releases the early, lite and core
resets at 2, 5 and 7 edges. The AXI4-Lite readies stay low until ``core_up``, so no write is acknowledged while the
clk side that performs it is still in reset. The handshake outputs are gated by the pin and their domain's
synchronized reset, so they close as soon as the pin falls. ``s_axis_tready`` is closed by either reset pin
directly. The registers themselves use
synchronous resets, because ASAP7's scan flops have no reset pin, and the clock gates are forced open while their
domain is in reset. The minimum reset lengths in the interface specification (section Resets) cover these chains
with margin. 16 clk cycles hold the clk domain for more than the 10-cycle FFT pipeline, give the lite registers
eight lite_clk edges, and last 14.5 ns. The sample FIFO's two sides need no ``fe_clk`` edge inside the pulse,
because the pin sets both of their synchronizers. If ``fe_clk`` is stopped, the write side stays in reset with
``s_axis_tready`` low until ``fe_clk`` runs again. The first ``fe_clk`` edge in reset clears the write pointer,
and the write side is released on the second edge after the core reset. The read side waits two clk edges more, so
it compares its pointer with a write pointer that has already returned to zero and never reads an entry from
before the reset. With ``fe_clk`` running, ``s_axis_tready`` rises 8 clk cycles plus 3 ``fe_clk`` cycles after
``rst_n`` rises, or one clk and one ``fe_clk`` cycle later where a first stage resolves late. The crossing's
0.909 ns bound adds at most one more clk cycle, which gives 17.2 ns at worst, inside the specification's 16 clk cycles
plus 4 ``fe_clk`` cycles (22.7 ns). If ``fe_clk`` was stopped through the release, the core reset has long settled
when it runs again, and ``s_axis_tready`` rises on its third edge. Eight fe_clk cycles (16.3 ns) cover the fe
synchronizer and the two clk stages that carry the fe reset to the read side. The write pointer is cleared only on
``fe_clk`` edges inside the ``fe_rst_n`` pulse, which is why the specification asks for ``fe_clk`` to run through
those eight cycles.

Floorplan
---------

Die size
~~~~~~~~

The die is a 3:2 rectangle (width to height). Its core, inset by 2.16 um (eight rows, forty sites) on every side,
is sized so that the standard cells, counted as they will be after the scan swap, and the macros fill 52% of it.
Each of the flops that become scan flops adds 0.0729 um2::

    A_macros = 3 x 33.25 x 84 + 11 x 16.72 x 42 = 16,103.6 um2
    A_core   = (A_cells + 0.0729 x flops + A_macros) / 0.52
    (1.5 H - 4.32) (H - 4.32) = A_core,   W = 1.5 H

The floorplan script then snaps the core to whole rows and sites. Synthesis's total of 23,750.6 um2 holds the
macros at their Liberty area of 15,823.3 um2, so its standard cells take 7,927 um2, the figure that the floorplan
counts. The first placement of the full netlist, with 10,220 flops, gave a die 272.754 um wide (run record,
First placement of the full netlist). The frozen RTL has 10,236 flops and gives a die of 272.592 x 181.710 um,
a core of 268.272 x 177.390 um and 52.02% at the floorplan, and this outline is frozen with the RTL (run record,
RTL freeze). Coordinates below are on the die, from its
lower-left corner, and the floorplan script computes them from the die it is given.

Macro placement
~~~~~~~~~~~~~~~

=================================== =========== ================ ============ ==========
Instances                           Row         West side x (um) Orientation  Pins face
=================================== =========== ================ ============ ==========
``u_ram_0``                         north       2.16             R180         east
``u_ram_1``                         north       55.46            MX           west
``u_ram_2``                         north       88.72            R180         east
``u_bank_a0``, ``u_bank_a2``        north       179.66, 225.13   R180         east
``u_bank_a1``, ``u_bank_a3``        north       208.39, 253.85   MX           west
``u_bank_b0``, ``u_bank_b2``        south       179.66, 225.13   MY           east
``u_bank_b1``, ``u_bank_b3``        south       208.39, 253.85   R0           west
``u_leg_1``                         south       105.46           MY           east
``u_leg_2``                         south       134.19           R0           west
``u_leg_3``                         south       150.93           MY           east
=================================== =========== ================ ============ ==========

The macros sit flush to the core's top or bottom edge, moved by at most one M4 track so that the clock pin lies
on a track. ``u_ram_1`` and ``u_ram_2`` abut back to back, as do ``u_bank_a1`` and ``u_bank_a2`` (and their set B
partners) and ``u_leg_2`` and ``u_leg_3``. ``u_bank_a3`` and ``u_bank_b3`` sit flush to the east edge, and
``u_leg_3`` leaves a 12 um channel to the back of ``u_bank_b0``.

Samples move from the west-edge pins through the FIFO into the sample store in the north-west, then through the
trajectory, interpolator and derotator (between ``u_ram_2`` and set A) into set A or B. The butterfly, permutes and
address generation sit in the spine between set A on the north edge and set B on the south edge (x 179.7 to
270.6, y 44.2 to 137.5). A pass carries data north to south and the next one south to north. The twiddle legs sit
on the south edge beside the butterfly's multipliers, and the bin output at its east-edge pins. The AXI4-Lite
block, the clk pin and the divider sit on the free south stretch west of the legs, and the FIFO and estimate queue
at the west edge below ``u_ram_0``.

A macro's clock and address pins lie at the top of its pin edge in R0. The north row is therefore flipped (MX, or
R180 to face east), which puts each clock pin at the south end of its channel, and the south row stays R0 or MY
with the clock pin at the channel's north end. Each macro clock pin thus faces the spine or the logic between the
rows, where a clock buffer can reach it. In R0 a north-row clock pin would sit at y = 83.7 of 84 um against the
core edge, 86 um from the nearest buffer outside its channel, with a pin slew of about 118 ps against the 60 ps
that sign-off allows.

Channels
~~~~~~~~

Facing macros leave a pin channel between them, and macros back to back abut. The channel must carry the pins'
wires out on the vertical layers that the grid leaves free (M3 at 0.036 um, 91% of M5 at 0.048 um and 80% of M7
at 0.064 um, see Power grid):

============================ ======== ================ ===================== ==========
Pair                         Channel  Pins to carry    Vertical tracks left  Use
============================ ======== ================ ===================== ==========
Two 256x64 banks             12 um    2 x 139 = 278    about 710             39%
``u_ram_0`` and ``u_ram_1``  20 um    2 x 523 = 1,046  about 1,190           88%
============================ ======== ================ ===================== ==========

The 256x64 channels have ample room. The 256x256 pair nearly fills its channel, so some of its wires will rise
to M5 and M7 and run south over the macros, whose obstructions stop at M4 and leave about 1,050 vertical tracks
free over each. This pin escape is one of the block's known risks and the first global route measures it. Each
macro has a halo of 2 um. Each of the seven channels carries a soft placement blockage, which keeps the placer's
logic out and lets repair put buffers there, such as the clock buffer and the hold buffers of the macro inputs
(the fakeram inputs need about 50 ps of hold at every corner). Taps are placed every 25 um, since the deck allows
30 um from any cell to a tap, in rows cut around the halos. The early sign-off run on the first placement passed
its tap check.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 66 10 14

   * - Edge
     - Ports
     - Count
     - Layer
   * - West
     - ``s_axis_*`` and ``est_*``, in y 2.2 to 93.5, below ``u_ram_0`` and its halo
     - 215
     - M4
   * - East
     - ``m_axis_*``, in y 46.2 to 135.5, along the spine
     - 75
     - M4
   * - South
     - ``fe_clk`` at x 5.1 in the south-west, ``clk`` at x 98.9 (6 um west of ``u_leg_1``), and the AXI4-Lite
       ports, ``irq``, ``rst_n``, ``fe_rst_n``, ``lite_phase`` and the test ports in x 8.2 to 92.9
     - 146
     - M5

Within each range the pin placer chooses the order. The scan ports keep chain order, each ``scan_in`` beside its
``scan_out``. The clk pin stays clear of the twiddle legs, beside the divider and the AXI4-Lite block. The supply
pins are the M7 straps. ``checks/check_floorplan.tcl`` holds the placed design to these edges, the outline, the
utilization, the keep-outs, the macro orientations, the chains and the routing layers, and it passed on the first
placement.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers (cells, their places, taps and fill) are frozen, and a late function fix must
be made in metal alone, on M1 to M4 and their vias, with M5 to M7 unchanged. Release 1.3 therefore adds clusters
of unused spare cells to the routed release 1.2 block. Each cluster holds the cells below, all in LVT, the flavour
of almost all of the block's logic.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Cell
     - Count
     - Area (um2)
     - Inputs tied to
   * - ``SDFHx1`` (the block's scan flop)
     - 1
     - 0.3645
     - low (D, SI, SE and CLK)
   * - ``AO22x1`` (data select)
     - 1
     - 0.1312
     - low
   * - ``XOR2x1``
     - 1
     - 0.1750
     - low
   * - ``AOI21x1``
     - 1
     - 0.1166
     - low
   * - ``OAI21x1``
     - 1
     - 0.1166
     - high
   * - ``NAND2x1``
     - 2
     - 0.0875 each
     - high
   * - ``NOR2x1``
     - 2
     - 0.0875 each
     - low
   * - ``BUFx2``
     - 1
     - 0.0729
     - low
   * - ``INVx1``
     - 2
     - 0.0437 each
     - low
   * - ``TIEHIx1`` and ``TIELOx1``
     - 1 each
     - 0.0437 each
     - drive the cluster's ``spare_N_hi`` and ``spare_N_lo``

A cluster is 12 spares and 2 tie cells, 1.502 um2 in all. Every spare input is on its own cluster's tie net, never
on a rail, and every output is open. The flop is the block's scan flop cell, so a fix that uses it joins a chain
by metal (SI from the chain, QN to the next flop, SE and CLK from a neighbour's leaf), as release 1.2's new
registers did. A plain flop with an ``AO22x1`` select and an inverter would need 0.467 um2 against 0.3645, and would stop
both chain tracers. Its clock pin is tied low, so it loads no clock net and joins no chain. The names are ``spare_N_KIND``
(``spare_12_nand2_a``, ``spare_12_flop``) and ``spare_N_tie_hi`` and ``spare_N_tie_lo``, the cells are marked
``dont_touch`` and placed FIXED, and the tie nets ``dont_touch``, so no repair uses, moves or removes them.

How many
   Release 1.2 mapped by hand onto spares in the register block needs about 16 gates and 2 flops: the DROPS
   write decode from the address and strobes (2 NAND2 and a NOR2), the toggle register and its toggle (a flop and
   an XOR2), its ``clk`` copy with its reset (a flop and a NOR2), the clear pulse (an XOR2), the counters' reset
   joined with the clear (a NOR2 and an INV for the OR, and 2 BUFx2 to drive the counter bits' reset pins, which
   the clear must take off the reset net that ``symbol_count`` shares), bit 0 of each counter counting a drop in
   the clear's cycle (2 AOI21), the write response (an OAI21), and the ID's two changed bits, which synthesis
   folded into the read data logic of ``rdata[1:0]`` (2 AO22 or AOI21). That is 15 gates and 2 flops. The
   mapping was read off the RTL and the release 1.2 ECO's list of changed registers, not tried on the netlist,
   so it is an estimate. Release 1.2's own ECO copied 179 synthesized gates for the same change. We want twice the
   hand count within reach of the unit, 30 gates and 4 flops, so at least 4 clusters near the register block.

Where
   Clusters follow the logic. The core is cut into 18 um squares, and every square with at least 8 um2 of logic
   (fill and taps left out) gets a cluster at its logic's centroid. The register block, the FFT controller and the
   clock and reset unit get a finer grid of 9 um squares: a square with 8 or more of their flops gets a cluster at
   the flops' centroid, unless another cluster is within 6.75 um. Logic still more than 20 um from every cluster
   (port buffers, cells in the pin channels between the store macros) gets a cluster at the centroid of the far
   cells around the farthest one, until none is left. Each cell then takes the nearest free sites to its cluster's
   centre: sites under fill only, none over a macro or in its 2 um halo, none under a start net's M1 shape, and
   at most one start net's M2 shape over it (none within 0.1 um for the flop, which has M2 shapes of its own), so
   that the router can reach its pins while every start net keeps its wiring. The pin channels' soft blockages
   kept only the global placer out, and logic sits in them, so spares may too.

Reach
   The reach is the longest distance, along x plus y, from any logic cell's centre to its nearest cluster's
   centre, since a metal fix on M1 to M4 runs along tracks. On release 1.3 it is 23.1 um (median 8.0 um, 99th
   percentile 16.5 um); it is over the 20 um aim where a cluster's nearest free sites lie off its centre, or where
   a cluster moved for timing. A 23 um connection on M2 and M3 adds about 3.9 fF (0.17 fF/um) and 0.9 kohm (0.04
   kohm/um, the platform's RC settings). At SS that costs an ``INVx1`` driver about 20 ps (5.1 ps/fF in its
   Liberty table at a 20 ps input slew), a ``BUFx2`` about 10 ps (2.6 ps/fF), and the wire's own delay is about
   1.8 ps (half its RC product).

Size
   The block gets 97 clusters: 1,358 cells, 145.7 um2, 1.60% of release 1.2's 9,102.6 um2 of standard cells and
   under the 2% allowed. Twelve clusters are within 20 um of a register-block flop, against the 4 wanted. The
   spares are no function: the block's size figures are those of the function cells, and the project's cell
   counts and SLVT share report unused spares on lines of their own.

The spare stage (``make spares-layout``) places the clusters, routes only the tie nets while every start net keeps
its wiring, fills the gaps again and times every start pin at every scene, on release 1.2's parasitics and on the
new extraction. A pin that loses more than 1 ps of setup or hold slack is charged to the cluster nearest its
cell, which moves 4 um (east, west, north, then south, and further on the fifth move) before the stage runs
again. The run record Release 1.3 gives the rounds.

An unused spare is told by its state, never by its name: a flop whose clock pin is driven by a tie cell and whose
outputs are open is an unused spare, and any other scan flop, whatever its name, must be on a chain. The chain
check and scan shift fail otherwise, so a fix that wires in a spare flop and leaves it off the chains fails them.
The chains hold 639 or 640 flops and the chain check allows one flop of spread, so a fix puts a new register on
one of the three 639-flop chains, or first moves a flop of its clock leaf onto one of them, as release 1.2 did.

What release 1.4 used
   Release 1.4's idle interrupt is the first fix made with the spares. It needed 10 gates and a flop: the IRQ_EN[0]
   register with its write select and reset (the flop, 2 NOR2 and an AOI21), bit 0 of the read data for the new
   register and the new ID (an OAI21, a NOR2 and an INV), and the idle term joined to the interrupt register's
   input (2 NOR2, an INV and the AO22, one of whose inputs stays on its cluster's tie-high net). That is two thirds
   of the hand count above for release 1.2's change, and it took 11 spares of 4 clusters: 6 of cluster 75, 3.3 um
   from the interrupt register, 2 of cluster 18, 1 of cluster 19 and 2 of cluster 23. NOR2 ran short first: five
   were needed and a cluster has two. The reach was enough for every signal of the register block, the farthest
   wire 13.8 um from its spare, but not for BUSY, which comes from the FFT controller 120 um away and passes the
   register block only on M5 to M7, coming down to M1 at one pin. Its nearest wire on M2 to M4 lies 26 um from the
   nearest cluster, so the net gains a 26 um branch on M3 and M4 down to cluster 23, whose INV and NOR2 form the
   idle condition beside the register block. A fix that needs a signal
   from another unit should expect to find it on the upper layers, and the spare closest to a wire of it on M2 to
   M4 is the one to use, whatever its distance from the logic that it joins.

Power grid
----------

The block has VDD and VSS only, 0.7 V at the typical corner, where the static drop may be at most 2.5% of the
supply on each rail (17.5 mV). The block takes the whole budget, because the modem's bumps land directly on its M7
straps and no grid of the modem lies between.

================================================ ============= ==========================================
Part                                             Power         Basis
================================================ ============= ==========================================
3 macros 256x256                                 30 mW         10 mW each, the specification's figure
11 macros 256x64                                 44 mW         4 mW each, the specification's figure
Standard cells                                   40 mW         assumed until the workload gives activity
Total                                            114 mW        estimate
================================================ ============= ==========================================

The modem feeds the block from bumps on a 50 um lattice for each rail, the VSS lattice offset from the VDD one by
25 um in x and y. ``flow/pdn.tcl`` chooses where the lattice lies on the die. Of the origins on a 0.5 um step it
takes the one that gives the rail with fewer bumps the most, then the one that leaves the narrowest strip without
a bump along an edge. On this die the VDD origin is (11.5, 3.5) um, which gives 24 VDD and 20 VSS bumps. The
script writes them to ``bumps.txt``, from which ``signoff/bumps.tcl`` writes sign-off's power sources. Each bump
lands on a 16 um square pad that contacts the M7 straps of its rail beneath it over the pad's whole height, so
sign-off feeds each of those straps at points 2 um apart along the 16 um landing, nine points a strap.

======== =========== ========== =================== =================== ============ =====================
Layer    Direction   Width      Pitch of one rail   VDD to VSS offset   Tracks taken Serves
======== =========== ========== =================== =================== ============ =====================
M1, M2   horizontal  0.018 um   0.54 um             0.27 um             rails        Cell rails
M5       vertical    0.12 um    5.4 um              2.7 um              9%           Rails, macro M4 pins
M6       horizontal  0.544 um   5.0 um              2.5 um              28%          Spreading in x
M7       vertical    0.544 um   7.143 um (50/7)     3.571 um            20%          Bump landing, pins
======== =========== ========== =================== =================== ============ =====================

The M7 pitch follows from the bumps. The two lattices are 25 um apart in x, which is 3.5 pitches of 50/7 um, so
with the VDD straps on the VDD bump columns every VSS bump also falls on a strap of its own rail. A pad reaches
8 um either side of its bump, so it covers the strap under the bump and the one on either side, three straps of
its rail. The M6 to M7 via arrays use a cut pitch of 0.34 x 0.08 um, because the default arrays set the cuts closer
than the deck allows.

The lattice leaves one rail without a bump column near two edges. Here VSS has five columns to VDD's six, and its
outer columns stand 34 um inside the west and east core edges, where the store and the east FFT banks draw their
current. That current must cross the strip in x, which only M6 does well. So wherever a rail's outer column is
more than a quarter pitch (12.5 um) from the core edge, ``flow/pdn.tcl`` adds a second M6 strap of that rail in
the gap above each of its own, from the edge to 8 um past the column, and joins it to the rail's M5 and M7 straps
with the grid's vias. On this die that is 35 VSS straps in each of the two strips, over the store, the east banks
and the east edge's logic. Without them the second sign-off's layout read 2.45% on VSS at bank a3 and 1.57% on VDD.
Sign-off on the closure run's layout, with them, read 1.66% and 1.58% (run record, Closure run).

The kit's extraction rules give 0.46, 0.38 and 0.40 ohm a square on M5, M6 and M7. The deck limits M6 and M7 to
0.64 um, and widths must be odd multiples of the minimum, so 0.544 um is the widest strap and also the one that
carries the most current per blocked track. A 0.544 um strap blocks 11 routing tracks and a 0.12 um M5 strap 5,
counting the 0.072 um spacing that wide metal needs.

A static analysis of the grid as built, with the macros' 74 mW and 40 mW in the cells, gives 1.21% on VDD and
1.88% on VSS against 2.5% (estimate). VSS is the poorer rail because it has 20 bumps to VDD's 24. The landing
model matters. With one source point a bump, the same grid reads 2.92% and 4.76%, so the sign-off sources are
the straps under each pad, fed along the landing as the integration notes define them. Sign-off's IR check on
the routed layout, with the workload's power, replaces these figures.

The grid takes 20% of the M7 tracks and 28% of M6 (42% in the two VSS edge strips). Across the spine that leaves about 1,140 vertical tracks on M7
and 1,050 horizontal tracks on M6, beside 2,530 on M3, 1,730 on M5 and 1,950 on M4. Each set moves 552 pin wires
(four banks of 138) into the spine, about 10% of the vertical tracks across its edge. The crossbar's load is
local, at the permutes and multipliers, and the first global route gives its real congestion.

Clock tree
----------

clk enters on the south edge west of the twiddle legs. One tree reaches all flops and the 14 macro clock pins,
with insertion of at most 350 ps on clk and 420 ps through the divider, and skew of at most 80 ps, at the slow
corner. The tree runs on M5 with strong buffers. Its root buffer stands beside the pin, and its trunk goes north into
the spine, where most sinks are. The macro clock pins hang on the register tree at their channel mouths, so that the macros are clocked with
their neighbouring flops. We expect a mean arrival of about 300 ps (estimate). fe_clk has its own small tree from
its pin at the south-west. Clock gates (``pnc_clock_gate``, an ICGx1 cell with its test enable on ``scan_en``)
stop the trajectory, derotator, butterfly and output registers when idle.

The divider and its test mux sit beside the clk pin and are clocked from the root of the tree, ahead of the
balanced part. The lite tree is then balanced to land near the clk sinks' mean arrival, which keeps the lite-to-clk
paths at full cycle and lite_clk within its limit:

====================================== ====================== ======================
Step (slow corner, estimates)          Divider at a leaf      Divider at the root
====================================== ====================== ======================
clk pin to divider clock pin           300 ps                 30 ps
Divider clock to QN                    60 ps                  60 ps
Buffer carrying the generated clock    28 ps                  28 ps
Test mux                               30 ps                  30 ps
lite tree                              70 ps (two levels)     about 150 ps
Arrival at the lite registers          about 490 ps           about 300 ps
Limit                                  420 ps                 420 ps
====================================== ====================== ======================

The project's clock check measures insertion and skew in func at the slow corner, and clock slew at both corners in
both modes, on the routed layout. On release 1.1 clk reaches its flops at 258.2 ps on average and 294.3 ps at the
latest, lite_clk its registers at 235.7 and 298.4 ps, and clk and lite_clk together have 42.3 ps of skew. The tree builder
also balances the lite and fe registers through their test muxes, so in shift they landed at 246 to 254 ps against 243
to 267 ps for a sample of every tenth other register (slow corner, second sign-off's layout). Sign-off checks the clock pin slew (60 ps at the
typical corner).

DFT
---

The block has full scan with 16 chains of 639 or 640 flops. They are stitched twice. The first stitch, by location
after the first global placement, lets placement see the scan nets. Once the clock tree is built the chains are
stitched again by clock-tree leaf, since a scan link is QN straight into SI and only one clock-to-output stands
against the skew between its two flops. Consecutive flops then share a leaf driver, a leaf's neighbours in the chain
hang off the same parent, and each chain takes whole leaves in ascending x, running up the west half of its strip
and down the east half. On the release 1.0 layout 4,939 of the 10,219 links joined flops on different leaves; the
second stitch leaves about 580.

Both stitches keep each clock's flops (clk, lite_clk, fe_clk) together, and every chain starts and ends on clk
flops, since the scan ports are timed on clk. The lite and fe flops go into the clk order in pieces of at most 300
flops, a chain length apart. The divider register stays out of scan: in test mode the lite registers take clk
through their mux, so its state reaches no capture. ASAP7's scan flops (SDFH) have only a QN output, so each stage
inverts, and the scan-shift simulation predicts each chain's output from its length. Reset synchronizer flops use
the asynchronous-reset cell and stay out of the chains, a synchronizer's first stage goes right ahead of the stage
it feeds, and no chain ends on one. In test mode the lite and fe registers run on clk, and each reset synchronizer
passes its pin through one AO22 cell.

Modes
-----

======= ======================================================== ============================== ==================
Mode    Clocks                                                   Case analysis                  Ports
======= ======================================================== ============================== ==================
func    clk 0.909 ns, lite_clk generated at the divider's        ``test_mode`` = 0,             As in Timing at
        buffer, fe_clk 2.034 ns                                  ``scan_en`` = 0                the ports
shift   clk at 10 ns on all registers                            ``test_mode`` = 1, ``scan_en`` 3.0 ns each way
                                                                 left free
======= ======================================================== ============================== ==================

``scan_en`` is left free in the shift mode, so both the shift paths and the capture paths at 100 MHz are timed.
Held at 1, it would leave untimed the capture paths between registers that share a clock only in test mode. Setup
uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Setup is signed off at the slow corner (0.63 V,
100 C) and hold at the slow and fast corners, with 5% OCV on cells and nets and 10% on the SRAMs.

Timing at the ports
-------------------

Each interface's external delay applies to its inputs and outputs alike and counts from the mean clock arrival
at the block's registers. Each port is driven by a BUFx4 (LVT) and loaded with 10 fF. The internal budget is the
period less the external delay and the 27 ps of setup uncertainty.

======================================== ========== ========= ================= ===================
Interface                                Clock      Period    External delay    Inside the block
======================================== ========== ========= ================= ===================
Samples (``s_axis_*``)                   fe_clk     2,034 ps  815 ps            1,192 ps
Estimates (``est_*``)                    clk        909 ps    410 ps            472 ps
Bins (``m_axis_*``)                      clk        909 ps    455 ps            427 ps
AXI4-Lite (``s_axil_*``, ``irq``)        lite_clk   1,818 ps  730 ps            1,061 ps
``lite_phase``, resets, test ports       clk        909 ps    454.5 ps (half)   427 ps
All ports in shift                       clk        10,000 ps 3,000 ps          6,973 ps
======================================== ========== ========= ================= ===================

The estimate and bin paths leave room for little more than a register at the pin, so each port on clk is registered
next to it. Those registers are clocked near the mean arrival, as sign-off requires of registers on port paths. The
resets are asynchronous, and every path from their pins, into the synchronizers and to the handshake outputs that
they close, is bounded to two periods of the pin's clock.

Flow
----

The seven-layer set-up is made at build time from the installed kit by a script that only removes M8, M9 and
their vias from the technology, routing, grid and extraction views. The flow then runs these stages, each a
script of its own:

#. Synthesis at the slow corner, with LVT, RVT and SLVT cells (SLVT at most 28% of cells), the clock gates kept,
   and flops that have a scan twin.
#. Floorplan: die from the formula above, macros placed by query, halos, channel blockages, taps, pins by edge.
#. Power grid as above, with the bump lattice and the supply pins on M7.
#. Scan flop swap, global placement, scan stitching by location into 16 chains.
#. Repair, clock tree, port constraints read again on the built tree, scan stitched again by leaf, repair of slew,
   load and setup.
#. Global route and repair of slew and load, detailed route, extraction, hold repair, detailed route of the changed
   nets, fill, ECO, final views.

Sign-off runs the installed command on the configuration in ``signoff/`` in the func and shift modes. Our own
scripts cover the scan shift simulation through each chain, a four-state simulation in which no control output is
unknown after reset, insertion delay and skew, the Vt mix, the floorplan targets and that no GDS shape lies above
M7. CI runs the design and bench checks, the flow through global placement, the equivalence of that netlist with
the RTL, the early sign-off run and the floorplan check. The run record keeps each deciding run and its figures.

Closure
-------

Hold is padded once, after detailed routing, on the extraction that sign-off also runs, and the changed nets are
then routed again. The earlier stages repair slew, load and setup only. The repair pads only the endpoints under
its margin, which is set from a measurement. ``make hold-correlation`` joins the flow's worst hold slack at every
endpoint with sign-off's own table for the same mode and corner. Near the worst slack (within 30 ps) the repair's
view of an endpoint, taken as the repair leaves it with the new wires still estimated, was at most 5.2 ps above
sign-off's on the trial layout of run record Hold slack of the flow against sign-off:

========= ========= ========= ========= ==========
Scene     Endpoints Median    99%       Highest
========= ========= ========= ========= ==========
func SS   9,010     +0.2 ps   +1.6 ps   +3.8 ps
func FF   16,271    +0.1 ps   +1.7 ps   +4.4 ps
shift SS  8,595     +0.2 ps   +1.6 ps   +5.2 ps
shift FF  16,347    +0.1 ps   +1.6 ps   +4.4 ps
========= ========= ========= ========= ==========

The margin is the highest difference and a guard of 2 ps for another layout, 7.2 ps. On the release 1.1 layout
the highest difference was 4.8 ps. Sign-off's hold slack then
includes the specified 8 ps of uncertainty on top. Before the flow used sign-off's extraction the highest
difference was 10.4 ps, at an SRAM data pin, because the layout tool's own extractor gave 12% more capacitance.
Endpoints where the flow sees less slack than sign-off (down to 27 ps, at output ports and a few AXI4-Lite paths,
whose port budgets count from another reference register) cost buffers but no sign-off slack.

Compact derivative
------------------

The modem top gives each of its four instances a slot of 243.000 x 162.000 um, 20.5% less area than the die of
releases 1.0 to 1.4. Release 2.0 fills that slot with release 1.4's function (the patched RTL that release 1.4
signs off, ID 0x504E4303) laid out anew by the same flow, from synthesis to GDS. Only the settings below differ;
they stand in ``flow/compact.tcl``, which every stage reads when the derivative is built (``make compact-layout``).
Every other target is release 1.4's. The integration notes (Release 2.0) say how the two are told apart.

.. image:: layout_compact.png
   :width: 480
   :alt: Layout of the compact derivative

The picture (``make compact-picture``, from the routed layout of the derivative) shows the store in the north-west,
set A on the north and set B on the south edge of the east side, the twiddle legs on the south edge, and the logic
in the band below the store and in the spine. The red squares mark the 86 spare clusters. The eight pin channels
are the light strips between the macros, and the one east of the store runs its whole height.

Die and utilization
~~~~~~~~~~~~~~~~~~~

The slot fixes the die, so the derivative gives it to the floorplan script as a setting in place of the formula of
section Die size. The core keeps the 2.16 um margin, which leaves 238.680 x 157.680 um, exactly 4,420 sites by 584
rows. The script stops if a given die does not leave whole rows and sites. The utilization then follows from
release 1.4's patched synthesis:

=========================================================== ============
Part                                                        Area (um2)
=========================================================== ============
Standard cells of the patched synthesis                     7,913.4
Scan swap, 10,238 flops at 0.0729 um2                       746.4
14 macros                                                   16,103.6
Sum at the floorplan                                        24,763.4
Core, 238.680 x 157.680 um                                  37,635.1
Utilization at the floorplan                                65.80%
=========================================================== ============

The floorplan check holds the utilization to 65.80% (within 0.5 points) and the die to the slot. The spare
clusters, which go in after the clock tree (Spare clusters below), add 140.4 um2, 0.37 points more.

Macro placement
~~~~~~~~~~~~~~~

The macros keep release 1.x's rules: the store in the north-west, set A on the north edge and set B on the south
edge around the butterfly spine, and the twiddle legs on the south edge beside the multipliers. The same floorplan
script places them, so the positions follow from the narrower core:

=================================== =========== ================ ============ ==========
Instances                           Row         West side x (um) Orientation  Pins face
=================================== =========== ================ ============ ==========
``u_ram_0``                         north       2.16             R180         east
``u_ram_1``                         north       55.46            MX           west
``u_ram_2``                         north       88.94            R180         east
``u_bank_a0``, ``u_bank_a2``        north       149.69, 195.37   R180         east
``u_bank_a1``, ``u_bank_a3``        north       178.42, 224.10   MX           west
``u_bank_b0``, ``u_bank_b2``        south       149.69, 195.37   MY           east
``u_bank_b1``, ``u_bank_b3``        south       178.42, 224.10   R0           west
``u_leg_1``                         south       75.28            MY           east
``u_leg_2``                         south       104.00           R0           west
``u_leg_3``                         south       120.96           MY           east
=================================== =========== ================ ============ ==========

The store's macros are 84 um tall, more than half of the 157.68 um core, so they cannot stack, and the store
stays one row. ``u_ram_2`` now ends at x 122.19 and ``u_bank_a0`` starts at 149.69, which leaves 27.5 um where
release 1.x had 57.1 um. Logic in so narrow a strip would crowd the 523 pins that face it, so the gap becomes a
pin channel (next section). On the final layout the placer put the trajectory in the south-west beside the
estimate queue, and the interpolator and derotator in the band below the store (about y 40 to 80), between the
sample FIFO at the west edge and the spine. The spine is 91.2 um wide and 73.7 um tall (x
149.7 to 240.8, y 44.2 to 117.8), against 93.4 um of height on release 1.x.

Channels
~~~~~~~~

The derivative has eight pin channels, each under a soft placement blockage:

================================== ======== ======== =============== ===================== =========
Pair                               Channel  Length   Pins to carry   Vertical tracks left  Use
================================== ======== ======== =============== ===================== =========
``u_ram_0`` and ``u_ram_1``        20 um    84 um    2 x 523         about 1,190           88%
``u_ram_2`` and ``u_bank_a0``      27.5 um  84 um    523             about 1,400           37%
Six pairs of 256x64 macros         12 um    42 um    2 x 139         about 710             39%
================================== ======== ======== =============== ===================== =========

Spare clusters stand in the channels too, since repair puts buffers there and a cluster must lie within 20 um of
every logic cell. On release 2.0, 21 of the 86 clusters stand in channels (six in each store channel), and on
release 2.1, 23 of 87 (seven in each store channel and nine in the six bank and leg channels). Their tie wiring
there is 175 um on M2 to M4 on release 2.1 (``make gated-channel-spares``), about 54 um in each store channel
against its 84 um height and about 1,190 free vertical tracks, so they take no track that the pins need.

The channel between the store and set A runs the store's whole height, also where set A no longer faces it. On
the first trial its blockage covered only the 42 um beside set A, and global routing was left with 45 tracks of
overflow on M6 over the store's east pin edge. Blocking the whole edge halved it (run record Release 2.0). The floorplan script makes a gap under 30 um with pins facing it a channel (``max_channel_gap``), so release
1.x's 57.1 um gap stays logic and its floorplan is unchanged. The floorplan check counts the channels of the layout
it reads against ``pin_channels`` (7 on release 1.x, 8 here).

The blockages leave the global placer 13,700 um2 of rows for 8,940 um2 of cells after its timing-driven
inflation, 65.2%, so the derivative's placement density is 0.70 against release 1.x's 0.60. Each set still moves
552 pin wires into the spine. Across each of the spine's long edges, 91.2 um wide as before, about 2,530 tracks on
M3, 1,730 on M5 and 1,140 on M7 run north to south, so the crossbar takes about 10% of them. Across its short
edges the horizontal tracks fall with the spine's height, to about 1,540 on M4 and 830 on M6.

M6 runs over the store beside its pins, where its power straps leave the fewest tracks. Global routing keeps back
25% of the tracks on M2 to M5 for detailed routing and 15% on M6 and M7, which carry long wires with no pins to
reach, and the first global route is then free of overflow.

Pin edges
~~~~~~~~~

The pin ranges follow from the macros as on release 1.x:

====== =============================================================================== ===== =====
Edge   Ports and range                                                                 Count Layer
====== =============================================================================== ===== =====
West   ``s_axis_*`` and ``est_*``, y 2.2 to 73.8, below ``u_ram_0`` and its halo        215   M4
East   ``m_axis_*``, y 46.2 to 115.8, along the spine                                  75    M4
South  ``fe_clk`` at x 5.2, ``clk`` at x 69.3 (6 um west of ``u_leg_1``), the          146   M5
       AXI4-Lite ports, ``irq``, ``rst_n``, ``fe_rst_n``, ``lite_phase`` and the test
       ports in x 8.2 to 63.3
====== =============================================================================== ===== =====

Power grid
~~~~~~~~~~

The grid is release 1.x's (M1 and M2 rails, M5, M6 and M7 straps, the bumps on a 50 um lattice for each rail) and
``flow/pdn.tcl`` chooses the lattice's origin by the same rule. On this die the VDD origin is (9.0, 6.0) um, which
gives 20 VDD and 15 VSS bumps against 24 and 20. VSS has no bump column within 31.8 um of the west edge and VDD
none within that of the east edge, both more than a quarter pitch, so the edge straps' rule adds 31 VSS M6 straps
from the west edge to x 42.0 and 31 VDD M6 straps from x 201.0 to the east edge.

The block draws about the same 136 mW from fewer bumps. If the drop scaled with the current a bump carries,
release 1.4's 1.57% (VDD) and 1.66% (VSS) would become 1.9% and 2.2% (estimate). The distances from the logic to
its nearest bump shrink with the die, however, and sign-off's IR check on the first routed trial read 1.48% on VDD
(at ``u_bank_a3``) and 1.60% on VSS (at ``u_leg_2``), against 2.5% (run record Release 2.0).

Clock tree
~~~~~~~~~~

The tree is built as on release 1.x, with clk's pin west of the legs and the divider at the root. The die is 11%
smaller on each side, so the trunk is shorter, and we expected the latest clk arrival to stay under release 1.4's
294 ps (estimate). On the first routed trial clk reached its flops at 237.8 ps on average and 271.6 ps at the
latest, the macros at 211.1 and 231.5 ps, and lite_clk its registers at 284.4 ps at the latest, with 43.6 ps of skew
(SS, against 350 ps, 420 ps and 80 ps).

Spare clusters
~~~~~~~~~~~~~~

Release 1.3's clusters serve, revised where release 1.4's fix found them short. That fix needed five NOR2 where
a cluster has two, so a cluster now has three NOR2, and also a third INV (0.044 um2), since the spare flop has only
a QN output and an OR or an AND made from a NOR2 or a NAND2 needs an inverter too. A cluster is then 14 spares and
two tie cells, 1.633 um2. The clusters are found as in section Spare cells, over the placed logic, and go in after
the clock tree stage has stitched the chains again and before global routing (``flow/place_spares.tcl``). No spare
flop joins a chain, and the chain check tells the unused ones by their state. A cluster can land off its target
where the sites there are taken, so the stage repeats the search for far logic on the placed clusters until every
logic cell is within 20 um.

The derivative has 86 clusters (12 of them on the finer grid over the register block and the control units), 1,376
cells and 140.4 um2. The reach is 19.95 um at most, 15.90 um at the 99th percentile and 7.89 um at the median.
Because the router lays every net after the spares are placed, a fix finds the same wiring near a cluster as
anywhere else, unlike release 1.3, whose spares were fitted into a routed block. A signal from another unit, such
as BUSY on release 1.4, may still pass the register block only on M5 to M7. The reach holds for the logic cells,
not for such wires, so a fix should still take the spare closest to the net's wiring on M2 to M4.

Scan chains
~~~~~~~~~~~

The chains are stitched twice as on release 1.x, 16 chains of 639 or 640 flops. The derivative has 10,238 flops,
so two chains hold 639. Release 1.4's fix had to move flops across six chains, because its new ``lite_clk``
register found no short chain among the chains that hold ``lite_clk`` flops (design review I1). The derivative
therefore makes the chain that holds the middle of the ``lite_clk`` piece one of the two short ones
(``scan_room_clock``), and puts the other short chain last. A later ``lite_clk`` register can then join that chain
beside a flop of its own leaf, with no flop moved. The chain check names the chain and fails if it has no room.

Macro clock gating
------------------

Release 2.0 signs off at 136.1 mW at the typical corner on the workload run, and 117.7 mW of that is the 14
macros. 74 mW is the specification's stated macro power (10 mW for each 256x256 and 4 mW for each 256x64), which
sign-off adds to each instance and which no design change can recover, and about 1.8 mW is their leakage. The rest,
about 41 mW, is their clock pins. The kit's macro views charge 1.345 pJ on each rising and each falling clock edge,
whether ``ce_in`` is high or not, which makes 2.96 mW for a macro clocked on every cycle of 0.909 ns. Every macro's
clock ran on every cycle, although the store is accessed on a few percent of the cycles, the twiddle legs only in
the butterfly passes and the banks of one set at most every second cycle. Release 2.1 is release 2.0 with each
macro's clock gated off on the cycles that do not access it, laid out anew on the same slot by the same flow. The
RTL change goes on a copy (``eco/gating/rtl.patch`` after releases 1.2's and 1.4's patches), as for releases 1.2
and 1.4, and ``rtl/`` stays frozen. The integration notes (Release 2.1) say how the two are told apart.

.. image:: layout_compact_gated.png
   :width: 480
   :alt: Layout of release 2.1 with the macro clock gates marked

The picture (``make gated-picture``, from the routed layout of release 2.1) marks the 14 macro clock gates in red.
Each stands in the logic at the mouth of the channel that its macro's pins face, beside the macro's clock pin.

Accesses and power
~~~~~~~~~~~~~~~~~~

The workload runs a symbol every 4,578 clk cycles, the rate at which the front end delivers samples (section
Symbol schedule). From the schedule at P = 4, a symbol makes these accesses, and the gate count bench
(``make gated-gate-count``, below) counted them on the workload run:

================ ===================================================== ============ ============ ====================
Group            Accesses a symbol                                     Share of     Power saved  Share on the
                                                                       cycles       (estimate)   workload run
================ ===================================================== ============ ============ ====================
Store, 3 macros  256 word writes and 256 word reads, in the slot that  5.6%, 5.6%,  8.5 mW       4.8%, 5.4%, 0%
                 the symbol takes                                      0%                        (4.4%, 4.4%, 0%)
Legs, 3 macros   5 radix-4 passes of 256 reads (pass 5 takes no        28.0% each   6.4 mW       28.0% (22.5%)
                 twiddle)
Banks, 8 macros  1,024 load writes, 6 passes of 2,048 reads and        39.1% each   14.4 mW      38.4% set A, 39.8%
                 writes, 1,024 output reads, so 14,336 over 8 banks                              set B (30.7%)
Total                                                                               29.3 mW
================ ===================================================== ============ ============ ====================

The measured shares are those between the first and the last completed symbol, and in parentheses those of the
whole run, which also holds the twiddle load, the first symbol's arrival and the drain. A symbol takes the lowest
free slot of the store, and at this rate each symbol has been loaded before the one after next arrives, so slots 0
and 1 take turns and ``u_ram_2`` is used only when two symbols wait. The store's saving depends only on its 512
accesses a symbol, whichever macros take them. At P = 4 a set is accessed on every second cycle of a pass, and a
load beat writes two banks of the free set while an output read reads two of the other, so each bank is busy on
39% of the cycles, not on the cycles of its set's phases alone. The saving of a group is its macros' clock power,
2.96 mW each, times the share of cycles without an access. That takes the block from 136.1 mW to about 107 mW,
plus the 14 gates. The goal of release 2.1's sign-off is 112.0 mW (``signoff/labasa_pnc_compact_gated.toml``).
With the gates of any one group stuck open the block would read about 121 mW (banks), 115 mW (store) or 113 mW
(legs), so the goal fails for each of them, and the power table by macro (``make gated-power-table``) shows each
group's saving. Sign-off's workload run is the whole run, so it saves more than the steady estimate (run record
Release 2.1).

Gates and enables
~~~~~~~~~~~~~~~~~

Each SRAM wrapper holds its macro's gate (``u_gate``, a ``pnc_clock_gate`` as for the other clock gates), so there
is one gate per macro, 14 in all, and the macro's clock pin takes the gated clock. Each gate is enabled by the
register that drives its macro's ``ce_in``, which is unchanged:

=================================================== ======================= =============================================
Macros                                              Enable                  Accesses it covers
=================================================== ======================= =============================================
``u_front.u_store.u_ram_0`` to ``u_ram_2``          ``ram_enable[k]``       Sample word writes and load reads
``u_fft.u_bank_a0`` to ``u_bank_b3``                ``bank_enable[k]``      Pass reads and writes, load writes, output
                                                                            reads
``u_fft.u_twiddle.u_leg_1`` to ``u_leg_3``          ``access | leg_read``   Twiddle writes and reads over AXI4-Lite, the
                                                                            butterfly's reads
=================================================== ======================= =============================================

A gate per set would clock two idle banks on each load beat and each output read, 1,024 cycles a symbol, since a
beat accesses two of a set's four banks. A leg gate enabled by the butterfly's reads alone would give the legs no
edge on a twiddle read over AXI4-Lite (entry r at 0x800 + 4r while BUSY is low), and the read-back would return the
previous word. The store has no read other than the load. No flop is added, so the chains stay 16 of 639 or 640.

Enable timing
~~~~~~~~~~~~~

The gate is a latch and an AND. The latch is open while the clock at the gate is low, so the enable must settle
before the rising edge at the gate, which stands upstream of the macro's pin. Each enable comes from registers on
the ungated clk through an OR, so it has a full cycle less the gate's setup. The worst path into each
enable starts at the core reset's synchronizer, whose net reaches every gate through the ``| reset`` term. At
placement the enables had 405.9 to 578.5 ps of setup slack (SS, ideal clocks, ``make gated-macro-gates``), and on
the final layout 328.9 to 505.2 ps at SS and 119.7 to 190.7 ps of hold slack at FF. Sign-off's timing gives
334.4 to 508.6 ps of setup slack at SS and 119.0 to 189.6 ps of hold slack at FF (``make gated-enable-slack``).

Reset and scan
~~~~~~~~~~~~~~

The gates stay open while their domain is in reset (``enable | reset``), as the other clock gates do, so that a
macro sees edges during reset exactly as before, with ``ce_in`` low. In scan shift the test enable (``scan_en``)
opens every gate, so the macros take every shift clock, as on release 2.0. The registers that drive ``ce_in`` and
``we_in`` are in the chains, so during shift the macros read and write whatever the chains pass through those
registers. No test relies on the macros' contents, and their read data reach only registers that the next shift
overwrites. The gate count bench counts only cycles with reset and ``scan_en`` low.

Clock tree
~~~~~~~~~~

The gates stand beside their macros' clock pins, 2.8 to 6.4 um away on the final layout (``make
gated-macro-gates``). The tree builder takes each gate as a sink of the register tree and puts one buffer between
the gate and its macro. We expected the macros' clock pins to move later by the gate's delay, about 30 ps, and
hold on the macro inputs to get worse. The tree builder balanced the gated branches instead. On the final layout
the gates are clocked at 151.6 to 160.6 ps and the macro pins at 211.8 to 218.4 ps (mean 215.1 ps, latest 235.3
ps), against a mean of 243.0 ps at the flops, so the macros keep release 2.0's lead of about 28 ps over the flops
(SS, ``make check-clock-tree``). At FF the registers that launch into each macro are clocked within 9 ps of the
macro. The worst hold slack on a macro input is +7.5 ps in the flow's timing (``make macro-hold``) and +6.3 ps in
sign-off's, on a store address.
