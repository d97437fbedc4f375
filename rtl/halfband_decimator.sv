// Halfband decimator by two with CSD coefficients and live and shadow histories.
module halfband_decimator
  import dfe_pkg::*;
#(
  parameter int HB_TAPS = 23
) (
  input  logic                              clk,
  input  logic                              srst,
  input  logic                              test_enable,
  input  logic                              in_valid,
  input  logic                              in_first,
  input  logic                              in_repeat,
  input  logic signed [HB_W-1:0]            in_i,
  input  logic signed [HB_W-1:0]            in_q,
  input  logic                              cfg_bypass,
  input  logic [hb_words(HB_TAPS)-1:0]      ctx_load,
  input  logic [hb_state_bits(HB_TAPS)-1:0] ctx_load_data,
  output logic [hb_state_bits(HB_TAPS)-1:0] ctx_shadow,
  output logic                              early_valid,   // slot will carry an output
  output logic                              early_first,
  output logic                              early_repeat,
  output logic                              out_valid,
  output logic                              out_first,
  output logic                              out_repeat,
  output logic signed [HB_W-1:0]            out_i,
  output logic signed [HB_W-1:0]            out_q
);

  localparam int ENTRIES = HB_TAPS - 1;
  localparam int CENTER = hb_center(HB_TAPS);
  localparam int ODD_TAPS = hb_odd_taps(HB_TAPS);
  localparam int GROUPS = hb_groups(HB_TAPS);
  localparam int WORDS = hb_words(HB_TAPS);
  localparam int PHASE_WORD = hb_phase_pos(HB_TAPS) / 128;

  // HISTORY
  logic signed [HB_W-1:0] hist_i [1:ENTRIES];
  logic signed [HB_W-1:0] hist_q [1:ENTRIES];
  logic                   phase;
  logic                   bypass;              // HB_BYPASS of the burst in this stage
  logic signed [HB_W-1:0] hist_i_shadow [1:ENTRIES];
  logic signed [HB_W-1:0] hist_q_shadow [1:ENTRIES];
  logic                   phase_shadow;

  logic                   take_shadow;
  logic signed [HB_W-1:0] tap_i [0:ENTRIES];   // x[0] is the input, x[n] the n-th before it
  logic signed [HB_W-1:0] tap_q [0:ENTRIES];
  logic                   phase_src;
  logic                   bypass_now;
  logic                   emit;

  assign take_shadow = in_first & ~in_repeat;
  assign phase_src = take_shadow ? phase_shadow : phase;
  assign bypass_now = in_first ? cfg_bypass : bypass;
  assign emit = in_valid & (bypass_now | phase_src);

  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int entry = 1; entry <= ENTRIES; entry++) begin
      tap_i[entry] = take_shadow ? hist_i_shadow[entry] : hist_i[entry];
      tap_q[entry] = take_shadow ? hist_q_shadow[entry] : hist_q[entry];
    end
  end

  always_ff @(posedge clk) begin
    bypass <= bypass_now;
    phase <= in_valid ? ~phase_src : phase_src;
    for (int entry = 1; entry <= ENTRIES; entry++) begin
      hist_i[entry] <= in_valid ? tap_i[entry - 1] : tap_i[entry];
      hist_q[entry] <= in_valid ? tap_q[entry - 1] : tap_q[entry];
    end
  end

  // SHADOW HISTORY
  // One clock gate per context word, because each word is loaded on its own.
  logic [WORDS-1:0] gclk_word;

  for (genvar word = 0; word < WORDS; word++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (ctx_load[word] | in_first),
      .test_enable(test_enable),
      .gclk       (gclk_word[word])
    );
  end

  for (genvar entry = 1; entry <= ENTRIES; entry++) begin : g_shadow
    logic signed [HB_W-1:0] entry_i;
    logic signed [HB_W-1:0] entry_q;

    always_ff @(posedge gclk_word[(entry - 1) / 4]) begin
      if (in_first) begin
        entry_i <= hist_i[entry];
        entry_q <= hist_q[entry];
      end else begin
        entry_i <= ctx_load_data[hb_history_lsb(entry) +: HB_W];
        entry_q <= ctx_load_data[hb_history_lsb(entry) + HB_W +: HB_W];
      end
    end

    assign hist_i_shadow[entry] = entry_i;
    assign hist_q_shadow[entry] = entry_q;
    assign ctx_shadow[hb_history_lsb(entry) +: HB_W] = entry_i;
    assign ctx_shadow[hb_history_lsb(entry) + HB_W +: HB_W] = entry_q;
  end

  always_ff @(posedge gclk_word[PHASE_WORD]) begin
    if (in_first) begin
      phase_shadow <= phase;
    end else begin
      phase_shadow <= ctx_load_data[hb_phase_pos(HB_TAPS)];
    end
  end

  assign ctx_shadow[hb_phase_pos(HB_TAPS)] = phase_shadow;

  // PRE-ADDERS
  // One set of pre-adders takes I on a slot that produces a filter output and Q in the next
  // cycle. By then the live history has shifted by one entry, so the Q pass reads one entry
  // further on, and the entry that fell off the end is kept in spill_q.
  logic                   filter_emit;
  logic                   filter_pass_q;       // pre-adders take the Q set
  logic signed [HB_W-1:0] spill_q;
  logic signed [HB_W-1:0] pass_x [0:ENTRIES];
  logic signed [HB_W:0]   pre [ODD_TAPS];
  logic signed [HB_W-1:0] center;
  logic                   gclk_pre;

  assign filter_emit = in_valid & ~bypass_now & phase_src;

  always_ff @(posedge clk) begin
    spill_q <= tap_q[ENTRIES];
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pass_x[entry] = filter_pass_q ? hist_q[entry + 1] : tap_i[entry];
    end
    pass_x[ENTRIES] = filter_pass_q ? spill_q : tap_i[ENTRIES];
  end

  clock_gate u_pre_gate (
    .clk        (clk),
    .enable     (filter_emit | filter_pass_q),
    .test_enable(test_enable),
    .gclk       (gclk_pre)
  );

  always_ff @(posedge gclk_pre) begin
    for (int tap = 0; tap < ODD_TAPS; tap++) begin
      pre[tap] <= (HB_W + 1)'(pass_x[CENTER - 2 * tap - 1]) + (HB_W + 1)'(pass_x[CENTER + 2 * tap + 1]);
    end
    center <= pass_x[CENTER];
  end

  // SLOT PIPELINE
  logic                   part_valid;
  logic                   part_first;
  logic                   part_repeat;
  logic                   last_valid;
  logic                   last_first;
  logic                   last_repeat;

  always_ff @(posedge clk) begin
    if (srst) begin
      early_valid <= 1'b0;
      early_first <= 1'b0;
      early_repeat <= 1'b0;
      filter_pass_q <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_repeat <= 1'b0;
      last_valid <= 1'b0;
      last_first <= 1'b0;
      last_repeat <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_repeat <= 1'b0;
    end else begin
      early_valid <= emit;
      early_first <= in_first;
      early_repeat <= in_repeat;
      filter_pass_q <= filter_emit;
      part_valid <= early_valid;
      part_first <= early_first;
      part_repeat <= early_repeat;
      last_valid <= part_valid;
      last_first <= part_first;
      last_repeat <= part_repeat;
      out_valid <= last_valid;
      out_first <= last_first;
      out_repeat <= last_repeat;
    end
  end

  // BYPASS PATH
  logic signed [HB_W-1:0] direct_i [DEPTH_HB:DEPTH_HB_OUT-1];
  logic signed [HB_W-1:0] direct_q [DEPTH_HB:DEPTH_HB_OUT-1];
  logic                   direct [DEPTH_HB:DEPTH_HB_OUT-1];

  always_ff @(posedge clk) begin
    direct_i[DEPTH_HB] <= in_i;
    direct_q[DEPTH_HB] <= in_q;
    direct[DEPTH_HB] <= bypass_now;
    for (int stage = DEPTH_HB + 1; stage < DEPTH_HB_OUT; stage++) begin
      direct_i[stage] <= direct_i[stage - 1];
      direct_q[stage] <= direct_q[stage - 1];
      direct[stage] <= direct[stage - 1];
    end
  end

  // CSD TERMS
  // I and Q share one tree, one cycle apart. A filter output needs two valid inputs, so
  // outputs are at least two cycles apart and the tree is free for the Q pass.
  logic [HB_SUM_W-1:0] term [ODD_TAPS][CSD_DIGITS];

  for (genvar tap = 0; tap < ODD_TAPS; tap++) begin : g_tap
    for (genvar digit = 0; digit < CSD_DIGITS; digit++) begin : g_digit
      localparam int SIGN = csd_sign(hb_coef(HB_TAPS, tap), digit);
      localparam int SHIFT = csd_shift(hb_coef(HB_TAPS, tap), digit);
      if (SIGN > 0) begin : g_add
        assign term[tap][digit] = HB_SUM_W'({~pre[tap][HB_W], pre[tap][HB_W-1:0]}) << SHIFT;
      end else if (SIGN < 0) begin : g_subtract
        assign term[tap][digit] = HB_SUM_W'({pre[tap][HB_W], ~pre[tap][HB_W-1:0]}) << SHIFT;
      end else begin : g_none
        assign term[tap][digit] = '0;
      end
    end
  end

  // PARTIAL SUMS
  // Two taps per group, the centre tap in group 0.
  logic [HB_SUM_W-1:0] group_sum [GROUPS];
  logic [HB_SUM_W-1:0] part [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
      for (int pair = 0; pair < 2; pair++) begin
        if (2 * group + pair < ODD_TAPS) begin
          for (int digit = 0; digit < CSD_DIGITS; digit++) begin
            group_sum[group] = group_sum[group] + term[2 * group + pair][digit];
          end
        end
      end
    end
    group_sum[0] = group_sum[0] + (HB_SUM_W'({~center[HB_W-1], center[HB_W-2:0]}) << (HB_SHIFT - 1));
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      part[group] <= group_sum[group];
    end
  end

  // FINAL SUM AND SATURATION
  logic [HB_SUM_W-1:0]                 total;
  logic signed [HB_SUM_W-HB_SHIFT-1:0] scaled;
  logic signed [HB_W-1:0]              filtered;
  logic signed [HB_W-1:0]              filtered_i;

  always_comb begin
    total = hb_offset(HB_TAPS);
    for (int group = 0; group < GROUPS; group++) begin
      total = total + part[group];
    end
  end

  assign scaled = signed'(total[HB_SUM_W-1:HB_SHIFT]);
  assign filtered = saturate(scaled);

  always_ff @(posedge clk) begin
    filtered_i <= filtered;
    if (direct[DEPTH_HB_OUT-1]) begin
      out_i <= direct_i[DEPTH_HB_OUT-1];
      out_q <= direct_q[DEPTH_HB_OUT-1];
    end else begin
      out_i <= filtered_i;
      out_q <= filtered;
    end
  end

  function automatic logic signed [HB_W-1:0] saturate(logic signed [HB_SUM_W-HB_SHIFT-1:0] value);
    if (value[HB_SUM_W-HB_SHIFT-1:HB_W-1] == '0 || value[HB_SUM_W-HB_SHIFT-1:HB_W-1] == '1) begin
      return value[HB_W-1:0];
    end
    return value[HB_SUM_W-HB_SHIFT-1] ? {1'b1, {(HB_W - 1){1'b0}}} : {1'b0, {(HB_W - 1){1'b1}}};
  endfunction

endmodule
