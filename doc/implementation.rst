Implementation after placement
==============================

The stages after placement are ``flow/scan.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, run by
``make scan``, ``cts``, ``route``, ``eco`` and ``finish``. Each reads the
database of the stage before and writes its own, and each is redone when
the content of its inputs changes. Figures of the runs are in ``runs/``.

Scan chains
-----------

The flops become scan flops at the floorplan (``sg13g2_sdfrbpq_1``), before
the power grid is built. The chains are stitched after placement by our own
odb script, so that their order follows the placement and neither stage of
the reset synchronizer ends a chain.

* Eight chains, one for each ``scan_in[i]`` and ``scan_out[i]``, with equal
  counts of flops (677 or 676 at commit f9e2d17).
* The flops are split by x into eight strips, chain 0 in the west, like the
  pins. Each chain runs south through the west half of its strip and back
  north through the east half, in bands of four rows that alternate in
  direction.
* Every flop's SCE joins the buffered ``scan_en`` net that also feeds the
  test enable of every clock gate, and ``repair_design`` builds the enable
  tree. Case analysis holds ``scan_en`` at 0 in function mode, so the case
  is lifted for that one command.
* ``scan_in[i]`` and ``scan_out[i]`` get a ``sg13g2_buf_4`` each at the north
  edge. The RTL ties ``scan_out`` low until the chains are stitched.

The synchronizer flops are the two flops whose reset is driven from
``rst_n`` through buffers alone. If one of them falls last in a chain, it is
moved one place up.

``make check-scan`` writes the scan netlist and shifts random bits through
every chain in Icarus with the kit's cell models, for the longest chain's
length plus 64 cycles. It fails for each chain whose ``scan_out`` differs,
and in the last 16 cycles it compares every flop with the bit it must hold,
so that it names the first wrong flop. The kit's
models switch Q in the same time step as the clock edge, which loses bits
behind a clock tree, so the bench annotates 1 ns from CLK to Q on every
flop. ``make check-scan-bad`` feeds position 300 of chain 3 from position
298 in a copy and succeeds only if that chain alone fails, at that flop.

Clock tree
----------

``clk`` enters at the middle of the north edge and drives the port
registers of ``tbase_hold`` and ``tbase_step``, the reset synchronizer and
the root clock gate. The tree is built below the root gate's output.

* Buffers ``sg13g2_buf_4``, ``_8`` and ``_16``, a ``sg13g2_buf_16`` at the
  root.
* Leaf clusters of at most eight sinks and 60 um in diameter, because the
  kit's fanout limit of 8 holds on clock nets too.
* A repeater every 200 um on the branches. With 100 um the tree met the
  skew limit but the SRAM pins reached 2.77 ns at the slow corner
  (``runs/backend-bringup.rst``).
* Clock nets route on Metal4 and Metal5.

The tree builder gives macros a tree of their own and balances it against
the registers only at the root. The SRAM clock pins are therefore taken off
the root gate's net before the tree is built. Afterwards each SRAM gets a
``sg13g2_buf_8`` beside its clock pin, in its channel, and that buffer is
tapped from the register tree. The tap is chosen by measurement: up to
eight nets from the nearest register leaf toward the root are tried, and
the SRAM keeps the one that brings its pin closest to the median register
arrival at the slow corner. Nets below the other clock gates are never
used, since their enables would gate the SRAM.

``make check-clock`` reads the arrival at every register and SRAM clock
pin on the final layout with extracted parasitics, one corner a session,
without derates, and fails where insertion exceeds 2.7 ns or skew exceeds
0.6 ns at any corner, or where an SRAM pin is unclocked. ``make
check-clock-bad`` puts SRAM 0's clock pin behind eight more
``sg13g2_buf_1`` in a copy of the final database, and succeeds only if the
check then fails at that pin (3.047 ns of insertion and 0.930 ns of skew on
the second pass).

SRAM pins
---------

An SRAM output may drive only 0.06 pF, and its net runs along the channel
to the capture flops at the mouth. Every SRAM output with loads gets a
``sg13g2_buf_4`` at its pin, in the channel.

The address, data, mask and enable registers each drive all six SRAMs, and
the SRAM inputs need about 1 ns of hold at the slow corner, which repair
pads with delay cells. Without buffers at the pins, those delay cells drove
the whole run and the SRAM inputs saw 2.3 ns slews against their 0.6 ns
limit. Every SRAM therefore gets a buffer for each input net at the pins,
driving at most eight pins (``sg13g2_buf_4`` for the mask nets, which
reach 16 and 48 pins of each SRAM, ``sg13g2_buf_2`` otherwise). Constant
pins and the clock pin are left alone.

Repair
------

After the tree, ``::clock_tree_built`` is set and the function-mode SDC is
read again, so that the port budgets count from the mean clock arrival at
the registers. Then, on placement estimates:

#. ``repair_design`` for slew, capacitance and fanout;
#. ``repair_timing -setup``;
#. ``repair_timing -hold`` at the slow and fast corners with a margin of
   0.04 ns;
#. ``repair_design`` once more for the nets of the delay cells, and hold
   again.

Cells that repair leaves in an SRAM channel join that channel's region, so
that the detailed placer keeps them beside the pins they serve.

Routing
-------

Global routing uses these capacity adjustments:

======== ==========
layer    adjustment
======== ==========
Metal1   0.80
Metal2   0.50
Metal3   0.25
Metal4   0.15
Metal5   0.10
======== ==========

