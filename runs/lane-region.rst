Lane region
===========

The floorplan puts the lane column just west of the SRAM channel mouths,
fed by the broadcast (Floorplan, introduction, and the specification's
Lane array and schedule). The committed flow does not hold the lanes
there. Global placement spreads them over the south half of the core and
into the rows south of the SRAM stack. We measured the lane wiring on the
committed flow, tried three placement regions for the lanes, and kept none
of them. The stage scripts are unchanged.

All runs used the synthesized netlist and floorplan of commit 1ff01f3,
four threads, and ``GLOBAL_ROUTE_ONLY=1 make route`` for the global route.
Timing is setup at the slow corner unless marked, in ns.

Measurement
-----------

``flow/report_lanes.tcl`` finds every net by query and writes
``reports/lanes_<database>.txt`` (``make report-lanes LANES_DB=...``). The
groups are:

* Lane cells. Synthesis keeps hierarchical names on registers and clock
  gates only. A register named under ``gen_lane[i].lane_unit`` belongs to
  lane i, and so does a register named after another unit when its data
  input depends on at least eight registers of lane i. That second rule
  finds the 18 low result bits of every lane, which synthesis named
  ``egress.lane_phase_flat``. Any other cell belongs to the lane on which
  its whole fanout ends. A lane then has about 2,750 cells and 40,000 um2.
* Broadcast. The nets from the registers behind the broadcast clock gate
  into a lane: operand (18), coefficient (108), start, write and preload
  flags, 131 signals.
* Hold. The cone of ``hold_q_reg``, the flop that samples ``tbase_hold``, up
  to the registers, clock gates and SRAM pins that it reaches. There are
  seven: the root clock gate and ``A_MEN`` of the six SRAMs. The unit clock
  gates hang below the root gate (specification, Clock, reset and hold), so
  the query finds no other gate.
* Result. The nets from a lane cell to a cell of no lane, 201 signals. These
  are the 192 result bits, five result write flags and four lane controls
  that synthesis merged into registers named in lane 0.
* Other lane inputs. Every other net into a lane. Most of it is the 576 flux
  register outputs to the solver's preload select.

A signal counts with every buffer and delay cell below its driver. Scan and
reset pins are left out. Lengths are half-perimeter lengths of the pins,
and on a globally routed database also the router's own length of each
net. The script stops when it finds no lane, no hold register, a group
without nets, a net without a route length or an unplaced cell.
``make report-lanes-bad`` runs it on the floorplan database and succeeds
only if it stops there::

    Error: report_lanes.tcl, 253 34168 cells of build/mme/2_floorplan.odb are not placed
    report-lanes-bad: the unplaced database was refused

Committed flow
--------------

The box holding 90% of each lane's cells in x and in y, at placement:

==== ================= ================= =========================================
lane x (um)            y (um)            place
==== ================= ================= =========================================
0    344 to 1101       28 to 259         south edge, out to the stack
1    727 to 1620       55 to 289         rows south of the stack
2    439 to 772        47 to 282         south edge
3    44 to 296         127 to 391        west edge
4    610 to 930        202 to 584        centre, west of SRAM pair 0
5    552 to 946        618 to 788        centre, west of SRAM pair 1
==== ================= ================= =========================================

The operand nets average 1,600 um, and ``broadcast.operand[10]`` is the
longest broadcast signal at 2,379 um. The result nets, 80,167 um in all,
run to the egress at the west edge beside the ``m_axis`` pins and to the
solver north of the lanes.

Regions tried
-------------

Every layout put the six lanes in slots of one column west of the capture
regions, from south to north in the order of the SRAMs that feed the
coefficients. On the committed placement, a query of the cones of the
coefficient registers put their capture flops at a median height of 378 um for lanes 2 and
3 (SRAM 1), 491 um for lanes 0 and 1 (SRAMs 0 and 3) and 615 um for lanes 4
and 5 (SRAM 2), so the order was 2, 3, 0, 1, 4, 5. The column spanned the
stack (y = 170.10 to 1118.88 um) and ended 20 um west of the capture regions
(x = 982.08 um). Each slot was sized for 60% of its cells. The regions were
made like the capture regions, strays in a slot joined it before each
detailed placement, and the regions were to be dropped with the channel
regions at global route.

1. Abutting slots holding every lane cell, column from x = 566.40 um.
   Global placement stopped in its second timing-driven iteration::

       [CRITICAL RSZ-2008] buffering pin machine_local_reg/Q: wire step options empty

   ``machine_local`` selects the machine in the solver's preload select,
   192 mux cells. Each of them feeds one lane only, so the query put them in
   the lanes, and the fences spread that net over the whole column.

2. The same column with channels of four rows (15.12 um) between the slots
   for buffers, from x = 529.92 um. Global placement stopped with the same
   message on the same pin.

3. Only the cells inside a lane fenced, that is, the lane cells whose inputs
   all come from registers of their own lane. About 520 border cells a lane
   (the Booth encoders of the broadcast coefficient, the preload select and
   the accumulator cells that take the preload) stayed free. Column from
   x = 596.16 um with the four-row channels. The crash did not recur, and
   placement, scan and the clock tree finished. Global routing stopped::

       Total          1607334        612273           38.09%             7 /  2 / 69
       [ERROR GRT-0116] Global routing finished with congestion.

