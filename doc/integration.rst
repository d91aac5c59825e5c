Integration notes
=================

These notes are for the chip team that places ``mme`` beside the network
solver and the simulation time base. The ports and their protocol are in
:doc:`interface`, and the floorplan in :doc:`floorplan`. The figures below
are those of release 1.4's final layout (build F, ``runs/release-1.4.rst``)
and its views. A rebuilt layout changes them, and the views of each build
state their own.

Outline and supplies
--------------------

The block is one flat macro with the die given in :doc:`floorplan`. Its
supply pins are the vertical TopMetal1 straps (VDD and VSS alternating,
5.0 um wide, every 50.4 um). Nothing of the block is drawn on TopMetal2,
which belongs to the chip.

The chip feeds the block from its own TopMetal2 straps, which cross the
TopMetal1 straps and connect to them through TopVia2 at the crossings. The
chip's straps must reach every TopMetal1 strap of both nets, because the
block's rails reach the grid only through those straps. The spacing of the
chip's TopMetal2 lines, including the kit's wide-line rule TM2.bR (5.0 um
between lines wider than 5.0 um over a parallel run of more than 50 um),
is for the chip to keep, since the block has no shape on that layer.

The static drop is limited to 3% per rail for block and chip together.
Sign-off computes the block's part with the chip's TopMetal2 assumed to
feed every strap at its crossings. Release 1.4's run measured 0.159% on
VDD and 0.251% on VSS (3.01 mV). The block therefore takes 0.26%
of the 3%, and the chip grid must stay within the rest. The share is to be
taken again from the record of each later release run.

Fill and density
----------------

The rows are filled with the kit's plain fill cells (``sg13g2_fill_1`` to
``_8``). The layout carries no metal fill, and sign-off's DRC does not
check density. Metal and TopMetal fill and the density rules over the
block's area are left to the chip.

Pins
----

========================= ======= ======== ==================================
pins                      edge    layer    order
========================= ======= ======== ==================================
``s_axis_*``              west    Metal3   north half, ``flow/pin_order.tcl``
``m_axis_*``              west    Metal3   south half, ``flow/pin_order.tcl``
``clk``                   north   Metal4   middle of the edge
``tbase_step``            north   Metal4   beside ``clk``
``tbase_hold``            north   Metal4   beside ``clk``
``rst_n``, ``scan_en``    north   Metal4   beside ``clk``
``scan_in``, ``scan_out`` north   Metal4   west part of the edge
========================= ======= ======== ==================================

The solver abuts the west edge, and its pins must follow the same order,
which ``flow/pin_order.tcl`` gives from north to south. ``mme_pins.txt``
gives every pin's centre.

Every signal pin of the LEF carries the antenna figures of the cells on its
net inside the block, so that the chip's router can count them into the
wire it draws to the pin. An input has the sum of the gate areas of the
cell inputs on its net (``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``), an
output the diffusion area of its driver (``ANTENNADIFFAREA``). The figures
are written as in the kit's cell LEF, with the layer of the pin.
``flow/views.tcl`` finds the cells from the nets of the final database and
takes each cell pin's area from the kit's cell and SRAM LEF. No port net
reaches an SRAM pin. The routing stage's antenna repair put six diodes
on ``clk``, which is the only input with a diffusion area. The figures
are:

================================================ ============================= ============
pins                                             cells on the net              area (um2)
================================================ ============================= ============
``s_axis_tdata`` (59 bits), ``s_axis_tlast``,    ``sg13g2_dlygate4sd3_1``      gate 0.1092
``s_axis_tvalid``, ``scan_in``, ``tbase_step``,
``tbase_hold``
``s_axis_tdata`` (5 bits), ``m_axis_tready``,    ``sg13g2_buf_4``              gate 0.3146
``rst_n``, ``scan_en``
``clk``                                          ``sg13g2_slgcp_1``,           gate 0.507,
                                                 ``sg13g2_dlygate4sd3_1``,     diff 12.0924
                                                 six ``sg13g2_antennanp``
``m_axis_tdata`` (62 bits), ``m_axis_tlast``,    ``sg13g2_buf_4``              diff 1.4136
``m_axis_tvalid``, ``s_axis_tready``,
``scan_out``
``m_axis_tdata[61]``, ``m_axis_tdata[62]``       ``sg13g2_tielo``              diff 0.2992
================================================ ============================= ============

