Release 1.4
===========

Release 1.4 adds the idle interrupt (IRQ_EN[0]) and reads ID 0x504E4303, as a metal-only change on M1 to M4 and
V1 to V3 of the routed release 1.3 block, made with its spares. Releases 1.1 to 1.3 stay as they are, so ``make``
rebuilds release 1.3's routed database, and the fix is a scripted stage on it (``make metal-layout``) with a
sign-off configuration of its own, ``signoff/labasa_pnc_metal.toml``. The interface specification (Idle
interrupt) gives the function and the plan (Spare cells, What release 1.4 used) the use of the spares. This
record gives the mapping, the trial runs that shaped the stage, the stage's figures, the checks, the DRC windows
and the sign-off.

Mapping onto spares
-------------------

``eco/idle/spares.txt`` is the change written by hand in the spare kinds on release 1.3's nets: the IRQ_EN[0]
register with its write select and reset, bit 0 of the read data (the new register at word 3 and the new ID bit
at word 0, taken from the word decodes that bit 1 already has), and the idle term beside the flag terms of the
interrupt register's input. It has 10 gates and a flop. Synthesis of the patched RTL made one flop, an AO33, a
few inverters and a rebuilt interrupt cone of two OA332 and an AOI21, none of them spare kinds, so the patch was
written by hand and sign-off's equivalence proves it: ``equiv`` against the patched synthesis and ``rtl`` against
the patched RTL both passed on the trial layout, and ``signoff run --only equiv,rtl`` had passed the same mapping
on a first netlist in 101 s.

``flow/metal_map.py`` puts each gate on the free spare of its kind nearest to the wires of the nets that it
joins, the gates that join only new nets near their partners. From ``build/metal/plan/plan.rpt``:

.. code-block:: text

   Spares used: 11
     idle_hold      NOR2   spare_75_nor2_a      at   85.70   14.31  farthest start net   7.0 um
     idle_mux_n     AOI21  spare_75_aoi21       at   85.32   15.12  farthest start net  13.8 um
     idle_next      NOR2   spare_75_nor2_b      at   85.10   14.85  farthest start net  10.7 um
     idle           SDFH   spare_75_flop        at   85.16   15.39  farthest start net   0.0 um
     read_select    OAI21  spare_75_oai21       at   85.91   14.85  farthest start net   5.9 um
     read_other_n   NOR2   spare_18_nor2_b      at   84.24    8.10  farthest start net   3.9 um
     read_bit       INV    spare_18_inv_b       at   84.51    8.64  farthest start net   0.0 um
     idle_live      NOR2   spare_19_nor2_b      at   85.97   24.57  farthest start net   4.2 um
     busy           INV    spare_23_inv_b       at   92.02   28.62  farthest start net  26.6 um
     stopped        NOR2   spare_23_nor2_b      at   90.72   27.00  farthest start net   5.5 um
     irq_next       AO22   spare_75_ao22        at   85.91   15.12  farthest start net   1.8 um
   Nets rerouted: 46 (11 new, 9 branch, 21 whole, 5 trimmed tie nets)

BUSY is the one signal out of reach. It leaves the FFT controller 120 um away, passes the register block on M5 to
M7 and comes down to M1 at one pin, so its nearest wire on M2 to M4 (the buffered copy ``net4903``, on M4 at y =
55.2 um) is 26 um from the nearest cluster. The plan's reach of 23.1 um was derived from logic to cluster and
holds inside the register block, where the farthest start net is 13.8 um from its spare.

Scan chains
-----------