``runs/lane-region.png`` shows the third layout after placement.

Results
-------

Wire length in um, the sum of the group and its longest signal. The
committed flow was measured at placement, after the clock tree and at
global route. The third layout has no global route.

======================= ================ ================ ================ ================ ================
group                   placed,          placed,          after CTS,       after CTS,       global route,
                        committed        layout 3         committed        layout 3         committed
======================= ================ ================ ================ ================ ================
broadcast               47,315 / 2,379   46,751 / 1,237   50,064 / 2,384   49,794 / 1,262   64,058 / 2,642
operand only            28,794           20,118           -                -                -
coefficient only        16,188           24,294           -                -                -
hold                    2,647 / 1,106    2,027 / 1,149    3,318 / 1,127    2,804 / 1,149    5,119 / 1,562
result                  80,167 / 1,226   153,807 / 1,619  84,101 / 1,259   156,802 / 1,649  120,478 / 1,757
other lane inputs       103,689 / 4,682  86,585 / 3,831   116,181 / 4,739  96,427 / 4,475   159,286 / 8,280
======================= ================ ================ ================ ================ ================

The global-route column gives the router's length. Half-perimeter lengths
on that database were 50,818, 3,669, 85,229 and 117,433 um.

======================================= ========================= =========================
figure                                  committed                 layout 3
======================================= ========================= =========================
WNS / TNS, placement                    -0.01 / -0.01             -0.34 / -0.54
WNS / TNS after CTS, slow               -0.002 / -0.00            -1.930 / -11.31
hold after CTS, slow / fast             0.045 / 0.034             0.096 / 0.032
WNS / TNS, global route, slow           -0.640 / -61.18           not reached
hold, global route, fast                -0.002                    not reached
global-route overflow                   0                         69 (GRT-0116)
global-route demand, usage              448,801, 27.94%           612,273, 38.09%
global-route wire length                4,132,720 um              5,505,609 um
standard-cell area, placed / CTS        737,686 / 834,800 um2     752,504 / 854,012 um2
======================================= ========================= =========================

The column shortened what it was built for. The longest broadcast signal
halved and the operand nets lost 30%, but the coefficient nets grew by
half, since the coefficient registers now lie west of the column, so the
broadcast group fell by 1% only. The hold cone fell by 23% at placement.

Everything else got worse:

* The result nets nearly doubled. The egress stays at the west edge beside its
  pins, and the solver moved west with the rest of the logic, while the
  lanes now sit between x = 520 and 980 um.
* At placement the worst path runs inside lane 5, from
  ``accumulator_sum[2]`` to ``round_current.negative``, at -0.340 ns over 23
  levels. On the committed flow the same kind of path in lane 1 was the
  worst too, at -0.011 ns.
* After the tree, setup repair strung 58 ``sg13g2_buf_1`` rebuffers in
  series from lane 0's ``accumulator_sum[2]_reg`` (62 cells, four logic
  levels, -1.930 ns), although the chained rebuffers were removed as usual
  (105 of them, against 70 on the committed flow).
* The congestion report lists 55 gcells. 41 of them lie at x = 1100 to
  1150 um in the mouths of channels 1 and 2, on the SRAM outputs, the SRAM
  inputs and repair buffers, and ten along the pin row of SRAM 2. The logic that reads the capture flops and writes the SRAMs now
  lies west of the column, and its nets cross the column on their way to
  the mouths.

Decision
--------

No region is kept. The column costs timing at every stage and does not
route, so ``flow/floorplan.tcl``, ``flow/place.tcl``, ``flow/lib.tcl`` and
``flow/route.tcl`` stay as committed. Only the measuring script and its
two make targets are added. For a lane region to pay off, the result
consumers (the solver's flux and current registers, the egress buffers)
and the capture readers would have to be placed with it, and the fences
would have to leave the mouths' approaches free. None of that was tried.

Run times
---------

================================ ==================================================
run                              time
================================ ==================================================
committed flow                   place 1 min 33 s, scan 38 s, CTS 6 min 19 s,
                                 global route 2 min 26 s
layout 1                         1 min 03 s with the floorplan, stopped in placement
layout 2                         59 s, stopped in placement
layout 3                         place 2 min 15 s, scan 41 s, CTS 7 min 14 s,
                                 global route 7 min 01 s, stopped on overflow
``flow/report_lanes.tcl``        15 s on a placed or globally routed database
================================ ==================================================

What was not run
----------------

* Detailed routing, ECO and sign-off were not run for any layout.
* The third layout has no global-route timing or lengths, since the route
  stopped on overflow. The first two produced no placed database.
* Each setting ran once, on one netlist. Slot order, utilization, channel
  width and a block of two columns were not varied.
* The cause of RSZ-2008 was not traced in the tool. The fenced cells were
  the only change between the second and third layout (the column narrowed
  with them), and the crash did not recur.
* The lane membership is a rule on names and fanout, not the RTL
  hierarchy. It was read against the netlist names for the adopted result
  registers only.
