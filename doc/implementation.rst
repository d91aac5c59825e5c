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

``clk`` enters at the middle of the north edge and drives the root clock
gate and a branch for the three free-running registers (the ``tbase_hold``
port register and both stages of the reset synchronizer). The tree is built
below the root gate's output.

* ``sg13g2_buf_16`` on the trunk and the branches, ``sg13g2_buf_8`` for
  the leaf clusters. Left to itself the builder drove the leaves with
  ``sg13g2_buf_16`` too, and they took 10.5 of the 18.8 mW of clock power
  in release 1.0. ``sg13g2_buf_4`` leaves saved 0.3 mW more but brought the
  latest register to 2.66 ns, too near the 2.7 ns insertion limit
  (``runs/power-baseline.rst``).
* Leaf clusters of at most eight sinks and 60 um in diameter, because the
  kit's fanout limit of 8 holds on clock nets too.
* A repeater every 200 um on the branches. With 100 um the tree met the
  skew limit but the SRAM pins reached 2.77 ns at the slow corner
  (``runs/backend-bringup.rst``).
* Clock nets route on Metal4 and Metal5.

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

The free-running registers are taken off ``clk`` before the tree is built.
Left on it, the tree builder balanced them against the gated tree with 21
``sg13g2_buf_16`` delay buffers in series, the longest chain of the block
and one on which the hold of the reset release depends. After the build
they hang on a ``sg13g2_buf_4`` beside them, fed from ``clk`` through a
short chain of the kit's delay cells. The chain is chosen by measurement at
the slow corner: ``sg13g2_dlygate4sd3_1`` cells are added until the branch
passes the median register arrival, and the last one is tried again as an
``sg13g2_dlygate4sd1_1`` and an ``sg13g2_dlygate4sd2_1``. The branch aims at
the median because the hold register faces a port, and sign-off holds port
registers within 300 ps of the mean arrival at every corner.

SRAM clocks
~~~~~~~~~~~

The tree builder gives macros a tree of their own and balances it against
the registers only at the root. The SRAM clock pins are therefore taken off
the root gate's net before the tree is built. Afterwards each SRAM gets a
``sg13g2_buf_8`` beside its clock pin, in its channel, and that buffer is
tapped from the register tree. Nets below the other clock gates are never
used, since their enables would gate the SRAM.

The SRAMs are clocked early on purpose. Their read path and the hold at
their inputs bind, while their input setup has slack to spare:

* A read launches at the SRAM clock pin (5.46 ns clock to output at the
  slow corner) and is captured by a register. Every picosecond that the
  SRAM clock arrives before the register clock is setup slack on the read
  path.
* The address, data, mask and enables are launched by registers and
  captured at the SRAM, so an early SRAM clock gives their hold the same
  amount and takes it from their setup. On the layout signed off at commit
  1c57c5e the least setup slack at an SRAM input was 2.04 ns (``A_BM``,
  from ``mask_low_q``), against 5.46 ns of read path, so the inputs allow
  a lead of about 2 ns.
* The skew limit of 0.6 ns holds over registers and SRAMs together, so an
  SRAM may arrive at most 0.6 ns before the latest register. We keep 0.12
  ns of that as a guard. Routing widened the lead by another 0.08 ns in
  release 1.0 (0.48 ns at the tree, 0.559 ns on the final layout), so the
  tree aims 0.08 ns short of the guarded limit.

The skew limit therefore binds, and each SRAM keeps the earliest tap whose
estimated arrival is no more than 0.40 ns before the latest register,
trying up to eight nets from its nearest register leaf toward the root.
The chosen taps are in ``build/mme/reports/cts_sram_leaves.txt``.

