Labasa-PNC plan
===============

Labasa-PNC removes the phase noise of one 200 MHz FR2 carrier in the time domain. It builds each symbol's phase
trajectory from the pilot estimator's five coefficients, derotates the symbol's 2,048 samples by the conjugate of
that trajectory, and transforms the corrected symbol with a 2,048-point FFT for the equalizer. The modem carries
four identical instances, one per carrier. We build it as one flat hardened block, ``labasa_pnc``, on ASAP7 with
seven metal layers (M1 to M7) at 1.1 GHz, with about 50,000 cells (estimate) and 14 SRAM macros. There are no
partitions, because the FFT crossbar is best optimized without a boundary through it.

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
       estimate
   * - Interpolator
     - ``pnc_interp``
     - clk
     - Linear interpolation, 32 samples a segment, and the bridge segment over 32 + N_CP samples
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

P is the FFT parallelism (parameter ``FFT_PAR``) in samples a cycle. The RTL is written for 4 and 8, and both are
counted at the first synthesis. P is then fixed at the one nearer 50,000 cells. P = 2 is left out, because its
latency of about 7,500 cycles misses the 6,000 allowed and its read-to-write pipeline would pass 10 cycles. The
figures below are for P = 4.

Symbol schedule
---------------

Symbol m starts when it is completely stored, it is paired with its estimate and a bridge (or its estimate
carries ``est_last``), ENABLE is set, the previous transform has finished its last pass, and no twiddle access is
in progress.

================================================================= ==================
Step                                                              Cycles at P = 4
================================================================= ==================
Trajectory, 65 points of four products by one complex multiplier  about 270
Load: read the store, interpolate, derotate, write the free set   512
Passes: five radix-4 and one radix-2, each 512 plus a drain of    at most 3,132
at most 10
Output, two bins a beat                                           1,024
================================================================= ==================

From the acceptance of the estimate of m + 1 to the first bin of m, the block needs 270 + 512 + 3,132 plus a few
cycles of read latency, about 3,920 cycles against the 6,000 allowed (estimate for the trajectory). Symbol m's
result ends in the set it was loaded into, because there are six passes. While m is sent from that set, the
trajectory and load of m + 1 (782 cycles) run into the other set and hide under the 1,024 output cycles. Pass 0
of m + 1 writes the set that m is read from, so it waits for m's last beat. One symbol thus takes 3,132 + 1,024 =
4,156 cycles when symbols queue up, and 4,938 when they arrive one at a time, against the 9,800 of one symbol
period. At P = 8 the load takes 256 cycles and the passes 1,596, so the latency falls to about 2,130 cycles.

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
bit 8 set. Each reloads from the coarse phasors at every 256-sample jump, and the second covers the bridge segment.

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

Within a pass a word is written at most 10 cycles after it was read. The twiddle words are read with the bank
words and travel beside the sums.

===== ===============================================================================================
Cycle Stage
===== ===============================================================================================
0     Bank and twiddle addresses registered in the macros
1     Bank read register
2     Read permute and butterfly sums
3     Legs (differences turned by -j)
4     Twiddle multiply, partial products
5     Twiddle multiply, complex sums
6     Scale, round and saturate
7     Write permute into the bank write register (at P = 4 the second butterfly of the access a cycle later)
8, 9  Bank write (9 at P = 4 for the second half of the access)
===== ===============================================================================================

One cycle is left spare under the limit. Passes are separated by a drain of the pipeline, so pass s + 1 never
reads a word before pass s has written it.

Memories
--------

All 14 macros are single-port, clocked by the ungated clk, with all signal pins on one vertical edge in M4 and no
write mask.

=========================================================== ================= ================================
Instances                                                   Macro             Holds
=========================================================== ================= ================================
``u_store/u_ram_0`` to ``u_ram_2``                          fakeram7_256x256  One symbol each, 8 samples a word
``u_fft/u_bank_a0`` to ``u_bank_a3``, ``u_bank_b0`` to      fakeram_256x64    Sets A and B, two samples a word
``u_bank_b3``
``u_twiddle/u_leg_1`` to ``u_leg_3``                        fakeram_256x64    The 512 twiddle entries, entries
                                                                              w and w + 256 in word w
=========================================================== ================= ================================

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

lite_clk is synchronous to clk, so paths between them are timed as ordinary single-cycle paths on the nearer
edges. The divider flop follows the ``lite_phase`` input while the early reset is asserted and toggles on its own
after release. The modem drives ``lite_phase`` from one source to all four instances and aligns its AXI4-Lite
master to it, so all instances and the master share one phase of the half-rate clock. In test mode, clock muxes
put the lite and fe registers on clk, so scan shift has one clock.

