Release 1.4
===========

Release 1.4 is commit 15d3de7; its flow is that of commit e6aace0, and the
commits after it change documents, the pending list and the sign-off
record. It changes the clock tree, adds a clock trim before the first two
ECO rounds, whose nets those rounds make again in their own session so
that their router takes them up, and adds a stage after the ECO for the
load limits after the diode round. Its release build (build F) ends in
``SIGNOFF PASS mme: 29 passed``, and ``make check-clock`` reads a worst
pair of 0.558 ns at the slow corner, where release 1.3 read 0.758 ns
against the 0.6 ns limit. The skew limit with OCV is met at every corner.

Build C, the first build of this flow at commit 3565af3, had the same
tree and trim but left three output nets of trim cells without wires, and
its sign-off failed routing, LVS and parasitics on them (below). The
second tree built for OCV is this one; the first (commit 7cc0188,
``runs/release-1.3.rst``) read 0.659 ns and broke sign-off's clock slew
limit at three spare flops.

What changed
------------

* Each SRAM tap drives its run to the channel through a ``sg13g2_buf_8``
  of its own, and unit clock gates whose earliest pin lies below the floor
  get ``sg13g2_buf_2`` cells before their clock input, as in commit
  7cc0188.
* The spare flops are taken off before the tree is built and each joins
  the nearest register leaf with room under the fanout limit, gated
  leaves included (``doc/floorplan.rst``, Spare clock). In a first run
  only the root gate's leaves took them: four landed on one leaf
  1,396 um away, the latest register estimate rose to 2.943 ns, and the
  run was stopped after the tree stage. With every leaf open to them the
  farthest is 263.2 um from its leaf driver.
* ``flow/clock_trim.tcl`` trims the tree again before ECO rounds 1 and 2,
  on the extracted wires of the round's input, at the slow corner alone
  (``doc/implementation.rst``, Skew with OCV). ECO rounds 1 and 2 make
  every net on the trim's list of changes again in their own session,
  with the same name, type and pins (commit e6aace0).
* Each ECO round and the load stage end with the list of nets that have
  two or more pins and no wire (``flow/wires.tcl``) and stop the flow if
  it is not empty.
* ``flow/eco_load.tcl`` sizes up drivers that the diode round puts over a
  load limit and repairs antennas after routing them
  (``doc/implementation.rst``, ECO on the routed block). Its version of
  commit 3565af3 also moved the driver of every net without wire by a
  site and back; that block did not route build C's three nets, the new
  layout does not need it, and it is kept outside the build as
  ``flow/retired/eco_load_unrouted.tcl``.

The tree stage (estimated wires), equal on builds C, F and G::

    registers: median 2.275 ns, latest 2.477 ns, SRAM target 2.077 ns, slow corner, derated
    spare flops: 43, farthest 263.2 um from its leaf driver
    gates delayed: 4 of 98, 4 cells

Release run (build F)
---------------------

Build F is a copy of build C's build folder (a clean clone in an empty
folder, started with ``env -i``, the kit and flow paths and an empty home,
at 8 threads; below) in a clean clone of commit e6aace0, started in the
same way. Every stage up to routing had the same inputs as in build C, by
the content stamps, and was not run again; the clock trims, the five ECO
rounds, the load stage, the finish and ``make signoff
SIGNOFF_ARGS=--record`` ran. While the trim before round 1 ran, the clone
was brought forward to commit 3d8924b, which changes only the pending
list, so its sign-off read 3d8924b's list.
During its project checks the clone was brought forward to commit
15d3de7, which adds the sign-off record and empties the pending list and
changes no stage's inputs, for the release run below.

The trim before round 1 is build C's, on the same routed database::

    6_route, slow corner, extracted wires, derated: earliest 1.790 ns early, latest 2.487 ns late
    latest untrimmed 2.487 ns, root gate pessimism 0.071 ns, floor 1.866 ns below the root gate, 1.937 ns elsewhere (target 0.55 ns)
    sram_clock_tap_0/A                        1 added, earliest 1.790 early, latest 2.043 late
    clkbuf_leaf_5_broadcast.clock/A           1 added, earliest 1.842 early, latest 2.249 late
    clkbuf_leaf_19_broadcast.clock/A          1 added, earliest 1.858 early, latest 2.227 late
    clkbuf_leaf_21_broadcast.clock/A          1 added, earliest 1.863 early, latest 2.264 late
    clkbuf_4_5__f_broadcast.clock_regs/A      1 added, earliest 1.863 early, latest 2.274 late
    trim cells: 5 added, 0 removed

