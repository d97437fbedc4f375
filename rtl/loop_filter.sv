// Time-shared PI loop filters and lock detectors of the six channels of a lane.
module loop_filter (
  input  logic                clk,
  input  logic                srst,
  input  logic                test_enable,
  input  logic                err_valid,
  input  logic [2:0]          err_chan,
  input  logic signed [13:0]  err_timing,
  input  logic signed [13:0]  err_carrier,
  input  logic                gains_we,
  input  logic [2:0]          gains_chan,
  input  logic [15:0]         gains,
  input  logic [12:0]         lock_window,
  output logic [6*24-1:0]     corr_t_all,
  output logic [6*24-1:0]     corr_c_all,
  output logic [5:0]          lock
);

  localparam int CHANNELS = 6;
  localparam int TERM_W = 24;
  localparam int COUNT_MAX = 31;
  localparam int COUNT_STEP_DOWN = 8;

  // GAINS AND LOCK WINDOWS
  logic [3:0]  kp_timing [CHANNELS];
  logic [3:0]  ki_timing [CHANNELS];
  logic [3:0]  kp_carrier [CHANNELS];
  logic [3:0]  ki_carrier [CHANNELS];
  logic [12:0] window [CHANNELS];

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_gains
    logic        gclk;
    logic [15:0] value;
    logic [12:0] limit;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (srst | (gains_we && gains_chan == 3'(chan))),
      .test_enable(test_enable),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      if (srst) begin
        value <= 16'hFFFF;
        limit <= '0;
      end else begin
        value <= gains;
        limit <= lock_window;
      end
    end

    assign kp_timing[chan] = value[3:0];
    assign ki_timing[chan] = value[7:4];
    assign kp_carrier[chan] = value[11:8];
    assign ki_carrier[chan] = value[15:12];
    assign window[chan] = limit;
  end

  // GAINS OF THE INCOMING WORD
  logic [3:0]  kp_timing_now;
  logic [3:0]  ki_timing_now;
  logic [3:0]  kp_carrier_now;
  logic [3:0]  ki_carrier_now;
  logic [12:0] window_now;

  always_comb begin
    kp_timing_now = kp_timing[0];
    ki_timing_now = ki_timing[0];
    kp_carrier_now = kp_carrier[0];
    ki_carrier_now = ki_carrier[0];
    window_now = window[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (err_chan == 3'(chan)) begin
        kp_timing_now = kp_timing[chan];
        ki_timing_now = ki_timing[chan];
        kp_carrier_now = kp_carrier[chan];
        ki_carrier_now = ki_carrier[chan];
        window_now = window[chan];
      end
    end
  end

  // KP_T SHIFT
  // The proportional timing term is shifted ahead of the error register, so that the stage from
  // that register to the PT registers holds no logic. A later stepping adds its rounding there.
  logic [3:0]               kp_fine;           // one-hot KP_T mod 4
  logic [3:0]               kp_coarse;         // one-hot KP_T div 4, zero when the path is off
  logic signed [TERM_W-1:0] scaled_now;
  logic signed [TERM_W-1:0] pt_candidate;
  logic signed [TERM_W-1:0] pt_fine;
  logic signed [TERM_W-1:0] pt_shifted;

  assign scaled_now = {err_timing, 10'b0};

  // Two AND-OR levels, by KP_T mod 4 and then by 4 times KP_T div 4
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      kp_fine[step] = kp_timing_now[1:0] == 2'(step);
      kp_coarse[step] = kp_timing_now[3:2] == 2'(step) && kp_timing_now != 4'd15;
    end
    pt_fine = '0;
    for (int step = 0; step < 4; step++) begin
      pt_candidate = scaled_now >>> step;
      pt_fine = pt_fine | (pt_candidate & {TERM_W{kp_fine[step]}});
    end
    pt_shifted = '0;
    for (int step = 0; step < 4; step++) begin
      pt_candidate = pt_fine >>> (4 * step);
      pt_shifted = pt_shifted | (pt_candidate & {TERM_W{kp_coarse[step]}});
    end
  end

  // ERROR REGISTER
  // The word is registered again with its channel's gains and window already selected.
  logic                     word_valid;
  logic [2:0]               word_index;
  logic [CHANNELS-1:0]      word_chan;         // one-hot, zero when there is no word
  logic signed [13:0]       word_timing;
  logic signed [13:0]       word_carrier;
  logic signed [TERM_W-1:0] word_pt;           // timing error after the KP_T shift
  logic [3:0]               word_ki_timing;
  logic [3:0]          word_kp_carrier;
  logic [3:0]          word_ki_carrier;
  logic [12:0]         word_window;

  always_ff @(posedge clk) begin
    if (srst) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_chan <= '1;
    end else begin
      word_valid <= err_valid;
      word_index <= err_chan;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        word_chan[chan] <= err_valid && err_chan == 3'(chan);
      end
    end
  end

  always_ff @(posedge clk) begin
    word_timing <= err_timing;
    word_carrier <= err_carrier;
    word_pt <= srst ? '0 : pt_shifted;
    word_ki_timing <= ki_timing_now;
    word_kp_carrier <= srst ? 4'd15 : kp_carrier_now;
    word_ki_carrier <= ki_carrier_now;
    word_window <= window_now;
  end

  // PROPORTIONAL TERMS
  logic signed [TERM_W-1:0] scaled_timing;
  logic signed [TERM_W-1:0] scaled_carrier;
  logic signed [TERM_W-1:0] pc_term;
  logic signed [TERM_W-1:0] pt_all [CHANNELS];
  logic signed [TERM_W-1:0] pc_all [CHANNELS];

  assign scaled_timing = {word_timing, 10'b0};
  assign scaled_carrier = {word_carrier, 10'b0};
  assign pc_term = shifted(scaled_carrier, word_kp_carrier);

  // PT and PC have no reset of their own, to keep the reset gating off this path. During
  // srst the error register selects every channel with the timing term zero and the carrier
  // shift turned off, so the terms are cleared one cycle later.
  logic [CHANNELS-1:0] gclk_proportional;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_proportional
    clock_gate u_gate (
      .clk        (clk),
      .enable     (word_chan[chan]),
      .test_enable(test_enable),
      .gclk       (gclk_proportional[chan])
    );
  end

  // The PT block is named pt, so that its flip-flops keep the name by which the layout
  // places the spare cells for the rounding change beside them.
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : pt
    logic signed [TERM_W-1:0] term;

    always_ff @(posedge gclk_proportional[chan]) begin
      term <= word_pt;
    end

    assign pt_all[chan] = term;
  end

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : pc
    logic signed [TERM_W-1:0] term;

    always_ff @(posedge gclk_proportional[chan]) begin
      term <= pc_term;
    end

    assign pc_all[chan] = term;
  end

  // INTEGRATOR INCREMENTS AND WINDOW TEST
  logic [13:0]              magnitude_timing;
  logic [13:0]              magnitude_carrier;
  logic signed [TERM_W-1:0] it_step;
  logic signed [TERM_W-1:0] ic_step;
  logic                     in_window;
  logic                     step_valid;
  logic [2:0]               step_chan;
  logic [CHANNELS-1:0]      step_write;        // one-hot, zero when there is no word

  assign magnitude_timing = word_timing[13] ? 14'(-word_timing) : 14'(word_timing);
  assign magnitude_carrier = word_carrier[13] ? 14'(-word_carrier) : 14'(word_carrier);

  always_ff @(posedge clk) begin
    it_step <= shifted(scaled_timing, word_ki_timing);
    ic_step <= shifted(scaled_carrier, word_ki_carrier);
    in_window <= (magnitude_timing <= 14'(word_window)) && (magnitude_carrier <= 14'(word_window));
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      step_valid <= 1'b0;
      step_chan <= '0;
      step_write <= '0;
    end else begin
      step_valid <= word_valid;
      step_chan <= word_index;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        step_write[chan] <= word_valid && word_index == 3'(chan);
      end
    end
  end

  // INTEGRATOR READ
  // The integrator of the word's channel is read one stage ahead of its update. When the
  // word before it is for the same channel, that word's new value is taken instead, because
  // it is written only in the same edge.
  logic signed [TERM_W-1:0] it [CHANNELS];
  logic signed [TERM_W-1:0] ic [CHANNELS];
  logic signed [TERM_W-1:0] it_stored;
  logic signed [TERM_W-1:0] ic_stored;
  logic signed [TERM_W-1:0] it_base;
  logic signed [TERM_W-1:0] ic_base;
  logic signed [TERM_W-1:0] it_next;
  logic signed [TERM_W-1:0] ic_next;
  logic                     word_follows;

  always_comb begin
    it_stored = it[0];
    ic_stored = ic[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (word_index == 3'(chan)) begin
        it_stored = it[chan];
        ic_stored = ic[chan];
      end
    end
  end

  assign word_follows = step_valid && step_chan == word_index;

  always_ff @(posedge clk) begin
    it_base <= word_follows ? it_next : it_stored;
    ic_base <= word_follows ? ic_next : ic_stored;
  end

  // INTEGRATORS AND LOCK DETECTORS
  logic [4:0] count [CHANNELS];
  logic [4:0] count_now;
  logic [4:0] count_next;
  logic       lock_now;
  logic       lock_next;

  assign it_next = saturate((TERM_W + 1)'(it_base) + (TERM_W + 1)'(it_step));
  assign ic_next = saturate((TERM_W + 1)'(ic_base) + (TERM_W + 1)'(ic_step));

  always_comb begin
    count_now = count[0];
    lock_now = lock[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (step_chan == 3'(chan)) begin
        count_now = count[chan];
        lock_now = lock[chan];
      end
    end
    if (in_window) begin
      count_next = (count_now == 5'(COUNT_MAX)) ? count_now : count_now + 5'd1;
    end else if (count_now >= 5'(COUNT_STEP_DOWN)) begin
      count_next = count_now - 5'(COUNT_STEP_DOWN);
    end else begin
      count_next = '0;
    end
    if (count_next == 5'(COUNT_MAX)) begin
      lock_next = 1'b1;
    end else if (count_next == '0) begin
      lock_next = 1'b0;
    end else begin
      lock_next = lock_now;
    end
  end

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_integrator
    logic                     gclk;
    logic signed [TERM_W-1:0] timing;
    logic signed [TERM_W-1:0] carrier;
    logic [4:0]               counter;
    logic                     locked;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (srst | step_write[chan]),
      .test_enable(test_enable),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      if (srst) begin
        timing <= '0;
        carrier <= '0;
        counter <= '0;
        locked <= 1'b0;
      end else begin
        timing <= it_next;
        carrier <= ic_next;
        counter <= count_next;
        locked <= lock_next;
      end
    end

    assign it[chan] = timing;
    assign ic[chan] = carrier;
    assign count[chan] = counter;
    assign lock[chan] = locked;
  end

  // CORRECTIONS
  // Each sum pairs a word's own proportional term with its own integrator value.
  logic signed [TERM_W-1:0] pt_now;
  logic signed [TERM_W-1:0] pc_now;
  logic signed [TERM_W-1:0] sum_pt;
  logic signed [TERM_W-1:0] sum_pc;
  logic signed [TERM_W-1:0] sum_it;
  logic signed [TERM_W-1:0] sum_ic;
  logic [CHANNELS-1:0]      sum_write;         // one-hot, zero when there is no word
  logic signed [TERM_W-1:0] corr_t_next;
  logic signed [TERM_W-1:0] corr_c_next;

  always_comb begin
    pt_now = pt_all[0];
    pc_now = pc_all[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (step_chan == 3'(chan)) begin
        pt_now = pt_all[chan];
        pc_now = pc_all[chan];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_pt <= pt_now;
    sum_pc <= pc_now;
    sum_it <= it_next;
    sum_ic <= ic_next;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      sum_write <= '0;
    end else begin
      sum_write <= step_write;
    end
  end

  assign corr_t_next = saturate((TERM_W + 1)'(sum_pt) + (TERM_W + 1)'(sum_it));
  assign corr_c_next = saturate((TERM_W + 1)'(sum_pc) + (TERM_W + 1)'(sum_ic));

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_correction
    logic                     gclk;
    logic signed [TERM_W-1:0] timing;
    logic signed [TERM_W-1:0] carrier;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (srst | sum_write[chan]),
      .test_enable(test_enable),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      if (srst) begin
        timing <= '0;
        carrier <= '0;
      end else begin
        timing <= corr_t_next;
        carrier <= corr_c_next;
      end
    end

    assign corr_t_all[TERM_W*chan +: TERM_W] = timing;
    assign corr_c_all[TERM_W*chan +: TERM_W] = carrier;
  end

  // term(s, k): 0 when k is 15, else s >> k
  function automatic logic signed [TERM_W-1:0] shifted(logic signed [TERM_W-1:0] value, logic [3:0] shift);
    if (shift == 4'd15) begin
      return '0;
    end
    return value >>> shift;
  endfunction

  function automatic logic signed [TERM_W-1:0] saturate(logic signed [TERM_W:0] value);
    if (value[TERM_W] == value[TERM_W-1]) begin
      return value[TERM_W-1:0];
    end
    return value[TERM_W] ? {1'b1, {(TERM_W - 1){1'b0}}} : {1'b0, {(TERM_W - 1){1'b1}}};
  endfunction

endmodule
