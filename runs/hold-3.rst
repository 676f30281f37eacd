Padding that the margin did not ask for
=======================================

At the measured margin of 7.2 ps (fourth trial, working tree 095efc7, placement of the third trial reused) the
count rose to 1,817. ``make hold-buffers``, now on the same extraction and reference registers as the repair,
put 591 of them on paths whose slack without their hold buffers was already above the margin, 343 of these on
register-to-register paths. All 591 came from the post-route repair. One example:

.. code-block:: text

   hold6939  BUFx2  c  fast  slack 48.9  unpadded 38.9  u_front.u_est_queue.record[1][103]$_DFFE_PP_ (D)
   only path through it: record[1][103] QN to its own D, 43.5 ps of slack in the final timing,
   48.9 ps as the repair left it

The router's hold repair also pads endpoints that meet the margin, against crosstalk, which sign-off does not
time. Its option to pad only the endpoints under the margin, already used by the ECO stage, is now given to the
route stage too (the tools include's ``HOLD_REPAIR_OPTIONS``). The sixth trial (cells of the fourth up to the
tree) then added 546 buffers after routing instead of 1,679.

=========================================== ============ =========== ===========
Hold buffers by class                       Release 1.0  Trial 4     Trial 6
=========================================== ============ =========== ===========
Scan links, QN to SI                        3,799        51          5
Input ports                                 811          851         464
Register to register, functional            477          359         4
Between functional domains, in shift        68           9           0
SRAM inputs                                 879          547         211
Other                                       1            0           0
All                                         6,035        1,817       684
Above the margin without their padding      -            591         0
Cells (routed, without fill and taps)       62,989       58,771      57,638
Standard-cell area                          9,547.4 um2  9,186.3 um2 9,098.9 um2
Setup, flow at SS                           -            +41.0 ps    +41.0 ps
Hold, flow at FF                            -            +10.1 ps    +7.4 ps
Congested edges after global route          36           64          64
=========================================== ============ =========== ===========

Sign-off's timing group passed on the sixth trial: setup +45.3 ps, hold +4.6 ps at SS (the lite reset
synchronizer's first stage, a path from the clk domain that the flow saw 3.1 ps better) and +7.0 ps at FF (an
SRAM data pin). Release 1.0's classes come from the same script on its layout, at its 10 ps margin.

What is left, by path, on the release 1.1 layout (``make hold-buffers``, sections on input ports and SRAM pins):

- Input ports (464 buffers on 310 endpoints): the input delays count from the register whose clock arrival is
  nearest the mean (``at_mean_arrival``), at 0 ps minimum. That register's own arrival at FF spans 144.5 ps early
  to 168.7 ps late, since the 5% derate applies to the whole clock path and an input delay gets no common-path
  credit. The padded capture registers arrive late 18 to 25 ps (medians by port group) after the reference's early
  arrival, and with 8 ps of uncertainty and about 6 ps of library hold their 11 to 39 ps of port-to-D delay falls
  short. These buffers follow from the specified budgets and the derate, so they are needed.
- SRAM inputs (211 buffers on 141 pins): the typical-only SRAM view asks for 50 ps of hold at every input pin, and
  the SRAM clock arrives 9 to 13 ps (medians) after its launch registers'. The 47 to 64 ps data paths (medians)
  fall short with 8 ps of uncertainty. They are needed as long as that view stands, and the count is an estimate.
- A layout cause was looked for. On the fourth trial the ``est_queue`` registers on ``clkbuf_leaf_30_clk``, a
  BUFx8 leaf at the west edge, arrived about 5 ps after the BUFx6f and BUFx12f leaves beside them and took four
  buffers each. The fifth trial, which left BUFx8 out of the tree, is recorded in the next run record.
