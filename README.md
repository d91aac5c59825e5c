# mme: machine-model engine

`mme` is the machine-model engine of a real-time drive-simulator chip. It
solves the electrical and mechanical equations of two six- or nine-phase
machines once per 1 us simulation step: the network solver beside it sends
the phase voltages of a machine over a 64-bit AXI4-Stream, and the engine
returns the phase currents within the same step. Inside, a fixed
power-invariant vector-space decomposition, a subspace solver with
angle-dependent inverse inductances from six 256x64 SRAMs, and a mechanical
integrator run on an array of six 18x18 multiply-accumulate lanes fed by
operand broadcast. A global hold from the time base freezes every register.
The block is flat, on IHP SG13G2, at 137 MHz (7.30 ns).

![Placed block](runs/place.png)

The picture (`make picture`) shows the placed block of commit f9e2d17, with
the units in separate colours: the SRAM stack in three facing pairs on the
east side, the lanes, solver and mechanics west of it, and the stream pins
on the west edge.

## Status

The block is **not signed off**. The RTL, its reference model and
testbench, both SDCs and the flow through placement are complete at full
size. The clock tree, scan stitching, routing, GDS and the full
`signoff run` are not done yet, so every layout, timing and deck check of
sign-off is still open. The figures below are from commit f9e2d17: the
bench and mutants from `make test`, the placement from
`make synth floorplan place` on a clean checkout.

Closed:

* bit-exact RTL against the Tcl model on all twelve bench runs, including
  the held-run comparison, resets in every beat, malformed packets,
  saturation and several revolutions;
* throughput and latency targets, measured by the bench;
* mutants (28 of 30 and 19 of 20 caught, with the cases of commit 5e022c8);
* the constraints of both modes, held by `signoff run --early` on the placed
  database (lock, sdc, constrained and exceptions pass in both modes);
* the floorplan and placement targets, held by `make check-floorplan`.

Open:

* clock tree, insertion delay and skew, hold (including the SRAM input
  hold), routing, antennas, GDS, DRC, LVS, power and IR drop;
* scan chains (flops are scan flops, the chains are not stitched) and the
  scan flush;
* coverage and gate-level simulation are not in CI yet;
* the locked planned size of 62,000 cells is twice the 31,000 cells of the
  requirements (`signoff/pending`, row `size_lock`);
* placed slack rests on estimated wires and ideal clocks, and swings by up
  to 1.5 ns with small netlist changes (`runs/rtl-timing.rst`).

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock period, slow corner | 7.30 ns, WNS >= 0 at sign-off | placed WNS -0.07 ns, TNS -0.07 ns (estimated wires, ideal clock) | `runs/rtl-timing.rst` |
| nine-phase step, both machines | <= 48 cycles | 45.0 | bench `workload` |
| six-phase step, both machines | <= 24 cycles | 19.5 | bench `workload` |
| voltage-in to current-out latency | <= 58 cycles | 57 (worst step) | every bench run without gaps |
| both nine-phase results inside one step | < 137 cycles after the strobe | 101 | bench `paced_pair` |
| held run against unheld run | equal word for word | equal, also in cycle timing | bench `workload` with hold |
| standard cells | about 31,000 planned | 35,620 (34,168 logic), planned size now 38,000 | `doc/spec.rst`, Size |
| utilization at the start | 53% | core sized for 53%; 54.2% after scan replacement at the floorplan, 56.0% placed | `doc/floorplan.rst` |
| core and die | about 1.5:1 | core 1866.24 x 1243.62 um, die 1886.40 x 1266.30 um | `doc/floorplan.rst` |
| clock insertion, skew | <= 2.7 ns, <= 0.6 ns | not built yet | |
| hold, fast and slow corners | >= 0 with 50 ps uncertainty | not run | |
| static IR drop | <= 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run in full | |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review (reStructuredText) |
| `rtl/` | the Verilog RTL, one module per file |
| `model/` | the bit-exact reference model in Tcl, its case generator and self-checks |
| `tests/cases/` | generated test cases (input and expected egress streams) |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement and the back-end stages |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` from `signoff run signoff/mme.toml` signs
the block off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Tcl 8.6 and GNU make, and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: the model's self-checks, the generated cases against their generator, and `signoff run --only lock,design,bench,mutants` |
| `make synth floorplan place` | the flow through placement; databases in `build/mme/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `.ci/run` | what CI runs: `make test`, the flow through placement, `signoff run --early` on the placed database and the floorplan checks |

`build/` is a working folder. A stage reruns when the content of its inputs
changes.
