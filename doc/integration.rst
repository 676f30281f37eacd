Labasa-PNC integration notes
============================

The modem carries four instances of ``labasa_pnc``, one for each 200 MHz carrier. Each is a flat hardened block
on ASAP7 that uses M1 to M7 only, with its supply pins on M7 straps. It sits between the RF front end (samples, on
``fe_clk``), the pilot estimator (estimates, on ``clk``) and the equalizer (bins, on ``clk``), and is controlled
over AXI4-Lite at half the core clock. The estimator and the equalizer share ``clk`` with the block without
retiming. The ports and their behaviour are specified in the interface specification. These notes give what the
modem top must provide around each instance.

Outline and pins
----------------

The die is 272.592 x 181.710 um and was fixed at RTL freeze. Its core is inset by 2.16 um on every side, which
leaves 268.272 x 177.390 um. The instances are placed unmirrored (R0). The bump sites under Supplies are given on
the die in R0, and only in that orientation do they fall on the modem's bump lattice. A mirrored or rotated
instance would need bump sites mirrored with it and a new IR run, and no such run has been made.

Signal pins are on M4 on the west and east edges and on M5 on the south edge. The north edge has none. The
samples and estimates enter on the west edge, below the north row of macros, and the bins leave on the east edge,
facing the FFT. The clocks, the AXI4-Lite ports, the resets and the test ports are on the south edge, west of the
twiddle macros, with ``fe_clk`` near the south-west corner and ``clk`` east of the others.

The table below is written from the final layout's DEF by ``make pin-table``, and ``make check-pin-table`` fails
when the committed table no longer matches the layout.

.. include:: pins.rst

The pin placer sets the order within each edge's range, so the pins of one bus need not be adjacent and most buses
have no uniform pitch. The scan ports keep chain order, each ``scan_in`` beside its ``scan_out``.

Supplies
--------

The block has one supply, VDD at 0.7 V typical, and VSS. Its supply pins are the M7 straps in the last rows of the
pin table, 38 for VDD and 37 for VSS, each 0.544 um wide and running over the core's height. Each rail's straps
are 50/7 = 7.143 um apart, and VDD and VSS alternate every 3.571 um.

The IR analysis feeds each instance from bumps of its own. The layout flow chooses where the bump lattice lies on
the die (``flow/pdn.tcl``) and lists every bump, and ``signoff/bumps.tcl`` turns that list into the analysis's
feed points:

==== ===== ================================================== =================== ===================
Rail Bumps Lattice, from the die's lower-left corner           Columns at x (um)   Rows at y (um)
==== ===== ================================================== =================== ===================
VDD  24    50 um square, one bump at (11.5, 3.5) um            11.5 to 261.5       3.5 to 153.5
VSS  20    The VDD lattice moved by 25 um in x and in y        36.5 to 236.5       28.5 to 178.5
==== ===== ================================================== =================== ===================

Each bump lands on a 16 um square pad centred on it. The pad reaches 8 um either side of the bump, so it covers
the strap of its rail under the bump and the one on either side, three straps in all. The analysis feeds each of
those straps at points 2 um apart along the pad's whole 16 um height, nine points a strap. Where a pad overhangs
the ends of the straps (the VDD row at y 3.5 um and the VSS row at y 178.5 um), only the five points over the
straps are fed. For example, an instance is placed with its lower-left corner 11.5 um west and 3.5 um south of a
VDD bump of the modem's lattice, and that bump then feeds the VDD straps at x 4.357, 11.500 and 18.643 um of the
die.

For this model to hold, the modem's pad must contact each of those three straps along the full 16 um, with vias at
most 2 um apart, so that the whole landing stays at one potential. The drop in the bump and the pad themselves is
the modem's.

The block takes the whole 2.5% per rail (17.5 mV) at its M7 straps, because the modem's bumps land directly on them
and no grid of the modem lies between. Drops add, so the modem must budget its own drop in the bumps, pads and the
supply behind them above the block's 2.5%, not within it. Sign-off's static analysis of the routed layout on this
model, with the workload's power at the typical corner and 10 mW per 256x256 macro and 4 mW per 256x64 macro,
gives VDD 1.58%, VSS 1.66% (sign-off, run record Closure run). The macro power is the specification's figure, so these
are estimates. A different bump map, pad or orientation needs a new IR run.

VSS is the poorer rail. Its outer bump columns stand 34 um from the west and east core edges, where VDD's stand
about 9 um, and the current of the macros along those edges has to cross that strip on M6 to reach a VSS bump. The
grid therefore doubles VSS's M6 straps over both strips, from the core edge to 8 um past the outer VSS column,
and joins each added strap to the rail's M5 and M7 straps (``flow/pdn.tcl``, edge strips).

Clocks
------

