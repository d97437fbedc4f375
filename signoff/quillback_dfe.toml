include = ["signoff/quillback_dfe.limits.toml", "signoff/quillback_dfe.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/quillback_dfe/orfs/results/ihp-sg13g2/quillback_dfe/base/1_2_yosys.v"
odb = "build/quillback_dfe/6_final.odb"
gds = "build/quillback_dfe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets scan ports only in shift; functional mode keeps the same quarter of each chain's period.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.823]
output_ns = [0.0, 1.823]

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asynchronous datapath reset, released through the clk_dsp reset synchronizer"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
modes = ["shift"]
reason = "test mode routes the reset port around its synchronizer so that the tester controls every reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
