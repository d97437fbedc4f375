// Carrier phase accumulator and quarter-wave sine table, with live and shadow phi.
module carrier_nco
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    in_first,
  input  logic                    in_repeat,
  input  logic                    strobe,
  input  logic [ACC_W-1:0]        cfg_cfreq,
  input  logic signed [ACC_W-1:0] corr_c,
  input  logic                    ctx_load,
  input  logic [ACC_W-1:0]        ctx_load_data,
  output logic [ACC_W-1:0]        ctx_shadow,
  output logic signed [SINE_W:0]  cos_out,            // aligned with the Farrow output
  output logic signed [SINE_W:0]  sin_out
);

  localparam int THETA_DELAY = DEPTH_FARROW_OUT - 2 - DEPTH_NCO;

  // FREQUENCY OF THE NEXT BURST
  logic [ACC_W-1:0] freq_next;

  always_ff @(posedge clk) begin
    freq_next <= cfg_cfreq + unsigned'(corr_c);
  end

  // PHASE ACCUMULATOR
  logic [ACC_W-1:0] phi;
  logic [ACC_W-1:0] phi_shadow;
  logic [ACC_W-1:0] freq;                             // F of the burst in this stage

  logic             take_shadow;
  logic [ACC_W-1:0] phi_src;
  logic [ACC_W-1:0] freq_now;

  assign take_shadow = in_first & ~in_repeat;
  assign phi_src = take_shadow ? phi_shadow : phi;
  assign freq_now = in_first ? freq_next : freq;

  always_ff @(posedge clk) begin
    phi <= strobe ? phi_src + freq_now : phi_src;
    freq <= freq_now;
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
      phi_shadow <= phi;
    end else begin
      phi_shadow <= ctx_load_data;
    end
  end

  assign ctx_shadow = phi_shadow;

  // PHASE PIPELINE
  logic [9:0] theta [THETA_DELAY + 1];

  always_ff @(posedge clk) begin
    theta[0] <= phi_src[ACC_W-1:ACC_W-10];
    for (int stage = 1; stage <= THETA_DELAY; stage++) begin
      theta[stage] <= theta[stage - 1];
    end
  end

  // SINE AND COSINE
  logic [SINE_W-1:0] sine_index;                      // S[i]
  logic [SINE_W-1:0] sine_mirror;                     // S[255 - i]
  logic [1:0]        quadrant;

  always_ff @(posedge clk) begin
    sine_index <= quarter_sine(theta[THETA_DELAY][7:0]);
    sine_mirror <= quarter_sine(~theta[THETA_DELAY][7:0]);
    quadrant <= theta[THETA_DELAY][9:8];
  end

  logic signed [SINE_W:0] plus_index;
  logic signed [SINE_W:0] plus_mirror;

  assign plus_index = signed'({1'b0, sine_index});
  assign plus_mirror = signed'({1'b0, sine_mirror});

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sin_out <= plus_index;
        cos_out <= plus_mirror;
      end
      2'd1: begin
        sin_out <= plus_mirror;
        cos_out <= -plus_index;
      end
      2'd2: begin
        sin_out <= -plus_index;
        cos_out <= -plus_mirror;
      end
      default: begin
        sin_out <= -plus_mirror;
        cos_out <= plus_index;
      end
    endcase
  end

endmodule
