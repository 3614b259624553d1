Integration notes
=================

This page lists what chip integration must provide around ``alc``. The
ports, registers and handshakes are specified in the interface description.

Clocks
------

``clk_dsp`` is the 2.24 GS/s DAC clock divided by 16 (140 MHz) and must reach
the block's clock pin on the north edge. ``clk_cfg`` is a 50 MHz clock with
no phase relation to ``clk_dsp``. Both clocks must run while either reset is
asserted, since each domain sees the other's reset through a synchronizer.

In scan shift both clocks run at 25 MHz, ``scan_mode`` and ``scan_en`` are
held at 1, and ``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight chains.
Chain 7 is clocked by ``clk_cfg`` and chains 0 to 6 by ``clk_dsp``.

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are asserted asynchronously and must stay low
for at least 100 ns. The block synchronizes their release. In ``scan_mode``
the synchronizers are bypassed and the tester controls both resets.

After ``rst_dsp_n`` rises the block spends 256 ``clk_dsp`` cycles writing its
tables. Software may write registers during that time. Iterations start once
``CONTROL.RUN`` is 1 and the init pass is over.

Tap sink
--------

The equalizer's shadow bank receives 64 taps and then the gain word, with
``tap_last`` on the gain word. A reset of ``rst_dsp_n`` drops ``tap_valid`` in
mid-frame without ``tap_last``. The sink's beat counter must therefore be
cleared by the same ``rst_dsp_n``, or the sink must discard a frame that ends
without ``tap_last``. A sink that counts to ``tap_last`` without either
measure merges the cut frame with the next one.

The sink may hold ``tap_ready`` low for any time. The block then waits with
the frame, and no new iteration starts until the gain word has transferred.

Stream sources
--------------

Both streams must carry a signal that is periodic over 512 samples for at
least four periods after the marker that starts a capture. The block accepts
a beat on every cycle and never applies backpressure. The observation
stream's source sits across the die, and its budget at the block's pins is
3.2 ns of the 7.142 ns cycle. The reference stream has 2.9 ns.

Pins and budgets
----------------

========================  =======  ================  ==================
Interface                 Edge     Clock             Budget
========================  =======  ================  ==================
Observation stream        west     ``clk_dsp``       input 3.2 ns
Reference stream          west     ``clk_dsp``       input 2.9 ns
Tap stream                east     ``clk_dsp``       input and output 2.8 ns
Register port             north    ``clk_cfg``       input and output 9.0 ns
Scan, clocks and resets   north
========================  =======  ================  ==================

Every port is specified with an ``sg13g2_buf_4`` driver and a 20 fF load.
Port budgets count from the mean clock arrival at the block's registers.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``. TopMetal2 is free for the chip's grid. The static IR drop inside the
block is held to 3% per rail, and the chip's grid above must leave room for
its own share.
