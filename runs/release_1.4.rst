Release 1.4 runs
================

Release 1.4 puts an antenna diode beside every SRAM input and beside every
gate that an SRAM output drives (``flow/macro_diodes.tcl``), and adds the
antenna check of the GDS (``signoff/checks/antenna_gds.py``; Project checks,
section Antenna check of the GDS). RTL, constraints and the change of release
1.3 are release 1.3.1's. These are the runs that decided something, in order,
all at ``NUM_CORES=8`` in the working build folder unless marked.

The fault (old-1)
-----------------

Commit d387d53, which builds release 1.3.1's blocks, was rebuilt from the
same clock-tree database through the second ECO round (``make eco2`` at
``NUM_CORES=7`` in a checkout of its own), and the check ran on its GDS in
776 s at 7 threads::

    FAIL Ant.b_Metal4 at (1139.59, 844.68): ratio 248.5
    FAIL Ant.b_Metal4 at (1141.40, 844.68): ratio 248.5
    ...
    antenna_gds: 31 antenna categories, 8 markers failing, 66 standing (Ant.b up to 220),
    highest ratio 248.5 (Ant.b_Metal4 at (1139.59, 844.68)), KLayout 776 s
    antenna_gds: FAIL

The failing gate pair lies inside ``u_corr_bank1.u_macro``, on Metal4 and
every layer above it (8 markers). Of the 66 standing markers (200.0 to
214.8), 50 are five gate pairs inside the 2-port SRAMs (one in
``u_ref_bank0``, one in ``u_obs_bank0``, three in ``u_obs_bank1``) from
Metal3 on, 10 the input of ``place16534`` (``sg13g2_buf_1``, net
``u_lane1.rd_b1_q[17]``) at 200.0 from Metal3 on, where ``check_antennas
-verbose`` gives 199.29, and 6 the input of ``hold18335`` on the port net
``ref_data[18]`` at 201.1 from Metal5 on. ``check_antennas`` had found no violation on that block, and sign-off's
``antenna`` check had passed it.

Diodes at global routing (ant-1)
--------------------------------

``alc_macro_diodes`` first ran only in ``flow/global_route_post.tcl``, ahead
of antenna repair: 2,264 diodes for 1,976 SRAM inputs and 288 gates driven
by SRAM outputs, each placed just outside the SRAM's 10 um halo in front of
its pin, or on its gate, then legalized. The legalizer moved them up to
39.3 um into the crowded rows beside the 2-port SRAMs, and 191 pins had no
diode of their own within 30 um (the farthest 50 um), so the stage stopped
(FLW-0986 then). 254 of the 300 inputs of ``u_obs_bank0`` are tied, in
groups of up to nine pins on one tie cell, and its pins lie in clusters of
eight within about 10 um.

Diodes at placement (ant-2, ant-3)
----------------------------------

The diodes then went in at the end of detailed placement
(``flow/detail_place_post.tcl``), with the clock pins left to global
routing, whose tree is built by then. All 2,240 came within 32.1 um of
their pins. Ant-2 stopped in the placement stage's own check, since the new
cells' supply pins were not connected (``global_connect`` was missing).
In ant-3 the diodes were placed, but the clock-tree stage's legalizations
(up to 134.7 um) and global routing's after repair (93.4 um and 61.0 um)
moved some of them, and 73 pins had no diode of their own within 40 um at
global routing (the farthest 71.3 um), so the stage stopped.

Diodes kept in place (rec15)
----------------------------

The diodes are ``FIRM`` once legalized, so that later legalizations move
other cells round them. Global routing added the 24 SRAM clock pins' diodes
and found every one of the 2,264 pins with a diode of its own within 40 um
(the farthest 32.1 um). The figures, stage by stage:

=================  ============================================  ============================
Stage              Rec15                                         Old-1 (d387d53)
=================  ============================================  ============================
Global route       +0.032 ns setup (slow), +0.029 ns hold        +0.043 ns, hold +0.099 ns
                   (fast), 0 overflow                            (slow)
Detailed route     0 violations, 20 antenna nets left            0 violations, 29 antenna nets
Final              +0.085 ns setup, +0.005 ns hold               +0.045 ns, +0.009 ns
ECO, round 1       10 diodes for new nets into the SRAMs, 46
                   cells added, 82 nets rerouted
