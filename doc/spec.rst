Machine-model engine specification
==================================

The machine-model engine ``mme`` solves the electrical and mechanical
equations of two multi-phase machines once per simulation step. Each machine
is wound for six or nine phases. The network solver beside the block sends the
phase voltages of a machine, and the engine returns its phase currents within
the same 1 us step. The block is flat, runs on one clock ``clk`` at 137 MHz
(7.30 ns) on IHP SG13G2, and holds six 256x64 single-port SRAMs. What is seen
at the ports is specified in :doc:`interface`. This document gives the
arithmetic, the schedule, the floorplan and the clocking.

Overview
--------

A step of machine ``m`` runs when its voltage packet is accepted. Fluxes are
scaled by the step time, so the flux update needs no multiply by the step.

1. The forward vector-space decomposition (VSD) forms each subspace flux from
   the machine's predictor and the phase voltages.
2. The current stage forms each subspace current from the fluxes and the
   rotor-angle-dependent 2x2 inverse inductance of its subspace.
3. The inverse VSD forms the phase currents, which leave as a result packet.
4. Off the electrical loop, the solver forms the next predictors, and the
   mechanical integrator forms the torque, then the speed and the angle.

Steps 1 to 3 run in the lane array. Every phase voltage, subspace flux and
subspace current is broadcast from one register to all ``NLANES`` lanes, and
every lane multiplies it by its own coefficient and accumulates. ``NLANES`` is
6. Step 4 runs on two scalar multiply-accumulate units beside the array.

Units
-----

=================== ==========================================================
unit                contents
=================== ==========================================================
``mme``             ports, hold and strobe port registers, root clock gate
``mme_ingress``     stream slave, packet decode, voltage registers, SRAM
                    write and read requests
``mme_params``      staged, committed and latched parameter sets
``mme_seq``         step sequencer: acceptance, stage order, lane control
``mme_bcast``       broadcast operand select and register
``mme_vsd_coef``    fixed VSD coefficients, one output per lane
``mme_lane``        18x18 multiply-accumulate lane, 44-bit accumulator
``mme_solver``      flux and current registers, predictor unit
``mme_mech``        torque, speed and angle, scalar 18x18 MAC
``mme_table``       six SRAM wrappers, capture bank of each machine
``mme_egress``      result buffers and stream master
``mme_round_sat``   round to nearest, ties away from zero, saturate
``mme_sram_256x64`` wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``mme_clkgate``     wrapper of sg13g2_slgcp_1
``mme_rst_sync``    two-stage reset synchronizer
=================== ==========================================================

Number formats
--------------

All values are two's complement integers. The step arithmetic is defined on
the integers below, and their physical scaling is chosen by the solver.

============== ====== ======================================================
quantity       bits   scaling
============== ====== ======================================================
voltage v      18     1 LSB = V_lsb, full scale 2^17 V_lsb
flux psi       32     1 LSB = V_lsb / 2 (volt-steps), range 2^30 V_lsb
flux f         18     psi rounded by 2^14, 1 LSB = 2^13 V_lsb
current i, x   18     1 LSB = I_lsb
VSD T          18     12 fraction bits
inverse        18     16 fraction bits (current per broadcast flux LSB)
inductance g
resistance res 18     11 fraction bits (flux LSB per current LSB)
shape s        16     back-EMF per speed LSB, 11 fraction bits (see below)
speed W        32     1 LSB = 2^-8 angle LSB per step
speed w        18     W rounded by 2^12
angle theta    32     unsigned, 1 LSB = 2^-32 electrical revolution
torque tau     18     products shape x current rounded by 2^16
kinv           18     speed LSB per torque LSB, 16 fraction bits
tload          18     torque LSB
accumulator    44     every sum below fits in 44 bits (see range)
============== ====== ======================================================

Notation: ``rsat(x, n, w)`` is x divided by 2^n, rounded to nearest with ties
away from zero, then saturated to a signed w-bit value. In integers,
``rsat(x, n, w) = sat_w((x + 2^(n-1) - [x < 0]) >> n)`` for n > 0 with an
arithmetic shift, and ``rsat(x, 0, w) = sat_w(x)``. Every narrowing in the
engine uses ``rsat``, except the angle, which wraps.

Flux range
~~~~~~~~~~

The flux LSB is half the voltage LSB, so the signed 32-bit flux spans
2^31 x V_lsb / 2 = 2^30 V_lsb, which is 8,192 times the voltage full scale
of 2^17 V_lsb. In the accumulator the flux LSB is 2^11 product LSBs
(12 coefficient fraction bits, less one for the half-LSB flux), so the flux
occupies bits 11 to 42 and bit 43 is the guard bit.