``clk`` enters at its pin on the south edge (x 98.892 um in the pin table). One tree reaches every flop and the 14
macro clock pins. The port budgets count from the mean arrival of the clock at the block's registers (see Timing
at the ports), so the modem's tree must clock the estimator's and the equalizer's registers that face the block
later than the instance's ``clk`` pin by that mean arrival. The figures below are from ``make check-clock-tree``
(``checks/clock_tree.tcl``) on the routed layout, at the slow corner in the functional mode, and count from the
edge at the ``clk`` pin:

=============================================================== ================== ================
Figure                                                          Measured           Limit
=============================================================== ================== ================
``clk`` at the flops, mean                                      258.2 ps
``clk`` at the flops and macros, latest                         294.3 ps           350 ps
``lite_clk`` at its registers through the divider, latest       298.4 ps           420 ps
Skew over the ``clk`` and ``lite_clk`` registers together       42.3 ps            80 ps
Worst slew on the clock network                                 57.4 ps            60 ps at TT (sign-off)
``fe_clk`` at its flops, mean and latest                        147.5, 162.8 ps
``fe_clk`` skew                                                 3.4 ps             80 ps
=============================================================== ================== ================

The tree's root buffer (BUFx16f) stands beside the ``clk`` pin, so the modem's tree drives one buffer input over
a few um of wire. From there a trunk runs about 85 um north to the middle of the die before the tree branches.

Each instance divides ``clk`` by two for its AXI4-Lite side. The divider sits beside the ``clk`` pin and is clocked
at the root of the tree, ahead of the balanced part, and the ``lite_clk`` tree is balanced to the ``clk`` flops.
``lite_clk`` is not a port.

The modem drives ``lite_phase`` to all four instances from one source, a flop on ``clk`` that toggles every cycle,
reset or not. ``lite_phase`` is high in the ``clk`` cycle that ends with a ``lite_clk`` rising edge. While an
instance's reset is asserted its divider copies ``lite_phase`` on each ``clk`` edge, and after release it keeps
toggling in that phase. All four instances therefore have their ``lite_clk`` edges on the same ``clk`` edges.

The AXI4-Lite master aligns to the same signal. It either runs on ``clk`` with ``lite_phase`` as its clock
enable, so that its registers update only on the edges that end a ``lite_phase``-high cycle, or on a half-rate
clock of its own whose divider follows ``lite_phase`` in the same way. The AXI4-Lite paths then have the full
1,818 ps. A master that ran a cycle out of phase would leave only 909 - 730 - 27 = 152 ps inside the block.

``fe_clk`` is asynchronous to both others and has its own small tree from its pin near the south-west corner
(x 5.148 um in the pin table). The samples cross to ``clk`` inside the block through a FIFO with Gray-coded
pointers, so the front end needs no relation between the two clocks.

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The
constraints set each delay with ``at_mean_arrival`` from the sign-off command's SDC procedures, which refers it to
the clock pin of the register whose arrival lies nearest the mean over all the registers on that clock, at each
corner (macros, clock gates and the divider are left out). An interface's budget applies to its inputs and outputs alike,
``est_ready`` with the estimates and ``m_axis_tready`` with the bins. The functional budgets are in
``constraints/func.sdc`` and the shift ones in ``constraints/shift.sdc``, and the plan (section Timing at the ports)
derives the share left inside the block.

=========================== ================================================= ============ ========================
Interface                   Ports                                             Clock        Outside the block
=========================== ================================================= ============ ========================
Samples                     ``s_axis_*``                                      ``fe_clk``   815 ps
Estimates                   ``est_*``                                         ``clk``      410 ps
Bins                        ``m_axis_*``                                      ``clk``      455 ps
AXI4-Lite                   ``s_axil_*``, ``irq``                             ``lite_clk`` 730 ps
Phase and core reset        ``lite_phase``, ``rst_n``                         ``clk``      454.5 ps (half a period)
Test (functional mode)      ``test_mode``, ``scan_en``, ``scan_in``,          ``clk``      454.5 ps (half a period)
                            ``scan_out``
Front-end reset             ``fe_rst_n``                                      ``fe_clk``   1,017 ps (half a period)
Every port in shift         all but ``clk``                                   ``clk``      3,000 ps (10 ns period)
=========================== ================================================= ============ ========================

The maximum is the top's part of the path. For an input, the top must bring the data to the pin at most that long
after the clock edge reaches the block's registers at their mean arrival. For an output, the top has that long
from the pin to the setup of its capturing register, clocked at the same mean arrival. The minimum is 0 each way,
so an input must not change before the edge's mean arrival in the block, and the block holds each output until
then. A top register clocked at the block's mean arrival (see Clocks) thus gets the whole budget. The AXI4-Lite
budget counts from the mean arrival of ``lite_clk``, whose tree is balanced to the ``clk`` flops, and its edges are
the ``clk`` edges that end a ``lite_phase``-high cycle.

