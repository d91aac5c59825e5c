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

The picture shows the placed block of @PICTURE_RUN@: the SRAM stack in three
facing pairs on the east side, the lanes, solver and mechanics west of it,
and the stream pins on the west edge.

## Status

@STATUS@

| target | limit | measured | source |
| --- | --- | --- | --- |
@TABLE@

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