At a 1 us step, a sinusoidal phase voltage of amplitude V at frequency f
gives a scaled flux amplitude of V / (2 pi f Ts) = 3,183 V at 50 Hz. The
power-invariant transform multiplies a balanced amplitude by sqrt(n/2): 2.12
for nine phases and 1.73 for six. The lowest base frequency at which the
rated flux still fits is therefore

============ =========================== ===========
phases       full-scale voltage          half scale
============ =========================== ===========
nine         41.2 Hz                     20.6 Hz
six          33.6 Hz                     16.8 Hz
============ =========================== ===========

A nine-phase machine at full-scale voltage and 50 Hz peaks at 6,752 times
full scale, which is 82% of the range.

Accumulator range
~~~~~~~~~~~~~~~~~

We checked the largest magnitude of every sum against the 44-bit
accumulator, whose range is 2^43:

* forward VSD: ``|P << 11|`` at most 2^42, nine products ``|T v|`` below
  2^12 x 2^17, total below 2^42 + 2^33;
* current: two products of at most 2^34 each;
* inverse VSD: nine products below 2^29 each;
* predictor: ``|psi << 11|`` at most 2^42 plus two products of at most 2^34;
* torque: eight products of at most 2^32 plus ``|tload << 16|`` at most 2^33;
* speed: one product of at most 2^34.

No sum can leave the accumulator, so the accumulators add without
saturation, and the flux overflow is caught by the 32-bit narrowing.

VSD coefficients
~~~~~~~~~~~~~~~~

The six-phase winding is two three-phase sets 30 degrees apart (phase angles
0, 30, 120, 150, 240 and 270 degrees in the order a1, a2, b1, b2, c1, c2).
Its components are alpha, beta (first harmonic), x, y (fifth harmonic) and
the zero sequences o1, o2 of the two sets. The nine-phase winding is
symmetrical (phase j at 40 j degrees); its components are the cosine and sine
of harmonics 1 to 4 and the zero sequence. ``T`` is the power-invariant
matrix rounded to 12 fraction bits, ``T_kj = round(4096 t_kj)``, and the
inverse uses its transpose.

Six-phase, rows k = alpha, beta, x, y, o1, o2:

.. code-block:: text

   2365  2048 -1182 -2048 -1182     0
      0  1182  2048  1182 -2048 -2365
   2365 -2048 -1182  2048 -1182     0
      0  1182 -2048  1182  2048 -2365
   2365     0  2365     0  2365     0
      0  2365     0  2365     0  2365

Nine-phase, rows k = c1, s1, c2, s2, c3, s3, c4, s4, zero:

.. code-block:: text

   1931  1479   335  -965 -1814 -1814  -965   335  1479
      0  1241  1902  1672   660  -660 -1672 -1902 -1241
   1931   335 -1814  -965  1479  1479  -965 -1814   335
      0  1902   660 -1672 -1241  1241  1672  -660 -1902
   1931  -965  -965  1931  -965  -965  1931  -965  -965
      0  1672 -1672     0  1672 -1672     0  1672 -1672
   1931 -1814  1479  -965   335   335  -965  1479 -1814
      0   660 -1241  1672 -1902  1902 -1672  1241  -660
   1365  1365  1365  1365  1365  1365  1365  1365  1365

Subspace s holds components 2s and 2s+1: three subspaces for six phases
(the last one is the pair of zero sequences) and four for nine. The ninth
component of a nine-phase machine is the single zero sequence.

Machine state and parameters
----------------------------

Each machine keeps, across steps:

* nine predictors ``P[k]`` (32 bits), the flux of component k less its
  resistive drop and back-EMF, formed by the previous step;
* the speed ``W`` (32 bits) and the angle ``theta`` (32 bits).

Reset clears all of them. A six-phase step updates ``P[0]`` to ``P[5]`` and
leaves ``P[6]`` to ``P[8]`` as they are, so a machine changed from six to
nine phases starts its extra components from their old predictors (zero
after reset). The solver is expected to change the phase count of a machine
only after a reset or with the machine at rest.

The parameter set of each machine has four 18-bit fields: ``res`` (stator
resistance), ``g0``
(zero-sequence inverse inductance, nine-phase only; zero models an isolated
neutral), ``kinv`` and ``tload``. Each machine has three copies:

* staged: written when a parameter packet's last beat is accepted;
* committed: loaded from staged by every step strobe;
* latched: loaded from committed when a voltage packet's last beat is
  accepted, and used by that step alone.

Reset clears all three copies of both machines.