Symbol numbers
--------------

A symbol and its estimate are paired by number, not by order. ``s_axis_tuser`` on the samples of a symbol and
``est_symbol`` on its estimate must come from one counter, the modem's 8-bit symbol counter, which advances once
per OFDM symbol and wraps at 256. The front end sends the count of each symbol on its samples and the estimator
sends the same count with its estimate. A symbol that the front end skips still advances the count. With both
taken from one counter, a reset or a dropped symbol on one side cannot shift the pairing, because the block
discards whichever of the two has no partner and flags EST_ERR. Estimates must arrive in symbol order. If the
estimator skips the estimate of a symbol, its next estimate must carry a number at most 127 above the skipped one,
because the block pairs a stored symbol that has no estimate by number alone.

The estimator's timing has a window on either side:

* An estimate must not be accepted more than 19,600 ``clk`` cycles (two symbol periods) before the last sample of
  its symbol reaches the block. The block discards an estimate that has waited that long at the head of its queue
  with no complete symbol stored, because after a pause in the downlink its 8-bit number can no longer be ordered
  against the next burst. This also clears an estimate whose symbol the block dropped.
* The estimate of symbol m + 1 must be accepted within about one symbol period (9,800 ``clk`` cycles) after the
  last sample of m + 1, with the engine free. Symbol m starts on that estimate and frees its store once it is
  loaded, in time for sample 0 of m + 3. A later estimate leaves m + 3 without a free store, and the block drops
  it with OVERFLOW.

Long prefix
-----------

``est_long_cp`` is 1 on the estimate of each symbol whose cyclic prefix is the long one, in NR the first symbol of
every half subframe. The block bridges the last 32 samples of symbol m toward the first phase point of symbol
m + 1, across the prefix of m + 1, and takes that prefix's length from the flag on the estimate of m + 1. The
registers N_CP and N_CP_LONG must hold the two prefix lengths of the stream in samples (144 and 272 at 2,048
points, the reset values). The flag comes from the same timing source as the symbol numbers.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 36

   * - Reset
     - Minimum length
     - Asserted alone, it clears
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running and ``lite_phase`` toggling throughout. ``fe_clk`` may run or
       be stopped
     - The ``clk`` and ``lite_clk`` domains, with the estimate queue, the stores and both sides of the sample
       FIFO. The twiddle table and its holding register are kept
     - AXI4-Lite requests and ``est_ready`` within 16 ``clk`` cycles, ``s_axis_tready`` within 16 ``clk``
       cycles plus 4 ``fe_clk`` cycles
   * - ``fe_rst_n``
     - 8 ``fe_clk`` cycles, with ``fe_clk`` running through them
     - The ``fe_clk`` domain and both sides of the sample FIFO. The symbol being stored is discarded without a
       flag, and the waiting symbols, estimates, registers and output go on
     - ``s_axis_tready`` within 5 ``fe_clk`` cycles

The two resets may be driven apart or together, with any overlap and in either release order, and
``s_axis_tready`` then follows the later release. Both are asserted asynchronously and released through
synchronizers inside the block. The estimator is reset with ``rst_n``. After either reset the block drops samples
up to the first ``s_axis_tlast`` and pairs the following symbols by number. A symbol being sent when ``rst_n``
falls is cut off without ``m_axis_tlast``, so the equalizer must be reset with the block or drop a symbol that
ends without it. The registers return to their reset values, so software sets ENABLE again after each ``rst_n``.
The twiddle table is not reset and is loaded once after power-up, before ENABLE is first set.

A read or write that the block accepted before ``rst_n`` fell gets no response. The AXI4-Lite master and any
interconnect in front of the block must therefore be reset with ``rst_n``, or drop their outstanding transaction
when ``rst_n`` falls, since an AXI4-Lite master otherwise waits for that response for ever.

The handshake outputs (``s_axis_tready``, ``est_ready``, ``m_axis_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq``) are held low while the
reset of their domain is asserted, and either reset pin lowers ``s_axis_tready``. The reset pins close them
through logic, without waiting for a clock edge (the interface specification, section Resets). These are
asynchronous assertion paths. The constraints bound every path from ``rst_n`` to two ``clk`` periods (1.818 ns)
and every path from ``fe_rst_n`` to two ``fe_clk`` periods (4.068 ns), with the external delays of the ports at
both ends included, and time no hold on them. The outputs therefore fall within that bound after their reset pin,
at no fixed clock edge. A receiver that is not reset with the block must allow for a beat or response cut off in
that cycle.

Scan
----

``test_mode`` is held at 0 in function. For scan it is 1, which puts every register on ``clk`` and each reset on
its pin, past the synchronizers. ``scan_en`` selects shift and is also the test enable of the clock gates. Scan
shifts at 100 MHz on ``clk`` through 16 chains of 639 or 640 flops (``make scan-shift``), from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. ASAP7's scan flops have only an inverted output, so a chain's output is its
input inverted once per flop.

