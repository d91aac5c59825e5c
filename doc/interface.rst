Interface
=========

The engine has two 64-bit AXI4-Stream ports on the west edge, the time-base
inputs, reset and scan on the north edge, and one clock. The arithmetic
behind the packets is in :doc:`spec`.

Ports
-----

================== ===== ===== ===========================================
port               dir   width function
================== ===== ===== ===========================================
``clk``            in    1     clock, 7.30 ns in function, 40.0 ns in shift
``rst_n``          in    1     reset, active low, asynchronous assertion
``s_axis_tdata``   in    64    ingress beat
``s_axis_tvalid``  in    1     ingress beat valid
``s_axis_tready``  out   1     ingress beat accepted at this edge
``s_axis_tlast``   in    1     last beat of an ingress packet
``m_axis_tdata``   out   64    egress beat
``m_axis_tvalid``  out   1     egress beat valid
``m_axis_tready``  in    1     egress beat taken at this edge
``m_axis_tlast``   out   1     last beat of an egress packet
``tbase_step``     in    1     step strobe, one cycle per simulation step
``tbase_hold``     in    1     global hold
``scan_en``        in    1     scan shift enable
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
================== ===== ===== ===========================================

Every output leaves from a register, and every input reaches its first
register through at most a few gates. The solver's pin order on the west edge is in ``flow/pin_order.tcl``.

Transfers
---------

A beat transfers at a rising edge of ``clk`` where ``tvalid`` and ``tready``
are both high and the registered hold is low (see Hold). ``s_axis_tready``
and ``m_axis_tvalid`` are low while reset is active. Once ``m_axis_tvalid``
is high it stays high, with the same data, until the beat transfers, and the
solver must do the same on the ingress. The ingress rate while
a step is in flight is in :doc:`spec`, Acceptance.

Beats and packets
-----------------

Every beat carries up to three 18-bit values in bits 53:0, value q in bits
18q+17:18q. Bits 63:54 are the header field. A beat is a header, and starts a
packet, exactly when its header field is nonzero. Every other beat of a
packet has a zero header field.

======== ==========================================================
bits     header field
======== ==========================================================
63:60    type
59:55    reserved (ingress), step count bits 4:0 (egress)
54       machine
======== ==========================================================

======= ========= ======= ===============================================
type    name      beats   payload
======= ========= ======= ===============================================
1       VOLT6     2       six phase voltages v0 to v5
2       VOLT9     3       nine phase voltages v0 to v8
3       PARAM     2       parameter set of the machine
4       TABLE     2 or    table load of consecutive rows of one SRAM
                  more
8       RESULT6   2       six phase currents x0 to x5 (egress only)
9       RESULT9   3       nine phase currents x0 to x8 (egress only)
======= ========= ======= ===============================================

The packet length is fixed by its type, and ``tlast`` is high on its last
beat and on no other.

Voltage packets
~~~~~~~~~~~~~~~

Beat b carries v(3b), v(3b+1), v(3b+2) as values 0, 1 and 2. The type sets
the phase count of the step, so a machine changes between six and nine
phases with its next packet.

Parameter packets
~~~~~~~~~~~~~~~~~

====== ======= ======== =================================================
beat   value   field    meaning
====== ======= ======== =================================================
0      0       res      stator resistance
0      1       g0       zero-sequence inverse inductance (nine-phase)
0      2       kinv     speed step per torque LSB
1      0       tload    load torque
1      1, 2    (unused)
====== ======= ======== =================================================

Table-load packets
~~~~~~~~~~~~~~~~~~

The header's bits 2:0 select the SRAM (0 to 5) and bits 14:8 give the first
row. Its other payload bits are unused. Each data beat for SRAMs 0 to 3 is
one word, ``g_aa``, ``g_ab`` and ``g_bb`` as values 0, 1 and 2. A word for
SRAM 4 or 5 takes two beats: the first carries shapes 0 to 2 of the word in
bits 47:0, the second shape 3 in bits 15:0. Bits 53:48 of the first beat
and bits 53:16 of the second are unused. The row advances by one after each
word, modulo 128 within the machine's half. Each data beat is written as it
arrives. A shape word whose second beat never arrives (the packet ends, is
cut by a header or by reset) may or may not keep the three shapes of its
first beat, so the solver must load that word again.

Result packets
~~~~~~~~~~~~~~

