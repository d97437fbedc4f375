// Piecewise parabolic Farrow interpolator in Horner form, with live and shadow windows.
module farrow_interpolator
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   in_valid,            // halfband output
  input  logic                   in_first,
  input  logic                   in_repeat,
  input  logic signed [HB_W-1:0] in_i,
  input  logic signed [HB_W-1:0] in_q,
  input  logic [MU_W-1:0]        in_mu,               // one cycle after in_valid
  input  logic                   ctx_load,
  input  logic [WINDOW_BITS-1:0] ctx_load_data,
  output logic [WINDOW_BITS-1:0] ctx_shadow,
  output logic signed [HB_W-1:0] out_i,               // valid only after a strobe
  output logic signed [HB_W-1:0] out_q
);

  // WINDOW
  // x4 keeps the sample that leaves the window, so that the coefficients of a slot can be
  // formed one cycle later from registers alone.
  logic signed [HB_W-1:0] x1_i;
  logic signed [HB_W-1:0] x1_q;
  logic signed [HB_W-1:0] x2_i;
  logic signed [HB_W-1:0] x2_q;
  logic signed [HB_W-1:0] x3_i;
  logic signed [HB_W-1:0] x3_q;
  logic signed [HB_W-1:0] x4_i;
  logic signed [HB_W-1:0] x4_q;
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
      x4_i <= x3_i_src;
      x4_q <= x3_q_src;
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
  // After a valid slot x1 to x4 hold its x0 to x3. a = x0 - x1 - x2 + x3 and
  // b = -x0 + 3 x1 - x2 - x3 are twice v2 and v1.
  logic signed [17:0]     coef_a_i;
  logic signed [17:0]     coef_a_q;
  logic signed [18:0]     coef_b_i;
  logic signed [18:0]     coef_b_q;
  logic signed [HB_W-1:0] coef_base_i;                // x2
  logic signed [HB_W-1:0] coef_base_q;
  logic [MU_W-1:0]        coef_mu_i;
  logic [MU_W-1:0]        coef_mu_q;

  always_ff @(posedge clk) begin
    coef_a_i <= 18'(x1_i) - 18'(x2_i) - 18'(x3_i) + 18'(x4_i);
    coef_a_q <= 18'(x1_q) - 18'(x2_q) - 18'(x3_q) + 18'(x4_q);
    coef_b_i <= (19'(x2_i) <<< 1) + 19'(x2_i) - 19'(x1_i) - 19'(x3_i) - 19'(x4_i);
    coef_b_q <= (19'(x2_q) <<< 1) + 19'(x2_q) - 19'(x1_q) - 19'(x3_q) - 19'(x4_q);
    coef_base_i <= x3_i;
    coef_base_q <= x3_q;
  end

  (* keep *) always_ff @(posedge clk) coef_mu_i <= in_mu;
  (* keep *) always_ff @(posedge clk) coef_mu_q <= in_mu;

  // INNER PRODUCT
  // s = b + ((a mu) >> 12), taking mu four bits a stage. The four lowest bits of each partial
  // sum are final and only their floor is kept, and b joins in the last stage, so that no
  // stage has a carry chain much longer than the product row. Each of I and Q has its own
  // copy of mu, to halve the load on every mu bit.
  logic signed [17:0]     inner1_i;
  logic signed [17:0]     inner1_q;
  logic signed [17:0]     inner1_a_i;
  logic signed [17:0]     inner1_a_q;
  logic signed [18:0]     inner1_b_i;
  logic signed [18:0]     inner1_b_q;
  logic signed [HB_W-1:0] inner1_base_i;
  logic signed [HB_W-1:0] inner1_base_q;
  logic [MU_W-1:0]        inner1_mu_i;
  logic [MU_W-1:0]        inner1_mu_q;

  always_ff @(posedge clk) begin
    inner1_i <= 18'((22'(coef_a_i) * 22'(positive(coef_mu_i[3:0]))) >>> 4);
    inner1_q <= 18'((22'(coef_a_q) * 22'(positive(coef_mu_q[3:0]))) >>> 4);
    inner1_a_i <= coef_a_i;
    inner1_a_q <= coef_a_q;
    inner1_b_i <= coef_b_i;
    inner1_b_q <= coef_b_q;
    inner1_base_i <= coef_base_i;
    inner1_base_q <= coef_base_q;
  end

  (* keep *) always_ff @(posedge clk) inner1_mu_i <= coef_mu_i;
  (* keep *) always_ff @(posedge clk) inner1_mu_q <= coef_mu_q;

  logic signed [18:0]     inner2_i;
  logic signed [18:0]     inner2_q;
  logic signed [17:0]     inner2_a_i;
  logic signed [17:0]     inner2_a_q;
  logic signed [18:0]     inner2_b_i;
  logic signed [18:0]     inner2_b_q;
  logic signed [HB_W-1:0] inner2_base_i;
  logic signed [HB_W-1:0] inner2_base_q;
  logic [MU_W-1:0]        inner2_mu_i;
  logic [MU_W-1:0]        inner2_mu_q;

  always_ff @(posedge clk) begin
    inner2_i <= 19'((23'(inner1_i) + 23'(inner1_a_i) * 23'(positive(inner1_mu_i[7:4]))) >>> 4);
    inner2_q <= 19'((23'(inner1_q) + 23'(inner1_a_q) * 23'(positive(inner1_mu_q[7:4]))) >>> 4);
    inner2_a_i <= inner1_a_i;
    inner2_a_q <= inner1_a_q;
    inner2_b_i <= inner1_b_i;
    inner2_b_q <= inner1_b_q;
    inner2_base_i <= inner1_base_i;
    inner2_base_q <= inner1_base_q;
  end

  (* keep *) always_ff @(posedge clk) inner2_mu_i <= inner1_mu_i;
  (* keep *) always_ff @(posedge clk) inner2_mu_q <= inner1_mu_q;

  logic signed [19:0]     sum_i;                      // b + t
  logic signed [19:0]     sum_q;
  logic signed [HB_W-1:0] sum_base_i;
  logic signed [HB_W-1:0] sum_base_q;
  logic [MU_W-1:0]        sum_mu_i;
  logic [MU_W-1:0]        sum_mu_q;

  always_ff @(posedge clk) begin
    sum_i <= 20'((25'(inner2_i) + 25'(inner2_a_i) * 25'(positive(inner2_mu_i[11:8])) + (25'(inner2_b_i) <<< 4)) >>> 4);
    sum_q <= 20'((25'(inner2_q) + 25'(inner2_a_q) * 25'(positive(inner2_mu_q[11:8])) + (25'(inner2_b_q) <<< 4)) >>> 4);
    sum_base_i <= inner2_base_i;
    sum_base_q <= inner2_base_q;
  end

  (* keep *) always_ff @(posedge clk) sum_mu_i <= inner2_mu_i;
  (* keep *) always_ff @(posedge clk) sum_mu_q <= inner2_mu_q;

  // OUTER PRODUCT
  // x2 + ((b + t) mu >> 13) in the same way. x2 joins in the first stage, at the weight it
  // has after the four-bit shift, so that it need not travel further.
  logic signed [25:0]     outer1_i;
  logic signed [25:0]     outer1_q;
  logic signed [19:0]     outer1_sum_i;
  logic signed [19:0]     outer1_sum_q;
  logic [7:0]             outer1_mu_i;
  logic [7:0]             outer1_mu_q;

  always_ff @(posedge clk) begin
    outer1_i <= 26'(((30'(sum_base_i) <<< 13) + 30'(sum_i) * 30'(positive(sum_mu_i[3:0]))) >>> 4);
    outer1_q <= 26'(((30'(sum_base_q) <<< 13) + 30'(sum_q) * 30'(positive(sum_mu_q[3:0]))) >>> 4);
    outer1_sum_i <= sum_i;
    outer1_sum_q <= sum_q;
  end

  (* keep *) always_ff @(posedge clk) outer1_mu_i <= sum_mu_i[11:4];
  (* keep *) always_ff @(posedge clk) outer1_mu_q <= sum_mu_q[11:4];

  logic signed [21:0]     outer2_i;
  logic signed [21:0]     outer2_q;
  logic signed [19:0]     outer2_sum_i;
  logic signed [19:0]     outer2_sum_q;
  logic [3:0]             outer2_mu_i;
  logic [3:0]             outer2_mu_q;

  always_ff @(posedge clk) begin
    outer2_i <= 22'((27'(outer1_i) + 27'(outer1_sum_i) * 27'(positive(outer1_mu_i[3:0]))) >>> 4);
    outer2_q <= 22'((27'(outer1_q) + 27'(outer1_sum_q) * 27'(positive(outer1_mu_q[3:0]))) >>> 4);
    outer2_sum_i <= outer1_sum_i;
    outer2_sum_q <= outer1_sum_q;
  end

  (* keep *) always_ff @(posedge clk) outer2_mu_i <= outer1_mu_i[7:4];
  (* keep *) always_ff @(posedge clk) outer2_mu_q <= outer1_mu_q[7:4];

  logic signed [20:0] outer3_i;
  logic signed [20:0] outer3_q;

  always_ff @(posedge clk) begin
    outer3_i <= 21'((25'(outer2_i) + 25'(outer2_sum_i) * 25'(positive(outer2_mu_i))) >>> 5);
    outer3_q <= 21'((25'(outer2_q) + 25'(outer2_sum_q) * 25'(positive(outer2_mu_q))) >>> 5);
  end

  // SATURATION
  always_ff @(posedge clk) begin
    out_i <= saturate(outer3_i);
    out_q <= saturate(outer3_q);
  end

  // Four bits of mu as a signed factor
  function automatic logic signed [4:0] positive(logic [3:0] bits);
    return signed'({1'b0, bits});
  endfunction

  function automatic logic signed [HB_W-1:0] saturate(logic signed [20:0] value);
    if (value[20:HB_W-1] == '0 || value[20:HB_W-1] == '1) begin
      return value[HB_W-1:0];
    end
    return value[20] ? {1'b1, {(HB_W - 1){1'b0}}} : {1'b0, {(HB_W - 1){1'b1}}};
  endfunction

endmodule
