Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) in function mode, with 0.22 ns uncertainty and 5%
derates, and ideal clocks before the clock tree. Area is the standard-cell
area after the stage. A dash means the stage did not reach that figure.

============================== ======= ========= ======== ======== ====== ======== ==== ========== =========================
run                            commit  stage     WNS (ns) TNS (ns) hold   overflow DRC  area (um2) record
============================== ======= ========= ======== ======== ====== ======== ==== ========== =========================
repair_design only             (flow)  place     -6.99    -2889.2  -      -        -    -          ``placement-bringup.rst``
with repair_timing             (flow)  place     -0.73    -8.5     -      -        -    -          ``placement-bringup.rst``
timing-driven placement        (flow)  place     -0.08    -0.23    -      -        -    -          ``placement-bringup.rst``
capture flops in the channels  (flow)  trial GRT -        -        -      14,561   -    -          ``placement-bringup.rst``
density 0.60                   (flow)  trial GRT -1.33    -38.3    -      0        -    -          ``placement-bringup.rst``
density 0.70, LEF wire RC      f6ff52b place     -0.11    -0.11    -      -        -    -          ``placement-bringup.rst``
density 0.70, LEF wire RC      f6ff52b trial GRT -0.40    -33.8    -      0        -    -          ``placement-bringup.rst``
fitted wire RC                 f6ff52b place     -1.61    -277.65  -      -        -    749,226    ``fitted-rc.rst``
RTL timing pass, run 2 (P = 6) (rtl)   place     -0.88    -9.3     -      -        -    -          ``rtl-timing.rst``
RTL timing pass, run 9         (rtl)   place     -0.59    -1.2     -      -        -    -          ``rtl-timing.rst``
RTL timing pass, run 10        f9e2d17 place     -0.07    -0.07    -      -        -    739,499    ``rtl-timing.rst``
first pass                     f9e2d17 CTS       -0.054   -0.10    0.034  -        -    835,967    ``first-pass.rst``
first pass                     f9e2d17 route     -0.247   -9.54    -0.044 0        0    -          ``first-pass.rst``
first pass, ECO with repair    f9e2d17 ECO       -0.851   -11.70   -0.056 0        0    -          ``first-pass.rst``
first pass, sign-off           f9e2d17 sign-off  -1.292   -24.05   -0.043 0        2848 843,916    ``first-pass.rst``
second pass                    35c1aa3 CTS       -0.002   -0.00    0.034  -        -    834,800    ``signoff.rst``
second pass                    35c1aa3 route     -0.592   -37.60   -0.079 0        0    -          ``signoff.rst``
second pass, sign-off, 6_route 35c1aa3 sign-off  -0.451   -15.92   -0.046 0        0    836,865    ``signoff.rst``
second pass, ECO 0/0.03        d2fd97e ECO       -0.263   -4.24    0.029  0        0    -          ``signoff.rst``
second pass, sign-off, 6_eco   d2fd97e sign-off  -0.035   -0.11    0.060  0        0    840,758    ``signoff.rst``
make signoff, ECO round 1      1c57c5e ECO       -0.208   -4.38    0.031  0        0    -          ``signed-off.rst``
make signoff, ECO round 2      1c57c5e ECO       -0.151   -1.97    -0.013 0        0    -          ``signed-off.rst``
make signoff, sign-off         1c57c5e sign-off  +0.008   0.00     0.020  0        0    840,608    ``signed-off.rst``
committed flow, lane wires     1ff01f3 place     -0.01    -0.01    -      -        -    737,686    ``lane-region.rst``
committed flow, lane wires     1ff01f3 CTS       -0.002   -0.00    0.034  -        -    834,800    ``lane-region.rst``
committed flow, lane wires     1ff01f3 trial GRT -0.640   -61.18   -0.002 0        -    -          ``lane-region.rst``
lane column, lane cores        1ff01f3 place     -0.34    -0.54    -      -        -    752,504    ``lane-region.rst``
lane column, lane cores        1ff01f3 CTS       -1.930   -11.31   0.032  -        -    854,012    ``lane-region.rst``
lane column, lane cores        1ff01f3 trial GRT -        -        -      69       -    -          ``lane-region.rst``
tree trial, SRAM lead          (tree)  CTS       +0.012   0.00     0.022  -        -    -          ``closure-margin.rst``
tree trial, SRAM lead          (tree)  trial GRT -0.493   -25.00   -0.015 0        -    -          ``closure-margin.rst``
release, kit view              d4ca819 CTS       +0.107   0.00     0.022  -        -    -          ``closure-margin.rst``
release, kit view              aa94935 GRT       -0.437   -22.45   -0.004 0        -    -          ``closure-margin.rst``
release, kit view              aa94935 route     -0.294   -6.22    -0.047 0        0    -          ``closure-margin.rst``
release, kit view, ECO 3       aa94935 ECO       +0.002   0.00     0.030  0        0    -          ``closure-margin.rst``
release, sign-off              d4ca819 sign-off  +0.055   0.00     0.061  0        0    840,760    ``release-1.0.rst``
1.1 first run, kit view        adb54fb CTS       +0.271   0.00     0.016  -        -    -          ``release-1.1.rst``
1.1 first run, kit view        95d0030 GRT       -0.374   -10.49   -0.193 0        -    -          ``release-1.1.rst``
1.1 first run, kit view        95d0030 route     -0.306   -6.05    -0.007 0        0    -          ``release-1.1.rst``
1.1 first run, ECO 3 swaps     95d0030 ECO       -0.239   -0.42    0.032  0        0    -          ``release-1.1.rst``
1.1 release, kit view          95d0030 GRT       -0.377   -10.59   -0.099 0        -    -          ``release-1.1.rst``
1.1 release, kit view          95d0030 route     -0.242   -4.33    -0.053 0        0    -          ``release-1.1.rst``
1.1 release, kit view, ECO 4   cbd232a ECO       +0.007   0.00     0.031  0        0    -          ``release-1.1.rst``
1.1 release, sign-off          cbd232a sign-off  +0.206   0.00     0.064  0        0    834,341    ``release-1.1.rst``
1.2 build A, kit view          48e7826 CTS       +0.184   0.00     0.005  -        -    -          ``release-1.2.rst``
1.2 build A, kit view          48e7826 GRT       -0.368   -11.58   -0.049 0        -    -          ``release-1.2.rst``
1.2 build A, kit view          48e7826 route     -0.140   -1.71    -0.063 0        0    -          ``release-1.2.rst``
1.2 build A, kit view, ECO 5   48e7826 ECO       +0.006   0.00     0.032  0        0    -          ``release-1.2.rst``
1.2 build A, sign-off          48e7826 sign-off  +0.157   0.00     0.061  0        0    848,408    ``release-1.2.rst``
1.2 release (build C)          56cd2df sign-off  +0.157   0.00     0.061  0        0    848,408    ``release-1.2.rst``
1.3 OCV tree trial, kit view   7cc0188 CTS       +0.201   0.00     0.041  -        -    -          ``release-1.3.rst``
1.3 OCV tree, build Y, kit     7cc0188 route     -0.297   -4.16    -0.026 0        0    -          ``release-1.3.rst``
1.3 OCV tree, build Y, ECO 4   7cc0188 ECO       +0.011   0.00     0.031  0        0    -          ``release-1.3.rst``
1.3 build X, kit view          6e2e4b8 route     -0.140   -1.71    -0.063 0        0    -          ``release-1.3.rst``
1.3 release (build X)          5bf362b sign-off  +0.157   0.00     0.061  0        0    848,408    ``release-1.3.rst``
1.4 build C, kit view          84c7e79 CTS       +0.248   0.00     0.038  -        -    -          ``release-1.4.rst``
1.4 build C, kit view          84c7e79 GRT       -0.382   -10.07   -0.042 0        -    -          ``release-1.4.rst``
1.4 build C, kit view          84c7e79 route     -0.224   -2.86    -0.011 0        0    -          ``release-1.4.rst``
1.4 build C, kit view, ECO 4   e05ee97 ECO       +0.015   0.00     0.032  0        0    -          ``release-1.4.rst``
1.4 build C, sign-off (FAIL)   3565af3 sign-off  +0.149   0.00     0.059  0        -    -          ``release-1.4.rst``
1.4 build F, kit view, ECO 4   e6aace0 ECO       +0.014   0.00     0.032  0        0    -          ``release-1.4.rst``
1.4 release (build F)          3d8924b sign-off  +0.149   0.00     0.059  0        0    840,183    ``release-1.4.rst``
============================== ======= ========= ======== ======== ====== ======== ==== ========== =========================

Rows marked (flow) were run while the RTL was still changing, on the
netlist of that hour, and compare settings on one netlist each. Rows
marked (rtl) are steps of the  RTL timing pass between commits.

From the first pass on, hold is the worst hold slack of the fast corner,
and the rows before sign-off use the flow's own extraction (nominal in the
first pass, with sign-off's corner factors in the second). The DRC column
is the detailed router's count, and sign-off's deck count on the sign-off
rows.

Rows marked (tree) ran the clock-tree script of commit a7c63a2 before its
change to the rebuffer chains, in a scratch folder. The release rows name
the commit whose inputs each stage ran on (``release-1.0.rst``); from the
clock tree on they are timed at the kit's slow corner, and their hold is
the kit's fast corner.

The 1.1 rows are timed like the release rows. Their power on the workload
is in ``power-baseline.rst`` (tree-stage trials) and ``release-1.1.rst``.

The 1.2 rows are timed like the 1.1 rows; build B of the same commit gave
the same databases at every stage (``release-1.2.rst``). The 1.3 rows are
timed the same way; the OCV tree was not released.