All 212 ``lite_clk`` scan flops are on chain 5, and chains 1, 11 and 14 hold 639 flops. A chain shares ``clk``
leaves only with its neighbours (5 with 4 and 6, 6 with 7, and so on to 15), and chain 1 with none of chain 5's
side, so no ``clk`` flop of chain 5 can move beside a flop of its own leaf on a short chain in one step. The plan
moves one flop from each of chains 5 to 10 onto the next chain, beside a flop of the same leaf, so that chain 11
ends with 640 flops, and then puts the new register on chain 5 after ``u_regs.core_up``, the nearest ``lite_clk``
register whose link carries no hold buffer. Every moved link is direct and its nets have no wiring above M4, since
a net that loses a pin is rerouted whole. The chain check, the floorplan check and scan shift passed on the result
(16 chains of 639 or 640, ``clk`` flops at both ends, 10,238 scan flops, 96 unused spare flops). The changed links
keep 14.8 ps of hold or more at FF, the new register's link 26.7 ps.

The stage and its trials
------------------------

``make metal-layout`` edits the connections on release 1.3's final database, clears the wiring of the nets that
lose a pin, routes the 46 nets on M2 to M4 in a scratch session from the edited DEF in which every other net is
held as special wiring, splices their wiring into the edited DEF, writes and extracts the final layout, and times
every start pin at every scene against release 1.3's extraction. Three things were found on the way:

- A net that only gains pins must keep its wiring, and most of them (BUSY's copy, the write data, the word
  decodes, the ``lite_clk`` leaf) run on M5 to M7. Rerouted whole on M1 to M4 they would have changed the upper
  masks, and a first test routed two of them to 277 um on M3 and M4 with their upper wires gone. The stage now
  holds such a net's wiring on a stand-in net and gives the net one of its own wires as a pin, so that the router
  adds a branch. A tap the size of a via pad stopped the router (DRT-0073, no access point); the tap is now the
  nearest wire of at least 0.3 um. The router reports the tap against its own stand-in wiring (32 marks), which
  the stage passes, and any other mark fails it.
- The first layout passed the stage's own checks and timing, but sign-off's ``parasitics`` failed on the trial:
  ``clknet_leaf_3__011723_`` and ``net2744`` had partial parasitics. The extractor joins a branch only where it
  starts on a point of the net's old path, and these two branches landed inside an old wire, so each net came out
  in two pieces. The splice now cuts the old wire at the meeting point and leaves out the wire that the router
  laid over the tap itself (8 cuts, 12 wires left out), and ``flow/metal_extracted.py`` fails the stage on a
  changed net in pieces. It fails on the first layout's parasitics (2 nets) and passes on release 1.4's.
- The stage's timing used that same extraction, so it had timed the two floating branches too. Its figures below
  are from the corrected layout.

The stage takes under three minutes on 4 threads. No timing repair was needed or possible.

The stage's figures
-------------------

From ``build/metal/pnr/timing.rpt`` and ``wires.rpt`` (``make metal-layout metal-wires``):

.. code-block:: text

   Worst slack, ps, release 1.3 then 1.4
   Scene           Setup                Hold
   fast           242.74    242.75      7.39      7.40
   shift_fast    3743.88   3743.79      7.39      7.40
   shift_slow    3580.04   3579.83     17.09     16.98
   slow            40.98     40.98      7.43      7.44

   Start pins timed 244652, 0 without timing after the fix, 36 new pins
   Pins losing more than 1.0 ps: 1756, largest 133.10 ps at u_regs.irq_register$_SDFF_PP0_/D
   u_regs.irq_register$_SDFF_PP0_/D   setup 510.05 (slow)  hold 33.62 (fast)
   spare_75_flop/D (IRQ_EN[0])        setup 640.80 (slow)  hold 14.54 (fast, from s_axil_wdata[0])
   u_regs.rdata[0]$_SDFFE_PP0P_/D     setup 359.5 (slow)   hold 19.2

   start nets           64658, 64623 outside the plan, 0 of them changed
   planned nets         46: 9 branch, 11 new, 5 trimmed, 21 whole
   Layer    Added um  Removed um
   M2            7.4        53.1
   M3          193.7        77.8
   M4          134.4        33.0

