# Craiova-ALC

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator, hardened as one flat block, `alc`, on IHP SG13G2 at
140 MHz. During calibration it captures the observation receiver's output
and the reference signal of a 512-point periodic multitone, transforms both
with two radix-2 butterfly lanes, accumulates the per-bin error against a
tone-power target, aligns the two streams by a cross-correlation peak, and
sends 64 windowed equalizer taps and a gain word to the signal path's
equalizer. The block holds about 48,000 placed standard cells (50,500 after the clock tree and repair) and eight SRAM
macros.

![Layout of alc](runs/alc_layout.png)

The picture shows the routed layout after the timing ECO (run eco-3 on
route-3; metals and supply straps), drawn from its GDS by
`flow/layout_image.py`.

The block is **not signed off**. The open items are listed in
`signoff/pending` and under Status below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration | at most 6,500 cycles | 5,568 cycles | testbench workload, `signoff run --only bench` |
| Iteration with taps | at most 9,500 cycles | 5,632 cycles | testbench workload, `signoff run --only bench` |
| Results against the reference model | bit-exact | bit-exact in 10 runs | `signoff run --only bench` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.4% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff run --only mutants` |
| clk_dsp setup | 140 MHz at slow, 1.08 V, 125 C, 5% OCV | routed, sign-off: -0.1002 ns in `func` (1 endpoint) after the ECO; -0.754 ns before it | eco-3 and route-3 sign-off runs, see runs/ |
| Hold | met at every corner | routed, sign-off: met at every corner after the ECO; -0.196 ns before it | eco-3 and route-3 sign-off runs |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, sign-off DRC met (route-3, eco-2, eco-3); antennas met after the ECO (eco-3), 35 nets before it | route-3, eco-2, eco-3 |
| Scan and resets | chains shift, no unknown control output after reset | 8 chains shift through; four-state check passes | own checks on route-3's final netlist |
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

Route-3 reached GDS and a whole sign-off run (runs/route_3.rst): global
routing without overflow, detailed routing with no violation, and lock,
design, bench, coverage, mutants, placement, grid, crossings, parasitics,
equivalence, corners, macros, exceptions, constraints, gate simulation, SDC,
power, routing, IR drop, RTL, LVS and DRC met. The ECO on the routed
block (`flow/eco.tcl`, run eco-3, on sign-off's extraction) brought setup
from -0.754 to -0.1002 ns, met hold at every corner and repaired every
antenna. Open, each a row of `signoff/pending` with its figure: setup on 1
endpoint, slew at 20 SRAM data inputs and 115 unbuffered ports, clock slew
on 2 pins at the typical corner, 23 registers moved out of their slices, and
the run record. Route-3 started from the clock tree of an earlier placement, so
`make signoff` from a clean checkout has not been run end to end.

RTL freeze: the RTL is frozen at commit 73cf1b5 (the files under `rtl/` and
the list in `design.json`), with a die of 1,229.28 x 1,843.92 um and a core of
1,209.12 x 1,821.96 um from the 56% starting utilization and the 1.5:1
outline (Plan, section RTL freeze). After the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The run records in `runs/` give the diagnosis of each
routing attempt and the next step.

## Using the repository

The test command, which CI runs, is

    make test

It runs the model's tests, sign-off of the sources (`signoff run
signoff/alc.toml --only lock,design,bench,coverage,mutants`), the flow
through placement with its own checks, and the early sign-off of the placed
design. `make place` builds synthesis, floorplan and placement alone.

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
