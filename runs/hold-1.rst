Hold repaired once, scan stitched by leaf
=========================================

Release 1.0 carries 6,035 hold buffers in 62,989 routed cells. Three stages padded hold, each on its own
parasitics with a 10 ps margin: after the clock tree on placement estimates, on the global routes, and after
detailed route on the extraction. None took any buffer out again. Of the scan links, 3,799 buffers padded the
QN-to-SI links, since the chains were stitched by location before the tree existed, and ``checks/scan_leaves.tcl``
finds 4,939 of the 10,219 links joining flops on different leaves (1,997 of them on leaves of one parent).

The first trial (working tree on 095efc7, placement of release 1.0 reused) made two changes. The clock-tree stage
stitches the chains again once the tree is built (``flow/scan_order.tcl``), by parent, leaf and position, keeping
every rule of the first stitch. Hold repair was taken out of the tree and global-route stages and left only after
detailed route, still at 10 ps.

.. code-block:: text

   scan order: as stitched at placement, 10219 links, 4939 between leaves
   scan order: 10235 flops in 10225 units on 517 leaves of 86 parents
   scan order: ordered by leaf, 10219 links, 524 between leaves

The count fell to 1,920, and the scan links' share from 3,799 to 106. Sign-off's timing group passed on this
layout (setup +56.9 ps, hold +10.7 ps at FF; ``--only slack,clocks,electrical``), so the new chain ends also meet
the port-register check.

The route log showed that hold was still padded on global routes: the setup repair found no setup miss there
(+24.5 ps) but ended with three rounds of hold repair at no margin, 340 buffers against global-route estimates.
The second trial repaired only slew and load on the global routes. The post-route repair then added more, and
the total came to 1,858, so the stacked padding had cost only about 60 buffers here. The change stays, since it
leaves a single repair on extracted wires.

=========================================== ============ =========== ===========
Hold buffers by class                       Release 1.0  Trial 1     Trial 2
=========================================== ============ =========== ===========
Scan links, QN to SI                        3,799        106         -
Input ports                                 811          815         -
Register to register, functional            477          399         -
Between functional domains, in shift        68           14          -
SRAM inputs                                 879          586         -
Other                                       1            0           -
All                                         6,035        1,920       1,858
Cells (routed, without fill and taps)       62,989       59,032      58,970
Standard-cell area                          9,547.4 um2  9,213.9 um2 9,208.7 um2
Setup, flow at SS                           -            +45.9 ps    +43.7 ps
Hold, flow at FF                            -            +12.1 ps    +12.1 ps
Congested edges after global route          36           19          19
=========================================== ============ =========== ===========

The second trial's classes were not counted. Both trials still timed with the router's own extractor, whose
difference from sign-off the next record measures.
