Release 1.1
===========

Release 1.1 lowers the block's power on the workload, at the same clock,
outline, function and locked limits as release 1.0, and fixes the five
findings of the review of release 1.0 (``doc/design_review.rst``, rows
22 to 26). The causes come from the power baseline
(``runs/power-baseline.rst``).

What changed
------------

* RTL: the sum and result stages of each lane are clocked only when the
  write flag of a dot product's last term reaches them, instead of on every
  valid cycle (``rtl/mme_lane.v``). Both flags follow every valid cycle on
  the free clock.
* Clock tree: ``sg13g2_buf_8`` drives the leaf clusters, the trunk stays
  ``sg13g2_buf_16``. The SRAM taps aim at 0.40 ns before the latest
  register instead of 0.48 ns. The nets of the free-running branch are
  named ``free_clock_delay_N_net`` at the source.
* Flow: the global placer's density penalty step is 1.03
  (``-max_phi_coef``), global routing removes 20% of the Metal3 tracks
  instead of 25%, and the ECO has four timing rounds, the last two by
  sizing alone, to a setup margin of 5 ps.
* Hand-off views: the timing models have the supplies as ``pg_pin`` groups
  and the sign-off derates on their setup and hold arcs, and the LEF has
  the antenna figures of every signal pin (``doc/integration.rst``).

Runs that decided something
---------------------------

The flow ran with eight threads. Timing is setup at the slow corner in
the kit's view (Liberty 0.1.4) unless stated.

1. First run, in the working build. Global placement diverged in a
   capture region with the default density penalty step (GPL-0307 on a
   trial with ``-disable_revert_if_diverge``, which the message itself
   answers with a smaller ``max_phi_coef``); 1.03 converged, with +0.01 ns
   at placement.
2. Global routing then left 4 GCells one track over at the mouth of the top
   SRAM channel after 50 rounds, and 5 after 100. With overflow left, every
   incremental route inside ``repair_design`` ran FastRoute's full
   overflow removal, and the repair had not ended after 25 minutes
   (``mazeRouteMSMD`` under ``updateDirtyRoutes`` in a stack sample). Three
   trials of the first pass with less of Metal1, Metal2 and Metal3 removed
   all converged in 13 or 14 rounds with no overflow; the smallest change,
   0.20 on Metal3, was kept.
3. The ECO of that run reached -0.090 ns after two rounds, and its third
   round's seven pin swaps, +0.014 ns in the resizer's view, gave -0.239
   ns once routed, with no round left to correct them. The ECO now has a
   fourth timing round, and rounds 3 and 4 size only.
4. The release run, in a clean clone, began at commit 95d0030 with an
   empty build folder and was brought forward to commit cbd232a (the ECO
   change) after its ECO; make reran the ECO and what follows, and every
   earlier stage's inputs are equal in both commits. Its make was stopped
   once by mistake while the last ECO round ran; that round completed on
   its own and make went on from the finish.

The two runs of the same commit did not route alike: with equal
synthesis, placement, scan and tree reports, the repair at global route
left -0.079 ns of slow hold in the first and none in the clone, and the
ECO rounds took different paths from there. We read that as an order
effect of the parallel stages under load (both runs shared the machine)
and did not chase it further. The cause, found for release 1.2, was the tree
stage's mirroring, whose result depended on the session's environment
(``runs/release-1.2.rst``).

============================ ======== ======== ======== ======== ======== ========
stage (release run)          setup    TNS      hold     hold     setup    hold
                             slow     slow     fast     slow     slow     fast
                             kit      kit      kit      kit      platform platform
============================ ======== ======== ======== ======== ======== ========
tree                         +0.271   0.00     +0.016   +0.150   +0.341   +0.038
global route, after repair   -0.377   -10.59   -0.099   +0.000   -0.117   -0.070
detailed route               -0.242   -4.33    -0.053   +0.149   -0.180   -0.018
ECO round 1                  -0.147   -0.53    -0.019   +0.174   +0.061   +0.012
ECO round 2                  -0.662   -5.37    +0.031   +0.174   -0.600   +0.064
ECO round 3                  +0.007   0.00     +0.031   +0.174   +0.206   +0.064
ECO round 4 and diode round  +0.007   0.00     +0.031   +0.174   +0.206   +0.064
============================ ======== ======== ======== ======== ======== ========

Round 2's miss was SRAM 4's byte mask: a hold delay cell at the root of
the ``mask_low_q`` net drove 121 fF at 0.77 ns of slew, behind a chain of
``sg13g2_buf_1`` from placement repair. Round 3 put one ``sg13g2_buf_4``
after that delay cell (its long-wire fix) and sized three cells up, and
round 4 found nothing to repair and kept the routing.

Power
-----

Sign-off's power check on the release run, against release 1.0::

    PASS  power        3 of 3 items passed, 256 s
    total: 39.08 mW on the run case=workload,figures=1, mode func, corner typ_1p20V_25C
    annotated: 100 % (at least 95), of 159047 pins
    goals: power_mw 39.078 (at most 43.2)

