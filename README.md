# Craiova-ALC

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator, hardened as one flat block, `alc`, on IHP SG13G2 at
140 MHz. During calibration it captures the observation receiver's output
and the reference signal of a 512-point periodic multitone, transforms both
with two radix-2 butterfly lanes, accumulates the per-bin error against a
tone-power target, aligns the two streams by a cross-correlation peak, and
sends 64 windowed equalizer taps and a gain word to the signal path's
equalizer. The block holds 46,203 placed standard cells (734,986 um2), 969
of them spare cells and their ties, and eight SRAM macros in a die of
1,229.28 x 1,843.92 um.

<img src="runs/alc_layout.png" alt="Layout of alc" width="420">

The picture is the layout of release 1.2 from run rec12, drawn from its GDS
and DEF by `make layout-image`: the eight SRAMs, the standard cells coloured
by unit with the spare groups in cyan, and the pins outside the die edge.

Release 1.2 adds 70 groups of spare cells for metal-only changes, buffers
the clk_dsp entry and restores a hold margin, with the RTL, outline, pins,
supply pins and macro placement of releases 1.0 and 1.1 unchanged. Run
rec12, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a clean checkout
of commit 43c43d8, wrote the record and the hand-off views, which commit
4eddbc8 holds. Release 1.2 is **signed off**: run clean-9, `make signoff
NUM_CORES=8` on a clean checkout of 4eddbc8 in one piece, gave SIGNOFF PASS
with the lock, rebuilt, goals and record checks applicable, and the
project's own checks passed (runs/release_1.2.rst).

## Targets and results

