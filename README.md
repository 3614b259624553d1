# Craiova-ALC

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator, hardened as one flat block, `alc`, on IHP SG13G2 at
140 MHz. During calibration it captures the observation receiver's output
and the reference signal of a 512-point periodic multitone, transforms both
with two radix-2 butterfly lanes, accumulates the per-bin error against a
tone-power target, aligns the two streams by a cross-correlation peak, and
sends 64 windowed equalizer taps and a gain word to the signal path's
equalizer. The block holds 48,545 placed standard cells (748,429 um2), 969
of them spare cells and their ties and 2,741 antenna diodes, and eight SRAM
macros in a die of 1,229.28 x 1,843.92 um. It reports accumulator
saturation in `STATUS` and reads revision 2 in `ID`, a change made by metal
alone on 17 of the spare cells of the base block. Since release 1.4 every
SRAM input and every gate that an SRAM output drives has an antenna diode
beside it.

<img src="runs/alc_layout_1.4.png" alt="Layout of alc, release 1.4" width="420">

The layout of release 1.4 from rec15, drawn by `make layout-image-eco1`:
SRAMs, cells coloured by unit, spare groups in cyan, the 17 spares in use
ringed in black.

Release 1.4 is **signed off** by the sign-off command. In rec15 (`make
signoff-checks NUM_CORES=8 SIGNOFF_FLAGS=--record` in the working build
folder, on the flow of commit 3940432) it gave SIGNOFF PASS for both `alc`
(the base block) and `alc-eco1` (the changed block, which is handed off).
Every own check passed on both but one target of the project: 47,576 placed
cells other than the spares, against at most 46,500 (`flow/check_targets.py`),
since the SRAM diodes add 2,274 cells, so `make signoff` exits with a
failure. `signoff run --release` on rec15's databases passed both. Run
clean-13, `make signoff NUM_CORES=8` on a clean checkout of 3940432 with
the locked limits beside it, gave SIGNOFF PASS for both with every figure
equal to rec15's, every own check passing but the same target, and took
139 minutes. Release 1.4 rebuilds the base block of release 1.3.1 with
the diodes and makes the same metal change on it (Release notes, section
Release 1.4).

## Targets and results

Figures are those of release 1.4's changed block (`alc-eco1`) from rec15,
timing sign-off's on its own extraction of the routed block with 5% OCV.
Port rows come from `make handoff-figures` after rec15
(`runs/handoff_rec15.txt`).

