Clock tree without BUFx8 (not kept)
===================================

In the fourth trial's tree, five of the 586 leaf buffers were BUFx8. One of them, ``clkbuf_leaf_30_clk`` at the
west edge, took 18.7 to 21.7 ps against 13 to 16 ps for the BUFx6f and BUFx12f leaves on the same parent, and all
23 ``est_queue.record[3]`` registers on it carried about 52 ps of input-port padding, four buffers each. The fifth
trial (working tree 095efc7, placement of the fourth trial reused) built the tree from BUFx12f and BUFx6f only.

========================================== =========== ===========
Figure                                     Trial 4     Trial 5
========================================== =========== ===========
Leaf buffers                               586         435
Hold buffers                               1,817       1,821
clk insertion, latest (SS, flow check)     294.3 ps    294.7 ps
Skew, clk and lite_clk                     42.3 ps     50.7 ps
Setup, flow at SS                          +41.0 ps    +36.2 ps
========================================== =========== ===========

The tree builder made fewer and larger clusters, the skew rose by 8 ps and setup lost 5 ps, and the hold buffers
did not fall. BUFx8 stays in the buffer list. The 23 registers are counted among the input-port buffers that the
previous record explains.