``rst_n`` is released in a chain, so that the first clk edge never samples an unreset lite register:

======================================================== =========================== =========================
Step                                                     Synchronizer                Done by (clk cycles after
                                                                                     ``rst_n`` rises)
======================================================== =========================== =========================
Early reset released, divider runs free in phase         two stages on clk           2
Lite reset released                                      two stages on lite_clk      at most 6
Core reset released                                      two stages on clk           at most 8
Lite side sees the core out of reset (``core_up``)       one lite_clk register       at most 10
AXI4-Lite readies may rise                               one lite_clk register       at most 12
======================================================== =========================== =========================

The AXI4-Lite readies stay low until ``core_up``, so no write is acknowledged while the clk side that performs it is
still in reset. Each reset synchronizer asserts its output at once from the pin, and the handshake outputs are
gated by those asynchronous outputs. The registers themselves use synchronous resets, because ASAP7's scan flops
have no reset pin, and the clock gates are forced open while their domain is in reset. The minimum reset lengths in
the interface specification (section Resets) cover these chains with margin. 16 clk cycles hold the clk domain for
more than the 10-cycle FFT pipeline, give the lite registers eight lite_clk edges, and last 14.5 ns, which
is more than the three fe_clk cycles (6.1 ns) that the FIFO's far side needs. Eight fe_clk cycles (16.3 ns) cover
the fe synchronizer and the two clk stages that carry the fe reset to the read side.

Floorplan
---------

Die size
~~~~~~~~

The die is a 3:2 rectangle (width to height). Its core, inset by four rows (1.08 um) on every side, is sized so
that the standard cells of the scan netlist (before buffering and the tree) and the macros fill 52% of it::

    A_macros = 3 x 33.25 x 84 + 11 x 16.72 x 42 = 16,104 um2
    A_core   = (A_cells + A_macros) / 0.52
    (1.5 H - 2.16) (H - 2.16) = A_core,   W = 1.5 H

With 7,000 um2 of cells (estimate) the core is 44,430 um2, the die 260.9 x 173.9 um and the core
258.7 x 171.7 um. At 5,000 um2 the die would be 249.4 x 166.3 um and at 9,000 um2 271.8 x 181.2 um. The real cell
area comes from the first synthesis, the run record keeps the outline, and it is frozen at RTL freeze. The
coordinates below are for the 7,000 um2 estimate and are measured from the core's lower-left corner. The floorplan
script computes them from the die it is given.

Macro placement
~~~~~~~~~~~~~~~

=================================== =========== ================ ============ ==========
Instances                           Edge        West side x (um) Orientation  Pins face
=================================== =========== ================ ============ ==========
``u_ram_0``                         north       0                R180         east
``u_ram_1``                         north       53.3             MX           west
``u_ram_2``                         north       86.5             R180         east
``u_bank_a0``, ``u_bank_a2``        north       167.8, 213.3     R180         east
``u_bank_a1``, ``u_bank_a3``        north       196.5, 242.0     MX           west
``u_bank_b0``, ``u_bank_b2``        south       167.8, 213.3     MY           east
``u_bank_b1``, ``u_bank_b3``        south       196.5, 242.0     R0           west
``u_leg_1``                         south       93.7             MY           east
``u_leg_2``                         south       122.4            R0           west
``u_leg_3``                         south       139.1            MY           east
=================================== =========== ================ ============ ==========

The macros sit flush to their edges. ``u_ram_1`` and ``u_ram_2`` abut back to back, as do ``u_bank_a1`` and
``u_bank_a2`` (and their set B partners) and ``u_leg_2`` and ``u_leg_3``. ``u_bank_a3`` and ``u_bank_b3`` sit flush
to the east edge, and ``u_leg_3`` leaves a 12 um channel to the back of ``u_bank_b0``.

Samples move from the west-edge pins through the FIFO into the sample store in the north-west, then through the
trajectory, interpolator and derotator (between ``u_ram_2`` and set A) into set A or B. The butterfly, permutes and
address generation sit in the spine between set A on the north edge and set B on the south edge (x 167.8 to 258.7,
y 42 to 129.8). A pass carries data north to south and the next one south to north. The twiddle legs sit on the
south edge beside the butterfly's multipliers, and the bin output at its east-edge pins. The AXI4-Lite block, the
clk pin and the divider sit on the free south stretch west of the legs, and the FIFO and estimate queue at the
west edge below ``u_ram_0``.

