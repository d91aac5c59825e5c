Release 1.2
===========

Release 1.2 is commit 56cd2df. It keeps the clock, outline, function,
bench and locked limits of release 1.1 and adds three things: a layout
that rebuilds exactly from its commit, a ``make signoff`` that passes, and
spare cells for metal-only ECOs. It also answers the five findings of the
review of release 1.1 (``doc/design_review.rst``, rows 27 to 31).

What changed
------------

* Repeatable builds: placement and the tree stage mirror cells in a
  session of their own (``flow/mirror.tcl``), every stage's database is
  fingerprinted, the thread count is in every stamp, stage log and main
  report, and ``make signoff`` refuses ``--record`` and ``--release`` at
  another count (``doc/implementation.rst``, Repeatable builds).
* Timing models: a late and an early model per corner, read as the
  corner's max and min library, every arc over the input and ``clk``
  transition up to 2.5074 ns, and the ``rst_n`` arc without clock insertion
  (``doc/integration.rst``, Timing models).
* Spare cells: 43 groups of ten kinds, 1.00% of the standard-cell area,
  inputs tied and outputs open, added at the scan stage
  (``doc/floorplan.rst``, Spare cells).
* Slew and load: repair at global route works to the ECO's bounds (20%
  slew, 10% load margin), and the ECO buffers a driver without a larger
  size.

The cause of the divergence
---------------------------

The working build of release 1.1 and its clean clone first differed in the
orientation of one cell (``broadcast.inductance_flat[128]_reg``) after the
tree stage, and the tree stage's logs were equal line for line up to its
last ``optimize_mirroring``::

    working build  [INFO DPL-0020] Mirrored 18756 instances
    clean clone    [INFO DPL-0020] Mirrored 18755 instances

The tree stage was run again on release 1.1's scan database at 8 threads:
18,756 cells when started from an interactive shell (three runs), 18,755
when started with ``env -i`` and only the kit and flow paths (two runs). The database that
the stage handed to ``optimize_mirroring`` was written out in both
sessions and was equal to the byte. Read from disk in fresh sessions, that
database gave 18,756 cells and byte-identical output under a minimal
environment, the interactive one, 1.2 kB and 20 kB of extra variables, and
4 threads. So the command's result depends on what its session did before
it, and the environment that a session starts with changes that. Four
mirroring sessions side by side (32 threads on 15 cores), on the tree
database with every cell set back to its row's orientation, gave equal
results, so load did not change it.

Candidates ruled out by test:

* The thread count: both builds ran at 8 (``ORD-0030`` in every log).
* Files in the build folder: the stamps of both builds were equal up to
  the tree stage, and the tree stage repeated the working build's result
  from a new folder.
* The checkout's path: the tree stage gave the same database from the
  working checkout with an absolute and a relative build folder.

The flow's scripts were read, not tested, for iteration over unordered
collections; the two places that could reorder the layout (the antenna
probe's list of gates of equal ratio, and the numbering of the ECO's
diodes) now sort.

With the change, the tree stage on release 1.1's scan database gave a
byte-identical ``5_cts.odb`` from ``env -i`` and from an interactive shell,
and the new placement stage gave release 1.1's placement (equal
fingerprints).

Two clean builds
----------------

Builds A and B are clean clones of commit 48e7826, each with an empty build
folder, each started with ``env -i`` and the kit and flow paths and an
empty home, side by side on the machine at 8 threads, each one
uninterrupted ``make signoff SIGNOFF_ARGS=--record`` (158 minutes each).
``make compare-builds`` in A against B (lines shortened)::

    EQUAL 1_synth: TEXT 235144
    EQUAL 2_floorplan: COMPONENTS 39271, ... NETS 39729, PINS 157, ...
    EQUAL 3_place: COMPONENTS 43125, ... NETS 43583, ...
    EQUAL 3_place_legal: COMPONENTS 43125, ... NETS 43583, ...
    EQUAL 4_scan: COMPONENTS 45250, ... NETS 45278, ...
    EQUAL 5_cts: COMPONENTS 48171, ... NETS 47867, NONDEFAULTRULES 100, ...
    EQUAL 5_cts_legal: COMPONENTS 48171, ... NETS 47867, ...
    EQUAL 6_1_global_route: COMPONENTS 48180, GCELLGRID 2, ... NETS 47876, ...
    EQUAL 6_2_route: COMPONENTS 48466, ... NETS 47876, ...
    EQUAL 6_2_route_slow_spef: TEXT 1979194
    EQUAL 6_3_eco1: COMPONENTS 48499, ... NETS 47905, ...
    EQUAL 6_4_eco2: COMPONENTS 48506, ... NETS 47911, ...
    EQUAL 6_5_eco3: COMPONENTS 48509, ... NETS 47914, ...
    EQUAL 6_6_eco4: COMPONENTS 48509, ... NETS 47914, ...
    EQUAL 6_6_eco4_probe: TEXT 4
    EQUAL 6_7_eco: COMPONENTS 48510, ... NETS 47914, ...
    EQUAL 6_8_final: COMPONENTS 140606, ... NETS 47914, ...
    EQUAL verdict PASS / PASS
    EQUAL 85 figures compared, run times left out

