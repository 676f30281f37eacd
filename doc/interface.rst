Labasa-PNC interface
====================

``labasa_pnc`` takes the cyclic-prefix-stripped samples of one carrier from the RF front end, 2,048 per symbol,
and the five phase-noise coefficients of each symbol from the pilot estimator. It derotates each sample by the
phase trajectory that the coefficients describe and returns the 2,048 bins of the corrected symbol to the equalizer.
Control and the twiddle table are reached over AXI4-Lite.

Clocks
------

============ ============================ ===========================================================
Clock        Frequency                    Relation
============ ============================ ===========================================================
``clk``      1.1 GHz (0.909 ns)           Core clock, also used by the estimator and the equalizer
``lite_clk`` 550 MHz (1.818 ns)           ``clk`` divided by two inside the block, in the phase that
                                          ``lite_phase`` gives
``fe_clk``   491.52 MHz (2.034 ns)        Front-end clock, asynchronous to both others. It may stop
                                          between any two samples and run again later, and the
                                          stream then pauses
============ ============================ ===========================================================

``lite_clk`` is not a port. Its rising edges fall on the ``clk`` rising edges that end a cycle in which
``lite_phase`` is high. The AXI4-Lite ports are sampled and driven on those edges.

Ports
-----

Every complex value (sample, coefficient, bin, twiddle) is a 32-bit word with I in [15:0] and Q in [31:16], each
16-bit two's complement. All control ports are active high unless the name ends in ``_n``.

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ========= ===== ========= =========================================================================
Port           Direction Width Clock     Meaning
============== ========= ===== ========= =========================================================================
``clk``        in        1               Core clock
``fe_clk``     in        1               Front-end clock
``rst_n``      in        1     async     Resets the ``clk`` and ``lite_clk`` domains, active low
``fe_rst_n``   in        1     async     Resets the ``fe_clk`` domain, active low
``lite_phase`` in        1     ``clk``   High in the ``clk`` cycle that ends with a ``lite_clk`` rising edge.
                                         Toggles every ``clk`` cycle, in reset too
============== ========= ===== ========= =========================================================================