A macro's clock and address pins lie at the top of its pin edge in R0. The north row is therefore flipped (MX, or
R180 to face east), which puts each clock pin at the south end of its channel, and the south row stays R0 or MY
with the clock pin at the channel's north end. Each macro clock pin thus faces the spine or the logic between the
rows, where a clock buffer can reach it. In R0 a north-row clock pin would sit at y = 83.7 of 84 um against the
core edge, 86 um from the nearest buffer outside its channel, with a pin slew of about 118 ps against the 60 ps
that sign-off allows.

Channels
~~~~~~~~

Facing macros leave a pin channel between them, and macros back to back abut. The channel must carry the pins'
wires out on the vertical layers that the grid leaves free (M3 at 0.036 um, 78% of M5 at 0.048 um and 45% of M7
at 0.064 um, see Power grid):

============================ ======== ================ ===================== ==========
Pair                         Channel  Pins to carry    Vertical tracks left  Use
============================ ======== ================ ===================== ==========
Two 256x64 banks             12 um    2 x 139 = 278    about 610             45%
``u_ram_0`` and ``u_ram_1``  20 um    2 x 523 = 1,046  about 1,020           over 100%
============================ ======== ================ ===================== ==========

The 256x64 channels have ample room. The 256x256 pair cannot take all its wires down the channel, so about a third
of them rise to M5 and M7 and run south over the macros, whose obstructions stop at M4 and leave about 770
vertical tracks free over each. This pin escape is one of the block's known risks and the first global route
measures it. Each macro has a halo of four rows (1.08 um). Each channel carries a partial placement blockage of
50%, so that the clock buffer and the hold buffers of the macro inputs (the fakeram inputs need about 50 ps of hold
at every corner) can sit near the pins. The tap script does not fill rows shorter than 14 um, so the floorplan
script places one tap in each row segment of a 12 um channel.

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
     - ``s_axis_*`` and ``est_*``, below ``u_ram_0`` (y 2 to 86)
     - 215
     - M4
   * - East
     - ``m_axis_*``, along the spine (y 44 to 128)
     - 75
     - M4
   * - South
     - ``fe_clk`` and ``fe_rst_n`` at the south-west, then ``rst_n``, ``lite_phase``, ``clk`` (west of
       ``u_leg_1``), the AXI4-Lite ports, ``irq`` and the test ports, all west of the legs
     - 146
     - M5

The clk pin stays clear of the twiddle legs, beside the divider and the AXI4-Lite block. The supply pins are the
M7 straps. ``checks/check_floorplan`` holds the placed design to these edges, the outline, the utilization, the
keep-outs, the macro orientations, the chains and the routing layers.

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
Logic, 50,000 cells at 1.1 GHz                   100 to 150 mW estimate
Total                                            174 to 224 mW estimate
================================================ ============= ==========================================

We size the grid for 224 mW, that is 320 mA on each rail and 7.2 uA/um2 on average. The modem feeds the block
from bumps on a 50 um lattice for each rail, the VSS lattice offset from the VDD one by 25 um in x and y, with a
VDD bump at the centre of the die (the integration notes, section Power). On the estimated die that gives 15 VDD
bumps carrying 21.3 mA each and 24 VSS bumps carrying 13.3 mA each. Each bump lands on a 16 um square that
contacts all straps of its rail beneath it.

======== =========== ========== =================== =================== ============ =====================
Layer    Direction   Width      Pitch of one rail   VDD to VSS offset   Tracks taken Serves
======== =========== ========== =================== =================== ============ =====================
M1, M2   horizontal  0.018 um   0.54 um             0.27 um             rails        Cell rails
M5       vertical    0.12 um    2.16 um             1.056 um            22%          Rails, macro M4 pins
M6       horizontal  0.544 um   3.84 um             1.92 um             37%          Spreading in x
M7       vertical    0.544 um   2.56 um             1.28 um             55%          Bump landing, pins
======== =========== ========== =================== =================== ============ =====================

The kit's extraction rules give 0.46, 0.38 and 0.40 ohm a square on M5, M6 and M7. The deck limits M6 and M7 to
0.64 um, and widths must be odd multiples of the minimum, so 0.544 um is the widest strap and also the one that
carries the most current per blocked track. A 0.544 um strap blocks 11 routing tracks and a 0.12 um M5 strap 5,
counting the 0.072 um spacing that wide metal needs. The pitches are whole numbers of tracks (40 on M7, 60 on M6,
45 on M5).

