# Craiova-ALC

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator, hardened as one flat block, `alc`, on IHP SG13G2 at
140 MHz. During calibration it captures the observation receiver's output
and the reference signal of a 512-point periodic multitone, transforms both
with two radix-2 butterfly lanes, accumulates the per-bin error against a
tone-power target, aligns the two streams by a cross-correlation peak, and
sends 64 windowed equalizer taps and a gain word to the signal path's
equalizer. The block holds 51,661 placed standard cells (803,133 um2) and
eight SRAM macros in a die of 1,229.28 x 1,843.92 um.

<img src="runs/alc_layout.png" alt="Layout of alc" width="420">

The picture is the signed layout of clean-7, drawn from its GDS and DEF by
`make layout-image`: the eight SRAMs, the standard cells coloured by unit, and
the pins outside the die edge.

The block is **signed off**. Run clean-7, `make signoff NUM_CORES=8` from a
clean checkout of commit d3d353f in one piece, gave SIGNOFF PASS with the
lock, goals, record and rebuilt checks applicable, and the project's own
checks passed (runs/clean_runs.rst, section Clean-7).

## Targets and results

Every figure comes from run clean-7, `make signoff NUM_CORES=8` on a clean
checkout of commit d3d353f, unless the row says otherwise. Timing is
sign-off's, on its own extraction of the routed block, with 5% OCV.

| Target | Specification | Measured |
|---|---|---|
| clk_dsp, func, setup | 140 MHz at slow (1.08 V, 125 C), uncertainty 0.2 ns | +0.278 ns |
| clk_dsp, func, hold | met at fast (1.32 V, -40 C), uncertainty 50 ps | +0.031 ns (slow +0.096 ns) |
| clk_cfg, func | 50 MHz, uncertainty 0.6 ns setup, 50 ps hold | setup +5.776 ns (slow), hold +0.094 ns (fast) |
| Scan shift, both clocks | 25 MHz | setup +2.588 ns, recovery +1.029 ns (slow), hold +0.031 ns (fast) |
| Observation stream input | 3.2 ns | setup +2.151 ns, hold +0.044 ns |
| Reference stream input | 2.9 ns | setup +2.315 ns, hold +0.077 ns |
| Tap stream, input and output | 2.8 ns | input +0.742 / +0.193 ns, output +3.131 / +0.146 ns |
| Register port, input and output | 9 ns | input +7.723 / +0.127 ns, output +9.589 / +0.157 ns |
| Outline | rectangle 1.5:1, taller than wide, fixed at RTL freeze | 1,229.28 x 1,843.92 um (1.500) |
| Die area (goal) | at most 2,266,700 um2 | 2,266,694 um2 |
| Starting utilization | 56% | 55.98% (flow/floorplan.py) |
| Pin edges | streams west, taps east, register port and scan north | 516 west, 39 east, 105 north (handoff/alc.lef) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no net above Metal5, no supply above TopMetal1 |
| Static IR drop | 3% per rail | VDD 0.090%, VSS 0.147% at 83.1 mW |
| Iteration | at most 6,500 cycles (two lanes) | 5,568 cycles |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles |
| Results | bit-exact against the reference model | bit-exact in all 10 bench runs (sign-off's bench check) |
| Full scan | every flip-flop on a chain | 5,236 flip-flops in 8 chains, each shifted through (own check) |
| Clock gating | clock gating | 6 clock gates (sg13g2_slgcp_1) of the RTL, on the lanes, the bin update, both capture streams and the tap output |
| Bit-sliced placement | no scripted register outside its slice after detailed placement and after routing | 1,112 of 1,112 inside, both times (own check) |
| DRC and LVS | clean | DRC 0 markers, LVS matched |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed |

Port rows give the worst setup slack at the slow corner and hold slack at the
fast corner of the paths through that interface (`make port-timing`). The
clock tree reaches the clk_dsp registers at 2.518 ns on average at the
slow corner with 0.340 ns of skew, and the clock slew at typical is
53.7 ps against 150 ps.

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

It runs the model's tests, sign-off of the sources (`signoff run
signoff/alc.toml --only lock,design,bench,coverage,mutants`), the flow
through placement with its own checks, and the early sign-off of the placed
design, in about 11 minutes. `make place` builds synthesis, floorplan and
placement alone.

`make signoff` rebuilds the block from an empty flow folder through GDS and
two ECO rounds on sign-off's extraction, builds the hand-off views, runs the
whole sign-off (`signoff run signoff/alc.toml` on the second ECO round) and
the project's checks, and fails if any of them fails. At `NUM_CORES=8` it
took 100 minutes in clean-7. `make signoff-checks` does the same on the
flow folder as it stands, redoing only the stages whose inputs changed.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make handoff` builds the
views alone and `make handoff-commit` copies the LEF and Liberty into
`handoff/`.

Tools that the project needs, all installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/alc.toml`. Only its
  SIGNOFF PASS verdict signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, OpenSTA and Yosys, and
  the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).
- KLayout with its Python module (`$PYTHON_EXE`) for the layout picture.
- Verilator and Icarus Verilog.
- Python 3.11 with pytest and NumPy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | the testbench's case generator and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan generator, Tcl hooks, hand-off scripts |
| `handoff/` | committed LEF and Liberty views of the signed block |
| `signoff/` | sign-off configuration, locked limits, pending items and own checks |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
