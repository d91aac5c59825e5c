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

The picture (`make picture-final`) shows the release 1.1 layout, with the
units in separate colours and the fill in grey: the SRAM stack in three
facing pairs on the east side, the lanes, solver and mechanics west of it,
and the stream pins on the west edge.

## Status

Commit 48e7826 is the candidate for release 1.2: a layout that rebuilds
exactly from its commit (the tree stage's mirroring now runs in a session
of its own, and every stage is fingerprinted), a late and an early timing
model per corner with slew tables, spare cells for metal-only ECOs, and
slew and load repaired at global route to the ECO's bounds. Its two clean
builds have not finished at this commit, so the figures below are still
release 1.1's.

Release 1.1 is commit cbd232a, whose flow built the layout; later commits
change only documents and run records. It lowers the power on the
workload from 47.99 mW (release 1.0) to 39.08 mW, against a goal of at
most 43.2 mW, at the same clock, outline and function
(`runs/power-baseline.rst`, `runs/release-1.1.rst`). `make signoff
SIGNOFF_ARGS=--record` in a clean clone with an empty build folder ended
in `SIGNOFF PASS mme: 28 passed`, with every project check passing but
`make check-views` (a listed miss below),
`signoff run --release` on the same database in `SIGNOFF PASS mme: 29 passed` (its record of 18 figures equal), and `make views`
wrote every hand-off view. The clone started at commit 95d0030 and was
brought forward to cbd232a after its ECO; make then reran the ECO and the
stages after it, and the earlier stages' inputs are equal in both
commits. `signoff run --only lock` passes against the locked limits and
bench. The figures below are from that run.

Release 1.0 (commit d4ca819, `runs/release-1.0.rst`) stays buildable:
`git checkout d4ca819` and `make signoff` in an empty build folder.

Closed:

* bit-exact RTL against the Tcl model on all twelve bench runs, on the RTL
  and on the synthesized and final netlists (gatesim), and the reset bench
  of two-cycle resets from random start states, in mid-traffic and at every
  cycle of a step;
* throughput and latency targets, measured by the bench;
* power on the workload 39.08 mW (clock 14.17, sequential 13.20,
  combinational 9.76, SRAMs 1.94), 18.6% below release 1.0;
* coverage (100% of lines and branches) and mutants (28 of 30 and 19 of
  20); two of the three surviving mutants are proved equivalent at the
  ports (`make check-mutants`);
* equivalence of the final netlist with the synthesized one and with the
  RTL, structure, crossings;
* setup and hold at every corner in both modes, in sign-off's view (slow
  setup +0.206 ns, fast hold +0.064 ns) and in the flow's own report with
  the kit's installed Liberty (slow setup +0.007 ns, fast hold +0.031 ns); slew, load and fanout;
* placement, macros, power grid, routing (no open, short or rule
  violation), antennas, LVS and DRC with the kit's decks, and static IR
  drop (0.24%);
* clocks, constraints and exceptions in both modes; clock insertion and
  skew at every corner by `make check-clock`;
* the scan flush through all eight chains with every functional input
  toggling, the four-state reset run, nothing on TopMetal2, the hand-off
  netlist and SPEF read back against the final report within 1 ps, the
  views' pins, supply pins and antenna figures, each with its check seen
  to fail on a bad input; the
  kit's antenna deck without its diode credit lists no gate.

Open and known weaknesses:

* `make check-views` fails: the timing models read the output hold of
  `scan_out[3]` 58.5 ps (slow) and 56.4 ps (typical) better than the
  netlist, against 50 ps allowed, because their one clock-to-output arc is
  the latest path; at the fast corner, where hold is timed, the difference
  is 49.8 ps (`doc/integration.rst`); on the release 1.0 database the
  largest difference was 42.1 ps;
* two runs of the same commit on a shared machine routed differently from
  the repair at global route on (`runs/release-1.1.rst`); the first left
  -0.239 ns after its ECO with the earlier ECO script, and only the clean
  clone's run of the final flow was carried to sign-off;
* the port registers arrive up to 0.263 ns from the mean, against sign-off's
  0.3 ns (0.195 ns in release 1.0);
* the third surviving mutant (`predictor_finish` machine bit) is
  equivalent only under a timing lemma that PDR left undecided after 90
  minutes (`doc/verification.rst`);
* the lane array is not placed in its own region: three region layouts
  lost timing and overflowed global routing (`runs/lane-region.rst`);
* the timing models' clock-to-output arcs are nominal and must be derated
  by the chip, and their `rst_n` arc counts the clock insertion that the
  reset's max delay ignores, about 2 ns in the model's favour
  (`doc/integration.rst`); the LEF's antenna figures leave out the block's
  own wire from each pin;
* the shift-mode scan port budgets are the project's choice, not the
  requirements'; sign-off's DRC did not check density;