Every figure comes from run rec12 unless the row says otherwise. Clean-9, the
release run, gave the same sign-off figures. Timing is sign-off's, on its
own extraction of the routed block, with 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| clk_dsp, func, setup | 140 MHz at slow (1.08 V, 125 C), uncertainty 0.2 ns | +0.288 ns |
| clk_dsp, func, hold | met at fast (1.32 V, -40 C), uncertainty 50 ps | +0.032 ns (slow +0.080 ns) |
| clk_cfg, func | 50 MHz, uncertainty 0.6 ns setup, 50 ps hold | setup +5.732 ns (slow), hold +0.102 ns (fast) |
| Scan shift, both clocks | 25 MHz | setup and recovery +1.893 ns (slow), hold +0.032 ns (fast) |
| Observation stream input | 3.2 ns | setup +2.186 ns, hold +0.041 ns |
| Reference stream input | 2.9 ns | setup +2.363 ns, hold +0.032 ns |
| Tap stream, input and output | 2.8 ns | input +0.652 / +0.055 ns, output +3.227 / +0.120 ns |
| Register port, input and output | 9 ns | input +7.751 / +0.126 ns, output +9.520 / +0.148 ns |
| Outline | rectangle 1.5:1, taller than wide, fixed at RTL freeze | 1,229.28 x 1,843.92 um (1.500) |
| Die area (goal) | at most 2,266,700 um2 | 2,266,694 um2 |
| Starting utilization | 56% | 55.98% with a tie for each pin, the basis of the frozen outline; 54.19% with ties shared (flow/floorplan.py), before the spares |
| Pin edges | streams west, taps east, register port and scan north | 516 west, 39 east, 105 north, equal to release 1.0's (handoff/alc.lef) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no net above Metal5, no supply above TopMetal1 |
| Static IR drop | 3% per rail | VDD 0.092%, VSS 0.147% at 71.6 mW |
| Iteration | at most 6,500 cycles (two lanes) | 5,568 cycles |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles |
| Results | bit-exact against the reference model | bit-exact in all 10 bench runs (sign-off's bench check) |
| Full scan | every flip-flop on a chain | 5,310 flip-flops in 8 chains, 74 of them spares, each chain shifted through; no flip-flop outside a chain (own check) |
| Clock gating | clock gating | 6 clock gates (sg13g2_slgcp_1) of the RTL, on the lanes, the bin update, both capture streams and the tap output |
| Bit-sliced placement | no scripted register outside its slice after detailed placement and after routing | 1,112 of 1,112 inside, both times (own check) |
| DRC and LVS | clean | DRC 0 markers, LVS matched |

Port rows give the worst setup slack at the slow corner and hold slack at the
fast corner of the paths through that interface (`make port-timing` on
rec12). The clock tree reaches the clk_dsp registers at 1.607 ns on average
at the slow corner with 0.238 ns of skew, and the clock slew at typical is
55.9 ps against 150 ps.

## Release 1.2 against release 1.1

The table compares release 1.1's record run rec11 with rec12
(runs/release_1.2_figures.rst, written by `flow/release_figures.py`). Power
is sign-off's at the workload's activity. Cells come from
`flow/cell_classes.tcl` on the signed database, spares by type from
`flow/check_spares.tcl`, and pin capacitance from the committed Liberty
models.

| Figure | 1.1 (rec11) | 1.2 (rec12) |
|---|---|---|
| Placed standard cells | 45,110 (719,745 um2) | 46,203 (734,986 um2) |
| of which spare cells and their ties | none | 969 (13,227 um2) |
| Placed cells other than spares | 45,110 | 45,234 |
| Spare cells by type | none | 74 sg13g2_sdfrbpq_1 (70 on clk_dsp, 4 on clk_cfg), 70 each of sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21o_1, sg13g2_o21ai_1 and sg13g2_buf_4, 140 sg13g2_inv_1 |
| Spare ties | none | 265 (202 sg13g2_tielo, 63 sg13g2_tiehi) |
| Flip-flops, logic, clock gates | 5,236, 32,350, 6 | 5,236, 32,350, 6 |
| Tie cells besides the spares' | 979 | 979 |
| Fanout repair, slew and timing repair buffers | 3,103, 1,198 | 3,110, 1,201 |
| Hold buffers | 257 | 309 |
| Port buffers, antenna diodes | 641, 433 | 641, 458 |
| Clock tree cells on clk_dsp | 894 (25,371 um2) | 931 (26,296 um2) |
| clk_dsp pin capacitance, slow / typical / fast | 0.1671 / 0.1549 / 0.1430 pF | 0.0191 / 0.0199 / 0.0209 pF |
| clk_cfg pin capacitance, slow / typical / fast | 0.0239 / 0.0242 / 0.0247 pF | 0.0268 / 0.0268 / 0.0269 pF |
| clk_dsp insertion delay, slow / typical / fast | 1.506 / 0.964 / 0.649 ns | 1.607 / 1.036 / 0.712 ns |
| clk_dsp skew, slow / typical / fast | 0.292 / 0.207 / 0.160 ns | 0.238 / 0.164 / 0.138 ns |
| Setup slack | +0.263 ns | +0.288 ns |
| Hold slack | +0.001 ns | +0.032 ns |
| Power, total | 70.23 mW | 71.63 mW (+1.40 mW) |
| Power, clock network | 12.85 mW | 13.72 mW |
| Power, sequential | 26.36 mW | 26.80 mW |
| Power, combinational | 12.83 mW | 12.92 mW |
| Power, SRAMs | 18.18 mW | 18.18 mW |
| Decap | 500 pF | 500 pF (12,077 sg13g2_decap_8, 3,997 sg13g2_decap_4) |

Against the targets of the release, hold has at least +0.020 ns in every
mode and at every corner (+0.032 ns at fast, +0.080 ns at slow), the skew at
slow is at most 0.25 ns (0.238 ns), setup slack is above release 1.1's, the
placed cells other than the spares stay within 46,500 (45,234), and the
spares with their ties stay within 1,000 cells (969). `flow/check_targets.py`
holds each of these to the signing run. Every register has a spare group
within 150 um (at most 141.9 um, `u_bin_update.acc_q[0]`).

Power rose by 1.40 mW. The clock network took 0.87 mW of it, the clock pins
of the 74 spare flip-flops and the 37 more clock cells of the entry, the
repeaters and the spare flip-flops' leaves, and the sequential group 0.44 mW,
the spare flip-flops' own clock power. The spare gates, with their inputs
tied, switch nothing. The insertion delay rose by 0.10 ns at slow, the four
stages of the entry less the unbuffered port wire that they replace.

The clk_dsp pin now sees one sg13g2_buf_16 and a few microns of wire, so its
capacitance fell from 0.167 to 0.019 pF at slow, and the block's insertion
delay no longer depends on the chip's driver. The clk_cfg pin still drives
its tree's root buffer 70 um away and rose by 3 fF with the route.

Hold rose from +0.001 to +0.032 ns. In release 1.1 the flow took the port
budgets' reference register before the tree plan moved it, 0.05 ns late at
fast, so the ECO saw the port paths 29 ps better than sign-off did. The flow
now reads its constraints after the tree plan and, in the ECO, after the
parasitics, and the ECO repairs hold to 0.04 ns. The balance also weighs
fast-corner arrivals. Sign-off's port skew at fast is now 0.065 ns, at a
stream 0 capture register that arrives before the mean, where release 1.1
had one 0.076 ns after it. Setup rose by 0.025 ns, to +0.288 ns, from lane
1's complex multiplier (`u_lane1.u_cmul.p_im[15]`) into the bin update's
rotation register (`u_bin_update.rot_q[26]`), the endpoint of release 1.1's
worst path.

## Release 1.2

Release 1.2 is commit 4eddbc8. It holds the flow of commit 43c43d8, the views
and record of rec12, and a fix of the project's spare check. Run clean-9,
`make signoff NUM_CORES=8` on a clean checkout of 4eddbc8 itself with the
locked limits beside it, took 84 minutes and gave SIGNOFF PASS with 31
checks passed (lock, rebuilt, goals and record among them; frozen, levels
and faults not applicable), and every own check passed
(runs/signoff_clean9.txt). Its figures equal rec12's to the last digit. `signoff run signoff/alc.toml --release` on
clean-9's database gave SIGNOFF PASS with 31 checks passed and nothing open
(runs/release_1.2.txt). The release DRC leaves out the kit's extra rules, as
the command does for blocks of over 10,000 cells. Clean-9's whole run
included them.
The LEF's pins, size and supply pins equal release 1.0's
(`flow/handoff/check_lef_pins.py`); only its obstructions moved. The Liberty
models changed with the clock entry and the tree, so the chip redoes its
clk_dsp balancing from release 1.2's Liberty (doc/integration.rst, section
Clocks).

