// Timing accumulator with strobe and fractional interval, and live and shadow eta.
module timing_nco
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic                    test_enable,
  input  logic                    in_valid,           // slot carries a halfband output
  input  logic                    in_first,
  input  logic                    in_swap,            // in_first without in_repeat
  input  logic [ACC_W-1:0]        cfg_tstep,
  input  logic [TRECIP_W-1:0]     cfg_trecip,
  input  logic signed [ACC_W-1:0] corr_t,
  input  logic                    ctx_load,
  input  logic [ACC_W-1:0]        ctx_load_data,
  output logic [ACC_W-1:0]        ctx_shadow,
  output logic                    strobe,             // steps the carrier phase in the same edge
  output logic                    strobe_out,         // registered copy
  output logic [MU_W-1:0]         mu                  // five cycles after strobe_out
);

  // STEP OF THE NEXT BURST
  // TSTEP plus the loop correction, split at bit 12 over two stages, and the clip in a
  // third. The inputs are stable for the whole frame, so only the sampling cycle moves.
  logic [12:0]      step_low;                         // low half and its carry
  logic [11:0]      step_tstep_high;
  logic [11:0]      step_corr_high;
  logic [ACC_W+1:0] step_sum;
  logic [ACC_W-1:0] step_next;

  always_ff @(posedge clk) begin
    step_low <= 13'(cfg_tstep[11:0]) + 13'(corr_t[11:0]);
    step_tstep_high <= cfg_tstep[ACC_W-1:12];
    step_corr_high <= corr_t[ACC_W-1:12];
  end

  always_ff @(posedge clk) begin
    step_sum[11:0] <= step_low[11:0];
    step_sum[ACC_W+1:12] <= 14'(step_tstep_high) + 14'(signed'(step_corr_high)) + 14'(step_low[12]);
  end

  logic [ACC_W-1:0] step_clipped;
  logic [ACC_W-1:0] step_next_kept;                   // own copy for the strobe at a repeat

  always_comb begin
    if (step_sum[ACC_W+1]) begin
      step_clipped = STEP_MIN;
    end else if (step_sum[ACC_W]) begin
      step_clipped = STEP_MAX;
    end else if (step_sum[ACC_W-1:0] < STEP_MIN) begin
      step_clipped = STEP_MIN;
    end else begin
      step_clipped = step_sum[ACC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    step_next <= step_clipped;
  end

  (* keep *) always_ff @(posedge clk) step_next_kept <= step_clipped;

  // ACCUMULATOR
  // eta - W is formed for every case of the token straight from the registers, so that no
  // select sits ahead of a carry chain, and the borrow of each is its strobe. The shadow
  // and the next step are final one cycle before the token, because the halfband history
  // in the same context word swaps a cycle earlier, so their difference is registered.
  logic [ACC_W-1:0]    eta;
  logic [ACC_W-1:0]    eta_shadow;
  logic [ACC_W-1:0]    step;                          // W of the burst in this stage
  logic [TRECIP_W-1:0] trecip;

  logic [ACC_W:0]      next_live;                     // within a burst
  logic [ACC_W:0]      next_kept;                     // at a repeat
  logic [ACC_W:0]      next_swapped;                  // at a swap
  logic [ACC_W:0]      next_eta;

  assign next_live = {1'b0, eta} - {1'b0, step};
  assign next_kept = {1'b0, eta} - {1'b0, step_next_kept};

  always_ff @(posedge clk) begin
    next_swapped <= {1'b0, eta_shadow} - {1'b0, step_next};
  end

  always_comb begin
    if (!in_first) begin
      next_eta = next_live;
    end else if (in_swap) begin
      next_eta = next_swapped;
    end else begin
      next_eta = next_kept;
    end
  end

  assign strobe = in_valid & next_eta[ACC_W];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      eta <= next_eta[ACC_W-1:0];
    end else begin
      eta <= in_swap ? eta_shadow : eta;
    end
    step <= in_first ? step_next : step;
    trecip <= in_first ? cfg_trecip : trecip;
  end

  logic gclk_shadow;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (ctx_load | in_first),
    .test_enable(test_enable),
    .gclk       (gclk_shadow)
  );

  always_ff @(posedge gclk_shadow) begin
    if (in_first) begin
      eta_shadow <= eta;
    end else begin
      eta_shadow <= ctx_load_data;
    end
  end

  assign ctx_shadow = eta_shadow;

  always_ff @(posedge clk) begin
    if (srst) begin
      strobe_out <= 1'b0;
    end else begin
      strobe_out <= strobe;
    end
  end

  // MU
  // eta[23:8] times TRECIP, taking eta four bits a stage from the LSB. The four lowest bits
  // of each partial sum are final and only their floor is kept. TRECIP travels with the
  // slot, because the register above changes at the next token.
  logic [15:0]         eta_high;

  always_ff @(posedge clk) begin
    eta_high <= in_swap ? eta_shadow[ACC_W-1:8] : eta[ACC_W-1:8];
  end

  logic [17:0]         product1;
  logic [11:0]         product1_eta;
  logic [TRECIP_W-1:0] product1_trecip;

  always_ff @(posedge clk) begin
    product1 <= 18'((22'(trecip) * 22'(eta_high[3:0])) >> 4);
    product1_eta <= eta_high[15:4];
    product1_trecip <= trecip;
  end

  logic [18:0]         product2;
  logic [7:0]          product2_eta;
  logic [TRECIP_W-1:0] product2_trecip;

  always_ff @(posedge clk) begin
    product2 <= 19'((23'(product1) + 23'(product1_trecip) * 23'(product1_eta[3:0])) >> 4);
    product2_eta <= product1_eta[11:4];
    product2_trecip <= product1_trecip;
  end

  logic [18:0]         product3;
  logic [3:0]          product3_eta;
  logic [TRECIP_W-1:0] product3_trecip;

  always_ff @(posedge clk) begin
    product3 <= 19'((23'(product2) + 23'(product2_trecip) * 23'(product2_eta[3:0])) >> 4);
    product3_eta <= product2_eta[7:4];
    product3_trecip <= product2_trecip;
  end

  logic [13:0]         product4;                      // (eta[23:8] * TRECIP) >> 20

  always_ff @(posedge clk) begin
    product4 <= 14'((23'(product3) + 23'(product3_trecip) * 23'(product3_eta)) >> 8);
  end

  always_ff @(posedge clk) begin
    if (product4[13:12] != 2'b00) begin
      mu <= '1;
    end else begin
      mu <= product4[11:0];
    end
  end

endmodule
