Floorplan
=========

The floorplan follows the data flow. The six SRAMs form one stack on the
east side of the core, the lane array lies just west of it, and the stream
ports are on the west edge, so that operands, tables and results move from
west to east and back along short paths. The time base, reset, scan and
the clock enter from the north edge, near the middle of the block.

The floorplan script finds every object by query (the SRAM instances by
their master, the capture flops by the nets on the SRAM outputs) and
derives every size from the synthesized netlist, so the same script serves
each RTL release.

Core size
---------

Utilization counts standard cells and SRAMs over the core. The
specification starts the block at 53% with a rectangular outline of about
1.5:1 (width to height), fixed at RTL freeze. The outline is derived from
the cell area at the floorplan of the frozen RTL (commit f9e2d17), after
scan replacement and the tie cells, because those are the cells that
placement starts from.

=================================== ====================
item                                value
=================================== ====================
standard cells at the floorplan     698,653 um2
SRAMs, 6 x 784.48 x 118.78 um       559,083 um2
core area at 53%                    2,373,087 um2
core, 1.5:1                         1886.88 x 1258.74 um
die                                 1907.04 x 1281.42 um
=================================== ====================

The width is rounded to whole sites (3,931 of 0.48 um) and the height to
whole rows (333 of 3.78 um), which gives 2,375,091 um2 and 53.0% at the
floorplan. The die adds 10.08 um (21 sites) on each side and 11.34 um (3
rows) at the top and bottom for the pins. ``flow/floorplan.tcl`` sets the
outline, writes the figures to ``reports/floorplan_size.txt``, and stops if
the starting utilization of a later netlist moves more than two points from
53%. Should the SRAM stack ever be taller than the core less 20 rows, the
script raises the core height and says so.

Before the freeze, the core was sized from the synthesized area with an
allowance of 15% (1866.24 x 1243.62 um). Scan replacement and the tie
cells of the flops without reset took more than that, and the block stood
at 54.2% at the floorplan. The routed block is at about 61%, since the
clock tree, the SRAM pin buffers and repair add about 20% to the cell
area.

SRAM stack
----------

The SRAMs are placed as three pairs, flush with the east core edge. In each
pair the lower SRAM is mirrored (MX) and the upper one upright (R0), so
that the pins of both, which are all on the macro's bottom edge, face a
shared horizontal channel. The channels open west toward the lane array.

* A channel is 19 rows high (71.82 um), and its edges sit on row boundaries
  so that it holds whole rows.
* A pair is 309.38 um high, and pairs repeat every 83 rows (313.74 um). The
  backs of adjacent pairs are 4.36 um apart, because the kit wants 1.8 um of
  p-well between the n-wells of two SRAMs (NW.b1). At 82 rows they were
  0.58 um apart, and sign-off's DRC found 2,848 violations
  (``runs/first-pass.rst``).
* The stack is 936.86 um high and centred on the core height, which leaves
  160.94 um of rows above and below it. Its west edge is at x = 1112.48 um.
* SRAM 0 is the lower SRAM of the southern pair and SRAM 5 the upper SRAM of
  the northern pair. SRAMs 4 and 5 (the shapes) therefore share the northern
  channel.

=========== ===== ======================== =====================
pair        slot  SRAM                     channel (y, um)
=========== ===== ======================== =====================
0 (south)   lower 0, MX                    291.06 to 362.88
0 (south)   upper 1, R0
1           lower 2, MX                    604.80 to 676.62
1           upper 3, R0
2 (north)   lower 4, MX                    918.54 to 990.36
2 (north)   upper 5, R0
=========== ===== ======================== =====================

Every SRAM has a halo of 10 um to the west and east and of one row (3.78 um)
to the north and south, and the rows under the halos are cut. The row along
the pin edge stays free for pin escape, and the west halo keeps cells off
the corners of the channel mouths.

Channels and capture regions
----------------------------

