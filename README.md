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

The picture (`make picture-final`) shows the final layout of release 1.4
(build F), with the units in separate colours and the fill in grey: the
SRAM stack in three facing pairs on the east side, the lanes, solver and
mechanics west of it, and the stream pins on the west edge.

## Status

Release 1.4, commit 15d3de7 (`runs/release-1.4.rst`), is the signed-off
release, and the figures below are from its release build (build F:
layout and sign-off at commit 3d8924b, release bars at 15d3de7) unless a
row says otherwise. Its flow is that of commit e6aace0; later commits
change only documents, the pending list and the sign-off record. Its
sign-off ended in `SIGNOFF PASS mme: 29 passed` and `signoff run
--release` in `SIGNOFF PASS mme: 30 passed`, and `make check-clock`
reads insertion 2.513 ns and a worst pair of clock pins of 0.558 ns at
the slow corner (typical 1.617 and 0.368 ns, fast 1.112 and 0.265 ns),
against 2.7 and 0.6 ns. `signoff/pending` is empty.

Earlier releases stay buildable from their commits, each by `git checkout`
and `make signoff` in an empty build folder at 8 threads:

* release 1.3, commit 5bf362b (`runs/release-1.3.rst`), whose layout is
  release 1.2's. Its `make check-clock` fails on its skew with OCV,
  0.758 ns against 0.6 ns at the slow corner, a listed miss of that
  release;
* release 1.2, commit 56cd2df;
* release 1.1, commit cbd232a (`runs/release-1.1.rst`). Start make with a
  minimal environment, as `.ci/run` does (for example `env -i PATH="$PATH"
  PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="$PYTHON_EXE"
  HOME=$(mktemp -d) make signoff`): its tree stage mirrors cells in the same
  session, and from an interactive shell it mirrored one cell differently,
  which gave another routing (`doc/implementation.rst`, Repeatable builds).
  Its `make check-views` fails on the models' output hold, a listed miss of
  that release;
* release 1.0, commit d4ca819 (`runs/release-1.0.rst`), in the same way.

`flow/retired/eco_load_unrouted.tcl` is not part of the build or of CI. It
is the part of the load stage that ran at commit 3565af3 (in
`flow/eco_load.tcl`) and tried to route nets without wire by moving their
drivers; the ECO rounds now make the clock trim's nets again in their own
session, and the release layout does not need it.

Closed:

* bit-exact RTL against the Tcl model on all twelve bench runs, on the RTL
  and on the synthesized and final netlists (gatesim), and the reset bench
  of two-cycle resets from random start states, in mid-traffic and at every
  cycle of a step;
* throughput and latency targets, measured by the bench;
* power on the workload 39.56 mW (clock 14.54, sequential 13.32,
  combinational 9.76, SRAMs 1.94) against the goal of 43.2 mW;
* coverage (100% of lines and branches) and mutants (28 of 30 and 19 of
  20); two of the three surviving mutants are proved equivalent at the
  ports (`make check-mutants`);
* equivalence of the final netlist with the synthesized one and with the
  RTL, structure, crossings;
* setup and hold at every corner in both modes, in sign-off's view (slow
  setup +0.149 ns, fast hold +0.059 ns) and in the flow's own report with
  the kit's installed Liberty (slow setup +0.014 ns, fast hold +0.032 ns);
  slew, load and fanout, with no net over the ECO's own 2.0 ns bound;
* placement, macros, power grid, routing (no open, short or rule
  violation; every ECO round and the load stage stop on a net without
  wire), antennas, LVS and DRC with the kit's decks, and static IR drop
  (0.25%);
* clocks, constraints and exceptions in both modes; clock insertion and
  skew with OCV at every corner, by `make check-clock`;
* the floorplan, keep-outs, pin sides, SRAM orientation, routing layers and
  eight scan chains on the placed and on the final layout (`make
  check-floorplan`, `make check-floorplan-final`);
