Back-end bring-up
=================

These runs decided the scan, clock-tree, routing and finish stages. Every
run read one placed database, of the RTL of commit f6ff52b (4,823 flops),
in a scratch build folder with six threads. Timing is the func mode, in ns.
Setup and hold before routing are on placement estimates, at global route
on its parasitics, and after detailed routing on extracted parasitics. Clock figures come from
``flow/check_clock.tcl``, without derates.

Scan stitching
--------------

We stitched the chains with an odb script in ``flow/scan.tcl`` rather than
with ``execute_dft_plan``. Only our own ordering lets us keep the
synchronizer flops off the chain ends, and the chains can start and end at
their own pins on the north edge. The 4,823 flops are split by x into eight
strips of equal count. Each chain runs south through the west half of its
strip and back north through the east half, in bands of four rows. Every
flop's SCE joins the buffered ``scan_en`` net that already fed the 91
clock gates, and ``scan_in`` and ``scan_out`` get a ``sg13g2_buf_4`` each
(``scan_out`` was tied low by a tie cell until then).

======= ====== =============
chain   flops  span (mm)
======= ====== =============
0 to 6  603    10.2 to 11.4
7       602    15.4
======= ====== =============

``repair_design`` built the enable tree, which it skips while case analysis
holds ``scan_en``, so the case is lifted for that one command::

    [INFO RSZ-0035] Found 77 fanout violations.
    [INFO RSZ-0038] Inserted 1322 buffers in 339 nets.
    check_setup: 0 problems, 0 floating scan inputs

=========================== =========== ===========
figure (slow corner)        3_place     4_scan
=========================== =========== ===========
setup WNS                   -1.61       -1.85
setup TNS                   -277.65     -378.09
standard cells              49,208      50,538
utilization                 57.1%       57.6%
=========================== =========== ===========

The 0.24 ns lost is the load of the chain wires on Q pins that lie on the
lane paths. The stage took 71 s. ``make check-scan`` shifted 667 random
bits through every chain in Icarus, and all eight passed in about 3
minutes. ``make check-scan-bad`` feeds position 300 of chain 3 from
position 298. The flush then fails that chain alone, with scan_out wrong on
36 of 65 cycles and the first wrong flop at position 300
(``broadcast.coefficient_flat[56]_reg``).

The kit's cell models switch Q in the same time step as the clock edge. In
a small test with six clock buffers in front of one flop, the chain lost
and repeated bits, so the bench annotates 1 ns from CLK to Q on every flop.
Icarus splits an SDF instance name at every dot, escaped or not, so each
flop is annotated on its own scope with an SDF whose instance is empty.

Clock tree: buffer distance
---------------------------

The first tree used a buffer every 100 um and missed the insertion limit
at the slow corner. The latest pins were the SRAMs and the synchronizer,
whose delay chain the tree builder sizes to the gated branches::

    FAIL slow: insertion 2.770 ns at table_memory.gen_memory[0].sram.memory/A_CLK exceeds 2.7 ns

Path depth on the root gate's net was 7, and each repeater on the long
branches costs 0.10 to 0.11 ns. We built the tree again, without repair,
at three distances:

========= ============ =========== ======= ==================
distance  earliest     latest      skew    setup WNS (slow)
========= ============ =========== ======= ==================
100 um    2.48         2.77        0.29    -2.02
150 um    2.31         2.64        0.33    -1.50
200 um    2.01         2.45        0.44    -1.57
========= ============ =========== ======= ==================

The first row is after repair, the others before it. We took 200 um,
because it leaves 0.25 ns of the insertion budget for routing, and its skew
is still 0.16 ns under the limit.

SRAM clocks and outputs
-----------------------

The SRAM clock pins are taken off the root gate's net before the tree is
built and hung on the register tree afterwards. The first version joined
each pin to the nearest register leaf of that tree, 230 to 830 um away. At
global route the hold at the SRAM address pins failed, because the routed
wire put the SRAM clock 0.28 ns behind its leaf driver::

    0.118    1.332 ^ clkbuf_leaf_54_broadcast.clock_regs/X (sg13g2_buf_16)
    0.280    1.612 ^ table_memory.gen_memory[2].sram.memory/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
             -0.751   slack (VIOLATED)

