Design review
=============

The plan was reviewed before design work by reading concrete cases through
it. Each row gives the failing case as found against the plan, its severity,
the fix now in :doc:`spec` or :doc:`interface`, and the test or run that
covers it. Bench runs are named by their ``+case`` plusarg (see
:doc:`verification`). Rows 14 to 16 come from a second reading of the plan,
rows 17 to 21 from a reading of the layout signed off at commit
1c57c5e, rows 22 to 26 from a reading of release 1.0 (commit
d4ca819), and rows 27 to 31 from a reading of release 1.1 (commit
cbd232a).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Six-phase interleave with one set of SRAM capture registers: machine
       B's read replaces A's words before A's current stage and torque use
       them.
     - serious
     - One capture bank per machine for each SRAM, loaded only by that
       machine's read.
     - ``two_tables``: six-phase steps of both machines with different
       tables, against the model.
   * - 2
     - Tables read at a step's own start use the angle of step n-1 back to
       back and of step n when paced, so no untimed model matches both.
     - serious
     - A step's tables are read at its acceptance, and acceptance waits
       until the previous step of that machine has landed its angle.
     - ``paced_pair`` run back to back and paced at the strobe against one
       expected stream.
   * - 3
     - The predictor of step n+1 was formed with the set committed for
       step n+1, and a parameter packet straddling a strobe committed half
       a set.
     - serious
     - Everything a step forms uses the set latched at its acceptance, and
       a strobe commits only packets whose last beat came before it.
     - ``tables_params``: parameter packets at every position against the
       strobe and running steps.
   * - 4
     - With full-precision coefficients the 32-bit flux held about 512 times
       full scale and saturated at every rated point.
     - serious
     - Binary points derived in the specification (see row 14), with a
       guard bit, and the lowest base frequency stated.
     - ``rated``: rated operation at the lowest stated base frequency, and
       a flux saturation case.
   * - 5
     - The angle through the saturating rounder sticks at 0x7FFF_FFFF, and
       row 127.5 saturates to 127.
     - serious
     - The increment is rounded and saturated, then added modulo 2^32; the
       row is the nearest position modulo 128.
     - ``revolutions``: several revolutions in both directions.
   * - 6
     - Beats of 54 payload bits cannot carry a back-EMF word, and after a
       reset in mid-packet a data beat can be taken for a header.
     - serious
     - Only a header has a nonzero header field, the ingress drops beats
       until a header, and a shape word takes two masked writes.
     - ``reset`` (reset in every beat of every packet type), ``malformed``,
       and the shape load read back through a step in ``tables_params``.
   * - 7
     - The reset synchronizer's flops on a scan chain reset every flop in
       mid-shift.
     - serious
     - The synchronized reset is inactive while ``scan_en`` is high.
     - ``make check-scan`` through all eight chains of the stitched
       netlist, with ``make check-scan-bad`` failing on a broken chain;
       sign-off's ``crossings`` in both modes, with neither synchronizer
       flop at a chain end (``runs/first-pass.rst``).
   * - 8
     - Seven or eight lanes shorten no step, so raising NLANES toward
       31,000 cells adds logic to reach a size.
     - serious
     - NLANES is 6; the planned size is corrected from the first synthesis.
     - First synthesis cell count, recorded in ``runs/``.
   * - 9
     - A held hold register or reset synchronizer latches the hold for
       good.
     - minor
     - Both run on the free clock; every other register is below the root
       clock gate.
     - ``workload`` with random hold (the held-run comparison).
   * - 10
     - A strobe during hold was counted twice or lost.
     - minor
     - The time base freezes the strobe with the engine's latency, and the
       strobe register is held.
     - The held-run comparison places holds across strobes.
   * - 11
     - An asynchronous reset just after a write edge can change an SRAM
       address or enable inside its hold window.
     - minor
     - SRAM input registers have no reset, ``A_MEN`` is low during reset,
       and a word written in the last three cycles before reset may be
       lost.
     - ``reset`` reloads a table interrupted by reset before using it.
   * - 12
     - SRAM input hold (1.05 ns DIN, 0.85 ns ADDR at the slow corner) is
       more than a register's clock-to-output.
     - minor
     - Hold padding on the SRAM inputs in the flow, behind a buffer at
       each SRAM pin so that the padded nets keep their slew limit.
     - Hold at the slow and fast corners after the tree, at global route
       and after the routed ECO; sign-off's hold at every corner
       (``runs/first-pass.rst``, ``runs/signoff.rst``). In the release 1.0
       run the worst hold of an SRAM input is +0.088 ns in sign-off's view
       at the fast corner (+0.056 ns in the kit's), after the SRAM clocks
       were made to lead (``make report-srams``,
       ``runs/closure-margin.rst``).
   * - 13
     - The SRAM clock-to-output is 5.24 to 5.34 ns, and each cycle of lane
       depth costs one to two cycles of latency.
     - minor
     - Both corrected in the plan; capture registers beside the pins.
     - Placed and routed timing of the SRAM read path (in the first
       pass its capture paths were the worst after routing, at
       -0.247 ns, ``runs/first-pass.rst``); ``workload`` latency figure.
   * - 14
     - The flux LSB of a quarter voltage LSB gives 4,096 times full scale,
       not 8,192, so a nine-phase machine at full scale clips at 50 Hz; the
       true lowest base frequency was 82 Hz. A model with the same formats
       clips alike.
     - serious
     - 12 coefficient fraction bits and a flux LSB of half the voltage LSB:
       range 8,192 times full scale, lowest base frequency 41.2 Hz.
     - ``rated`` at 42 Hz and 50 Hz full scale, checked against unclipped
       arithmetic in the model's own checks.
   * - 15
     - Table words prefetched after an angle update are missing after
       reset and stale after a table load, so identical packet sequences
       give different currents with different spacing.
     - serious
     - No prefetch: each step reads its tables at acceptance, in stream
       order with table loads.
     - ``tables_params`` (loads right before and after a voltage packet),
       ``reset`` (first step after reset), ``paced_pair``.
   * - 16
     - The nine-phase zero-sequence component has no inverse inductance,
       so its current is undefined.
     - serious
     - An 18-bit zero-sequence inverse inductance ``g0`` in the parameter
       packet; zero models an isolated neutral.
     - Nine-phase cases with zero-sequence voltage and nonzero ``g0``.

   * - 17
     - Both worst paths of the layout signed off at 1c57c5e sit at the
       SRAMs, a read into ``mechanics.shape_flat[56]`` (+0.008 ns) and
       the hold of SRAM 5 ``A_DIN[44]`` at the fast corner (+0.020 ns),
       while the SRAM clock pins were aimed at the median register
       arrival and the address had 4 ns of setup to spare.
     - minor
     - The SRAM clocks arrive early by design, as early as the skew limit
       allows less a guard for the routed wires (:doc:`implementation`,
       SRAM clocks).
     - ``make report-srams`` before and after, and ``make check-clock``
       (``runs/closure-margin.rst``).
   * - 18
     - The free-running registers were balanced against the gated tree by
       21 ``sg13g2_buf_16`` delay buffers in series, on the path that the
       release of the reset and the hold register depend on, while the
       clock takes 19.42 of 48.56 mW.
     - minor
     - A branch of its own with a short chain of the kit's delay cells,
       chosen by measurement to meet the median register arrival.
     - Clock buffers, clock power, insertion and skew before and after
       (``runs/closure-margin.rst``), ``make check-clock`` at every
       corner, and sign-off's clocks check of port registers.
   * - 19
     - The lanes spread over the south half of the core and under the SRAM
       stack, away from the lane column of the plan.
     - minor
     - None kept. A column of lane regions west of the channel mouths
       doubled the result nets, lost timing at every stage and overflowed
       global routing.
     - ``make report-lanes`` on three layouts (``runs/lane-region.rst``).
   * - 20
     - The kit's antenna deck without its diode credit lists six gates on
       three nets at 200.2 to 200.7 against 200, which ``check_antennas``
       and sign-off pass.
     - minor
     - A diode round in the routed ECO at every gate that deck lists on
       the layout of the last timing round.
     - ``make probe-antenna`` on the final GDS (``runs/closure-margin.rst``).
   * - 21
     - The shift mode cuts hold on every stream and time-base port, a
       false path inside one clock without a proof or test.
     - minor
     - The scan flush toggles every functional input after each rising
       edge and must still flush every chain.
     - ``make check-scan``, ``check-scan-enable-bad`` (scan enable of the
       ``s_axis_tlast`` register tied low) and ``check-scan-toggle-bad``
       (the same enable following ``s_axis_tvalid``, which a flush with
       the inputs held low passes).
   * - 22
     - The hand-off Liberty lists VDD and VSS as input pins, and its arcs
       are nominal, without the 5% derates that the block was signed off
       with, so a chip's timing would treat the supplies as unconstrained
       data inputs and read the block's paths 5% faster than sign-off.
     - serious
     - The supplies are ``pg_pin`` groups at the corner's voltage. The
       setup and hold arcs carry the sign-off derates, timed again in the
       model's session; the clock-to-output and clock arcs stay nominal,
       and the model's header and :doc:`integration` give the derate that
       the chip applies to them.
     - ``make check-view-pins`` and ``check-view-pins-bad`` (VDD as an
       input pin, rejected by name); ``make check-views`` (model against
       the derated netlist, which fails on the output hold of the slow and
       typical models, ``runs/release-1.1.rst``) and ``check-views-bad``
       (the nominal model rejected at the worst input setup path).
   * - 23
     - The hand-off LEF carries no antenna figures, so the chip cannot
       check the antenna rule on nets that cross the block's edge.
     - serious
     - Each input pin gets the gate area of every cell input on its net
       and each output the diffusion area of its driver, summed from the
       kit's cell LEF by query on the final database.
     - ``make check-view-pins`` and ``check-view-pins-bad`` (one input
       without its figures, rejected by name).
   * - 24
     - Routing moved the SRAM clock lead from the planned 0.48 ns to
       0.559 ns, so the slow-corner skew was 0.564 of 0.6 ns.
     - minor
     - The tree aims the SRAM taps at 0.40 ns before the latest register,
       the 0.48 ns less the 0.08 ns that routing added in release 1.0.
     - ``make check-clock`` on the release 1.1 layout
       (``runs/release-1.1.rst``).
   * - 25
     - The free clock branch's nets were named like their delay cells,
       and the finish had to rename them, because the clash left three
       nets without parasitics in SPEF.
     - minor
     - The tree names them ``free_clock_delay_N_net`` at the source. The
       finish keeps its renaming as a guard, which now renames no net.
     - ``build/mme/logs/6_finish.log`` ("Net names: 0 nets renamed") and
       sign-off's parasitics check (``runs/release-1.1.rst``).
   * - 26
     - The last ECO round repaired setup to zero margin, so the kit's view
       ended at +0.002 ns, and power could be bought with that margin.
     - minor
     - The ECO repairs setup to 5 ps of margin and hold to 30 ps at every
       repair corner, the kit's included.
     - ``make report-final`` (kit Liberty): setup at least +0.002 ns and
       fast hold at least +0.030 ns at every corner in both modes
       (``runs/release-1.1.rst``).
   * - 27
     - Two builds of one commit, in a working folder and in a clean clone,
       routed differently, and the release 1.1 database came from a build
       brought forward across commits and stopped once.
     - serious
     - The cause was the tree stage's ``optimize_mirroring``, which mirrored
       18,756 or 18,755 cells of a byte-identical database depending on the
       session's history and environment. It now runs in a session of its
       own (``flow/mirror.tcl``) after placement and after the tree. Every
       stage is fingerprinted, the thread count is in every stamp, log and
       report, and a build at another count is never recorded or released.
     - ``make compare-builds`` on two clean builds of the release commit,
       and ``make compare-builds-bad`` (one cell moved by a site, rejected
       by name) (``runs/release-1.2.rst``).
   * - 28
     - ``make check-views`` failed on the models' output hold of
       ``scan_out[3]`` (58.5 ps slow, 56.4 ps typical against 50 ps),
       because each output had one clock-to-output arc, the latest path, so
       ``make signoff`` exited 1.
     - serious
     - Each corner has a late and an early model, read as the corner's max
       and min library, with the latest and the earliest path to each
       output.
     - ``make check-views`` at every corner, and ``make check-views-bad``
       with the late model read as the early one, rejected at the output
       hold.
   * - 29
     - The models had no input-slew index, and the ``rst_n`` arc counted
       the clock insertion that the reset's max delay ignores, about 2 ns
       in the model's favour.
     - minor
     - Every arc is a table over the input and ``clk`` transition from 0 to
       the kit's 2.5074 ns. The ``rst_n`` arc is timed as the hand-off SDC
       times it, without clock latency, and its figures are written to a
       report by ``make check-views``.
     - ``make check-views`` with the SDC's driving cells and with every input
       at 0.3 and 2.5074 ns, and ``make check-views-bad`` with flat
       zero-slew models read at 2.5074 ns.
   * - 30
     - Two nets kept slews over the ECO's own 2.0 ns bound because their
       drivers have no larger size (worst 2.144 ns, a ``nand3_1`` 780 um
       from its one load), and a flop 500 um from one of its loads drove
       292 of its 300 fF.
     - minor
     - Slew and load are repaired at global route to the ECO's bounds (20%
       slew and 10% load margin), and the ECO puts a buffer beside a driver
       that has no larger size.
     - ECO logs (``ECO electrical``) and sign-off's electrical check
       (``runs/release-1.2.rst``).
   * - 31
     - The block had no spare cells, so a fix after tape-out would need new
       base layers.
     - serious
     - Spare groups on a grid over the logic, inputs tied and outputs open,
       kept by every later stage (:doc:`floorplan`, Spare cells).
     - ``make report-spares`` on the final database, and
       ``make report-spares-bad`` on the placed one, which has none.

Items the review did not reach
------------------------------

* A level-by-level clock insertion budget. The clock tree stage measures
  insertion and skew against their limits.
* Routing tracks in the SRAM channels against the Metal5 straps. Judged at
  global routing.
* Egress buffering under long backpressure. Each machine has one result
  buffer, and its next inverse stage waits for it (:doc:`interface`).
* The flux state across a change between six and nine phases. The
  predictors of the unused components are kept (:doc:`spec`).
