Release 1.3
===========

Release 1.3 is commit 5bf362b. Its layout is release 1.2's: no input of a
layout stage changed. It holds the block to three checks that were weaker
than the requirements: the floorplan check on the final layout, the
planned cell count, and the clock insertion and skew with OCV. Insertion
meets its limit with OCV, by 2 ps, and the skew with OCV does not: it is a
listed miss. One clock tree built for OCV is recorded below; it broke
sign-off's clock slew limit and is not released.

What changed
------------

* ``make check-floorplan-final`` holds the final database to the
  floorplan check but utilization: keep-outs against every cell, routed
  signal wires none above Metal5, and eight chains stitched from
  ``scan_in`` to ``scan_out``. ``make check-floorplan`` on the placed
  database (CI) holds the flow setting ``scan_chain_count`` to eight.
  Both have negative runs, and ``make signoff`` runs both.
* ``signoff/mme.limits.toml`` is the specification's limits file with
  ``cells = 31000``. The synthesized 35,732 cells are 1.15 times that.
* ``make check-clock`` keeps the constraints' derates: insertion is the
  late arrival, skew the late arrival of one pin less the early arrival of
  another less their common path's pessimism, as the worst pair over the
  tree (``doc/implementation.rst``, Clock tree).
* The port documents: fourteen statements of the interface, specification
  and integration notes corrected or added.

Negative runs of the new checks, seen on build X's databases::

    check-floorplan-bad:       FAIL  eight scan chains in the flow settings: set to 7
                               (with the upright SRAM and the moved egress pin)
    check-floorplan-final-bad: FAIL  ... keep-out is empty ...: 1 intruders, first wire15928
                               FAIL  no signal pin or wire above Metal5 on 47872 routed nets: 1, first altered_topmetal1
                               FAIL  eight scan chains stitched from scan_in to scan_out: 7 stitched, chain 3 not

On the good final database the final check passes 39 verdicts and reads
47,871 routed signal nets.

Clock insertion and skew with OCV
---------------------------------

``make check-clock`` on the final layout of release 1.2's tree, slow
corner, extracted wires, derates of the constraints::

    all         5464      1.872      2.698  table_memory.memory_request_q[3]_reg/CLK
    worst pair: 2.698 - 1.872 - 0.069 common path pessimism = 0.758 ns
      late table_memory.memory_request_q[3]_reg/CLK
      early broadcast.flux_flat[336]_reg/CLK
      paths part after root_gate.gate_cell/GCLK
    FAIL slow: skew 0.758 ns from broadcast.flux_flat[336]_reg/CLK to table_memory.memory_request_q[3]_reg/CLK exceeds 0.6 ns

The typical corner reads 1.746 and 0.507 ns and the fast corner 1.214 and
0.380 ns, both within the limits.

The latest pins are the leaves below ``clknet_3_7_1_broadcast.clock_regs``.
On build A's tree-stage database, taking the four SRAM taps off that net
moved them from 2.658 to 2.594 ns, and the rest came from a spare flop
that the tree builder had hung 990 um from its branch buffer on the same
branch. The earliest pins are registers below unit clock gates, and the
path that the latest and the earliest share ends at the root gate, whose
pessimism is only 0.07 ns.

A tree built for OCV
~~~~~~~~~~~~~~~~~~~~

Commit 7cc0188 changed the tree stage three ways: each SRAM tap drives its
run through a ``sg13g2_buf_8`` of its own beside the tap's driver; each
spare flop gets a buffer of its own at a tap chosen by arrival near the
median register; and unit clock gates whose earliest pin lies below a
floor (the latest late arrival less the root gate's pessimism less
0.50 ns) get ``sg13g2_buf_2`` cells before their clock input. Trials of
the tree stage on build A's scan database, end of the stage, estimated
wires:

=========================================== ========= ========= ======
trial                                       insertion skew, OCV setup
                                            (ns)      (ns)      (ns)