The ECO rounds' logs::

    ECO: 49 new or resized cells, 136 nets touched, 113 wires removed
    ECO: 10 nets of the clock trim made again for the router
    ECO round 1: 0 nets with pins and no wire
    ECO: 5 new or resized cells, 23 nets touched, 19 wires removed
    ECO: 3 nets of the clock trim made again for the router
    ECO round 2: 0 nets with pins and no wire
    ECO round 3: 0 nets with pins and no wire
    ECO: nothing changed, routing kept
    ECO round 4: 0 nets with pins and no wire
    ECO antenna: 2 cells listed, 6 diodes added
    ECO round 5: 0 nets with pins and no wire
    Load limits: 0 pins over a limit, 0 drivers sized up, 0 pins over a limit after
    ECO load stage: 0 nets with pins and no wire

With its five nets routed, the trim cell in front of
``clkbuf_4_5__f_broadcast.clock_regs`` put that branch's latest pin at
2.494 ns, after the latest untrimmed pin, so the trim before round 2 took
it off and trimmed one level up::

    6_eco1, slow corner, extracted wires, derated: earliest 1.872 ns early, latest 2.494 ns late
    latest untrimmed 2.491 ns, root gate pessimism 0.071 ns, floor 1.870 ns below the root gate, 1.944 ns elsewhere (target 0.55 ns)
    clkbuf_4_5__f_broadcast.clock_regs/A      1 removed, latest 2.494 late
    clkbuf_3_2_0_broadcast.clock_regs/A       1 added, earliest 1.850 early, latest 2.269 late
    trim cells: 1 added, 1 removed

The flow's own report with the kit's Liberty read, after each round (slow
setup, fast hold, ns): round 1 -0.036 / +0.028, round 2 -0.067 / +0.014,
rounds 3 and 4 +0.014 / +0.032.

Its sign-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In sign-off's view the slow corner's setup slack is +0.149 ns, the fast
corner's hold +0.059 ns and the slow corner's hold +0.226 ns; the
workload's power is 39.56 mW (clock 14.54, sequential 13.32, combinational
9.76, SRAMs 1.94; release 1.3: 40.38 mW); 48,423 placed cells, a cell area
of 840,183 um2, 58.9% utilization, static IR drop 0.25%, no DRC or router
violation. The record that it wrote is ``runs/signoff.csv`` (commit
f87b92e).

Clock insertion and skew with OCV
---------------------------------

``make check-clock`` on build F's final layout, extracted wires, derates of
the constraints, slow corner::

    all         5464      1.872      2.513  egress.gen_machine[0].count_q[2]_reg/CLK
    worst pair: 2.513 - 1.884 - 0.071 common path pessimism = 0.558 ns
      late egress.gen_machine[0].count_q[2]_reg/CLK
      early gen_lane[3].lane_unit.start_local_0_reg/CLK
      paths part after root_gate.gate_cell/GCLK
    PASS slow: insertion 2.513 ns within 2.7 ns, skew 0.558 ns within 0.6 ns
    PASS typical: insertion 1.617 ns within 2.7 ns, skew 0.368 ns within 0.6 ns
    PASS fast: insertion 1.112 ns within 2.7 ns, skew 0.265 ns within 0.6 ns

=================== ========= ========== ========= ========== ========= ==========
layout              insertion worst pair insertion worst pair insertion worst pair
                    slow (ns) slow (ns)  typ. (ns) typ. (ns)  fast (ns) fast (ns)
=================== ========= ========== ========= ========== ========= ==========
release 1.3         2.698     0.758      1.746     0.507      1.214     0.380
build C, e05ee97    2.490     0.547      1.614     0.366      1.110     0.251
build C, 3565af3    2.489     0.546      1.614     0.366      1.110     0.251
release 1.4 (F)     2.513     0.558      1.617     0.368      1.112     0.265
=================== ========= ========== ========= ========== ========= ==========

The latest pin moved from 2.489 to 2.513 ns against build C, where three
trim nets had no wire and so no delay, and the earliest pin is now a lane
register (1.884 ns) rather than SRAM 1 (1.872 ns early, with 0.206 ns of
shared path to the latest pin). The six SRAM pins read 2.131 to 2.261 ns
late.

Project checks
--------------

