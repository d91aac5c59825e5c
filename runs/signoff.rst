Second pass and sign-off
========================

This record is superseded by ``runs/signed-off.rst``, the run of
``make signoff`` with the two-round ECO of commit 1c57c5e on the same routed
database, which ends in SIGNOFF PASS. What follows is kept as it was run.

The second pass ran the frozen RTL (commit f9e2d17) through the flow of
commit 35c1aa3 to routing, on the frozen outline (core 1886.88 x 1258.74
um), with eight threads. The whole sign-off ran twice: on the routed
database before the ECO, and on the database of the ECO of commit d2fd97e
(its margins cut to 0 for setup and 0.03 ns for hold), each finished with
fill and streamed to GDS by ``flow/finish.tcl``. The second was the run of
record until then. Timing is in ns, slow corner unless stated.

Stages
------

=================== ========== ========== ========== ========== ==========
database            slow setup slow TNS   slow hold  fast hold  cell area
=================== ========== ========== ========== ========== ==========
2_floorplan         -          -          -          -          698,653
3_place (ideal)     -0.36      -0.36      -          -          -
5_cts, repaired     -0.002     -0.00      0.045      0.034      834,800
global route        -0.640     -61.18     0.166      -0.002     -
6_route, extracted  -0.592     -37.60     0.085      -0.079     -
sign-off, 6_route   -0.451     -15.92     0.136      -0.046     836,865
6_eco, extracted    -0.263     -4.24      0.177      0.029      -
sign-off, 6_eco     -0.035     -0.11      0.229      0.060      840,758
=================== ========== ========== ========== ========== ==========

The figures after routing use the flow's own extraction with sign-off's
factors (capacitance times 1.12 slow, 0.88 fast). They read 0.14 ns worse
than sign-off on the worst setup path, and 0.03 ns worse on hold.

Changes from the first pass
---------------------------

* Three gated clock trees had a first buffer driving sixteen leaf buffers.
  The stage now splits such nets in two behind copies of the driver::

      Clock fanout: clknet_0_egress.gen_machine\[0\].clock_low had 16 loads, split into 2

* On the frozen outline, global routing overflowed 35 times at the mouth
  of the northern channel. The tree builder had put branch buffers in the
  SRAM channels, and their wires had to cross an SRAM on Metal4 and
  Metal5::

      clknet_3_6_0_table_memory.clock_request  capacity:0 usage:1 overflow:1

  The stage now moves clock buffers off the stack (34 of them) and keeps
  them out of the channel regions. Global routing then had no overflow.
* Setup repair after the tree strung 23 ``sg13g2_buf_1`` rebuffers in
  series on the mechanics' speed paths, which read -0.82 ns at global
  route. Removing the 70 chained rebuffers and repairing again without
  load splitting gave -0.002 ns after the tree.
* The SRAM pairs stand 4.36 um apart, and the kit's DRC deck found no
  NW.b1 violation.

Sign-off before the ECO
-----------------------

