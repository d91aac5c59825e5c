Verification
============

The engine is checked against an untimed, bit-exact reference model written
in Tcl (``model/mme_model.tcl``). The model runs the packet stream in order,
step by step, with the arithmetic of :doc:`spec`. A generator
(``model/gen_cases.tcl``) writes each test case as a pair of files in
``tests/cases/``, which are generated and committed with the generator. The
self-checking testbench ``tb/mme_tb.sv`` drives the input file into the
engine with its own timing (gaps, holds, backpressure, strobe placement) and
compares the egress stream word for word with the output file. Results
depend only on the order of packets, strobes and resets, never on their
spacing, so one case serves every timing.

Case files
----------

Both files are read by ``$readmemh``. Each line is one 72-bit word, 18 hex
digits, with an opcode in bits 71:64 and an argument in bits 63:0. A comment
line starts with ``//``.

``NAME.in.hex``:

====== ====================================================================
opcode meaning
====== ====================================================================
01     ingress beat, ``tdata`` = argument, ``tlast`` low
03     ingress beat, ``tdata`` = argument, ``tlast`` high
10     one step strobe, after the previous beat is accepted and no later
       than the edge that accepts the next beat that has ``tlast`` high
20     reset: ``rst_n`` low for argument cycles (at least 2), starting
       four cycles after the previous beat is accepted
30     idle: offer nothing for argument cycles
40     drain: wait until every expected result so far has arrived
ff     end of case
====== ====================================================================

``NAME.out.hex``:

====== ====================================================================
opcode meaning
====== ====================================================================
01     egress beat, ``tdata`` = argument, ``tlast`` low
03     egress beat, ``tdata`` = argument, ``tlast`` high
20     a reset in the input stream: expected packets before this mark that
       had not fully arrived when reset asserted are dropped
ff     end of case
====== ====================================================================

Reference model
---------------

The model is a Tcl 8.6 library (``model/mme_model.tcl``, namespace ``mme``).
It takes the words of an input file in order and collects the result beats
that the engine must send, with a reset mark for every reset. It keeps no
time. A step runs to its end when the last beat of its voltage packet is
read, so results come out in acceptance order, which is also the order in
which the engine's inverse stages end. Tcl integers have no fixed width, so
every narrowing is an explicit ``rsat`` and the angle is masked to 32 bits.

The model holds the staged, committed and latched parameter sets of both
machines, the 5-bit step count, the predictors, speed and angle, and both
halves of the six SRAMs. The order of the words settles every race. A strobe
word listed before the last beat of a packet counts before that packet.

We fixed a few points that the interface leaves open:

* Every SRAM word is unknown after power-up. The first beat of a shape word
  makes that word unknown until its second beat arrives, so a shape load cut
  by a fault or a reset leaves its last word unknown.
* The words written by the last beat before a reset are treated as unknown
  too. This is stricter than the three-cycle rule, because the reset word
  starts four cycles after that beat.
* A step that uses an unknown word stops the generator with an error. The
  cases reload such rows before a step reads them, so no result depends on
  them.
* The model starts in the reset state, so the testbench must reset the
  engine before the first word of a case.
* Unused payload bits are zero in every case.

Running the model
~~~~~~~~~~~~~~~~~

``tclsh model/gen_cases.tcl`` writes every case into ``tests/cases/`` and
prints its size. Given case names, it writes only those. It takes about
15 s. Random values come from the generator's own 64-bit LCG, seeded again
for each case, so a rerun writes identical files. The voltages also use the
C library's sine and cosine, so another platform could in principle round a
voltage differently.

Where a case has to show a difference, the generator runs the stimulus and
an alternative on a copy of the model and stops if both give the same
results. For example, a parameter packet cut by a strobe must give other
currents than the same packet committed by that strobe, and a table word
loaded right after a voltage packet must not reach that step but must reach
the next one.

``tclsh model/check_model.tcl`` runs the self-checks below and exits
non-zero on any failure. It takes about a minute. With ``-bad-expected`` it
flips one bit of one expected word, reports that compare as failed and exits
non-zero.

Cases
~~~~~

Every case starts with a full table load of both machines (all 128 rows of
the six SRAMs, with different tables for the two machines), a parameter
packet for each machine and a strobe. The cases hold 162,680 input lines in
all.

============= ====== ====== ====================================================
case          input  steps  contents
              lines
============= ====== ====== ====================================================
workload      10,211  3,200 800 nine-phase and then 800 six-phase steps of each
                            machine back to back, with voltages that follow the
                            rotor angle, harmonics and a common part. A strobe
                            comes every 16 pairs and a parameter packet every
                            100. A reset joins the two segments, since the
                            solver changes the phase count only after a reset.
tables_params  3,614    428 table words loaded right before and right after a
                            voltage packet of the same machine on every SRAM, a
                            shape row read back through the torque and the
                            predictor, and parameter packets with the strobe
                            before them, inside them, listed right before their
                            last beat and after a later voltage packet, plus a
                            strobe inside a voltage packet
saturation    38,713 16,544 both limits of psi, f, i, x, P, tau, W and w. A
                            negative resistance makes the flux run away, and W
                            needs 8,192 steps at the largest speed increment.
                            It ends with row-dependent small inverse
                            inductances while W stays at its limits.
malformed      3,014    281 every malformed packet of the interface, each
                            followed by good packets, including SRAM 6 and 7
                            against their aliases and the words that a faulty
                            table load keeps
reset          6,853  1,122 a reset after every beat of VOLT6, VOLT9, PARAM and
                            both kinds of table load, 2 to 64 cycles long, with
                            the rest of the packet sent after it. Half of the
                            resets find two steps in flight, and table words
                            written before a reset are read back. It ends
                            with 188 lone steps, each cut by a reset 4 to 60
                            cycles after its last beat.