The chains keep each clock's flops together (``flow/scan_stitch.tcl``), so that most links join flops on one
branch of the tree. In test mode the functional domains share ``clk``, and the shift constraints leave
``scan_en`` free, so both shift and the capture between those domains are timed as ordinary paths on ``clk``.
The modem drives ``scan_in`` and captures ``scan_out`` within the shift budget under Timing at the ports.

Hand-off views
--------------

``make views`` builds these views from a clean checkout into ``build/views/``, with a manifest, beside the
seven-layer set-up script and the run record. ``make check-views`` holds them to the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - View
     - Files
     - Used for
     - Rests on
   * - GDS
     - ``labasa_pnc.gds``
     - The modem's merge, DRC and LVS
     - The final layout, M1 to M7 and nothing above (``make check-gds-layers``)
   * - LEF
     - ``labasa_pnc.lef``
     - Placing and routing the instances
     - The outline, signal pins on M4 and M5, VDD and VSS on the M7 straps, M1 to M7 blocked
   * - Liberty
     - ``labasa_pnc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - The modem's timing at SS, TT and FF, with propagated clocks
     - The final layout and its parasitics, timed with ``func.sdc`` without the port drivers. TT uses the slow
       extraction, since the typical corner has none of its own
   * - Netlist
     - ``labasa_pnc.v``
     - Equivalence, gate simulation and flat timing, scan shift included
     - The final layout, with the chains stitched, without fill and tap cells
   * - SPEF
     - ``labasa_pnc_slow.spef``, ``_fast.spef``
     - Flat timing, the slow file at SS and TT and the fast one at FF
     - The kit's one set of extraction rules, run by the extractor that sign-off also runs, so the two files hold
       the same extraction
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - Flat timing in the functional and shift modes
     - The sign-off command's SDC procedures, which the mode files source for ``at_mean_arrival``

The SRAMs have typical-only timing views, so a figure on a path that starts or ends at an SRAM is an estimate.
No port arc of the models does (the run record Timing model check). The kit has one set of extraction rules, so
the FF model rests on the same extraction as the SS one.

``make check-timing-model`` holds the SS, TT and FF models to flat timing of the final netlist with its SPEF and
``func.sdc``, and the run record Timing model check gives its results. The TT model is held to flat timing at TT on
the slow extraction that it was written on, so the check shows that it reproduces the netlist on those parasitics,
not that they are right at TT. Scan shift and the arcs on the clock pins are not compared. The arcs count from the edge at the block's ``clk`` or ``fe_clk`` pin and hold the
block's own tree, as a top with propagated clocks reads them. With ideal clocks the timer moves each arc by the
model's clock tree path (32 ps early and 287 ps late at SS, same record), and that reading was not compared. The
models carry none of ``func.sdc``'s timing exceptions, and they differ from flat timing as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In the models
     - What the top does
   * - The ``set_max_delay`` and ``set_false_path -hold`` pairs between ``fe_clk`` and the ``clk`` domains are
       dropped
     - Nothing. No port path crosses there, since every ``s_axis_*`` input is captured and ``s_axis_tready`` is
       launched on ``fe_clk`` only. The sample ports have complete setup, hold and clock-to-output arcs against
       ``fe_clk`` and are timed as plain ``fe_clk`` paths
   * - ``rst_n`` and ``fe_rst_n`` have only a recovery arc against their clock pin, no hold or removal arc, and
       early and late arcs to the handshake outputs
     - Repeats the block's reset exceptions from its reset sources through these pins, a ``set_max_delay`` of
       two periods of the pin's clock with ``-ignore_clock_latency`` and a ``set_false_path -hold``. Without them
       the top times ``rst_n`` to ``s_axis_tready`` as a crossing from ``clk`` to ``fe_clk``
   * - Clock-to-output and port-to-port arcs carry no derate. Setup, hold and recovery arcs carry the block's 5%
       and the SRAMs' 10%
     - Applies its own ``set_timing_derate -cell_delay`` of 0.95 early and 1.05 late to the instances, which
       puts the 5% on the delay arcs only
   * - The AXI4-Lite ports are related to ``clk``, since ``lite_clk`` is divided inside, and count from the
       ``clk`` edge that starts a ``lite_clk`` cycle
     - Sets a multicycle of 2 for setup and 1 for hold on the paths through these pins. ``func.sdc`` has no
       multicycle on them. It times them on ``lite_clk``, whose 1,818 ps period is two ``clk`` periods, with hold
       against the launching edge, and the multicycle gives the same relation on ``clk``. The model cannot tell
       which ``clk`` edges start a ``lite_clk`` cycle, so the master must launch and capture on those edges, as
       Clocks describes
   * - ``test_mode`` and ``scan_en`` are held at 0
     - Times scan shift flat, with the netlist, the SPEF and ``shift.sdc``