``signoff run`` on the routed database, with its misses listed in
``signoff/pending`` as they then stood, took 23 minutes with six jobs::

    SIGNOFF OPEN mme (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

========== ================================================= ==========================
check      result                                            where
========== ================================================= ==========================
slack      setup -0.451 at the slow corner, 108 endpoints,   ``ingress.beat_index_q[0]``
           TNS -15.92; hold -0.046 at the fast corner,       to ``broadcast.select_*``;
           2 endpoints                                       SRAM 4 ``A_DIN[23]``
electrical 16 slews over (worst 2.956 against 2.507) and     nets with antenna diodes;
           2 loads over (329 fF against 300) at the slow     ``place13266/X``
           corner, both modes
antenna    one net at ratio 251 against 200                  ``gen_lane[0]``
                                                             ``.lane_unit.enable_sum``
========== ================================================= ==========================

The worst setup path runs from the ingress beat counter through a
placement buffer tree of ``sg13g2_buf_1`` on a select net of fanout 8 at
each level::

     8    0.137    0.864    0.890    7.601 ^ place12014/X (sg13g2_buf_1)
     6    0.151    0.958    0.982    8.582 ^ place12009/X (sg13g2_buf_1)

Sizing those buffers is what the routed ECO does.

Sign-off after the ECO
----------------------

``signoff run --record`` on the database of the ECO, with the misses
listed in ``signoff/pending``::

    SIGNOFF OPEN mme (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The same run wrote ``runs/signoff.csv``, the figures that the ``record``
check holds later runs to.

========== ================================================= ==========================
check      result                                            where
========== ================================================= ==========================
slack      setup -0.035 at the slow corner, 5 endpoints,     ``broadcast.select_flat[34]``
           TNS -0.11                                         to ``broadcast.operand[16]``
electrical 16 slews over (worst 2.956 against 2.507) and     nets with antenna diodes;
           1 load over (330 fF against 300) at the slow      ``memory_request_q[1]``
           corner, both modes
========== ================================================= ==========================

Hold at every corner and the antenna check now pass. The 16 slews are the
same pins as before the ECO, which does not run ``repair_design``.

The worst setup and hold path of each mode and corner after the ECO, from
sign-off's reports:

===== ====== ===== ====== =================================== =================================================
mode  corner check slack  from                                to
===== ====== ===== ====== =================================== =================================================
func  slow   setup -0.035 ``broadcast.select_flat[34]_reg/Q`` ``broadcast.operand[16]_reg/D``
func  slow   hold  0.229  ``ingress.stage_value[37]_reg/Q``   ``table_memory.data_q[46]_reg/SCD``
func  typ    setup 2.029  ``m_axis_tready``                   ``m_axis_tdata[34]_reg/D``
func  typ    hold  0.123  ``ingress.input_data_q[62]_reg/Q``  ``params.gen_machine[0].committed_q[14]_reg/SCD``
func  fast   setup 2.545  ``tbase_hold``                      ``hold_q_reg/D``
func  fast   hold  0.060  ``mechanics.shape_flat[21]_reg/Q``  ``mechanics.shape_flat[149]_reg/SCD``
shift slow   setup 28.344 ``scan_in[4]``                      ``mechanics.partial_sum[6]_reg/SCD``
shift slow   hold  0.229  ``ingress.stage_value[37]_reg/Q``   ``table_memory.data_q[46]_reg/SCD``
shift typ    setup 28.878 ``scan_in[0]``                      ``ingress.input_data_q[0]_reg/SCD``
shift typ    hold  0.122  ``ingress.input_data_q[62]_reg/Q``  ``params.gen_machine[0].committed_q[14]_reg/SCD``
shift fast   setup 29.188 ``scan_in[2]``                      ``mechanics.partial_carry[19]_reg/SCD``
shift fast   hold  0.060  ``mechanics.shape_flat[21]_reg/Q``  ``mechanics.shape_flat[149]_reg/SCD``
===== ====== ===== ====== =================================== =================================================

In shift mode the scan paths have over 28 ns of setup slack. Before the
ECO, fast hold was -0.046 at SRAM 4 ``A_DIN[23]`` and shift hold at the
fast corner 0.005.

Every other check passed: lock, design, size, structure, placement,
crossings, equiv, coverage, grid, antenna, parasitics, corners, macros,
bench, clocks (port skew 0.194 ns, clock slew 85 ps), constrained, sdc,
exceptions, routing, power (48.6 mW), lvs, ir (0.18%), drc, gatesim, rtl
and mutants. Levels and faults had nothing to judge.

Project checks on the database after the ECO:

============================ =============================================
check                        result
============================ =============================================
``check_clock.tcl``, slow    insertion 2.571, skew 0.452, SRAM pins 2.310
                             to 2.425
``check_clock.tcl``, typical insertion 1.657, skew 0.289
``check_clock.tcl``, fast    insertion 1.147, skew 0.197
``check_topmetal2.py``       nothing on TopMetal2 or TopVia2
scan flush                   all eight chains pass on the final netlist
``check_floorplan.tcl``      37 passed on the placed database
``check_clock.tcl``, altered fails at SRAM 0 (3.047 insertion, 0.930 skew,
                             on the database before the ECO)
``views.tcl``                common views and all three corners written
============================ =============================================

ECO
---

The ECO ran twice on the routed database of this pass.

===================== ================= =================
figure                margins 0.05/0.10 margins 0/0.03
===================== ================= =================
new or resized cells  990               337
nets touched          4,269             816
detailed route        4,075 s           389 s
antenna rounds        stopped in the    4 nets, then 0
                      first (44 nets)
setup, flow's view    -                 -0.263 / -4.24
hold fast, flow's     -                 0.029
===================== ================= =================

With the larger margins (those of commit 35c1aa3), the first antenna round
was still at 59 router violations after some 30 minutes and the stage was
stopped. The corner SPEF files already carry sign-off's capacitance
factors, so commit d2fd97e cuts the margins, and its ECO is the one signed
off above. Setup repair reached +0.001 on the routing stage's parasitics,
and -0.035 at sign-off once the changed nets were routed again.

The stage reports that it removed no wires. A separate session on the same
routed database counted the nets with wires after each step of the ECO:
48,185 after reading it, 47,490 after setup and hold repair, and still
47,490 after legalization and the end of incremental global routing. The
resizer therefore takes the wires off the nets that it changes, and the
rest stay. The 16 slews need a post-route repair that does not count the
antenna diodes as fanout, which ``repair_design`` does.
