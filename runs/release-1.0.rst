Release 1.0
===========

Release 1.0 of ``mme`` is the layout built by ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of the repository with an empty
build folder, with eight threads for the flow and eight jobs for sign-off,
followed by ``signoff run signoff/mme.toml --release -j 8`` and ``make
views`` on the same database. The RTL is the frozen one of commit f9e2d17,
and the outline the frozen one (die 1907.04 x 1281.42 um). Timing is in ns.

How the run went
----------------

The clone was made at commit 9c07498 at 05:02 and brought forward three
times, each time after the run had been stopped:

* at routing, twice, when the antenna repair before detailed routing spent
  over 20 minutes removing overflow from the global routes (commit
  3df82e6, which repairs hold at global route without margin, and commit
  aa94935, which leaves the overflow to the detailed router, in
  ``flow/route.tcl`` and ``flow/eco.tcl``);
* after sign-off's parasitics check had failed on three nets of the free
  clock branch whose names were also instance names (commit d4ca819,
  ``flow/finish.tcl`` and the final timing report).

Each time make reran only the stages whose inputs had changed by content,
so synthesis to the clock tree ran once, at 9c07498, on inputs equal to
those of d4ca819, routing and the ECO ran once at aa94935, and the finish,
sign-off, the project checks and the views ran at d4ca819. Every stage of
the result therefore ran on the flow of commit d4ca819, which later commits
leave unchanged. A second clean clone, of commit d4ca819, was started at
07:14 at low priority and ran ``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder at that one commit. Its clock-tree, routed and ECO
timing reports are equal to those of this run, its sign-off ended at 09:08
in the same ``SIGNOFF PASS mme: 28 passed``, and the 16 figures it wrote
are equal to those of ``runs/signoff.csv``. Its project checks and the
probe all passed too (``gates over the limit: 0``), and ``make signoff``
exited with status 0 at 09:35, 141 minutes after the start.

================================ ============ ==========
stage                            start        minutes
================================ ============ ==========
synthesis to scan stitching      05:02        3
clock tree                       05:06        11
routing (last run)               05:58        31
ECO rounds 1 to 3                06:30        22
antenna probe and ECO round 4    06:52        13
finish                           07:13        1
sign-off                         07:14        25
project checks and probe         07:39        32
release run of sign-off          07:39        10
================================ ============ ==========

Verdicts
--------

``make signoff`` exited with status 0 at 08:11, and ``make views`` after it
found every view current. Its sign-off run ended in::

    SIGNOFF PASS mme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, the 16 figures that the ``record`` check
holds later runs to. The ``lock`` check is not applicable in a clone,
which has no locked limits beside it. In the working checkout,
``signoff run signoff/mme.toml --only lock`` passes (2 of 2 items), with
the locked goal on ``die_area_um2`` of at most 2,444,000 um2 against
2,443,719 um2.

``signoff run signoff/mme.toml --release -j 8`` on the same database
ended in::

    SIGNOFF PASS mme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its ``record`` check held all 18 recorded items equal.

Project checks
--------------

Every project check of ``make signoff`` passed:

======================== =====================================================
check                    result
======================== =====================================================
check-floorplan          passed, and ``-bad`` rejected the altered floorplan
check-scan               all eight chains flush with every functional input
                         toggling, on the final database
check-scan-bad           chain 3 fails at position 300
check-scan-enable-bad    the tied scan enable fails at its register
check-scan-toggle-bad    the gated scan enable fails at its register
check-clock              slow 2.463 ns insertion, 0.564 ns skew; typical
                         1.587 and 0.363; fast 1.080 and 0.232
check-clock-bad          the delayed SRAM clock is rejected
check-gds, -bad          nothing on TopMetal2; the added shape is rejected
check-reset-x, -bad      four-state reset passes; the copy without the ready
                         register's reset is rejected
check-reset, -bad        12 reset bench runs pass; 10 negative runs rejected
check-views, -bad        read-back equal to the final report; the scaled
                         net is rejected
check-view-pins, -bad    views agree; the moved pin is rejected
probe-antenna            no gate over the limit (``gates over the limit: 0``)
======================== =====================================================

Figures
-------

Sign-off's figures against the record of the previous sign-off (commit
1c57c5e):

====================== ============ ============
figure                 1c57c5e      release 1.0
====================== ============ ============
setup slack (ns)       +0.008       +0.055
hold slack (ns)        +0.020       +0.061
power (mW)             48.56        47.99
cell area (um2)        840,608      840,760
wire length (um)       3,323,153    3,358,978
synthesized cells      35,614       35,614
timed endpoints        24,133       24,133
exceptions             10           10
====================== ============ ============

The remaining figures of ``runs/signoff.csv`` (period, latency and step
cycles, die and core area, maximum delays, excepted endpoints) are
unchanged. Further figures of the run: 48,500 placed cells, 58.94%
utilization, clock power 18.82 mW (19.42 before), static IR drop 0.25%
(3.02 mV), sign-off's clock skew 0.554 ns and port skew 0.195 ns.

Sign-off and the flow's own final report (``make report-final``, the kit's
installed Liberty, revision 0.1.4) side by side:

=========== ============ ==================== ====================
mode        check        sign-off (0.1.3)     flow, kit (0.1.4)
=========== ============ ==================== ====================
function    slow setup   +0.0548              +0.0024
function    slow hold    +0.1693              +0.1149
function    fast hold    +0.0611              +0.0305
shift       slow setup   +28.3631             +28.2838
shift       slow hold    +0.1693              +0.1149
shift       fast hold    +0.0611              +0.0305
=========== ============ ==================== ====================

The worst setup path in sign-off's view is an SRAM read, SRAM 5
``A_DOUT[58]`` into ``mechanics.shape_flat[122]``, and in the kit's view
the flux select of the broadcast into ``broadcast.operand[2]``.

What was not run
----------------

* ``make check-mutants``, which takes about 30 minutes, ran separately on
  the RTL (``doc/verification.rst``); one of its proofs is undecided.
* Sign-off's DRC did not check density, and the layout has no metal fill.
