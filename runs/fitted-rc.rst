Placement with extraction-fitted wire RC
========================================

The bring-up runs estimated wires with the RC of the technology LEF, which
describes an isolated wire (0.092 fF/um on Metal3). The kit's LibreLane
configuration carries per-layer values fitted to extracted blocks, with
about twice the capacitance (0.183 fF/um on Metal3) and three times the
resistance. Sign-off extracts the routed layout, so the LEF figures make
placement look better than the block is. The flow now reads the fitted
values from the kit at every stage (``set_wire_parasitics`` in
``flow/lib.tcl``).

Same RTL (commit f6ff52b) and floorplan, ``make place`` with 8 threads:

============================ ========= =========== ===========
wire RC                      WNS (ns)  TNS (ns)    utilization
============================ ========= =========== ===========
technology LEF               -0.11     -0.11       55.2%
kit's fitted values          -1.61     -277.65     57.1%
============================ ========= =========== ===========

Before ``repair_timing`` the fitted run read -3.84 ns on 935 endpoints.
After it, 655 endpoints fail. Grouped by the units at their ends:

====== ========= ==================================================
paths  worst ns  start and end
====== ========= ==================================================
120    -1.610    broadcast registers to the first multiplier stage
                 of the lanes
259    -1.015    lane accumulators through the rounding to the
                 current registers
105    -1.104    mechanics MAC, first multiplier stage
47     -1.092    predictor multipliers, first stage
43     -0.915    lane accumulators to the egress output register
25     -0.613    broadcast operand select
====== ========= ==================================================

.. code-block:: text

   -1.610  21  36  broadcast.coefficient_flat[64]_reg/Q -> gen_lane[3].lane_unit.partial_high[21]_reg/D
   -1.595  20  27  broadcast.operand[1]_reg/Q -> gen_lane[3].lane_unit.partial_high[23]_reg/D
   -1.285  22  32  broadcast.operand[7]_reg/Q -> gen_lane[1].lane_unit.partial_high[23]_reg/D

The broadcast register sits at the middle of the lane column and drives six
lanes spread over about 900 um, and the first multiplier stage behind it
is 18 to 23 gates deep, so wire and logic share one cycle. The rounding
stage has the same problem on the way back. These paths are fixed in the
RTL (``rtl-timing.rst``), not by the flow.

Not checked: clock tree, hold, routing. Timing is at the slow corner with
ideal clocks, function mode, 5% derates and 0.22 ns setup uncertainty.
