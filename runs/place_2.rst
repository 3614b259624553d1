place-2: scan chains stitched after global placement
=====================================================

``flow/scan_stitch.tcl`` runs at the end of the global placement hook. It
sorts the clk_dsp flops by x into seven strips of equal count, and each
strip becomes one chain that runs down the strip's left half and back up
its right half, so that both ends lie near the scan pins in the middle of the
north edge. Chain 7 takes the 78 clk_cfg flops in the same way. Each
synchronizer's first stage is moved right ahead of its second stage, so that
it feeds that flop alone, and each chain ends on a flop with a reset outside
every synchronizer, so that ``scan_out`` is known after reset. A buffer at
each ``scan_in`` and ``scan_out`` pin replaces the tie cell that the RTL gave
``scan_out``. Timing-driven global placement has already run, so the chains
cost no placement quality, and ``repair_design`` then buffers the new nets.

Results
-------

=================================  ===========  ===========
Figure                             place-1      place-2
=================================  ===========  ===========
Standard cells                     47,910       47,936
Utilization, cells and macros      not kept     61.0%
Setup, func mode, slow corner      +0.28 ns     +0.205 ns
Setup, flow view, slow corner      -1.98 ns     -2.14 ns
Hold, func mode, slow corner       not kept     -0.151 ns
=================================  ===========  ===========

Setup and hold use placement parasitics and ideal clocks, from
``flow/mode_timing.tcl`` (func) and the stage report (flow view). The worst
flow-view path is still ``scan_en`` to a flop's ``SCE`` through ten
``sg13g2_buf_1`` stages. The hold misses are SRAM data and address inputs
(``u_obs_bank1.u_macro/B_DIN[26]``, library hold 0.83 ns), which hold repair
after the clock tree takes.

==============  ==========  ===========================================
Chain           Flops       Last flop
==============  ==========  ===========================================
0 to 6          736 to 738  ``u_sequencer.started``, ``u_regs.*``, ``u_tap_out.tap_data``
7               78          ``u_cfg_port.state[3]``
==============  ==========  ===========================================

``signoff/checks/scan_shift.py`` traced every chain in the placed netlist
(5,236 flops, none left out, no inversion) and shifted a pattern through all
eight in Icarus: PASS. ``signoff run --early`` on this database passed lock,
exceptions, constrained and sdc.