The drop builds up as follows (estimates at 224 mW):

* Along one M7 strap under a VDD bump, fed over the bump's landing and loaded by its own 2.56 um stripe
  (18.4 uA/um, 0.735 ohm/um), the drop is 2.0 mV over the 17 um to the midpoint between bumps and 5.7 mV over
  the 29 um to the die edge. Each such strap carries about 3.5 mA.
* The straps between landings are fed across M6. A resistor mesh of one rail's M6 and M7 straps, uniformly
  loaded, held at the supply over each landing and solved once while sizing the grid, gives at most 11.4 mV
  (1.63%) on VDD, at the die corner farthest from its bumps, and 5.2 mV (0.74%) on VSS. At 174 mW VDD drops
  8.8 mV.
* M5 between M6 straps adds 0.1 mV and the M1 and M2 rails between M5 straps 0.06 mV. With the via stacks, the
  layers below M6 stay under 0.5 mV.

VDD thus reaches about 12 mV (1.7%) against 17.5 mV, which leaves room for the spine running hotter than the
average. The landing model matters. With all of a bump's current drawn through one point, the same mesh gives
33.4 mV (4.8%), so the sign-off sources are the landings, as the integration notes define them. Sign-off's IR
check on the routed layout, with the workload's power, replaces these figures.

The grid takes 55% of the M7 tracks and 37% of M6. Across the spine that leaves about 640 vertical tracks on M7
and 860 horizontal tracks on M6, beside 2,520 on M3, 1,480 on M5 and 1,830 on M4. Each set moves 552 pin wires
(four banks of 138) into the spine and the twiddle legs about 220 more, which is about 12% of the vertical tracks
across each edge of the spine. The crossbar's load is local, at the permutes and multipliers, and the first
global route gives its real congestion. If it overflows there, we thin the M6 straps over the spine alone and
check the drop again. A uniform M6 pitch of 5.12 um would raise the VDD drop to 15.6 mV, too close to the limit.

Clock tree
----------

clk enters on the south edge west of the twiddle legs. One tree reaches all flops and the 14 macro clock pins,
with insertion of at most 350 ps on clk and 420 ps through the divider, and skew of at most 80 ps, at the slow
corner. The tree runs on M5 with strong buffers, and its trunk goes north-east into the spine, where most sinks
are. The macro clock pins hang on the register tree at their channel mouths, so that the macros are clocked with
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

A script of the project (planned, not yet written) will measure the insertion and skew of both trees on the
routed layout at each corner and mode. Sign-off checks the clock pin slew (60 ps at the typical corner).

DFT
---

The block has full scan with 16 chains of near-equal length, stitched by location after the first global
placement. ASAP7's scan flops (SDFH) have only a QN output, so each stage inverts, and the scan-shift simulation
predicts each chain's output from its length. Reset synchronizer flops use the asynchronous-reset cell and stay
out of the chains, and no chain ends on a synchronizer's first stage. In test mode the lite and fe registers run on
clk and the reset synchronizers pass the pins through.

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

The estimate and bin paths leave room for little more than a register at the pin, so each port on clk is
registered next to it. Those registers are clocked near the mean arrival, as sign-off requires of registers on
port paths. The resets are asynchronous, and their paths into the synchronizers get a bounded delay.

Flow
----

The seven-layer set-up is made at build time from the installed kit by a script that only removes M8, M9 and
their vias from the technology, routing, grid and extraction views. The flow then runs these stages, each a
script of its own:

#. Synthesis at the slow corner, with LVT, RVT and SLVT cells (SLVT at most 28% of cells), the clock gates kept,
   and flops that have a scan twin.
#. Floorplan: die from the formula above, macros placed by query, pins by edge, halos, channel blockages, taps.
#. Power grid as above, with the supply pins on M7.
#. Scan flop swap, global placement, scan stitching by location into 16 chains.
#. Repair, clock tree, port constraints read again on the built tree, repair.
#. Global route, detailed route, fill, ECO, final views.

Sign-off runs the installed command on the configuration in ``signoff/`` in the func and shift modes. Our own
scripts cover the scan shift simulation through each chain, a four-state simulation in which no control output is
unknown after reset, insertion delay and skew, the Vt mix, the floorplan targets and that no GDS shape lies above
M7. CI runs the design and bench checks, the flow through global placement, the equivalence of that netlist with
the RTL, the early sign-off run and the floorplan check. The run record keeps each deciding run and its figures.