The project checks that ``make signoff`` runs after sign-off, on build F's
final layout; ``make signoff`` exited 0::

    PASS check-floorplan, check-floorplan-bad
    PASS check-floorplan-final (39 passed), check-floorplan-final-bad
    PASS check-scan, check-scan-bad, check-scan-enable-bad, check-scan-toggle-bad
    PASS check-clock, check-clock-bad
    PASS check-gds, check-gds-bad
    PASS check-reset-x, check-reset-x-bad, check-reset (12 passed), check-reset-bad
    PASS check-views, check-views-bad, check-view-pins (24 passed), check-view-pins-bad
    PASS compare-builds-bad
    PASS report-spares, report-spares-bad
    PASS probe-antenna (the kit's antenna deck without its diode credit: 0 gates over the limit)

Each negative run failed on its altered input as it must, for example::

    check-floorplan-final-bad: FAIL  eight scan chains stitched from scan_in to scan_out: 7 stitched, chain 3 not
    check-clock-bad:           FAIL slow: skew 0.988 ns from gen_lane[3].lane_unit.start_local_0_reg/CLK
                               to table_memory.gen_memory[0].sram.memory/A_CLK exceeds 0.6 ns
    check-views-bad:           FAIL hold  output  0.3830  0.4809  +0.0979  (the late model read as the early one)

``make report-spares``: 430 spares, every register within 209.4 um of a
spare of each kind. The flow's own final report with the kit's Liberty
(``make report-final``): slow setup +0.014 ns, fast hold +0.032 ns, slow
hold +0.191 ns; the shift mode's worst hold is the same path at +0.191 ns.
``make check-views``: the models within 22.4 ps of the netlist at every
corner with the hand-off SDC, and the reset release at the slow corner
4.608 ns in the netlist and 4.607 ns in the model
(``doc/integration.rst``).

Release bars
------------

``signoff run signoff/mme.toml --release -j 8`` on build F's layout, in
the clone at commit 15d3de7, with its own output folder::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``make signoff`` run above ran the kit's DRC with its extra rules
(3,294 s) and passed.

Second clean build (build G)
----------------------------

Build G is a clean clone of commit 3d8924b in an empty build folder,
started with ``env -i``, the kit and flow paths and an empty home, at 8
threads, beside build F. ``make finish`` ran every stage from synthesis to
the final layout. Its fingerprints equal build F's at all 18 stages
(``python3 flow/fingerprint.py compare``, as ``make compare-builds`` does)::

    EQUAL 1_synth: TEXT 235144
    EQUAL 5_cts: COMPONENTS 48111, ... NETS 47823, NONDEFAULTRULES 100, ...
    EQUAL 6_2_route_slow_spef: TEXT 1974062
    EQUAL 6_3_eco1: COMPONENTS 48413, ... NETS 47855, ...
    EQUAL 6_7_eco_load: COMPONENTS 48429, ... NETS 47865, ...
    EQUAL 6_8_final: COMPONENTS 141355, ... NETS 47865, ...

``make signoff`` on build G at commit 3d8924b gave every figure equal to
build F's sign-off (all 85, ``python3 flow/fingerprint.py figures``) and
ended::

    FAIL  record       17 of 18 items passed
            fail power_mw: 39.564, recorded as 40.38 (within 0.808)
    SIGNOFF FAIL mme (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

because at that commit ``runs/signoff.csv`` still held release 1.3's
record; build F's record was committed after it (f87b92e). Its project
checks were stopped after ``check-floorplan`` (passed), since build F had
run them all on the same layout. ``signoff run signoff/mme.toml -j 8`` on
build G in its clone brought forward to commit 87506f4, which holds build
F's record and the empty pending list, ended::

    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Build C: the first build of the flow
------------------------------------

Build C is a clean clone of commit 651234c with an empty build folder,
started with ``env -i`` and the kit and flow paths and an empty home, at 8
threads. Its first tree, with the spares on the root gate's leaves only,
was stopped in routing; the clone was brought forward to 84c7e79 for the
tree stage again, to 30828a2, 9b6403f and e05ee97 for the ECO, and its
folder was then copied for each version of the load stage, so that every
stage ran on the inputs that commit 3565af3 gives it: synthesis to scan at
651234c, tree and routing at 84c7e79, the ECO at e05ee97 and the load
stage and finish at 3565af3, none of which changes an earlier stage's
inputs. Build F starts from this folder.

The trim's development
~~~~~~~~~~~~~~~~~~~~~~

The trim was first written into the ECO session, which also holds the
fast corner, so it took the slow early arrival as the late one times
0.95 / 1.05. On build C's routed database that gave SRAM 0 1.849 ns early,
where ``make check-clock`` reads 1.790 ns, because OpenSTA derates the
slews as well. That ECO run was stopped in round 1, and the trim now runs
in a session of its own at the slow corner. Its second run counted room
at 0.16 ns a cell; in round 2 a cell one level up moved its branch's
latest pin by 0.19 ns and was taken off in both passes, leaving the
earliest pin at 1.831 ns, and that run was stopped too. Room is now
counted at 0.20 ns a cell.

Before round 1 build C's trim added the five cells that build F's did;
before round 2, on round 1's routed wires, nothing was below the floor::

    6_eco1, slow corner, extracted wires, derated: earliest 1.872 ns early, latest 2.491 ns late
    after: earliest 1.872 ns early, latest 2.491 ns late, skew at the root gate 0.548 ns (trim nets unextracted)

The three trim nets of clkbuf_leaf_19, clkbuf_leaf_21 and clkbuf_4_5__f
had no wire, so the trim read them without delay.

First sign-off of build C
~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off, on the layout of commit e05ee97, was stopped after 21
checks, two of which failed::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 3 of 47815 loaded nets have no or partial parasitics (unrouted or open?):
                 clock_trim_1_net17420, clock_trim_1_net17419, clock_trim_1_net17418
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst broadcast.operand[8]_reg/Q 300.5 fF (at most 300)

The three nets are the outputs of trim cells that legalization in ECO
round 1 left in place, which that round's incremental router never took
up. The load came from the diode that round 5 put on the broadcast net of
operand bit 8 for a gate that the antenna probe listed. The new load stage
(commit 9a8460e and the three after it) fixes the load. Its first two
versions sized the register and reconnected the unrouted nets' drivers;
the nets stayed unrouted, and the register's rerouted scan input broke
the antenna rule at 281.7, and that sign-off was stopped after those
checks. The version of commit 3565af3 repairs antennas after its route
and moves the unrouted nets' drivers by a site and back, which did not
route them either.


Sign-off of build C
~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on the copy at 3565af3::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  parasitics   0 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    FAIL  routing      5 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  lvs          9 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mme (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: frozen, rebuilt, levels, faults, record

In sign-off's view the slow corner's setup slack is +0.149 ns and the fast
corner's hold +0.059 ns; the workload's power is 39.56 mW (release 1.3:
40.38 mW), the cell area 840,030 um2. The record that ``--record`` wrote
is not committed, because the layout is not signed off.

The three failing checks name the same three nets::

    FAIL  routing      5 of 6 items passed
            fail opens: 3 of 47855 signal nets open: clock_trim_1_net17418 (clkbuf_leaf_19_broadcast.clock/A
                 on Metal1 at 1165.520 164.222 um does not reach clock_trim_1_217419/X), ...
    FAIL  lvs          9 of 10 items passed
            fail opens: 3 opens: clock_trim_1_net17418 is in 2 pieces, ...

Each is a trim cell's output to the one buffer that it drives, 2 to 4 um
long. They were listed in ``signoff/pending`` until commit 3d8924b.

The cause was probed on build C's input of round 1 (``6_route_trim.odb``),
with ``global_route -start_incremental`` and ``-end_incremental`` alone
and the five trim output nets' guides counted after it: with nothing
done, with each load pin disconnected and connected again, and with each
driver moved by a site and back, all five had no guide; with each driver
moved by a site and left there, one of the five got guides; with each net
destroyed and made again with the same name, type and pins, all five got
guides. The incremental router takes up a net made in its session, or one
whose pins move to another GCell, and the trim had made these nets in a
session of its own. Round 1 had routed the two whose cells legalization
moved. Commit e6aace0 makes every net on the trim's list again in rounds
1 and 2.

``make check-clock`` on this layout is in the table above. The load
stage's log::

    Load limits: broadcast.operand\[8\]_reg sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    Load limits: 1 pins over a limit, 1 drivers sized up, 0 pins over a limit after
    Unrouted nets: 3 clock_trim_1_net17420, clock_trim_1_net17419, clock_trim_1_net17418
    Antennas: 0 nets over the limit
    Unrouted nets: 3 of 3 still without wire

The flow's own final report (kit's Liberty) after the ECO reads slow setup
+0.015 ns and fast hold +0.032 ns (``6_eco4``).

Not run or not met
------------------

* ``make check-mutants`` ran once in this release's work, on the RTL of
  commit ee792ac, which this release does not change: ``older_reset`` and
  ``slot_machine_reset`` proved, the negative run ``older_stuck`` failed
  as it must, and ``predictor_finish``'s lemma was undecided after
  1,200 s (frame 39), so the target failed, as listed since release 1.0.
* The trim nets' guard (``flow/wires.tcl``) was seen to fail by hand on
  build C's ``6_eco1.odb``, ``6_eco_load.odb`` and ``6_final.odb`` (three
  nets each) and to pass on its ``6_route.odb``; it has no make target of
  its own.
* The slow corner's worst pair, 0.558 ns, leaves 42 ps to the limit; the
  ECO rounds after round 2 do not trim.
