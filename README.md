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
1,229.28 x 1,843.92 um. Release 1.3 reports accumulator saturation in
`STATUS` and reads revision 2 in `ID`, made by metal alone on 17 of the
spare cells.

<img src="runs/alc_layout_1.3.png" alt="Layout of alc, release 1.3" width="420">

The picture is the layout of release 1.3 from run rec13, drawn from its GDS
and DEF by `make layout-image-eco1`: the eight SRAMs, the standard cells
coloured by unit with the spare groups in cyan, the 17 spares that the
change took ringed in black, and the pins outside the die edge.

Release 1.3 keeps release 1.2's base layers, cells, placement, clock tree,
pins and outline, and rewires spare cells in metal (`flow/eco1.tcl`). Its
RTL, model, case and testbench changes are patches in `eco/`. Run rec13 made
the change on release 1.2's block and wrote the record and views that commit
5ecc629 holds. Run clean-10, `make signoff NUM_CORES=8` on a clean checkout
of 5ecc629 with the locked limits beside it, built release 1.2's block and
made the change in one piece in 100 minutes, with rec13's figures. Release
1.3 is **not signed off**: sign-off of `alc-eco1` gave SIGNOFF OPEN, with 31
checks passed (lock, rebuilt, goals and record among them) and `rtl` open. That
check reports two registers that the change does not touch as different
from the RTL, while release 1.2's identical logic passes it, so the item
stands in `signoff/pending` as a fault of the sign-off command, with an own
proof in its place (Open items), and `signoff run --release` fails on it.
Release 1.2's block gave SIGNOFF PASS in the same run and with `--release`,
with every figure equal to rec12's, and every own check passed on both.

## Targets and results

Figures are release 1.3's from run rec13, which clean-10 repeated to the
last digit (Release 1.3 runs), timing
sign-off's on its own extraction of the routed block with 5% OCV. Port rows
come from `make port-timing` on the changed block.

| Target | Specification | Measured |
|---|---|---|
| clk_dsp, func, setup | 140 MHz at slow (1.08 V, 125 C), uncertainty 0.2 ns | +0.288 ns |
| clk_dsp, func, hold | met at fast (1.32 V, -40 C), uncertainty 50 ps | +0.031 ns (slow +0.081 ns) |
| clk_cfg, func | 50 MHz, uncertainty 0.6 ns setup, 50 ps hold | setup +5.732 ns (slow), hold +0.102 ns (fast) |
| Scan shift, both clocks | 25 MHz | setup and recovery +1.892 ns (slow), hold +0.031 ns (fast) |
| Observation stream input | 3.2 ns | setup +2.186 ns, hold +0.041 ns |
| Reference stream input | 2.9 ns | setup +2.363 ns, hold +0.031 ns |
| Tap stream, input and output | 2.8 ns | input +0.651 / +0.055 ns, output +3.228 / +0.120 ns |
| Register port, input and output | 9 ns | input +7.747 / +0.126 ns, output +9.520 / +0.148 ns |
| Outline | rectangle 1.5:1, taller than wide, fixed at RTL freeze | 1,229.28 x 1,843.92 um (1.500) |
| Die area (goal) | at most 2,266,700 um2 | 2,266,694 um2 |
| Starting utilization | 56% | 55.98% with a tie for each pin, the basis of the frozen outline; 54.19% with ties shared (flow/floorplan.py), before the spares |
| Pin edges | streams west, taps east, register port and scan north | 516 west, 39 east, 105 north, equal to release 1.0's (handoff/alc.lef) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no net above Metal5, no supply above TopMetal1 |
| Static IR drop | 3% per rail | 0.147% (1.76 mV), the worse rail, at 71.6 mW |
| Iteration | at most 6,500 cycles (two lanes) | 5,568 cycles |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles |
| Results | bit-exact against the reference model | bit-exact in all 11 runs of the patched bench, on the RTL and at gate level |
| Full scan | every flip-flop on a chain | 5,310 flip-flops in 8 chains, 74 of them spares (2 now in use), each chain shifted through; none outside a chain (own check) |
| Clock gating | clock gating | 6 clock gates (sg13g2_slgcp_1) of the RTL, on the lanes, the bin update, both capture streams and the tap output |
| Bit-sliced placement | no scripted register outside its slice after detailed placement and after routing | 1,112 of 1,112 inside, both times (own check) |
| DRC and LVS | clean | DRC 0 violations, LVS matched |
| Metal-only change | spares only, no cell added, removed, moved or resized, no diode | 17 spares, 0 cells added, removed, moved or resized, 61 nets rerouted (estimate 140), 0 antenna violations |
| Hold on the changed block | at least +0.020 ns in every mode and corner | +0.031 ns (own check of the targets) |

