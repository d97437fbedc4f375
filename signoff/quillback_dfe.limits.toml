# Quillback-DFE: the specification's limits for the block, in every stepping.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # a ceiling: twice the requirements' estimate of 33,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the top level's

# CLOCKS
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 7.293                  # 137.1 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk_dsp
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# CHANNELIZER, NORTH EDGE
[[timing.port]]
name = ["in*_data", "in*_valid"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["in*_ready"]
modes = ["func"]
output_ns = [0.0, 3.3]             # no figure is given for the channelizer; held to the back end's

# BACK END, SOUTH EDGE
[[timing.port]]
name = ["err*_data", "err*_valid", "out*_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["out*_data", "out*_valid", "err*_ready"]
modes = ["func"]
output_ns = [0.0, 3.3]

# AHB, WEST EDGE
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN SHIFT, EVERY PORT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_burst_cycles"      # FIGURE burst_cycles: longest start-to-start interval of back-to-back bursts
max = 18

[[goal]]
figure = "bench_lane_msps"         # FIGURE lane_msps: the slower lane's accepted input rate under a saturating channelizer
min = 120

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the 4:1 die that 52% starting utilization gives the frozen RTL (4408.8 x 1120.2 um)
max = 4.94e6