phase_change   4,530  1,000 each machine in turn running 6, 9, 6, 9 and 6
                            phases while the other runs, where the kept
                            P[6..8] must show in the currents
revolutions   22,218 10,034 three electrical turns forward (machine 0) and
                            backward (machine 1), six-phase, through 0, 2^31
                            and the row wrap in both directions
two_tables     3,270    600 six-phase pairs with unrelated random tables, where
                            swapping the two machines' tables must change the
                            results, across rows 127, 0 and 1
rated         63,695 20,539 rated flux at 42 Hz and 50 Hz, then 10 Hz, where
                            the flux saturates (see below)
paced_pair     6,562  1,280 640 nine-phase pairs, each after its own strobe,
                            run back to back and paced at 137 cycles against
                            the same output file
============= ====== ====== ====================================================

The saturation case records in its input file which limits were reached.
The value f is psi shifted by 14 bits, so it can reach -2^17 but never pass
it, and its lower limit counts when it is reached.

Rated flux
~~~~~~~~~~

The rated case drives machine 0 at 42 Hz and machine 1 at 50 Hz with
full-scale balanced nine-phase voltages. Both have res = 0 and kinv = 0, so
W and the back-EMF stay zero, and small inverse inductances. A full-scale
vector is first held for 1 / (2 sin(d/2)) steps, where d = 2 pi f x 1 us,
which puts the flux on its centred orbit, so the sinusoid that follows has no
offset. The sinusoid then runs from -10 to 80 degrees at 42 Hz and from -10
to 100 degrees at 50 Hz, which takes the flux through its peak. The case
stops there, because one period at 42 Hz is 23,810 steps.

The generator integrates the unclipped flux in double arithmetic with the
exact transform. No flux or predictor may saturate, and the integer flux must
stay within 2^21 LSB (0.1% of the range) of the unclipped flux.

========= =============== ===================
frequency peak of range   largest deviation
========= =============== ===================
42 Hz     0.9813          340,121 LSB
50 Hz     0.8243          288,701 LSB
========= =============== ===================

Machine 0 then drops to 10 Hz near its peak for 1,500 steps, and its flux
saturates.

Self-checks
~~~~~~~~~~~

``check_model.tcl`` checks the following:

* round(4096 t) of the power-invariant six- and nine-phase transforms equals
  both the tables in :doc:`spec`, read from the document, and the tables in
  the model. The exact transforms are orthonormal.
* ``rsat`` gives the hand-worked results of 31 values, with ties of both
  signs and both limits. One value with a wrong expected result must fail.
* The model run on every ``NAME.in.hex`` gives ``NAME.out.hex`` word for
  word, and both files start with the generated-file line. One compare
  against a corrupted copy must fail.
* Over every case, the largest sum of magnitudes of the terms of each
  accumulation, which bounds every partial sum in any order, stays within
  the bounds of the accumulator range in :doc:`spec`. The speed and angle
  increments never saturate.
* The saturation case reaches both limits of every narrowing.
* The rated flux over three periods at 42 Hz (75,218 steps) and at 50 Hz
  (63,184 steps) never saturates and stays within 2^21 LSB of the unclipped
  flux. A run at 35 Hz must saturate.

=============== ================= ===================== =================
accumulation    largest \|sum\|   largest sum of        bound
                                  \|terms\|
=============== ================= ===================== =================
forward         4,398,356,494,019 4,398,788,742,798     2^42 + 2^33
current         17,704,026,112    17,704,026,112        2^35
inverse         1,191,313,408     1,498,546,176         9 x 2^29
predictor       4,415,226,380,288 4,419,521,216,512     2^42 + 2^35
torque          25,769,213,952    25,769,213,952        2^35 + 2^34
speed           17,179,738,112    17,179,738,112        2^34
=============== ================= ===================== =================

Testbench
---------

The testbench ``tb/mme_tb.sv`` takes the place of the network solver and the
time base. It reads one case, drives the input file into the engine with the
timing that the run's plusargs select, and compares every egress beat
(``tdata`` and ``tlast``) with the output file in order. The last line of a
run is ``BENCH PASS`` only when every check held and every expected beat
arrived. Otherwise the bench prints ``BENCH FAIL`` with the reason, and for a
data mismatch the beat index, the output file word, and the expected and
received words.

Timing
~~~~~~

The bench drives its outputs and samples those of the engine at the falling
edge of ``clk``. The engine's outputs have settled by then, so the bench knows
what the coming rising edge will transfer. The period is taken from
``+period_ns``. ``rst_n`` is high for the first three cycles and then low
for four, so that the reset synchronizer sees a falling edge from any start
state, and nothing is judged before the fall.

Like the real solver and time base, the bench registers ``tbase_hold`` with
the engine's latency, so a hold sampled at edge e freezes edge e+1. At a
frozen edge the bench changes none of ``s_axis_*``, ``m_axis_tready`` and
``tbase_step``, and counts no transfer and no strobe. Every cycle count in
this section is in virtual cycles, which are the edges that are not frozen.

Stimulus
~~~~~~~~

The input file is run in order:

* A beat stays offered until it is accepted. With ``+gap`` a random number of
  idle cycles goes before each beat, inside packets as well as between them,
  and a few beats wait 10 to 150 cycles so that the engine runs empty.
* With ``+bp``, ``m_axis_tready`` is low on random cycles and now and then for
  a burst of 20 to 150 cycles, which fills both result buffers and stalls the
  ingress.
* A strobe (opcode 10) goes to a random edge after the previous beat was
  accepted. It is forced onto the edge that accepts the next beat with
  ``tlast`` high if it has not come by then, and it is sent before a reset or
  the end of the case. A last beat is held back while two strobes are
  pending, because they cannot share its edge.