The spares were tried once, on a copy of the signed database: `make
spare-trial` wires a spare NAND2 to a register port register and to a logic
net already at the fanout limit, which the group's spare buffer splits
first, and the group's flip-flop registers the NAND2's output, by
incremental global routing, destroyed wires on the six touched nets and
detailed routing, with no diode and no cell moved. The change took about
5.5 minutes of detailed routing, and a sign-off configuration of its own
(`signoff/spare_trial.toml`) judged it with `--only
frozen,routing,antenna,electrical,slack,drc,lvs`, `frozen` keeping the base
layers (runs/release_1.2.rst, section Spare trial).

Release 1.1 stays commit 875c272 and release 1.0 commit 7f4f413. `git
checkout 875c272` (or 7f4f413) and `make signoff NUM_CORES=8`, with the
locked limits of their time beside the checkout, rebuild them. The testbench
and its cases, held in the lock, are the same files as at release 1.0.

Known weaknesses of release 1.2:

- Hold has +0.032 ns at fast against the ECO's margin of 0.04 ns, so routing
  the ECO's cells still takes about 8 ps. The chip's flat timing may read
  hold inside the block a few picoseconds worse than the block alone.
- The gate trunk takes the entry one stage above the top of the tree, and
  two gates take taps of their own on the entry, so the tree edits key to
  the entry's last net for the register tree only. The bin update gate's
  first entry tap left it late, and it moved up once more.
