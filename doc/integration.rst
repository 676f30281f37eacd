Labasa-PNC integration notes
============================

The modem carries four instances of ``labasa_pnc``, one for each 200 MHz carrier. Each is a flat hardened block
on ASAP7 that uses M1 to M7 only, with its supply on M7 straps. It sits between the RF front end (samples, on
``fe_clk``), the pilot estimator (estimates, on ``clk``) and the equalizer (bins, on ``clk``), and is controlled
over AXI4-Lite at half the core clock. The estimator and the equalizer share ``clk`` with the block without
retiming. The ports and their behaviour are specified in the interface specification, and the port budgets in the
plan (section Timing at the ports).

Clocks and ``lite_phase``
-------------------------

Each instance divides ``clk`` by two for its AXI4-Lite side. The modem drives ``lite_phase`` to all four
instances from one source, a flop on ``clk`` that toggles every cycle, reset or not. ``lite_phase`` is high in
the ``clk`` cycle that ends with a ``lite_clk`` rising edge. While an instance's reset is asserted its divider
copies ``lite_phase`` on each ``clk`` edge, and after release it keeps toggling in that phase. All four instances
therefore have their ``lite_clk`` edges on the same ``clk`` edges.

The AXI4-Lite master aligns to the same signal. It either runs on ``clk`` with ``lite_phase`` as its clock
enable, so that its registers update only on the edges that end a ``lite_phase``-high cycle, or on a half-rate
clock of its own whose divider follows ``lite_phase`` in the same way. The AXI4-Lite paths then have the full
1,818 ps. A master that ran a cycle out of phase would leave only 909 - 730 - 27 = 152 ps inside the block.

``lite_phase`` is an input on ``clk`` with half the period (454.5 ps) of external delay, counted from the block's
mean clock arrival. The AXI4-Lite ports and ``irq`` have 730 ps each way, counted from the mean arrival of
``lite_clk`` at the block's registers, which is balanced to the ``clk`` sinks. The block's clock insertion (about
300 ps, estimate) is in its Liberty view, and the modem's tree must balance the estimator and the equalizer to it.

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

=============== =============================== ====================================================================
Reset           Minimum length                  Rules
=============== =============================== ====================================================================
``rst_n``       16 ``clk`` cycles               ``clk`` running and ``lite_phase`` toggling throughout. Resets the
                                                ``clk`` and ``lite_clk`` domains and the estimate queue
``fe_rst_n``    8 ``fe_clk`` cycles             ``fe_clk`` running. Resets the ``fe_clk`` domain
=============== =============================== ====================================================================

The two resets may be driven apart or together, in any order. Both are asserted asynchronously and released
through synchronizers inside the block. The estimator is reset with ``rst_n``. After either reset the block drops
samples up to the first ``s_axis_tlast`` and pairs the following symbols by number. A symbol being sent when
``rst_n`` falls is cut off without ``m_axis_tlast``, so the equalizer must be reset with the block or drop a symbol
that ends without it. The block accepts AXI4-Lite requests within 16 ``clk`` cycles after ``rst_n`` rises. The
registers return to their reset values, so software sets ENABLE again after each ``rst_n``. The twiddle table is
not reset and is loaded once after power-up, before ENABLE is first set.

A read or write that the block accepted before ``rst_n`` fell gets no response. The AXI4-Lite master and any
interconnect in front of the block must therefore be reset with ``rst_n``, or drop their outstanding transaction
when ``rst_n`` falls, since an AXI4-Lite master otherwise waits for that response for ever.

The reset pins close the handshake outputs through logic, without waiting for a clock edge (the interface
specification, section Resets). These are asynchronous assertion paths. The constraints bound every path from
``rst_n`` to two ``clk`` periods (1.818 ns) and every path from ``fe_rst_n`` to two ``fe_clk`` periods (4.068 ns),
with the external delays of the ports at both ends included, and time no hold on them. The outputs therefore fall
within that bound after their reset pin, at no fixed clock edge. A receiver that is not reset with the block must
allow for a beat or response cut off in that cycle.

Power
-----

The block has one supply, VDD at 0.7 V typical, and VSS. Its supply pins are the M7 straps, 0.544 um wide, with
each rail's straps 50/7 = 7.143 um apart and VDD and VSS alternating every 3.571 um. The modem feeds each instance
from bumps of its own:

* VDD bumps on a 50 um square lattice, with one at (11.5, 3.5) um from the die's lower-left corner. That gives 24
  VDD bumps.
* VSS bumps on the same lattice, offset by 25 um in x and in y. That gives 20 VSS bumps.
* Each bump's pad, in the modem's layers above the block, connects to all M7 straps of its rail within a 16 um
  square centred on the bump, which are three straps.

The modem places each instance so that these sites fall on its bump lattice. The layout flow chooses the origin
for the die and lists every bump, so a new outline moves it. For the static IR analysis, the sources of each rail
are the three M7 straps under each of its pads, each fed at the bump's y. The drop limit of 2.5% per rail belongs
to the block alone, with 10 mW per 256x256 macro and 4 mW per 256x64 macro. A different bump map needs a new IR
run.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south edge. The north edge has none. The
samples and estimates enter on the west edge, below the north row of macros, and the bins leave on the east edge,
facing the FFT. The clocks, the AXI4-Lite ports, the resets and the test ports are on the south edge, west of the
twiddle macros, with ``fe_clk`` near the south-west corner and ``clk`` east of the others. The outline is fixed at
RTL freeze.

The table below is written from the final layout's DEF by ``make pin-table``, and ``make check-pin-table`` fails
when the committed table no longer matches the layout.

.. include:: pins.rst

The pin placer sets the order within each edge's range, so the pins of one bus need not be adjacent and most buses
have no uniform pitch. The scan ports keep chain order, each ``scan_in`` beside its ``scan_out``.

Test
----

``test_mode`` is held at 0 in function. For scan it is 1, which puts all registers on ``clk`` and each reset on its
pin. Scan shifts at 100 MHz through 16 chains between ``scan_in`` and ``scan_out``. Each stage of a chain inverts,
so a chain's output is its input inverted once per flop.

Hand-off views
--------------

``make views`` builds these views from a clean checkout into ``build/views/``, with a manifest, beside the
seven-layer set-up script and the run record. The timing models hold ``test_mode`` and ``scan_en`` at 0, so scan shift
must be timed flat with the netlist, the SPEF and the shift constraints.

=========== ========================================================= =================================================
View        Contents                                                  Used for
=========== ========================================================= =================================================
GDS         The final layout, M1 to M7 and nothing above              The modem's merge, DRC and LVS
LEF         Outline, pins by edge and layer, obstructions, M7 supply  Placing and routing the instances at the modem
            straps
Liberty     Timing model at the slow, typical and fast corners, one   The modem's timing: port setup, hold and delay,
            corner a file, with the block's derates built in          clock insertion
Netlist     Final gate-level Verilog with the scan chains stitched    Equivalence, gate simulation and flat timing at
                                                                      the modem
SPEF        Parasitics extracted from the final layout                Flat timing of the modem with the block inside
SDC         The block's func and shift constraints                    The clocks, the generated ``lite_clk``, the port
                                                                      budgets and the modes the modem must honour
=========== ========================================================= =================================================
