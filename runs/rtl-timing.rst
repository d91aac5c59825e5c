RTL timing pass at placement
============================

With the fitted wire RC (``fitted-rc.rst``) the placed block missed the
clock by 1.61 ns on 655 endpoints. The paths were fixed in the RTL, with the
flow unchanged, in ten runs of ``make synth floorplan place``. Each row is
one run on the RTL of that step; slack is after and before
``repair_timing``.

=== ============================================================ ============= =============
run change                                                       after repair  before repair
=== ============================================================ ============= =============
0   RTL of commit f6ff52b                                        -1.61 / -278  -3.84 / -868
1   18x6 partial products, preload and result registers, one-hot -2.13 / -134  -4.54 / -580
    operand selects, header flags decoded at the ingress port
2   P = 6: a lane-local copy of the broadcast operand, the Booth -0.88 / -9.3  -2.70 / -302
    product in carry-save form with the preload folded in, the
    egress bypass from the lanes removed
3   saturation decided beside the rounding increment, one        -0.87 / -1.5  -1.67 / -109
    narrowing for the current and inverse stages
4   mechanics: operand candidates per machine, carry-save terms, -0.88 / -5.6  -2.46 / -296
    a registered table row
5   sequencer end-of-pass flags registered, predictor stage 2 in -0.64 / -1.1  -2.38 / -218
    carry-save form
6   the start flag in four kept copies, the one-hot select       -0.57 / -1.1  -4.02 / -195
    advanced by shifting
7   Booth rows without sign extension, the preload flag sent     -1.61 / -5.9  -1.81 / -145
    from the broadcast unit
8   lane accumulator in carry-save form with the carry-propagate -1.02 / -1.8  -2.72 / -215
    add in its own stage
9   both copies of the flux select kept apart in synthesis       -0.59 / -1.2  -3.05 / -239
10  Booth carry-save product in the mechanics MAC                -0.07 / -0.07 -2.52 / -121
=== ============================================================ ============= =============

Figures are WNS / TNS in ns at the slow corner, function mode, ideal
clocks. The two paths left at run 10 start at bit 43 of lane 1's sum
register and end at its result register (-0.065 and -0.004 ns). A clean
rebuild into a second folder gave the same netlist and the same slack.

=========================== ======= =======
figure                      run 0   run 10
=========================== ======= =======
all cells                   37,768  35,620
logic cells                 35,927  34,168
buffers                     1,833   1,444
flip-flops                  4,823   5,415
clock gates                 91      99
standard-cell area (um2)    584,767 594,292
lane depth P                5       6
latency, worst (cycles)     55      57
nine-phase step (cycles)    45.0    45.0
six-phase step (cycles)     22.0    19.5
=========================== ======= =======

The six-phase step got shorter because the stage waits are now derived
from P, which lets the two machines' stages interleave.

Weaknesses seen in these runs and left open:

* The slack swings between -0.07 and -1.6 ns with small netlist changes.
  ``repair_timing`` sometimes strings 30 to 50 ``sg13g2_buf_1`` on a
  two-pin net, and lanes 1, 2 and 4 spill into the rows south of the SRAM
  stack, where the worst paths before repair lie. A lane region or
  placement blockage and a tighter ABC delay target would add margin.
* ABC maps at a 7.3 ns target and trades adder speed for area.
* Hold, the fast corner, the clock tree and routing were not run here.