## Release 1.3 against release 1.2

| Figure | 1.2 (rec13) | 1.3 (rec13) |
|---|---|---|
| `ID` | 0x414C4301 | 0x414C4302 |
| `STATUS` bit 2 | reads 0 | `ACC_SAT`, write 1 to clear |
| Setup slack, worst | +0.2880 ns | +0.2877 ns |
| Hold slack, worst | +0.0317 ns | +0.0313 ns |
| Power | 71.63 mW | 71.63 mW |
| Placed cells | 46,203 | 46,203 |
| Spares in use | 0 of 704 | 17 of 704 |
| Wire length | 2,430,840 um | 2,433,880 um |
| LEF | `handoff/alc.lef` | equal, byte for byte |
| Sign-off (clean-10) | SIGNOFF PASS | SIGNOFF OPEN, `rtl` open as a fault of the command |

The full table by cell class, clock and power group is in
`runs/release_1.3_figures.rst`.

## Releases

| Release | Commit | Content | Status | How to rebuild |
|---|---|---|---|---|
| 1.0 | 7f4f413 | First signed release: the flow and design of commit d3d353f with the hand-off views, 51,661 placed cells | Signed off (clean-7) | `git checkout 7f4f413`, then `make signoff NUM_CORES=8` with the locked limits of its time beside the checkout |
| 1.1 | 875c272 | Cells and power recovered: clock tree rebuilt without dummy loads, tie cells shared, a planned scan-enable tree and 500 pF of decap; 45,110 placed cells and 70.2 mW, against 51,661 and 83.1 mW | Signed off (clean-8) | `git checkout 875c272`, then `make signoff NUM_CORES=8` with the locked limits of its time beside the checkout |
| 1.2 | 4eddbc8 | 70 spare groups (969 cells with their ties) for metal-only changes, a buffered clk_dsp entry and a hold margin restored to +0.032 ns; RTL, outline, pins, supply pins and macro placement unchanged | Signed off (clean-9) | `git checkout 4eddbc8`, then `make signoff NUM_CORES=8` with the locked limits of its time beside the checkout |
| 1.3 | 5ecc629 | Metal-only change on 17 spare cells of release 1.2: accumulator saturation flag ACC_SAT in STATUS bit 2, revision 2 in ID | Not signed off: SIGNOFF OPEN, `rtl` open as a fault of the command (clean-10) | `git checkout 5ecc629`, then `make signoff NUM_CORES=8` with the locked limits beside the checkout, which builds release 1.2 and makes the change with `make eco1` |

The document Release notes (`doc/release_notes.rst`) gives the tables,
histories and known weaknesses of releases 1.0 to 1.3.

## Open items

- Sign-off of `alc-eco1` reports `rtl` failed on `u_twiddle_rom.mode_q[1]`
  and `u_lane1.ext_a_q[1]`, which the change does not touch. Release 1.2's
  identical logic passes the same check, and equiv passes the changed block
  against the patched synthesis. The row in `signoff/pending` begins with
  `tool:`, and `signoff/checks/merged_registers.ys` proves the register
  merge that those paths rest on. Release 1.3 is therefore not signed off.
- A Q accumulator sum cannot saturate downward (Verification, section
  Release 1.3), so the bench covers Q upward and I downward instead.
