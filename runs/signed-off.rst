Signed-off run
==============

``make signoff SIGNOFF_ARGS=--record`` and ``make views`` at commit
1c57c5e, in one build folder, with eight threads for the flow and eight
jobs for sign-off. The RTL is the frozen one of commit f9e2d17 and the
outline the frozen one (core 1886.88 x 1258.74 um). The stages up to
routing were current by the content of their inputs and were not run
again; the two ECO rounds, the finish, sign-off, the project's checks and
the antenna probe ran. Timing is in ns, slow corner unless stated.

The run ends in::

    SIGNOFF PASS mme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, the figures that the ``record`` check holds
later runs to. ``signoff/pending`` holds only ``size_lock``, a note on the
locked planned size that no check fails on.

``signoff run signoff/mme.toml --release -j 4`` on the same database, with
the release bars, after commit 8f7db99, ended in::

    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check held all 18 recorded figures equal to those of the
run above.

A clean clone of commit 2eb6393, whose flow files are those of 1c57c5e,
then ran ``make signoff`` from an empty build folder, with no ``--record``,
from synthesis to the project checks and the probe, in 1 h 37 min. It ended
with exit status 0 and::

    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check held all 18 figures equal to ``runs/signoff.csv``, every
project check passed, and the probe listed the same six gates. Its flow's
own reports after routing and after the ECO equal those of the run above.

Stages
------

=================== ========== ========== ========== ========== ==========
database            slow setup slow TNS   slow hold  fast hold  cell area
=================== ========== ========== ========== ========== ==========
6_route, extracted  -0.592     -37.60     0.085      -0.079     -
6_eco1, extracted   -0.208     -4.38      0.178      0.031      -
6_eco, extracted    -0.151     -1.97      0.178      -0.013     -
sign-off, 6_final   +0.008     0.00       0.230      0.020      840,608
=================== ========== ========== ========== ========== ==========

The rows before sign-off are the flow's own view: its extraction with
sign-off's capacitance factors, and the kit's Liberty files (revision
0.1.4). Sign-off reads the flow scripts' platform copy (revision 0.1.3).
Read with those copies, on the same database and SPEF, a scratch session
gave exactly sign-off's figures (-0.0346 on the worst path of the previous
ECO, +0.008 and +0.020 on this one); ``doc/implementation.rst`` says more.

ECO rounds
----------

===================== ================ =================
figure                round 1          round 2
===================== ================ =================
input                 6_route          6_eco1
buffers removed       -                23 (in series)
long-wire buffers     -                7
resized for setup     227              21
pins swapped          61               51
hold buffers          121              0
sized for slew, load  13               1
cells changed         350              29
nets touched          872              211
detailed route        349 s            261 s
antenna nets, then    7, 0             1, 0
===================== ================ =================

Round 1 ended at +0.001 in its own estimate and at -0.208 once routed and
extracted; round 2 picks its structural changes on the extracted wires
before it sizes. Fast hold in the flow's view went from +0.031 to -0.013
in round 2, on the SRAM 5 data inputs, where sign-off reads +0.020: the 23
buffers that came out sped up paths whose hold the flow then saw only on
estimated wires.

Worst paths
-----------

The worst setup and hold path of each mode and corner, from sign-off's
timing facts (recovery and removal left out; all met):

===== ====== ===== ====== ================================================ ================================================
mode  corner check slack  from                                             to
===== ====== ===== ====== ================================================ ================================================
func  slow   setup 0.008  ``table_memory.gen_memory[4].sram.memory``       ``mechanics.shape_flat[56]_reg/D``
                          ``/A_DOUT[56]``
func  slow   hold  0.230  ``ingress.stage_value[37]_reg/Q``                ``table_memory.data_q[46]_reg/SCD``
func  typ    setup 2.028  ``m_axis_tready``                                ``m_axis_tdata[34]_reg/D``
func  typ    hold  0.123  ``ingress.input_data_q[62]_reg/Q``               ``params.gen_machine[0].committed_q[14]_reg/SCD``
func  fast   setup 2.546  ``tbase_hold``                                   ``hold_q_reg/D``
func  fast   hold  0.020  ``table_memory.data_q[44]_reg/Q``                ``table_memory.gen_memory[5].sram.memory``
                                                                           ``/A_DIN[44]``