The 1,756 pins that lose more than 1 ps lie on the changed paths: the read decodes now also feed bit 0 of the
read data through three more gates (``s_axil_araddr`` to ``rdata[0]``, 37 ps less setup slack with 359 ps left),
and the interrupt register's input has the idle term (133 ps less, 510 ps left). The hold of
``s_axil_wdata[0]`` into the new register, whose port paths needed padding in release 1.1, is met with 14.5 ps
over the 8 ps margin at FF, through the write data's net after its hold buffer and input buffer.

Checks
------

``make metal-checks`` ran the project's own checks on the layout: scan shift (SCAN PASS), no control output
unknown after reset (604 checks), the SLVT share (3.83% of function cells, 11 spares now counted as function),
the floorplan and chain checks, clock insertion, skew and slew (``lite_clk`` 215 flops, latest 298.6 ps, skew
42.3 ps, clock slew at most 57.5 ps at SS), no shape above M7, the pin table, the power sources, the views and
the timing models against flat timing. The comparison of the models with release 1.3's, from the clean rebuild:

.. code-block:: text

   PASS ... labasa_pnc_slow.lib: largest difference +36.64 ps on s_axil_araddr[5] clk setup_rising, 47 tables
        over 1 ps, 0 over 3 ps and 23 more on touched arcs
   PASS ... labasa_pnc_typical.lib: largest difference +24.82 ps on s_axil_araddr[5], 41 tables over 1 ps,
        0 over 3 ps and 22 more on touched arcs
   PASS ... labasa_pnc_fast.lib: largest difference +18.74 ps on s_axil_araddr[5], 27 tables over 1 ps,
        0 over 3 ps and 21 more on touched arcs

The touched arcs are those of the ports whose paths run through a changed net (``build/metal/plan/ports.txt``):
the address, write data, strobe and valid inputs, with ``s_axil_araddr`` setup up to +37 ps at SS (bit 0 of the
read data now passes three more gates), ``s_axil_awaddr`` and ``s_axil_wstrb`` hold +1.5 ps, and
``s_axil_wdata`` setup and hold up to +2.7 ps. Off them, three arcs moved by more than 1 ps, all under the 3 ps
bar: ``scan_out[5]``'s clock to output by +2.2 ps at SS, because a rerouted scan link passes the net of chain 5's
last flop and adds 0.27 fF to it (``make metal-coupling``: 208 unchanged nets moved by more than 0.01 fF, at most
0.32 fF), and ``irq`` and ``s_axil_rdata`` clock to output by +1.3 and +1.5 ps at SS, because their registers
sit on ``clknet_leaf_3__011723_``, the ``lite_clk`` leaf that took the new register and a 6 um branch.

``make mask-layers`` compared release 1.3's and 1.4's GDS layer by layer:

.. code-block:: text

   layers compared: 31
   layers differing: 6: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   PASS  mask layers: differences on 6 of 31 layers, all within M1 M2 M3 M4 V1 V2 V3

DRC of the changed windows
--------------------------

Release 1.4 cuts a new M1 to M4 mask set, so every window whose wires or cells changed since release 1.1 (release
1.2's ECO, release 1.3's spares and this fix) is checked, 182 of the die's 532. Sign-off's DRC draws 107 windows,
weighted by their signal wiring. Before the mapping, the window lists of 46 seeds had been read on release 1.3
(seeds 1 to 34 for release 1.3 and 35 to 46 for this release, each with sign-off's DRC check stopped once it had
cut its windows); the spares and taps were then chosen by timing and reach alone. On release 1.4 the lists of the same 46 seeds and of sign-off's own draw were read again,
and the draws that add the most unchecked windows were run whole: seeds 32, 22, 31, 2, 4, 13, 26 and 29 (about 17
to 23 minutes each on 4 threads, three side by side). Each read list matched its draw exactly. From
``checks/drc_windows.py`` with release 1.1's DEF as the start:

.. code-block:: text

   182 windows hold changed wires or new cells
   sign-off's draw: 107 windows, 65 of them with changed wires or new cells: (0,4) (1,3) (1,5) (2,4) (2,6)
     (2,8) (3,3) (3,6) (4,3) (4,5) (4,6) (4,8) (5,5) (5,6) (5,9) (6,6) (6,9) (8,1) (9,1) (9,8) (10,8) (11,6)
     (11,8) (12,8) (12,9) (12,17) (13,5) (13,8) (13,9) (13,10) (13,14) (13,17) (14,5) (14,6) (14,12) (14,13)
     (15,9) (15,10) (15,12) (15,16) (15,17) (15,18) (16,8) (16,14) (17,5) (17,8) (17,9) (17,11) (17,14) (19,5)
     (19,6) (19,8) (19,10) (19,12) (19,13) (20,5) (20,6) (21,8) (21,10) (21,11) (22,5) (23,7) (24,7) (25,5)
     (27,7)
   seed 32: 107 windows, 62 of them with changed wires or new cells: (0,4) (1,3) (1,6) (1,8) (2,8) (2,9) (3,4)
     (3,8) (3,9) (4,4) (5,2) (5,5) (6,4) (9,0) (9,1) (9,2) (9,3) (9,7) (9,8) (11,5) (11,7) (12,4) (12,5) (12,6)
     (12,18) (13,5) (13,9) (13,10) (13,14) (13,18) (14,8) (14,13) (14,14) (14,16) (14,18) (15,5) (15,6) (15,10)
     (15,12) (16,5) (16,16) (17,6) (17,8) (17,11) (17,12) (17,15) (18,5) (19,5) (19,6) (19,8) (19,13) (20,6)
     (21,7) (21,8) (21,11) (21,12) (22,5) (22,8) (23,5) (24,5) (24,8) (25,8)
   seed 22: 107 windows, 71 of them with changed wires or new cells: (0,3) (2,9) (3,6) (4,3) (4,4) (4,5) (4,6)
     (4,8) (4,9) (5,3) (5,4) (6,4) (6,8) (6,9) (7,5) (8,0) (9,0) (9,1) (9,7) (10,4) (10,8) (11,6) (11,7) (11,8)
     (11,9) (12,2) (12,5) (12,6) (12,8) (12,14) (13,4) (13,5) (13,9) (13,16) (13,17) (13,18) (14,5) (14,6)
     (14,12) (14,13) (14,17) (14,18) (15,5) (15,6) (15,9) (15,12) (15,14) (15,18) (16,5) (17,5) (17,6) (17,9)
     (17,10) (17,11) (17,12) (17,15) (18,5) (19,8) (19,10) (19,12) (20,6) (21,5) (21,8) (21,10) (22,5) (22,8)
     (22,10) (23,5) (23,6) (23,7) (25,7)
   seed 31: 107 windows, 69 of them with changed wires or new cells: (0,3) (0,4) (1,4) (1,5) (1,6) (1,8) (2,8)
     (3,3) (3,4) (4,3) (4,4) (4,5) (5,6) (5,9) (5,10) (6,6) (9,1) (9,3) (9,5) (9,8) (10,0) (10,4) (11,4) (11,8)
     (11,9) (12,8) (12,14) (12,17) (12,18) (13,9) (13,10) (13,12) (13,18) (14,5) (14,8) (14,12) (14,13) (14,17)
     (15,4) (15,6) (15,9) (15,12) (15,16) (15,17) (15,18) (16,5) (16,14) (17,5) (17,10) (17,12) (17,15) (18,5)
     (19,5) (19,6) (19,8) (20,5) (20,6) (21,7) (21,8) (21,10) (22,5) (22,8) (23,6) (23,7) (23,8) (25,4) (25,6)
     (25,7) (25,8)
   seed 2: 107 windows, 70 of them with changed wires or new cells: (0,4) (1,3) (1,4) (1,6) (1,8) (2,4) (2,6)
     (2,9) (3,4) (3,6) (3,8) (4,4) (4,5) (4,6) (5,4) (5,6) (5,9) (5,16) (6,9) (8,0) (8,2) (9,2) (9,8) (10,1)
     (10,7) (10,8) (11,7) (11,8) (13,9) (13,10) (13,16) (13,17) (13,18) (14,5) (14,8) (14,12) (14,13) (14,14)
     (15,8) (15,9) (15,16) (15,17) (16,16) (17,6) (17,8) (17,10) (17,11) (17,12) (18,5) (18,10) (19,5) (19,6)
     (19,8) (19,12) (20,5) (20,6) (21,7) (21,10) (21,11) (21,14) (22,5) (22,10) (23,6) (23,7) (24,5) (24,8)
     (25,6) (25,7) (25,8) (25,14)
   seed 4: 107 windows, 65 of them with changed wires or new cells: (0,3) (1,3) (1,6) (2,9) (3,3) (3,4) (3,6)
     (3,9) (4,4) (4,5) (4,6) (4,8) (5,0) (5,5) (5,9) (6,1) (6,8) (8,0) (8,1) (9,1) (9,2) (9,4) (10,4) (11,5)
     (11,7) (11,8) (12,5) (12,8) (12,9) (12,16) (13,9) (13,14) (13,17) (13,18) (14,5) (14,6) (14,8) (14,12)
     (14,13) (15,5) (15,12) (16,14) (16,16) (17,5) (17,8) (17,9) (17,11) (17,14) (17,15) (18,10) (20,5) (21,3)
     (21,4) (21,5) (21,7) (21,11) (22,5) (23,6) (23,7) (23,8) (24,5) (24,7) (24,8) (25,6) (25,7)
   seed 13: 107 windows, 69 of them with changed wires or new cells: (1,3) (1,5) (1,6) (1,8) (2,6) (2,8) (2,9)
     (3,6) (3,8) (3,9) (4,6) (5,3) (5,4) (5,5) (5,9) (5,10) (6,6) (6,9) (7,0) (9,1) (10,8) (11,5) (11,6) (11,9)
     (12,4) (12,5) (12,9) (12,16) (13,5) (13,8) (13,9) (13,10) (13,12) (13,14) (13,17) (14,4) (14,8) (14,12)
     (14,14) (14,16) (14,17) (14,18) (15,6) (15,8) (15,12) (15,16) (15,17) (16,14) (17,4) (17,5) (17,11) (17,12)
     (18,10) (19,5) (19,6) (19,8) (20,5) (20,6) (21,7) (21,8) (21,10) (21,13) (22,5) (22,8) (23,5) (23,6) (23,7)
     (25,5) (25,7)
   seed 26: 107 windows, 60 of them with changed wires or new cells: (0,3) (2,4) (2,6) (3,4) (4,4) (4,6) (4,8)
     (4,11) (5,5) (6,5) (6,8) (9,1) (9,2) (9,3) (9,7) (9,8) (10,0) (10,4) (11,7) (12,5) (12,6) (12,8) (12,9)
     (12,14) (13,5) (13,8) (13,10) (13,16) (13,18) (14,8) (14,13) (14,16) (14,18) (15,6) (15,8) (15,9) (15,16)
     (15,17) (16,5) (16,16) (17,5) (17,6) (17,8) (17,9) (17,10) (17,11) (17,12) (17,14) (17,15) (18,5) (19,6)
     (19,8) (19,12) (21,5) (21,7) (21,8) (21,10) (24,8) (25,8) (27,5)
   seed 29: 107 windows, 71 of them with changed wires or new cells: (1,3) (1,5) (1,6) (2,8) (3,6) (4,4) (4,5)
     (4,8) (4,9) (4,18) (5,3) (5,4) (5,6) (5,9) (6,6) (6,9) (9,0) (9,1) (9,2) (9,7) (9,8) (10,2) (10,7) (10,8)
     (11,5) (11,7) (11,8) (11,9) (12,5) (12,9) (13,2) (13,5) (13,9) (13,14) (13,17) (13,18) (14,5) (14,6) (14,12)
     (14,13) (14,14) (15,5) (15,6) (15,12) (15,16) (15,17) (16,5) (17,6) (17,8) (17,10) (17,12) (17,14) (19,5)
     (19,8) (19,10) (19,12) (20,5) (20,6) (21,8) (21,10) (21,11) (22,5) (23,5) (23,6) (23,7) (23,8) (24,5) (24,7)
     (24,8) (25,5) (25,8)
   158 of them checked by these draws, 24 unchecked: (0,0) (0,9) (3,18) (4,12) (5,1) (6,0) (6,2) (6,3) (7,1)
     (7,2) (7,3) (7,4) (7,6) (8,3) (8,4) (10,3) (10,5) (11,2) (11,3) (12,3) (16,4) (17,2) (24,11) (27,6)