- The SRAM roots keep their single long nets (branch buffers at up to
  0.135 ns of slew at slow in release 1.1). Only the entry, the gate trunk
  and the gate taps are repeatered.
- A branch left more than 0.07 ns from the register mean after the tree
  plan is only warned of (FLW-0996). The skew is held by
  `flow/check_targets.py` at sign-off.
- The spares take 969 of their 1,000 cells, so a denser plan needs a larger
  budget. A metal-only change must release each spare it takes from
  `dont_touch` and name it in `SPARE_USED` for the spare check. Only one
  change was tried, and the spare flip-flops were not tried on clk_cfg.
- Shared ties follow a serpentine grouping within 80 um, which gives 979
  ties besides the spares' against a bound of 785 at 8 pins each.
- Only `scan_en` is built as a planned tree. The decap target of 500 pF rests
  on the capacitance switched in one cycle, not on a dynamic drop analysis,
  which was not run.
- The flow's own OpenRCX extraction misses sign-off's corner scaling, so the
  flow times its final stage on sign-off's extraction (runs/correlation.rst).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.

## Release 1.1 against release 1.0

The table compares release 1.0's signing run clean-7 with rec11
(runs/release_1.1_figures.rst, written by `flow/release_figures.py`).
Power is sign-off's at the workload's activity. Cells come from
`flow/cell_classes.tcl` on the signed database.

| Figure | 1.0 (clean-7) | 1.1 (rec11) |
|---|---|---|
| Placed standard cells | 51,661 (803,133 um2) | 45,110 (719,745 um2) |
| Flip-flops, logic, clock gates | 5,236, 32,350, 6 | 5,236, 32,350, 6 |
| Tie cells | 6,199 (4,643 resets, 1,552 SRAM pins, 4 other) | 979 (748 resets, 230 SRAM pins, 1 other) |
| Fanout repair buffers | 3,286 | 3,103 (751 of them the scan-enable tree, for 942) |
| Slew and timing repair buffers | 1,211 | 1,198 |
| Hold buffers | 611 | 257 |
| Port buffers, antenna diodes | 641, 502 | 641, 433 |
| Clock tree cells on clk_dsp | 1,604 (63,539 um2) | 894 (25,371 um2) |
| of which delay buffers, dummy loads | 56, 354 | 3, 0 |
| clk_dsp insertion delay, slow / typical / fast | 2.518 / 1.607 / 1.107 ns | 1.506 / 0.964 / 0.649 ns |
| clk_dsp skew, slow / typical / fast | 0.340 / 0.225 / 0.166 ns | 0.292 / 0.207 / 0.160 ns |
| Power, total | 83.12 mW | 70.23 mW (-15.5%) |
| Power, clock network | 25.09 mW | 12.85 mW |
| Power, sequential | 26.41 mW | 26.36 mW |
| Power, combinational | 13.44 mW | 12.83 mW |
| Power, SRAMs | 18.18 mW | 18.18 mW |
| Setup slack | +0.278 ns | +0.263 ns |
| Hold slack | +0.031 ns | +0.001 ns |
| Decap | none | 500 pF (12,127 sg13g2_decap_8, 3,898 sg13g2_decap_4) |

Against the aims of the release, the block meets at most 46,500 placed cells
(45,110), total power at least 10% below release 1.0 (70.2 mW against at most
74.8 mW), clock network power of at most 15 mW (12.9 mW), insertion delay of
at most 2.1 ns at slow (1.506 ns), at most 900 cells on clk_dsp (894) and no
dummy loads. It misses the skew aim of 0.25 ns at slow, with 0.292 ns. The
spread lies within the branches, whose means the tree plan holds within
0.12 ns of each other at its estimate. The ends are a register that the tree
builder left on a three-load net (early) and two leaves of the bin update
(late), which the plan does not trim (Plan, section Clock tree).