* A reset (opcode 20) pulls ``rst_n`` low four cycles after the previous beat
  was accepted, for the given number of cycles. With ``+short_reset=1`` every
  other reset lasts exactly two cycles. The next beat is offered in the first
  cycle after ``rst_n`` rises, and the next strobe waits for the third edge
  after the release (see the reset check below).
* An idle (opcode 30) offers nothing for its cycles. A drain (opcode 40) waits
  until every result of the voltage packets accepted since the last reset has
  arrived.

To know which voltage packets start a step, the bench decodes the accepted
stream with the rules for malformed packets in :doc:`interface`. At the end
of a case the number of results since the last reset must equal the number
of well-formed voltage packets.

Checks
~~~~~~

=============== ==============================================================
check           a run fails when
=============== ==============================================================
egress data     a beat differs from the next word of the output file, or
                arrives where the file expects none
reset marker    (no failure) at a reset, expected packets that had not fully
                arrived are skipped up to the file's reset marker
completeness    an expected beat is missing, or a beat arrives in the 300
                cycles after the last one, with ``m_axis_tready`` high
stream rule     ``m_axis_tvalid`` falls, or ``tdata`` or ``tlast`` changes,
                before the waiting beat transfers
reset           ``s_axis_tready`` or ``m_axis_tvalid`` is high while ``rst_n``
                is low, or at the edge that first samples ``rst_n`` high or
                the two edges after it
hold            an output of the engine changes at a frozen edge
result header   a result belongs to a machine with no voltage packet in
                flight, or its type does not match the packet's phase count
latency         a step takes longer than the latency bound below, in a run
                without gaps and backpressure
paced step      in a paced run, a result ends 137 or more cycles after the
                strobe before its voltage packet
watchdog        nothing moves for 20,000 cycles, or a pass exceeds its budget
                (20,000 cycles, 100 for every beat, and twice every idle and
                reset length of the case)
=============== ==============================================================

Latency runs from the edge that accepts the first beat of a voltage packet to
the edge that transfers the last beat of its result. Results are matched to
voltage packets per machine, in order.

Hold
~~~~

With ``+hold`` the case runs twice in one simulation. The first pass has no
hold. The second pass starts with a four-cycle reset and the same stimulus
seed, and raises ``tbase_hold`` on random cycles in bursts of one to four
cycles, more often inside a packet and while a strobe is pending. Hold draws
from its own generator, so the two passes make the same stimulus choices in
virtual cycles. The second pass must give the same egress words as the first
pass and as the output file, and every ingress beat, egress beat and strobe
must land on the same virtual cycle as in the first pass. The run also fails
if no frozen edge fell inside an ingress packet, inside a step, or on a
strobe.

Hold stays low while ``rst_n`` is low, for four cycles after the release, and
while the next event is a reset. The reset synchronizer is never held, so a
hold there would shift the held pass against the unheld one. For the same
reason a reset that starts on a frozen edge is stretched by that edge.

Figures
~~~~~~~

The workload run (``+figures=1``) prints the figures below and fails when one
is over its bound.

================== ========================================================= =====
figure             definition                                                bound
================== ========================================================= =====
``step9_cycles``   mean cycles between consecutive RESULT9 headers while     48
                   both machines run nine-phase steps
``step6_cycles``   the same for RESULT6 and six-phase steps                  24
``latency_cycles`` worst latency over the run, also checked on every step    58
================== ========================================================= =====

The step figures are taken over every run of consecutive results of one type
that holds both machines. The first two headers and the last one of each run
are skipped, and an even number of spacings is kept so that both machines
weigh the same. A workload with no such run fails.

Plusargs
~~~~~~~~

=================== ========================================================== =========
plusarg             meaning                                                    default
=================== ========================================================== =========
``+case=NAME``      case files ``tests/cases/NAME.in.hex`` and ``.out.hex``    workload
``+seed=N``         seed of the stimulus and hold generators                   1
``+gap=P``          chance in percent of each idle cycle before a beat         0
``+bp=P``           chance in percent of a cycle with ``m_axis_tready`` low    0
``+hold=P``         chance in percent of a cycle starting a hold burst, and a  0
                    second, held pass
``+paced=1``        each strobe on the next multiple of 137 cycles, with the   0
                    beats after it offered at the strobe
``+figures=1``      prints and bounds the figures                              0
``+short_reset=1``  every other reset lasts two cycles                         0
``+period_ns=T``    clock period in ns                                         7.3
=================== ========================================================== =========

Runs
~~~~

Sign-off runs the bench once for each line below, with ``+period_ns=7.3``
added.

========================================================== ======================================
plusargs                                                   purpose
========================================================== ======================================
``+case=workload +figures=1``                              throughput and latency figures
``+case=workload +hold=20 +gap=5 +bp=5 +seed=3``           held pass against the unheld one
``+case=tables_params +gap=20 +bp=20 +seed=5``             table and parameter ordering
``+case=saturation +gap=10 +bp=10 +seed=7``                every saturating narrowing
``+case=malformed +seed=11``                               malformed packets, back to back, so
                                                           that latency is checked
``+case=reset +short_reset=1 +gap=10 +bp=10 +seed=13``     a reset after every beat, two-cycle
                                                           resets, access right after release
``+case=phase_change +gap=10 +bp=20 +seed=17``             six to nine phases and back
``+case=revolutions +gap=5 +bp=5 +seed=19``                angle wrap over several revolutions
``+case=two_tables +gap=10 +bp=10 +seed=23``               separate tables of the two machines
``+case=rated +seed=29``                                   rated flux at the lowest base
                                                           frequency
``+case=paced_pair +paced=1``                              nine-phase pairs at the strobe,
                                                           inside the step
``+case=paced_pair +seed=31``                              the same case back to back
========================================================== ======================================