``make check-clock`` reads the arrival at every register and SRAM clock
pin on the final layout with extracted parasitics, one corner a session,
with the derates of the constraints (0.95 early, 1.05 late, on cells and
nets). The insertion delay is the latest late arrival. The skew of two
pins is the late arrival of one less the early arrival of the other, less
the pessimism of the path that they share (the late less the early
arrival at the output of the last driver on both paths, as OpenSTA's
CRPR). The check reports it for the latest and the earliest pin and as the
worst pair over the whole tree, which it finds at each driver where paths
part, and fails where insertion exceeds 2.7 ns or the worst pair exceeds
0.6 ns at any corner, or where an SRAM pin is unclocked. ``make
check-clock-bad`` puts SRAM 0's clock pin behind eight more
``sg13g2_buf_1`` in a copy of the final database, and succeeds only if the
check then fails at that pin.

Skew with OCV
~~~~~~~~~~~~~

Because the skew limit holds with OCV, the tree is trimmed to a floor: no
clock pin may arrive, early, before the latest pin's late arrival less the
root gate's pessimism less a target under 0.6 ns. Release 1.3's tree was
balanced on nominal arrivals and read 0.758 ns (``runs/release-1.3.rst``).
Four steps bring it under the limit:

* Each SRAM tap drives the run to its channel through a ``sg13g2_buf_8``
  of its own beside the tap's driver. The wires of four SRAMs on one net
  had made its registers the latest of the tree (64 ps).
* The spare flops are taken off before the tree is built, and each then
  joins the nearest register leaf with room under the fanout limit. Left
  to the tree builder, one hung 990 um from its branch buffer and made the
  latest pins, and on buffers of their own (commit 7cc0188) three broke
  sign-off's clock slew limit. The root gate's own leaves were too few
  (the nearest with room lay up to 1,396 um away), so gated leaves take
  spares too. An ECO that uses a spare flop connects its clock to the leaf
  that it needs.
* Unit clock gates whose earliest pin lies below the floor at a target of
  0.50 ns get ``sg13g2_buf_2`` cells before their clock input, as many as
  keep their own latest pin under the tree's latest.
* ``flow/clock_trim.tcl`` trims again before ECO rounds 1 and 2, on the
  extracted wires of the round's input, with a target of 0.55 ns, because
  routing moved the skew by up to 0.1 ns from the tree stage's estimate. A
  branch below the floor gets ``sg13g2_buf_1`` cells in front, at the
  highest point where its own latest pin stays under the latest untrimmed
  pin, and a cell that puts a branch after that pin is taken off again.
  The session holds the slow corner alone, as ``make check-clock`` does:
  OpenSTA derates slews too, so the early arrival is not the late one
  times 0.95 / 1.05 (SRAM 0 read 1.790 ns early against 1.849 ns by that
  ratio). The trim writes a list of the cells and nets that it made or
  changed. The ECO round legalizes those cells and makes each listed net
  again in its own session, with the same name, type and pins, because
  its incremental router takes up only a net made in that session or one
  whose pins move to another GCell there, and routes them with the nets
  that it changed itself. Each ECO round and the load stage stop the flow
  on a net with two or more pins and no wire (``flow/wires.tcl``).

The SRAMs keep their taps by the nominal lead above, and the trim lifts
any that falls below the floor.

On release 1.4's final layout (build F, ``runs/release-1.4.rst``) ``make
check-clock`` reads:

======= ========= ==========
corner  insertion worst pair
        (ns)      (ns)
======= ========= ==========
slow    2.513     0.558
typical 1.617     0.368
fast    1.112     0.265
======= ========= ==========

At the slow corner the worst pair is a lane register early against an
egress register late, and the two share only the path to the root gate
(0.071 ns of pessimism). The tree stage delayed four gated branches; the
trim added five ``sg13g2_buf_1`` before ECO round 1, and before round 2
took one off and added one a level up.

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
the registers. Then, on placement estimates and at the four corners of the
ECO below:

#. ``repair_design`` for slew, capacitance and fanout;
#. ``repair_timing -setup`` to a margin of 0.3 ns, because setup read about
   0.6 ns worse at global route than here and the routed ECO recovered
   0.4 ns of it in the run of commit 1c57c5e;
#. every ``sg13g2_buf_1`` rebuffer that drives another one is removed, and
   setup is repaired again without the buffering move, which otherwise
   strings new chains (ten in series, 1.1 ns, on one speed path);
