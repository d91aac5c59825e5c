First full pass
===============

The first pass took the RTL of commit f9e2d17 from synthesis to a GDS with
the stage scripts as they stood, then ran the whole sign-off on it. It ran
with eight threads, on the outline of the trial netlist (core 1866.24 x
1243.62 um). Timing is in ns.

Stages
------

=================== ========== ========== ========== ========== ==========
database            slow setup slow TNS   slow hold  fast hold  cell area
=================== ========== ========== ========== ========== ==========
3_place (ideal)     -0.07      -0.07      -          -          739,499
4_scan              -0.35      -2.04      -          -          753,509
5_cts, unrepaired   -0.688     -36.46     -0.630     -0.331     -
5_cts, repaired     -0.054     -0.10      0.069      0.034      835,967
global route        -0.669     -68.91     -0.103     -0.143     -
6_route, extracted  -0.247     -9.54      0.003      -0.044     -
6_eco, extracted    -0.851     -11.70     0.170      -0.056     -
=================== ========== ========== ========== ========== ==========

Scan stitched 5,415 flops into seven chains of 677 and one of 676. The
clock tree took 202 s, and the SRAM clock pins came to 2.33 to 2.41 ns
against a median register arrival of 2.36 ns. The buffers at the SRAM
pins were 344 on the outputs and 511 on the inputs. Global routing had no
overflow, and detailed routing reached zero violations in 952 s. No net was
over the antenna limit after routing.

ECO
---

The first ECO stopped at the detailed router, because extraction in the
same session had left diagonal patches on the wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1342.56, 359.23) end=(1343.52, 353.22), layer Metal2 on net sram_input_128

With the routing stage's SPEF read instead, the ECO routed clean, but setup
fell from -0.247 to -0.851 ns. ``repair_design`` had found 25 fanout
violations on nets that reach more than eight pins only with their antenna
diodes, and split them with ``sg13g2_buf_1`` buffers. With every other cell
locked, those buffers landed far from their loads::

     8    0.222    1.397    1.213    4.319 ^ fanout18018/X (sg13g2_buf_1)

The ECO now leaves out ``repair_design``, repairs setup by sizing and pin
swaps alone, and pads hold with a margin of 0.10 ns instead of 0.06. Setup
repair without ``repair_design`` before it crashed in the resizer's buffer
removal (signal 11 in ``UnbufferMove``), and resizing a locked cell stops
with ODB-0359, so buffer removal is switched off and the cells are locked
only around the detailed placer.

Sign-off
--------

``signoff run`` on this database, from a copy of the configuration that
names the pass's files, took about 25 minutes with six jobs::

    SIGNOFF FAIL mme (not signed off): 24 passed; failed: structure, antenna, drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

============ ============================================== ==========================================
check        result                                         cause and fix
============ ============================================== ==========================================
structure    ``m_axis_tdata[61]`` and ``[62]`` constant     bits of the result type, always zero;
                                                            listed under ``[[allow]]``
antenna      ``net15722`` at ``sram_input_buffer_19/A``,    one net left after two rounds; the ECO
             ratio 209.8 against 200                        now runs up to three
drc          2,848 of NW.b1 (1.8 um of p-well between       back-to-back SRAMs of neighbouring pairs
             n-wells)                                       stood 0.58 um apart; the pair pitch now
                                                            leaves 1.8 um
slack        setup -1.292 at the slow corner (94            the ECO's fanout buffers above
             endpoints), hold -0.043 at the fast corner     (setup); SRAM ``A_MEN`` of SRAM 3 (hold)
electrical   slew up to 2.87 ns (22 pins), load 455 fF,     ECO buffers; three gated clock trees
             fanout 16 on three clock buffers               whose first buffer drives 16 leaf
                                                            buffers, now split into two groups
record       no ``runs/signoff.csv`` yet                    written with ``--record``
============ ============================================== ==========================================

Every other check passed: lock, design, bench, coverage (100% of lines
and branches), mutants (28 of 30, 19 of 20), gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing, power (48.4 mW), ir (0.14% on
each rail), lvs, corners, parasitics, clocks, sdc, constrained and
exceptions. ``sdc`` passed once the scan ports had budgets of their own in
``signoff/mme.toml``, a quarter of the period in each mode, as in the
SDC.

Sign-off takes the capacitance of the kit's nominal extraction rules times
1.12 at the slow corner and 0.88 at the fast one. The flow's own
extraction had used the nominal rules at every corner, which put its setup
figure 0.44 ns above sign-off's on the worst path. Each corner's SPEF is
now written with sign-off's factor.

Project checks on this pass: ``make check-scan`` passed all eight chains,
``make check-scan-bad`` rejected the broken copy at its break, and
``make check-gds`` found nothing on TopMetal2.