* two nets keep slews over the ECO's own 2.0 ns bound, whose drivers have
  no larger size (worst 2.144 ns at `place12516/A`, under the kit's limit of
  2.507 ns), and `table_memory.memory_request_q[2]_reg/Q` drives 292 fF of
  its 300 fF limit.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock period, slow corner | 7.30 ns, WNS >= 0 at sign-off | setup +0.206 ns (sign-off), +0.007 ns (kit's Liberty) | `runs/release-1.1.rst` |
| hold, fast and slow corners | >= 0 with 50 ps uncertainty | fast +0.064 ns, slow +0.220 ns (sign-off); fast +0.031 ns, slow +0.174 ns (kit's Liberty) | `runs/release-1.1.rst` |
| power on the workload, typical corner | <= 43.2 mW (release 1.1 goal) | 39.08 mW (release 1.0: 47.99) | `runs/release-1.1.rst` |
| nine-phase step, both machines | <= 48 cycles | 45.0 | bench `workload` |
| six-phase step, both machines | <= 24 cycles | 19.5 | bench `workload` |
| voltage-in to current-out latency | <= 58 cycles | 57 (worst step) | every bench run without gaps |
| both nine-phase results inside one step | < 137 cycles after the strobe | 101 | bench `paced_pair` |
| held run against unheld run | equal word for word | equal, also in cycle timing | bench `workload` with hold |
| standard cells | about 31,000 planned | 35,732 synthesized (34,282 logic), planned size now 38,000; 47,846 placed with scan, tree and repair | `doc/spec.rst`, Size |
| utilization at the start | 53% | 53.0% at the floorplan, 58.7% routed | `doc/floorplan.rst` |
| core and die | about 1.5:1 | core 1886.88 x 1258.74 um, die 1907.04 x 1281.42 um | `doc/floorplan.rst` |
| clock insertion, skew | <= 2.7 ns, <= 0.6 ns | slow 2.429 ns, 0.424 ns; typical 1.574, 0.285; fast 1.100, 0.223 | `make check-clock` |
| static IR drop | <= 3% per rail | 0.24% | `runs/release-1.1.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run 29, record 18 of 18 equal | `runs/release-1.1.rst` |

## Hand-off views

`make views` writes them into `build/mme/views/` from the final database:

| file | content |
| --- | --- |
| `mme.gds` | the final layout |
| `mme.lef` | abstract with pins on their layers and supply pins on TopMetal1 |
| `mme.v`, `mme.pg.v` | final netlist without fill, and with supply pins |
| `mme_pins.txt` | every port with its edge, layer and centre |
| `mme_CORNER.spef` | extracted parasitics, slow, typical and fast |
| `mme_MODE_CORNER.sdc` | standalone constraints of function and shift mode at each corner, port budgets as numbers |
| `mme_CORNER_max.lib`, `mme_CORNER_min.lib` | late and early timing models of the function mode, read as the corner's max and min library |

`doc/integration.rst` gives what the chip team needs to use them.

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
| `signoff/` | sign-off configuration and the locked limits (no open item is listed) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` from `signoff run signoff/mme.toml` signs
the block off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Tcl 8.6, Python 3 and GNU make, the IHP SG13G2 kit
under `$PDK_ROOT`, and OpenROAD-flow-scripts under `$FLOW_HOME`, whose
platform copy of the cell Liberty (the views that sign-off reads) the
repair stages read as two further corners. `make check-mutants` needs SBY
with ABC and Z3.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: the model's self-checks, the generated cases against their generator, the four-state reset run, the reset bench (`make check-reset`), each with its negative run, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place scan cts route eco finish` | the flow stage by stage to `build/mme/6_final.gds`; each stage saves its database in `build/mme/` (the ECO in four timing rounds and a diode round, `6_eco1` to `6_eco4` and `6_eco`) |
| `make signoff` | the flow to GDS, the whole `signoff run signoff/mme.toml`, then the project's checks: floorplan, scan flush with its two negative runs on the scan enable, clock insertion and skew, TopMetal2, four-state reset, the reset bench, the hand-off views read back and their pins, each with its negative run, and the antenna probe |
| `make probe-antenna` | the kit's antenna deck without its diode credit on the final GDS; it lists gates over the ratio of 200 in `build/mme/probe_antenna/summary.txt` and fails only if it cannot run |
| `make report-final` | the final timing of each mode and corner in `build/mme/reports/final_timing.txt`: WNS, TNS and the worst input, output and internal paths |
| `make views` | the final timing report and the hand-off views in `build/mme/views/`: GDS, LEF, netlists, pin order, the SPEF and Liberty of each corner, and the standalone SDC of both modes at each corner |
| `make check-views`, `make check-view-pins` | the views read back in OpenSTA against the final report, and the pins of netlist, LEF, pin order and Liberty against each other, each with its negative run (`-bad`) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make report-srams`, `make report-clock-cells` | the worst SRAM read path and SRAM input setup and hold at the four repair corners, and the cells that drive clock nets, on the final database |
| `make report-power` | the final layout's power by kind, unit and clock gate on the activity and typical SPEF of the last sign-off run, in `build/mme/reports/power/table.txt` |
| `make check-mutants` | the equivalence proofs of the surviving mutants and their negative run, about 30 minutes, not in `make test` |
| `make report-lanes` | wire length of the broadcast, hold, lane result and other lane input nets and the box of every lane, on `LANES_DB` (the placed database unless given), in `build/mme/reports/lanes_*.txt`; `make report-lanes-bad` must see it refuse the unplaced floorplan |
| `.ci/run` | what CI runs: `make test`, the flow through placement, `signoff run --early` on the placed database and the floorplan checks |

`build/` is a working folder. A stage reruns when the content of its inputs
changes.