The 24 windows that no draw checked are listed in ``checks/drc_unsampled_windows.txt``. Ten of them, (5,1),
(6,0), (7,1), (7,2), (7,4), (8,3), (8,4), (10,5), (11,2) and (11,3), around the register block and the twiddle legs in
the south of the die, were in none of the 47 lists read. ``make window-drc`` ran the kit's own deck on each alone, against the same window of release 1.1, with a halo of 0.5 um. A mark is a
kit cell's own when it lies inside one placed cell and the cell's master drawn alone has it; any other mark that
release 1.1's window lacks is listed, and fails unless release 1.1's windows show its class, which is sign-off's
bar for the kit (no class of error beyond a stock block's):

.. code-block:: text

   windows: 24, 0 with a violation of a class beyond the reference's or without a result
   classes in the reference windows: ACTIVE.LUP.1, GATE.S.1, LIG.S.4-5, M1.S.2, M4.S.5, M5.S.5, V2.M3.AUX.2,
     V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2
   new marks of those classes: 3, listed below

   window      final  reference    new    own  verdict  deck s final / reference
   (0,0)         292        280      0     12  PASS     27 / 27
   (0,9)         334        322      0     12  PASS     29 / 27
   (3,18)        321        309      0     12  PASS     17 / 16
   (4,12)        435        425      2     10  PASS     51 / 46
   (5,1)         422        422      0      0  PASS     49 / 49
   (6,0)         306        306      0      0  PASS     40 / 40
   (6,2)         400        400      0      0  PASS     46 / 45
   (6,3)         383        383      1      0  PASS     44 / 43
   (7,1)         339        339      0      0  PASS     42 / 44
   (7,2)         344        344      0      0  PASS     41 / 42
   (7,3)         324        324      0      0  PASS     45 / 41
   (7,4)         316        316      0      0  PASS     48 / 47
   (7,6)         343        343      0      0  PASS     48 / 44
   (8,3)         414        414      0      0  PASS     44 / 43
   (8,4)         405        405      0      0  PASS     43 / 41
   (10,3)        339        339      0      0  PASS     29 / 27
   (10,5)        417        417      0      0  PASS     49 / 48
   (11,2)        321        321      0      0  PASS     8 / 8
   (11,3)        314        314      0      0  PASS     8 / 9
   (12,3)        304        304      0      0  PASS     23 / 22
   (16,4)        363        363      0      0  PASS     23 / 22
   (17,2)        311        299      0     12  PASS     32 / 33
   (24,11)       454        442      0     12  PASS     47 / 46
   (27,6)        284        273      0     11  PASS     35 / 34

   (4,12) ACTIVE.LUP.1 (40.0600,114.2643,45.2060,115.3980), a class the reference windows have, listed, touches 204 cells
   (4,12) ACTIVE.LUP.1 (40.0600,114.3720,45.2060,115.5330), a class the reference windows have, listed, touches 204 cells
   (6,3) V5.M6.AUX.2 (60.7200,31.8080,60.7440,31.8400), a class the reference windows have, listed, in FILLER_109_1084
   WINDOW DRC PASS

The run took 9 minutes on 4 threads. The cells' own marks are those of the tie cells and spare flops that release
1.3 added (LIG.LISD.S.7, V0.S.1, LIG.S.4-5, M1.S.2), each matched on the master drawn alone. The two latch-up marks
in (4,12) are one region of transistors with no substrate tap inside the clip, which the spare cluster there
widened from the clock buffer that release 1.1's window marks; in the whole layout a tap lies within reach. The
V5 mark in (6,3) lies under release 1.2's ECO routing, since release 1.4 changes nothing above M4. The stand-in
covers the windows that sign-off's draws miss; it is the project's check and not sign-off's.

Sign-off
--------

A trial sign-off of the first layout (``signoff run signoff/labasa_pnc_metal.toml``, 6 threads, 34 minutes)
passed 28 checks, among them ``frozen`` (ports, pins, pin order, outline, placement, base layers, clock tree with
the new sink excepted, and M5 to M7 with V4 to V6 of release 1.3's final DEF), ``goals`` (no cell added, removed,
moved or resized, 46 nets rerouted), ``equiv``, ``rtl``, ``routing``, ``drc``, ``lvs``, ``slack`` and
``clocks``. It failed ``parasitics`` on the two branch nets above, and ``record``, which had no release 1.4 row yet:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 772 s
           fail SS: 2 of 64598 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_3__011723_, net2744
   SIGNOFF FAIL labasa_pnc_metal (not signed off): 28 passed; failed: parasitics, record; not applicable: antenna, rebuilt, levels, faults

The first clean ``make signoff SIGNOFF_FLAGS=--record``, of commit bf19f73 with ``build/`` empty and an empty
``HOME``, took 1 hour 58 minutes with the DRC draws and CI beside it for much of the time. Releases 1.1, 1.2 and
1.3 gave SIGNOFF PASS; release 1.4 built, its checks passed, and its sign-off failed for want of the patched
synthesis, which no rule of ``make signoff`` built:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 2421 s
           error synth/build: files.synth: there is no file build/metal/synth/labasa_pnc.v
   SIGNOFF FAIL labasa_pnc_metal (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, levels, faults, record

Commit ba0e263 has ``make release-1.4`` synthesize it first. In the same build, after ``make metal-synth``,
release 1.4's whole sign-off with ``--record`` (6 threads, 38 minutes 41 seconds) gave:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   figures: ... synth_cells=52823 cell_area_um2=9248.2 wire_length_um=5.0291e+05 power_mw=136.32
            setup_slack_ns=0.045287 hold_slack_ns=0.00433 ...
   SIGNOFF PASS labasa_pnc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run on that build (``signoff run signoff/labasa_pnc_metal.toml --release``, 6 threads) was first stopped
by the machine's out-of-memory killer, with the three sign-offs of the second clean run beside it. Started again
once memory allowed, it took 36 minutes and gave:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS labasa_pnc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second clean run, of commit ba0e263 with ``build/`` empty and an empty ``HOME`` (``make signoff
SIGNOFF_FLAGS=--record``, layouts on 8 threads, sign-offs on 4 each), gave SIGNOFF PASS for all four releases in
1 hour 58 minutes 45 seconds. The release run above and, for 20 minutes, CI ran beside it. Releases 1.1 and 1.2
finished their sign-offs first, and the sign-offs of 1.2, 1.3 and 1.4 ran side by side:

.. code-block:: text

   SIGNOFF PASS labasa_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS labasa_pnc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS labasa_pnc_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS labasa_pnc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its final DEFs and netlists of all four releases, and those of the first clean run, are byte for byte those of
the trial layouts, and ``runs/signoff.csv`` holds its figures. A release run beside three sign-offs needed more
memory than the machine's 47 GB.

CI (``.ci/run`` on a clean clone with an empty ``HOME``, 8 threads) passed in 20 minutes 45 seconds on commit
0353145 and in 20 minutes 7 seconds on commit b0d3b2a, which also ran release 1.2's function group; both ran
beside a clean ``make signoff`` and a sign-off on 6 threads, and neither was timed on an idle machine.
