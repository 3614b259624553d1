Runs
====

Every run of the back end that decided something, in order. Figures are from
the run's own reports, at the slow corner unless marked, with the flow's
parasitics of that stage (placement, global route or extraction). WNS and TNS
are setup slack in sign-off's func mode, from ``flow/mode_timing.tcl``, where
the run reached the clock tree. Hold is the worse of the two corners. Overflow
is the global router's total. Area is the standard-cell area without fill,
and cells the standard-cell count.

=========  =======================  ==========  =====  ===========  ===============  ========  ========  ========
Run        Stage reached            WNS (ns)    TNS    Hold (ns)    Overflow         DRC       Area      Cells
=========  =======================  ==========  =====  ===========  ===============  ========  ========  ========
place-1    placement                +0.28       0      not kept     not run          not run   not kept  47,910
place-2    placement, chains        +0.205      0      -0.151 (1)   not run          not run   717,423   47,936
cts-1      clock tree               +0.066      0      +0.016       not run          not run   777,458   not kept
grt-1      global route, stopped    as cts-1           as cts-1     10,689 (2)       not run
grt-2      global route, stopped    as cts-1           as cts-1     6,071 (3)        not run
grt-3      global route, failed     +0.025 (4)  0      +0.017 (4)   2,361            not run   795,480   50,463
grt-4      global route, failed     +0.017 (4)  0      +0.030 (4)   639              not run   not kept  not kept
grt-5      global route, failed     as grt-4           as grt-4     579              not run
grt-6      global route, failed     +0.067      0      +0.022       194              not run   795,816   50,508
route-1    global route, failed     +0.021      0      -0.010       196 (5)          not run   793,433   50,491
route-2    global route, failed     as route-1         as route-1   196 (5)          not run
place-3    placement (6)            -0.029      -0.03  not run      not run          not run   not kept  not kept
route-3    GDS, sign-off run (7)    -0.754      -10.2  -0.196       0                0 (8)     796,188   50,997
eco-1      ECO, sign-off run (9)    -0.389      -0.91  -0.022       0                0 (8)     798,427   51,133
eco-2      ECO, sign-off run (9)    -0.0996     -0.10  met          0                met       799,182   51,181
eco-3      ECO, sign-off run (9)    -0.1002     -0.10  met          0                (10)      799,519   51,243
clean-1    clean make signoff (11)  -0.391      -1.02  +0.019       0                met       804,792   51,378
route-4    ECO, partial runs (12)   met         0      not run      0                0 (8)     not kept  not kept
clean-2    clean make signoff (11)  -0.0558     -0.10  +0.020       0                met       802,850   not kept
clean-2b   ECO again, sign-off      -0.0188     -0.02  +0.021       0                met       802,986   51,664
clean-3    clean make signoff (13)  +0.0375     0      +0.021       0                met       803,159   51,676
clean-4    clean make signoff (14)  +0.0609     0      +0.016       0                met       803,186   51,672
clean-5    clean make signoff (14)  +0.1572     0      +0.023       0                met       801,671   51,578
clean-6    clean make signoff (15)  +0.2782     0      +0.031       0                met       803,133   51,661
clean-7    clean make signoff (16)  +0.2782     0      +0.031       0                met       803,133   51,661
build-1    routing, stopped (17)    +0.016      0      +0.015       0                not run   not kept  not kept
build-2    second ECO round (18)    +0.259      0      -0.009 (19)  0                0 (8)     not kept  45,107
rec11      make signoff --record    +0.2632     0      +0.001       0                met       719,745   45,110
           (20)
clean-8    clean make signoff (21)  +0.2632     0      +0.001       0                met       719,745   45,110
build-3    second ECO round (22)    +0.332      0      +0.014 (19)  0                not run   not kept  not kept
rec12      make signoff --record    +0.2880     0      +0.032       0                met       734,986   46,203
           (23)
clean-9    clean make signoff (24)  +0.2880     0      +0.032       0                met       734,986   46,203
trial      spare trial (25)         +0.2876     0      +0.032       0                met       734,986   46,203
eco1-a     change, routed (26)      not run     0      not run      0                not run   734,986   46,203
eco1-b     change, sign-off (27)    met         0      met          0                not run   734,986   46,203
eco1-c     change, sign-off (27)    met         0      met          0                not run   734,986   46,203
rec13      change, sign-off (28)    +0.2877     0      +0.031       0                met       734,986   46,203
clean-10   clean make signoff (29)  +0.2877     0      +0.031       0                met       734,986   46,203
p22        change, sign-off (30)    +0.2877     0      +0.031       0                met       734,986   46,203
rec14      make signoff --record    +0.2877     0      +0.031       0                met       734,986   46,203
           (31)
