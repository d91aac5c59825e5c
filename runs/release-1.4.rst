Release 1.4 candidate
=====================

The release 1.4 candidate is commit 3565af3. It changes the clock tree,
adds a clock trim before the first two ECO rounds, so that the skew holds
with OCV, and adds a stage after the ECO for the load limits after the
diode round. On its clean build (build C) ``make check-clock`` reads a
worst pair of 0.546 ns at the slow corner, where release 1.3 read 0.758 ns
against the 0.6 ns limit. It is the second tree built for OCV; the first
(commit 7cc0188, ``runs/release-1.3.rst``) read 0.659 ns and broke
sign-off's clock slew limit at three spare flops. Sign-off of the
candidate fails on three nets without wires, so it is not released, and
release 1.3 stays the signed-off release.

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
  (``doc/implementation.rst``, Skew with OCV).
* ``flow/eco_load.tcl`` sizes up drivers that the diode round puts over a
  load limit, routes nets left without wires, and repairs antennas
  (``doc/implementation.rst``, ECO on the routed block).

The tree stage on build C (estimated wires)::

    registers: median 2.275 ns, latest 2.477 ns, SRAM target 2.077 ns, slow corner, derated
    spare flops: 43, farthest 263.2 um from its leaf driver
    gates delayed: 4 of 98, 4 cells

The trim
--------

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

Before round 1, on the routed wires of build C::

    6_route, slow corner, extracted wires, derated: earliest 1.790 ns early, latest 2.487 ns late
    latest untrimmed 2.487 ns, root gate pessimism 0.071 ns, floor 1.866 ns below the root gate, 1.937 ns elsewhere (target 0.55 ns)
    sram_clock_tap_0/A                        1 added, earliest 1.790 early, latest 2.043 late
    clkbuf_leaf_5_broadcast.clock/A           1 added, earliest 1.842 early, latest 2.249 late
    clkbuf_leaf_19_broadcast.clock/A          1 added, earliest 1.858 early, latest 2.227 late
    clkbuf_leaf_21_broadcast.clock/A          1 added, earliest 1.863 early, latest 2.264 late
    clkbuf_4_5__f_broadcast.clock_regs/A      1 added, earliest 1.863 early, latest 2.274 late
    trim cells: 5 added, 0 removed

Before round 2, on round 1's routed wires, nothing was below the floor::

    6_eco1, slow corner, extracted wires, derated: earliest 1.872 ns early, latest 2.491 ns late
    after: earliest 1.872 ns early, latest 2.491 ns late, skew at the root gate 0.548 ns (trim nets unextracted)

Clock insertion and skew with OCV
---------------------------------

``make check-clock`` on build C's final layout at commit e05ee97, before
the load stage existed, extracted wires, derates of the constraints::

    all         5464      1.872      2.490  table_memory.data_q[6]_reg/CLK
    worst pair: 2.490 - 1.872 - 0.071 common path pessimism = 0.547 ns
      late table_memory.data_q[6]_reg/CLK
      early table_memory.gen_memory[1].sram.memory/A_CLK
    PASS slow: insertion 2.490 ns within 2.7 ns, skew 0.547 ns within 0.6 ns
    PASS typical: insertion 1.614 ns within 2.7 ns, skew 0.366 ns within 0.6 ns
    PASS fast: insertion 1.110 ns within 2.7 ns, skew 0.251 ns within 0.6 ns

=================== ========= ========== ========= ==========
layout              insertion worst pair insertion worst pair
                    slow (ns) slow (ns)  typ. (ns) typ. (ns)
=================== ========= ========== ========= ==========
release 1.3         2.698     0.758      1.746     0.507
e05ee97             2.490     0.547      1.614     0.366
3565af3             2.489     0.546      1.614     0.366
=================== ========= ========== ========= ==========

The fast corner reads 1.110 ns and 0.251 ns on both candidate layouts.
The layout of commit 3565af3 is the one after the load stage.

At the tree stage, before its SRAM taps and gated branches were set, the
latest register read 2.477 ns on estimated wires, against 2.581 ns for
release 1.3's tree script on the same placement (a run of commit ee792ac
whose tree stage failed after that measurement, because its script file
was replaced while it ran). The SRAMs now give the earliest pins, and the
gated branches are lifted above them.

First sign-off of build C
-------------------------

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

Sign-off of the candidate
-------------------------

Build C is a clean clone of commit 651234c with an empty build folder,
started with ``env -i`` and the kit and flow paths and an empty home, at 8
threads. Its first tree, with the spares on the root gate's leaves only,
was stopped in routing; the clone was brought forward to 84c7e79 for the
tree stage again, to 30828a2, 9b6403f and e05ee97 for the ECO (the first
two ECO runs were stopped, above), and its folder was then copied for
each version of the load stage, so that every stage ran on the inputs that
commit 3565af3 gives it: synthesis to scan at
651234c, tree and routing at 84c7e79, the ECO at e05ee97 and the load
stage and finish at 3565af3, none of which changes an earlier stage's
inputs. ``make signoff SIGNOFF_ARGS=--record`` then ran on the copy at
3565af3. Its sign-off::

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
long. ECO round 1's incremental router routes the nets that change in its
own session and those of cells that move there; these three were made in
the trim's session, and legalization left their cells in place. Neither
reconnecting their drivers nor moving them by a site and back in the load
stage brought them to the router. The nets are listed in
``signoff/pending``; the fix belongs in the hand-over from the trim to
round 1.

``make check-clock`` on this layout is in the table above. The load
stage's log::

    Load limits: broadcast.operand\[8\]_reg sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    Load limits: 1 pins over a limit, 1 drivers sized up, 0 pins over a limit after
    Unrouted nets: 3 clock_trim_1_net17420, clock_trim_1_net17419, clock_trim_1_net17418
    Antennas: 0 nets over the limit
    Unrouted nets: 3 of 3 still without wire

The flow's own final report (kit's Liberty) after the ECO reads slow setup
+0.015 ns and fast hold +0.032 ns (``6_eco4``).

Commit 4deca5c changes the load stage's comments only. The script is an
input of that stage, so a build at the head runs the load stage and the
finish again on build C's ECO database.

Not run or not met
------------------

* Sign-off's parasitics, routing and LVS checks, on the three open trim
  nets (``signoff/pending``); so the candidate is not released.
* Of the project checks that ``make signoff`` runs after sign-off, these
  ran on the candidate's final layout by this record, by hand or in that
  loop (which then went on with the scan flush):
  ``check-clock`` (all three corners pass, above), ``check-floorplan-final``
  (39 passed), ``check-floorplan-final-bad``, and ``report-spares`` (430
  spares, every register within 209.4 um of one of each kind), and in the
  loop ``check-floorplan`` and ``check-floorplan-bad``. The rest of the
  loop (scan flush, reset runs, views, antenna probe and the other
  negative runs) had not finished.
* ``signoff run --release``, a second clean build for ``make
  compare-builds``, and ``make views`` on the candidate.
* ``make check-mutants`` ran once, on the RTL of commit ee792ac, which the
  candidate does not change: ``older_reset`` and ``slot_machine_reset``
  proved, the negative run ``older_stuck`` failed as it must, and
  ``predictor_finish``'s lemma was undecided after 1,200 s (frame 39), so
  the target failed, as listed since release 1.0.