- The bench cannot tell a flag that sets one edge early for reads and writes
  alike, and it times accesses on bin 0 only.
- The change's own function checks passed two wrong layouts before their
  patterns were made dense; sign-off's equiv and gatesim caught both.
- From release 1.2: hold +0.031 ns against the ECO's margin of 0.04 ns, SRAM
  clock roots unrepeatered, ties above their bound, decap not sized from a
  dynamic analysis, no corner scaling in OpenRCX, and views not yet used in a
  chip flow (Release notes).

## Using the repository

The test command, which CI runs, is

    make test

It runs the model's tests, the tests of the LEF pin check and of the scan
check, and sign-off of the sources (`signoff run signoff/alc.toml --only
lock,design,bench,coverage,mutants`). It then applies the patches of release
1.3 to a copy of the sources (`make eco1-sources`), runs the patched model's
tests, the proof of the sequencer's merged registers
(`signoff/checks/merged_registers.ys`) and `signoff run
signoff/alc_eco1.toml --only lock,design,bench`, and
last runs the flow through placement with its own checks and the early
sign-off of the placed design. `.ci/run` on a clean clone of the release
commit with an empty HOME took 11 minutes. `make place` builds synthesis, floorplan and
placement alone.

`make signoff` rebuilds the block of release 1.2 from an empty flow folder
through GDS and two ECO rounds on sign-off's extraction, builds the hand-off
views, and runs the whole sign-off (`signoff run signoff/alc.toml` on the
second ECO round) and the project's checks. It then makes the change of
release 1.3 on that block (`make eco1`), builds its views, signs off
`alc-eco1` with `signoff/alc_eco1.toml` and runs the project's checks on it.
Both sign-offs run side by side, each with its log in `build/checks/`.
It fails if any check fails. At `NUM_CORES=8` it took 100 minutes in
clean-10, the release run of 1.3, of which the change and its sign-off took
36 minutes after release 1.2's block was built. `make signoff-checks` does the same on the flow
folder as it stands, redoing only the stages whose inputs changed.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` builds
the views alone and `make handoff-commit` copies the LEF and Liberty into
`handoff/`; `make handoff-eco1` and `make handoff-eco1-commit` do the same
for release 1.3, the latter into `handoff/eco1/`. `make spare-trial` makes a
metal-only change on a copy of the signed block and judges it, in about 30
minutes (Release notes, section Release 1.2).

Tools that the project needs, all installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/alc.toml`, in
  `signoff/alc_eco1.toml` for release 1.3 and in `signoff/spare_trial.toml`
  for the spare trial. Only its SIGNOFF PASS verdict on `signoff/alc.toml`,
  and for release 1.3 on `signoff/alc_eco1.toml`, signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, OpenSTA and Yosys, and
  the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).
- KLayout with its Python module (`$PYTHON_EXE`) for the layout picture.
- ngspice with the kit's models, for the decap capacitance
  (`flow/decap_cap.py`).
- Verilator and Icarus Verilog.
- `patch`, for the patches of release 1.3 in `eco/`.
- Python 3.11 with pytest and NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, held in the lock beside the limits |
| `model/` | bit-exact reference model and its tests |
| `tests/` | the testbench's case generator and its generated cases, the cases held in the lock |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan generator, Tcl hooks, hand-off scripts, the change of release 1.3 (`flow/eco1.tcl`) |
| `handoff/` | committed LEF and Liberty views of the signed block of release 1.2 |
| `handoff/eco1/` | committed LEF and Liberty views of release 1.3 |
| `eco/` | patches of release 1.3 to the RTL, model, case generator, testbench and interface, applied by `make eco1-sources` to a copy under `build/eco1/src`, and the copy's design description `eco/design.json` |
| `signoff/` | sign-off configurations, locked limits, pending items and own checks |
| `doc/` | plan, interface, integration notes, design review, verification and release notes |
| `runs/` | run table, run records and the layout picture |