The twelve runs take about 14 s of CPU time on the RTL, of which the rated
case takes about 4 s. Their results and figures are in the run records
(``runs/``).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the twelve runs must catch 26 and 14 of them. Mutant numbers move between
draws and RTL versions, so survivors are named by their place. On the RTL
before the timing pass (commit f6ff52b) the draw left seven survivors; one
was answered by the reset sweep below. On the RTL after it (commit f9e2d17)
the draw left four, and one of those was answered by the row-dependent
tables at the end of the saturation case. The last run, on that RTL with the
current cases, catches 28 of 30 and 19 of 20.

====================================== ================================ ==========
survivor                               answer                           now
====================================== ================================ ==========
``mme_solver.v``, write valid of the   reset on every cycle of a lone   caught
predictor stuck at 1 (machine 1,       step, in the reset case
component 2)
``mme_round_sat.v``, the saturated     small, row-dependent inverse     caught
value of W inverted in machine 0's     inductances while W stays at its
speed rounder                          limits, in the saturation case
``mme_seq.v``, ``voltages_done[0]``    timing only, inside every bound  survived
stuck at 0 in ``voltages_ready``                                        on f6ff52b
(f6ff52b)
``mme_solver.v``, machine bit stuck    equivalent at the ports on a     survives,
at 0 in ``predictor_finish[0]``        lemma that is still undecided    undecided
``mme_seq.v``, ``older_q`` never       equivalent at the ports          proved
reset
``mme_seq.v``, ``slot_machine_q``      equivalent at the ports          proved
never reset
``mme_ingress.v``, ``input_valid_q``   no effect at the ports           survived
never reset (f6ff52b)                                                   on f6ff52b
``mme_solver.v``, ``high_third``       no effect at the ports           survived
stuck at 1 in the current enable of                                     on f6ff52b
machine 1, component 7 (f6ff52b)
``mme_lane.v``, ``write_third`` of     no effect at the ports           survived
lane 3 stuck at 1 (f6ff52b)                                             on f6ff52b
====================================== ================================ ==========

The saturated speed shows at the ports only through the angle, because the
saturation case pins every flux at its limit and so the currents no longer
depend on the predictors. The case now ends with 40 steps on inverse
inductances that are small enough to keep the currents off their limits and
change from row to row, so a wrong W moves the table row and changes the
currents.

The two ``mme_seq.v`` rows are proved equivalent at the ports by the
equivalence proofs below. The ``predictor_finish[0]`` row is proved
equivalent only on the assumption that machine 0 never ends its mechanics
before its predictors, and that lemma is still undecided, so the mutant
remains a survivor. The rows marked f6ff52b rest on reading the RTL and on
simulation from random start states, not on a proof.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``tests/mutants/run.sh`` builds each mutant in the build folder from the
RTL by a one-line edit and proves it against the RTL with SBY. Both copies
are the design files as Yosys reads them, flattened. The mutant copy is cut
at its registers and latches, so that its logic reads those of the RTL copy,
except for a small set of kept registers that it holds itself. In every
solver step the proof asserts that each cut register of the mutant copy
holds the same value as the one of the RTL copy, and that every port and
every SRAM pin is equal. By induction over the steps, the mutant's own run
then equals the RTL's run on every register outside the kept set and at
every port. The kept registers are where the mutant differs, together with
the registers that copy them while no valid bit reads them.

The model behind the proofs:

* The kit's clock gate is a latch that is open while the clock is low,
  followed by an AND gate.
* The SRAM macros are taken out of both copies. Their pins are compared, and
  their read data is one free input shared by the copies. The macro is
  deterministic, so equal pins from one start give equal read data, and a
  free input covers every value that it could return.
* The clock toggles at every solver step, and every other input may change
  at every step, so a reset can assert between two edges.
* ``rst_n`` is low in the first step, which starts both copies from one
  reset. Every register and latch starts from one arbitrary value in both
  copies, except the kept registers of the mutant, which start from values
  of their own.
* ``scan_en`` is low in every step. Scan shift replaces every register value
  in silicon, and the RTL models only its clock gate and reset bypass, so the
  proofs cover functional mode only.
* A lost reset means that the reset branch no longer assigns the register,
  so it holds its value while reset is asserted.
* Part-selects outside their vector read as zero in both copies, and
  constant unknown bits are free inputs of each copy.
* Registers of 16 bits and more that no remaining comparison reads are left
  free, so every value they could take is covered. Comparisons whose two
  sides Yosys merges into one net are removed before the solver runs.

Every proof runs ``abc pdr`` with SBY's ``multiclock on``, and traces are
checked with z3 (``aigsmt z3``), because some compared registers hold sums
of up to 44 bits. The runs were made on one core each, at most two at a time.
``tests/mutants/run.sh [OUT_DIR] [PROOF...]`` runs all of them by default,
into ``build/mutants``.

====================== ========================== ================= ========== ======
proof                  kept registers             property          result     time
====================== ========================== ================= ========== ======
``older_reset``        ``older_q``                product           PASS       182 s
``slot_machine_reset`` ``slot_machine_q``,        product           PASS       150 s
                       ``slot_nine_q`` and the
                       five machine bits of the
                       lane pipeline
``predictor_finish``   ``predictor_done_q`` of    product, lemma    PASS       3 s
                       machine 0                  assumed
``predictor_finish``   none, RTL copy alone       lemma             undecided  1200 s
``older_stuck``        ``older_q``                product           FAIL, as   56 s
                                                                    expected
====================== ========================== ================= ========== ======

