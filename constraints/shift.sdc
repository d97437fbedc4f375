# CLOCKS
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Test mode routes dsp_rst_n around its synchronizer so that the tester controls every reset.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_DSP PORTS
set dsp_edge [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {dsp_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] in0_data* in0_valid in1_data* in1_valid err0_data* err0_valid err1_data* err1_valid out0_ready out1_ready}]
set dsp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] in0_ready in1_ready out0_data* out0_valid out1_data* out1_valid err0_ready err1_ready}]
set_input_delay {*}$dsp_edge -max 10.0 $dsp_inputs
set_input_delay {*}$dsp_edge -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_edge -max 10.0 $dsp_outputs
set_output_delay {*}$dsp_edge -min 0.0 $dsp_outputs

# HCLK PORTS
set ahb_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[15]}]
set_input_delay {*}$ahb_edge -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 10.0 [get_ports {hrdata* hreadyout hresp scan_out[15]}]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports {hrdata* hreadyout hresp scan_out[15]}]

# CROSSINGS BETWEEN clk_dsp AND hclk
# The shift clocks come from one tester but are separate pins; functional crossings are bounded by the shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_dsp] -to [get_clocks hclk]
# Each scan chain stays on one clock, so no shift path needs a hold check between the two clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