Each channel is a placement region that holds only the cells on its own
SRAMs' pins: the tie cells of the test inputs and ``A_DLY``, and the enable
gates. Random logic stays out, so the pins keep their tracks. Inputs that
are shared by all six SRAMs (address, data, mask and write registers) join
no region.

The capture flops of a pair sit in a region at the mouth of its channel,
just west of the stack, 100 um wide and 300 um high, centred on the
channel. This is a change from the plan, which put them inside the channel,
and we made it for routing:

* Inside the channel, the two banks of a pair send 216 to 256 outputs west
  through the mouth on top of the SRAM inputs, and the mouth carries only
  342 tracks on Metal3 and Metal5 over its 71.82 um. Global routing then
  overflowed in 14,561 places, mostly on the bank outputs.
* At the mouth, only DOUT and the SRAM inputs cross it, 190 to 246 nets a
  pair, and global routing has no overflow.
* DOUT then runs up to about 800 um along the channel. The capture paths
  keep 0.91 ns of slack at placement, against the 0.9 ns that the plan
  expected with the flops beside the pins.

Left free, the placer pulled all 108 capture flops of SRAM 3 into the
southern channel, and their DOUT nets crossed two SRAMs, which block Metal2
to Metal4. The regions are found by query: the capture flops are the loads
of each SRAM's ``A_DOUT`` nets, and the channel cells are the other cells
on nets of no more than 20 pins that reach only that pair.

The detailed placer keeps every cell out of a region that it does not
belong to. Before each detailed placement, cells that global placement or
repair left in a capture region join it, and cells left in a channel or
over an SRAM are moved just west of the stack.

Pins
----

The stream pins are on Metal3 on the west edge, in the order of
``flow/pin_order.tcl``, which also goes to the chip team. The ingress is
centred on the north half of the edge and the egress on the south half.

========================== ======= ======== ======================================
pins                       edge    layer    place
========================== ======= ======== ======================================
``s_axis_*`` (67)          west    Metal3   y = 1099.56 down to 822.36 um, 4.20 um
                                            apart, centred on 3/4 of the height
``m_axis_*`` (67)          west    Metal3   y = 459.06 down to 181.86 um, 4.20 um
                                            apart, centred on 1/4 of the height
``clk``                    north   Metal4   x = 953.76 um, the middle of the edge
``tbase_hold``,            north   Metal4   west of ``clk`` in this order, 4.80 um
``tbase_step``,                             apart, down to x = 934.56 um
``scan_en``, ``rst_n``
``scan_in[i]``,            north   Metal4   x = 70.08 to 869.76 um, chain by
``scan_out[i]``                             chain, evenly spread
========================== ======= ======== ======================================

The hold and strobe pins sit beside the clock, so that their port registers
and the root clock gate are near the root of the tree.

Power grid
----------

The grid has three levels, and nothing is drawn on TopMetal2, which belongs
to the chip.

* Metal1 rails, 0.44 um wide, along every row.
* TopMetal1 vertical straps, 5.0 um wide, alternating VDD and VSS every
  50.4 um. They are the block's supply pins, and the rails reach them
  through via stacks at every crossing.
