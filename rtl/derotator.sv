// Complex derotation of the interpolated samples by the carrier phase.
module derotator
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic signed [HB_W-1:0]  in_i,               // Farrow output
  input  logic signed [HB_W-1:0]  in_q,
  input  logic signed [SINE_W:0]  in_cos,             // one cycle ahead of in_i
  input  logic signed [SINE_W:0]  in_sin,
  input  logic                    in_strobe,
  output logic signed [OUT_W-1:0] out_i,              // held between strobes
  output logic signed [OUT_W-1:0] out_q
);

  // STROBE PIPELINE
  logic [DEPTH_OUT-1:DEPTH_NCO+1] strobe_pipe;

  always_ff @(posedge clk) begin
    if (srst) begin
      strobe_pipe <= '0;
    end else begin
      strobe_pipe <= {strobe_pipe[DEPTH_OUT-2:DEPTH_NCO+1], in_strobe};
    end
  end

  // CARRIER
  // cos and sin are registered here first, one copy for the I sum and one for the Q sum, so
  // that every Booth digit drives the rows of one sum only.
  logic signed [SINE_W:0] cos_i;
  logic signed [SINE_W:0] cos_q;
  logic signed [SINE_W:0] sin_i;
  logic signed [SINE_W:0] sin_q;

  (* keep *) always_ff @(posedge clk) cos_i <= in_cos;
  (* keep *) always_ff @(posedge clk) cos_q <= in_cos;
  (* keep *) always_ff @(posedge clk) sin_i <= in_sin;
  (* keep *) always_ff @(posedge clk) sin_q <= in_sin;

  // ROTATION SUMS
  // cos and sin are recoded into radix-4 Booth digits and taken two digits a stage from the
  // LSB, the last stage with one. The four lowest bits of each partial sum are final, so
  // only their floor is kept. The rounding term 2^14 enters with the first stage.
  localparam logic signed [20:0] ROUNDING = 21'sd16384;

  logic signed [16:0]     sum1_i;
  logic signed [16:0]     sum1_q;
  logic signed [HB_W-1:0] sum1_x_i;
  logic signed [HB_W-1:0] sum1_x_q;
  logic [10:0]            sum1_cos_i;                 // bits 13 to 3
  logic [10:0]            sum1_cos_q;
  logic [10:0]            sum1_sin_i;
  logic [10:0]            sum1_sin_q;

  always_ff @(posedge clk) begin
    sum1_i <= 17'((pair(in_i, {cos_i[3:0], 1'b0}, 1'b0) + pair(in_q, {sin_i[3:0], 1'b0}, 1'b0) + ROUNDING) >>> 4);
    sum1_q <= 17'((pair(in_q, {cos_q[3:0], 1'b0}, 1'b0) + pair(in_i, {sin_q[3:0], 1'b0}, 1'b1) + ROUNDING) >>> 4);
    sum1_x_i <= in_i;
    sum1_x_q <= in_q;
    sum1_cos_i <= cos_i[13:3];
    sum1_cos_q <= cos_q[13:3];
    sum1_sin_i <= sin_i[13:3];
    sum1_sin_q <= sin_q[13:3];
  end

  logic signed [16:0]     sum2_i;
  logic signed [16:0]     sum2_q;
  logic signed [HB_W-1:0] sum2_x_i;
  logic signed [HB_W-1:0] sum2_x_q;
  logic [6:0]             sum2_cos_i;                 // bits 13 to 7
  logic [6:0]             sum2_cos_q;
  logic [6:0]             sum2_sin_i;
  logic [6:0]             sum2_sin_q;

  always_ff @(posedge clk) begin
    sum2_i <= 17'((21'(sum1_i) + pair(sum1_x_i, sum1_cos_i[4:0], 1'b0) + pair(sum1_x_q, sum1_sin_i[4:0], 1'b0)) >>> 4);
    sum2_q <= 17'((21'(sum1_q) + pair(sum1_x_q, sum1_cos_q[4:0], 1'b0) + pair(sum1_x_i, sum1_sin_q[4:0], 1'b1)) >>> 4);
    sum2_x_i <= sum1_x_i;
    sum2_x_q <= sum1_x_q;
    sum2_cos_i <= sum1_cos_i[10:4];
    sum2_cos_q <= sum1_cos_q[10:4];
    sum2_sin_i <= sum1_sin_i[10:4];
    sum2_sin_q <= sum1_sin_q[10:4];
  end

  logic signed [16:0]     sum3_i;
  logic signed [16:0]     sum3_q;
  logic signed [HB_W-1:0] sum3_x_i;
  logic signed [HB_W-1:0] sum3_x_q;
  logic [2:0]             sum3_cos_i;                 // bits 13 to 11
  logic [2:0]             sum3_cos_q;
  logic [2:0]             sum3_sin_i;
  logic [2:0]             sum3_sin_q;

  always_ff @(posedge clk) begin
    sum3_i <= 17'((21'(sum2_i) + pair(sum2_x_i, sum2_cos_i[4:0], 1'b0) + pair(sum2_x_q, sum2_sin_i[4:0], 1'b0)) >>> 4);
    sum3_q <= 17'((21'(sum2_q) + pair(sum2_x_q, sum2_cos_q[4:0], 1'b0) + pair(sum2_x_i, sum2_sin_q[4:0], 1'b1)) >>> 4);
    sum3_x_i <= sum2_x_i;
    sum3_x_q <= sum2_x_q;
    sum3_cos_i <= sum2_cos_i[6:4];
    sum3_cos_q <= sum2_cos_q[6:4];
    sum3_sin_i <= sum2_sin_i[6:4];
    sum3_sin_q <= sum2_sin_q[6:4];
  end

  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  always_ff @(posedge clk) begin
    rotated_i <= 17'((21'(sum3_i) + single(sum3_x_i, sum3_cos_i, 1'b0) + single(sum3_x_q, sum3_sin_i, 1'b0)) >>> 3);
    rotated_q <= 17'((21'(sum3_q) + single(sum3_x_q, sum3_cos_q, 1'b0) + single(sum3_x_i, sum3_sin_q, 1'b1)) >>> 3);
  end

  // SATURATION
  always_ff @(posedge clk) begin
    if (strobe_pipe[DEPTH_OUT-1]) begin
      out_i <= saturate(rotated_i);
      out_q <= saturate(rotated_q);
    end
  end

  // One Booth digit (-2 to 2) of bits {b[2k+1], b[2k], b[2k-1]} times x, as a row that
  // needs the returned carry added at its LSB. negate takes the product with the other sign.
  function automatic logic signed [HB_W+1:0] booth_row(logic signed [HB_W-1:0] x, logic [2:0] bits, logic negate,
                                                       output logic carry);
    logic                   one;
    logic                   two;
    logic                   minus;
    logic signed [HB_W+1:0] magnitude;
    one = bits[0] ^ bits[1];
    two = (bits == 3'b011) || (bits == 3'b100);
    minus = bits[2] ^ (negate & (one | two));
    magnitude = two ? ((HB_W + 2)'(x) <<< 1) : (one ? (HB_W + 2)'(x) : '0);
    carry = minus;
    return minus ? ~magnitude : magnitude;
  endfunction

  // Two Booth digits of bits {b[3:0], b[-1]} times x, at weights 1 and 4
  function automatic logic signed [20:0] pair(logic signed [HB_W-1:0] x, logic [4:0] bits, logic negate);
    logic                   carry_low;
    logic                   carry_high;
    logic signed [HB_W+1:0] low;
    logic signed [HB_W+1:0] high;
    low = booth_row(x, bits[2:0], negate, carry_low);
    high = booth_row(x, bits[4:2], negate, carry_high);
    return 21'(low) + 21'(carry_low) + (21'(high) <<< 2) + (21'(carry_high) <<< 2);
  endfunction

  // The top Booth digit of bits {b[13:12], b[11]} times x
  function automatic logic signed [20:0] single(logic signed [HB_W-1:0] x, logic [2:0] bits, logic negate);
    logic                   carry;
    logic signed [HB_W+1:0] row;
    row = booth_row(x, bits, negate, carry);
    return 21'(row) + 21'(carry);
  endfunction

  function automatic logic signed [OUT_W-1:0] saturate(logic signed [16:0] value);
    if (value[16:OUT_W-1] == '0 || value[16:OUT_W-1] == '1) begin
      return value[OUT_W-1:0];
    end
    return value[16] ? {1'b1, {(OUT_W - 1){1'b0}}} : {1'b0, {(OUT_W - 1){1'b1}}};
  endfunction

endmodule