Release 1.2
-----------

Release 1.2 changes two registers that software sees, and nothing at the pins. A write of DROPS with all four
strobes is answered OKAY and clears both of its counters, so software can count dropped symbols and discarded
estimates over an interval without a reset, and ID reads 0x504E4302 in place of 0x504E4301. Software that must run
on both releases can read ID and, on release 1.1, keep a copy of DROPS to subtract, since a write there gets
SLVERR. The interface specification (Registers, Clearing DROPS) gives the timing of the clear against drops and
reads. A drop counted at the very edge that accepts both a read and the clear is in neither count, so reading and
clearing DROPS in one cycle can lose one drop a field.

The block was changed by an ECO on release 1.1's routed layout, so the outline, the pins, the power grid, the
bumps and the constraints of both modes are release 1.1's, and the LEF is the same apart from its header. The scan
chains keep their ports and their 639 or 640 flops: chains 4 and 8 gained one flop each, and chain 5 gave one
``clk`` flop to chain 4 and took the new ``lite_clk`` flop. ``make eco-checks`` writes release 1.2's views into
``build/eco/views/`` with the manifest above, and holds them and the SS, TT and FF timing models to the ECO's
layout as for release 1.1. The modem's flat timing of the block should be run again on release 1.2's netlist and
SPEF, since the rerouted nets change some paths slightly.

Release 1.3
-----------

Release 1.3 adds spare cells to the base layers of release 1.2 and changes nothing that the block does. Software
cannot see it: every register, its reset value and its timing are release 1.2's, and ID stays 0x504E4302, because
ID names the function and the function is unchanged. The pins, the outline, the power grid and bumps, the clock
tree, the scan chains and the constraints of both modes are release 1.2's, and the LEF is the same apart from its
header and the order of its pins. The netlist gains 1,358 cells that drive nothing (``spare_*``), which the modem's equivalence, flat timing
and DFT flows should expect: the spare flops have their clock pins on a tie-low net, so they are no clock sinks and
no scan cells, and every spare output is open.

The point of release 1.3 is that a later function fix can change metal only. There are 97 clusters, placed where
the logic is and more densely in the register block, each of 12 spares (a scan flop, an AO22, an XOR2, an AOI21,
an OAI21, two NAND2, two NOR2, a BUFx2 and two INVx1) and a tie-high and a tie-low cell. The plan (Floorplan, Spare
cells) lists them and their reach. A fix made with them:

- takes a spare's inputs off its cluster's tie net and wires them to the logic on M1 to M4, and leaves any input
  it does not use on the tie net of the level that suits (an AOI21 with B left tied low is a NAND2);
- uses a spare flop as a register by wiring D, SI, SE and CLK: SI from a chain flop's QN and QN on to that flop's
  next flop, SE and CLK from a neighbour on the same clock-tree leaf, as release 1.2's new registers were joined;
  the project's chain check and scan shift fail on a flop with a working clock that is on no chain;
- keeps M5 to M7, the cells, their places, the taps and the fill as they are, so the base masks are reused.

``make spares-checks`` writes release 1.3's views into ``build/spares/views/``. Its timing models were compared
with release 1.2's arc by arc (run record Release 1.3), so a top that was closed with release 1.2's views can
take them unchanged; the modem's flat timing should still be run on release 1.3's netlist and SPEF.

Release 1.4
-----------

Release 1.4 adds the idle interrupt and is the first fix made with the spares. For software:

- IRQ_EN[0] (IDLE) is a new read-write bit, reset to 0 by ``rst_n`` and left alone by ``fe_rst_n``. It is
  written with bits [5:1] by a write to IRQ_EN with all four strobes, and reads back with them.
- While IDLE, CTRL.ENABLE is 0 and STATUS.BUSY is 0, ``irq`` is high, through the same ``lite_clk`` register as the
  flag terms. IDLE is a level, not a flag: STATUS and its write-one-to-clear are unchanged, and software clears
  IRQ_EN[0] to drop the interrupt. The interface specification (Idle interrupt) gives the sequence for reloading
  the twiddle table and the delays in ``lite_clk`` edges.
- ID reads 0x504E4303. Nothing else changes, and release 1.2's DROPS clear stays.

For the masks, release 1.4 is a metal-only change of release 1.3. The cells, their places and orientations, the
taps, the fill and M5 to M7 with V4 to V6 are release 1.3's shape for shape, so the base masks of release 1.3 are
reused and only M1 to M4 and V1 to V3 are cut again. ``make metal-checks`` compares the two GDS files layer by
layer and fails on a difference on any other layer. The pins, the outline, the power grid and bumps and the
constraints of both modes are release 1.3's.

