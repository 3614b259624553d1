Route-3: the global-route overflow over the west banks
=====================================================

All experiments below start from route-1's clock-tree database (placement
from before the last slice-map commit) and run only global routing, at the
same placement, so that each changes one thing.

Cause
-----

The 187 to 196 overflows that stopped grt-6, route-1 and route-2 lay in one
column of global-routing cells over each west bank (x 86 to 101 um), on the
stream inputs that cross the bank on Metal5. The congestion report gave those
cells a horizontal capacity of 0 although nothing lies on Metal5 there.

===============================================  =========
Global route on route-1's tree, one change        Overflow
===============================================  =========
none (the flow's database)                        187
VSS via stacks over the west banks removed        146
the whole VSS strap there removed                 147
kit abstracts, read again from DEF                187
SRAM abstracts without their short Metal4         0
obstruction rectangles
the same rectangles merged into one band          1,286
===============================================  =========

The supply strap is therefore a small part. The kit's SRAM abstracts fill the
gaps between the ends of the VDD! and VDDARRAY! bars with 32 (2P) or 48 (1P)
short Metal4 obstruction rectangles, a band about 6 um wide across the whole
macro, which the upright macros turn into a column along the bank (x 93.9 to
99.75 um on the west banks). With those rectangles, the global router takes
the horizontal capacity out of the column's cells; without them there is no
overflow, and merged into one rectangle they spread the loss over the bank.
Nothing on Metal5 explains it, so it is read as the global router's model of
macro obstructions, not a lack of tracks.

Change
------

Global routing uses variants of the three SRAM abstracts without those
rectangles (``flow/sram_grt_lef.py``, written at run time from the kit's
files, with the kit's Liberty views read again under the variants' names so
that timing keeps them). ``flow/global_route_pre.tcl`` swaps the eight SRAMs
to the variants, and ``flow/global_route_post.tcl`` swaps them back and
removes the variants' library before the stage writes its database. Detailed
routing, the layout and sign-off see only the kit's abstracts, so the real
Metal4 under the band still bounds the detailed router.

Result of the change with the flow's own scripts on route-1's tree (one
session, with the views of both corners loaded): overflow 0 on every layer,
usage 20.6% against 21.1%, and setup slack estimated from the global routes
-0.61 ns against +0.021 ns after the tree. The global-route estimate is
known to read about 0.6 ns pessimistic on this kit, so repair at global route
is skipped (``SKIP_INCREMENTAL_REPAIR``) and timing is judged on the
extracted routed block. ``-allow_congestion`` is taken out: any overflow now
stops the stage.
