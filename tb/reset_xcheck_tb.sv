// Four-state reset check: every control output is known once both resets have acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [31:0] in0_data, in1_data, err0_data, err1_data, hwdata;
  logic in0_valid, in1_valid, err0_valid, err1_valid, out0_ready, out1_ready;
  logic hsel, hwrite, hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize, hburst;
  logic [3:0] hprot;
  logic scan_en, test_mode;
  logic [15:0] scan_in;
  wire [31:0] out0_data, out1_data, hrdata;
  wire in0_ready, in1_ready, out0_valid, out1_valid, err0_ready, err1_ready, hreadyout, hresp;
  wire [15:0] scan_out;
  integer unknown = 0;

  quillback_dfe dut (.*);

  always #3.6465 clk_dsp = ~clk_dsp;
  always #10.0 hclk = ~hclk;

  // INPUTS HELD IDLE
  initial begin
    {in0_data, in1_data, err0_data, err1_data, hwdata} = '0;
    {in0_valid, in1_valid, err0_valid, err1_valid} = '0;
    {out0_ready, out1_ready} = 2'b11;
    {hsel, hwrite} = 2'b00;
    hready = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  task automatic check(input string when_label);
    logic [9:0] control;
    control = {in0_ready, in1_ready, out0_valid, out1_valid, err0_ready, err1_ready, hreadyout, hresp, scan_out[0], scan_out[15]};
    if ($isunknown(control) || $isunknown(scan_out)) begin
      $display("XCHECK FAIL %s: control outputs %b scan_out %b", when_label, control, scan_out);
      unknown = unknown + 1;
    end
  endtask

  // RESET SEQUENCE
  initial begin
    repeat (4) @(posedge hclk);
    #1 check("during both resets");
    hresetn = 1'b1;
    repeat (4) @(posedge clk_dsp);
    dsp_rst_n = 1'b1;
    repeat (200) @(posedge clk_dsp);
    #1 check("after both resets");
    if (in0_ready !== 1'b1 || in1_ready !== 1'b1 || err0_ready !== 1'b1 || err1_ready !== 1'b1) begin
      $display("XCHECK FAIL ready outputs did not rise after the sweep: %b%b%b%b", in0_ready, in1_ready, err0_ready, err1_ready);
      unknown = unknown + 1;
    end
    if (unknown == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
