grt-1 and grt-2: global routing overflow over the SRAMs
========================================================

Both runs started from cts-1 and were stopped in the overflow iterations.

grt-1 derated the layers by 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4 and
Metal5). grt-2 derated them by 0.45, 0.3, 0.1 and 0.05.

.. code-block:: text

   grt-1   Metal2 Vertical    398013   131431   66.98%
           Metal3 Horizontal  528903   253107   52.14%
           Metal5 Horizontal  533043   435414   18.32%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_2_bin_clk

   grt-2   Metal2 Vertical    398013   210099   47.21%
           Metal3 Horizontal  528903   346765   34.44%
           Metal5 Horizontal  533043   496048    6.94%

=========================  ==========================  ==========================
Run                        Congested edges             Overflow
=========================  ==========================  ==========================
grt-1, iteration 15        6,665                       10,689 (8,313 horizontal)
grt-2, iteration 10        3,779                       6,071 (5,607 horizontal)
=========================  ==========================  ==========================

Diagnosis
---------

The congestion reports put almost all overflow over the macros, on Metal5,
which is the only horizontal layer there: over ``u_obs_bank0`` and
``u_ref_bank0`` at the west edge, and over ``u_obs_bank1`` and
``u_acc_bank0`` in the south-east. The lane channels had none. Two causes were
found.

1. Tie cells. Every SRAM test and margin pin (``*_BIST_*``, ``*_BM``) has its
   own tie cell, and global placement had left the 1,552 of them 433 um from
   their pin on average and up to 804 um, across other macros. 311 nets in
   the overflow over ``u_acc_bank0`` were such ties, for example
   ``u_acc_bank1.u_macro/A_BIST_DIN[20]`` with its tie at x = 537 um in the
   lane channel.
2. Supply stacks. The macro grid joins each 6 um TopMetal1 strap to every
   Metal4 supply bar of the macro with a full-size stack (``via4_5`` of 9 x 12
   cuts), whose Metal5 landing covers 6.0 x 4.4 um. Under each strap the
   global router saw a horizontal capacity of 0 to 2 on Metal5, against 3 to 7
   between straps, so every net that crosses a macro met two or three such
   walls.

Fix
---

``flow/macro_ties.tcl`` moves each SRAM tie cell next to its pin, outside the
halo, after global placement (mean distance 14 um afterwards, worst 16 um).
``flow/pdn.tcl`` limits the macro grid's stacks to two rows of cuts, which
shrinks their Metal5 landing to about 1 um in height. Both need the
floorplan and placement again, which grt-3 starts from. The layer
derating of grt-2 was kept.