clean-11   clean make signoff (32)  +0.2877     0      +0.031       0                met       734,986   46,203
clean-12   clean make signoff (33)  +0.2877     0      +0.031       0                met       734,986   46,203
old-1      second ECO round (34)    not run            not run      0                not run   not kept  not kept
ant-1      global route, failed     not run            not run      not run          not run   not kept  not kept
           (35)
ant-2      placement, failed (36)   not run            not run      not run          not run   not kept  not kept
ant-3      global route, failed     not run            not run      not run          not run   not kept  not kept
           (36)
rec15      make signoff-checks      +0.1588     0      +0.039       0                met       748,429   48,545
           --record (37)
clean-13   clean make signoff (38)  +0.1588     0      +0.039       0                met       748,429   48,545
=========  =======================  ==========  =====  ===========  ===============  ========  ========  ========

(1) Ideal clocks, before hold repair. (2) At overflow iteration 15, when the
run was stopped. (3) At iteration 10. (4) The flow's own view after the
clock tree, with ``scan_en`` free; func mode was not measured for that run.
(5) Before repair at global route. (6) The CI target ``make test`` on a clean
checkout of commit deb2b4a, with the final slice map and scan chains, timed in
func mode with placement parasitics and ideal clocks. Its worst path runs
through the lane datapath. (7) From route-1's clock-tree database; WNS, TNS
and hold from the whole sign-off run on its GDS. (8) The detailed router's
count; sign-off's DRC result is in ``route_3.rst``. (9) ``flow/eco.tcl`` on
route-3's final database, judged by a whole sign-off run on its GDS. (10) See
``route_3.rst``. (11) ``make signoff`` from a clean
checkout, through the ECO stage and a whole sign-off run; figures from that
run, area and cells from its report (``clean_runs.rst``). (12) The stages
from the clock tree on, on clean-1's placement, with two ECO trials judged by
sign-off's electrical, slack, clocks and antenna checks alone. (13) As (11),
with a second ECO round; its whole sign-off run gave SIGNOFF PASS.
(14) As (13), with the locked limits beside the clone, in one piece from one
commit (``clean_runs.rst``). (15) As (14); sign-off failed on the record and
hand-off checks alone. (16) As (14), on the release commit's flow, with the
hand-off views; its whole sign-off run gave SIGNOFF PASS. (17) Release 1.1's
flow, commit b12f9c6; WNS and hold at its global-route estimate (``release_1.1.rst``).
(18) Commit c6ed3d2 in the working build folder at ``NUM_CORES=6``, stage by
stage; cells counted after the first ECO round. (19) WNS and hold on sign-off's extraction of
the first ECO round (``6_eco_timing``), before the second round repaired hold.
(20) As (14), on commit c6ed3d2, with ``SIGNOFF_FLAGS=--record``; its whole
sign-off run failed on rebuilt alone, since the committed Liberty files were
release 1.0's (``release_1.1.rst``). (21) As (14), on commit 875c272, the
commit of release 1.1; its whole sign-off run gave SIGNOFF PASS.
(22) Commit 43c43d8 in the working build folder at ``NUM_CORES=6``, stage by
stage (``release_1.2.rst``). (23) As (20), on commit 43c43d8; its whole
sign-off run failed on rebuilt alone, since the committed views were release
1.1's. (24) As (14), on commit 4eddbc8, the commit of release 1.2; its whole
sign-off run gave SIGNOFF PASS.
(25) ``make spare-trial`` on a copy of rec12's second ECO round, judged by
``signoff/spare_trial.toml`` with ``--only
frozen,routing,antenna,electrical,slack,drc,lvs``.
(26) ``make eco1`` of release 1.3 at commit 00920a9 on release 1.2's block,
rebuilt from commit 9d0c2d6 in the working build folder; one antenna
violation on a touched net (``release_1.3.rst``). (27) At commits 451f06c
and 34dc8e4, judged by a whole sign-off of ``alc-eco1``, which failed on
the register port's function. Both runs were stopped during DRC, once the
failure was known, so they wrote no figures. (28) ``make eco1`` and ``make
signoff-checks-eco1 NUM_CORES=4 SIGNOFF_FLAGS=--record`` at commit 02f00f8,
and ``make signoff-checks-base`` with the record at 00920a9 for release
1.2's block, which gave SIGNOFF PASS; ``alc-eco1`` failed on ``rtl``
(pending as a fault of the command) and on ``rebuilt`` before its views
were committed.
(29) As (14), on commit 5ecc629, the commit of release 1.3, building release
1.2's block and making the change; SIGNOFF PASS for ``alc`` and SIGNOFF
OPEN for ``alc-eco1`` with ``rtl`` alone open (``release_1.3.rst``).
(30) Sign-off of ``alc-eco1`` on rec13's changed block with the rewritten
sequencer of release 1.3.1 and a new patched synthesis, at commit 145b243;
SIGNOFF PASS (``release_1.3.1.rst``). (31) ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in the working build folder, release 1.2's block
from commit 9b6b343 and the change's sources from commit f282fd8
(``release_1.3.1.rst``). (32) As (14), on commit 086d534, the commit of
release 1.3.1. (33) As (14), on commit 5adaf6d, which holds release 1.3.1's
build inputs, then ``make handoff-figures`` for the integration notes
(``release_1.3.1.rst``).
(34) ``make eco2 NUM_CORES=7`` on commit d387d53 in a checkout of its own,
from the working build folder's clock-tree database, then the GDS antenna
check, which failed on an SRAM input at 248.5 (``release_1.4.rst``).
(35) Diodes at the SRAMs put in at global routing; the stage stopped with
191 pins without a diode within 30 um. (36) Diodes put in after detailed
placement: ant-2 stopped on their unconnected supply pins, ant-3 at global
routing with 73 pins without a diode within 40 um. (37) ``make
signoff-checks NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the working build
folder on the flow of commit 3940432; SIGNOFF PASS for both blocks, the own
cell-count target failed (``release_1.4.rst``). (38) As (14), on commit
3940432, the commit of release 1.4; SIGNOFF PASS for both blocks, the own
cell-count target failed (``release_1.4.rst``).