The lemma (``tests/mutants/predictor_order.v``) states that whenever the
mechanics of machine 0 have ended or end in the current cycle, its
predictors have too. It carries the argument of the first bullet below. It
was stopped at the 20-minute limit, when PDR had reached frame 42 without a
counterexample (53 in an earlier run, and a solver step is half a clock
cycle). A run with ``PROOF_TIMEOUT=5400`` was stopped after 90 minutes at
frame 45, also without a counterexample. An earlier run of the product without the lemma, in which the clock
was not yet held to toggle at every step, was also stopped after 20 minutes,
with 27 of its 29 remaining comparisons proved. Both count as undecided.

The script also keeps a negative run, ``older_stuck``, in which ``older_q``
loads 0 instead of ``busy[1]`` when machine 0 is accepted, so a machine 1
step in flight is no longer counted as the older one. The proof must give a
counterexample, and it does, with a trace of 27 solver steps::

    Assert failed in product: equal:broadcast.select_voltage

The script builds the bench with Verilator on the kit's functional SRAM
model and the clock gate model above. The bench must pass on the RTL and
fail on this mutant in ``+case=two_tables +gap=10 +bp=10 +seed=23``, which
it does at egress beat 146, so the change shows at the ports. In a separate
run with this build, six of the twelve bench runs of sign-off failed on it.
The script fails unless the three proofs and the lemma pass and the negative
run fails as expected. It takes about 30 minutes, 20 of them the undecided
lemma, so it is not part of ``make test`` or CI.

Reset on every cycle of a step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset case now ends with 188 lone steps. Each machine runs one nine-phase
step followed by a reset 4 to 60 cycles after its last beat, and one
six-phase step followed by a reset 4 to 40 cycles after it, so that a reset
falls on every cycle from the forward stage to the last result beat. The
engine is drained before each step and the wait counts from the last beat, so
the gaps and the backpressure of the run do not move the reset against the
step. After the reset the machine that was cut steps first. For every reset
the generator checks that the results after it would differ if the
predictors had survived the reset.

The registers of the last predictor stage (machine, index and value) have no
reset, only the valid bit has. With the mutant, a reset that falls while
these registers hold component 2 of machine 1 leaves the write enable of that
flux register on after the release. The register is then loaded with the
stale predictor in every cycle instead of holding zero, and this load also
wins over the flux of the forward stage, so the first step of machine 1 after
the reset returns wrong currents. Only a reset in that one cycle shows the
fault, which is why the sweep is needed. It fails the reset run at seeds 1, 2,
5 and 13.

Start from a random state
~~~~~~~~~~~~~~~~~~~~~~~~~

While we ran the survivors from random start states, the bench failed at
egress beat 0 on the unchanged RTL for three of the five start states we
tried. The
bench held ``rst_n`` low from time zero, so when the synchronizer happened to
start at zero its output never fell, and in simulation the registers on gated
clocks (flux, speed and angle) kept their start values. In silicon the reset
is level sensitive, so this is a bench fault. The bench now holds ``rst_n``
high for three cycles, then low for four, and judges nothing before the fall.
All twelve runs then pass from three random start states.

Survivors without effect
~~~~~~~~~~~~~~~~~~~~~~~~

These mutants change internal state only, and we found no input sequence
that brings the change to a port. The proof in sign-off left each of them
undecided. For ``older_q`` the argument below is now backed by the
equivalence proof above, and the first bullet is the reasoning behind the
undecided lemma. The others rest on reasoning and simulation.

* **Machine bit stuck at 0 in** ``predictor_finish[0]`` (and the earlier
  valid-and-last variant). Both only set ``predictor_done_q`` of machine 0
  early, and this is one of three terms of the step end. The predictor unit is
  never kept waiting, because the current stages of the two machines share the
  bus, so the second start event comes at least n cycles after the first, in
  the cycle where the first issue ends. The predictors therefore finish n + 5
  cycles after the start event. The mechanics start at the same event and need
  6 or 8 torque products, two cycles to land them, the speed product and four
  update cycles, so they end at least 3 cycles after the predictors and can
  only be delayed further by the other machine. The predictor term is
  therefore never the last to arrive, and setting it early cannot move the
  step end. In 13,223 steps of nine runs over seven cases it never arrived
  last.
* ``older_q`` **never reset**. It is written at every acceptance from the
  other machine's busy bit. Between a reset and the first acceptance no
  machine is busy, so no stage is ready, no predictor or torque is requested
  and nothing reads ``older``. At the first acceptance both designs write the
  same value.
* ``slot_machine_q`` **never reset**. Until the first grant after a reset it
  can hold 1, and ``slot_nine_q`` and the machine bits of the lane pipeline
  copy it whatever the valid bit. Every reader of these registers waits for
  a valid bit that is reset (``slot_valid_q`` for the broadcast register, the
  lane valid bits for the flux and current enables), and the grant that
  first sets ``slot_valid_q`` also writes ``slot_machine_q``. The proof keeps
  exactly these seven registers and shows every other one equal.
* ``input_valid_q`` **never reset**. The reset clears ``ready_q``, so the
  first edge in reset loads ``input_valid_q`` with 0, and the synchronized
  reset lasts at least four edges. At the one edge where the mutant can still
  decode a beat, every register it reaches is held in reset (decode state,
  sequencer, parameter sets, SRAM read and capture flags), is kept from the
  SRAM by the reset term of ``A_MEN``, or has no reset and is written again
  before it is read (voltage registers, parameter stash, SRAM request
  registers).
* ``high_third`` **stuck at 1 in the current enable of machine 1, component
  7**. The register is also loaded with i[1] when lane 1 writes component 1 at
  broadcast 1. It is read only by nine-phase steps (inverse VSD, predictor and
  torque at index 7), which load the right i[7] at broadcast 7. The predictor
  and the torque take index 7 eight cycles after the start event, two cycles
  after that load, and the inverse stage comes after the current stage.
  Six-phase steps read components 0 to 5 only.
