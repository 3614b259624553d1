grt-4 and grt-5: stream pins spread, walls left at the supply straps
=====================================================================

grt-4 rebuilt the block from synthesis with the pins at least 3 um apart and
Metal5 not derated. grt-5 reran only global routing on grt-4's clock tree,
with Metal3 derated by 0.15 instead of 0.3 and Metal4 not at all.

=============================  ==========  ==========  ==========
Figure                         grt-3       grt-4       grt-5
=============================  ==========  ==========  ==========
Setup, flow view, placed       -2.10 ns    -1.30 ns    as grt-4
Setup after the tree           +0.025 ns   +0.017 ns   as grt-4
Hold after the tree            +0.017 ns   +0.030 ns   as grt-4
Hold buffers                   1,048       992         as grt-4
Overflow, iteration 5          2,528       367         325
Final overflow                 2,361       639         579
=============================  ==========  ==========  ==========

.. code-block:: text

   grt-5  Metal2          210099        108342           51.57%             0 /  2 / 11
          Metal3          435305        120210           27.62%             2 /  0 / 239
          Metal4          399359         91325           22.87%             0 /  3 / 225
          Metal5          534540         12670            2.37%             3 /  0 / 104
          Total          1579303        332547           21.06%             5 /  5 / 579

Spreading the pins removed three quarters of the overflow, and the derating
of grt-5 changed little. What was left lay over the two west banks in the
gcell columns at x = 50, 86 to 94 and 115 um, which are the TopMetal1 strap
columns, with a horizontal capacity of 0 to 4 there. The trial session of
grt-3 had removed only the ``via4_5`` part of the macro-grid stacks. Their
``via5_6`` part, between Metal5 and TopMetal1, still had a Metal5 landing of
4.8 x 1.5 um at every supply bar under each strap, and those landings are the
walls that the stream inputs meet.

Fix
---

The macro-grid stacks are cut to one row of two cuts (``-max_rows 1
-max_columns 2``), so that their Metal5 landings shrink to 0.7 x 0.2 um
(``via4_5``) and 1.5 x 0.6 um (``via5_6``). grt-6 starts again from the
floorplan with grt-5's derating.