* repeatable layout: a clean build of commit 3d8924b (the release's flow)
  from an empty folder (build G), equal to the release build at all 18
  fingerprinted stages and in all 85 sign-off figures, whose sign-off at
  commit 87506f4 ends in `SIGNOFF PASS mme: 30 passed`, with `make
  compare-builds-bad` seen to reject one moved cell;
* hand-off views: a late and an early timing model per corner with slew
  tables, held to the netlist within 50 ps at every corner and at 0.3 and
  2.5074 ns of input slew, with the `rst_n` release timed as the hand-off
  SDC does; the netlist and SPEF read back against the final report within
  1 ps; the views' pins, supply pins and antenna figures;
* 430 spare cells in 43 groups, every register within 209.4 um of a spare
  of each kind (`make report-spares`);
* the scan flush through all eight chains with every functional input
  toggling, the four-state reset run, nothing on TopMetal2, each project
  check with its negative run; the kit's antenna deck without its diode
  credit lists no gate.

Open and known weaknesses:

* the third surviving mutant (`predictor_finish` machine bit) is
  equivalent only under a timing lemma that PDR left undecided
  (`doc/verification.rst`); `make check-mutants` fails for it alone (on
  the RTL of this release: 1,200 s, frame 39);
* the lane array is not placed in its own region: three region layouts
  lost timing and overflowed global routing (`runs/lane-region.rst`);
* the timing models' clock-to-output arcs are nominal and must be derated
  by the chip, the early model takes its load dependence from the latest
  path, only the worst path of each group is compared by `make
  check-views`, and the chip must time `rst_n` with a max delay that
  ignores clock latency (`doc/integration.rst`); the LEF's antenna figures
  leave out the block's own wire from each pin;
* most spare flops hang on gated leaves, so a fix that uses one of them
  for another unit must move its clock to a leaf of that unit's branch; a
  fix that uses a spare must first clear its dont_touch; the distance rule
  comes from placement estimates on release 1.1's slack
  (`doc/floorplan.rst`);
* the clock trim lifts branches by whole `sg13g2_buf_1` cells, counted at
  0.20 ns late and 0.13 ns early a cell, and reads its own new nets
  without wires; the ECO rounds after round 2 do not trim, and only the
  final `make check-clock` reads their effect. The slow corner's worst
  pair, 0.558 ns, leaves 42 ps to the limit;
* the diode round (ECO round 5) does not check load limits after its
  diodes; the load stage after it does, and routes only what it resizes;
* the flow's scripts were read, not tested, for unordered iteration, and
  the environment was varied only on the tree stage;
* the shift-mode scan port budgets are the project's choice, not the
  requirements'; sign-off's DRC did not check density; the stream and
  select registers on the free branch are not clock-gated.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock period, slow corner | 7.30 ns, WNS >= 0 at sign-off | setup +0.149 ns (sign-off), +0.014 ns (kit's Liberty) | `runs/release-1.4.rst` |
| hold, fast and slow corners | >= 0 with 50 ps uncertainty | fast +0.059 ns, slow +0.226 ns (sign-off); fast +0.032 ns, slow +0.191 ns (kit's Liberty) | `runs/release-1.4.rst` |
| power on the workload, typical corner | <= 43.2 mW (goal) | 39.56 mW (release 1.3: 40.38) | `runs/release-1.4.rst` |
| nine-phase step, the two machines' steps alternating back to back | <= 48 cycles per machine step | 45.0 | bench `workload` |
| six-phase step, the two machines' steps alternating back to back | <= 24 cycles per machine step | 19.5 | bench `workload` |
| voltage-in to current-out latency | <= 58 cycles | 58 (worst step, six- and nine-phase steps mixed; no committed bench case reaches it), 57 on the workload | specification, Acceptance; bench `workload` |
| both nine-phase results inside one step | last result beat < 137 cycles after the edge that samples `tbase_step` high, the first header offered from that edge | 101 | bench `paced_pair` |
| held run against unheld run | equal word for word | equal, also in cycle timing | bench `workload` with hold |
| standard cells | about 31,000 planned | 35,732 synthesized (34,282 logic), 1.15 times the limit's 31,000 against sign-off's bar of 1.5; planned size now 38,000; 48,423 placed with scan, spares, tree and repair | `doc/spec.rst`, Size |
| utilization at the start | 53% | 53.0% at the floorplan, 58.9% routed | `doc/floorplan.rst` |
| core and die | about 1.5:1 | core 1886.88 x 1258.74 um, die 1907.04 x 1281.42 um | `doc/floorplan.rst` |
| clock insertion, skew, with OCV | <= 2.7 ns, <= 0.6 ns at the slow corner | slow 2.513 ns, 0.558 ns; typical 1.617, 0.368; fast 1.112, 0.265 (release 1.3: slow 2.698, 0.758, a miss) | `make check-clock`, `runs/release-1.4.rst` |
| static IR drop | <= 3% per rail | 0.25% | `runs/release-1.4.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `signoff run --release`: SIGNOFF PASS, 30 checks, record 18 of 18 equal; `make signoff` exit 0, every project check and negative run passing | `runs/release-1.4.rst` |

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
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement and the back-end stages; `flow/retired/` holds a script that the flow no longer runs |
| `signoff/` | sign-off configuration, the locked limits, and `pending` for the open items (empty at this release) |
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
| `make synth floorplan place scan cts route eco eco-load finish` | the flow stage by stage to `build/mme/6_final.gds`; each stage saves its database in `build/mme/` (the ECO in four timing rounds, the first two after a clock trim, and a diode round, `6_eco1` to `6_eco4` and `6_eco`; then the load limits after the diodes, `6_eco_load`) |
| `make signoff` | the flow to GDS, the whole `signoff run signoff/mme.toml`, then the project's checks: floorplan on the placed and on the final layout, scan flush with its two negative runs on the scan enable, clock insertion and skew with OCV, TopMetal2, four-state reset, the reset bench, the hand-off views read back and their pins, each with its negative run, the build-comparison negative run, the spare-cell report and its negative run, and the antenna probe; it refuses `--record` and `--release` at another thread count than the pinned 8 |
| `make compare-builds OTHER=DIR` | compares this build with the build in `DIR` stage by stage (sorted DEF sections of every stage's database, the synthesized netlist, the routed SPEF and the antenna list) and by every sign-off figure; `make compare-builds-bad` must see it reject one moved cell |
| `make report-spares` | the spare cells of the final database (or `SPARES_DB`) by kind, with every location and the largest distance from a register to a spare of each kind, in `build/mme/reports/spares.txt`; it fails on a database without spares, and `make report-spares-bad` must see that on the placed database |
| `make probe-antenna` | the kit's antenna deck without its diode credit on the final GDS; it lists gates over the ratio of 200 in `build/mme/probe_antenna/summary.txt` and fails only if it cannot run |
| `make report-final` | the final timing of each mode and corner in `build/mme/reports/final_timing.txt`: WNS, TNS and the worst input, output and internal paths |
| `make views` | the final timing report and the hand-off views in `build/mme/views/`: GDS, LEF, netlists, pin order, the SPEF and the late and early Liberty models of each corner, and the standalone SDC of both modes at each corner |
| `make check-views`, `make check-view-pins` | the views read back in OpenSTA against the final report, and the pins of netlist, LEF, pin order and Liberty against each other, each with its negative run (`-bad`) |
| `make check-floorplan`, `make check-floorplan-final` | hold the placed database and the flow settings to the floorplan and scan targets (utilization, keep-outs, pin sides, SRAM orientation, eight chains in the settings, routing layers), and the final database to the same but utilization, with every cell in the keep-outs, the routed wires and the eight stitched chains; each with its negative run (`-bad`) |
| `make report-srams`, `make report-clock-cells` | the worst SRAM read path and SRAM input setup and hold at the four repair corners, and the cells that drive clock nets, on the final database |
| `make report-power` | the final layout's power by kind, unit and clock gate on the activity and typical SPEF of the last sign-off run, in `build/mme/reports/power/table.txt` |
| `make check-mutants` | the equivalence proofs of the surviving mutants and their negative run, about 30 minutes, not in `make test` |
| `make report-lanes` | wire length of the broadcast, hold, lane result and other lane input nets and the box of every lane, on `LANES_DB` (the placed database unless given), in `build/mme/reports/lanes_*.txt`; `make report-lanes-bad` must see it refuse the unplaced floorplan |
| `.ci/run` | what CI runs: `make test`, the flow through placement, `signoff run --early` on the placed database and the floorplan checks |

`build/` is a working folder. A stage reruns when the content of its inputs
changes. Every stage runs at 8 threads; `THREADS=N` gives another count
for a trial, which reruns every stage, is labelled in its logs and
reports, and is never recorded or released.
