route-1 and route-2: global routing with the congestion allowed
================================================================

route-1 placed again with the slice map of 1,112 registers (all inside their
slices at the placement check, scan chains shifted through), built the tree
and ran global routing with ``-allow_congestion``. The first route ended with
the same overflow as grt-6, and repair at global route then buffered 63 nets
(991 buffers). The incremental route after that repair does not take the
stage's arguments, and stopped the stage:

.. code-block:: text

   Total          1581005        335270           21.21%             5 /  3 / 196
   [INFO RSZ-0038] Inserted 991 buffers in 63 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

route-2 reran global routing on route-1's tree with
``grt::set_allow_congestion 1`` set ahead of it, for the incremental routes.
It stopped in the same place after 13 minutes with the same GRT-0232, so
that setting does not reach the incremental route's own congestion limit and
was taken out again. Detailed routing has not started in any run.

Next steps, in this order: remove the overflow under the VSS straps instead
of allowing it (for example a macro grid whose own narrow TopMetal1 straps
carry the stacks over the west banks, judged at global route), and only then
route in detail. Skipping the repair at global route
(``SKIP_INCREMENTAL_REPAIR``) would avoid the incremental route, but it
leaves the 63 nets with fanout and slew misses to the final database.

=====================================  ==========  ==========
Figure, after the tree                 grt-6       route-1
=====================================  ==========  ==========
Setup, func mode, slow                 +0.067 ns   +0.021 ns
Hold, func mode, fast                  +0.022 ns   -0.010 ns
Setup, flow view, slow                 +0.050 ns   +0.021 ns
Hold, flow view, fast                  +0.022 ns   +0.027 ns
Insertion delay, mean, slow            not kept    2.718 ns
Skew over the clk_dsp flops, slow      not kept    0.578 ns
Skew over the clk_dsp flops, fast      not kept    0.473 ns
Port registers from the mean, slow     not kept    -0.212 to +0.149 ns
=====================================  ==========  ==========

The func-mode hold misses at the fast corner are on capture registers of the
stream inputs (``u_capture.g_stream[1].data_q[38]``, -0.01 ns, TNS -0.019
ns). The flow's own view, with ``scan_en`` free, shows them met, so hold
repair did not see them. They are left for the hold ECO after routing.