Tables
------

SRAM address bit 7 selects the machine and bits 6 to 0 the angle row, so
each SRAM holds 128 rows per machine. SRAMs 0 to 3 hold the inverse
inductance of subspaces 0 to 3. A word holds the symmetric 2x2 entry
``g_aa`` (bits 17:0), ``g_ab`` (35:18) and ``g_bb`` (53:36); bits 63:54 are
written as zero. SRAM 4 holds back-EMF shapes 0 to 3 and SRAM 5 shapes 4 to
7, shape q of the word in bits 16q+15:16q. Shape k belongs to component k;
the nine-phase zero sequence has no shape.

The table row of a step is the angle rounded to the nearest of 128
positions, modulo 128: ``row = ((theta + 2^24) >> 25) mod 128`` on the
unsigned 33-bit sum.

A step reads its machine's row of all six SRAMs once, when its voltage
packet is accepted, into the machine's own capture bank. Table loads and
voltage packets pass through the ingress one at a time, so a step sees
exactly the table words written by the packets accepted before its voltage
packet, whatever their spacing.

Step equations
--------------

A step of machine m with n phases (n = 6 or 9) and voltages v[0..n-1] runs
the operations below in this order. ``res``, ``g0``, ``kinv`` and ``tload``
are the latched set, ``G_s`` and ``s_k`` are the bank words of the row read
at acceptance, and ``W`` and ``theta`` are the state at acceptance.

1. Forward VSD, for k = 0 .. n-1:
   ``psi[k] = rsat((P[k] << 11) + sum_j T_kj v[j], 11, 32)``.
2. Current. For k = 0 .. n-1, ``f[k] = rsat(psi[k], 14, 18)``. For each
   subspace s with components a = 2s and b = 2s+1:
   ``i[a] = rsat(g_aa f[a] + g_ab f[b], 16, 18)``,
   ``i[b] = rsat(g_ab f[a] + g_bb f[b], 16, 18)``.
   For nine phases, ``i[8] = rsat(g0 f[8], 16, 18)``.
3. Inverse VSD, for j = 0 .. n-1: ``x[j] = rsat(sum_k T_kj i[k], 12, 18)``.
   The phase currents x leave in a result packet.
4. Speed for the back-EMF: ``w = rsat(W, 12, 18)``.
5. Predictor, for k = 0 .. n-1:
   ``P[k] = rsat((psi[k] << 11) - res i[k] - w s_k, 11, 32)``, with
   ``s_8 = 0``.
6. Torque: ``tau = rsat(sum_k s_k i[k] - (tload << 16), 16, 18)``, the sum over
   k = 0 .. min(n, 8) - 1.
7. Speed: ``W = rsat(W + rsat(kinv tau, 16, 32), 0, 32)``.
8. Angle: ``theta = (theta + rsat(W, 8, 32)) mod 2^32``, with the new W.

The next step of the machine reads its tables at the row of the new angle.
The narrowings that can saturate are psi, i, x, P, tau, W and w at both
limits, and f at its upper limit only (a 32-bit psi shifted by 14 fits 18
bits, and only the rounding can carry it past the top). The speed
increment ``rsat(kinv tau, 16, 32)`` and the angle increment
``rsat(W, 8, 32)`` cannot, from the ranges above.

Lane array and schedule
-----------------------

One operand is broadcast per cycle. ``P`` is the lane depth from the
broadcast register to a result that can be broadcast again:

============================ ======
stage                        cycles
============================ ======
broadcast register           0
lane copy of the operand     1
Booth product, carry-save    2
and accumulate
44-bit carry-propagate add   3
round and saturate           4
destination register         5
broadcast register again     6
============================ ======

