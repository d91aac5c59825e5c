Second pass and sign-off
========================

The second pass ran the frozen RTL (commit f9e2d17) through the flow of
commit 35c1aa3, on the frozen
outline (core 1886.88 x 1258.74 um), with eight threads. The whole
sign-off ran on the routed database before the ECO, finished with fill and
streamed to GDS by ``flow/finish.tcl``. Timing is in ns, slow corner unless
stated.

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
sign-off            -0.451     -15.92     0.136      -0.046     836,865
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

Sign-off
--------

``signoff run --record`` on this database, with the open items listed in
``signoff/pending``, took 23 minutes with six jobs::

    SIGNOFF OPEN mme (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The same run wrote ``runs/signoff.csv``, the figures that the ``record``
check holds later runs to.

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

The worst setup and hold path of each mode and corner, from sign-off's
reports:

===== ====== ===== ====== =============================================== ====================================================
mode  corner check slack  from                                            to
===== ====== ===== ====== =============================================== ====================================================
func  slow   setup -0.451 ``ingress.beat_index_q[0]_reg/Q``               ``broadcast.select_flux_low[8]_reg/D``
func  slow   hold  0.136  ``params.gen_machine[1].committed_q[38]_reg/Q`` ``table_memory.data_q[52]_reg/SCD``
func  typ    setup 2.028  ``m_axis_tready``                               ``m_axis_tdata[34]_reg/D``
func  typ    hold  0.056  ``table_memory.data_q[23]_reg/Q``               ``table_memory.gen_memory[4].sram.memory/A_DIN[23]``
func  fast   setup 2.546  ``tbase_hold``                                  ``hold_q_reg/D``
func  fast   hold  -0.046 ``table_memory.data_q[23]_reg/Q``               ``table_memory.gen_memory[4].sram.memory/A_DIN[23]``
shift slow   setup 28.345 ``scan_in[0]``                                  ``ingress.input_data_q[0]_reg/SCD``
shift slow   hold  0.136  ``params.gen_machine[1].committed_q[38]_reg/Q`` ``table_memory.data_q[52]_reg/SCD``
shift typ    setup 28.878 ``scan_in[0]``                                  ``ingress.input_data_q[0]_reg/SCD``
shift typ    hold  0.067  ``params.gen_machine[1].committed_q[38]_reg/Q`` ``table_memory.data_q[52]_reg/SCD``
shift fast   setup 29.189 ``scan_in[2]``                                  ``mechanics.partial_carry[19]_reg/SCD``
shift fast   hold  0.005  ``broadcast.inductance_flat[7]_reg/Q``          ``broadcast.inductance_flat[221]_reg/SCD``
===== ====== ===== ====== =============================================== ====================================================

In shift mode the scan paths have over 28 ns of setup slack. Shift hold at
the fast corner is the closest, at 0.005 ns.

Every other check passed: lock, design, size, structure, placement,
crossings, equiv, coverage, grid, parasitics, corners, macros, bench,
clocks (port skew 0.194 ns, clock slew 85 ps), constrained, sdc,
exceptions, routing, power (48.5 mW), lvs, ir (0.22%), drc, gatesim, rtl
and mutants. Levels and faults had nothing to judge.

Project checks on this database:

============================ =============================================
check                        result
============================ =============================================
``check_clock.tcl``, slow    insertion 2.570, skew 0.453, SRAM pins 2.342
                             to 2.411
``check_clock.tcl``, typical insertion 1.656, skew 0.290
``check_clock.tcl``, fast    insertion 1.148, skew 0.198
``check_topmetal2.py``       nothing on TopMetal2 or TopVia2
scan flush                   all eight chains pass on the final netlist
``check_floorplan.tcl``      37 passed on the placed database
``check_clock.tcl``, altered fails at SRAM 0 (3.047 insertion, 0.930 skew)
``views.tcl``                common views and all three corners written
============================ =============================================

ECO
---

The ECO of this pass sized 318 cells for setup (to +0.050 on the routing
stage's parasitics) and padded hold, 990 new or resized cells in all, and
then touched 4,269 nets. Its detailed route took 4,075 s to reach zero
violations. The first antenna round found 44 nets and its detailed route
was still at 59 violations after some 30 minutes, so the stage was stopped
and its database is not in the figures above. In the first pass the ECO's
route of 682 nets took 313 s. The stage reports that it removed no wires. A separate session on the
same routed database counted the nets with wires after each step of the
ECO: 48,185 after reading it, 47,490 after setup and hold repair, and still
47,490 after legalization and the end of incremental global routing. The
resizer therefore takes the wires off the nets that it changes, and the
rest stay, so the slow detailed route is not explained by lost or stale
wires. It is the next thing to look at, together with a post-route repair
of the 16 slews, which needs ``repair_design`` without the diodes counted
as fanout.
