grt-3: ties and supply stacks fixed, stream pins still packed
==============================================================

This run rebuilt the floorplan with the smaller macro-grid stacks, placed
with ``flow/macro_ties.tcl`` and, for the first time, with the slice map
(976 registers held in their slices, all inside at the placement check). The
layer derating was that of grt-2.

=====================================  ==========  ==========
Figure                                 place-2     grt-3
=====================================  ==========  ==========
Standard cells after placement         47,936      47,863
Utilization after placement            61.0%       60.9%
Setup, flow view, after placement      -2.14 ns    -2.10 ns
Setup after the tree, flow view        +0.012 ns   +0.025 ns
Hold after the tree, flow view         +0.031 ns   +0.017 ns
Hold buffers                           951         1,048
Skew over the clk_dsp flops, slow      0.466 ns    0.580 ns
=====================================  ==========  ==========

Global routing ended with overflow and stopped the stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          210099        113360           53.96%             0 /  3 / 103
   Metal3          346765        121882           35.15%             5 /  0 / 953
   Metal4          343647         82475           24.00%             0 /  4 / 783
   Metal5          497313         17435            3.51%             4 /  0 / 522
   Total          1397824        335152           23.98%             9 /  7 / 2361
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The overflow over the south-east macros was gone, and all that was left lay
in the west column, over ``u_obs_bank0`` and ``u_ref_bank0`` and in the 10 um
strip between them and the die edge. The nets there were the stream inputs
``obs_data`` and ``ref_data``. The pin placer had packed their pins at its
minimum of two Metal5 tracks (0.84 um), in runs of 20 and more, while the
global router counts 3 to 7 free Metal5 tracks per 7.2 um row across the
banks and none in some rows. Each net crosses the bank on its pin's row,
since there is no vertical layer over a macro, so the packed runs overflowed
and the detours in the strip overflowed Metal3 and Metal4 there.

Removing the macro grid's stacks altogether, or the macros' supply
connections, left the global router's overflow unchanged in a trial session
(1,607 after two iterations either way), so the stacks are no longer a cause.
Derating Metal5 by 0 instead of 0.05 lowered that trial's overflow to 1,043.

Fix
---

``PLACE_PINS_ARGS = -min_distance 3`` spreads the pins about evenly over
their edge segments (the 258 observation pins have 905 um), and Metal5 is no
longer derated. grt-4 starts again from synthesis, since the pin setting
lives in ``flow/config.mk``.