Setup and hold slack fell below release 1.0's. Setup fell by 0.015 ns, to
+0.263 ns at slow on the path from lane 1's complex multiplier
(`u_lane1.u_cmul.p_im[17]`) to the bin update's rotation register
(`u_bin_update.rot_q[26]`). Hold fell to +0.001 ns at fast, on the
observation inputs into the stream 0 capture registers. An input's budget
counts from the register nearest the corner's mean arrival, and at the fast
corner the stream 0 capture registers arrive 0.076 ns after that mean (sign-off's
port skew), since the tree plan balances its branches on slow-corner arrivals
and that capture gate hangs on a tap buffer with 750 um of wire. The second
ECO round repaired hold to +0.030 ns on sign-off's extraction of the first
round, before routing its own 3 cells, and sign-off reads +0.001 ns on the
routed result. The margin is positive at every corner and mode, and no more
than that.

## Release 1.1

Release 1.1 is commit 875c272, tagged v1.1 in the working repository. It
holds the flow of commit c6ed3d2 and the views and record of rec11.
Run clean-8, `make signoff NUM_CORES=8` on a clean checkout of 875c272
itself with the locked limits beside it, took 87 minutes and gave SIGNOFF
PASS with 31 checks passed (lock, rebuilt, goals and record among them;
frozen, levels and faults not applicable), and every own check passed
(runs/signoff_clean8.txt). Its figures equal rec11's to the last digit.
`signoff run signoff/alc.toml --release` on clean-8's database in its
checkout gave SIGNOFF PASS with 31 checks passed and nothing open
(runs/release_1.1.txt). The release DRC leaves out the kit's extra rules, as
the command does for blocks of over 10,000 cells. Clean-8's whole run
included them.

The hand-off views are those of release 1.0 in kind (section Release 1.0).
The LEF abstract is byte for byte release 1.0's, and `make handoff` checks
its size, pins and supply pins against release 1.0's
(`flow/handoff/check_lef_pins.py`, `handoff/alc_pins_1.0.json`). The Liberty
models changed with the clock tree. Release 1.1 is not a timing drop-in: the
chip redoes its clk_dsp balancing from release 1.1's Liberty, since the mean
clk_dsp arrival fell from 2.518 to 1.506 ns at slow (doc/integration.rst,
section Clocks).

Release 1.0 stays commit 7f4f413. `git checkout 7f4f413` and `make signoff
NUM_CORES=8`, with the locked limits of its time beside the checkout, rebuild
it. The testbench and its cases, now held in the lock, are the same files as
at release 1.0.

Known weaknesses of release 1.1:

- Hold has +0.001 ns at the fast corner, on the observation inputs into
  stream 0 capture, against +0.031 ns in release 1.0 (section Release 1.1
  against release 1.0). Setup has +0.263 ns, 0.015 ns less than release 1.0.
- The clk_dsp skew is 0.292 ns at slow, above the aim of 0.25 ns. The tree
  plan balances the branch means on slow-corner arrivals only, and the ends
  of the spread, one register on a three-load net and two leaves of the bin
  update, are not trimmed (Plan, section Clock tree).