* ``write_third`` **of lane 3 stuck at 1**. This flag reaches only the flux
  and current registers of component 3, because the egress and the start
  event use lane 0. In a forward stage, flux register 3 is loaded with every
  partial sum of pass 0. The preload was read one cycle before the first of
  these loads, and the last one is the right psi[3]. In pass 1 the loads need
  ``high_third`` low, so there are none. In a current stage, current register
  3 is loaded at broadcasts 0 to 5. It holds the right i[3] from broadcast 3
  on, because lane 3 adds only zero products after it, and the first read
  (predictor or torque at index 3) comes two cycles later.

Timing-only survivor
~~~~~~~~~~~~~~~~~~~~

With ``voltages_done[0]`` stuck at 0 in ``voltages_ready``, the forward stage
of machine 0 becomes ready one cycle after its last voltage beat is decoded.
Results, their order and their headers are unchanged. Most steps of machine 0
end one cycle later. When the late forward stage then loses the bus to the
current stage of the older step, a six-phase step ends up to 8 cycles later.
We placed a step of one machine 0 to 69 idle cycles after a step of the
other, for every order and pair of phase counts, and ran 3,000 random
packets with idles, resets and table and parameter loads. No arrangement
reaches a bound of the specification.

=============================== ======= ====== =====
figure                          RTL     mutant bound
=============================== ======= ====== =====
nine-phase latency, worst       55      56     58
six-phase latency, worst        43      44     58
``step9_cycles``                45.00   45.50  48
``step6_cycles``                22.00   22.00  24
paced pair, cycles after strobe 99      100    137
=============================== ======= ====== =====

The mutant stays within the expected range of 45 to 46 cycles for a
nine-phase pair too, so only an exact cycle count could catch it, and the
specification states none.

Coverage
--------

``signoff run --only coverage`` is part of ``make test`` and so of CI. On
commit f9e2d17 the twelve bench runs reach 100% of the RTL's lines (627)
and branches (359), against the 90% that sign-off asks for.

Reset bench
-----------

The reset bench ``tb/mme_reset_tb.sv`` holds the RTL to the reset rules of
:doc:`interface` (Transfers, Reset). Every reset that it applies is exactly
two cycles of ``clk`` long, the minimum length. ``tests/reset/run.sh``
(``make check-reset``, also in ``make test``) builds the bench in
Verilator and runs it twelve times, in about 15 s in all. Its three cases
(``reset_start``, ``reset_sweep``, ``reset_traffic``) are generated into
``tests/cases`` by ``model/gen_reset_cases.tcl`` and committed, and ``make
test`` regenerates them and fails if they differ. The broken cases of the
negative runs are written into the build folder.

Verilator builds the bench with ``--x-initial unique``, and each run passes
``+verilator+rand+reset+2`` with a seed of its own, so that every register
and every SRAM word starts from a random value. The bench prints the
engine's outputs before the first reset, and ``m_axis_tdata`` differs in
each of the twelve runs. The kit's SRAM model is read in its functional
form. The kit's clock-gate model drives its latch through the delayed
inputs of its timing checks, which Verilator does not run, so
``tests/reset/cells.sv`` stands in for that cell with a latch and an AND
gate.

We number the edges after a reset from the first edge that samples
``rst_n`` high, which is edge 1. By :doc:`interface` (Reset) the synchronized
reset is released at edge 2, strobes count from edge 3, ``s_axis_tready`` is
low up to and including edge 3, and the first beat can transfer at edge 4.
A beat outside a packet is taken at the second edge at which it is offered
(:doc:`spec`, Acceptance), and the beat that the bench offers in the first
cycle after ``rst_n`` rises has been offered since before edge 3, so the
bench expects it to transfer at edge 4 exactly.

Reset cases
~~~~~~~~~~~

The generator uses the procedures of ``model/gen_cases.tcl`` and the
reference model. Its files have the format of the case files above, with
the words below in addition. The model takes word 21 as a reset and word
41 as a drain, and ignores words 42 and 50.

====== ====================================================================
opcode meaning
====== ====================================================================
21     reset: ``rst_n`` low for bits 15:0 cycles, falling bits 31:16 cycles
       after the later of the last acceptance and edge 3 of the last reset,
       with the flags below
41     drain: wait until the output file has been read up to the word
       given by the argument
42     record the edges from the last voltage header to the last result
       beat as the length of sweep group argument (2 m, plus 1 for nine
       phases)
50     egress ready: 0 random by ``+bp``, 1 low, 2 high
====== ====================================================================

====== ====================================================================
bits   flag of word 21
====== ====================================================================
32     the next beat is offered during the delay, where it must wait
33     ``tbase_step`` is high at the edge before the fall, at every low edge
       and at edges 1 and 2
35:34  ``tbase_hold`` is high from the fall to edge 3 (1), in the last two
       cycles before the fall and while ``rst_n`` is low (2), or at edges 1
       to 3 (3)
36     sweep point, with its group in bits 51:48 and its offset in bits
       47:40
38     the next beat is offered from the fall on
====== ====================================================================

A table word accepted in the last three cycles before ``rst_n`` falls may
or may not be written, but the model marks only the words of the last beat
as unknown. When a reset falls at most three cycles after a beat, the
generator therefore marks the words of the last three beats unknown as
well, and reloads every unknown row before a step reads it.

Every case starts with a two-cycle reset from the power-up state, full table
loads of both machines whose first header is offered in the first cycle
after that reset, and a parameter packet for each machine and a strobe.

