Power baseline
==============

Release 1.0 (commit d4ca819) was signed off at 47.99 mW on the workload
(typical corner, 7.30 ns, activity from the gate-level run of the bench's
``workload`` case). Sign-off's power check gave::

    PASS  power        3 of 3 items passed, 298 s
    total: 47.99 mW on the run case=workload,figures=1, mode func, corner typ_1p20V_25C
    annotated: 100 % (at least 95), of 160026 pins
    internal 32.72, switching 15.26, leakage 0.013 mW
    clock 18.82, sequential 16.73, combinational 10.50, macro 1.94 mW

Before changing anything we split this figure by kind, by unit and by
clock gate. ``flow/report_power.tcl`` reads the final database, the same
typical cell views as sign-off (the flow scripts' copy), sign-off's typical
SPEF and sign-off's activity file, and writes each instance's power and
the clock network from the ``clk`` port down. ``flow/power_table.py`` sums
them (``make report-power`` runs both). On release 1.0 it gives 47.81 mW,
0.4% below sign-off, because sign-off reads its own port loads. The whole
table is ``runs/power-baseline.txt``.

Where the power goes
--------------------

=============================================== ====== ======= =====
kind                                            cells  mW      share
=============================================== ====== ======= =====
flip-flops                                      5,415  16.68   34.9%
clock tree buffers below the 98 unit gates      1,276  12.32   25.8%
logic (not buffers)                             28,654 7.52    15.7%
clock tree buffers below the root gate          183    5.76    12.0%
buffers from synthesis and placement repair     5,026  2.63    5.5%
repair buffers of the later stages              1,032  0.16    0.3%
SRAMs                                           6      1.94    4.0%
clock gates                                     99     0.38    0.8%
tree builder's dummy loads                      351    0.27    0.6%
SRAM clock taps and the free-running branch     11     0.10    0.2%
hold, SRAM input and output, port buffers       1,262  0.06    0.1%
=============================================== ====== ======= =====

Every tree buffer is an ``sg13g2_buf_16``. By role, the 1,033 buffers that
drive flip-flops take 10.47 mW, the 359 inner buffers 5.55 mW, and the 47
delay buffers that balance gated against free branches 1.34 mW.

The unit gates fall into two groups. The six lanes' four stage gates and
the broadcast gate open on 95.4% of the workload's cycles, and they hold
most of the power: 1,281 flip-flops and their subtrees. Every other gate
(solver stages 22.7%, mechanics 15 to 24%, tables, parameters, flux and
current registers, egress buffers and voltages at 0 to 5%) leaves its
registers nearly idle, and all of those together take under 2 mW.

=============================================== ===== ===== ======= =======
gate (each lane alike)                          open  flops flop mW tree mW
=============================================== ===== ===== ======= =======
``broadcast.gate_broadcast``                    0.954 135   1.30    1.55
``gen_lane[0].lane_unit.gate_accumulate``       0.954 87    0.64    0.77
``gen_lane[0].lane_unit.gate_local``            0.954 51    0.49    0.40
``gen_lane[0].lane_unit.gate_sum``              0.954 45    0.32    0.36
``gen_lane[0].lane_unit.gate_result``           0.954 33    0.24    0.25
``root_gate`` (free branch of the tree)         1.000 376   2.15    6.04
``solver.gate_first``                           0.227 148   0.33    0.34
``egress.gen_machine[0].gate_low``              0.015 108   0.16    0.01
=============================================== ===== ===== ======= =======

Two findings give the fixes:

* The lanes' sum and result stages are clocked on every valid cycle,
  although only the sum of a dot product's last term is ever read (the
  write flag). That flag is high on 16.2% of the cycles
  (``gen_lane[0].lane_unit.write_accumulate_reg.Q``, duty 0.162), so these
  registers are clocked six times as often as they load. Together with
  their subtrees they take about 6.8 mW.
* The tree is built from ``sg13g2_buf_16`` throughout, because the builder
  picks the largest buffer of its list for the leaf clusters too (``Sink
  buffer is sg13g2_buf_16``). A leaf drives at most eight clock pins (about
  25 fF with its wire).

The free branch holds the stream registers (``m_axis_tdata`` 62 bits,
``ingress.input_data_q`` 58 bits) and the broadcast selects (72 bits),
whose outputs toggle 0.03 to 0.04 times a cycle. Gating them would save
about 0.6 mW, but the stream registers face ports, where sign-off holds
the clock within 0.3 ns of the mean arrival, so they stay on the free
branch.

Judged at the tree
------------------

Each idea was judged with ``flow/report_power.tcl`` on the database of the
tree stage (wires estimated from placement, release 1.0's activity; clock
pins that the activity file does not name take the rate of the clock net
that feeds them). On release 1.0's own tree stage the report gives
47.78 mW, against 47.81 mW routed, so the tree stage predicts the routed
figure well. ``POWER_GATE_OPEN`` sets the open fraction of gates whose
enable has changed, with everything below them.

=========================================== ========= ============== ==================
trial (release 1.0 netlist and placement)   total mW  latest (ns)    kept
=========================================== ========= ============== ==================
release 1.0 tree                            47.78     2.407          baseline
buffers 4 and 8, leaves ``buf_4``           44.69     3.364          no, insertion
trunk ``buf_16``, leaves ``buf_4``          46.43     2.660          no, 0.04 ns left
trunk ``buf_16``, leaves ``buf_8``          46.74     2.423          yes
lane sum and result gates at 0.162 (routed) 43.27     (release tree) yes
=========================================== ========= ============== ==================

"Latest" is the latest register's clock arrival at the slow corner with
derates, as the tree script measures it; release 1.0's routed insertion
came out 0.056 ns above it, against the 2.7 ns limit. The lane estimate
reads release 1.0's routed database with the four lane gates of each lane
opened on 16.2% of the cycles, which leaves the lower data activity of
those registers out.