Each SRAM now has a ``sg13g2_buf_8`` of its own in its channel, beside the
pin, and the clock is routed on Metal4 and Metal5. Its tap on the register
tree was first one level above the nearest register leaf. That put the
SRAM pins at 2.44 to 2.47 ns here, but on the newer placement of
the RTL of commit f9e2d17 (5,415 flops) the nearest leaf of SRAM 1 lay 790 um
away and the check failed::

    FAIL slow: insertion 2.810 ns at table_memory.gen_memory[1].sram.memory/A_CLK exceeds 2.7 ns
    FAIL slow: skew 0.649 ns from egress.gen_machine[1].granted_q_reg/CLK to table_memory.gen_memory[1].sram.memory/A_CLK exceeds 0.6 ns

The tap is now chosen by measurement. Up to eight nets from the nearest
register leaf toward the root gate are tried, and each SRAM keeps the one
that brings its pin closest to the median register arrival. The search
takes about 5 minutes of the stage.

=================== ============== ============== ============== ==============
slow corner         this placement                newer placement
------------------- ----------------------------- -----------------------------
tap                 one level up   measured       one level up   measured
=================== ============== ============== ============== ==============
SRAM pins           2.44 to 2.47   2.22 to 2.24   2.36 to 2.81   2.22 to 2.32
latest pin          2.466          2.427          2.810          2.502
skew                0.435          0.395          0.649          0.341
setup WNS / TNS     -1.93 / -163.7 -1.93 / -113.0 -0.05 / -0.07  -0.05 / -0.09
=================== ============== ============== ============== ==============

The search reads derated arrivals, with the median register at 2.31 ns,
while ``check_clock.tcl`` reads them without derates, so the SRAM pins sit
at the median on both.

``repair_design`` at global route placed 42 buffers on SRAM outputs in the
channels, where only the channel's own cells may stand, and the detailed
placer failed on them (DPL-0036). The electrical repair therefore runs
after the tree, on placement estimates, and every cell that repair leaves
in a channel joins the channel's region. Its buffers still sat up to 170 um
from the output pins, which may drive only 0.06 pF, so each SRAM output
with loads now gets a ``sg13g2_buf_4`` at its pin first (344 in all).

Global route
------------

With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, global routing
overflowed at the mouths of the northern two SRAM channels, on the SRAM
outputs and the nets into the stack::

    Total          1300457        464882           35.75%            10 /  5 / 206
    [ERROR GRT-0116] Global routing finished with congestion.

============================== ========== ========= =========
adjustment (Metal1 to Metal5)  clock on   overflow  runtime
============================== ========== ========= =========
0.8 0.65 0.5 0.15 0.15         any        206       7 min
0.8 0.5 0.3 0.15 0.15          any        0         85 s
0.8 0.5 0.3 0.15 0.15          M4, M5     8         3.5 min
0.8 0.5 0.25 0.15 0.10         M4, M5     0         45 s
============================== ========== ========= =========

The last row is in ``flow/route.tcl``. Usage is 30% overall, so only the
mouths bind.

Routing
-------

The first full route (global and detailed) on the tree above reached zero
router violations after the fourth optimization round, in 24 minutes. The
antenna repair after it then stopped the stage before the database was
written::

    [INFO ANT-0002] Found 27 net violations.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ANTENNA_203
    [ERROR DPL-0036] Detailed placement failed.

Most of the nets were SRAM inputs, whose diodes belong at the pins in the
channels, where the channel regions admit only their own cells. The
regions have done their work once placement and the tree are finished, so
``flow/route.tcl`` drops them before any repair at global route. The
global-route antenna repair now keeps a 10% margin, and the detailed-route
result is written (``6_detailed_route.odb``) before the antenna rounds.

================================ ============== ============== ==============
figure                           run 1          run 2          run 3
================================ ============== ============== ==============
SRAM clock tap                   one level up   one level up   measured
global route, overflow           40 s, 0        36 s, 0        36 s, 0
hold buffers at global route     44             44             44
diodes before detailed route     not recorded   103            98
router violations, rounds 0..4   22,474 ... 0   22,474 ... 0   down to 0
detailed route                   1,452 s        1,456 s        1,383 s
nets over the antenna limit      27, DPL-0036   30, 4, 0       28, 1, 0
diodes after detailed route      none written   66             67
stage                            failed         37 min         36 min
================================ ============== ============== ==============

Setup and hold through the stages of run 3, the one made by the scripts as
they stand (TNS in ns below the WNS):

