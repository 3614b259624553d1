grt-6: one-row supply stacks
=============================

grt-6 rebuilt the floorplan with macro-grid stacks of one row of two cuts
and kept grt-5's derating (Metal2 0.45, Metal3 0.15, Metal4 and Metal5 0).

=============================  ==========  ==========
Figure                         grt-5       grt-6
=============================  ==========  ==========
Setup after the tree           +0.017 ns   +0.050 ns
Hold after the tree            +0.030 ns   +0.022 ns
Hold buffers                   992         1,036
Overflow, iteration 5          325         220
Final overflow                 579         194
=============================  ==========  ==========

.. code-block:: text

   Metal2          210099        106998           50.93%             0 /  1 /  4
   Metal3          435305        118614           27.25%             1 /  0 / 21
   Metal4          399359         89672           22.45%             0 /  2 / 67
   Metal5          536242         13692            2.55%             3 /  0 / 102
   Total          1581005        328976           20.81%             4 /  3 / 194

Half of what was left sat in the two gcell columns under the VSS strap over
``u_obs_bank0`` and ``u_ref_bank0`` (x = 86.4 and 93.6 um), the rest in small
groups elsewhere. Those stacks now have a Metal5 landing of 1.5 x 0.6 um at
every 17.7 um, but their outline (6.0 x 4.4 um, the ``via4_5`` Metal4
enclosure on the supply bar) still covers most of a gcell. The overflow did
not move with the landing's size from grt-5 to grt-6 in that column, so the
global router takes the stack's outline as blocked on Metal5 as well.

Decision
--------

No setting of the global router reaches zero overflow with a supply stack on
every bar under that strap, and the stacks cannot go without disconnecting the
banks' VSS. Global routing now runs with ``-allow_congestion``
(``flow/backend.mk``), and detailed routing has to resolve the rest, which it
judges on the real shapes. This goes against the rule of starting detailed
routing only without overflow. route-1 shows whether it holds.

route-1 also takes the slice map of 1,112 registers that landed meanwhile, so
its placement differs from grt-6's.