=========================================== ========= ========= ======
release 1.2 tree (build A)                  2.658     0.713     +0.184
SRAM tap buffers, spare flop buffers beside
their first driver, floor at 0.54 ns        2.616     0.582     +0.222
spare taps chosen by arrival, floor 0.50 ns 2.536     0.551     +0.201
=========================================== ========= ========= ======

A spare flop buffered beside its first driver was itself the latest pin
(0.31 ns in a ``sg13g2_buf_4`` driving 780 um), hence the taps chosen by
arrival. Build Y, a clean build of commit 7cc0188, closed timing in the
ECO (kit's view +0.011 ns setup, +0.031 ns fast hold; sign-off's copy
+0.191 ns and +0.065 ns), and on its final layout ``make check-clock``
read, slow corner::

    all         5464      1.902      2.638  ingress.table_row_q[1]_reg/CLK
    worst pair: 2.634 - 1.902 - 0.074 common path pessimism = 0.659 ns
      late broadcast.inductance_flat[38]_reg/CLK
      early spare_flop_4_3/CLK

Routing moved the skew up by 0.1 ns over the tree stage's estimate, the
margin that the floor keeps, and the spare flops that drive long wires
through their own buffers came out up to 0.23 ns earlier once routed than
the placement estimate on which their taps were chosen. Without the spare
flops the worst pair would still read about 0.607 ns. Sign-off then
failed its clocks check::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 242.28 ps (at most 150), spare_flop_8_0/CLK; 3 of 5458 pins over

So the release keeps release 1.2's tree. A next tree needs the trim to read
routed or fitted clock wires, spare flop buffers sized for the slew at
their wire length, and a larger pessimism credit than the root gate's,
for example by splitting the gated branches lower in the tree.

Release run
-----------

Build X is a clean clone of commit 6e2e4b8 with an empty build folder,
started with ``env -i`` and the kit and flow paths and an empty home, at 8
threads. Its stages equal release 1.2's figures (tree +0.184 ns, detailed
route -0.140 ns, ECO rounds to +0.005 ns in the kit's view),
and its first ``make signoff`` was stopped during sign-off's DRC to give
the machine to build Y. Commit 5bf362b changes no input of a layout stage
against 6e2e4b8. The release run is ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit 5bf362b on build X's folder, started the same
way; no stage ran again.

Its sign-off::

    SIGNOFF PASS mme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote (``runs/signoff.csv``) is equal to release 1.2's to
the last digit, and so are its figures: setup +0.157 ns and fast hold
+0.061 ns at sign-off, 40.38 mW on the workload, IR drop 0.23%, port
register spread 0.136 ns, 48,504 cells placed in 848,408 um2 (59.3%).
Sign-off's own clocks check, which reads skew without derates, gives
0.522 ns.

The project checks::

    PASS check-floorplan, check-floorplan-bad, check-floorplan-final,
         check-floorplan-final-bad, check-scan, check-scan-bad,
         check-scan-enable-bad, check-scan-toggle-bad, check-clock-bad,
         check-gds, check-gds-bad, check-reset-x, check-reset-x-bad,
         check-reset, check-reset-bad, check-views, check-views-bad,
         check-view-pins, check-view-pins-bad, compare-builds-bad,
         report-spares, report-spares-bad, probe-antenna (0 gates)
    FAIL check-clock (slow: skew 0.758 ns, the listed miss)

so ``make signoff`` ended with exit status 2 after 96 minutes
of sign-off and checks. The flow's own final report (kit's Liberty) reads
slow setup +0.0064 ns and fast hold +0.032 ns, as in release 1.2.

Not run or not met
------------------

* The skew with OCV at the slow corner, 0.758 ns against 0.6 ns, a listed
  miss (``signoff/pending``, row ``clock_skew_ocv``); ``make signoff``
  fails for ``check-clock`` alone.
* ``make check-mutants``, ``signoff run --release`` and ``make
  compare-builds`` against release 1.2's builds, whose folders are not on
  this machine; the equality with release 1.2 rests on the stage reports
  and the sign-off figures.
* The 58-cycle latency of the port documents comes from reading the RTL
  and a simulation outside the repository; no bench case reaches it.