The fix uses 11 of the 1,164 spares: the scan flop and five gates of cluster 75 beside the register block, two
gates of cluster 18 below it, one of cluster 19 above it, and two of cluster 23, which take BUSY from the one wire
of its net that passes within reach. Cluster 75's tie-high cell now holds one input of its AO22 high. The spare flop is IRQ_EN[0]: its clock is a ``lite_clk`` leaf, so it is the clock
tree's one new sink, and it joins scan chain 5 after ``u_regs.core_up`` by metal. To keep every chain at 639 or
640 flops, one ``clk`` flop moved by metal from each of chains 5 to 10 onto the next chain, beside a flop of its
own leaf, so chain 11 now has 640 flops and chains 1 and 14 keep 639. The DFT flow of the modem should take the
chain order from release 1.4's netlist. 1,153 spares and 193 tie cells stay unused and tied off as in release 1.3.

``make metal-checks`` writes release 1.4's views into ``build/metal/views/``. Its timing models were compared with
release 1.3's arc by arc (run record Release 1.4). The address, write data and strobe inputs whose paths run
through the changed logic moved by up to 37 ps of setup requirement at SS (``s_axil_araddr`` into bit 0 of the
read data). Three other arcs moved by more than 1 ps, all under 3 ps: ``irq`` and ``s_axil_rdata`` clock to
output (+1.3 and +1.5 ps at SS), whose registers sit on the ``lite_clk`` leaf that took the new register and its
branch, and ``scan_out[5]`` (+2.2 ps at SS), from the coupling of a new wire beside its last flop's output. A top
closed with release 1.3's views should be timed again with release 1.4's.

Release 2.0
-----------

Release 2.0 is a derivative for the modem top's 243.000 x 162.000 um slot. Its registers, ports, reset behaviour
and function are release 1.4's (the DROPS clear of release 1.2 and the idle interrupt of release 1.4), and ID
still reads 0x504E4303, since software sees the same block. Everything physical is new: the layout was made anew
by the flow from release 1.4's patched synthesis, base layers included, so it is a new mask set. The top tells the
two apart by their views, not by a register:

================================= ================================== ==================================
View                              Release 1.4                        Release 2.0
================================= ================================== ==================================
Outline (die, LEF ``SIZE``)       272.592 x 181.710 um               243.000 x 162.000 um
Core, inside a 2.16 um margin     268.272 x 177.390 um               238.680 x 157.680 um
Pin table                         ``doc/pins.rst``                   ``doc/pins_compact.rst``
Supply straps on M7, VDD and VSS  38 and 37                          34 and 33
Views                             ``build/metal/views``              ``build/compact/views``
================================= ================================== ==================================

The views keep the names ``labasa_pnc.*`` and the cell name ``labasa_pnc``, so a top must never read the two
releases' views together. The pins keep their edges and layers (sample and estimate inputs on the west edge on
M4, bins on the east edge on M4, AXI4-Lite, ``irq``, the clocks, resets and test ports on the south edge on M5),
but every position is new; ``make compact-pin-table`` writes the table from the final DEF and ``make
compact-checks`` fails if the committed table differs from the layout.

The supplies follow the rules above on the smaller die. The M7 straps keep their width and their 50/7 um pitch.
The bump lattice's origin is chosen by the same rule, and the IR analysis feeds the same 16 um pads:

==== ===== ================================================== =================== ===================
Rail Bumps Lattice, from the die's lower-left corner           Columns at x (um)   Rows at y (um)
==== ===== ================================================== =================== ===================
VDD  20    50 um square, one bump at (9.0, 6.0) um             9.0 to 209.0        6.0 to 156.0
VSS  15    The VDD lattice moved by 25 um in x and in y        34.0 to 234.0       31.0 to 131.0
==== ===== ================================================== =================== ===================

Sign-off read a static drop of 1.48% on VDD and 1.60% on VSS with the block's 136.1 mW, within the 2.5% of the
specification, against 1.57% and 1.66% on release 1.4.