#. ``repair_timing -hold`` with a margin of 0.04 ns;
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
that hold buffers and diodes can go right at the SRAM pins. Slew is
repaired again on the global-route parasitics, and hold only where it
fails, and the touched nets are routed again. With the tree stage's hold
margin of 0.04 ns the buffers for 138 endpoints went into the SRAM channel
mouths, where the incremental router was still removing overflow after 25
minutes. The ECO repairs hold to its margin on the extracted wires instead.
Antennas are repaired at global route with a 10% margin, and after
detailed routing in up to two more rounds. Both the antenna repair and the
incremental routes leave overflow to the detailed router
(``-allow_congestion``), because removing it in FastRoute took over 20
minutes for one antenna iteration. The detailed router stops after 30
rounds, and a block that still has violations then needs its placement
looked at.

ECO on the routed block
-----------------------

``flow/eco.tcl`` repairs what is left after detailed routing, in five
rounds that ``make eco`` runs one after the other. Rounds 1 to 4 repair
timing. Each reads the database and the extracted parasitics of the one
before (``6_route``, ``6_eco1`` to ``6_eco3``) and writes its own
(``6_eco1`` to ``6_eco4``). The SPEF files carry the capacitance times
1.12 at the slow corner and 0.88 at the fast one, as sign-off takes them.
A round only estimates the wires of the nets it changes: in the run of
commit 1c57c5e round 1 ended at +0.001 ns of setup in its own estimate and
at -0.208 ns once routed and extracted, so the next round starts from the
extracted wires. A round that finds nothing to repair keeps the routing.
Rounds 1 and 2 start from the clock trim of their input (Clock tree, Skew
with OCV).

Each timing round, in this order:

* in rounds 2 to 4, on the paths that still fail, the single buffers in
  series behind a buffer of at least their size are taken out, and one
  ``sg13g2_buf_4`` is put after each driver that has no larger size and an
  output slew over 0.5 ns (an ``sg13g2_xor2_1`` driving 48 fF at 0.74 ns
  was the last 0.26 ns of a worst path);
* setup to a margin of 5 ps, by sizing and pin swaps in rounds 1 and 2 and
  by sizing alone in rounds 3 and 4. A swap moves two nets to other pins
  and both are routed anew; in the third round of the first release 1.1
  run, seven swaps gave +0.014 ns in the resizer's view and -0.239 ns once
  routed, and no round was left to correct them;
