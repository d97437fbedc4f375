// Piecewise parabolic Farrow interpolator in Horner form, with live and shadow windows.
module farrow_interpolator
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   test_enable,
  input  logic                   in_valid,            // halfband output
  input  logic                   in_first,
  input  logic                   in_repeat,
  input  logic signed [HB_W-1:0] in_i,
  input  logic signed [HB_W-1:0] in_q,
  input  logic                   in_strobe,           // two cycles ahead of in_valid
  input  logic [MU_W-1:0]        in_mu,               // aligned with in_valid
  input  logic                   ctx_load,
  input  logic [WINDOW_BITS-1:0] ctx_load_data,
  output logic [WINDOW_BITS-1:0] ctx_shadow,
  output logic signed [HB_W-1:0] out_i,               // held between strobes
  output logic signed [HB_W-1:0] out_q
);

  // STROBE PIPELINE
  logic [DEPTH_FARROW_OUT-1:DEPTH_NCO+1] strobe_pipe;

  always_ff @(posedge clk) begin
    if (srst) begin
      strobe_pipe <= '0;
    end else begin
      strobe_pipe <= {strobe_pipe[DEPTH_FARROW_OUT-2:DEPTH_NCO+1], in_strobe};
    end
  end

  // WINDOW
  logic signed [HB_W-1:0] x1_i;
  logic signed [HB_W-1:0] x1_q;
  logic signed [HB_W-1:0] x2_i;
  logic signed [HB_W-1:0] x2_q;
  logic signed [HB_W-1:0] x3_i;
  logic signed [HB_W-1:0] x3_q;
  logic [WINDOW_BITS-1:0] window_shadow;

  logic                   take_shadow;
  logic signed [HB_W-1:0] x1_i_src;
  logic signed [HB_W-1:0] x1_q_src;
  logic signed [HB_W-1:0] x2_i_src;
  logic signed [HB_W-1:0] x2_q_src;
  logic signed [HB_W-1:0] x3_i_src;
  logic signed [HB_W-1:0] x3_q_src;

  assign take_shadow = in_first & ~in_repeat;
  assign x1_i_src = take_shadow ? window_shadow[WINDOW_X1_LSB +: HB_W] : x1_i;
  assign x1_q_src = take_shadow ? window_shadow[WINDOW_X1_LSB + HB_W +: HB_W] : x1_q;
  assign x2_i_src = take_shadow ? window_shadow[WINDOW_X2_LSB +: HB_W] : x2_i;
  assign x2_q_src = take_shadow ? window_shadow[WINDOW_X2_LSB + HB_W +: HB_W] : x2_q;
  assign x3_i_src = take_shadow ? window_shadow[WINDOW_X3_LSB +: HB_W] : x3_i;
  assign x3_q_src = take_shadow ? window_shadow[WINDOW_X3_LSB + HB_W +: HB_W] : x3_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x1_i <= in_i;
      x1_q <= in_q;
      x2_i <= x1_i_src;
      x2_q <= x1_q_src;
      x3_i <= x2_i_src;
      x3_q <= x2_q_src;
    end else begin
      x1_i <= x1_i_src;
      x1_q <= x1_q_src;
      x2_i <= x2_i_src;
      x2_q <= x2_q_src;
      x3_i <= x3_i_src;
      x3_q <= x3_q_src;
    end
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
      window_shadow <= {x3_q, x3_i, x2_q, x2_i, x1_q, x1_i};
    end else begin
      window_shadow <= ctx_load_data;
    end
  end

  assign ctx_shadow = window_shadow;

  // POLYNOMIAL COEFFICIENTS
  // a = x0 - x1 - x2 + x3 and b = -x0 + 3 x1 - x2 - x3, twice v2 and v1.
  logic signed [17:0]     coef_a_i;
  logic signed [17:0]     coef_a_q;
  logic signed [18:0]     coef_b_i;
  logic signed [18:0]     coef_b_q;
  logic signed [HB_W-1:0] coef_base_i;                // x2
  logic signed [HB_W-1:0] coef_base_q;
  logic [MU_W-1:0]        coef_mu;

  always_ff @(posedge clk) begin
    coef_a_i <= 18'(in_i) - 18'(x1_i_src) - 18'(x2_i_src) + 18'(x3_i_src);
    coef_a_q <= 18'(in_q) - 18'(x1_q_src) - 18'(x2_q_src) + 18'(x3_q_src);
    coef_b_i <= (19'(x1_i_src) <<< 1) + 19'(x1_i_src) - 19'(in_i) - 19'(x2_i_src) - 19'(x3_i_src);
    coef_b_q <= (19'(x1_q_src) <<< 1) + 19'(x1_q_src) - 19'(in_q) - 19'(x2_q_src) - 19'(x3_q_src);
    coef_base_i <= x2_i_src;
    coef_base_q <= x2_q_src;
    coef_mu <= in_mu;
  end

  // INNER PRODUCT
  // b + ((a mu) >> 12) over two stages, with mu split at bit 6. b is moved above the shift
  // so the floor is taken once.
  logic signed [31:0]     inner_low_i;
  logic signed [31:0]     inner_low_q;
  logic signed [17:0]     inner_a_i;
  logic signed [17:0]     inner_a_q;
  logic signed [HB_W-1:0] inner_base_i;
  logic signed [HB_W-1:0] inner_base_q;
  logic [MU_W-1:0]        inner_mu;

  always_ff @(posedge clk) begin
    inner_low_i <= (32'(coef_b_i) <<< 12) + 32'(coef_a_i) * 32'(signed'({1'b0, coef_mu[5:0]}));
    inner_low_q <= (32'(coef_b_q) <<< 12) + 32'(coef_a_q) * 32'(signed'({1'b0, coef_mu[5:0]}));
    inner_a_i <= coef_a_i;
    inner_a_q <= coef_a_q;
    inner_base_i <= coef_base_i;
    inner_base_q <= coef_base_q;
    inner_mu <= coef_mu;
  end

  logic signed [31:0]     inner_total_i;
  logic signed [31:0]     inner_total_q;
  logic signed [19:0]     sum_i;                      // b + t
  logic signed [19:0]     sum_q;
  logic signed [HB_W-1:0] sum_base_i;
  logic signed [HB_W-1:0] sum_base_q;
  logic [MU_W-1:0]        sum_mu;

  assign inner_total_i = inner_low_i + ((32'(inner_a_i) * 32'(signed'({1'b0, inner_mu[11:6]}))) <<< 6);
  assign inner_total_q = inner_low_q + ((32'(inner_a_q) * 32'(signed'({1'b0, inner_mu[11:6]}))) <<< 6);

  always_ff @(posedge clk) begin
    sum_i <= 20'(inner_total_i >>> 12);
    sum_q <= 20'(inner_total_q >>> 12);
    sum_base_i <= inner_base_i;
    sum_base_q <= inner_base_q;
    sum_mu <= inner_mu;
  end

  // OUTER PRODUCT
  // x2 + ((b + t) mu >> 13), again over two stages with x2 moved above the shift.
  logic signed [32:0] outer_low_i;
  logic signed [32:0] outer_low_q;
  logic signed [19:0] outer_sum_i;
  logic signed [19:0] outer_sum_q;
  logic [5:0]         outer_mu_high;

  always_ff @(posedge clk) begin
    outer_low_i <= (33'(sum_base_i) <<< 13) + 33'(sum_i) * 33'(signed'({1'b0, sum_mu[5:0]}));
    outer_low_q <= (33'(sum_base_q) <<< 13) + 33'(sum_q) * 33'(signed'({1'b0, sum_mu[5:0]}));
    outer_sum_i <= sum_i;
    outer_sum_q <= sum_q;
    outer_mu_high <= sum_mu[11:6];
  end

  logic signed [32:0] outer_total_i;
  logic signed [32:0] outer_total_q;

  assign outer_total_i = outer_low_i + ((33'(outer_sum_i) * 33'(signed'({1'b0, outer_mu_high}))) <<< 6);
  assign outer_total_q = outer_low_q + ((33'(outer_sum_q) * 33'(signed'({1'b0, outer_mu_high}))) <<< 6);

  always_ff @(posedge clk) begin
    if (strobe_pipe[DEPTH_FARROW_OUT-1]) begin
      out_i <= saturate(20'(outer_total_i >>> 13));
      out_q <= saturate(20'(outer_total_q >>> 13));
    end
  end

  function automatic logic signed [HB_W-1:0] saturate(logic signed [19:0] value);
    if (value[19:HB_W-1] == '0 || value[19:HB_W-1] == '1) begin
      return value[HB_W-1:0];
    end
    return value[19] ? {1'b1, {(HB_W - 1){1'b0}}} : {1'b0, {(HB_W - 1){1'b1}}};
  endfunction

endmodule