The LEF gives no partial metal area for the block's own wire from a pin to
these cells, so the chip's check counts only the chip's wires.

Clock
-----

``clk`` is the only clock, 7.30 ns in function and 40.0 ns in scan shift.
The block has its own tree. The mean arrival at the block's registers, with
the sign-off derates of 5% early and late, is:

======= ================= ========================================== ===============================
corner  mean arrival (ns) register nearest the mean, early and late   latest pin, late derate (ns)
======= ================= ========================================== ===============================
slow    2.175             2.021, 2.328                               2.513
typical 1.399             1.295, 1.502                               1.617
fast    0.954             0.881, 1.027                               1.112
======= ================= ========================================== ===============================

The last column is ``make check-clock`` (limit 2.7 ns, skew with OCV at
most 0.6 ns, 0.558 ns at the slow corner). The chip's tree must deliver ``clk`` to the solver's and the time
base's registers on the block's ports at the block's mean arrival, so the
block's ``clk`` pin must lead those registers by the mean arrival of each
corner. A chip tree that differs by some amount moves every port budget
below by that amount. The timing models give the same insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``
(without derates), as a table over the transition at ``clk``.

Port budgets
------------

The budgets are the time outside the block. They count from the clock edge
at the mean arrival at the block's registers, not from the ``clk`` pin:

====================================== ========= ========= ===================
ports                                  max (ns)  min (ns)  mode
====================================== ========= ========= ===================
``s_axis_tdata``, ``s_axis_tvalid``,   2.9       0.0       function
``s_axis_tlast``, ``m_axis_tready``
(input)
``s_axis_tready``, ``m_axis_*``        2.9       0.0       function
(output)
``tbase_step``, ``tbase_hold``         4.0       0.0       function
``scan_in``, ``scan_out``              1.825     0.0       function
``scan_in``, ``scan_out``              10.0      0.0       shift
``rst_n``                              0.0       -         both
====================================== ========= ========= ===================

``rst_n`` is asynchronous and is synchronized inside the block. Its release
must reach the two synchronizer flops within one period (7.30 ns in
function, 40.0 ns in shift), with no hold relation to ``clk``, and it must
be low for at least two cycles. Its fall clears ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast`` at once, not at an edge of ``clk``,
and no timing view carries that path. A solver that runs on through a reset
of the block alone must clear its registers of these three ports with the
same ``rst_n``. In shift the stream and time-base ports have no budget and
are bounded by the shift period alone.

The reset release is timed with a max delay of one period that ignores
clock latency, so its slack does not depend on the chip's clock tree. With
the ``rst_n`` budget of 0.0 ns and the hand-off SDC's driving cells, the
function mode leaves this slack at the block's ``rst_n`` pin:

======= ============= ===========
corner  netlist (ns)  model (ns)
======= ============= ===========
slow    4.608         4.607
typical 5.578         5.577
fast    6.128         6.127
======= ============= ===========

These figures come from ``make check-views``, which writes them to
``build/mme/reports/reset_release.txt``, together with the same read-back
at 0.3 ns and 2.5074 ns on every input (4.033 ns in the netlist and the
model at the slow corner with 2.5074 ns).

The block's constraints get the mean arrival from the sign-off tool at run
time, so the hand-off SDC files (``mme_MODE_CORNER.sdc``) carry it as
numbers, one file for each mode and corner. Each input delay is its
budget plus the arrival at the register nearest the mean (the late arrival
for ``-max``, the early one for ``-min``), and each output delay its budget
less that arrival. For example, the stream inputs at the slow corner have
``-max`` 5.2278 ns (2.9 + 2.3278) and ``-min`` 2.0213 ns. The header of
each file names its generator, the register and both arrivals. The files
use only standard SDC commands on ports and clocks, so they also constrain
an instance of the timing model.

Hold
----

