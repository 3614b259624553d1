Release 1.3 runs
================

Release 1.3 makes the accumulator saturation flag and the revision in
``ID`` by metal only on release 1.2's signed block (Plan, section Metal-only
change of release 1.3). Every run below worked in one build folder, whose
release 1.2 block ``make eco2 NUM_CORES=8`` built from commit 9d0c2d6 in 68
minutes. These are the runs that decided something, in order.

Release 1.2 rebuilt
-------------------

``make signoff-checks-base NUM_CORES=4 SIGNOFF_FLAGS=--record`` at commit
00920a9, after the sign-off configuration was split into
``signoff/alc.common.toml``, ``signoff/alc.toml`` and
``signoff/alc_eco1.toml``, gave SIGNOFF PASS for ``alc`` with 30 checks
passed (record not applicable while recording; frozen, levels and faults not
applicable), and every own check passed. The record left
``runs/signoff.csv`` unchanged, so each of the 15 recorded figures equals
rec12's. The hand-off step failed: its view check read the allowed unread
inputs from ``signoff/alc.toml``, which the split had moved to the included
file, and reported 17 inputs without a setup arc. The check now follows the
includes (commit 451f06c). ``make handoff`` then passed, and the LEF and the
three Liberty files came out byte for byte equal to release 1.2's committed
views.

First layout (eco1-a)
---------------------

``make eco1`` at commit 00920a9 registered the clamp beside the I sum's
``sat24`` logic. It took 19 spares and touched 50 nets, and detailed routing
took 268 s. The change's antenna count then read one violation, on a
touched net::

    Net: u_bin_update.bin_valid_q\[4\]
      Pin:   spare_62_ao/A1 (sg13g2_a21o_1)
        Layer: Metal4
          Cumulative area ratio:  614.13
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``bin_valid_q[4]`` lies 870 um above the I sum's logic. Since no diode may be
added, the terms are now joined on the way up the bin update's column (the I
term at the Q sum's nand2, the overflow at an a21o beside ``bin_valid_q[4]``,
where the clamp register also sits), and every new connection over 300 um
is repeated by spare buffers. The stage also stopped in its path report,
which read an endpoint name with escaped brackets as a Tcl list.

Second layout (eco1-b)
----------------------

At commit 451f06c the change took 17 spares, touched 48 nets, routed in
261 s and left no antenna violation. Sign-off of ``alc-eco1`` passed
frozen, antenna, electrical, slack, routing, LVS and the rest, but failed
the function of the register port::

    FAIL  equiv   2 of 5238 registers' next states differ from the synthesised
                  netlist: u_regs.rdata_hold[0], u_regs.rdata_hold[2]
    FAIL  gatesim final/test=resets,seed=1: ID after power-up reads 414c4303,
                  expected 414c4302

The script's own function checks had passed. They evaluated the register
port on every word address, so that ``ID`` and ``STATUS`` each took one
pattern of 16,384 and a read of them, with random handshake bits, almost
none. Any change that left other words alone passed, and the script took
the first: the XOR2 of ``ID`` bit 0 went onto the read term that does not
carry the ``ID`` word, and ``STATUS`` bit 2 onto an AND input that is
already 1 there. The register port's changes are now chosen and checked on
patterns of which a quarter address ``ID`` and a quarter ``STATUS``, and
each change must show on at least 64 patterns (FLW-0995). On release 1.2's
database, the second layout's choice of bit 0 then stops with FLW-0992.

Third layout (eco1-c)
---------------------

At commit 34dc8e4 the change took 16 spares and routed clean, and sign-off
failed again on the register port::

    FAIL  equiv   ... differ from the synthesised netlist: u_regs.rdata_hold[0],
                  u_regs.rdata_hold[1]
    FAIL  gatesim final/test=resets,seed=1: CONTROL with every bit written reads
                  00000f33, expected 00000f30

The ``ID`` decode's copies had been chosen on the new patterns, whose other
half took random words of 14 bits and so never word 1. A net that decodes
words 0 and 1 passed for a copy of the ``ID`` decode, and both XOR2 gates
took it. Copies of the decodes are now chosen while the patterns still
hold every word address, and the register port's checks also draw a
quarter of their patterns from the 16 lowest words. FLW-0992 now stops on
that net.

The record run (rec13)
----------------------