- The port net (about 1,040 um, driven by the chip's sg13g2_buf_4) and the
  gate trunk (about 1,060 um) have no repeater. Their slew passes sign-off's
  limits, but it was not planned.
- Shared ties follow a serpentine grouping within 80 um, which gives 979 ties
  against a bound of 785 at 8 pins each.
- Only `scan_en` is built as a planned tree. Every other net of more than 8
  sinks is buffered by global placement's timing-driven passes, so fanout
  repair still holds 2,352 buffers besides the scan-enable tree.
- The decap target of 500 pF rests on the capacitance switched in one cycle,
  not on a dynamic drop analysis, which was not run.
- The block has 45,110 placed cells against the architecture's estimate of
  27,000 to 32,000. The function alone takes 37,593.
- The flow's own OpenRCX extraction misses sign-off's corner scaling, so the
  flow times its final stage on sign-off's extraction (runs/correlation.rst).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.

## Release 1.0

Release 1.0 is commit 7f4f413. Its flow and design are those of commit
d3d353f, which clean-7 built and signed off from a clean checkout with `make
signoff` (hand-off views included), since the commits between them change only
documents, run records and two analysis scripts that no stage or check runs.
In clean-7's checkout brought to 7f4f413, every stage reported its inputs
unchanged, and `signoff run signoff/alc.toml --release` on clean-7's database
gave SIGNOFF PASS with 31 checks passed and nothing open (runs/release_1.0.txt).
The release DRC leaves out the kit's extra rules, as the command does for
blocks of over 10,000 cells. Clean-7's whole run included them.

The views handed to the chip are built by `make handoff` into
`build/handoff/`: the GDS, the LEF abstract, Liberty models at the slow,
typical and fast corners, the netlist with and without supply pins, the SPEF
of each corner, the resolved SDC of each mode and corner, and the slice map
with its placement script. The LEF and the Liberty files are committed under
`handoff/`, and sign-off holds them equal to a fresh build. The integration
notes (doc/integration.rst) describe what the chip must provide and what the
views leave out.

Known weaknesses:

- The hold margin is small: +0.031 ns at the fast corner, on a path inside
  the capture unit. Setup has +0.278 ns.
- The block has 51,661 placed cells against the architecture's estimate of
  27,000 to 32,000. The function alone takes 37,596. Of the 14,065 overhead
  cells, 6,195 are tie cells, one for each register without a reset and each
  tied SRAM pin. Sharing them would save about 5,400 cells, which has not been
  done (Plan, section Cell count).
- The clk_dsp skew is 0.340 ns at slow, mostly between the gated branches,
  which the tree builder evens out with whole delay buffers of 0.1 ns (Plan,
  section Clock tree).
- The flow's own OpenRCX extraction misses sign-off's corner scaling. The flow
  therefore times its final stage on sign-off's extraction
  (runs/correlation.rst).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.

## Using the repository

The test command, which CI runs, is

    make test

It runs the model's tests, the tests of the LEF pin check and of the scan
check, sign-off of
the sources (`signoff run
signoff/alc.toml --only lock,design,bench,coverage,mutants`), the flow
through placement with its own checks, and the early sign-off of the placed
design, in about 11 minutes. `make place` builds synthesis, floorplan and
placement alone.

`make signoff` rebuilds the block from an empty flow folder through GDS and
two ECO rounds on sign-off's extraction, builds the hand-off views, runs the
whole sign-off (`signoff run signoff/alc.toml` on the second ECO round) and
the project's checks, and fails if any of them fails. At `NUM_CORES=8` it
took 100 minutes in clean-7, 92 minutes in rec11 and 91 minutes in rec12. `make signoff-checks` does the same on the
flow folder as it stands, redoing only the stages whose inputs changed.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make handoff` builds the
views alone and `make handoff-commit` copies the LEF and Liberty into
`handoff/`. `make spare-trial` makes a metal-only change on a copy of the
signed block and judges it (section Release 1.2), in about 30 minutes.

Tools that the project needs, all installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/alc.toml`, and in
  `signoff/spare_trial.toml` for the spare trial. Only its SIGNOFF PASS
  verdict on `signoff/alc.toml` signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, OpenSTA and Yosys, and
  the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).
- KLayout with its Python module (`$PYTHON_EXE`) for the layout picture.
- ngspice with the kit's models, for the decap capacitance
  (`flow/decap_cap.py`).
- Verilator and Icarus Verilog.
- Python 3.11 with pytest and NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, held in the lock beside the limits |
| `model/` | bit-exact reference model and its tests |
| `tests/` | the testbench's case generator and its generated cases, the cases held in the lock |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan generator, Tcl hooks, hand-off scripts |
| `handoff/` | committed LEF and Liberty views of the signed block |
| `signoff/` | sign-off configuration, locked limits, pending items and own checks |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
