Hold slack of the flow against sign-off, and the margin
=======================================================

The 10 ps hold margin of release 1.0 was a guess. ``make hold-correlation`` now writes the flow's worst hold slack
at every endpoint in its four scenes (``checks/hold_correlation.tcl``) and joins it with sign-off's own
per-endpoint table for the same mode and corner (``checks/compare_hold.py``). "Near the worst" below means within
30 ps of the worst slack, where the repair's decisions lie. A positive difference means the flow saw more slack
than sign-off, which a margin has to cover.

On the release 1.0 layout every one of the 22,221 (func) and 32,504 (shift) endpoints joined. Near the worst, the
flow was up to 10.4 ps above sign-off (``u_fft.u_bank_b0.u_macro/wd_in[40]`` at FF), with a 99th percentile of 3.2
to 4.4 ps, and up to 27 ps below it. Timing the flow on sign-off's own SPEF and one scene at a time split this up:

- The router's extractor gave 11.8% more capacitance in total than the extractor that sign-off runs (median per
  net +24.5%), on the same layout and rules. That is the positive tail. The via resistances were the same in
  both, since the platform's RC file sets them in the database.
- The router's timer took the inputs of a gate as switching together, which shortened early delays (13.5 ps on
  one AO332 arc at FF). That is most of the negative tail, which costs buffers but no sign-off slack.
- The port budgets' reference register is picked on the parasitics at hand. The flow picked it before reading
  the extraction.

The trial on working tree 095efc7 (third trial, whole flow rerun) therefore extracted the routed layout with
the extractor that sign-off uses, for the hold repair and for the final parasitics, timed gate inputs one by one,
placed the port budgets again after reading the extraction, and ran the repair at a trial margin of 5 ps. The
route stage now also writes the slack of every endpoint as the repair leaves it (``hold_repaired.tsv``), so that
the repair's own view, wires still to be routed included, can be held against sign-off.

.. code-block:: text

   Repair view less sign-off, endpoints near the worst (ps)
                            Count   Lowest       1%   Median      99%  Highest
   func SS                   9010   -27.36   -25.83     0.17     1.58     3.78
   func FF                  16271   -17.40    -0.61     0.11     1.71     4.40
   shift SS                  8595    -1.71    -0.24     0.17     1.60     5.19
   shift FF                 16347   -17.63    -0.34     0.11     1.64     4.40

   Final flow timing less sign-off, endpoints near the worst (ps)
   func SS                   9057   -27.56   -26.34     0.17     1.53     3.20
   func FF                  16266   -15.58    -1.68     0.11     1.49     4.44
   shift SS                  8549    -2.02    -0.52     0.17     1.49     3.08
   shift FF                 16351   -15.56    -1.49     0.09     1.28     4.44

The repair's view was at most 5.2 ps above sign-off (``u_front.u_store``'s FIFO ``entry[9][25]`` D pin, shift at
SS). The margin is that figure and a guard of 2 ps for the spread of another layout: 7.2 ps. The remaining
lowest figures are output ports and one ``u_regs`` path, where the reference register still differs.

On this trial sign-off's timing group passed with setup +45.3 ps and hold +10.1 ps at FF, and the count was
1,643 hold buffers (138 of them from the tree stage's setup repair, which restores hold where its own resizing
broke it). Setup is 16 ps below release 1.0's, since the whole flow ran again with the new timer setting; it did
not change in the later trials.