============== ===========================================================
case           contents
============== ===========================================================
reset_start    twelve steps from the reset state
reset_sweep    228 sweep points (below), 2,278 steps
reset_traffic  a reset 0 to 3 cycles after every beat of VOLT6, VOLT9,
               PARAM and both kinds of table load, with two steps in
               flight. Eight resets while a voltage header waits at the
               ingress, 0 to 60 cycles after the last beat before it, with
               ``m_axis_tready`` held low so that each machine has one
               result in its buffer and the header's machine a step
               waiting for its inverse stage. Six resets 5 to 70 cycles
               after those results start to leave. Then 40 rounds
               of random packets under random gaps and backpressure, each
               cut by a reset 0 to 60 cycles after a random beat, and
               resets of the idle engine back to back and under hold. A
               quarter of the resets carry the strobes of bit 33 and a
               quarter one of the hold patterns. 321 steps, 76 resets.
============== ===========================================================

The sweep runs for each machine and phase count. A lone step, with the
engine drained and ten idle cycles before it, first runs without a reset,
and the bench records its length. Then each sweep point sends a lone step
whose reset has its first low edge offset + 1 edges after the edge that
took the voltage header, for every offset from 0 to 64 (nine phases) or 48
(six phases). Each point starts with parameter packets, a strobe and a step
of each machine, so that the state to be cleared is not zero. Below the
packet length the reset falls right after beat
offset, and the rest of the packet follows the reset. After each reset the
cut machine runs four steps and the other machine three, after parameter
packets and a strobe, after a strobe alone, or with neither, in turn. Odd
offsets carry the strobes of bit 33. For every point the generator checks
that the results would differ if the predictors, speed and angle of the
cut machine had survived the reset, or, at nine phases, its staged or its
committed set. At six phases a kept parameter set reaches no current
within a few steps, so these points tell only the predictors, speed and
angle.

Checks
~~~~~~

The bench takes ``+case``, ``+seed``, ``+gap``, ``+bp`` and ``+period_ns``
like the main bench, ``+case_dir`` for the folder of its cases, and
``+first_strobe_edge`` (default 3) for a negative run. It drives its inputs
at the falling edge and samples the outputs a quarter period later, so
that a sample made in the cycle where ``rst_n`` falls already shows the
asynchronous clear. Nothing is judged before the first fall. A passing run
ends with ``BENCH PASS``.

================ ========================================================== ===============
check            a run fails when                                           negative run
================ ========================================================== ===============
closed ports     ``s_axis_tready`` or ``m_axis_tvalid`` is high at an edge  ready_reset,
                 where ``rst_n`` is low or at edges 1 to 3                  valid_reset
first access     a beat offered in the first cycle after ``rst_n`` rises    late_release
                 does not transfer at edge 4, unless hold pattern 1 or 3
                 froze that edge
waiting beat     a beat offered under flag 32 transfers before the reset    waiting_beat
egress data      a beat differs from the output file, or arrives where the  speed_reset,
                 file has ended or expects a reset. Expected packets that   early_strobe,
                 had not fully arrived when ``rst_n`` fell are skipped up   extra_beat
                 to the file's reset marker.
sweep offset     a sweep reset falls at another offset than its word gives  sweep_offset
sweep coverage   a sweep group misses an offset between 0 and its recorded  sweep_short
                 length
watchdog         nothing moves for 20,000 cycles                            missing_beat
================ ========================================================== ===============

The closed-port check gives ``m_axis_tvalid`` the same window as
``s_axis_tready``. At edge 3 the synchronized reset is already released,
but no step can have run by then. The strobes of bit 33 are judged by the
egress data, because the step count in every result header shows whether a
strobe was counted. With hold patterns 1 and 3 the interface gives no edge
for the first transfer, so those resets are judged by the closed ports, the
egress data and the watchdog only.

``tests/reset/bad.sh`` (``make check-reset-bad``, also in ``make test``)
builds four copies of the RTL in the build folder, each with one edit made
by ``sed``, and checks that the copy differs from the RTL by exactly that
edit. It then runs each bad input and succeeds only if every run fails with
its own reason. It takes about a minute.

============= ============================================ ===================
negative run  bad input                                    run
============= ============================================ ===================
ready_reset   reset of the ingress ready register removed  reset_traffic
valid_reset   reset of the egress valid register removed   reset_traffic
speed_reset   reset of the speed register removed          reset_traffic
late_release  a third synchronizer stage                   reset_start
early_strobe  strobes after a reset placed on edge 2       reset_sweep
              (``+first_strobe_edge=2``)
sweep_offset  a sweep word that gives offset 4 for a reset reset_bad_offset
              that falls at offset 5
sweep_short   the sweep stopped at offset 20               reset_sweep_short
waiting_beat  flag 32 on a parameter header that the       reset_bad_wait
              engine is free to take
extra_beat    the output file without its last result      reset_start
missing_beat  the output file with its last result twice   reset_start
============= ============================================ ===================

The last three cases come from ``gen_reset_cases.tcl DIRECTORY -bad``, and
the two changed output files from ``reset_start`` by the script itself.

Runs
~~~~

========= ================================================= =================
run       plusargs                                          start state seed
========= ================================================= =================
start_1-8 ``+case=reset_start``, the even ones with         1 to 8
          ``+bp=20``
sweep     ``+case=reset_sweep``                             11
traffic_3 ``+case=reset_traffic +gap=10 +bp=20 +seed=3``    13
traffic_4 ``+case=reset_traffic +gap=20 +bp=10 +seed=4``    14
traffic_5 ``+case=reset_traffic +gap=5 +bp=40 +seed=5``     15
========= ================================================= =================

The table below gives for each item of the reset requirement the run that
answers it and its result on the current RTL. All twelve runs pass and all
ten negative runs are rejected.

========================== ================= ================================
item                       runs              result
========================== ================= ================================
minimum length             all               465 resets, each two cycles
random start state         all               twelve start states, each
                                             followed by a two-cycle reset
                                             and results equal to the model
mid-traffic                traffic_3-5       70 resets a run with packets
                                             in flight, results pending,
                                             backpressure and hold