Area and cells of the clock-tree runs are counted on the database after the
tree and timing repair. Placement density by floorplan region:

============  =======  =======  =======
Region        place-1  place-2  route-1
============  =======  =======  =======
observation   52.1%    52.1%    54.1%
reference     54.1%    54.1%    56.6%
bin update    45.6%    45.6%    47.6%
north-east    50.7%    50.6%    38.9%
north band    35.3%    35.3%    38.7%
============  =======  =======  =======

Route-3 is the first run to reach GDS and a whole sign-off run. Records: ``place_1.rst``, ``place_2.rst``, ``cts_1.rst``,
``grt_1.rst`` (grt-1 and grt-2), ``grt_3.rst``, ``grt_4.rst`` (grt-4 and
grt-5), ``grt_6.rst``, ``route_1.rst`` (route-1 and route-2), ``route_3.rst``,
``clean_runs.rst`` (clean-1, route-4, clean-2, clean-2b, clean-3 to
clean-7), ``correlation.rst`` (the flow's parasitics against sign-off's),
``clock_tree.rst``, ``release_1.1.rst`` (the tree and tie trials, build-1,
build-2 and the runs of release 1.1), ``release_1.2.rst`` (the hold
analysis, the tree stage trials, build-3, the runs of release 1.2 and the
spare trial), ``release_1.3.rst`` (the change of release 1.3: eco1-a to
eco1-c, rec13 and clean-10), ``release_1.3.1.rst`` (p22, rec14, clean-11
and clean-12), ``release_1.4.rst`` (old-1, ant-1 to ant-3, rec15, clean-13).
``loop_edges.rst`` records loop-1 to loop-3, runs of the
reference model in closed loop, which are not back-end runs and have no row
above.

Generated files here: ``signoff.csv`` is written by the sign-off command with
``--record``, renewed by rec12, given rows for ``alc-eco1`` by rec13 and
renewed by rec15;
``alc_layout.png`` by ``make layout-image`` (``flow/layout_image.py``) from
rec12's GDS and DEF, ``alc_layout_1.3.png`` by ``make
layout-image-eco1`` from rec13's and ``alc_layout_1.4.png`` by the same
target from rec15's; ``release_1.0_figures.rst``,
``release_1.1_figures.rst``, ``release_1.2_figures.rst`` and
``release_1.3_figures.rst`` by ``flow/release_figures.py``. The files
``signoff_rec11.txt``, ``signoff_clean8.txt``, ``signoff_rec12.txt``,
``signoff_clean9.txt``, ``signoff_rec13.txt``, ``signoff_clean10.txt``,
``signoff_rec14.txt``, ``signoff_clean11.txt``, ``signoff_clean12.txt``,
``signoff_rec15.txt``, ``signoff_clean13.txt``,
``spare_trial.txt``, ``signoff_eco3.txt``,
``signoff_clean3.txt``, ``signoff_clean7.txt``, ``release_1.0.txt``,
``release_1.1.txt``, ``release_1.2.txt``, ``release_1.3.txt``,
``release_1.3.1.txt`` and ``release_1.4.txt`` are excerpts of those runs' output, and
``timing_clean7.txt`` of clean-7's timing and clock reports.
``handoff_clean12.txt`` is written by ``make handoff-figures``
(``flow/handoff_figures.py``) on clean-12's build, with a first line that
names the run. ``loop_edges.txt`` is written whole by ``make loop-figures``
(``model/closed_loop.py``) in loop-1, and ``loop_sweep.txt`` by ``make
loop-sweep`` (``model/closed_loop.py --summary``) in loop-3.
