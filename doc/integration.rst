Integration notes
=================

These notes are for the chip team that places ``mme`` beside the network
solver and the simulation time base. The ports and their protocol are in
:doc:`interface`, and the floorplan in :doc:`floorplan`.

Outline and supplies
--------------------

The block is one flat macro with the die given in :doc:`floorplan`. Its
supply pins are the vertical TopMetal1 straps (VDD and VSS alternating,
5.0 um wide, every 50.4 um). Nothing of the block is drawn on TopMetal2,
which belongs to the chip. We assume the chip's TopMetal2 straps cross the
block's TopMetal1 straps and feed them at the crossings, and the static drop
of 3% per rail is judged with that assumption. At chip level the drop of the
chip grid adds to the block's, so the chip budget must leave the block its
share.

Pins
----

========================= ======= ======== ==================================
pins                      edge    layer    order
========================= ======= ======== ==================================
``s_axis_*``              west    Metal3   north half, ``flow/pin_order.tcl``
``m_axis_*``              west    Metal3   south half, ``flow/pin_order.tcl``
``clk``                   north   Metal4   middle of the edge
``tbase_step``,           north   Metal4   beside ``clk``
``tbase_hold``, ``rst_n``,
``scan_en``
``scan_in``, ``scan_out`` north   Metal4   west part of the edge
========================= ======= ======== ==================================

The solver abuts the west edge, and its pins must follow the same order,
which ``flow/pin_order.tcl`` gives from north to south.

Timing at the boundary
----------------------

* One clock, ``clk``: 7.30 ns in function, 40.0 ns in scan shift.
* The stream ports leave 2.9 ns outside the block for input and output
  delay, and the time-base inputs 4.0 ns. Every input reaches a register in
  its first cycle and every output leaves a register.
* The block's clock insertion delay is at most 2.7 ns. The solver and the
  time base are built to the same latency, so the port budgets count from
  the mean clock arrival at the block's registers.
* ``rst_n`` is asynchronous and is synchronized inside the block. It must be
  low for at least two cycles.

Hold
----

The solver and the time base must register ``tbase_hold`` with the same
latency as the block (one register) and freeze at the same edges, so that
no beat transfers on either stream and no strobe is seen at a held edge.
The hold reaches every register, clock gate and SRAM of the block through
the root clock gate one cycle after it is sampled.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` high, through eight chains from
``scan_in[i]`` to ``scan_out[i]``. While ``scan_en`` is high the block's
reset is inactive and the SRAMs are disabled, so their contents survive a
scan load. The SRAMs' own BIST ports are tied off.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/mme/views``: GDS, abstract LEF, the netlist with and without supply
pins, the SDC of both modes, the pin list, and the SPEF and Liberty timing
model of the slow, typical and fast corners, each corner from a session of
its own. :doc:`implementation` lists them. Two things need the chip team's
attention:

* The SDC of both modes sources the sign-off tool's ``sdc.tcl`` for the
  mean clock arrival at the block's registers. Without that file, the
  ``at_mean_arrival`` calls must be replaced by the block's arrival (2.29 ns
  at the slow corner in the second pass).
* The timing models leave out the clock port's driving cell, so the chip's
  own clock driver is counted once.

The views written by ``make views`` at commit 1c57c5e come from the
signed-off database (``runs/signed-off.rst``). Its margins are thin: setup
+0.008 ns at the slow corner on an SRAM read path, and hold +0.020 ns at the
fast corner on an SRAM data input. Both paths lie inside the block, so the
timing models, which describe only the boundary, do not show them.