The routed stages' NETS sections hold every net's routed shapes, so the
two builds are equal in placement and wiring at every stage, and their
sign-off figures are equal to the last digit (``runs/signoff.csv`` of both
runs too). No tool step was found not to repeat in these builds.

Stages of build A (timing in the kit's view, Liberty 0.1.4, unless
stated; build B's reports are equal):

============================ ======== ======== ======== ======== ======== ========
stage                        setup    TNS      hold     hold     setup    hold
                             slow     slow     slow     fast     slow     fast
                             kit      kit      kit      kit      platform platform
============================ ======== ======== ======== ======== ======== ========
tree                         +0.184   0.00     +0.167   +0.005   +0.267   +0.028
global route, after repair   -0.368   -11.58   -0.027   -0.049   -0.108   -0.025
detailed route               -0.140   -1.71    +0.024   -0.063   +0.060   -0.033
ECO round 1                  -0.066   -0.33    +0.122   +0.029   +0.099   +0.060
ECO round 2                  -0.090   -0.15    +0.123   +0.032   +0.074   +0.061
ECO round 3                  +0.005   0.00     +0.123   +0.032   +0.155   +0.061
ECO round 4                  +0.005   0.00     +0.123   +0.032   +0.155   +0.061
diode round                  +0.006   0.00     +0.123   +0.032   +0.157   +0.061
============================ ======== ======== ======== ======== ======== ========

The repair at global route found 12 slew and 3 load misses at its new
margins and resized 8 cells and inserted 5 buffers. The ECO's electrical
step then sized 8 drivers in round 1 and nothing later, and no pin was
over a limit or 2.0 ns after any round, so its new buffer for a driver
without a larger size was not needed. Detailed routing took 1,504 s and
each routed ECO round about 330 s. The antenna probe on round 4's GDS
listed 3 gates at a ratio of 200.3, on one net, and round 5 put one diode
there.

Both builds ended in ``SIGNOFF PASS mme: 29 passed`` (lock included, since
the clones lie beside the locked limits) and passed every project check but
the four view checks, so ``make signoff`` exited with status 2. The final
timing report stopped at the shift mode's fast corner::

    Error: report_final.tcl, 27 worst setup slack 29.115908730338923 differs from the worst path's 29.115910

The report compares the worst slack with the worst path's to 1e-6 ns, and
OpenSTA keeps slack in single precision, about 2e-6 ns apart at 30 ns.
Commit 56cd2df widens that guard to 1e-5 ns; no input of a layout stage
changed. With it, ``check-views``, ``check-views-bad``, ``check-view-pins``
and ``check-view-pins-bad`` passed in build A's folder. Because build A's
own run ended with exit status 2, the release run is a third clean build
of commit 56cd2df (build C, below).

``signoff run --release -j 8`` on build A's database::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run
-----------

Build C is a clean clone of commit 56cd2df with an empty build folder,
started like builds A and B, at 8 threads, one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` (167 minutes, exit status 0). ``make
compare-builds`` against build A::

    EQUAL 1_synth ... EQUAL 6_8_final      (all 17 stages, as above)
    EQUAL verdict PASS / PASS
    EQUAL 85 figures compared, run times left out

Its sign-off and project checks::

    SIGNOFF PASS mme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan, check-floorplan-bad, check-scan, check-scan-bad,
         check-scan-enable-bad, check-scan-toggle-bad, check-clock,
         check-clock-bad, check-gds, check-gds-bad, check-reset-x,
         check-reset-x-bad, check-reset, check-reset-bad, check-views,
         check-views-bad, check-view-pins, check-view-pins-bad,
         compare-builds-bad, report-spares, report-spares-bad,
         probe-antenna (0 gates)

The record it wrote (``runs/signoff.csv``) is equal to build A's.
``signoff run --release -j 8`` on build C's database::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Sign-off of the release run (build C; builds A and B give the same
figures), against release 1.1:

=============================== ============ ============ =======
figure                          release 1.1  release 1.2  change
=============================== ============ ============ =======
setup, slow, sign-off (ns)      +0.206       +0.157
hold, fast, sign-off (ns)       +0.064       +0.061
hold, slow, sign-off (ns)       +0.220       +0.168
setup, slow, kit (ns)           +0.0074      +0.0064
hold, fast, kit (ns)            +0.0314      +0.0315
insertion, slow (ns)            2.429        2.570
skew, slow (ns)                 0.424        0.517
insertion, typical / fast (ns)  1.574, 1.100 1.662, 1.156
port register spread (ns)       0.263        0.136
power on the workload (mW)      39.08        40.38        +3.3%
clock (mW)                      14.17        15.18
sequential (mW)                 13.20        13.44
combinational (mW)              9.76         9.81
SRAMs (mW)                      1.94         1.94
leakage (mW)                    0.0129       0.0132
cells placed                    47,846       48,504       +658
cell area (um2)                 834,341      848,408      +1.7%
utilization                     58.7%        59.3%
IR drop, worst rail             0.24%        0.23%
=============================== ============ ============ =======

The kit's view is ``make report-final``, every corner of both modes met;
the limits of at least +0.002 ns of setup and +0.030 ns of fast hold hold.
``make check-clock`` gives the insertion and skew (limits 2.7 and 0.6 ns)
and sign-off's clocks check the port register spread (limit 0.3 ns).

Cost of the spares
~~~~~~~~~~~~~~~~~~

``make report-power`` on build A's database, which equals build C's (its own reading, 40.16 mW of instances)
against release 1.1's table:

==================================== ============ ============
item                                 release 1.1  release 1.2
==================================== ============ ============
registers under the root gate        388          431
tree buffers below the root gate     180, 4.596   216, 5.607
                                     mW           mW
602 spare cells and ties             -            0.253 mW
==================================== ============ ============

So the spares cost about 1.26 mW of the 1.30 mW rise, nearly all in the
clock of the 43 spare flops and their leaves, 7,490 um2 of area (1.00% of
the standard cells) and 79 nW of leakage on the workload's states.
``make report-spares`` on the final database::

    kind    cell               spares   used largest (um)
    inv     sg13g2_inv_2           43      0        209.4
    buf     sg13g2_buf_2           43      0        207.2
    nand2   sg13g2_nand2_1         43      0        210.4
    nor2    sg13g2_nor2_1          43      0        211.3
    a21oi   sg13g2_a21oi_1         43      0        198.5
    o21ai   sg13g2_o21ai_1         43      0        203.1
    mux2    sg13g2_mux2_1          43      0        201.8
    flop    sg13g2_sdfrbpq_1       43      0        196.8
    tiehi   sg13g2_tiehi           43      0        205.8
    tielo   sg13g2_tielo           43      0        202.0
    registers: 5415, limit 250.0 um, largest 211.3 um

Sign-off's equivalence, structure, LVS, gate simulation and power checks
pass with the spares. With the spares and the other changes, the latest register moved from 2.429 to
2.570 ns and the skew from 0.424 to 0.517 ns; both stay within their
limits. Setup at sign-off fell from +0.206 to +0.157 ns, while the kit's
view, which the ECO closes to, stayed at +0.006 ns.

Findings of the review of release 1.1
-------------------------------------

* Divergence (row 27): cause and change above; builds A and B equal at
  every stage.
* Output hold of the models (row 28): ``make check-views`` passes at every
  corner; the largest model-to-netlist difference is 17.8 ps (slow, with
  the SDC's driving cells), and the output hold of ``scan_out[3]``, 58.5 ps
  in release 1.1, is no longer the worst.
* Slew index and ``rst_n`` (row 29): the models are read at 0.3 and
  2.5074 ns on every input within 3.7 ps, and the reset release of the
  model is within 1 ps of the netlist (``doc/integration.rst``).
* Slews and loads (row 30): the repair at global route took 12 slew and 3
  load misses, and no pin was over a limit or 2.0 ns after any ECO round;
  sign-off's electrical check passes.
* Spares (row 31): above.

Not run or not met
------------------

* ``make check-mutants`` (the mutant survivors are the same three as in
  releases 1.0 and 1.1, with the third still undecided).
* The flow's scripts were read, not tested, for iteration over unordered
  collections.
* A build from an interactive shell of the whole release commit; the
  environment was varied only on the tree stage and the mirroring step.
* Power rose by 1.30 mW to 40.38 mW, within the goal of 43.2 mW.
