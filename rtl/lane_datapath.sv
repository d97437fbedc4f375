// Lane datapath from the input buffer capture to the output FIFO writer.
module lane_datapath
  import dfe_pkg::*;
#(
  parameter  int HB_TAPS = 23,
  localparam int NSW = state_words(HB_TAPS)
) (
  input  logic                clk,
  input  logic                srst,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_repeat,
  input  logic [2:0]          in_chan,
  input  logic signed [13:0]  in_i,
  input  logic signed [13:0]  in_q,
  output logic                out_valid,
  output logic [2:0]          out_chan,
  output logic signed [13:0]  out_i,
  output logic signed [13:0]  out_q,
  input  logic [NSW*128-1:0]  ctx_d,
  input  logic [NSW-1:0]      ctx_we,
  output logic [NSW*128-1:0]  ctx_q,
  output logic [NSW-1:0]      ctx_free,
  input  logic [255:0]        cfg_d,
  input  logic [1:0]          cfg_we,
  output logic                cfg_free,
  input  logic signed [23:0]  corr_t,
  input  logic signed [23:0]  corr_c
);

  localparam int HB_WORDS = hb_words(HB_TAPS);
  localparam int HB_BITS = hb_state_bits(HB_TAPS);
  localparam int NCO_WORD = HB_WORDS;                 // last halfband word, also holds eta and phi
  localparam int WINDOW_WORD = HB_WORDS + 1;

  // SETTINGS SHADOW
  logic [1:0]          cfg_ratio;
  logic                cfg_bypass;
  logic [ACC_W-1:0]    cfg_tstep;
  logic [TRECIP_W-1:0] cfg_trecip;
  logic [ACC_W-1:0]    cfg_cfreq;
  logic                gclk_cfg;

  clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_we[0]),
    .test_enable(test_enable),
    .gclk       (gclk_cfg)
  );

  always_ff @(posedge gclk_cfg) begin
    cfg_ratio <= cfg_d[CFG_RATIO_LSB +: 2];
    cfg_bypass <= cfg_d[CFG_BYPASS_BIT];
    cfg_tstep <= cfg_d[CFG_TSTEP_LSB +: ACC_W];
    cfg_trecip <= cfg_d[CFG_TRECIP_LSB +: TRECIP_W];
    cfg_cfreq <= cfg_d[CFG_CFREQ_LSB +: ACC_W];
  end

  // Settings word 1 (GAINS, LOCK) reaches the loop filter through lane control, and the
  // other bits of word 0 have no effect.
  logic unused_cfg;

  assign unused_cfg = ^{cfg_we[1], cfg_d[255:128], cfg_d[127:CFG_CFREQ_LSB+ACC_W],
                        cfg_d[CFG_CFREQ_LSB-1:CFG_TRECIP_LSB+TRECIP_W],
                        cfg_d[CFG_TRECIP_LSB-1:CFG_TSTEP_LSB+ACC_W],
                        cfg_d[CFG_TSTEP_LSB-1:CFG_BYPASS_BIT+1], cfg_d[CFG_BYPASS_BIT-1:2]};

  // INPUT REGISTER
  // The first stage sits next to the CIC, so that the swap select does not start at the far
  // end of a wire from lane control.
  logic                   input_valid;
  logic                   input_first;
  logic                   input_repeat;
  logic signed [IN_W-1:0] input_i;
  logic signed [IN_W-1:0] input_q;

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_repeat <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_first;
      input_repeat <= in_repeat;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // CIC
  logic                   cic_valid;
  logic                   cic_first;
  logic                   cic_repeat;
  logic signed [HB_W-1:0] cic_i;
  logic signed [HB_W-1:0] cic_q;
  logic [CIC_STATE_BITS-1:0] cic_shadow;

  cic_decimator u_cic (
    .clk          (clk),
    .srst         (srst),
    .test_enable  (test_enable),
    .in_valid     (input_valid),
    .in_first     (input_first),
    .in_repeat    (input_repeat),
    .in_i         (input_i),
    .in_q         (input_q),
    .cfg_ratio    (cfg_ratio),
    .ctx_load     (ctx_we[0]),
    .ctx_load_data(ctx_d[CIC_STATE_BITS-1:0]),
    .ctx_shadow   (cic_shadow),
    .out_valid    (cic_valid),
    .out_first    (cic_first),
    .out_repeat   (cic_repeat),
    .out_i        (cic_i),
    .out_q        (cic_q)
  );

  // HALFBAND
  logic [HB_WORDS*128-1:0] hb_block;                  // context words 1 to HB_WORDS
  logic                    early_valid;
  logic                    hb_valid;
  logic                    hb_first;
  logic                    hb_repeat;
  logic signed [HB_W-1:0]  hb_i;
  logic signed [HB_W-1:0]  hb_q;
  logic [HB_BITS-1:0]      hb_shadow;

  assign hb_block = ctx_d[128 +: HB_WORDS * 128];

  halfband_decimator #(
    .HB_TAPS(HB_TAPS)
  ) u_halfband (
    .clk          (clk),
    .srst         (srst),
    .test_enable  (test_enable),
    .in_valid     (cic_valid),
    .in_first     (cic_first),
    .in_repeat    (cic_repeat),
    .in_i         (cic_i),
    .in_q         (cic_q),
    .cfg_bypass   (cfg_bypass),
    .ctx_load     (ctx_we[HB_WORDS:1]),
    .ctx_load_data(hb_block[HB_BITS-1:0]),
    .ctx_shadow   (hb_shadow),
    .early_valid  (early_valid),
    .out_valid    (hb_valid),
    .out_first    (hb_first),
    .out_repeat   (hb_repeat),
    .out_i        (hb_i),
    .out_q        (hb_q)
  );

  // NCO TOKENS
  // Registered here beside the NCOs, a set for each, so that the accumulator selects start
  // from lightly loaded flip-flops.
  logic timing_first;
  logic timing_swap;
  logic carrier_first;
  logic carrier_swap;

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      timing_first <= 1'b0;
      timing_swap <= 1'b0;
    end else begin
      timing_first <= cic_first;
      timing_swap <= cic_first & ~cic_repeat;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      carrier_first <= 1'b0;
      carrier_swap <= 1'b0;
    end else begin
      carrier_first <= cic_first;
      carrier_swap <= cic_first & ~cic_repeat;
    end
  end

  // TIMING NCO
  logic             strobe;
  logic             strobe_out;
  logic [MU_W-1:0]  mu;
  logic [ACC_W-1:0] eta_shadow;

  timing_nco u_timing (
    .clk             (clk),
    .srst            (srst),
    .test_enable     (test_enable),
    .in_valid        (early_valid),
    .in_first        (timing_first),
    .in_swap         (timing_swap),
    .cfg_tstep       (cfg_tstep),
    .cfg_trecip      (cfg_trecip),
    .corr_t          (corr_t),
    .ctx_load        (ctx_we[NCO_WORD]),
    .ctx_load_data   (hb_block[eta_lsb(HB_TAPS) +: ACC_W]),
    .ctx_shadow      (eta_shadow),
    .strobe          (strobe),
    .strobe_out      (strobe_out),
    .mu              (mu)
  );

  // CARRIER NCO
  logic signed [SINE_W:0] carrier_cos;
  logic signed [SINE_W:0] carrier_sin;
  logic [ACC_W-1:0]       phi_shadow;

  carrier_nco u_carrier (
    .clk          (clk),
    .test_enable  (test_enable),
    .in_first     (carrier_first),
    .in_swap      (carrier_swap),
    .strobe       (strobe),
    .cfg_cfreq    (cfg_cfreq),
    .corr_c       (corr_c),
    .ctx_load     (ctx_we[NCO_WORD]),
    .ctx_load_data(hb_block[phi_lsb(HB_TAPS) +: ACC_W]),
    .ctx_shadow   (phi_shadow),
    .cos_out      (carrier_cos),
    .sin_out      (carrier_sin)
  );

  // FARROW INTERPOLATOR
  logic signed [HB_W-1:0]  farrow_i;
  logic signed [HB_W-1:0]  farrow_q;
  logic [WINDOW_BITS-1:0]  window_shadow;

  farrow_interpolator u_farrow (
    .clk          (clk),
    .test_enable  (test_enable),
    .in_valid     (hb_valid),
    .in_first     (hb_first),
    .in_repeat    (hb_repeat),
    .in_i         (hb_i),
    .in_q         (hb_q),
    .in_mu        (mu),
    .ctx_load     (ctx_we[WINDOW_WORD]),
    .ctx_load_data(ctx_d[128 * WINDOW_WORD +: WINDOW_BITS]),
    .ctx_shadow   (window_shadow),
    .out_i        (farrow_i),
    .out_q        (farrow_q)
  );

  // DEROTATOR
  derotator u_derotator (
    .clk      (clk),
    .srst     (srst),
    .in_i     (farrow_i),
    .in_q     (farrow_q),
    .in_cos   (carrier_cos),
    .in_sin   (carrier_sin),
    .in_strobe(strobe_out),
    .out_i    (out_i),
    .out_q    (out_q)
  );

  // OUTPUT SIDEBAND
  logic [2:0]                  chan_pipe [1:DEPTH_OUT];
  logic [DEPTH_OUT:DEPTH_NCO+1]  valid_pipe;

  always_ff @(posedge clk) begin
    if (srst) begin
      valid_pipe <= '0;
      for (int stage = 1; stage <= DEPTH_OUT; stage++) begin
        chan_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[DEPTH_OUT-1:DEPTH_NCO+1], strobe_out};
      chan_pipe[1] <= in_chan;
      for (int stage = 2; stage <= DEPTH_OUT; stage++) begin
        chan_pipe[stage] <= chan_pipe[stage - 1];
      end
    end
  end

  assign out_valid = valid_pipe[DEPTH_OUT];
  assign out_chan = chan_pipe[DEPTH_OUT];

  // CONTEXT READ-BACK
  always_comb begin
    ctx_q = '0;
    ctx_q[0 +: CIC_STATE_BITS] = cic_shadow;
    ctx_q[128 +: HB_BITS] = hb_shadow;
    ctx_q[128 + eta_lsb(HB_TAPS) +: ACC_W] = eta_shadow;
    ctx_q[128 + phi_lsb(HB_TAPS) +: ACC_W] = phi_shadow;
    ctx_q[128 * WINDOW_WORD +: WINDOW_BITS] = window_shadow;
  end

  // Padding bits of the state words are written back as zeros and never read.
  logic unused_ctx;

  assign unused_ctx = ^{ctx_d[128 - 1:CIC_STATE_BITS],
                        hb_block[HB_WORDS * 128 - 1:phi_lsb(HB_TAPS) + ACC_W],
                        ctx_d[NSW * 128 - 1:128 * WINDOW_WORD + WINDOW_BITS]};

  // CONTEXT AND SETTINGS RELEASE
  // A word is released the cycle after its last register has swapped.
  logic [DEPTH_WINDOW:1] token;

  always_ff @(posedge clk) begin
    if (srst) begin
      token <= '0;
    end else begin
      token <= {token[DEPTH_WINDOW-1:1], in_first};
    end
  end

  for (genvar word = 0; word < NSW; word++) begin : g_free
    assign ctx_free[word] = token[word_depth(HB_TAPS, word)];
  end

  assign cfg_free = token[LAT_CFG_FREE];

endmodule
