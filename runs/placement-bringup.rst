Placement bring-up
==================

These runs brought the flow up from synthesis to a placed database on the
RTL as it was being written, so the netlist changed between some of them.
Rows that compare two settings were run on the same netlist. Timing is at
the slow corner with ideal clocks, the SDC of function mode, 5% derates and
wire RC from the kit's technology LEF.

Fanout trees of drive-1 buffers
-------------------------------

The first placement of the RTL missed the clock by 7 ns. The worst path
ran from the slot register of the broadcast unit to its operand register
through 23 gates and seven ``sg13g2_buf_1`` stages that ``repair_design``
had built for the fanout limit of 8:

.. code-block:: text

   4  0.128  0.662  0.600  0.945 v fanout7980/X (sg13g2_buf_1)
   4  0.097  0.504  0.644  1.589 v fanout7958/X (sg13g2_buf_1)
   6  0.087  0.449  0.580  2.169 v fanout7957/X (sg13g2_buf_1)
                                -6.992   slack (VIOLATED)

Each stage cost about 0.6 ns. We added ``repair_timing -setup`` after the
first legalization, which resizes those buffers, and made global placement
timing-driven. Scan flops did not upset the timing-driven placer.

============================================ ========= ===========
placement                                    WNS (ns)  TNS (ns)
============================================ ========= ===========
``repair_design`` only                       -6.99     -2889.2
with ``repair_timing -setup``                -0.73     -8.5
timing-driven, with ``repair_timing``        -0.08     -0.23
============================================ ========= ===========

Capture flops in the wrong channel
----------------------------------

A trial global route (layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5) overflowed 2,410 times, nearly all vertically over the SRAMs.
The nets were the shared SRAM data register and the SRAM outputs. The
placer had put all 108 capture flops of SRAM 3 in the southern channel, two
SRAMs away, where Metal2 to Metal4 are blocked.

Regions that held each pair's capture flops in its own channel fixed the
outputs, but the detailed placer then failed (DPL-0036) on buffers that
repair had left in the halo rows and over the SRAMs, since it keeps every
non-member out of a region. Such cells now join a nearby capture region or
are moved just west of the stack before each detailed placement.

With the flops in the channels, global routing overflowed 14,561 times, and
the bank outputs (``inductance_flat``, ``shape_flat``) made up most of it.
The two banks of a pair send 216 to 256 nets west through a mouth of 342
tracks on Metal3 and Metal5. We moved the capture flops to a region at each
mouth, just west of the stack, and keep each channel for the cells on its
own SRAMs' pins. Then 190 to 246 nets cross a mouth, and global routing
finished without overflow in 35 s, against 6 to 15 minutes before.

The lane array then lost ground to the capture regions. At a placement
density of 0.60 the placer spread the multiplier of lane 3 into the rows
south of the stack, 1.4 mm from its registers, and one XOR drove 137 fF
with a slew of 1.76 ns. At 0.70 each lane stays together.

=============================== ========= ========= =========
same netlist                    WNS (ns)  TNS (ns)  overflow
=============================== ========= ========= =========
density 0.60, placement         -1.06     -6.9
density 0.60, global route      -1.33     -38.3     0
density 0.70, placement         -0.11     -0.11
density 0.70, global route      -0.40     -33.8     0
=============================== ========= ========= =========

The routed demand fell from 417,766 to 377,809 gcell tracks with the higher
density.

Result
------

From a clean build directory, ``make synth floorplan place``, the early
sign-off run and both floorplan checks took 3 min 59 s (8 threads) on the
RTL of commit f6ff52b. The early run gave SIGNOFF PARTIAL, with lock,
constrained, exceptions and sdc passing in both modes, and two runs gave the
same slack.

================================= ====================
figure                            value
================================= ====================
cells, all                        37,768
logic cells, without buffers      35,927
flip-flops                        4,823
clock gates                       91
standard-cell area, synthesized   584,767 um2
core                              1855.20 x 1236.06 um
utilization, placed               55.2%
WNS, placed (LEF wire RC)         -0.11 ns
TNS, placed (LEF wire RC)         -0.11 ns
================================= ====================

What was not checked
--------------------

* The wire RC came from the kit's technology LEF, which models an isolated
  wire (about 0.09 fF/um on Metal3). The next run (``fitted-rc.rst``)
  replaced it with the kit's extraction-fitted values.
* No clock tree, so hold, the SRAM input hold of 1.05 ns (DIN) and 0.85 ns
  (ADDR), insertion delay and skew are not judged yet.
* Global routing was a trial outside the flow. Detailed routing was not run.
* The scan chains are not stitched, so 9,644 scan inputs float and are
  counted apart by the constraint check.
