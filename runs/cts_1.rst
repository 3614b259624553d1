cts-1: clock tree and timing repair
====================================

The tree was built from place-2 with leaf clusters of at most 8 sinks within
60 um and a buffer every 100 um (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``, ``CTS_BUF_DISTANCE``). The tree builder put the 12
SRAM clock pins and the 6 clock gates on one macro tree from ``clk_dsp`` and
built a tree below each gate, so the SRAM clock pins stay on buffers alone.
``flow/check_place.tcl`` confirms that on every later database. After the
tree, ``flow/cts_post.tcl`` read the constraints again with
``::clock_tree_built`` set, so that port budgets count from the built tree,
and repaired setup and then hold with both corners loaded.

The first build left 16 loads on ``clkbuf_0_clk_cfg``, over the fanout limit
of 8, which ``repair_design`` does not touch on a clock net:

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   clkbuf_0_clk_cfg/X                        8     16     -8 (VIOLATED)

``flow/cts_post.tcl`` now shares such loads over new buffers of the same
kind, by location (``FLW-0951 2 clock buffers added for fanout``), and the
figures below are from the run with that fix.

Results
-------

================================  =================  =================
Figure                            slow               fast
================================  =================  =================
Setup before repair, flow view    -2.72 ns           not reported
Hold before repair, flow view     -0.74 ns           not reported
Setup after repair, flow view     +0.012 ns          +2.448 ns
Hold after repair, flow view      +0.032 ns          +0.031 ns
Setup, func mode                  +0.066 ns          +2.476 ns
Hold, func mode                   +0.032 ns          +0.016 ns
Insertion delay, mean             2.739 ns           1.392 ns
Skew over 5,158 clk_dsp flops     0.466 ns           0.440 ns
Port registers from the mean      -0.161 to +0.156   -0.180 to +0.074
================================  =================  =================

Setup repair needed only 24 resized cells, all on the ``scan_en`` tree. Hold
repair inserted 951 buffers, mostly on SRAM address and data inputs (the
worst, ``u_ref_bank1.u_macro/A_ADDR[4]``, started at -0.736 ns). The tree has
1,118 clock buffers (``sg13g2_buf_16``), 4 levels to the SRAMs and up to 11
below the lane gates. Design area grew from 61% to 64% of the core.

Each SRAM clock pin arrives 0.03 to 0.34 ns after the registers that take its
read data at the slow corner (the same holds for route-1, ``clock_tree.rst``), so the read paths get
no help from the tree. They still meet setup, and the SRAM pins have been
left where the tree builder put them.