Usage is about 30% overall, and only the mouths of the SRAM channels bind,
since every net that leaves the stack crosses them on Metal3 or Metal5.
With 0.65 on Metal2 and 0.5 on Metal3 they overflowed 206 times.

Once placement and the tree are done, the channel regions are dropped, so
that hold buffers and diodes can go right at the SRAM pins. Slew and hold
are repaired again on the global-route parasitics, and the touched nets are
routed again. Antennas are repaired at global route with a 10% margin, and
after detailed routing in up to two more rounds. The detailed router stops
after 30 rounds, and a block that still has violations then needs its
placement looked at.

ECO on the routed block
-----------------------

``flow/eco.tcl`` repairs what is left after detailed routing, in two
rounds that ``make eco`` runs one after the other. Round 1 reads the
routing stage's database and extracted parasitics (``6_route``) and writes
``6_eco1``; round 2 reads ``6_eco1`` with the parasitics extracted from its
routing and writes ``6_eco``. The SPEF files carry the capacitance times
1.12 at the slow corner and 0.88 at the fast one, as sign-off takes them.
Round 2 exists because round 1 can only estimate the wires of the nets it
changes: its own estimate ended at +0.001 ns of setup, and the same
database read -0.263 ns once routed and extracted.

Each round, in this order:

* setup without margin, by sizing and pin swaps only;
* in round 2, one ``sg13g2_buf_4`` after each driver on a still failing
  path that has no larger size and an output slew over 0.5 ns (an
  ``sg13g2_xor2_1`` driving 48 fF at 0.74 ns was the last 0.26 ns of the
  worst path), then sizing again;
* hold at the slow and fast corners with a margin of 0.03 ns;
* the driver of every net over its load limit, or over 2.0 ns of slew
  (80% of the kit's 2.507 ns), sized up within its family, for example
  ``sg13g2_nor4_1`` to ``sg13g2_nor4_2``. The margin is there because a
  450 um net of a ``sg13g2_nor4_1`` went from under the limit to 2.77 ns
  when the ECO routed other nets beside it (coupling 30 to 49 fF).

Larger setup and hold margins (0.05 and 0.10 ns) in a single round changed
three times the cells and five times the nets, and the detailed route took
4,075 s instead of 389 s.

* The unchanged cells are locked while the new and resized ones are
  legalized. The resizer's own buffering stops on the routed block
  (RSZ-0074: no tree from the global routes), hence the single buffers
  above, and buffer removal crashed it.
* ``repair_design`` is left out, because it counts antenna diodes as fanout
  and split routed nets that meet the limit without them; the family
  sizing above takes its place for slew and load.
* Extraction in the same session leaves diagonal patches on the wires that
  the detailed router refuses (DRT-1010), so each round reads the SPEF
  files written for its input database.

Every net whose pins changed, or whose cells moved or changed size, loses
its wires, and the incremental global and detailed routes connect them
again. Up to three rounds of antenna repair follow. A round that changes
nothing keeps the routing as it is. In the signed-off run
(``runs/signed-off.rst``) round 1 changed 350 cells and 872 nets (349 s of
detailed routing), and round 2 took out 23 buffers, added 7 and changed 29
cells and 211 nets (261 s).

The flow reads the kit's Liberty files (revision 0.1.4 of the standard
cells), while the sign-off tool reads the copy of the flow scripts'
platform (revision 0.1.3). The two differ in about 1,800 lines of delay
tables and in the capacitance ranges of about 200 pins. On the same database and SPEF the flow reads setup at the slow
corner up to about 0.23 ns worse than sign-off (-0.263 against -0.035 ns on
the worst path of the second pass), so repair in the flow's view leaves
margin in sign-off's, and a path that the flow cannot close can still pass
there.

Finish
------

``flow/finish.tcl`` fills the rows with plain fill cells
(``sg13g2_fill_1`` to ``_8``), because the kit's decap cells break its
Metal1 spacing rule, and writes the final database and DEF. KLayout streams
the GDS with the kit's technology file and layer map in place and the kit's
cell and SRAM layouts. ``make check-gds`` fails on any shape on TopMetal2 or
TopVia2, in any cell, and ``make check-gds-bad`` succeeds only if that check
rejects a copy with one rectangle on TopMetal2.

Hand-off views
--------------

``make views`` writes the views for chip integration into
``build/mme/views``:

================================== ==========================================
file                               content
================================== ==========================================
``mme.gds``                        the final layout
``mme.lef``                        abstract, pins on their layers, supply
                                   pins on TopMetal1, Metal1 to TopMetal1
                                   closed over the block's shapes
``mme.v``, ``mme.pg.v``            final netlist without fill, and with
                                   supply pins
``mme_pins.txt``                   every port with its edge, layer and centre
``mme_func.sdc``, ``mme_shift.sdc`` the constraints of both modes
``mme_CORNER.spef``                extracted parasitics, slow, typical, fast
``mme_CORNER.lib``                 timing model of the function mode
================================== ==========================================

Each corner's SPEF and timing model come from a session with that corner
alone. A session with several corners gives the fast model the slow
corner's clock-to-output, which hides hold misses at the chip. The model is
written from the function-mode SDC without its driving cells, because
``write_timing_model`` would count the clock port's driver into every arc
(0.10 ns at the slow corner). The kit has one set of extraction rules,
nominal only, so the slow SPEF carries its capacitance times 1.12 and the
fast one times 0.88, as sign-off takes them.

The handed-off SDC sources the sign-off tool's ``sdc.tcl`` for the mean
clock arrival, so the chip team needs that file or must replace the
``at_mean_arrival`` calls with the block's arrival.