each cycle of a step       sweep             offsets 0 to 34 of a six-phase
                                             and 0 to 55 of a nine-phase
                                             step, each of both machines
no transfer during reset   all               2,325 samples at low edges and
                                             edges 1 to 3
first-cycle access         all               420 beats offered in the first
                                             cycle after ``rst_n`` rose,
                                             each taken at edge 4
strobe and hold in reset   sweep, traffic    175 resets with strobes, 57
                                             under hold
========================== ================= ================================

The engine has one clock and one reset, so the requirement's resets
together and in each cycle of a transfer between clocks have nothing to
test. The bench runs on the RTL only, never on the netlist, with scan off.
Resets longer than two cycles are left to the reset case of the main bench
(2 to 64 cycles). The latched set cannot be told apart from the committed
set at the ports, because every step latches the committed set, so its
reset is not checked on its own.

Four-state reset run
--------------------

``tests/reset_x/run.sh`` (``make check-reset-x``, also in ``make test``)
simulates the RTL in Icarus with the kit's cell and SRAM models, from
Icarus's all-unknown start. ``rst_n`` is low for five cycles with every
input at 0 and then high for 300 cycles. The bench checks:

* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 at every sample up to and
  including the edge that releases the synchronized reset;
* after that edge, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
  ``scan_out`` have no unknown bit at any sample;
* ``m_axis_tdata`` is unknown only while ``m_axis_tvalid`` is 0.

Outputs are sampled at the falling edge. The run is made once with
``m_axis_tready`` low and once with it high, because with it high an
unreset valid register would be overwritten one edge after the release and
hide. ``tests/reset_x/bad.sh`` (``make check-reset-x-bad``) removes the reset
of the ingress ready register in a copy of the RTL and succeeds only if the
bench fails on it and names ``s_axis_tready``.

The run starts from the all-unknown state only, sends no packet, and does
not shift scan. ``scan_out`` is constant in the RTL, so its check means
something only on the stitched netlist, which this run does not read.

Scan flush
----------

``make check-scan`` shifts random bits through the eight chains of the
stitched netlist (:doc:`implementation`, Scan chains) and fails where
a chain breaks. ``make check-scan-bad`` shows that it fails on a broken
chain. Both passed on the first full pass (``runs/first-pass.rst``).

The shift mode bounds the stream and time-base inputs by the shift period
alone and takes them off the hold check, because every scan flop then
loads its scan input. The flush backs that exception by driving all 69
functional input bits while it shifts:

* each bit of ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
  ``m_axis_tready``, ``tbase_step`` and ``tbase_hold`` is inverted at a
  random time 10 ps to 1 ns after every rising edge of the 40 ns shift
  clock;
* it then takes a random value at a random time between 1 ns after that
  edge and 10 ps before the next one;
* the run fails if any bit missed an edge, and it prints the spread of
  change times (``PASS inputs`` line).

``scan_en`` is held at 1 and ``rst_n`` at 1. ``rst_n`` must not toggle in
shift, because it clears both reset synchronizer flops directly and both
are scan flops. Only the synchronized reset is forced inactive by
``scan_en``. In one run of a copy of the bench with ``rst_n`` toggling
like the other inputs, chain 5 failed at position 0
(``reset_synchronizer.stage_second_reg``), so the tester must hold
``rst_n`` high during shift.

``make check-scan-enable-bad`` ties the scan enable of the input register
of ``s_axis_tlast`` (``ingress.input_last_q_reg``) to a ``sg13g2_tielo`` in
a copy of ``4_scan.odb``. The copy is made by
``tests/scan_flush/tie_scan_enable.tcl``, which first checks that
``s_axis_tlast`` reaches that register's D pin through combinational cells
and reads its chain position from the chain list. The target succeeds only
if the flush fails at that chain and position, the other seven chains pass
and the inputs toggled.

Results with the toggling inputs, on the databases of the layout of commit 1c57c5e (wall
time in minutes and seconds, two runs at a time):

============================== =============== ===================================== ====
run                            database        result                                time
============================== =============== ===================================== ====
``make check-scan``            ``4_scan.odb``  8 chains pass, 76,759 input changes   1:42
``make check-scan``            ``6_final.odb`` 8 chains pass, 76,759 input changes   1:50
``make check-scan-bad``        broken copy     chain 3 fails at position 300, 7 pass 1:43
``make check-scan-enable-bad`` tied copy       chain 2 fails at position 67, 7 pass  1:33
``make check-scan-toggle-bad`` gated copy      chain 2 fails at position 67, 7 pass  1:41
============================== =============== ===================================== ====

The negative runs print these lines::

  FAIL chain 3: first wrong flop at position 300, gen_lane[2].lane_unit.accumulator_sum[42]_reg
  FAIL chain 2: first wrong flop at position 67, ingress.input_last_q_reg

The combinational cells have no delay in this run, so it shows that no
functional input changes the bit that a scan flop loads in shift, at any
time in the cycle, but it does not measure a hold margin. In the tied copy
the register is unknown on 611 of the 741 falling edges, because it
reloads its own start-up X until the ingress ready register
(``s_axis_tready_reg``, chain 1, position 604) has been flushed. A tied
scan enable fails the bench with constant inputs too (one run, same chain
and position), so this negative run shows that the check places a fault at
its register, not that the toggling is needed to find it.

``make check-scan-toggle-bad`` shows that. Its copy, made by the same
script with ``SCAN_ENABLE_FROM=s_axis_tvalid``, drives that register's
scan enable from the inverse of ``s_axis_tvalid``, so the register shifts
while the port is low. The bench of commit 1ff01f3, whose inputs stay at 0,
passed this copy (``scan flush: PASS, 8 chains``), and the toggling bench
fails it at chain 2, position 67, with the other seven chains passing
(1:41).
