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

# The kit's extra rule decks are left out, as at a release. On the routed design of run 07 four of
# them ended clean and two had not ended after more than two hours.
[decks]
extra_rules = false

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hprot", "hburst", "htrans[0]"]
reason = "the block has no protection levels, every beat of a burst is decoded as a single transfer, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["in0_data[31]", "in1_data[31]", "err0_data[31]", "err1_data[31]"]
reason = "bit 31 of the input sample and error words is reserved by the channelizer and the back end"

# CROSSINGS BETWEEN clk_dsp AND hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge0.ack_q", "u_bridge0.request_q", "u_bridge1.ack_q", "u_bridge1.request_q", "u_lane0.lock", "u_bridge0.ready_dsp_q", "u_lane1.lock", "u_bridge1.ready_dsp_q", "u_regs.enable_q"]
reason = "the settings handshake, the lock bits, the lane-ready level behind dsp_ready and the channel enables are levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_dsp_reset.stage2_q"]
reason = "the clk_dsp reset clears the dsp_ready synchronizer in hclk at once, so that a settings access gets ERROR from the start of a clk_dsp reset; its release is harmless because the same reset clears the lane-ready register that feeds the synchronizer at once, and srst holds it at 0 until the sweep is done, so the synchronizer reads 0 across its release for a pulse of any width"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*.payload_*_q"]
reason = "the request payload is held while the request is high and taken in clk_dsp only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*.rdata_dsp_q"]
reason = "the read word is held while the acknowledge is high and taken in hclk only after the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