=============================== ============ ============ ======
figure                          release 1.0  release 1.1  change
=============================== ============ ============ ======
total (mW)                      47.99        39.08        -18.6%
clock (mW)                      18.82        14.17        -24.7%
sequential (mW)                 16.73        13.20        -21.1%
combinational (mW)              10.50        9.76         -7.0%
SRAMs (mW)                      1.94         1.94         0
workload energy (nJ)            37,004       30,130       -18.6%
clock cells                     1,470        1,455        -15
``sg13g2_buf_8`` in the tree    13           182          
setup, slow, sign-off (ns)      +0.055       +0.206
hold, fast, sign-off (ns)       +0.061       +0.064
setup, slow, kit (ns)           +0.002       +0.0074
hold, fast, kit (ns)            +0.030       +0.0314
insertion, slow (ns)            2.463        2.429
skew, slow (ns)                 0.564        0.424
port register spread (ns)       0.195        0.263
cells placed                    48,500       47,846
cell area (um2)                 840,760      834,341
=============================== ============ ============ ======

``make report-power`` on the final layout (``runs/power-release-1.1.txt``,
38.88 mW in the project's own reading) shows where it came from. The
lanes' sum gates now open on 13.6% of the cycles instead of 95.4%; in lane
0 the sum registers take 0.094 mW (0.318) and their subtree 0.041 mW
(0.359), the result registers 0.047 mW (0.239) and their subtree 0.036 mW
(0.251). The tree buffers below the unit gates take 8.95 mW (12.32), those
below the root gate 4.60 mW (5.76). The broadcast registers take 2.41 mW
(3.11), because the flux and current registers that the lanes' results
feed see fewer data toggles, and the logic 7.05 mW (7.52).

The tree stage estimated 44.3 mW for this netlist, with the lane gates set
to the write flag's duty (0.162) and the rest of release 1.0's activity.
That estimate could not name 56,000 pins of the new netlist, whose logic
it then propagated at a default rate, and it read the combinational power
2.5 mW high; clock and sequential power were within 0.2 and 1.9 mW of
sign-off.

Findings of the review of release 1.0
-------------------------------------

* Timing models (row 22): VDD and VSS are ``pg_pin`` groups, and the 309
  setup and hold arcs of each model carry the sign-off derates, 0.106 to
  0.243 ns more than nominal at the slow corner. ``make check-views`` reads
  the model with the hand-off SDC, derates included, and holds it to the
  derated netlist; ``check-views-bad`` rejects the nominal model and
  ``check-view-pins-bad`` a model with VDD as an input pin.
* LEF antenna figures (row 23): every signal pin has them, from 0.1092 um2
  of gate area on most stream inputs to 0.507 um2 on ``clk``, and 1.4136
  um2 of diffusion on the outputs; ``check-view-pins-bad`` rejects a pin
  without them.
* SRAM lead (row 24): the tree aimed at 0.40 ns and reached 0.293 to 0.320
  ns before the latest register, since the taps are discrete. Routed, the
  SRAMs arrive 0.224 to 0.297 ns before the latest register and inside the
  registers' spread, so the slow-corner skew is set by the registers alone:
  0.424 ns against 0.6 ns (``make check-clock``).
* Net names (row 25): the finish renamed no net, and sign-off's parasitics
  check found every net annotated.
* ECO margin (row 26): the kit's view, the tighter one, ends at +0.0074 ns of setup
  and +0.0314 ns of fast hold (``make report-final``), at or above release
  1.0's +0.002 and +0.030 ns, with every corner of both modes met.

Checks
------

``make signoff`` in the clean clone: ``SIGNOFF PASS mme: 28 passed`` (lock is
N/A in a clone without the locked limits beside it; ``signoff run --only
lock`` passes in the working checkout), with the power goal at 39.078 mW
of 43.2::

    SIGNOFF PASS mme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and then the project's checks. Every one passed but ``check-views``:

    PASS check-floorplan, check-floorplan-bad, check-scan, check-scan-bad,
         check-scan-enable-bad, check-scan-toggle-bad, check-clock,
         check-clock-bad, check-gds, check-gds-bad, check-reset-x,
         check-reset-x-bad, check-reset, check-reset-bad, check-views-bad,
         check-view-pins, check-view-pins-bad, probe-antenna (0 gates)
    FAIL check-views
    FAIL hold  output       0.3831    0.4416  +0.0585  ends mechanics.accumulator_flat[9]_reg/Q -> scan_out[3]
    FAIL build/mme/views_check/model_func_slow.txt against build/mme/views_check/netlist_func_slow.txt: 1 differences over 50 ps

The netlist and SPEF read back within 1 ps of the final report in every
mode and corner. The timing models' output hold is optimistic by 58.5 ps
at the slow corner and 56.4 ps at the typical one (49.8 ps at the fast
corner), because a model has one clock-to-output arc, the latest path, and
the derated read-back takes its early derate from it. On the release 1.0
database the largest difference was 42.1 ps. The miss stays in as a
failing check and is listed in the README; ``make signoff`` therefore ends
with exit status 1.

``signoff run --release -j 8`` on the same database::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not run: a second clean clone of the final commit from an empty build
folder, and ``make check-mutants`` (the mutant survivors are the same three
as in release 1.0).
