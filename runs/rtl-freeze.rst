RTL freeze
==========

The RTL is frozen at commit 8e64b79, the last commit that changed ``rtl/``. The whole sign-off of that RTL passed
(run record "Second whole sign-off"), and so did the project's own checks on the same layout.

The frozen outline is the die of that layout, 272.592 x 181.710 um (core 268.272 x 177.390 um inside a 2.16 um
margin), 52.02% used at the floorplan. From here an RTL change needs a reason from a report, a review or a
failing test, and a record in this folder.
