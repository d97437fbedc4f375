// Deliberately wrong netlist for the reset check: in0_ready comes from a register with no reset.
module quillback_dfe (
  input clk_dsp, input dsp_rst_n, input hclk, input hresetn,
  input [31:0] in0_data, input in0_valid, output in0_ready,
  input [31:0] in1_data, input in1_valid, output in1_ready,
  output [31:0] out0_data, output out0_valid, input out0_ready,
  output [31:0] out1_data, output out1_valid, input out1_ready,
  input [31:0] err0_data, input err0_valid, output err0_ready,
  input [31:0] err1_data, input err1_valid, output err1_ready,
  input hsel, input [11:0] haddr, input [1:0] htrans, input hwrite, input [2:0] hsize, input [2:0] hburst,
  input [3:0] hprot, input [31:0] hwdata, input hready, output [31:0] hrdata, output hreadyout, output hresp,
  input scan_en, input test_mode, input [15:0] scan_in, output [15:0] scan_out
);
  reg ready_q;
  always @(posedge clk_dsp) ready_q <= ready_q;
  assign in0_ready = ready_q;
  assign {in1_ready, err0_ready, err1_ready} = 3'b111;
  assign {out0_valid, out1_valid, hresp} = 3'b000;
  assign hreadyout = 1'b1;
  assign {out0_data, out1_data, hrdata} = 96'd0;
  assign scan_out = 16'd0;
endmodule