``make eco1`` at commit 02f00f8 and then ``make signoff-checks-eco1
NUM_CORES=4 SIGNOFF_FLAGS=--record`` made the change and judged it. The
change took 17 spares, touched 47 nets, routed in 274 s and left no antenna
violation and no diode. Sign-off of ``alc-eco1`` passed 29 checks, equiv
and gatesim among them, and failed two:

- ``rebuilt``, since release 1.3's views were not yet committed. They are
  now in ``handoff/eco1/``. The LEF equals release 1.2's byte for byte.
- ``rtl``: "2 of 5273 registers' next states differ from the RTL:
  u_twiddle_rom.mode_q[1], u_lane1.ext_a_q[1]", with "1 registers of the
  RTL have no partner: issue_ext_a1". The change touches neither register.
  Both are fed in the netlist from ``u_sequencer.issue_tag1``, into which
  synthesis merged ``issue_ext_a1`` and ``twiddle_mode[1]``, and the netlist
  logic is that of release 1.2's block, whose ``rtl`` check passes against
  the same sequencer, lane and twiddle RTL. A second run of the check gave
  the same result. A probe configuration that held release 1.2's RTL
  against the changed netlist reported the same two registers beside the
  three changed read data bits, and named the two spare flip-flops that the
  change put to use as registers without a partner, while release 1.2's RTL
  against release 1.2's netlist passes. That probe was taken to show that
  the verdict follows the spare flip-flops, and the item was put in
  ``signoff/pending`` as a fault of the sign-off command. The reading was
  wrong (Cause of the rtl item, below).

Cause of the rtl item
~~~~~~~~~~~~~~~~~~~~~

A clean rebuild of commit 4491741 repeated clean-10, and three probes of
``signoff run signoff/alc_eco1.toml --only rtl`` were then run on it, each
with its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Probe
     - Result
   * - The change's database with the output nets of ``spare_53_ff`` and
       ``spare_38_ff`` renamed to the patched RTL's registers
       (``u_regs.acc_sat``, ``u_regs.acc_clamp_q``)
     - The same failure, also with ``--seed 2`` and ``--seed 3``
   * - The patched synthesis (``eco1_synth/1_2_yosys.v``, no spare in it) as
       the final netlist
     - The same failure. Release 1.2's synthesis against its RTL passes
   * - The change's database unchanged, against patched RTL in which
       ``issue_ext_a1`` is ``assign issue_ext_a1 = issue_tag1[0];``
     - PASS, 6 of 6 items

The spares are not the cause. Synthesis merges ``issue_ext_a1`` into
``issue_tag1[0]``, and once the RTL gains the flag's two registers the check
no longer finds a partner for the merged register. Release 1.3.1 makes the
third probe's rewrite in ``eco/rtl.patch`` on the same layout, and
``signoff/checks/merged_registers.ys`` proves it equal to release 1.2's
sequencer (Release 1.3.1 runs).

The project's four-state check failed on both the RTL and the netlist: its
testbench expected ``ID`` 0x414C4301. It now takes the expected value
(``--id``) and passes on both. Every other own check passed on the changed
block: the scan check shifted through all eight chains (5,310 flip-flops,
none outside a chain), the slice check found 1,112 of 1,112 sliced
registers in place, the spare check passed with ``SPARE_USED``, and
``flow/check_targets.py`` read hold +0.031 ns at the fast corner in both
modes, skew 0.239 ns and 45,234 cells besides the spares.

The change
~~~~~~~~~~

=============================  ==================================================
Item                           rec13
=============================  ==================================================
Spares used                    17: ``spare_53`` ff, ao, mux, nand, xor and buf,
                               ``spare_39_xor``, ``spare_56_ao``, ``spare_62_mux``,
                               ``spare_61`` mux and nand, ``spare_38`` ff and ao,
                               buffers of groups 24, 16, 23 and 13
Nets touched                   47 (``eco1_nets.txt`` of the stage)
Nets rerouted (``frozen``)     61, against the plan's estimate and goal of 140
Cells added, removed, moved,   0, 0, 0, 0 (``goals`` and ``frozen`` passed)
resized
Detailed route                 274 s at 8 threads
Antenna violations             0, no diode added
The stage (``make eco1``)      13 minutes, both extractions and the path reports
                               included
Views and sign-off             24 minutes (``make signoff-checks-eco1``)
=============================  ==================================================

The change's machine time after the base was 37 minutes.

