# Craiova-ALC

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator, hardened as one flat block, `alc`, on IHP SG13G2 at
140 MHz. During calibration it captures the observation receiver's output
and the reference signal of a 512-point periodic multitone, transforms both
with two radix-2 butterfly lanes, accumulates the per-bin error against a
tone-power target, aligns the two streams by a cross-correlation peak, and
sends 64 windowed equalizer taps and a gain word to the signal path's
equalizer. The block holds 51,676 placed standard cells (803,159 um2, from
47,497 after synthesis) and eight SRAM macros (clean-3's sign-off run).

![Layout of alc](runs/alc_layout.png)

The picture shows the signed-off layout (run clean-3, after its second ECO
round; metals and supply straps), drawn from its GDS by
`flow/layout_image.py`.

The block is **signed off**: the whole sign-off run of clean-3,
`signoff run signoff/alc.toml` in both modes at every corner on the GDS that
`make signoff` builds, ended in SIGNOFF PASS (runs/signoff_clean3.txt), and
the project's own checks in the same target passed. `signoff/pending` is
empty. What that run did not cover is listed under Status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration | at most 6,500 cycles | 5,568 cycles | testbench workload, `signoff run --only bench` |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles | testbench workload, `signoff run --only bench` |
| Results against the reference model | bit-exact | bit-exact in 10 runs | `signoff run --only bench` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.4% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff run --only mutants` |
| clk_dsp setup | 140 MHz at slow, 1.08 V, 125 C, 5% OCV | +0.0375 ns in `func` at the slow corner, routed and extracted | clean-3 sign-off run, runs/clean_runs.rst |
| Hold | met at every corner | +0.0206 ns worst (fast corner), both modes | clean-3 sign-off run |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, antennas met, sign-off DRC and LVS met | clean-3 |
| Clock | clock slew at most 150 ps at typical | 55.8 ps; clk_dsp latency 2.566 ns, skew 0.468 ns; SRAM clock pins 0.28 to 0.58 ns before their read registers (slow, flow's extraction) | clean-3 sign-off run and clock report |
| IR drop | at most 3% | 0.15% | clean-3 sign-off run |
| Scan and resets | chains shift, no unknown control output after reset | 8 chains (5,236 flops) shift through; four-state check passes on the RTL and the final netlist | own checks in clean-3's `make signoff-checks` |
| Starting utilization | 56% | 56.0% | floorplan run, see runs/ |
| Outline | 1.5:1, taller than wide | 1,229.28 x 1,843.92 um | floorplan run |

Each figure names the run that made it. Figures from placement rest on
placement parasitics and ideal clocks and are not sign-off figures.

## Status

Closed: the specification with its arithmetic, the reference model, the RTL,
the self-checking testbench with the workload figures, coverage and mutants,
the constraints for both modes, the flow through placement on the designed
floorplan with its own checks, the bit-sliced placement and its check, the
eight scan chains (checked by shift simulation on the placed netlist) and the
clock tree.

`make signoff` builds the block from a clean flow folder to GDS, runs the
timing ECO in two rounds on sign-off's own extraction (`flow/eco.tcl`, stages
`eco` and `eco2`), then the whole sign-off run and the project's checks
(runs/clean_runs.rst). Clean-1 (commit ca4ed31) ran it end to end in 93
minutes and left setup, slew, port buffers and slices open; the fixes that
followed (port buffers kept through placement, SRAM clocks early, registers
off long upper clock nets, slice registers locked through antenna repair,
the ECO's estimates for the nets it changes, a second ECO round) closed them.

Clean-3, whose sign-off passed, started from a clean checkout of commit
62cea87; its first ECO round ran from commit 3f52576 and its second round and
sign-off run from commit 8a0ef71, on the same flow folder (the stage stamps
showed the earlier stages' inputs unchanged). `make signoff` in one piece
from a clean checkout of the final commit has not been run. In clean-3's run
the lock check was not applicable (no lock folder beside that checkout); it
passes in the project's own checkout. The record check compares later runs
with runs/signoff.csv, which that run wrote.

Known weaknesses: setup and hold margins are small (+0.0375 and +0.0206 ns);
the SRAM clock edit and the far-sink edit find the tree builder's buffers by
their names (delaybuf_*, clkbuf_*); every register without a reset has a tie
cell of its own; the cell count is above the plan's estimate of 32,000.

RTL freeze: the RTL is frozen at commit 73cf1b5 (the files under `rtl/` and
the list in `design.json`), with a die of 1,229.28 x 1,843.92 um and a core of
1,209.12 x 1,821.96 um from the 56% starting utilization and the 1.5:1
outline (Plan, section RTL freeze). After the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The run records in `runs/` give the diagnosis of each
run and the fix that followed.

## Using the repository

The test command, which CI runs, is

    make test

It runs the model's tests, sign-off of the sources (`signoff run
signoff/alc.toml --only lock,design,bench,coverage,mutants`), the flow
through placement with its own checks, and the early sign-off of the placed
design. `make place` builds synthesis, floorplan and placement alone.

`make signoff` rebuilds the block from an empty flow folder through GDS and
both ECO rounds, runs the whole sign-off (`signoff run signoff/alc.toml` on
the second ECO round's results) and the project's checks, and fails if any
of them fails; at `NUM_CORES=8` clean-1 took 93 minutes with one ECO round,
and clean-3's second round with its sign-off run 34 minutes.
`make signoff-checks` does the same on the flow folder as it stands, redoing
only the stages whose inputs changed. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv.

Tools that the project needs, all installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/alc.toml`. Only its
  SIGNOFF PASS verdict signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, and the IHP
  SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).
- Verilator and Icarus Verilog.
- Python 3.11 with pytest and NumPy for the model's tests.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | the testbench's case generator and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan generator and Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending items and own checks |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
