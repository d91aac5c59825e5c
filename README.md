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

![Routed block](runs/final.png)

The picture (`make picture-final`) shows the signed-off block of commit
1c57c5e, with the units in separate colours and the fill in grey: the SRAM
stack in three facing pairs on the east side, the lanes, solver and
mechanics west of it, and the stream pins on the west edge.

## Status

The block is **signed off**: `make signoff` at commit 1c57c5e, run in one
build folder, ends in `SIGNOFF PASS mme: 29 passed` (`runs/signed-off.rst`),
and `make views` wrote every hand-off view from the same database.
`signoff run --release` on that database also ends in `SIGNOFF PASS`
(30 passed, its figures equal to those recorded in `runs/signoff.csv`),
and so does `make signoff` on a clean clone from an empty build folder,
with every project check and the probe passing.
The RTL is frozen at commit f9e2d17. The figures below are from the
run of `make signoff` at commit 1c57c5e.

Closed:

* bit-exact RTL against the Tcl model on all twelve bench runs, on the RTL
  and on the synthesized and final netlists (gatesim);
* throughput and latency targets, measured by the bench;
* coverage (100% of lines and branches) and mutants (28 of 30 and 19 of
  20), both in CI;
* equivalence of the final netlist with the synthesized one and with the
  RTL, structure, crossings;
* setup and hold at every corner in both modes (slow setup +0.008 ns, fast
  hold +0.020 ns), slew, load and fanout;
* placement, macros, power grid, routing (no open, short or rule
  violation), antennas, LVS and DRC with the kit's decks, power (48.6 mW)
  and static IR drop (0.18%);
* clocks, constraints and exceptions in both modes; clock insertion
  (2.573 ns at the slow corner) and skew (0.455 ns) by `make check-clock`;
* the scan flush through all eight chains, the four-state reset run, and
  nothing on TopMetal2, each with its check seen to fail on a bad input.

Open and known weaknesses:

* the locked planned size of 62,000 cells is twice the 31,000 cells of the
  requirements (row `size_lock` in `signoff/pending`; no check fails on it);
* the timing margins are thin: +0.008 ns on an SRAM read path and
  +0.020 ns on an SRAM data input's hold. The flow reads the kit's Liberty
  files (revision 0.1.4), in which the same layout misses setup by
  0.151 ns and fast hold by 0.013 ns; sign-off reads the flow scripts'
  platform copy (revision 0.1.3) (`doc/implementation.rst`, ECO);
* the kit's antenna deck without its diode credit, which sign-off does not
  run, finds six gates on three nets at ratios of 200.2 to 200.7 against
  200 (`make probe-antenna`, `runs/signed-off.rst`); sign-off's DRC did not
  check density;
* `make signoff` at commit 1c57c5e passed every sign-off and project check
  but ended with an error in the antenna probe, which could not write its
  report; the probe was fixed in commit 2eb6393 and run again on the same
  GDS;
* the free-clock registers are balanced to the gated trees by 61
  `sg13g2_buf_16` delay buffers in series;
* the shift-mode scan port budgets are the project's choice, not the
  requirements';
* the handed-off SDC sources the sign-off tool's `sdc.tcl`
  (`doc/integration.rst`);

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock period, slow corner | 7.30 ns, WNS >= 0 at sign-off | setup +0.008 ns | `runs/signed-off.rst` |
| hold, fast and slow corners | >= 0 with 50 ps uncertainty | fast +0.020 ns, slow +0.230 ns | `runs/signed-off.rst` |
| nine-phase step, both machines | <= 48 cycles | 45.0 | bench `workload` |
| six-phase step, both machines | <= 24 cycles | 19.5 | bench `workload` |
| voltage-in to current-out latency | <= 58 cycles | 57 (worst step) | every bench run without gaps |
| both nine-phase results inside one step | < 137 cycles after the strobe | 101 | bench `paced_pair` |
| held run against unheld run | equal word for word | equal, also in cycle timing | bench `workload` with hold |
| standard cells | about 31,000 planned | 35,614 synthesized (34,168 logic), planned size now 38,000; 48,472 placed with scan, tree and repair | `doc/spec.rst`, Size |
| utilization at the start | 53% | 53.0% at the floorplan, 58.9% routed | `doc/floorplan.rst` |
| core and die | about 1.5:1 | core 1886.88 x 1258.74 um, die 1907.04 x 1281.42 um | `doc/floorplan.rst` |
| clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 2.573 ns, 0.455 ns (slow corner) | `make check-clock` |
| static IR drop | <= 3% per rail | 0.18% | `runs/signed-off.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/signed-off.rst` |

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
| `make test` | the test command: the model's self-checks, the generated cases against their generator, the four-state reset run and its negative run, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place scan cts route eco finish` | the flow stage by stage to `build/mme/6_final.gds`; each stage saves its database in `build/mme/` (the ECO in two rounds, `6_eco1` and `6_eco`) |
| `make signoff` | the flow to GDS, the whole `signoff run signoff/mme.toml`, then the project's checks: floorplan, scan flush, clock insertion and skew, TopMetal2, four-state reset, each with its negative run, and the antenna probe |
| `make probe-antenna` | the kit's antenna deck without its diode credit on the final GDS; it lists gates over the ratio of 200 in `build/mme/probe_antenna/summary.txt` and fails only if it cannot run |
| `make views` | the hand-off views in `build/mme/views/`: GDS, LEF, netlists, SDC of both modes, pin order, and the SPEF and Liberty of each corner |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `.ci/run` | what CI runs: `make test`, the flow through placement, `signoff run --early` on the placed database and the floorplan checks |

`build/` is a working folder. A stage reruns when the content of its inputs
changes.
