Closure with margin
===================

The layout signed off at commit 1c57c5e passed sign-off on thin margins
(+0.008 ns setup, +0.020 ns fast hold) and missed both in the flow's own
view, which reads the kit's installed Liberty (revision 0.1.4): -0.151 ns
setup and -0.013 ns fast hold. These runs move the clock structure and the
repair to their causes and close the block in both views. Timing is in ns,
slow corner unless stated. The flow ran with eight threads.

SRAM clock lead
---------------

Both worst paths of the old layout sat at the SRAMs. ``make report-srams``
on it (``SRAM_DB`` on the old database) gave:

=============== ================================================ ====== ========
corner          check                                            kit    sign-off
=============== ================================================ ====== ========
slow            read, SRAM 4 ``A_DOUT[56]`` to ``shape_flat``    -0.045 +0.008
slow            input setup, ``mask_low_q`` to SRAM 1 ``A_BM``   2.038  2.101
fast            input hold, ``data_q[44]`` to SRAM 5 ``A_DIN``   -0.013 +0.020
=============== ================================================ ====== ========

The SRAM clock pins were aimed at the median register arrival, although
the inputs had 2 ns of setup to spare. The tap is now the earliest one that
arrives no more than 0.48 ns before the latest register
(``doc/implementation.rst``, SRAM clocks). At the tree stage of the new
layout the registers arrive at 2.232 ns (median) and 2.407 ns (latest,
derated estimate), and the SRAMs at 1.933 to 1.999 ns, from taps one level
nearer the root than before::

    registers: median 2.232 ns, latest 2.407 ns, SRAM target 1.927 ns, slow corner, derated
    table_memory.gen_memory\[0\].sram.memory  from clknet_2_0_0_broadcast.clock_regs  1.941 ns, 6 of 8 taps tried

Free-running registers
----------------------

The old tree balanced the hold register and the reset synchronizer with 21
``sg13g2_buf_16`` delay buffers in series on ``clk``, 68 delay buffers in
all. They are now taken off ``clk`` for the build and get a branch of their
own::

    free-running registers: 3, median register arrival 2.232 ns, branch 2.274 ns, 7 chains tried
    delay cells: 4 (sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1)

The tree builder then balanced the gated branches with 47 delay buffers
(``[INFO CTS-0036] inserted 47 delay buffers``), none of them in series on
the free branch. The root gate is now driven by ``clk`` directly.

Repair at the tree
------------------

Repair from the tree on works on four corners: the kit's slow and fast
views and the platform copies that sign-off reads. A session with both
revisions loaded reproduces sign-off exactly on the old layout:

=============== ========== ==========
corner          setup WNS  hold WNS
=============== ========== ==========
slow            -0.151     0.178
slow_platform   +0.008     0.230
fast            2.527      -0.013
fast_platform   2.565      +0.020
=============== ========== ==========

The platform's SRAM views give the output load limit as 6.4e-14 pF, which
stopped ``repair_design`` (RSZ-0169), so those corners read the kit's SRAM
views, which are otherwise identical.

A first tree run in a scratch folder with a setup margin of 0.3 ns ended at
+0.012 ns in the kit's view. Its global route showed ten ``sg13g2_buf_1``
rebuffers in series on a mechanics speed path (1.1 ns), strung by the
second setup pass after the first pass's chains had been removed. The
second pass now runs without the buffering move. Tree stage against the old
run:

=============== =============== =============== ===============
corner          old setup/hold  new setup       new hold
=============== =============== =============== ===============
slow            -0.002 / 0.045  +0.107          0.153
fast            2.515 / 0.034   2.454           0.022
slow_platform   -               +0.314          0.200
fast_platform   -               2.479           0.048
=============== =============== =============== ===============

Global route
------------

Before repair the kit's view read -0.413 ns (old run -0.640) and
sign-off's -0.170 ns, with no overflow. Two runs failed here, and the flow
was changed after each:

* With the old hold margin of 0.04 ns at global route, hold buffers for 138
  endpoints went into the SRAM channel mouths. The incremental router was
  still in FastRoute's maze routing after 25 minutes, and a whole global
  route instead left six GCells over capacity (``GRT-0116``). Hold is now
  repaired there without margin (18 endpoints, 9 buffers, 31 s, no
  overflow), and the ECO repairs it to 0.03 ns on the extracted wires.