Samples (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ========= ===== ========== ======================================================================
Port              Direction Width Clock      Meaning
================= ========= ===== ========== ======================================================================
``s_axis_tdata``  in        32    ``fe_clk`` Sample
``s_axis_tuser``  in        8     ``fe_clk`` Symbol number, taken from sample 0 of each symbol
``s_axis_tlast``  in        1     ``fe_clk`` Marks sample 2047
``s_axis_tvalid`` in        1     ``fe_clk`` Sample valid
``s_axis_tready`` out       1     ``fe_clk`` Sample accepted when high with ``s_axis_tvalid``
================= ========= ===== ========== ======================================================================

Estimates (valid/ready)
~~~~~~~~~~~~~~~~~~~~~~~

=============== ========= ===== ======= ===========================================================================
Port            Direction Width Clock   Meaning
=============== ========= ===== ======= ===========================================================================
``est_data``    in        160   ``clk`` c0 in [31:0], c-2 in [63:32], c-1 in [95:64], c+1 in [127:96],
                                        c+2 in [159:128]
``est_symbol``  in        8     ``clk`` Symbol number of this estimate
``est_long_cp`` in        1     ``clk`` The cyclic prefix in front of this estimate's symbol is the long one
``est_last``    in        1     ``clk`` Last symbol of a burst: its last segment is not bridged to a next estimate
``est_valid``   in        1     ``clk`` Estimate valid
``est_ready``   out       1     ``clk`` Estimate accepted when high with ``est_valid``
=============== ========= ===== ======= ===========================================================================

c0 is the common phase error and c-2 to c+2 are the ICI coefficients, each a complex Q1.15 value.

Bins (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~

================= ========= ===== ======= =========================================================================
Port              Direction Width Clock   Meaning
================= ========= ===== ======= =========================================================================
``m_axis_tdata``  out       64    ``clk`` Bin 2b in [31:0] and bin 2b+1 in [63:32] of beat b
``m_axis_tuser``  out       8     ``clk`` Symbol number of the bins
``m_axis_tlast``  out       1     ``clk`` Beat 1023 (bins 2046 and 2047)
``m_axis_tvalid`` out       1     ``clk`` Beat valid
``m_axis_tready`` in        1     ``clk`` Beat taken when high with ``m_axis_tvalid``
================= ========= ===== ======= =========================================================================

Control (AXI4-Lite slave)
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ========= ===== ============ ===================================================================
Port               Direction Width Clock        Meaning
================== ========= ===== ============ ===================================================================
``s_axil_awaddr``  in        12    ``lite_clk`` Write byte address
``s_axil_awvalid`` in        1     ``lite_clk`` Write address valid
``s_axil_awready`` out       1     ``lite_clk`` Write address accepted
``s_axil_wdata``   in        32    ``lite_clk`` Write data
``s_axil_wstrb``   in        4     ``lite_clk`` Byte strobes, only 4'hF is accepted
``s_axil_wvalid``  in        1     ``lite_clk`` Write data valid
``s_axil_wready``  out       1     ``lite_clk`` Write data accepted
``s_axil_bresp``   out       2     ``lite_clk`` Write response, 2'b00 OKAY or 2'b10 SLVERR
``s_axil_bvalid``  out       1     ``lite_clk`` Write response valid
``s_axil_bready``  in        1     ``lite_clk`` Write response taken
``s_axil_araddr``  in        12    ``lite_clk`` Read byte address
``s_axil_arvalid`` in        1     ``lite_clk`` Read address valid
``s_axil_arready`` out       1     ``lite_clk`` Read address accepted
``s_axil_rdata``   out       32    ``lite_clk`` Read data
``s_axil_rresp``   out       2     ``lite_clk`` Read response, 2'b00 OKAY or 2'b10 SLVERR
``s_axil_rvalid``  out       1     ``lite_clk`` Read data valid
``s_axil_rready``  in        1     ``lite_clk`` Read data taken
``irq``            out       1     ``lite_clk`` Interrupt, a registered level
================== ========= ===== ============ ===================================================================

Test
~~~~

============= ========= ===== ========= ===========================================================================
Port          Direction Width Clock     Meaning
============= ========= ===== ========= ===========================================================================
``test_mode`` in        1     static    0 in function. 1 in scan: all registers on ``clk``, reset
                                        synchronizers bypassed
``scan_en``   in        1     ``clk``   Scan shift enable, also the test enable of the clock gates
``scan_in``   in        16    ``clk``   Scan chain inputs
``scan_out``  out       16    ``clk``   Scan chain outputs, low in the RTL until the chains are stitched
============= ========= ===== ========= ===========================================================================

There are no other ports. Function is specified for ``test_mode`` = 0 and ``scan_en`` = 0 only.

Samples
-------

Samples follow the AXI4-Stream rules: a sample moves on an ``fe_clk`` edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. They enter a 16-entry FIFO whose ``clk`` side takes one entry every ``clk`` cycle
that one is present. The FIFO drains faster than ``fe_clk`` can fill it, so ``s_axis_tready`` is low only while
either side of the FIFO is in reset. The block never holds the stream back for lack of store space. It drops the
symbol instead (see Symbol framing).

Three stores of one symbol each hold the symbol arriving and the symbols waiting for their estimates. A symbol
takes a free store at its sample 0 and gets the ``s_axis_tuser`` value of that sample as its number. The value on
later samples is ignored. A store becomes free again when its symbol is discarded, or when the load has issued its
last read of it, 578 ``clk`` cycles after the symbol starts (322 at FFT_PAR = 8). A store freed in a ``clk`` cycle
serves a sample 0 from the next cycle on. Sample 0 reaches the store, where its store or its overflow is decided,
2 to 5 ``clk`` cycles after the ``fe_clk`` edge that takes it. With three stores the estimator can therefore lag
its symbols by about one symbol period before a symbol finds no free store. The integration notes (section Symbol
numbers) give the bound.

Symbol framing
~~~~~~~~~~~~~~

Samples are counted from 0 at the first sample of a symbol.

=================================================== ===============================================================
Case                                                Outcome
=================================================== ===============================================================
``s_axis_tlast`` on sample 2047                     The symbol is complete and waits for its estimate, in arrival
                                                    order
``s_axis_tlast`` before sample 2047 (early)         FRAME_ERR. The symbol is discarded and the next sample is
                                                    sample 0
No ``s_axis_tlast`` on sample 2047 (late or         FRAME_ERR. The symbol is discarded and samples are dropped up
missing)                                            to and including the next ``s_axis_tlast``
No free store at sample 0 (overflow)                OVERFLOW, DROPS[15:0] + 1. Samples are dropped up to and
                                                    including the next ``s_axis_tlast``. No FRAME_ERR, whatever
                                                    its ``s_axis_tlast``
After any reset                                     Samples are dropped up to and including the first
                                                    ``s_axis_tlast``, without a flag
=================================================== ===============================================================

A frame error is flagged but not counted in DROPS.

Estimates
---------

An estimate moves on a ``clk`` edge where ``est_valid`` and ``est_ready`` are both high, and the sender holds
``est_valid`` and its data until then. Estimates go into a queue of four records in arrival order. ``est_ready``
is low while the queue is full or the ``clk`` domain is in reset. Estimates must arrive in symbol order.

Symbol numbers and pairing
--------------------------

A symbol and an estimate belong together when their numbers are equal. Numbers are 8 bits and wrap from 255 to 0.
The pairing is decided between the oldest waiting symbol s and the estimate e at the head of the queue, whenever
both exist, from d = e.symbol - s.number taken as a signed 8-bit value:

=================== ================================================================================================
d                   Outcome
=================== ================================================================================================
d < 0               The estimate has no symbol. It is discarded, EST_ERR, DROPS[31:16] + 1
d > 0               The symbol has no estimate. It is discarded, EST_ERR, DROPS[15:0] + 1
d = 0, e.last = 1   Ready. The last segment holds the phase (no bridge)
d = 0, e.last = 0   Ready once a second record is queued. If that record's number is s + 1, it bridges the last
                    segment, else the phase is held, without a flag. Until then the symbol waits
=================== ================================================================================================

A symbol therefore needs the estimate of the next symbol, or its estimate with ``est_last``, before it can
start. A symbol whose estimate never comes waits until a later estimate reaches the head of the queue. Estimates
wait in the queue while no symbol is waiting, so after four of them ``est_ready`` stays low until a symbol is
complete or the head estimate is discarded as stale.

An estimate that has waited at the head of the queue for 19,600 ``clk`` cycles in a row (two symbol periods) while
no complete symbol was waiting is stale. It is discarded with EST_ERR and DROPS[31:16] + 1, because after a pause of
128 symbols or more its number can no longer be ordered against the next burst. An estimate must therefore not
arrive more than 19,600 ``clk`` cycles before its symbol is completely stored, or it may be discarded.

Processing
----------

The oldest ready symbol starts when ENABLE is 1, the transform of the previous symbol has finished its last pass,
and no twiddle store access is in progress. At its start the block takes SCALE, N_CP and N_CP_LONG, the head
estimate (which then leaves the queue) and the bridge record's coefficients and ``est_long_cp`` (which stays
queued). BUSY is high from the start to the end of the last pass of the transform.

The block sustains one symbol per 9,800 ``clk`` cycles. Without contention (``m_axis_tready`` high, the previous
symbol already sent), the first beat of symbol m is valid at most 6,000 ``clk`` cycles after the estimate of
symbol m + 1 is accepted. The last symbol of a burst, whose estimate carries ``est_last``, has no such estimate. It
is ready once its own estimate is accepted and starts when the engine is free after its predecessor, so in a burst
without gaps its first beat follows its predecessor's first beat by about 4,164 cycles (2,628 at FFT_PAR = 8).
The testbench prints ``FIGURE symbol_cycles N`` (workload at the full front-end rate, mean cycles between the last
beats of consecutive symbols) and ``FIGURE latency_cycles N`` (paced symbols that bridge to a next estimate, the
largest of those times).

Bins
----

Each symbol leaves as 1,024 beats in order, beat b holding bins 2b and 2b+1 in natural order, with its number on
``m_axis_tuser`` and ``m_axis_tlast`` on beat 1023. The AXI4-Stream rules apply: once ``m_axis_tvalid`` is high,
it and the beat stay unchanged until ``m_axis_tready`` is high. ``m_axis_tvalid`` may fall between beats, so a
receiver must not count on consecutive cycles. DONE is set and SYMBOLS counts up on each last beat.

Registers
---------

Addresses are byte addresses on the 12-bit AXI4-Lite address. Unused bits read as 0. Release 1.2 differs from
release 1.1 in two registers only: it reads a new ID, and a write to DROPS clears both counters (see Clearing
DROPS). Release 1.3 behaves as release 1.2. Release 1.4 keeps release 1.2's behaviour, reads a new ID again, and
adds IDLE in IRQ_EN[0] (see Idle interrupt). Everything else below holds for all releases.

=========== ============== ======== ============ ==================================================================
Address     Name           Access   Reset        Contents
=========== ============== ======== ============ ==================================================================
0x000       ID             RO       0x504E4303   Block identifier (0x504E4301 in release 1.1, 0x504E4302 in
                                                 releases 1.2 and 1.3)
0x004       CTRL           RW       0x0          Control
0x008       STATUS         RO, W1C  0x0          Busy and sticky event flags
0x00C       IRQ_EN         RW       0x0          Interrupt enables of STATUS[5:1], and IDLE in release 1.4
0x010       SCALE          RW       0x6AA        Right shift of each FFT pass
0x014       N_CP           RW       144          Normal cyclic-prefix length
0x018       N_CP_LONG      RW       272          Long cyclic-prefix length
0x01C       SYMBOLS        RO       0x0          Symbols sent, counting last beats
0x020       DROPS          RO, WC   0x0          Dropped symbols and discarded estimates (WC in release 1.2 only)
0x800       TWIDDLE        RW       not reset    Twiddle entries r = 0 to 511 at 0x800 + 4r, up to 0xFFC
=========== ============== ======== ============ ==================================================================

========== ======= ============ ====== ============================================================================
Register   Bits    Field        Access Meaning
========== ======= ============ ====== ============================================================================
CTRL       [0]     ENABLE       RW     Symbols may start. Cleared, started symbols still finish
STATUS     [0]     BUSY         RO     A transform is running (from start to the end of its last pass)
STATUS     [1]     SAT          W1C    A 16-bit result was clamped (trajectory, derotator or FFT)
STATUS     [2]     OVERFLOW     W1C    A symbol found no free store
STATUS     [3]     FRAME_ERR    W1C    A symbol had an early, late or missing ``s_axis_tlast``
STATUS     [4]     EST_ERR      W1C    An estimate or a symbol was discarded by the pairing
STATUS     [5]     DONE         W1C    A symbol's last beat was sent
IRQ_EN     [0]     IDLE         RW     Interrupt while the engine is stopped (release 1.4, reads 0 before)
IRQ_EN     [5:1]   IRQ_EN       RW     Enable of each STATUS[5:1] flag onto ``irq``
SCALE      [1:0]   S0           RW     Right shift of pass 0 (reset 2)
SCALE      [3:2]   S1           RW     Right shift of pass 1 (reset 2)
SCALE      [5:4]   S2           RW     Right shift of pass 2 (reset 2)
SCALE      [7:6]   S3           RW     Right shift of pass 3 (reset 2)
SCALE      [9:8]   S4           RW     Right shift of pass 4 (reset 2)
SCALE      [11:10] S5           RW     Right shift of pass 5, the radix-2 pass (reset 1)
N_CP       [8:0]   N_CP         RW     Prefix length in samples before a symbol without ``est_long_cp``
N_CP_LONG  [8:0]   N_CP_LONG    RW     Prefix length in samples before a symbol with ``est_long_cp``
SYMBOLS    [31:0]  SYMBOLS      RO     Count of last beats, wraps
DROPS      [15:0]  SYMBOL_DROPS RO, WC Symbols dropped for overflow or a missing estimate, stops at 0xFFFF
DROPS      [31:16] EST_DROPS    RO, WC Estimates discarded for want of a symbol, stops at 0xFFFF
TWIDDLE    [31:0]  ENTRY        RW     Twiddle entry r, I in [15:0] and Q in [31:16]
========== ======= ============ ====== ============================================================================

The STATUS flags are kept on ``clk`` and read as levels. Writing 1 to a flag clears it and writing 0 leaves it.
An event of a single ``clk`` cycle sets its flag, which then holds until cleared, so none is lost between the two
clocks. ``irq`` is high while any flag of STATUS[5:1] is set together with its enable in IRQ_EN, through one
register on ``lite_clk``. In release 1.4 that register is also set while IDLE is 1, ENABLE is 0 and BUSY is 0.

Clearing DROPS
~~~~~~~~~~~~~~

In release 1.2 a write to DROPS with all four strobes is answered OKAY and sets both fields to 0, whatever the
write data (WC, write clears). Software can then count drops over an interval without a reset of ``clk``, which
would also stop the traffic. In release 1.1 the same write gets SLVERR and has no effect, and the fields clear
only on ``rst_n``. In both releases a write to DROPS with any other strobes gets SLVERR and has no effect.

The counters are kept on ``clk``, and the clear reaches them the way a STATUS clear reaches the flags. The
``lite_clk`` edge that accepts the write (``s_axil_awready``, ``s_axil_awvalid`` and ``s_axil_wvalid`` high)
starts it, and the counters clear at the next ``clk`` edge. The ``clk`` cycle that ends at that edge is the
clear's cycle. As an example, with DROPS at 0x0003_0005 and a symbol dropped in the clear's cycle, DROPS then
reads 0x0000_0001.

* A drop in the clear's cycle is counted after the clear, so its field reads 1. A drop in an earlier cycle is
  cleared, and one in a later cycle counts up from there.
* A field at 0xFFFF clears like any other value and counts again from 0.
* Each accepted write clears once. Since one write is in flight at a time, two clears are at least two
  ``lite_clk`` cycles apart, and each acts on its own.
* A read returns the counts as they stand in the ``clk`` cycle that ends at the ``lite_clk`` edge accepting it.
  A read accepted at the same edge as the clearing write returns the counts before the clear, as for any register
  written and read in one cycle. A drop counted at that edge itself is in neither that read nor the count after
  the clear, so software that sums its reads of DROPS can miss one drop a field at each such clear. A read
  accepted at a later edge returns the counts since the clear. A read accepted before the write returns the
  earlier counts, even if its response is still waiting when the clear takes effect.
* A drop counts in the ``clk`` cycle in which the block decides it: an overflow when sample 0 reaches the
  store (see Samples), and a discard when the pairing compares the head records (see Symbol numbers and
  pairing), which can be much later than the estimate's arrival. A discard sets EST_ERR and counts in DROPS in
  the same ``clk`` cycle, so a DROPS clear and a W1C clear of EST_ERR written at the same offset from a discard
  either both keep it or both lose it. Seen from the ports, the order of a clear and a drop decided near it is
  therefore free, and such a drop may or may not be in the count that follows the clear.
* During ``rst_n`` and until the ``lite_clk`` side has seen the ``clk`` side leave reset, the readies are low,
  so a write to DROPS waits. Once accepted it clears as above the counts made since the release. A write
  accepted in the first cycle that the readies allow behaves in the same way.
* ``fe_rst_n`` does not touch the counters or the clear, which acts as it does without the reset.

Idle interrupt
~~~~~~~~~~~~~~

In release 1.4, IDLE (IRQ_EN[0]) gives software an interrupt once the engine has stopped, for instance to load a
new twiddle table, which cannot be written while BUSY. The ``irq`` register is set while IDLE is 1, ENABLE is 0
and BUSY is 0, in addition to the flag terms. IDLE is a level and not a flag. It does not appear in STATUS, a W1C
write of STATUS leaves it alone, and the interrupt drops only when software clears IDLE or sets ENABLE. IDLE is
written and read with IRQ_EN[5:1], so a write to IRQ_EN with any strobe other than 4'hF changes neither. In
releases 1.1 to 1.3, IRQ_EN[0] reads 0 and a write to it has no effect.

A table load goes as follows:

#. Write CTRL with ENABLE = 0. Symbols already started still finish.
#. Write IRQ_EN with IDLE = 1 and the flag enables that software wants.
#. Take the interrupt. BUSY is now 0, and no symbol starts while ENABLE is 0.
#. Load the twiddle table (see Twiddle window).
#. Write IRQ_EN with IDLE = 0, which drops ``irq`` unless a flag holds it.
#. Write CTRL with ENABLE = 1.

IDLE may also stay 1 while symbols run, since ENABLE = 1 keeps its term low. ENABLE is part of the term because
BUSY is low for one ``clk`` cycle between two transforms when the next symbol is ready, and a ``lite_clk``
register would see that cycle or miss it depending on the phase. ENABLE = 1 keeps the interrupt away from that
cycle in either phase.

At each ``lite_clk`` edge the ``irq`` register takes IDLE, ENABLE and BUSY as they were before the edge. A
register write takes effect at the edge that accepts it (its handshake edge), and BUSY changes at a ``clk``
edge. The delays are therefore exact:

================================================================= ==============================================
Event, with the other two terms allowing the interrupt            ``irq``
================================================================= ==============================================
IRQ_EN written with IDLE = 1                                      Rises one ``lite_clk`` edge after the
                                                                  handshake edge
CTRL written with ENABLE = 0, the engine stopped                  Rises one ``lite_clk`` edge after the
                                                                  handshake edge
IRQ_EN written with IDLE = 0, or CTRL with ENABLE = 1             Falls one ``lite_clk`` edge after the
                                                                  handshake edge
BUSY falls at the end of the last pass                            Rises at the first ``lite_clk`` edge after the
                                                                  ``clk`` edge at which BUSY falls. That is one
                                                                  ``clk`` cycle later when BUSY falls between
                                                                  two ``lite_clk`` edges, and two when it falls
                                                                  at a ``lite_clk`` edge
================================================================= ==============================================

A read of STATUS returns BUSY as the ``irq`` register takes it at the edge that accepts the read. With IDLE = 1 and
ENABLE = 0, ``irq`` thus rises at the first edge whose STATUS read returns BUSY = 0, and is still low after an edge
whose read returns BUSY = 1.

When a write and a BUSY fall come close together, ``irq`` rises at the first ``lite_clk`` edge after both the
handshake edge and the ``clk`` edge at which BUSY falls. As an example, let an ENABLE clear be accepted at
``lite_clk`` edge L while the last pass ends. If BUSY falls at L or before it, or at the ``clk`` edge just after
L, ``irq`` rises at the next ``lite_clk`` edge L + 1. If BUSY falls at L + 1, ``irq`` rises at L + 2.

The engine sees ENABLE through a ``clk`` register, so a symbol that is ready in time can still start as late as the
``clk`` edge that follows the handshake edge L of an ENABLE clear. Its BUSY is then 1 at the next ``lite_clk`` edge
L + 1 in both phases, and ``irq`` stays low until that symbol's last pass ends. A symbol that becomes ready later
waits for ENABLE = 1, and ``irq`` rises at L + 1. BUSY cannot rise while ``irq`` is high from IDLE, because no
symbol starts while ENABLE is 0, so only a write lowers it again.

``rst_n`` clears IDLE with the other registers and holds ``irq`` low from the moment it falls (see Resets). There
is no separate reset of the ``lite_clk`` domain. After the release ENABLE and BUSY are 0, so a write of IRQ_EN
with IDLE = 1 raises ``irq`` one ``lite_clk`` edge after its handshake edge, also when it is the first access that
the readies allow. A read of IRQ_EN accepted at that same edge returns 0. ``fe_rst_n`` does not reach IDLE, ENABLE
or the ``irq`` register, and transforms under way go on through it, so ``irq`` keeps its level.

Twiddle window
~~~~~~~~~~~~~~

The twiddle store keeps 256 words of two entries, word w holding entry w in [31:0] and entry w + 256 in [63:32],
in three copies that are always written together. Software loads word w by writing entry w and then entry
w + 256:

* A write of entry r < 256 goes to a holding register only and is answered OKAY, also while BUSY.
* A write of entry r >= 256 writes {wdata, holding register} to word r - 256 of all three copies.
* A read of entry r returns entry r from the store, not the holding register.

Store accesses (writes of r >= 256 and all reads) get SLVERR and have no effect while BUSY is 1. The twiddle
contents and the holding register are not reset, and the table must be loaded before ENABLE is set.

AXI4-Lite behaviour
-------------------

The block keeps one write and one read in flight, and the two proceed independently. It raises ``s_axil_awready``
and ``s_axil_wready`` together, in one ``lite_clk`` cycle, once both valids are high and no write response is
waiting. ``s_axil_arready`` rises once ``s_axil_arvalid`` is high and no read response is waiting. A response
stays valid until the master takes it. The readies stay low during a reset of the ``clk`` or ``lite_clk`` domain
and until the ``lite_clk`` side has seen the ``clk`` side leave reset.

=========================================================== ========== ==========================================
Request                                                     Response   Effect
=========================================================== ========== ==========================================
Write to CTRL, STATUS, IRQ_EN, SCALE, N_CP, N_CP_LONG       OKAY       Written (STATUS as W1C)
Write to ID or SYMBOLS                                      SLVERR     None
Write to DROPS, release 1.1                                 SLVERR     None
Write to DROPS, release 1.2                                 OKAY       Both fields cleared (see Clearing DROPS)
Write of a twiddle entry                                    OKAY or    See Twiddle window
                                                            SLVERR
Any write with ``s_axil_wstrb`` other than 4'hF             SLVERR     None
Read of a register or of a twiddle entry when not BUSY      OKAY       Data
Read of a twiddle entry while BUSY                          SLVERR     Read data 0
Unmapped (0x024 to 0x7FC), or address bits [1:0] not 0      SLVERR     None, read data 0
=========================================================== ========== ==========================================

Resets
------

Both resets are active low and are asserted asynchronously at the pins. Their release is synchronized inside the
block. The handshake outputs (``s_axis_tready``, ``est_ready``, ``m_axis_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq``) are held low from the
moment the reset of their domain is asserted, so no port accepts or offers a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Reset
     - Clears
     - Minimum length
     - First access after release
   * - ``rst_n`` alone
     - The ``clk`` and ``lite_clk`` domains: registers, estimate queue, stores, engine, output, both sides of
       the sample FIFO. Not the twiddle contents or holding register
     - 16 ``clk`` cycles, with ``clk`` running and ``lite_phase`` toggling. ``fe_clk`` may run or be stopped
     - AXI4-Lite requests are accepted within 16 ``clk`` cycles after ``rst_n`` rises. A request presented
       earlier waits and then completes normally. ``est_ready`` rises within 16 ``clk`` cycles and
       ``s_axis_tready`` within 16 ``clk`` cycles plus 4 ``fe_clk`` cycles
   * - ``fe_rst_n`` alone
     - The ``fe_clk`` domain and both sides of the sample FIFO. The symbol being stored is discarded without a
       flag. A symbol whose ``s_axis_tlast`` was taken less than three ``clk`` cycles before ``fe_rst_n`` falls
       may be kept or discarded. One taken earlier is kept. Waiting symbols, estimates, registers and the
       output go on
     - 8 ``fe_clk`` cycles, with ``fe_clk`` running through them
     - ``s_axis_tready`` rises within 5 ``fe_clk`` cycles after ``fe_rst_n`` rises
   * - Both
     - All of the above
     - Each its own length, with any overlap and either release order
     - As for each alone. ``s_axis_tready`` follows the later release

Either reset pin lowers ``s_axis_tready`` at once, without waiting for a clock edge, and the samples in the FIFO
are discarded. If ``fe_clk`` stops, the FIFO's ``fe_clk`` side stays in reset until ``fe_clk`` runs again, and
``s_axis_tready`` stays low meanwhile. If ``fe_clk`` is stopped when ``rst_n`` rises, ``s_axis_tready`` rises
within 4 ``fe_clk`` cycles after ``fe_clk`` runs again, or within the time of the table, whichever ends later.
After either reset the sample stream is dropped up to and including the first ``s_axis_tlast``, and symbol numbers
pair the symbols and estimates that follow. A symbol being sent when ``rst_n`` falls is cut off without
``m_axis_tlast``. ``test_mode`` = 1 bypasses the reset synchronizers, so each reset then acts directly from its
pin.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Twiddle store access while BUSY
     - SLVERR, no effect. BUSY is judged in the ``clk`` cycle in which the request reaches the store. An access
       that reaches it while BUSY is 0 is made in the store, and no symbol starts until it has been. Its response
       may then wait for the master while symbols start.
   * - A twiddle write and a twiddle read waiting at once
     - The write goes first. The read then returns the new entry, or SLVERR if a symbol started in between.
   * - A write of entry r < 256 while BUSY
     - OKAY. Only the holding register is written.
   * - A register read and write in the same ``lite_clk`` cycle on one register
     - The read returns the value before the write.
   * - ENABLE cleared while a symbol is under way
     - The symbols already started finish, through their last beats. No symbol starts until ENABLE is 1 again. Storing,
       pairing and the flags go on, so waiting symbols may overflow the stores.
   * - SCALE, N_CP or N_CP_LONG written while a symbol is under way
     - The symbol keeps the values taken at its start. The next symbol to start takes the new value. When the
       write's handshake edge and the start are within two ``clk`` cycles of each other, either value is allowed.
   * - A W1C clear and a new event on one flag in the same ``clk`` cycle
     - The event wins and the flag stays 1.
   * - Sample FIFO full
     - ``s_axis_tready`` is low. The FIFO fills only while its ``clk`` side is held in reset.
   * - No free store at sample 0
     - OVERFLOW, DROPS[15:0] + 1, the symbol is dropped through its ``s_axis_tlast``. The stream is not held.
   * - Sample 0 while a started symbol is still being loaded
     - The store is free only after the load's last read of it (see Samples). A sample 0 before that takes
       another free store or overflows.
   * - Overflow and a pairing discard of a symbol (d > 0) in the same ``clk`` cycle
     - The discard follows one cycle later, so the arriving symbol overflows and does not take the store that the
       discard frees. DROPS[15:0] counts both.
   * - ``s_axis_tlast`` early, late or missing
     - As in Symbol framing.
   * - ``s_axis_tuser`` changing within a symbol
     - Ignored. Only sample 0 counts.
   * - Estimate late
     - The symbol waits. Later symbols fill the free stores and then overflow.
   * - Estimate missing
     - When the next estimate reaches the head, the symbol is discarded (d > 0).
   * - Estimate extra, or for a symbol that was dropped
     - Discarded when it reaches the head (d < 0), or when it grows stale there (see Symbol numbers and
       pairing).
   * - Estimate queue full
     - ``est_ready`` is low until the pairing or a start takes the head record.
   * - ``est_last`` on the head estimate
     - The symbol starts without waiting for another estimate and holds p(63) over its last segment.
   * - Bridge record with a number other than s + 1
     - The phase is held, without a flag.
   * - ``m_axis_tready`` low
     - The beat is held. The next transform waits for the last beat, and arriving symbols wait or overflow.
   * - DROPS field at 0xFFFF
     - It stays at 0xFFFF until reset or, in release 1.2, a clear.
   * - A DROPS clear and a drop in the same ``clk`` cycle (release 1.2)
     - The drop is counted after the clear, and its field reads 1.
   * - A read of DROPS and a DROPS clear (release 1.2)
     - The read returns the counts at the edge that accepts it, as in Clearing DROPS.
   * - A write of ENABLE or IRQ_EN and a BUSY fall close together, with IDLE in use (release 1.4)
     - ``irq`` rises at the first ``lite_clk`` edge after both, as in Idle interrupt.
   * - ENABLE cleared as a symbol becomes ready, with IDLE set (release 1.4)
     - A symbol that the engine starts by the ``clk`` edge after the clear's handshake edge runs, and ``irq``
       waits for its last pass. A later one waits for ENABLE, and ``irq`` rises one ``lite_clk`` edge after the
       handshake edge.
   * - A W1C write of STATUS while ``irq`` is high from IDLE (release 1.4)
     - IDLE and ``irq`` are unchanged.
   * - A reset during any transfer
     - As in Resets. The transfer is lost and nothing is accepted until release.

Arithmetic
----------

The bins are bit-exact with the rules below, which the reference model follows. ``>>`` is an arithmetic shift
right (floor). ``sat16(v)`` clamps v to [-32768, 32767], and each clamp sets STATUS.SAT. ``rsh(v, s)`` is v for
s = 0 and ``(v + 2^(s-1)) >> s`` otherwise. Complex values are (re, im) with re from I. Products are exact
before any shift.

Trajectory
~~~~~~~~~~

The table E(t), t = 0 to 63, holds ``clamp(roundaway(32768 cos(2 pi t / 64)))`` and
``clamp(roundaway(32768 sin(2 pi t / 64)))``, with half rounded away from zero and clamped to [-32768, 32767],
so E(0) = (32767, 0). Point i = 0 to 63 of a symbol with coefficients c0, c-2, c-1, c+1, c+2 is::

    acc  = c0 * 32768 + sum over q in {-2, -1, +1, +2} of c_q * E((q * i) mod 64)
    p(i) = sat16((acc + 16384) >> 15)                     per component

``(q * i) mod 64`` is taken in 0 to 63. p(64) is the same formula at i = 0 with the bridge record's
coefficients. With the phase held, p(64) = p(63).

Interpolation
~~~~~~~~~~~~~

For sample n = 0 to 2047, segment i = n >> 5 and t = n & 31::

    i < 63:  step = (p(i+1) - p(i)) * 2^11
    i = 63:  d     = p(64) - p(63)
             L     = 32 + (bridge est_long_cp ? N_CP_LONG : N_CP)
             RECIP = (floor(2^22 / L) + 1) >> 1
             step  = (d * RECIP) >> 5
    phi(n) = (p(i) * 2^16 + t * step + 2^15) >> 16         per component

With the phase held, d = 0 and L = 32 + N_CP. phi needs no clamp.

Derotation
~~~~~~~~~~

Sample x = (xr, xi) and phasor phi(n) = (fr, fi)::

    yr  = xr * fr + xi * fi
    yi  = xi * fr - xr * fi
    out = sat16((y + 2^14) >> 15)                         per component

FFT
~~~

The transform is a forward 2,048-point FFT, W = exp(-j 2 pi / 2048), by decimation in frequency in place.
Passes s = 0 to 4 are radix-4 on sample index bits [10-2s : 9-2s], and pass 5 is radix-2 on bit 0. S_s is
SCALE[2s+1 : 2s]. A radix-4 butterfly with base index j (its digit bits zero) takes
a_d = x[j + d * 2^(9-2s)], d = 0 to 3::

    y0 = a0 + a1 + a2 + a3
    y1 = (a0 - a2) - j (a1 - a3)
    y2 = (a0 + a2) - (a1 + a3)
    y3 = (a0 - a2) + j (a1 - a3)                            where -j (u + jv) = v - ju

    leg 0:      out0 = sat16(rsh(y0, S_s))                  per component
    legs 1..3:  m = j mod 2^(9-2s);  e = (k * m * 4^s) mod 2048
                r = e[8:0];  q = e[10:9]
                P = y_k * T(r)                              exact complex product
                R = P turned by (-j)^q:  q = 0 (Pr, Pi), 1 (Pi, -Pr), 2 (-Pr, -Pi), 3 (-Pi, Pr)
                out_k = sat16((R + 2^(14 + S_s)) >> (15 + S_s))    per component

    x[j + k * 2^(9-2s)] = out_k

    pass 5, even n:  y0 = x[n] + x[n+1];  y1 = x[n] - x[n+1];  out = sat16(rsh(y, S_5))

Bin k, with k = k0 + 4 k1 + 16 k2 + 64 k3 + 256 k4 + 1024 k5 in base-4 digits and k5 one bit, ends at position
``pos(k) = 512 k0 + 128 k1 + 32 k2 + 8 k3 + 2 k4 + k5``. The output sends the bins in natural order.

Twiddle table
~~~~~~~~~~~~~

Software loads, for r = 0 to 511::

    T(r) = ( roundaway(32767 cos(2 pi r / 2048)),  roundaway(-32767 sin(2 pi r / 2048)) )

so that W^e = T(e[8:0]) * (-j)^e[10:9]. Entry r is written at 0x800 + 4r as {Q, I}.

Accuracy
~~~~~~~~

``model/accuracy.py`` measures the error of these rules against a floating-point chain with the same
coefficients, interpolation and transform, on the ``base`` vectors (eight QPSK symbols). The error comes almost
entirely from the FFT's rounding. The reference model's notes (section Accuracy) give the full table.

=============== ================================= ==================
SCALE           Bins against floating point       Largest bin error
=============== ================================= ==================
0x6AA (reset)   40.0 dB SNR                       1.6 LSB
0x5A9           50.1 dB SNR                       3.2 LSB
=============== ================================= ==================
