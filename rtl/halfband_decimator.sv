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
  // I and Q have their own pre-adders, which read the history after the shift that took the
  // emitting slot, so no swap or valid select sits in front of them. The entry that fell off
  // the end in that shift is kept in spill.
  logic                   filter_emit;
  logic                   filter_load;         // pre-adders take the slot that emitted
  logic signed [HB_W-1:0] spill_i;
  logic signed [HB_W-1:0] spill_q;
  logic signed [HB_W-1:0] shifted_i [0:ENTRIES];
  logic signed [HB_W-1:0] shifted_q [0:ENTRIES];
  logic signed [HB_W:0]   pre_i [ODD_TAPS];
  logic signed [HB_W:0]   pre_q [ODD_TAPS];
  logic signed [HB_W-1:0] center_i;
  logic signed [HB_W-1:0] center_q;
  logic                   gclk_pre;

  assign filter_emit = in_valid & ~bypass_now & phase_src;

  always_ff @(posedge clk) begin
    spill_i <= tap_i[ENTRIES];
    spill_q <= tap_q[ENTRIES];
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      shifted_i[entry] = hist_i[entry + 1];
      shifted_q[entry] = hist_q[entry + 1];
    end
    shifted_i[ENTRIES] = spill_i;
    shifted_q[ENTRIES] = spill_q;
  end

  // The tree reads only tree_pre. It takes the I sums first and the Q sums, parked in pre_q,
  // in the next cycle, so the select sits behind the pre-adders and not ahead of the tree.
  logic signed [HB_W:0]   tree_pre [ODD_TAPS];
  logic signed [HB_W-1:0] tree_center;
  logic                   gclk_tree;
  logic                   tree_pass_i;         // tree takes the I set, then tree_pre the Q set

  clock_gate u_pre_gate (
    .clk        (clk),
    .enable     (filter_load),
    .test_enable(test_enable),
    .gclk       (gclk_pre)
  );

  always_ff @(posedge gclk_pre) begin
    for (int tap = 0; tap < ODD_TAPS; tap++) begin
      pre_q[tap] <= (HB_W + 1)'(shifted_q[CENTER - 2 * tap - 1]) + (HB_W + 1)'(shifted_q[CENTER + 2 * tap + 1]);
    end
    center_q <= shifted_q[CENTER];
  end

  clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (filter_load | tree_pass_i),
    .test_enable(test_enable),
    .gclk       (gclk_tree)
  );

  always_ff @(posedge gclk_tree) begin
    for (int tap = 0; tap < ODD_TAPS; tap++) begin
      tree_pre[tap] <= tree_pass_i ? pre_q[tap] : pre_i[tap];
    end
    tree_center <= tree_pass_i ? center_q : center_i;
  end

  always_comb begin
    for (int tap = 0; tap < ODD_TAPS; tap++) begin
      pre_i[tap] = (HB_W + 1)'(shifted_i[CENTER - 2 * tap - 1]) + (HB_W + 1)'(shifted_i[CENTER + 2 * tap + 1]);
    end
    center_i = shifted_i[CENTER];
  end

  // SLOT PIPELINE
  // The sideband is kept apart from the tokens of the other units, which synthesis would
  // otherwise merge into one heavily loaded flip-flop per depth.
  localparam int STAGES = DEPTH_HB_OUT - DEPTH_HB;

  logic              early_first;
  logic              early_repeat;
  logic [STAGES-1:1] slot_valid;
  logic [STAGES-1:1] slot_first;
  logic [STAGES-1:1] slot_repeat;

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      early_valid <= 1'b0;
      early_first <= 1'b0;
      early_repeat <= 1'b0;
      slot_valid <= '0;
      slot_first <= '0;
      slot_repeat <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_repeat <= 1'b0;
    end else begin
      early_valid <= emit;
      early_first <= in_first;
      early_repeat <= in_repeat;
      slot_valid <= {slot_valid[STAGES-2:1], early_valid};
      slot_first <= {slot_first[STAGES-2:1], early_first};
      slot_repeat <= {slot_repeat[STAGES-2:1], early_repeat};
      out_valid <= slot_valid[STAGES-1];
      out_first <= slot_first[STAGES-1];
      out_repeat <= slot_repeat[STAGES-1];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      filter_load <= 1'b0;
      tree_pass_i <= 1'b0;
    end else begin
      filter_load <= filter_emit;
      tree_pass_i <= filter_load;
    end
  end

  // BYPASS PATH
  logic signed [HB_W-1:0] direct_i [STAGES];
  logic signed [HB_W-1:0] direct_q [STAGES];
  logic                   direct [STAGES];

  always_ff @(posedge clk) begin
    direct_i[0] <= in_i;
    direct_q[0] <= in_q;
    direct[0] <= bypass_now;
    for (int stage = 1; stage < STAGES; stage++) begin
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
        assign term[tap][digit] = HB_SUM_W'({~tree_pre[tap][HB_W], tree_pre[tap][HB_W-1:0]}) << SHIFT;
      end else if (SIGN < 0) begin : g_subtract
        assign term[tap][digit] = HB_SUM_W'({tree_pre[tap][HB_W], ~tree_pre[tap][HB_W-1:0]}) << SHIFT;
      end else begin : g_none
        assign term[tap][digit] = '0;
      end
    end
  end

  // PARTIAL SUMS
  // Two taps per group, the centre tap in group 0. Each group is summed in two parts, below
  // and above bit HB_SHIFT, so that no carry chain runs the full width. The lower part keeps
  // its carries, the upper part wraps like the full sum.
  localparam int LOW_W = HB_SHIFT + 4;                // up to nine terms of HB_SHIFT bits
  localparam int HIGH_W = HB_SUM_W - HB_SHIFT;

  logic [HB_SUM_W-1:0] center_term;
  logic [LOW_W-1:0]    group_low [GROUPS];
  logic [HIGH_W-1:0]   group_high [GROUPS];
  logic [LOW_W-1:0]    part_low [GROUPS];
  logic [HIGH_W-1:0]   part_high [GROUPS];

  assign center_term = HB_SUM_W'({~tree_center[HB_W-1], tree_center[HB_W-2:0]}) << (HB_SHIFT - 1);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_low[group] = '0;
      group_high[group] = '0;
      for (int pair = 0; pair < 2; pair++) begin
        if (2 * group + pair < ODD_TAPS) begin
          for (int digit = 0; digit < CSD_DIGITS; digit++) begin
            group_low[group] = group_low[group] + LOW_W'(term[2 * group + pair][digit][HB_SHIFT-1:0]);
            group_high[group] = group_high[group] + term[2 * group + pair][digit][HB_SUM_W-1:HB_SHIFT];
          end
        end
      end
    end
    group_low[0] = group_low[0] + LOW_W'(center_term[HB_SHIFT-1:0]);
    group_high[0] = group_high[0] + center_term[HB_SUM_W-1:HB_SHIFT];
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      part_low[group] <= group_low[group];
      part_high[group] <= group_high[group];
    end
  end

  // TOTAL
  // The lower parts only pass their carry into bit HB_SHIFT. The offset restores the terms
  // from offset binary and adds the rounding.
  localparam logic [HB_SUM_W-1:0] OFFSET = hb_offset(HB_TAPS);
  localparam int SUM_W = LOW_W + 3;                   // up to four parts and the offset
  localparam int CARRY_W = SUM_W - HB_SHIFT;

  logic [SUM_W-1:0]    low_sum;
  logic [HIGH_W-1:0]   high_sum;
  logic [CARRY_W-1:0]  total_carry;
  logic [HIGH_W-1:0]   total_high;

  always_comb begin
    low_sum = SUM_W'(OFFSET[HB_SHIFT-1:0]);
    high_sum = OFFSET[HB_SUM_W-1:HB_SHIFT];
    for (int group = 0; group < GROUPS; group++) begin
      low_sum = low_sum + SUM_W'(part_low[group]);
      high_sum = high_sum + part_high[group];
    end
  end

  always_ff @(posedge clk) begin
    total_carry <= CARRY_W'(low_sum >> HB_SHIFT);
    total_high <= high_sum;
  end

  // FINAL SUM AND SATURATION
  logic signed [HIGH_W-1:0] scaled;
  logic signed [HB_W-1:0]   filtered;
  logic signed [HB_W-1:0]   filtered_i;

  assign scaled = signed'(total_high + HIGH_W'(total_carry));
  assign filtered = saturate(scaled);

  always_ff @(posedge clk) begin
    filtered_i <= filtered;
    if (direct[STAGES-1]) begin
      out_i <= direct_i[STAGES-1];
      out_q <= direct_q[STAGES-1];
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
