Route-3: the global-route overflow over the west banks
======================================================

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

Route-3 to GDS
--------------

Route-3 took route-1's clock-tree database through the committed global-route
and routing stages to the final database and GDS, with 8 threads: global
route with no overflow (usage 20.7%, 3.17 m), antenna repair on the global
routes down to 0, then 77,258 filler cells and detailed routing, which ended
with 0 violations after 18 minutes (1,079 s). The first attempt at this stage
repaired antennas after detailed routing, and its diodes found no room among
the fillers (DPL-0036), so that repair is off; an extra pass with a 30% ratio
margin at global route found no net to repair, and 35 nets break the antenna
rule on the routed block. A still earlier attempt stopped in the antenna
legalization at global route on a one-row slice region (DPL-0017), so the
slice regions now end at global routing.

=======================================  ========================================
Figure of route-3, final database        Value
=======================================  ========================================
Standard cells, without fill             50,997 (796,188 um2), 506 diodes
Utilization, cells and macros            64.5% of the core
Detailed-route violations                0
Antenna violations (check_antennas)      35 nets
Flow's setup / hold (slow / fast)        -0.244 ns / -0.283 ns
Sign-off setup, func, slow               -0.754 ns, 43 endpoints
Sign-off hold, func, slow / typ / fast   -0.196 / -0.153 / -0.143 ns
Clock insertion, clk_dsp registers       2.498 ns mean, spread 0.498 ns (slow)
SRAM clock pins against read registers   0.03 to 0.58 ns late (slow)
Registers inside their slices            1,089 of 1,112
=======================================  ========================================

Sign-off (``signoff run signoff/alc.toml``, whole run on route-3's GDS, both
modes, every corner): lock, design, size, bench, coverage, mutants,
placement, grid, crossings, parasitics, equiv, corners, macros, exceptions,
constrained, gatesim, sdc, power, routing, ir, rtl, lvs and drc had every
item met (drc in 1,541 s, with the SRAMs as the kit's black boxes and
density not checked, as the run notes); those that the run marked FAIL failed only because a pending row no
longer had a miss under it. Misses:
antenna (35 nets), electrical (slew at 25 SRAM data inputs, 0.763 ns against
0.595 ns; 123 ports without a port buffer), slack (above), clocks (clock slew
244.77 ps against 150 ps at the typical corner on 2 pins), structure (17
unread register-port bits, since allowed with their reason). The project's
own checks on the final netlist and database: scan shift through all 8
chains and the four-state reset check pass; the floorplan check passes; the
slice check fails with 23 registers out of their slices.

The SRAM clock pins arrive after their read registers, against the plan's
early SRAM clock, and the hold misses at the SRAM data inputs follow from it.
The tree needs the SRAM clock pins earlier (or their read registers later)
before the next full run.

ECO-1
-----

``flow/eco.tcl`` on route-3's final database, with the flow's own extraction
(``6_final.spef``) for both corners: 8 setup endpoints and 135 hold
endpoints repaired, 136 cells added, 764 nets rerouted, detailed routing
back to 0 violations. The flow's report then read +0.058 ns setup and
+0.006 ns hold. The whole sign-off run on its GDS (``-D results=`` the ECO
variant) read setup -0.389 ns in func at the slow corner (7 endpoints,
``u_bin_update.acc_q[49]`` to ``step_round_q[1]``) and hold -0.022 ns at the
fast corner (24 endpoints, SRAM data inputs), with slow and typical hold
met; antennas 36 nets, the SRAM input slew and 116 unbuffered ports as
before. The flow's extraction reads the via resistances of the technology
LEF, and sign-off's sets its own, so the ECO now reads sign-off's SPEF of
the routed block instead: with it, the ECO's starting slack (-0.754 ns
setup, -0.196 ns hold) equals sign-off's.

ECO-2
-----

``flow/eco.tcl`` again on route-3's final database, now with sign-off's SPEF
of route-3 for each corner and ``repair_design`` ahead of timing repair. Its
starting slack equalled sign-off's (-0.754 ns setup, -0.196 ns hold). It
repaired 16 slew violations (6 buffers, 13 cells sized up) and 181 hold
endpoints (178 hold buffers): 184 cells added, 404 nets rerouted, detailed
routing back to 0 violations, 51,181 standard cells (799,182 um2). Whole
sign-off run on its GDS (``signoff run signoff/alc.toml -D results=`` the
eco2 variant), verdict SIGNOFF OPEN: 25 checks passed, DRC among them in
1,432 s, and antenna, slack, clocks, electrical and record open on their
pending rows:

=====================================  ====================================
Check                                  ECO-2 at sign-off
=====================================  ====================================
Setup, func, slow                      -0.0996 ns, 1 endpoint
                                       (``u_lane1.u_cmul.p_re[1]`` to
                                       ``u_lane1.add_v_q[34]``)
Hold, both modes, every corner         met
Antenna                                43 nets
SRAM data-input slew, slow             20 pins, worst 0.769 ns (0.595)
Unbuffered ports                       115
Clock slew, typical                    2 pins, 245.97 ps (150)
Every other check, DRC and LVS too     met
=====================================  ====================================

ECO-3
-----

The ECO stage as committed: ECO-2's repairs (the same 184 cells and 404
rerouted nets, since the run repeats at a fixed thread count), then, with the
fillers still out, antenna repair and another detailed route until
``check_antennas`` is clean: one round turned 43 antenna nets into 0 (568
diodes in all), and detailed routing ended with 0 violations. 51,243
standard cells (799,519 um2). The flow's report read +0.147 ns setup and
+0.026 ns hold.

Whole sign-off run on its GDS (``-D results=`` the eco3 variant): antenna
met; DRC met (1,441 s); LVS met; setup -0.1002 ns in func at the slow corner on 1 endpoint
(``u_lane1.u_cmul.p_re[1]`` to ``u_lane1.add_v_q[34]``); hold met at every
corner in both modes; SRAM data-input slew on 20 pins (0.7685 ns against
0.5952 ns); 115 unbuffered ports; clock slew 245.27 ps against 150 ps on 2
pins at the typical corner. On its final netlist the four-state and scan
shift checks pass, and the slice check finds the same 23 registers outside
their slices.

The run's verdict was SIGNOFF FAIL only because the antenna pending row
still stood while nothing failed under it; that row is removed, so the
remaining misses are the open rows of the pending list. Its summary is in
``signoff_eco3.txt``.