The solver and the time base must register ``tbase_hold`` with the same
latency as the block (one register) and freeze at the same edges, so that
no beat transfers on either stream and no strobe is seen at a held edge.
The hold reaches every register, clock gate and SRAM of the block through
the root clock gate one cycle after it is sampled. Around a reset of the
block the time base must keep ``tbase_hold`` low, as the Reset section of
:doc:`interface` requires.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` high, through eight chains from
``scan_in[i]`` to ``scan_out[i]`` (677 flops each, 676 in chain 7). While
``scan_en`` is high the synchronized reset is inactive and the SRAMs are
disabled, so their contents survive a scan load. ``rst_n`` must still be
held high during shift, because it clears both synchronizer flops
directly, and they sit in chain 5. The stream and time-base inputs may
take any value during shift. The SRAMs' own BIST ports
are tied off. In function ``scan_en`` must be held low, as the function
constraints assume.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/mme/views``, after the final timing report
(``build/mme/reports/final_timing.txt``):

=========================== ==================================================
file                        content
=========================== ==================================================
``mme.gds``                 the final layout
``mme.lef``                 abstract: pins on their layers with their
                            antenna figures, supply pins on TopMetal1,
                            Metal1 to TopMetal1 closed over the block's
                            shapes
``mme.v``, ``mme.pg.v``     final netlist without fill, and with supply pins
``mme_pins.txt``            every signal pin with its edge, layer and centre
``mme_CORNER.spef``         extracted parasitics of the slow, typical and
                            fast corners
``mme_MODE_CORNER.sdc``     standalone constraints of function and shift at
                            each corner
``mme_CORNER_max.lib``      late timing model of the function mode at each
                            corner
``mme_CORNER_min.lib``      early timing model of the function mode at each
                            corner
=========================== ==================================================

The views and the flow's own reports read the kit's installed Liberty
files: ``sg13g2_stdcell`` revision 0.1.4 (dated 4 November 2025) and
``RM_IHPSG13_1P_256x64_c2_bm_bist`` revision 1.0.4 (dated 22 February 2023).
Sign-off reads the copy of the flow scripts' platform instead, whose
``sg13g2_stdcell`` files are revision 0.1.3 (dated 13 June 2025). That
copy's SRAM files state the same revision 1.0.4 and differ from the kit's
only in the output load limit, which they give as 6.4e-14 in picofarads.
The flow repairs in both revisions (:doc:`implementation`). The flow's
final report reads setup +0.014 ns at the slow corner and hold +0.032 ns
at the fast corner, where sign-off reads +0.149 and +0.059 ns. Both worst
paths lie inside the block.

Timing models
-------------

Each corner has a pair of models of the function mode, one cell ``mme`` in
each. The late model (``mme_CORNER_max.lib``) has the latest path from
``clk`` to each output, and the early model (``mme_CORNER_min.lib``) the
earliest. The chip's STA reads them as the max and min library of the
corner, so that setup is timed on the late model and hold on the early
one. In OpenSTA this is::

    read_liberty -corner slow -max mme_slow_max.lib
    read_liberty -corner slow -min mme_slow_min.lib

Tools that take a min and max library pair per corner or per analysis view
read them in the same way. Read alone, the late model gives an output hold
that is 0.10 ns optimistic at the slow corner.

The arcs are made as follows:

* ``write_timing_model`` gives the pins, their capacitance and the arcs at
  zero slew. ``flow/views.tcl`` then times every arc again in the same
  session, and each must match the written one at zero slew (checks and
  clock tree within 0.1 ps, clock-to-output at the second load point within
  0.1 ps) before it is replaced.
* Every arc is characterized at seven transitions from 0 to 2.5074 ns, the
  kit's ``max_transition`` at every corner. A setup or hold arc is a table
  over the transition at ``clk`` and at the data input, a clock-to-output
  arc over the transition at ``clk`` and the output load, and the clock
  tree arcs over the transition at ``clk``. A chip must keep its slews
  within that range, which the kit's own limit already requires.
* The setup and hold arcs are the same in both models and carry the
  block's sign-off derates (0.95 early and 1.05 late on cell and net
  delays, ``constraints/func.sdc``). For setup the data path inside the
  block is taken late and its clock insertion early, for hold the reverse.
  No factor on a check arc can stand in for them, because the arc is the
  data delay less the clock insertion, so the checks are timed with the
  derates in place. At the slow corner and zero slew this raises the setup
  arcs by 0.131 to 0.250 ns and the hold arcs by 0.124 to 0.155 ns.
* The clock-to-output and clock tree arcs are nominal. The chip must
  derate them as cell delays of the block's instance, 1.05 late and 0.95
  early (a global ``set_timing_derate -cell_delay`` does so), and must set
  no ``-cell_check`` derate on the instance, which would count the block's
  derates twice. The header of each model says the same. In the
  characterization session a port load smaller than the port's own wire
  capacitance did not change the delay of its driver, so the load
  dependence of each clock-to-output arc is taken from
  ``write_timing_model`` and moved by the difference that the path (early
  or late) and the ``clk`` transition make at the hand-off SDC's load of
  0.01 pF. The early model therefore has the load dependence of the latest
  path.
* The ``rst_n`` arc is a setup arc, the reset's delay to the synchronizer
  flops plus their recovery time (0.325 ns at the slow corner and zero
  slew), without the block's clock insertion. The chip must time it, as the
  hand-off SDC does, with a max delay that ignores clock latency. It has no
  hold arc.
* The models are written without any driving cell on their inputs,
  ``clk`` included, because ``write_timing_model`` counts an input's driver
  into every arc of that input. The chip's own drivers are then counted
  once.
* ``VDD`` and ``VSS`` are ``pg_pin`` groups (``primary_power`` and
  ``primary_ground``) with a ``voltage_map`` at the corner's voltage (1.08,
  1.20 and 1.32 V), and every signal pin names both as its related power
  and ground pin.

``make check-views`` reads each pair with the hand-off SDC as it stands
and holds it to the netlist, read with its SPEF and the same SDC, at the
ports. The largest differences of the model from the netlist are (worst
input and output setup and hold, and the reset release, in ps):

======= ================= ======================= =========================
corner  hand-off SDC      every input at 0.3 ns   every input at 2.5074 ns
======= ================= ======================= =========================
slow    -17.5 to +22.4    -3.4 to +3.7            -0.3 to +0.5
typical -14.3 to +16.6    -2.4 to +2.6            -0.3 to +0.3
fast    -10.1 to +11.4    -1.7 to +1.8            -0.4 to +0.4
======= ================= ======================= =========================

The check allows 50 ps. With the hand-off SDC's driving cells the
difference is larger than at a set transition. The arcs are characterized
with an ideal ramp on ``clk``, while the driving cell sees the block's RC
wire in the netlist and the model's lumped pin capacitance in the model.
At the slow corner the model then reads the output ``m_axis_tdata[4]``
22 ps later than the netlist for hold, and setup and hold move by about as
much in opposite directions.

Rebuilding and checks
---------------------

================================ =============================================
target                           what it does
================================ =============================================
``make report-final``            worst setup and hold slack and TNS of each
                                 mode and corner, with the worst input,
                                 output and internal path and their ends
``make views``                   every view above, each corner's SPEF, SDC
                                 and models from sessions of their own
``make check-views``             reads the netlist, each corner's SPEF and
                                 SDC in plain OpenSTA and holds every slack
                                 to the final report within 1 ps, and each
                                 corner's model pair, read as max and min
                                 library with the same SDC and derates, to
                                 the netlist within 50 ps at the ports, also
                                 with every input at 0.3 and 2.5074 ns, and
                                 writes the reset release report
``make check-views-bad``         the same read-back must reject a SPEF copy
                                 with one net's capacitance scaled, the slow
                                 model with the nominal arcs of
                                 ``write_timing_model``, the late slow model
                                 read as the early one, and the slow pair
                                 made flat at its zero-slew values and read
                                 with every input at 2.5074 ns
``make check-view-pins``         every netlist port is a LEF pin on its edge
                                 and layer with the antenna figure of its
                                 direction and in ``mme_pins.txt``, the
                                 models have the same pins and directions
                                 and the supplies as ``pg_pin`` groups, and
                                 the LEF keeps to its layers
``make check-view-pins-bad``     the same check must reject a LEF copy with
                                 one pin moved to another edge, a LEF copy
                                 without the figures of ``clk``, and an early
                                 model copy with ``VDD`` as an input pin
================================ =============================================