| Target | Specification | Measured |
|---|---|---|
| clk_dsp, func, setup | 140 MHz at slow (1.08 V, 125 C), uncertainty 0.2 ns | +0.159 ns |
| clk_dsp, func, hold | met at fast (1.32 V, -40 C), uncertainty 50 ps | +0.039 ns (slow +0.104 ns) |
| clk_cfg, func | 50 MHz, uncertainty 0.6 ns setup, 50 ps hold | setup +5.747 ns (slow), hold +0.104 ns (fast) |
| Scan shift, both clocks | 25 MHz | setup and recovery +1.925 ns (slow), hold +0.039 ns (fast) |
| Observation stream input | 3.2 ns | setup +2.192 ns, hold +0.041 ns |
| Reference stream input | 2.9 ns | setup +2.313 ns, hold +0.039 ns |
| Tap stream, input and output | 2.8 ns | input +0.375 / +0.269 ns, output +3.243 / +0.108 ns |
| Register port, input and output | 9 ns | input +7.775 / +0.116 ns, output +9.547 / +0.153 ns |
| Outline | rectangle 1.5:1, taller than wide, fixed at RTL freeze | 1,229.28 x 1,843.92 um (1.500) |
| Die area (goal) | at most 2,266,700 um2 | 2,266,694 um2 |
| Starting utilization | 56% | 55.98% with a tie for each pin (the frozen outline's basis), 54.19% with ties shared |
| Pin edges | streams west, taps east, register port and scan north | 516 west, 39 east, 105 north, LEF pins and size equal to release 1.0's |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no net above Metal5, no supply above TopMetal1 |
| Static IR drop | 3% per rail | 0.147% (1.76 mV), the worse rail, at 71.7 mW |
| Iteration | at most 6,500 cycles (two lanes) | 5,568 cycles |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles |
| Results | bit-exact against the reference model | bit-exact in every run of the patched bench, on the RTL and at gate level |
| Full scan | every flip-flop on a chain | 5,310 flip-flops in 8 chains, each shifted through (own check) |
| Clock gating | clock gating | 6 clock gates (sg13g2_slgcp_1) on the lanes, bin update, capture streams and tap output |
| Bit-sliced placement | no scripted register outside its slice | 1,112 of 1,112 inside, after placement and after routing (own check) |
| DRC and LVS | clean | DRC 0 violations, LVS matched |
| Antenna rules | the kit's rules | `check_antennas` 0 violations; GDS antenna check with the SRAMs' own metal: no marker above 220, 18 standing up to 216.0 (own check) |
| Metal-only change | spares only, no cell added, removed, moved or resized, no diode | 17 spares, 0 cells added, removed, moved or resized, 56 nets rerouted (estimate 140), 0 antenna violations |
| Hold on the changed block | at least +0.020 ns in every mode and corner | +0.039 ns (own check of the targets) |

## Releases

| Release | Commit | Content | Status |
|---|---|---|---|
| 1.0 | 7f4f413 | First signed release, 51,661 placed cells | Signed off (clean-7) |
| 1.1 | 875c272 | Cells and power recovered: 45,110 placed cells, 70.2 mW | Signed off (clean-8) |
| 1.2 | 4eddbc8 | 70 spare groups for metal-only changes, hold margin restored | Signed off (clean-9) |
| 1.3 | 5ecc629 | `ACC_SAT` in `STATUS` bit 2 and revision 2 in `ID`, by metal on 17 spares of release 1.2 | Not signed off (clean-10, `rtl` open), superseded by 1.3.1 on the same layout |
| 1.3.1 | 086d534 | Release 1.3's layout, with the change's RTL rewritten so that `rtl` can pair every register, and the patched testbench completed | Signed off (clean-11) |
| 1.4 | 3940432 | Release 1.3.1's RTL and change on a base block rebuilt with an antenna diode at every SRAM input and every gate that an SRAM output drives, and the GDS antenna check | Signed off (rec15, clean-13), with the project's cell-count target missed |

To rebuild a release, check its commit out and run `make signoff
NUM_CORES=8` with the locked files of its time beside the checkout, as
`shared/lock` in the folder above it. Each release commit holds equal copies
of the files that were locked then (`tb/alc_tb.sv`, `tests/cases/*.hex` and
`signoff/alc.limits.toml`), so the lock folder is made from the release's
own copies at the same paths, with a `tb/pending` of the one row
`* any item may be listed while the testbench and its cases are held`. The
locked files can change in a later release, so a later lock need not fit an
earlier release. Releases 1.3 and 1.3.1 build release 1.2's block and
release 1.4 its own base block, and each then makes the change (`make
eco1`). The document Release
notes (`doc/release_notes.rst`) gives each release's tables, history and
known weaknesses.

## Tests

The test command, which CI runs, is

    make test

It runs the model's tests, the tests of the project's own checks, and
sign-off of the sources (`signoff run signoff/alc.toml --only
lock,design,bench,coverage,mutants`). It then applies the patches of
release 1.3 to a copy of the sources (`make eco1-sources`), runs the patched
model's tests, the proof of the sequencer's rewrite
(`signoff/checks/merged_registers.ys`) and `signoff run
signoff/alc_eco1.toml --only lock,design,bench`, and last runs the flow
through placement with the early sign-off of the placed design. `.ci/run`
on a clean clone took 16 minutes for commit 9795810.

`make signoff` rebuilds the base block from an empty flow folder through
GDS and two ECO rounds, makes the change of release 1.3 on it (`make
eco1`), builds both blocks' views, and runs the whole sign-off of both side
by side (`signoff/alc.toml`, `signoff/alc_eco1.toml`) with the project's
own checks, logs in `build/checks/`. Among them the GDS antenna check
(`signoff/checks/antenna_gds.py`) runs the kit's KLayout antenna deck with
the SRAMs' own metal and gates, counting a diffusion only from the layer
that joins it, which `check_antennas` and the deck as shipped do not (14
minutes a block at 4 threads). The target fails if any check fails, and
took 139 minutes at `NUM_CORES=8` in clean-13.
`make signoff-checks` redoes only the stages whose inputs changed, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

Tools that the project needs:

- `signoff`, the sign-off command. Only its SIGNOFF PASS on
  `signoff/alc.toml`, and from release 1.3 on `signoff/alc_eco1.toml`, signs
  the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP SG13G2 PDK (`$PDK_ROOT`).
- KLayout with its Python module (`$PYTHON_EXE`), ngspice, Verilator, Icarus
  Verilog, `patch`, and Python 3.11 with pytest and NumPy.

## Open items

- Release 1.4 misses the project's target of at most 46,500 placed cells
  besides the spares, with 47,576 in rec15, since the SRAM diodes add 2,274
  cells. `flow/check_targets.py` fails on it, so `make signoff` exits with
  a failure although sign-off passes.
- The GDS antenna check leaves 18 markers standing at ratios from 200 to
  220, above the LEF's limit of 200: a gate pair inside `u_ref_bank1` at
  216.0 from Metal2 on, whose net reaches a diffusion only from Metal3 on,
  and the input of the port buffer `input6477` on `obs_data[82]` at 200.7
  from Metal5 on, whose driver lies outside the block (Project checks,
  section Antenna check of the GDS).
- The patched bench's 12 runs took 37.7 s together in clean-11 and 42 s in
  rec14, against the 40 s that the sign-off command advises (Release 1.3.1
  runs).
- `rst_dsp_n` meets a clamped sum at one timed point of the bench only, and
  the seven surviving mutants of release 1.2 still survive (Verification,
  section Release 1.3).
- From release 1.2: hold +0.039 ns in rec15 against the ECO's margin of 0.04 ns,
  SRAM clock roots unrepeatered, ties above their bound, decap not sized
  from a dynamic analysis, no corner scaling in OpenRCX, and views not yet
  used in a chip flow. The chip's test patterns must be regenerated for the
  changed logic.
- The band-edge figures of the integration notes (section Stream sources)
  and of the plan (section Loop gain) come from the reference model in
  closed loop (`make loop-figures`, run loop-1, and `make loop-sweep`, runs
  loop-2 and loop-3), at sampled delays, gains and signs. No closed loop has been run
  on the RTL.

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model and case generator of release 1.2, the testbench and cases held in the lock, and the model's closed-loop driver for the loop figures (`make loop-figures`, `make loop-sweep`) |
| `eco/` | patches of release 1.3 to RTL, model, cases, testbench and interface, applied by `make eco1-sources` under `build/eco1/src` |
| `constraints/`, `flow/` | SDC for `func` and `shift`, flow settings, hooks and the change (`flow/eco1.tcl`) |
| `handoff/`, `handoff/eco1/` | LEF and Liberty views of release 1.4, the base block and the changed block |
| `signoff/` | sign-off configurations, locked limits and own checks |
| `doc/`, `runs/` | plan, interface, integration, design review, verification, release notes, run records |