``P`` is 6. The broadcast register drives a local copy in every lane, so the
wire across the lane column has a cycle of its own. The inverse VSD uses the
coefficients of ``T`` shifted left by 4 and narrows by 16, which gives the
same result as ``rsat(sum, 12, 18)`` and lets one rounder serve the current
and inverse stages. A pass broadcasts all n operands, and each lane
accumulates one sum.
Only the sum of a pass's last term is read, so the add and round stages
of a lane are clocked only when the write flag reaches them (16% of the
workload's cycles, against 95% for the other stages), and the two flags
follow every valid cycle on the free clock (``runs/power-baseline.rst``).

* Forward VSD: pass p gives lane L component k = L + NLANES p. The
  accumulator is preloaded with ``P[k] << 11``.
* Current: the fluxes are broadcast in order; the lane of component k is
  ``k mod NLANES``, and each lane sums the two broadcasts of its subspace
  (one for the zero sequence).
* Inverse VSD: pass p gives lane L phase j = L + NLANES p.

Bus cycles of one step:

========= ============== ========= ============== =======
NLANES    six: fwd+cur+  six total nine: fwd+cur+ nine
          inv                      inv            total
========= ============== ========= ============== =======
5         12 + 6 + 12    30        18 + 9 + 18    45
6         6 + 6 + 6      18        18 + 9 + 18    45
7         6 + 6 + 6      18        18 + 9 + 18    45
8         6 + 6 + 6      18        18 + 9 + 18    45
========= ============== ========= ============== =======

Nine phases need two passes for every NLANES from 5 to 8, and six phases
need two passes at 5 lanes, which misses the six-phase target of 24 cycles.
Seven or eight lanes shorten no step, so NLANES is 6. The RTL implements
NLANES = 6.

Stage order
~~~~~~~~~~~

A stage (a forward, current or inverse stage of one step) occupies the bus
for its whole length once started. When stages of both machines are ready,
the one of the earlier accepted step goes first. A stage is ready when each
operand it broadcasts will be formed by its broadcast cycle: the forward
stage once the voltages are in and the predictors formed, the current and
inverse stages once the lanes will have rounded each flux or current in
time. The inverse stage also needs the machine's result buffer free and,
for the younger step, the older step's inverse stage started.

Nine-phase steps of the two machines run one after the other, with no
bubble inside a step: the fluxes of pass 1 are ready while pass 2 is still
broadcast, and the first currents while the last fluxes are. Six-phase steps
of the two machines are interleaved by stage (A forward, B forward, A
current, B current, A inverse, B inverse), which hides ``P``.

Acceptance
~~~~~~~~~~

The ingress accepts the header of a voltage packet for machine m only when

* machine m has no step in flight: its previous step has finished its
  inverse stage, its predictors, its speed and its angle; and
* the other machine is idle, or both steps are six-phase and the other step
  has not started its current stage, or the other step has at most 5 bus
  cycles left (7 when the new packet is nine-phase).

A step is in flight from the edge that accepts its voltage header until it
has finished all four, at the latest one cycle after the edge that transfers
its last result beat.

While a step is in flight, the ingress first sees each beat on the port and
takes it one cycle later, because a beat that turns out to be a voltage
header must not be taken before its step can start, except that it takes
the data beats of a voltage packet every cycle while the other machine has
no step in flight. Other beats then arrive at most every second cycle, and
the margins above are two cycles a beat plus one. With no step in flight
the ingress takes the beats after a header every cycle, up to the one with
``tlast`` high, and a beat outside a packet, a header included, at the
second edge at which it is offered.

Results leave in acceptance order, because the inverse stage of the younger
step waits until that of the older step has started.

Latency therefore counts from acceptance. The off-loop work of a step
(steps 4 to 8) must finish within about 17 cycles of its last subspace
current, or the six-phase pair stretches. The predictor unit forms two
products a cycle, the resistive drop and the back-EMF of one component, so
the predictors of a machine take n cycles. The mechanical MAC forms one
product a cycle and keeps an accumulator for each machine, so that the two
machines' torque and speed products can interleave.

The figures below are at NLANES = 6 and P = 6. Latency counts from the edge
that accepts the first voltage beat to the edge that transfers the last
result beat. A step figure is the mean number of cycles per machine step
while the two machines' steps alternate back to back, as the bench's
workload run measures it (see ``runs/``).

===================================== ======== ======
figure                                measured target
===================================== ======== ======
worst latency, any step               58       58
nine-phase step, machines alternating 45.0     48
six-phase step, machines alternating  19.5     24
===================================== ======== ======

A step whose voltage beats are offered back to back, and for which
``m_axis_tready`` stays high from the acceptance of the step before it (of
either machine), transfers its last result beat at most 58 cycles after the
edge that accepts its first voltage beat. The 58 cycles are reached with
six- and nine-phase steps mixed and a packet for one machine offered while
the other machine's step runs, which no bench case in the repository does.
The workload run's worst step takes 57.
Every bench run without gaps or backpressure checks the latency of every
step against 58 cycles. A result beat leaves one edge after the lanes write
the result buffer.

With both nine-phase packets offered back to back, the first header from
the edge that samples ``tbase_step`` high, the second machine's last result
beat transfers about 100 cycles after that edge, inside the 137-cycle step.

Size
----

The plan started from about 31,000 standard cells. The first synthesis of
the full RTL at NLANES = 6 (flat, slow-corner Liberty, Booth multipliers and
Kogge-Stone adders, commit f6ff52b) gave 37,768 cells, of which 35,927 are
logic cells without buffers and ties, 4,823 flip-flops and 91 clock gates,
in 584,767 um2 of standard-cell area. We take 38,000 cells as the planned
size from here on. The split by unit below is from a hierarchical synthesis
of the same RTL, by area:

=============== ========== =====
unit            area (um2) share
=============== ========== =====
lanes (6)       205,000    35%
solver          140,000    24%
mechanics       73,000     13%
table           39,000     7%
broadcast       34,000     6%
egress          29,000     5%
ingress         26,000     4%
parameters      25,000     4%
sequencer       5,500      1%
=============== ========== =====

The plan's figure left out three things that the specification needs. The
predictor unit forms two products a cycle (a second 18x18 multiplier and its
pipeline), so that the six-phase pair keeps within 24 cycles a step. Each
machine has its own voltage registers and result buffer (648 flip-flops),
so a packet can be taken while the other machine's step runs and results
can wait under backpressure. The solver keeps a 32-bit flux or predictor and
an 18-bit current for every component of both machines (900 flip-flops).
Nothing was added to reach a size, and NLANES stays at 6. The timing pass
that followed (``runs/rtl-timing.rst``) pipelined the lanes and the scalar
MACs and brought the count to 35,620 cells, 5,415 of them flip-flops, in
594,292 um2.

The specification's limits give ``cells = 31000``, the requirements' planned
figure. Sign-off holds the synthesized netlist to 1.5 times it (46,500
cells). The synthesized netlist of the current RTL has 35,732 cells, 1.15
times the figure, and the planned size stays 38,000.

The RTL is frozen at commit f9e2d17, the commit of that timing pass. The
first full pass to GDS and sign-off (``runs/first-pass.rst``) called for no
RTL change, and the outline of :doc:`floorplan` is fixed from that RTL's
cell area. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and is recorded with it.

Memories
--------

Six RM_IHPSG13_1P_256x64_c2_bm_bist, each 784.48 x 118.78 um, 0.559 mm2 in
all. ``A_DLY`` is tied to 1 and the BIST pins are tied off. Clock-to-output
is 5.24 to 5.34 ns at the slow corner, so ``A_DOUT`` is captured by the
bank registers beside the pins, one bank per machine (2 x 344 flip-flops:
four 54-bit inverse-inductance words and two 64-bit shape words). The
address, data, mask and write-enable registers have no reset. ``A_MEN`` is
low while the registered hold, the reset or ``scan_en`` is high. The input
hold requirement is 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the
slow corner, more than a register's clock-to-output, so the flow pads those
inputs for hold.

A table-load beat writes one SRAM (two beats for a shape word, each with its
bit mask), and a voltage packet reads all six SRAMs of one machine in one
cycle. Both are issued by the ingress in stream order, so no two requests
meet on an SRAM.

Clock, reset and hold
---------------------

There is one clock, ``clk``, at 7.30 ns in function and 40.0 ns in scan
shift. There are no generated or asynchronous clocks. Insertion delay is at
most 2.7 ns and skew at most 0.6 ns at the slow corner over every register
and SRAM clock pin.

``tbase_hold`` is registered at the port. The registered hold drives the
enable of the root clock gate, whose output clocks every register and SRAM
except the hold register itself and the reset synchronizer, and it holds
``A_MEN`` of every SRAM low. A hold sampled at edge e therefore freezes edge
e+1: no register, SRAM or output changes there, and no handshake on either
stream counts. The solver and the time base register the same hold with the
same latency and freeze with the engine, so a run held at arbitrary cycles
gives the same streams, word for word, as the unheld run. Clock gates inside
the units hang below the root gate and need no hold term.

``tbase_step`` is registered at the port, on the held clock. Each edge that
samples it high is one strobe. The strobe commits the staged parameters of
both machines and advances the 5-bit step count. A strobe sampled at the
same edge as the last beat of a packet counts as earlier than that packet.

``rst_n`` asserts asynchronously and is released through the two-stage
synchronizer ``mme_rst_sync``, whose output is inactive while ``scan_en`` is
high. Its minimum length is two clock cycles low. While it is active,
``s_axis_tready`` and ``m_axis_tvalid`` are low. Reset clears the machine
state, the parameters, the step count, every step in flight and every
result not yet sent; the ingress then drops beats until a header. SRAM
contents survive reset, apart from the table-load beats named in the Reset
section of :doc:`interface`.

Clock gating is used throughout through ``mme_clkgate``, with the test
enable on ``scan_en``. The block has full scan in eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``), stitched after placement.