===================== ========== ========== ========== ==========
database              slow setup slow hold  fast setup fast hold
===================== ========== ========== ========== ==========
5_cts (placement)     -1.925     0.083      2.49       0.034
                      / -113.0
global route          -2.53      -0.25      2.46       -0.16
after hold repair     -2.557     0.096      2.46       -0.017
                      / -444.4                         / -0.05
6_route (extracted)   -1.789     -0.219     2.542      -0.150
                      / -162.5   / -0.36               / -0.71
run 2, extracted      -2.201     0.028      2.457      -0.044
                      / -219.1                         / -0.30
===================== ========== ========== ========== ==========

The global-route row before repair is read off the log of run 3, the rest
from ``reports/route_*corners.txt``. The setup misses are the lane paths
from the broadcast coefficient and operand registers into the multiplier's
first half (13 to 23 levels), the same paths that miss by 1.6 ns after
placement. The hold misses after extraction were not repaired, since that
needs an ECO on the routed database. The worst is ``A_DIN[63]`` of SRAM 2
(-0.22 ns at the slow corner, -0.15 ns at the fast one), and the others are
a few SRAM data inputs and scan inputs of capture flops, by 0.02 to
0.07 ns.

The routed clock of run 3, from ``make check-clock`` on ``6_final.odb``
with extracted parasitics:

========= ========== ========== ======== ====================================
corner    earliest   latest     skew     latest pin
========= ========== ========== ======== ====================================
slow      2.040      2.578      0.538    table_memory.memory_request_q[5]_reg
typical   1.338      1.722      0.384    the same
fast      0.932      1.243      0.311    the same
========= ========== ========== ======== ====================================

Both limits hold at every corner, with 0.12 ns of insertion and 0.06 ns of
skew to spare at the slow corner. The SRAM pins are at 2.25 to 2.37 ns
there. Run 2 had 2.623 ns and 0.581 ns, with the SRAM pins latest.

Finish
------

``flow/finish.tcl`` adds plain fill (``sg13g2_fill_1`` to ``_8``), writes
``6_final.odb`` and ``6_final.def``, and streams ``6_final.gds`` with
KLayout from the kit's ``sg13g2.lyt`` and ``sg13g2.map`` in place and the
kit's cell and SRAM GDS. It took 41 to 49 s. The stream holds 204 cells, and the
only empty ones are the SRAM's bit-cell placeholders. ``make check-gds``
found nothing on TopMetal2 or TopVia2 (layers 134 and 133)::

    PASS: nothing on layers 133, 134 (TopMetal2 and TopVia2) in mme of 6_final.gds

The same check fails on a copy with one 10 x 60 um rectangle on 134/0
added, and on a missing file. ``make check-scan`` with
``SCAN_DB`` set to the final database also passes all eight chains on the
routed netlists of runs 2 and 3, with their clock tree, hold buffers,
diodes and fill.

Partial sign-off
----------------

``signoff run --only timing`` ran on our own files through a scratch
configuration that equals ``signoff/mme.toml`` except that ``[files]``
names the scratch folder, and it took 3 minutes. Sign-off scales the pattern rules by 1.12 and 0.88 for max
and min RC. Parasitics, corners, clocks, constrained and exceptions passed
on run 3.

============ ======================================= ===========================
check        run 3                                   where
============ ======================================= ===========================
slack        setup -1.936 (627 endpoints), hold      lane paths; SRAM 2
             -0.100 slow, -0.125 typical, -0.142     ``A_DIN[63]`` and five
             fast (6 endpoints)                      more at the fast corner
electrical   144 slews at slow, 2 loads              SRAM inputs, up to 2.31 ns;
                                                     ``place19100/X`` 483 fF
sdc          8 scan_in and 8 scan_out ports,         no ``[[timing.port]]``
             both modes                              gives their budgets
============ ======================================= ===========================

On run 2 the same checks failed with setup -2.451 and fast hold -0.049.

Not checked
-----------

* The stream was not held to the database by the kit's DRC or LVS decks.
* 113 slew and capacitance limits are missed after routing (flow count,
  run 3), nearly all at SRAM inputs (``A_BM``, ``A_DIN`` and ``A_ADDR``,
  up to 2.31 ns against 0.6 ns). Their nets run from the shared input
  registers to all six SRAMs and carry the hold padding. The flow now
  buffers them at the pins like the outputs (``first-pass.rst``).
* Extraction uses the kit's one pattern-rule file at every corner.
