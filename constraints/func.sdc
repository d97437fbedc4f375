# CLOCKS
create_clock -name clk_dsp -period 7.293 [get_ports clk_dsp]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Functional mode holds scan and test mode off, so scan muxes and the reset bypass are inactive.
set_case_analysis 0 [get_ports scan_en]
# Test mode selects the reset bypass around the clk_dsp reset synchronizer; functional use keeps it at 0.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CHANNELIZER, NORTH EDGE
set dsp_edge [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_edge -max 2.9 [get_ports {in0_data* in0_valid in1_data* in1_valid}]
set_input_delay {*}$dsp_edge -min 0.0 [get_ports {in0_data* in0_valid in1_data* in1_valid}]
set_output_delay {*}$dsp_edge -max 3.3 [get_ports {in0_ready in1_ready}]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports {in0_ready in1_ready}]

# BACK END, SOUTH EDGE
set_input_delay {*}$dsp_edge -max 3.6 [get_ports {err0_data* err0_valid err1_data* err1_valid out0_ready out1_ready}]
set_input_delay {*}$dsp_edge -min 0.0 [get_ports {err0_data* err0_valid err1_data* err1_valid out0_ready out1_ready}]
set_output_delay {*}$dsp_edge -max 3.3 [get_ports {out0_data* out0_valid out1_data* out1_valid err0_ready err1_ready}]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports {out0_data* out0_valid out1_data* out1_valid err0_ready err1_ready}]

# AHB, WEST EDGE
set ahb_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$ahb_edge -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 10.0 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports {hrdata* hreadyout hresp}]
set ahb_scan_share [expr {0.25 * 20.0}]
set_input_delay {*}$ahb_edge -max $ahb_scan_share [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_edge -max $ahb_scan_share [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports {scan_out[15]}]

# SCAN PORTS
# The scan ports carry no functional data here. Each keeps the shift-mode share of its chain's period (10 ns of 40 ns, a quarter), so that every port stays timed in both modes. Chains 0 to 14 are on clk_dsp and chain 15 on hclk.
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
  lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set dsp_scan_share [expr {0.25 * 7.293}]
set_input_delay {*}$dsp_edge -max $dsp_scan_share $dsp_scan_in
set_input_delay {*}$dsp_edge -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp_edge -max $dsp_scan_share $dsp_scan_out
set_output_delay {*}$dsp_edge -min 0.0 $dsp_scan_out

# ASYNCHRONOUS RESET
# dsp_rst_n asserts asynchronously and is released through the clk_dsp reset synchronizer; it is bounded, not timed to a clock.
set_max_delay -ignore_clock_latency 7.293 -from [get_ports dsp_rst_n]
# No hold relation exists between an asynchronous pin and the clocks.
set_false_path -hold -from [get_ports dsp_rst_n]

# CROSSINGS BETWEEN clk_dsp AND hclk
# Enables, lock bits, dsp_ready and the settings handshake pass two-flop synchronizers; the payload is held while the request is high, so one clk_dsp period bounds every crossing.
set_max_delay -ignore_clock_latency 7.293 -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 7.293 -from [get_clocks clk_dsp] -to [get_clocks hclk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