shift slow   setup 28.345 ``scan_in[0]``                                   ``ingress.input_data_q[0]_reg/SCD``
shift slow   hold  0.230  ``ingress.stage_value[37]_reg/Q``                ``table_memory.data_q[46]_reg/SCD``
shift typ    setup 28.878 ``scan_in[0]``                                   ``ingress.input_data_q[0]_reg/SCD``
shift typ    hold  0.123  ``ingress.input_data_q[62]_reg/Q``               ``params.gen_machine[0].committed_q[14]_reg/SCD``
shift fast   setup 29.189 ``scan_in[2]``                                   ``mechanics.partial_carry[19]_reg/SCD``
shift fast   hold  0.059  ``mechanics.shape_flat[21]_reg/Q``               ``mechanics.shape_flat[149]_reg/SCD``
===== ====== ===== ====== ================================================ ================================================

The margins at sign-off are thin: +0.008 on an SRAM read path (clock to
output 5.46 ns) and +0.020 on an SRAM data input's hold at the fast corner.

Sign-off figures
----------------

============================== ============================================
figure                         value
============================== ============================================
cells placed                   48,472
standard-cell area             840,608 um2, utilization 58.9%
wire length                    3,323,153 um (Metal3 1,495,031)
power (typical, workload)      48.56 mW, of it clock 19.42 mW
static IR drop                 VDD 0.137%, VSS 0.177% (2.13 mV)
clock skew, port skew          0.445 ns, 0.193 ns
clock slew                     85.6 ps
mutants                        28 of 30, 19 of 20 caught
============================== ============================================

Project checks
--------------

============================ =============================================
check                        result
============================ =============================================
``check-floorplan``          37 passed on the placed database
``check-floorplan-bad``      the altered floorplan was rejected
``check-scan``               all eight chains flush on the final netlist
``check-scan-bad``           chain 3 rejected at its break
``check-clock``, slow        insertion 2.573, skew 0.455, SRAM pins 2.314
                             to 2.420
``check-clock``, typical     insertion 1.658, skew 0.291
``check-clock``, fast        insertion 1.148, skew 0.197
``check-clock-bad``          SRAM 0 clock behind eight buffers rejected
                             (3.017 insertion, 0.899 skew)
``check-gds``                nothing on TopMetal2 or TopVia2
``check-gds-bad``            one rectangle on TopMetal2 rejected
``check-reset-x``            no control output unknown after reset
``check-reset-x-bad``        the copy without the reset of ``ready_q``
                             was rejected
``make views``               common views and all three corners written
============================ =============================================

Antenna probe
-------------

``make probe-antenna`` runs the kit's antenna deck without its diode
credit (``flow/probe_antenna.sh``), which sign-off does not run. It lists,
and does not fail on, gates over the ratio of 200. On this GDS it listed
six gates, two on each of three nets:

========= ================================== ============================
ratio     cumulative over                    gates near (um)
========= ================================== ============================
200.7     Metal1 to Metal4                   1185.0, 923 to 925
200.4     Metal1 to Metal3                   923.6 to 924.1, 292 to 294
200.2     Metal1 to Metal3                   760.0, 246 to 249
========= ================================== ============================

The last two nets were also listed on the GDS of the previous ECO. They are
under a third of a percent over the limit, and stand as a listed weakness:
the flow's own antenna repair (OpenROAD's ``check_antennas``) and sign-off's
antenna check pass them.

In ``make signoff`` the probe first failed, because KLayout read its
relative report path from the GDS's folder, and the target ended with an
error after every sign-off check and project check had passed. Commit
2eb6393 makes the paths absolute; ``make probe-antenna`` then ran on the
same GDS with the figures above.