A result packet carries the phase currents of one step, beat b holding
x(3b), x(3b+1), x(3b+2). Its header field holds RESULT6 or RESULT9, the
machine, and bits 4:0 of the step count at the edge that accepts the last
beat of its voltage packet (see Ordering). Result packets leave in the order
in which their voltage packets were accepted.

Malformed packets
-----------------

A packet is malformed when its header has a type other than 1 to 4 or a
nonzero reserved field, when ``tlast`` is high before its last beat or low
on it, when a header arrives where a data beat is due, when a table-load
header selects SRAM 6 or 7, or when a shape table ends in the middle of a
word. A malformed packet has no effect, except that the words a table-load
packet wrote before the fault stay written. The ingress then drops beats
until the next header; a header arriving where a data beat was due is
itself taken as the start of a new packet. A header with ``tlast`` high and
a length of one beat is malformed too. A data beat outside a packet is
dropped. The engine reports no error.

Register and state summary
--------------------------

================ ============ ================================= =========
item             width        written by                        reset
================ ============ ================================= =========
staged set       4 x 18 x 2   parameter packet, last beat       zero
committed set    4 x 18 x 2   strobe                            zero
latched set      4 x 18 x 2   voltage packet, last beat         zero
predictors P     9 x 32 x 2   every step                        zero
speed W          32 x 2       every step                        zero
angle theta      32 x 2       every step                        zero
step count       5            strobe                            zero
tables           6 x 256 x 64 table-load beats                  kept
================ ============ ================================= =========

Ordering
--------

Where two requests can meet on one register, SRAM word or port, the outcome
is fixed as below.

==================================== =====================================
case                                 outcome
==================================== =====================================
table load against a step's read     the step reads every word written by
                                     packets accepted before its voltage
                                     packet and none after, whatever the
                                     spacing
table load of a machine with a step  the running step keeps the words it
in flight                            read at acceptance
parameter packet against a strobe    a packet whose last beat is accepted
                                     at an edge before the strobe's is
                                     committed by it; at the same edge or
                                     later, by the next strobe
parameter packet against a running   the running step keeps its latched
step                                 set; the next step of that machine
                                     latches the committed set at its last
                                     beat
voltage packet against a strobe      a strobe sampled at or before the
                                     packet's last beat edge applies to it
                                     (committed set and step count)
two packets for one machine          accepted one step at a time; the
                                     second waits (``s_axis_tready`` low)
                                     until the first step has finished
hold against either handshake        no transfer at a held edge; both
                                     sides freeze
hold across a strobe                 the strobe is counted once, at its
                                     first unheld edge
reset in mid-packet (ingress)        the packet is dropped; later data
                                     beats are dropped until a header
reset in mid-packet (egress)         ``m_axis_tvalid`` falls; the solver
                                     drops the partial packet and waits
                                     for a header
egress backpressure                  each machine has one result buffer;
                                     while it is full that machine's next
                                     inverse stage waits, and the voltage
                                     packet after the waiting step waits
                                     at the ingress
malformed packet                     no effect, see above
==================================== =====================================

Hold
----

``tbase_hold`` is sampled at every edge into the hold register. The
synchronized reset clears that register, so no edge is frozen before the
third edge after ``rst_n`` is first sampled high. When the hold register is
high, the next edge changes no register, SRAM or output, and no beat
transfers on either stream. The solver and the time base register
``tbase_hold`` with the same latency and freeze at the same edges, so
``tbase_step``, ``s_axis_*`` and ``m_axis_tready`` keep their values over
the frozen edges.

Reset
-----

``rst_n`` must stay low for at least two cycles of ``clk``. It clears
every step in flight and every result not yet sent. The synchronized reset
is released one edge after the edge that first samples ``rst_n`` high.
Strobes count from the edge after that, and ``s_axis_tready`` is low up to
and including that edge, so the first beat can transfer at the third edge
after ``rst_n`` is first sampled high.

``tbase_hold`` must be low while ``rst_n`` is low and for four cycles
after, because the hold register is cleared by the reset. The tables keep
their contents, except that a table-load beat accepted in the last three
unheld cycles before ``rst_n`` falls may or may not be written.

Scan
----

``scan_en`` high selects shift. The synchronized reset is inactive and
``A_MEN`` of every SRAM is low while it is high, and every clock gate passes
the clock. ``scan_out`` is driven by the chains once they are stitched after
placement and is low in the RTL.
