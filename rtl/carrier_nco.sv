// Carrier phase accumulator and quarter-wave sine table, with live and shadow phi.
module carrier_nco
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    in_first,
  input  logic                    in_swap,            // in_first without in_repeat
  input  logic                    strobe,
  input  logic [ACC_W-1:0]        cfg_cfreq,
  input  logic signed [ACC_W-1:0] corr_c,
  input  logic                    ctx_load,
  input  logic [ACC_W-1:0]        ctx_load_data,
  output logic [ACC_W-1:0]        ctx_shadow,
  output logic signed [SINE_W:0]  cos_out,            // aligned with the Farrow output
  output logic signed [SINE_W:0]  sin_out
);

  // Two registers stand between the delayed phase and cos_out, and the derotator registers
  // cos_out once more before its first product, which lines up with the Farrow output.
  localparam int THETA_DELAY = DEPTH_FARROW_OUT - 3 - DEPTH_NCO;

  // FREQUENCY OF THE NEXT BURST
  // CFREQ plus the loop correction, split at bit 12 over two stages.
  logic [12:0]      freq_low;                         // low half and its carry
  logic [11:0]      freq_cfreq_high;
  logic [11:0]      freq_corr_high;
  logic [ACC_W-1:0] freq_next;

  always_ff @(posedge clk) begin
    freq_low <= 13'(cfg_cfreq[11:0]) + 13'(corr_c[11:0]);
    freq_cfreq_high <= cfg_cfreq[ACC_W-1:12];
    freq_corr_high <= corr_c[ACC_W-1:12];
  end

  always_ff @(posedge clk) begin
    freq_next <= {freq_cfreq_high + freq_corr_high + 12'(freq_low[12]), freq_low[11:0]};
  end

  // PHASE ACCUMULATOR
  // phi + F is formed for every case of the token straight from the registers, while the
  // strobe settles, and the strobe only selects. The shadow and the next frequency are
  // final one cycle before the token, so their sum is registered.
  logic [ACC_W-1:0] phi;
  logic [ACC_W-1:0] phi_shadow;
  logic [ACC_W-1:0] freq;                             // F of the burst in this stage

  logic [ACC_W-1:0] step_live;                        // within a burst
  logic [ACC_W-1:0] step_kept;                        // at a repeat
  logic [ACC_W-1:0] step_swapped;                     // at a swap
  logic [ACC_W-1:0] phi_src;
  logic [ACC_W-1:0] phi_step;

  assign step_live = phi + freq;
  assign step_kept = phi + freq_next;

  always_ff @(posedge clk) begin
    step_swapped <= phi_shadow + freq_next;
  end

  assign phi_src = in_swap ? phi_shadow : phi;

  always_comb begin
    if (!in_first) begin
      phi_step = step_live;
    end else if (in_swap) begin
      phi_step = step_swapped;
    end else begin
      phi_step = step_kept;
    end
  end

  always_ff @(posedge clk) begin
    phi <= strobe ? phi_step : phi_src;
    freq <= in_first ? freq_next : freq;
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
