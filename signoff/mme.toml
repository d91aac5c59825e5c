include = "signoff/mme.limits.toml"
design = "design.json"

[files]
synth = "build/mme/1_synth.v"
odb = "build/mme/6_final.odb"
gds = "build/mme/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronized reset is forced inactive by scan_en, so rst_n clears only the two synchronizer flops, and the tester holds it high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The specification gives the scan ports no budget, so the project's own
# budgets below are held: a quarter of the period in each mode, as in the
# mode's SDC.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.825]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.825]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[61]", "m_axis_tdata[62]"]
reason = "the egress sends only RESULT6 (8) and RESULT9 (9) in type bits 63:60, so bits 62 and 61 are always zero"

# Release 1.1 goal: 10% below release 1.0's 47.99 mW on the workload.
[[goal]]
figure = "power_mw"
max = 43.2
