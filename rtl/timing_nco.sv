// Timing accumulator with strobe and fractional interval, and live and shadow eta.
module timing_nco
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic                    test_enable,
  input  logic                    in_valid,           // slot carries a halfband output
  input  logic                    in_first,
  input  logic                    in_repeat,
  input  logic [ACC_W-1:0]        cfg_tstep,
  input  logic [TRECIP_W-1:0]     cfg_trecip,
  input  logic signed [ACC_W-1:0] corr_t,
  input  logic                    ctx_load,
  input  logic [ACC_W-1:0]        ctx_load_data,
  output logic [ACC_W-1:0]        ctx_shadow,
  output logic                    strobe,             // steps the carrier phase in the same edge
  output logic                    strobe_farrow,
  output logic                    strobe_derotator,
  output logic                    strobe_output,
  output logic [MU_W-1:0]         mu                  // two cycles after the strobe copies
);

  // STEP OF THE NEXT BURST
  // Taken from the settings shadow and the loop correction one cycle ahead of the token.
  logic [ACC_W+1:0] step_sum;
  logic [ACC_W-1:0] step_clipped;
  logic [ACC_W-1:0] step_next;

  assign step_sum = (ACC_W + 2)'(cfg_tstep) + unsigned'((ACC_W + 2)'(corr_t));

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

  // ACCUMULATOR
  logic [ACC_W-1:0]    eta;
  logic [ACC_W-1:0]    eta_shadow;
  logic [ACC_W-1:0]    step;                          // W of the burst in this stage
  logic [TRECIP_W-1:0] trecip;

  logic                take_shadow;
  logic [ACC_W-1:0]    eta_src;
  logic [ACC_W-1:0]    step_now;
  logic [ACC_W:0]      difference;

  assign take_shadow = in_first & ~in_repeat;
  assign eta_src = take_shadow ? eta_shadow : eta;
  assign step_now = in_first ? step_next : step;
  assign difference = {1'b0, eta_src} - {1'b0, step_now};
  assign strobe = in_valid & difference[ACC_W];

  always_ff @(posedge clk) begin
    eta <= in_valid ? difference[ACC_W-1:0] : eta_src;
    step <= step_now;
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

  // STROBE COPIES
  // One register per consumer, so that each is placed near its own logic. Synthesis must
  // keep the three apart, because yosys merges equal registers despite keep on the variable.
  (* keep *) logic strobe_farrow_q;
  (* keep *) logic strobe_derotator_q;
  (* keep *) logic strobe_output_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      strobe_farrow_q <= 1'b0;
      strobe_derotator_q <= 1'b0;
      strobe_output_q <= 1'b0;
    end else begin
      strobe_farrow_q <= strobe;
      strobe_derotator_q <= strobe;
      strobe_output_q <= strobe;
    end
  end

  assign strobe_farrow = strobe_farrow_q;
  assign strobe_derotator = strobe_derotator_q;
  assign strobe_output = strobe_output_q;

  // MU
  // eta[23:8] times TRECIP as two 16x9 products, summed and clipped in the next stage.
  logic [15:0]             eta_high;
  logic [24:0]             product_high;
  logic [24:0]             product_low;
  logic [33:0]             product;
  logic [13:0]             product_scaled;

  always_ff @(posedge clk) begin
    eta_high <= eta_src[ACC_W-1:8];
  end

  always_ff @(posedge clk) begin
    product_high <= 25'(eta_high) * 25'(trecip[17:9]);
    product_low <= 25'(eta_high) * 25'(trecip[8:0]);
  end

  assign product = {product_high, 9'b0} + 34'(product_low);
  assign product_scaled = 14'(product >> 20);

  always_ff @(posedge clk) begin
    if (product_scaled[13:12] != 2'b00) begin
      mu <= '1;
    end else begin
      mu <= product_scaled[11:0];
    end
  end

endmodule
