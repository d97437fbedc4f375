// Complex derotation of the interpolated samples by the carrier phase.
module derotator
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic signed [HB_W-1:0]  in_i,               // Farrow output
  input  logic signed [HB_W-1:0]  in_q,
  input  logic signed [SINE_W:0]  in_cos,
  input  logic signed [SINE_W:0]  in_sin,
  input  logic                    in_strobe,          // seven cycles ahead of in_i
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

  // PARTIAL PRODUCTS
  // Each 16x14 product is split at bit 7 of the sine or cosine.
  logic signed [7:0]  cos_high;
  logic signed [7:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [7:0]  sin_low;

  assign cos_high = 8'(signed'(in_cos[13:7]));
  assign cos_low = signed'({1'b0, in_cos[6:0]});
  assign sin_high = 8'(signed'(in_sin[13:7]));
  assign sin_low = signed'({1'b0, in_sin[6:0]});

  logic signed [23:0] i_cos_high;
  logic signed [23:0] i_cos_low;
  logic signed [23:0] q_sin_high;
  logic signed [23:0] q_sin_low;
  logic signed [23:0] q_cos_high;
  logic signed [23:0] q_cos_low;
  logic signed [23:0] i_sin_high;
  logic signed [23:0] i_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= 24'(in_i) * 24'(cos_high);
    i_cos_low <= 24'(in_i) * 24'(cos_low);
    q_sin_high <= 24'(in_q) * 24'(sin_high);
    q_sin_low <= 24'(in_q) * 24'(sin_low);
    q_cos_high <= 24'(in_q) * 24'(cos_high);
    q_cos_low <= 24'(in_q) * 24'(cos_low);
    i_sin_high <= 24'(in_i) * 24'(sin_high);
    i_sin_low <= 24'(in_i) * 24'(sin_low);
  end

  // ROTATION SUMS
  localparam logic signed [31:0] ROUNDING = 32'sd16384;

  logic signed [31:0] rotated_i;
  logic signed [31:0] rotated_q;

  assign rotated_i = (32'(i_cos_high) <<< 7) + 32'(i_cos_low) + (32'(q_sin_high) <<< 7) + 32'(q_sin_low) + ROUNDING;
  assign rotated_q = (32'(q_cos_high) <<< 7) + 32'(q_cos_low) - (32'(i_sin_high) <<< 7) - 32'(i_sin_low) + ROUNDING;

  always_ff @(posedge clk) begin
    if (strobe_pipe[DEPTH_OUT-1]) begin
      out_i <= saturate(17'(rotated_i >>> 15));
      out_q <= saturate(17'(rotated_q >>> 15));
    end
  end

  function automatic logic signed [OUT_W-1:0] saturate(logic signed [16:0] value);
    if (value[16:OUT_W-1] == '0 || value[16:OUT_W-1] == '1) begin
      return value[OUT_W-1:0];
    end
    return value[16] ? {1'b1, {(OUT_W - 1){1'b0}}} : {1'b0, {(OUT_W - 1){1'b1}}};
  endfunction

endmodule