New paths and touched nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup path at the slow corner and worst hold path at the fast corner
in func mode through every touched net and into every register that the
change feeds, on sign-off's extraction of release 1.2's block (before) and
of the changed block (after), from ``flow/eco1_paths.tcl``. Tie nets carry
no path and are left out.

======================================  =========  ======  =====  =========  ======
Net or endpoint                         Setup      after   loss   Hold       after
                                        before                    before
======================================  =========  ======  =====  =========  ======
``_28385_`` (positive overflow, Q)      +0.851     +0.737  0.114  +0.331     +0.364
``_28446_`` (positive overflow, I)      +1.564     +1.425  0.139  +0.317     +0.366
``net15986`` (no negative overflow, I)  +2.054     +1.959  0.095  +0.454     +0.483
``net15993`` (no negative overflow, Q)  +0.807     +0.737  0.070  +0.477     +0.500
``_35041_`` (write strobe)              +3.974     +3.779  0.195  +0.508     +0.514
``_35163_`` (``ID`` decode)             +3.275     +2.903  0.372
``_35313_`` (``STATUS`` decode)         +3.505     +3.097  0.408
``_35368_`` (read term, bit 2)          +3.831     +3.574  0.257  +0.418     +0.491
``_35386_`` (read term, bit 1)          +2.658     +2.268  0.390  +0.383     +0.444
``_35399_`` (read term, bit 0)          +2.819     +2.309  0.510  +0.381     +0.518
``hold_wdata[2]``                       +5.799     +5.586  0.213  +0.223     +0.237
``net17460`` (reset leaf)               +3.982     +3.901  0.081  +0.723     +0.746
``u_bin_update.bin_valid_q[4]``         +3.375     +3.350  0.025  +0.216     +0.197
``spare_38_ff_q`` (clamp register)      +6.030     +5.242  0.788  +0.168     +0.237
``spare_53_ff_q`` (flag)                +6.221     +4.980  1.241  +0.171     +0.222
``spare_38_ff/D`` (clamp register)                 +3.090                    +0.197
``spare_53_ff/D`` (flag)                           +3.193                    +0.301
``rdata_hold[0]/D``                     +2.819     +2.309  0.510  +0.265     +0.265
``rdata_hold[1]/D``                     +2.658     +2.268  0.390  +0.276     +0.276
``rdata_hold[2]/D``                     +3.639     +3.097  0.542  +0.265     +0.265
======================================  =========  ======  =====  =========  ======

The new nets of the spares lie on the paths of the rows above, from +2.268
to +5.242 ns of setup slack and +0.197 to +0.698 ns of hold slack. The two
``sat24`` selects of the Q sum, on the bin update's critical path, lost 70
and 114 ps and keep +0.737 ns. The "before" slack of the two spare
flip-flops' outputs is that of their scan path. The block's worst setup
slack went from +0.2880 to +0.2877 ns and its worst hold slack from +0.0317
to +0.0313 ns, both on paths that the change does not touch.

The release run (clean-10)
--------------------------

``make signoff NUM_CORES=8`` on a clean checkout of commit 5ecc629, the
release commit, with the locked limits beside it and an empty HOME, ran in
one piece in 100 minutes: 64 to build release 1.2's block, then both
sign-offs side by side. For ``alc`` it gave SIGNOFF PASS with 31 checks
passed (lock, rebuilt, goals and record among them; frozen, levels and
faults not applicable) and every own check passed, in 24 minutes. For
``alc-eco1`` the change's stage took 12 minutes and its views, sign-off and
own checks 24, so the change took 36 minutes of machine time after the
base. Its sign-off gave::

    OPEN  rtl          5 of 6 items passed, 367 s
            fail registers: 2 of 5273 registers' next states differ from the
            RTL: u_twiddle_rom.mode_q[1], u_lane1.ext_a_q[1] [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN alc-eco1 (not signed off): 31 passed; open: rtl; not
    applicable: levels, faults

with lock, rebuilt, goals and record passing, and every own check passed
on the changed block, the merged-register proof included. The change made
the same choices as in rec13, and its path table came out equal line for
line. The figures of both equal rec13's (``signoff_clean10.txt``).

``signoff run --release`` on clean-10's databases gave SIGNOFF PASS for
``alc`` with nothing open, and SIGNOFF FAIL for ``alc-eco1``, since the
release bars admit no open item and ``rtl`` stands open
(``release_1.3.txt``).

Unchecked
---------

The views of release 1.3 have not been used in a chip flow, and the chip's
test patterns have not been generated for the changed logic.
