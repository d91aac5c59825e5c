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

The picture (`make picture-final`) shows the routed block of the second
pass after its ECO (commit d2fd97e), with the units in separate colours and
the fill in grey: the SRAM stack in three facing pairs on the east side, the
lanes, solver and mechanics west of it, and the stream pins on the west
edge.

## Status

The block is **not signed off**. The RTL is frozen at commit f9e2d17, and
the flow runs from it to a routed GDS and the hand-off views. The whole
`signoff run` on that GDS ends in SIGNOFF OPEN (27 checks pass): every check that fails is
listed in `signoff/pending`. The figures below are from the second pass
(`runs/signoff.rst`): the flow of commit 35c1aa3 to routing, then the ECO
of commit d2fd97e.

Closed:

* bit-exact RTL against the Tcl model on all twelve bench runs, on the RTL
  and on the synthesized and final netlists (gatesim);
* throughput and latency targets, measured by the bench;
* coverage (100% of lines and branches) and mutants (28 of 30 and 19 of
  20), both in CI;
* equivalence of the final netlist with the synthesized one and with the
  RTL, structure, crossings;
* placement, macros, power grid, routing (no open, short or rule
  violation), LVS and DRC with the kit's decks, power (48.6 mW) and static
  IR drop (0.18%);
* hold at every corner in both modes, and antennas;
* clocks, constraints and exceptions in both modes; clock insertion
  (2.571 ns at the slow corner) and skew (0.452 ns) by `make check-clock`;
* the scan flush through all eight chains, the four-state reset run, and
  nothing on TopMetal2, each with its check seen to fail on a bad input.

Open (each a row in `signoff/pending`):

* setup at the slow corner: -0.035 ns on 5 endpoints (TNS -0.11 ns), from
  the broadcast select registers into the operand register;
* slew on 16 pins (nets with antenna diodes, up to 2.956 ns against
  2.507 ns) and load on one pin (330 fF against 300 fF) at the slow corner;
* `make signoff` and `make views` have not run end to end in one build
  folder: the ECO of commit d2fd97e ran on the routed database of the
  flow of commit 35c1aa3 in a scratch folder, and sign-off, the project's
  checks and the view scripts were run on its result one by one;
* the locked planned size of 62,000 cells is twice the 31,000 cells of the
  requirements (row `size_lock`).

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock period, slow corner | 7.30 ns, WNS >= 0 at sign-off | setup -0.035 ns (5 endpoints, TNS -0.11 ns) | `runs/signoff.rst` |
| hold, fast and slow corners | >= 0 with 50 ps uncertainty | fast +0.060 ns, slow +0.229 ns | `runs/signoff.rst` |
| nine-phase step, both machines | <= 48 cycles | 45.0 | bench `workload` |
| six-phase step, both machines | <= 24 cycles | 19.5 | bench `workload` |
| voltage-in to current-out latency | <= 58 cycles | 57 (worst step) | every bench run without gaps |
| both nine-phase results inside one step | < 137 cycles after the strobe | 101 | bench `paced_pair` |
| held run against unheld run | equal word for word | equal, also in cycle timing | bench `workload` with hold |
| standard cells | about 31,000 planned | 35,614 synthesized (34,168 logic), planned size now 38,000; 48,478 placed with scan, tree and repair | `doc/spec.rst`, Size |
| utilization at the start | 53% | 53.0% at the floorplan, 58.9% routed | `doc/floorplan.rst` |
| core and die | about 1.5:1 | core 1886.88 x 1258.74 um, die 1907.04 x 1281.42 um | `doc/floorplan.rst` |
| clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 2.571 ns, 0.452 ns (slow corner) | `make check-clock` |
| static IR drop | <= 3% per rail | 0.18% | `runs/signoff.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, slack and electrical open | `runs/signoff.rst` |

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
| `make synth floorplan place scan cts route eco finish` | the flow stage by stage to `build/mme/6_final.gds`; each stage saves its database in `build/mme/` |
| `make signoff` | the flow to GDS, the whole `signoff run signoff/mme.toml`, then the project's checks: floorplan, scan flush, clock insertion and skew, TopMetal2, four-state reset, each with its negative run |
| `make views` | the hand-off views in `build/mme/views/`: GDS, LEF, netlists, SDC of both modes, pin order, and the SPEF and Liberty of each corner |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `.ci/run` | what CI runs: `make test`, the flow through placement, `signoff run --early` on the placed database and the floorplan checks |

`build/` is a working folder. A stage reruns when the content of its inputs
changes.