Timing at the ports changes with the layout. The table gives, for each interface at SS, the largest setup and
hold time that an input needs at the pins and the latest and earliest clock-to-output delay, from flat timing of
the final netlist on its extracted parasitics (``make check-timing-model`` of both releases, the files
``flat_ports_slow.tsv`` in their views' ``model_check`` folders). The budgets of the specification hold for both,
so a top closed with release 1.4's budgets closes with release 2.0's, but a top timed on release 1.4's models
must be timed again with release 2.0's.

========================================== ================ ================
Figure at the pins (SS)                    Release 1.4      Release 2.0
========================================== ================ ================
``s_axis_*`` setup, hold (``fe_clk``)      247.2, 72.5 ps   223.4, 69.5 ps
``s_axis_tready`` clock to output          268.9 to 383.3   276.2 to 406.6
``est_*`` setup, hold                      76.6, 200.0 ps   124.9, 179.5 ps
``est_ready`` clock to output              344.1 to 598.9   363.6 to 549.1
``m_axis_tready`` setup, hold              24.8, 201.0 ps   92.1, 162.9 ps
``m_axis_*`` clock to output               350.1 to 536.2   316.7 to 514.1
AXI4-Lite inputs setup, hold               411.3, 204.6 ps  291.0, 196.4 ps
AXI4-Lite outputs and ``irq`` to output    347.6 to 531.2   315.4 to 581.4
``scan_in`` setup, hold (``clk``)          -71.3, 205.0 ps  1.7, 183.7 ps
``scan_out`` clock to output               352.9 to 537.2   317.4 to 505.8
========================================== ================ ================

The scan chains are the derivative's own: 16 chains of 639 or 640 flops, stitched by clock-tree leaf. Chain 5
holds 213 ``lite_clk`` scan flops and has 639 flops, so a later ``lite_clk`` register can join it by
metal beside a flop of its own leaf. The DFT flow of the modem should take the chain order from release 2.0's
netlist. The derivative has 86 spare clusters of 14 spares and two tie cells each (three NOR2 and three INV
where release 1.3's clusters had two of each), placed with the logic before routing, none on a chain.

Release 2.1
-----------

Release 2.1 is release 2.0 with each SRAM macro's clock gated off on the cycles that do not access it. Its
registers, ports, reset behaviour and function are release 2.0's, and ID still reads 0x504E4303, since software
sees the same block. It is a new netlist with 14 more clock gates and a new layout on the same slot, so it is a new
mask set. The top tells the two apart by their views, not by a register:

================================= ================================== ==================================
View                              Release 2.0                        Release 2.1
================================= ================================== ==================================
Outline (die, LEF ``SIZE``)       243.000 x 162.000 um               243.000 x 162.000 um
Macro clock gates (netlist)       none                               14, ``u_*.u_gate.u_cell`` in each
                                                                     SRAM wrapper
Pin table                         ``doc/pins_compact.rst``           ``doc/pins_compact_gated.rst``
Views                             ``build/compact/views``            ``build/gated/views``
Power at TT, workload run         136.1 mW                           103.6 mW
================================= ================================== ==================================

The outline, the supplies, the bumps and the pin edges are release 2.0's, but the pin positions come from the new
layout, and the committed pin table is checked against it. The views keep the names ``labasa_pnc.*``, so a top
must never read the two releases' views together. The power figure is the one to budget: the macros' clock pins
took about 41 mW of release 2.0's 136.1 mW, and release 2.1 clocks them only on their accesses (plan, Macro clock
gating). Static IR drop falls with it, to 1.05% on VDD and 1.14% on VSS against 1.48% and 1.60%.

Timing at the ports, from flat timing of each final netlist at SS as for release 2.0 (``make check-timing-model``,
``flat_ports_slow.tsv`` in each release's views). The budgets of the specification hold for both, and a top timed
on release 2.0's models must be timed again with release 2.1's:

========================================== ================ ================
Figure at the pins (SS)                    Release 2.0      Release 2.1
========================================== ================ ================
``s_axis_*`` setup, hold (``fe_clk``)      223.4, 69.5 ps   199.8, 81.3 ps
``s_axis_tready`` clock to output          276.2 to 406.6   273.2 to 384.4
``est_*`` setup, hold                      124.9, 179.5 ps  96.3, 180.8 ps
``est_ready`` clock to output              363.6 to 549.1   354.6 to 449.2
``m_axis_tready`` setup, hold              92.1, 162.9 ps   76.2, 179.8 ps
``m_axis_*`` clock to output               316.7 to 514.1   317.2 to 519.1
AXI4-Lite inputs setup, hold               291.0, 196.4 ps  334.1, 208.6 ps
AXI4-Lite outputs and ``irq`` to output    315.4 to 581.4   330.2 to 485.2
``scan_in`` setup, hold (``clk``)          1.7, 183.7 ps    -7.1, 186.8 ps
``scan_out`` clock to output               317.4 to 505.8   330.1 to 525.4
========================================== ================ ================

``make gated-compare-models`` lists every arc of the SS, TT and FF models against release 2.0's. No arc or pin is
added or missing. The largest change is the output slew of ``m_axis_tvalid`` (174 ps faster at SS), and the clock
tree arcs of ``clk`` grow by up to 16 ps at SS, with the tree.

In scan shift the gates are open, so the macros take every shift clock, as on release 2.0. The chains are the new
layout's own, 16 of 639 or 640 flops (no flop was added), and chain 5 again holds the ``lite_clk`` flops with room
for one more. The DFT flow of the modem should take the chain order from release 2.1's netlist.

Release 2.2
-----------

Release 2.2 is release 2.1 with the sample FIFO's reset repaired. On releases 1.0 to 2.1 the core reset reaches
the FIFO's ``fe_clk`` side through a synchronizer that needs ``fe_clk`` edges, so an ``rst_n`` pulse with
``fe_clk`` stopped, or with fewer than three ``fe_clk`` edges in it, leaves that side out of reset.
``s_axis_tready`` then rises without ``fe_clk``, samples from before the reset reach the store again, and
FRAME_ERR can be set or the next symbol lost. A top that uses one of those releases must keep ``fe_clk`` running
through every ``rst_n`` pulse, whose 16 ``clk`` cycles hold about seven ``fe_clk`` edges against the three that
the FIFO needs. Release 2.2 meets the specification as written, with ``fe_clk`` running or stopped (section
Resets).

Registers, ports, the other reset behaviour and the function are release 2.1's, and ID still reads 0x504E4303.
The netlist has two more reset synchronizers and the layout is new on the same slot, so it is a new mask set:

================================= ================================== ==================================
View                              Release 2.1                        Release 2.2
================================= ================================== ==================================
Outline (die, LEF ``SIZE``)       243.000 x 162.000 um               243.000 x 162.000 um
FIFO reset synchronizers          none                               ``u_clock_reset.u_reset_fifo_write``
(netlist)                                                            and ``u_reset_fifo_read``
Timing model arcs                 -                                  one more, ``rst_n`` recovery
                                                                     against ``fe_clk``
Pin table                         ``doc/pins_compact_gated.rst``     ``doc/pins_compact_repair.rst``
Views                             ``build/gated/views``              ``build/repair/views``
Power at TT, workload run         103.6 mW                           103.8 mW
================================= ================================== ==================================

The new arc is the recovery check of ``rst_n`` at the write side's synchronizer, which the pin sets
asynchronously. Like the pin's recovery arc against ``clk`` it has no hold or removal side, and the top's reset
exceptions for ``rst_n`` (section Timing at the ports) cover it. The pin positions come from the new layout. Timing at the ports,
from flat timing of each final netlist at SS (``make check-timing-model``, ``flat_ports_slow.tsv`` in each
release's views), stays inside the specification's budgets, and a top timed on release 2.1's models must be timed
again with release 2.2's:

========================================== ================ ================
Figure at the pins (SS)                    Release 2.1      Release 2.2
========================================== ================ ================
``s_axis_*`` setup, hold (``fe_clk``)      199.8, 81.3 ps   180.3, 75.6 ps
``s_axis_tready`` clock to output          273.2 to 384.4   254.3 to 378.7
``est_*`` setup, hold                      96.3, 180.8 ps   72.5, 196.8 ps
``est_ready`` clock to output              354.6 to 449.2   367.9 to 610.3
``m_axis_tready`` setup, hold              76.2, 179.8 ps   53.1, 205.7 ps
``m_axis_*`` clock to output               317.2 to 519.1   337.8 to 560.4
AXI4-Lite inputs setup, hold               334.1, 208.6 ps  238.7, 214.4 ps
AXI4-Lite outputs and ``irq`` to output    330.2 to 485.2   350.5 to 515.4
``scan_in`` setup, hold (``clk``)          -7.1, 186.8 ps   -64.8, 199.1 ps
``scan_out`` clock to output               330.1 to 525.4   351.1 to 555.7
========================================== ================ ================

``est_ready``'s latest output runs from the core reset's synchronizer, which now also holds the FIFO's write side,
and keeps 139 ps of slack in sign-off against its budget. ``make repair-compare-models`` lists every arc of the
SS, TT and FF models against release 2.1's. The chains are the new layout's own, 16 of 639 or 640 flops (the new
synchronizer flops are not scan flops, as the others are not), and the DFT flow of the modem should take the chain
order from release 2.2's netlist.

Seven-layer set-up
------------------

The modem die has no M8 or M9, and the block is built on a seven-layer set-up made from the installed kit at
build time. ``platform/seven_layer.tcl`` writes it, and ``make seven-layer`` runs it into ``build/platform``. The
modem's flow runs the script the same way, with the kit's platform folder (by default
``$FLOW_HOME/platforms/asap7``) and a folder of its own for the output::

    tclsh platform/seven_layer.tcl -out DIR [-platform KIT_PLATFORM_DIR]

The script only removes M8, M9, their vias (V7 to V9) and the pad layer above them, from the technology LEF, the
routing tracks, the power-grid scripts, the layer RC settings and the extraction rules. ``make test-seven-layer``
checks that the kit's views lose only those lines and that a small layout routed on M1 to M7 extracts as it does
with the kit's own rules. Because the set-up only removes layers, the kit's DRC and LVS decks still apply
unchanged.