ECO, round 2       2 cells added, 9 nets rerouted
=================  ============================================  ============================

Sign-off then gave SIGNOFF PASS for both blocks (``signoff_rec15.txt``)::

    PASS  antenna      1 of 1 items passed, 90 s
    PASS  frozen       7 of 7 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1705 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alc-eco1: 31 passed; not applicable: levels, faults, record

The change of release 1.3 on the rebuilt base took the same 17 spares,
touched 47 nets and rerouted 56, with 0 antenna violations and no diode.
The GDS antenna check passed both blocks in 860 s and 841 s at 4 threads::

    antenna_gds: 31 antenna categories, 0 markers failing, 18 standing (Ant.b up to 220),
    highest ratio 216.0 (Ant.b_Metal2 at (776.73, 1112.49)), KLayout 860 s
    antenna_gds: PASS

The gate pair at (776.73, 1112.49) and (778.54, 1112.49) lies inside
``u_ref_bank1.u_macro`` and stands at 216.0 from Metal2 to TopMetal2, so its
net reaches a diffusion from Metal3 on, and the pair at (158.53, 280.74) is
the input of the port buffer ``input6477`` on ``obs_data[82]``, at 200.7
from Metal5 on. The SRAM address input of old-1 is gone.

Every own check passed but ``flow/check_targets.py``::

    targets: placed cells 48545, of which 969 spares and their ties, 47576 other
    FAIL targets: 47576 placed cells other than spares, more than 46500

The 46,500 is the project's aim since release 1.1, and the SRAM diodes add
2,274 cells, so the target stays failing and is listed as a miss. The cell
classes of rec15 counted the SRAM tie cells as ties of other inputs, since
a diode now hangs on each tied pin. ``flow/cell_classes.tcl`` skips diodes
among a tie cell's loads since, and gives 230 ties of SRAM pins again.

=================  ======================  ======================
Figure             Rec14 (release 1.3.1)   Rec15
=================  ======================  ======================
Setup, ``alc``     +0.2880 ns              +0.1588 ns
Hold, ``alc``      +0.0317 ns              +0.0390 ns
Power, ``alc``     71.63 mW                71.72 mW
Placed cells       46,203                  48,545
Antenna diodes     458                     2,741
Cell area          734,986 um2             748,429 um2
=================  ======================  ======================

The views were built and committed before the record run (``make handoff
handoff-commit`` and ``make eco1 eco1-synth handoff-eco1
handoff-eco1-commit``, side by side at ``NUM_CORES=4``), so ``rebuilt``
passed, and the change's stage of rec15 ran at 4 threads. Comments in
``flow/macro_diodes.tcl`` and ``flow/eco1.tcl`` and the ``frozen`` reason
of ``signoff/alc_eco1.toml`` were reworded after rec15 in commit 3940432,
which clean-13 builds. ``make handoff-figures`` then gathered the port,
clock and view figures (``handoff_rec15.txt``).

Release bars
------------

``signoff run --release`` on rec15's databases in the working build folder,
one block after the other, gave SIGNOFF PASS for ``alc`` with 31 checks
passed and for ``alc-eco1`` with 32, nothing open and ``record`` within 2%
of the new ``signoff.csv`` on both (``release_1.4.txt``). The release DRC
took 654 s and 882 s.

Clean rebuild (clean-13)
------------------------

``make signoff NUM_CORES=8`` on a clean checkout of commit 3940432 with the
locked limits beside it ran in one piece from 12:48 to 15:07 (139 minutes).
It gave SIGNOFF PASS for ``alc`` with 31 checks passed and for
``alc-eco1`` with 32, lock, rebuilt, goals and record among them, and every
sign-off figure equal to rec15's, the change's among them although rec15
had made it at 4 threads. Every own check passed on both blocks but
``flow/check_targets.py`` on the same 47,576 cells, so the target exited
with 2. The GDS antenna check gave rec15's result on both blocks, 0
failing and 18 standing up to 216.0, in 622 s and 585 s
(``signoff_clean13.txt``).