* The antenna repair before detailed routing then spent over 20 minutes in
  its second iteration in the same maze routing. It now runs with
  ``-allow_congestion``, and so does the ECO's incremental route.

Detailed route and ECO
----------------------

The detailed route took 1,107 s and ended with no violation. The routed
block, before the ECO, against the old run:

=============== ================ ================ ==============
corner          old setup/hold   new setup        new hold
=============== ================ ================ ==============
slow            -0.592 / 0.085   -0.294           -0.014
fast            - / -0.079       2.498            -0.047
slow_platform   -0.451 / -       -0.123           0.038
fast_platform   - / -0.046       2.525            -0.013
=============== ================ ================ ==============

(The old run's sign-off column is sign-off's own reading of its
``6_route`` database.) The worst routed paths are now long wires, not deep
logic: a lane 4 result register into ``egress.lane_phase_flat[74]``
(-0.294 ns, 13 levels) and the flux select of the broadcast into
``broadcast.operand[2]`` (-0.292 ns). The three timing rounds of the ECO:

===== ================ =========== ============ =========== ============
round changes          slow setup  fast hold    slow_platf. fast_platf.
===== ================ =========== ============ =========== ============
1     155 cells, 387   -0.074      0.028        0.055       0.055
      nets, 278 s
2     4 buffers after  -0.005      0.030        0.055       0.061
      unsizable
      drivers, 10
      cells, 34 nets,
      252 s
3     1 cell, 2 nets,  +0.002      0.030        0.055       0.061
      253 s
===== ================ =========== ============ =========== ============

Slow hold ends at 0.115 ns in the kit's view and 0.169 ns in sign-off's.
Three drivers without a larger size keep output slews of 2.03 to 2.14 ns,
over the ECO's 2.0 ns threshold and under the kit's limit of 2.507 ns.
The antenna probe on round 3's layout listed four gates on two cells (at
200.1 and 200.6), and round 4 put three diodes beside them.

Final layout
------------

The release run (``runs/release-1.0.rst``) signed off this layout. The SRAM
paths before and after, by ``make report-srams``:

=============== ============ =============== ===============
corner          check        old             new
=============== ============ =============== ===============
slow            read setup   -0.045          +0.003
slow_platform   read setup   +0.008          +0.055
slow            input setup  2.038           1.751
slow            input hold   0.351           0.403
fast            input hold   -0.013          +0.056
fast_platform   input hold   +0.020          +0.088
=============== ============ =============== ===============

The SRAM input setup gave up 0.29 ns, as planned, and the read paths and
the input hold gained about as much before the ECO repaired the rest to
its zero margin. The clock, by ``make check-clock`` and ``make
report-clock-cells``:

============================= ================= =================
figure                        old               new
============================= ================= =================
slow insertion, skew          2.573, 0.455      2.463, 0.564
typical insertion, skew       1.658, 0.291      1.587, 0.363
fast insertion, skew          1.148, 0.197      1.080, 0.232
SRAM pins, slow               2.314 to 2.420    1.904 to 1.918
cells driving clock nets      1,492             1,470
``sg13g2_buf_16`` among them  1,486             1,459
tree delay buffers            68                47
delay cells                   0                 4
clock power (mW)              19.42             18.82
============================= ================= =================

The SRAMs now lead the latest register by 0.559 ns at the slow corner,
against the 0.48 ns aimed at the tree stage, because routing moved the
latest register later by 0.06 ns and the SRAM pins earlier by 0.03 ns. The
skew of 0.564 ns leaves 0.036 ns to the limit. Sign-off's and the flow's
final timing are side by side in ``runs/release-1.0.rst``: +0.055 and
+0.002 ns of setup, +0.061 and +0.030 ns of fast hold.

What is left
------------

* The kit's view closes with +0.002 ns of setup, because the ECO repairs to
  zero margin. A margin there would be the next change; with 0.05 ns the
  ECO of commit d2fd97e changed three times the cells.
* The skew margin is 0.036 ns. The SRAM guard of 0.12 ns took 0.08 ns of
  routing change.
* The free clock branch's nets were named like their cells, which the
  finish now corrects by renaming; the clock-tree script still makes the
  names.
