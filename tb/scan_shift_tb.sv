// Scan shift through every chain: each scan output repeats its scan input one chain length later.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int HISTORY = 4096;  // longest run in cycles
  localparam int CHAINS = 16;
  localparam int WINDOW = 64;    // samples that must agree to measure a chain's length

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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [31:0] out0_data, out1_data, hrdata;
  wire in0_ready, in1_ready, out0_valid, out1_valid, err0_ready, err1_ready, hreadyout, hresp;
  wire [15:0] scan_out;

  int cycles;
  int length [CHAINS];
  logic [CHAINS-1:0] on_hclk;
  logic [CHAINS-1:0] inverted;
  logic [30:0] prbs [CHAINS];
  logic [HISTORY-1:0] sent [CHAINS];
  logic [HISTORY-1:0] seen [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int ones [CHAINS];
  int zeros [CHAINS];

  quillback_dfe dut (.*);

  // CLOCKS
  // Both run at the 40 ns shift period. hclk lags by a quarter period, so a chain that mixes the two clocks
  // passes data across two links in one cycle and comes out short.
  always #20.0 clk_dsp = ~clk_dsp;
  initial begin
    #10.0;
    forever #20.0 hclk = ~hclk;
  end

  // FUNCTIONAL INPUTS HELD IDLE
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
  end

  // SETTINGS
  initial begin
    int value;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("hclk_chains=%h", on_hclk)) on_hclk = 'x;
    if (!$value$plusargs("inverted=%h", inverted)) inverted = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) length[chain] = value;
      else length[chain] = 0;
      prbs[chain] = 31'h2A5F_0001 ^ (31'(chain) << 7);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      ones[chain] = 0;
      zeros[chain] = 0;
    end
  end

  // One shift cycle of the chains on one clock, at its falling edge: sample each scan output, then drive the
  // next bit of the chain's own sequence (x^31 + x^28 + 1).
  task automatic shift(input logic clock_is_hclk, input int cycle);
    logic expected;
    logic next;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] !== clock_is_hclk) continue;
      seen[chain][cycle] = scan_out[chain];
      if (cycle >= length[chain]) begin
        expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if ($isunknown(scan_out[chain])) unknowns[chain] = unknowns[chain] + 1;
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
        if (scan_out[chain] === 1'b1) ones[chain] = ones[chain] + 1;
        if (scan_out[chain] === 1'b0) zeros[chain] = zeros[chain] + 1;
      end
      next = prbs[chain][30] ^ prbs[chain][27];
      prbs[chain] = {prbs[chain][29:0], next};
      sent[chain][cycle] = next;
      scan_in[chain] = next;
    end
  endtask

  // The number of shifts after which the output repeats the input over the last WINDOW cycles, or -1.
  function automatic int measured_length(input int chain);
    bit agrees;
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      agrees = 1'b1;
      for (int cycle = cycles - WINDOW; cycle < cycles && agrees; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted[chain])) agrees = 1'b0;
      end
      if (agrees) return delay;
    end
    return -1;
  endfunction

  // RUN
  initial begin
    int failed;
    int measured;
    #1;
    if (cycles < WINDOW || cycles > HISTORY || $isunknown({on_hclk, inverted})) begin
      $display("SHIFT ERROR: bad settings, cycles %0d (history %0d), hclk chains %h, inverted %h",
               cycles, HISTORY, on_hclk, inverted);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || cycles < 3 * length[chain]) begin
        $display("SHIFT ERROR: chain %0d length %0d does not fit %0d cycles", chain, length[chain], cycles);
        $finish;
      end
    end

    // Both resets are pulsed in test mode, where they reach the reset pins directly. Registers without a
    // reset start unknown and rely on the flush.
    repeat (2) @(posedge clk_dsp);
    @(negedge clk_dsp);
    dsp_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    fork
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk_dsp);
        shift(1'b0, cycle);
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge hclk);
        shift(1'b1, cycle);
      end
    join

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && ones[chain] > 0 && zeros[chain] > 0) begin
        $display("CHAIN %0d PASS %0d cycles checked, %0d ones, %0d zeros",
                 chain, cycles - length[chain], ones[chain], zeros[chain]);
      end
      else begin
        failed = failed + 1;
        measured = measured_length(chain);
        if (measured >= 0)
          $display("CHAIN %0d FAIL %0d of %0d cycles wrong (%0d unknown) from cycle %0d, measured length %0d",
                   chain, mismatches[chain], cycles - length[chain], unknowns[chain], first_bad[chain], measured);
        else
          $display("CHAIN %0d FAIL %0d of %0d cycles wrong (%0d unknown) from cycle %0d, no fixed length",
                   chain, mismatches[chain], cycles - length[chain], unknowns[chain], first_bad[chain]);
      end
    end
    $display("SHIFT DONE %0d chains failed", failed);
    $finish;
  end

endmodule
