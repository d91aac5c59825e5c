Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) in function mode, with 0.22 ns uncertainty and 5%
derates, and ideal clocks before the clock tree. Area is the standard-cell
area after the stage. A dash means the stage did not reach that figure.

================================ ======= ========= ======== ========= ===== ======== ==== ============ ==============================
run                              commit  stage     WNS (ns) TNS (ns)  hold  overflow DRC  area (um2)   record
================================ ======= ========= ======== ========= ===== ======== ==== ============ ==============================
repair_design only               (flow)  place     -6.99    -2889.2   -     -        -    -            ``placement-bringup.rst``
with repair_timing               (flow)  place     -0.73    -8.5      -     -        -    -            ``placement-bringup.rst``
timing-driven placement          (flow)  place     -0.08    -0.23     -     -        -    -            ``placement-bringup.rst``
capture flops in the channels    (flow)  trial GRT -        -         -     14,561   -    -            ``placement-bringup.rst``
density 0.60                     (flow)  trial GRT -1.33    -38.3     -     0        -    -            ``placement-bringup.rst``
density 0.70, LEF wire RC        f6ff52b place     -0.11    -0.11     -     -        -    -            ``placement-bringup.rst``
density 0.70, LEF wire RC        f6ff52b trial GRT -0.40    -33.8     -     0        -    -            ``placement-bringup.rst``
fitted wire RC                   f6ff52b place     -1.61    -277.65   -     -        -    749,226      ``fitted-rc.rst``
RTL timing pass, run 2 (P = 6)   (rtl)   place     -0.88    -9.3      -     -        -    -            ``rtl-timing.rst``
RTL timing pass, run 9           (rtl)   place     -0.59    -1.2      -     -        -    -            ``rtl-timing.rst``
RTL timing pass, run 10          f9e2d17 place     -0.07    -0.07     -     -        -    739,499      ``rtl-timing.rst``
================================ ======= ========= ======== ========= ===== ======== ==== ============ ==============================

Rows marked (flow) were run while the RTL was still changing, on the
netlist of that hour, and compare settings on one netlist each. Rows
marked (rtl) are steps of the RTL timing pass between commits.