* hold with a margin of 0.03 ns;
* the driver of every net over its load limit, or over 2.0 ns of slew
  (80% of the kit's 2.507 ns), sized up within its family, for example
  ``sg13g2_nor4_1`` to ``sg13g2_nor4_2``. The margin is there because a
  450 um net of a ``sg13g2_nor4_1`` went from under the limit to 2.77 ns
  when the ECO routed other nets beside it (coupling 30 to 49 fF).

A last stage (``flow/eco_load.tcl``, ``make eco-load``) follows the diode
round on its extracted wires. A diode counts as load, and in release 1.4's
build C the one on ``broadcast.operand[8]`` put its register at 300.5 fF
against 300, so the driver of every pin over a load or slew limit is
sized up within its family. Every other cell stays locked while the stage
legalizes, the nets of the changed cells are routed again, and antennas
are repaired as in the rounds (the resized register's scan input, a
broadcast net, came out at a ratio of 281.7 on Metal3 before they were).

Repair works on four corners, the kit's slow and fast views and the flow
scripts' platform copies of the cell views that sign-off reads
(``slow_platform``, ``fast_platform``), from the clock tree on. The kit's
views are revision 0.1.4, the platform's 0.1.3. They differ in about 1,800
lines of delay tables and in the capacitance ranges of about 200 pins, and
on the layout of commit 1c57c5e the kit's view read setup 0.159 ns worse
and fast hold 0.033 ns worse than sign-off. The SRAM views of both
revisions differ only in the output load limit, which the platform copy
gives as 6.4e-14 in picofarads (repair_design stops on it, RSZ-0169), so
the platform corners read the kit's SRAM views.

Larger setup and hold margins (0.05 and 0.10 ns) in a single round changed
three times the cells and five times the nets, and the detailed route took
4,075 s instead of 389 s.

* The unchanged cells are locked while the new and resized ones are
  legalized. The resizer's own buffering stops on the routed block
  (RSZ-0074: no tree from the global routes), hence the single buffers
  above, and buffer removal crashed it, so buffers are taken out by hand.
* ``repair_design`` is left out, because it counts antenna diodes as fanout
  and split routed nets that meet the limit without them. The family
  sizing above takes its place for slew and load.
* Extraction in the same session leaves diagonal patches on the wires that
  the detailed router refuses (DRT-1010), so each round reads the SPEF
  files written for its input database.

Every net whose pins changed, or whose cells moved or changed size, loses
its wires, and the incremental global and detailed routes connect them
again. Up to three rounds of antenna repair follow.

Round 5 adds diodes only. ``check_antennas`` credits a gate's net with its
driver's diffusion on every layer, while the kit's deck, run without its
diode credit (``flow/probe_antenna.sh``), counts the metal up to the layer
where the driver joins. On the layout of commit 1c57c5e that deck listed six
gates on three nets at ratios of 200.2 to 200.7 against 200, which
``check_antennas`` and sign-off passed. Round 4's layout is therefore
streamed and run through that deck, and each cell under a listed gate gets
an ``sg13g2_antennanp`` on every input net, placed beside it. On the layout
of commit 1c57c5e this added 9 diodes for the 3 listed cells, and the deck
then listed none.

Finish
------

``flow/finish.tcl`` fills the rows with plain fill cells
(``sg13g2_fill_1`` to ``_8``), because the kit's decap cells break its
Metal1 spacing rule, and writes the final database and DEF. Before that it
renames every net that has the name of an instance, because a SPEF reader
takes ``NAME:PIN`` of such an instance for a node of the net. In release
1.0 the clock-tree stage named the nets of the free-running branch like
their delay cells, and sign-off's parasitics check found three of them
without parasitics. They are now named ``free_clock_delay_N_net``, and the
renaming is kept as a guard. KLayout streams
the GDS with the kit's technology file and layer map in place and the kit's
cell and SRAM layouts. ``make check-gds`` fails on any shape on TopMetal2 or
TopVia2, in any cell, and ``make check-gds-bad`` succeeds only if that check
rejects a copy with one rectangle on TopMetal2.

Repeatable builds
-----------------

A build repeats exactly only at one thread count, so every stage runs at
the pinned 8 threads (``PINNED_THREADS`` in the Makefile, ``THREADS`` in
``flow/setup.tcl``). ``THREADS`` can give another count for a trial. The
count is part of every stage's stamp, so such a build reruns every stage,
and its logs and reports say ``threads N (not the pinned 8: not a release
run)``. ``make signoff`` refuses ``--record`` and ``--release`` for it.

After every stage the database is written as DEF and reduced to a
fingerprint (``flow/fingerprint.tcl`` and ``flow/fingerprint.py``): each
section's statements sorted and hashed, so that components carry master,
location and orientation, nets their routed shapes, and dates and paths
drop out. The synthesized netlist, the routing stage's slow SPEF and the
antenna probe's list are hashed as text without their header dates.
``make compare-builds OTHER=DIR`` compares two builds stage by stage and
names the first statement that differs, and ``make compare-builds-bad``
must see it reject the tree stage with one cell moved by a site.

Two builds of the release 1.1 flow, one in a working folder and one in a
clean clone, routed differently. Their first difference was one cell's
orientation after the tree stage, and the tree stage's logs were equal up
to its last ``optimize_mirroring`` (18,756 cells mirrored in one, 18,755 in
the other). Run again, the stage gave 18,756 when started from an
interactive shell and 18,755 when started with a minimal environment
(``env -i``), and the database that it passed to ``optimize_mirroring`` was
the same to the byte in both. Read from disk in a fresh session, that
database gave 18,756 and the same output database under five
environments (minimal, interactive, with 1.2 kB and 20 kB of extra
variables, and at 4 threads). The command therefore depends on what the
session did before it, not only on its input. Placement and the tree stage
now write their database before mirroring, and ``flow/mirror.tcl`` mirrors
it in a session of its own. The tree stage's timing reports are taken
before mirroring.

Two smaller sources of order were removed with it. The antenna probe lists
gates of equal ratio in the order of its threads, so its list is sorted by
ratio and then by shape, and round 5 of the ECO numbers its diodes by cell
name. Beyond these, the flow's scripts were read, not tested, for
unordered iteration: the layout stages iterate over database collections
and Tcl dictionaries, which keep their order, and Python sets appear only
in checks and reports.

Hand-off views
--------------

``make views`` writes the views for chip integration into
``build/mme/views``:

================================== ==========================================
file                               content
================================== ==========================================
``mme.gds``                        the final layout
``mme.lef``                        abstract, pins on their layers with
                                   antenna figures, supply pins on
                                   TopMetal1, Metal1 to TopMetal1 closed
                                   over the block's shapes
``mme.v``, ``mme.pg.v``            final netlist without fill, and with
                                   supply pins
``mme_pins.txt``                   every port with its edge, layer and centre
``mme_CORNER.spef``                extracted parasitics, slow, typical, fast
``mme_MODE_CORNER.sdc``            standalone constraints of each mode and
                                   corner, port budgets as numbers
``mme_CORNER_max.lib``,            late and early timing models of the
``mme_CORNER_min.lib``             function mode, read as the corner's max
                                   and min library
================================== ==========================================

Each corner's SPEF, hand-off SDC and timing model come from sessions with
that corner alone. A session with several corners gives the fast model the
slow corner's clock-to-output, which hides hold misses at the chip. The kit
has one set of extraction rules, nominal only, so the slow SPEF carries its
capacitance times 1.12 and the fast one times 0.88, as sign-off takes them.

``flow/handoff_sdc.tcl`` reads the constraints of one mode on the final
database and that corner's SPEF, writes them back with ``write_sdc``, and
replaces every delay that counts from a reference register with a number:
the budget plus that register's late arrival for ``-max`` and early arrival
for ``-min`` (less it for an output delay). It also restores the cell and
net derates that ``write_sdc`` folds into one command. The result needs no
sign-off procedure, and ``make check-views`` shows that it gives the same
slacks as the constraints themselves.

The model is written from the function mode's hand-off SDC without its
driving cells, because ``write_timing_model`` counts an input's driver into
every arc of that input (0.10 ns on the clock at the slow corner, about
0.03 ns on a data input). It also leaves the derates out of its arcs, so
each setup and hold arc is timed again in the same session with every input
at 0 ns, first with the derates and then without them. The second must give
the written arc within 0.1 ps, and the first replaces it. The path
exceptions are removed for this, as the written ``rst_n`` arc counts the
clock insertion. The supplies, which the tool writes as input pins, become
``pg_pin`` groups at the corner's voltage. :doc:`integration` gives what
that means for the chip.

The abstract's antenna figures come from the nets of the final database and
the kit's cell and SRAM LEF. Each signal pin gets the sum of the gate areas
and of the diffusion areas of the cell pins on its net, on the layer of the
pin. A cell pin without figures, an input without a gate or an output
without a driver's diffusion stops the session.

Final timing
------------

``make report-final`` times the final database in each mode and corner, one
session each (``flow/report_final.tcl``), on the ECO's SPEF files of the
slow and fast corners and a typical extraction made in the session. For
setup and hold it lists WNS and TNS and the worst path from the inputs, to
the outputs and between registers (SRAMs included) with its ends, and
``flow/timing_table.py`` gathers them in ``build/mme/reports/final_timing.txt``.
A missing SPEF, a driver without parasitics, a warning while the SDC is
read or a group without a path fails the report.
