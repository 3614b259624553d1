Release 1.3.1 runs
==================

Release 1.3.1 keeps release 1.3's layout and changes only the change's own
sources: the sequencer of ``eco/rtl.patch`` drives ``issue_ext_a1`` from
``issue_tag1[0]``, and the patched testbench times ``ACC_SAT`` against the
bin pass schedule (Release 1.3 runs, section Cause of the rtl item;
Verification, section Release 1.3).

Rewrite against rec13's layout (p22)
------------------------------------

The change's database of rec13 stood in the working build folder. With
the rewritten sequencer, ``make eco1-synth`` made the patched synthesis
again (46,994 cells against 47,024, since the register is gone before
synthesis rather than merged in it), and ``signoff run
signoff/alc_eco1.toml --only rtl`` passed::

    PASS  rtl          6 of 6 items passed, 108 s
            note: nothing fails under the pending row alc-eco1:rtl:registers
            in signoff 1.6d: remove the row if its fault is mended

The row was removed. A whole sign-off of ``alc-eco1`` on the same database
then gave SIGNOFF PASS with 32 checks passed (lock, rebuilt, goals and
record among them; levels and faults not applicable). The layout was not
made again, so every layout figure is rec13's.

Record run (rec14)
------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the working build
folder rebuilt release 1.2's block from an empty flow folder (from commit
9b6b343), made the change with the sources of commit f282fd8, and signed
both off side by side in 134 minutes, against clean-10's 100 on the same
flow, since the host ran slower than in release 1.3's runs. Release 1.2's
block gave SIGNOFF PASS with 30 checks passed and its rows of
``runs/signoff.csv`` unchanged. The change made the same choices as in
rec13, with the same 17 spares, 47 nets touched and 61 rerouted, and its
netlist and DEF came out equal to clean-10's byte for byte. Its sign-off
gave::

    PASS  bench        16 of 16 items passed, 92 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       7 of 7 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  rtl          6 of 6 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS alc-eco1: 31 passed; not applicable: levels, faults, record

Every own check passed on both blocks, the merged-register proof among
them. The record changed one figure, the patched synthesis's cell count
(47,024 to 46,994), and the views built equal to the committed ones, so
``handoff/`` is unchanged (``signoff_rec14.txt``).

The mutant check caught 27 of 30 over all modules and 16 of 20 in control
logic, with the seven survivors of release 1.2, and coverage was 99.68% of
lines and 99.37% of branches.

The bench's 12 runs took 42 s together, above the 40 s that the sign-off
command advises and the target of this release. Run alone on one core, on
the same host and RTL, they took 41 s, and release 1.3's patched bench
22 s, which had read 13.4 s in clean-10. The new run ``acc_sat_bins`` takes
about 9 s. Three repeats of ``accumulate`` alone read 5.7 to 8.3 s for the
same 5 ms of simulated time, so the rest of the difference cannot be told
from the host's load.

Release run (clean-11)
----------------------

``make signoff NUM_CORES=8`` on a clean checkout of commit 086d534, the
release commit, with the locked limits beside it and an empty HOME, ran in
one piece in 133 minutes. Both sign-offs gave SIGNOFF PASS::

    SIGNOFF PASS alc: 31 passed; not applicable: frozen, levels, faults
    PASS  bench        16 of 16 items passed, 83 s
    PASS  frozen       7 of 7 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  rtl          6 of 6 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS alc-eco1: 32 passed; not applicable: levels, faults

with lock, rebuilt, goals and record passing for both, and every own check
passed on both blocks. Every figure equals rec14's
(``signoff_clean11.txt``). The bench's 12 runs took 37.7 s together, under
the 40 s of the target, with little margin on this host. The mutant check
caught 27 of 30 and 16 of 20, with the same seven survivors, and coverage
was 99.68% of lines and 99.37% of branches.

``signoff run --release`` on clean-11's databases, each configuration in a
run of its own, gave SIGNOFF PASS for ``alc`` with 31 checks passed and for
``alc-eco1`` with 32, nothing open (``release_1.3.1.txt``).

Hand-off figures (clean-12)
---------------------------

The integration notes still gave figures of earlier releases: the scan
chains of release 1.1 (737 to 738 flip-flops a chain and 78 on ``clk_cfg``),
port slacks of release 1.1, the static drop at release 1.0's 83.1 mW, 433
antenna diodes, and a 25 ps hold error for the netlist without diodes. No
kept run held the changed block's own reports, so ``make signoff
NUM_CORES=8`` ran again on a clean checkout of commit 5adaf6d, whose build
inputs are release 1.3.1's, with the locked limits beside it and an empty
HOME. It took 123 minutes and gave SIGNOFF PASS for ``alc`` (31 passed) and
``alc-eco1`` (32 passed), every own check passing on both, with every figure
equal to clean-11's (``signoff_clean12.txt``). The views built equal to
``handoff/eco1/``. The bench's runs took 37.8 s.

The new target ``make handoff-figures`` then gathered the notes' figures
for the changed block (``handoff_clean12.txt``): the interface slacks of
``flow/port_timing.tcl`` on sign-off's extraction, the SRAM clock pins of
``flow/clock_report.tcl``, and the worst hold at fast in OpenSTA on ``alc.v``
and on ``6_final.v``, beside sign-off's clock arrivals, port skew, drop and
reference registers and the scan check's chains::

    register_port  inputs   slow       7.7514     0.3792
    chain 0: 747 flip-flops from scan_in[0]
    chain 7: 82 flip-flops from scan_in[7]
    drop/VDD: 0.0915 % (at most 3), 1.1 mV at u_lane0.write_word1[19]$_DFF_P_ (705.172, 491.891)
    worst hold at fast, written SDC and SPEF, with the diodes (alc.v): +0.0313 ns
    worst hold at fast, written SDC and SPEF, without them (6_final.v): +0.0293 ns

=================================  ==========================  ===========================
Figure                             Integration notes before    Clean-12
=================================  ==========================  ===========================
Chains 0 to 6, chain 7             734 to 738, 78              744 to 748, 82
Observation input, setup / hold    +2.240 / +0.001 ns          +2.186 / +0.041 ns
Tap input, setup / hold            +0.746 / +0.099 ns          +0.651 / +0.055 ns
Register port input, setup / hold  +7.711 / +0.129 ns          +7.751 / +0.126 ns
Static drop, VDD / VSS             0.090% / 0.147% at 83.1 mW  0.0915% / 0.147% at 71.6 mW
Antenna diodes in ``alc.v``        433                         458
Hold error without the diodes      about 25 ps                 2 ps
``clk_cfg`` register spread, slow  about 0.01 ns               0.021 ns
SRAM clock pins ahead of the mean  0.41 to 0.61 ns             0.45 to 0.57 ns, derated
=================================  ==========================  ===========================

The README gave the register port input as +7.747 ns for clean-11. Both
blocks read +7.751 ns in clean-12 (+7.7509 and +7.7514), and no kept run
shows where +7.747 came from, so the README now gives clean-12's figure.
``make handoff-figures`` was seen to fail on a missing report folder and on
an unreadable chain header.

Unchecked
---------

The views of release 1.3.1, equal to release 1.3's, have not been used in a
chip flow, and the chip's test patterns have not been generated for the
changed logic.