* Metal5 horizontal straps across each SRAM, 2.0 um wide, alternating VDD
  and VSS every 10 um. They cross the SRAM's upright Metal4 supply pins
  (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps above.
  ``VDD!`` and ``VDDARRAY!`` both go to VDD.

There are no Metal5 straps over the standard cells. They would run parallel
to the rails and could reach them only through the TopMetal1 straps, and
pdngen leaves the rails beside such straps unconnected (PDN-0179). Every
supply pin of every instance is checked to be on its net, and
``check_power_grid`` must pass on both nets.

Routing
-------

Signals route on Metal1 to Metal5. The tracks on every routing layer are
0.48 um apart in x and 0.42 um in y, the grid of the kit's cells, in place
of the LEF pitches.

Spare cells
-----------

The block carries spare cells in the base layers, so that a late fix can
be made on the metal layers alone. ``flow/scan.tcl`` adds them after the
chains are stitched, so that no spare flop joins a chain, and ahead of the
legalization that ends the stage. Their inputs are tied and their outputs
left open.

Each group holds one cell of each kind below. The mix covers the fixes we
expect in this block: an inversion, a buffer for a long wire, a gate in an
enable or a condition, a select, and a register, which is the scan flop
that every register of the design uses.

======= ==================== ========= ==========================================
kind    cell                 area, um2 inputs
======= ==================== ========= ==========================================
inv     ``sg13g2_inv_2``          7.26 A low
buf     ``sg13g2_buf_2``          9.07 A low
nand2   ``sg13g2_nand2_1``        7.26 A, B low
nor2    ``sg13g2_nor2_1``         7.26 A, B low
a21oi   ``sg13g2_a21oi_1``        9.07 A1, A2, B1 low
o21ai   ``sg13g2_o21ai_1``        9.07 A1, A2, B1 low
mux2    ``sg13g2_mux2_1``        18.14 A0, A1, S low
flop    ``sg13g2_sdfrbpq_1``     63.50 D, SCD, SCE low, RESET_B high, CLK on
                                       the clock tree
tiehi   ``sg13g2_tiehi``          7.26 none, output open
tielo   ``sg13g2_tielo``          7.26 none, output open
======= ==================== ========= ==========================================

The 19 tied inputs of a group hang on three ``sg13g2_tielo`` of at most six
loads each and one ``sg13g2_tiehi``, which keeps every tie net within the
kit's fanout limit of 8. A group takes 145.15 um2 of spare cells and
29.04 um2 of ties.

The groups sit on a grid of 9 columns and 7 rows over the core. The column
pitch of 218.48 um divides the rows west of the SRAM stack (from the core
edge to the SRAMs' west halo) into five columns, and the row pitch of
179.82 um is the core height over seven. A group is laid out around each
grid point in rows of at most 24 um and then legalized. The 20 points
within 12 um of the stack are skipped, which leaves 43 groups: 35 west of
the stack and four in each strip of rows above and below it.

=================================== ===================
item                                value
=================================== ===================
standard cells at scan, no spares   748,670 um2
spare cells, 43 x 10                6,241.5 um2
input ties, 43 x 4                  1,248.3 um2
spares and ties                     7,489.8 um2, 1.00%
leakage, typical corner             87 nW
=================================== ===================

The leakage is the Liberty figure of each cell at the typical corner,
times the count. A cell is named ``spare_<kind>_<column>_<row>``, with
column 0 in the west and row 0 in the south, and its group's ties are
``spare_tie_<column>_<row>_<n>`` on nets ``spare_tie_net_<column>_<row>_<n>``.

Protection
~~~~~~~~~~

Every spare except the flops, every tie cell of a group and every tie net
is dont_touch in the database, so repair at every stage and the ECO's
sizing and buffering leave them alone. The flops cannot be
dont_touch, because the tree builder stops on such a flop (ODB-0370). With
their data and scan inputs tied, they start no path and end no path that
repair or the ECO would work on. The constraint check counts their tied
inputs, which STA lists as unconstrained endpoints, instead of failing on
them.

Spare clock
~~~~~~~~~~~

The spare flops are clocked like registers, so that they are timed and
ready. Each joins the nearest register leaf of the tree that has room
under the kit's fanout limit of 8 (``flow/cts.tcl``), and most of those
leaves lie below unit clock gates. A fix that uses a spare flop whose leaf
is gated by another unit's enable connects its clock to a leaf of the
right branch. A full leaf takes no ninth load, so such a fix drives the
flop's clock from a spare buffer of the same group, fed from a nearby net
of that branch.

Until release 1.3 the spares hung on the root clock gate's net, and the
tree builder gave them leaves of their own. They lie far apart, so in
release 1.2 the root gate drove 431 registers through 216 tree buffers,
against 388 through 180 in release 1.1, and one spare hung 990 um from its
branch buffer and made the latest pins of the tree
(``runs/release-1.3.rst``). ``make report-power`` read 5.607 mW in those
buffers (4.596 mW in release 1.1) and 0.253 mW in the 602 spare cells and
ties, nearly all of it the spare flops' clock pins, about 1.26 mW of
sign-off's 40.38 mW on the workload. On the workload's states the spares
and ties leak 79 nW.

Distance to a spare
~~~~~~~~~~~~~~~~~~~

A fix that puts a spare gate into a register path adds the gate and a
detour to the spare and back. We measured that cost on a trial of the scan
and clock-tree stages with the spares, run on the release 1.1 placement,
at the slow corner on the fitted wire estimates: a register's Q was wired through a spare to its own D, for 28
registers of each kind at 10 to 300 um from four groups spread over the
block, and the delay beyond the register's own clock-to-Q was fitted to a
line.

============ ================ ==============
spare        fixed part, ns   per um, ps
============ ================ ==============
inv_2        0.126            1.74
nand2_1      0.169            2.73
a21oi_1      0.232            2.71
============ ================ ==============

On the release 1.1 final layout, with the slow SPEF of its final timing
report, the setup slack at the 5,412 register data pins has a lower quartile of 0.983 ns and a median
of 2.625 ns. A patch through an ``a21oi_1`` then fits in a lower-quartile
path up to (0.983 - 0.232) / 0.00271 = 277 um from the register, and we
hold every register to 250 um from a spare of each kind, a tenth less for
routing detours. At the median slack the same patch reaches 880 um. The
grid gives a largest distance of 209.4 um (centre to centre, Manhattan) on
release 1.4's final layout (``make report-spares``).

``make report-spares`` reads ``6_final.odb`` or ``SPARES_DB`` and writes
``reports/spares.txt``: each kind with its count and the largest distance
from a register to its nearest unused spare, then every spare with its
location. It fails if the database has no spares, a kind is missing or used
up, an input floats, a spare flop's clock is not a clock net, a
combinational spare has lost its dont_touch, or a distance is over
``SPARES_LIMIT`` (250 um). ``make report-spares-bad`` runs it on
``3_place.odb``, which has no spares, and succeeds only if it fails there.

Floorplan check
---------------

``make check-floorplan`` holds the placed database and the flow settings to
the floorplan:

* utilization between 48% and 58% after placement;
* the three pairs with the lower SRAM MX and the upper R0, a channel of 60
  to 80 um, and every SRAM flush with the east core edge;
* a halo on every SRAM, with no row and no cell inside it;
* every stream pin on Metal3 on the west edge, in its half and in the order
  of the pin list, the north pins on Metal2 or Metal4, and ``clk`` within
  10% of the middle of the edge;
* signal routing on Metal1 to Metal5, supply pins on TopMetal1, no signal
  pin above Metal5 and no shape on TopMetal2;
* eight scan chains in the flow settings (``scan_chain_count``).

``make check-floorplan-final`` holds the final database to the same items
but utilization, so that the keep-outs see every cell that the tree, the
repairs, the ECO and the fill placed. On that database it also requires
routed signal nets, none of them with a wire above Metal5, and eight chains
stitched, each from its ``scan_in`` port to the scan input of a flop and
from a flop to its ``scan_out`` port. ``make signoff`` runs both checks.

``make check-floorplan-bad`` turns the lowest SRAM upright and moves
``m_axis_tvalid`` to the north end of the west edge in a copy of the
placed database, reads it with a copy of the flow settings that sets seven
chains, and succeeds only if the check names all three faults.
``make check-floorplan-final-bad`` cuts chain 3 at its ``scan_in`` port,
adds a signal wire on TopMetal1 and moves a cell into the lowest SRAM's
halo in a copy of the final database, and succeeds only if the final check
names all three.
