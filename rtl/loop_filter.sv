// Time-shared PI loop filters and lock detectors of the six channels of a lane.
module loop_filter (
  input  logic                clk,
  input  logic                srst,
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

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (srst) begin
        kp_timing[chan] <= 4'd15;
        ki_timing[chan] <= 4'd15;
        kp_carrier[chan] <= 4'd15;
        ki_carrier[chan] <= 4'd15;
        window[chan] <= '0;
      end else if (gains_we && gains_chan == 3'(chan)) begin
        kp_timing[chan] <= gains[3:0];
        ki_timing[chan] <= gains[7:4];
        kp_carrier[chan] <= gains[11:8];
        ki_carrier[chan] <= gains[15:12];
        window[chan] <= lock_window;
      end
    end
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

  // ERROR REGISTER
  // The word is registered again with its channel's gains and window already selected, and
  // KP_T decoded to two one-hot fields, so that the next stage holds nothing but the shift.
  logic                word_valid;
  logic [2:0]          word_index;
  logic [CHANNELS-1:0] word_chan;              // one-hot, zero when there is no word
  logic signed [13:0]  word_timing;
  logic signed [13:0]  word_carrier;
  logic [3:0]          word_kp_fine;           // one-hot KP_T mod 4
  logic [3:0]          word_kp_coarse;         // one-hot KP_T div 4, zero when the path is off
  logic [3:0]          word_ki_timing;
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
    for (int step = 0; step < 4; step++) begin
      word_kp_fine[step] <= kp_timing_now[1:0] == 2'(step);
      word_kp_coarse[step] <= kp_timing_now[3:2] == 2'(step) && kp_timing_now != 4'd15 && !srst;
    end
    word_ki_timing <= ki_timing_now;
    word_kp_carrier <= srst ? 4'd15 : kp_carrier_now;
    word_ki_carrier <= ki_carrier_now;
    word_window <= window_now;
  end

  // PROPORTIONAL TERMS
  // Only the KP_T shift sits between the error register and the PT registers. This stage
  // is kept short on purpose, because the rounding of a later stepping is added here.
  logic signed [TERM_W-1:0] scaled_timing;
  logic signed [TERM_W-1:0] scaled_carrier;
  logic signed [TERM_W-1:0] pt_candidate;
  logic signed [TERM_W-1:0] pt_fine;
  logic signed [TERM_W-1:0] pt_term;
  logic signed [TERM_W-1:0] pc_term;
  logic signed [TERM_W-1:0] pt [CHANNELS];
  logic signed [TERM_W-1:0] pc [CHANNELS];

  assign scaled_timing = {word_timing, 10'b0};
  assign scaled_carrier = {word_carrier, 10'b0};
  assign pc_term = shifted(scaled_carrier, word_kp_carrier);

  // Two AND-OR levels, by KP_T mod 4 and then by 4 times KP_T div 4
  always_comb begin
    pt_fine = '0;
    for (int step = 0; step < 4; step++) begin
      pt_candidate = scaled_timing >>> step;
      pt_fine = pt_fine | (pt_candidate & {TERM_W{word_kp_fine[step]}});
    end
    pt_term = '0;
    for (int step = 0; step < 4; step++) begin
      pt_candidate = pt_fine >>> (4 * step);
      pt_term = pt_term | (pt_candidate & {TERM_W{word_kp_coarse[step]}});
    end
  end

  // PT and PC have no reset of their own, to keep the reset gating off this path. During
  // srst the error register selects every channel with both shifts turned off, so the
  // terms are cleared one cycle later through the shift path.
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (word_chan[chan]) begin
        pt[chan] <= pt_term;
        pc[chan] <= pc_term;
      end
    end
  end

  // INTEGRATOR INCREMENTS AND WINDOW TEST
  logic [13:0]              magnitude_timing;
  logic [13:0]              magnitude_carrier;
  logic signed [TERM_W-1:0] it_step;
  logic signed [TERM_W-1:0] ic_step;
  logic                     in_window;
  logic                     step_valid;
  logic [2:0]               step_chan;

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
    end else begin
      step_valid <= word_valid;
      step_chan <= word_index;
    end
  end

  // INTEGRATORS
  // The read, add and write of one channel's integrator stay in this one stage, so a word
  // for the same channel in the next cycle sees the new value.
  logic signed [TERM_W-1:0] it [CHANNELS];
  logic signed [TERM_W-1:0] ic [CHANNELS];
  logic signed [TERM_W-1:0] it_now;
  logic signed [TERM_W-1:0] ic_now;
  logic signed [TERM_W-1:0] pt_now;
  logic signed [TERM_W-1:0] pc_now;
  logic signed [TERM_W-1:0] it_next;
  logic signed [TERM_W-1:0] ic_next;

  always_comb begin
    it_now = it[0];
    ic_now = ic[0];
    pt_now = pt[0];
    pc_now = pc[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (step_chan == 3'(chan)) begin
        it_now = it[chan];
        ic_now = ic[chan];
        pt_now = pt[chan];
        pc_now = pc[chan];
      end
    end
  end

  assign it_next = saturate((TERM_W + 1)'(it_now) + (TERM_W + 1)'(it_step));
  assign ic_next = saturate((TERM_W + 1)'(ic_now) + (TERM_W + 1)'(ic_step));

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (srst) begin
        it[chan] <= '0;
        ic[chan] <= '0;
      end else if (step_valid && step_chan == 3'(chan)) begin
        it[chan] <= it_next;
        ic[chan] <= ic_next;
      end
    end
  end

  // LOCK DETECTORS
  logic [4:0] count [CHANNELS];
  logic [4:0] count_now;
  logic [4:0] count_next;

  always_comb begin
    count_now = count[0];
    for (int chan = 1; chan < CHANNELS; chan++) begin
      if (step_chan == 3'(chan)) begin
        count_now = count[chan];
      end
    end
    if (in_window) begin
      count_next = (count_now == 5'(COUNT_MAX)) ? count_now : count_now + 5'd1;
    end else if (count_now >= 5'(COUNT_STEP_DOWN)) begin
      count_next = count_now - 5'(COUNT_STEP_DOWN);
    end else begin
      count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (srst) begin
        count[chan] <= '0;
        lock[chan] <= 1'b0;
      end else if (step_valid && step_chan == 3'(chan)) begin
        count[chan] <= count_next;
        if (count_next == 5'(COUNT_MAX)) begin
          lock[chan] <= 1'b1;
        end else if (count_next == '0) begin
          lock[chan] <= 1'b0;
        end
      end
    end
  end

  // CORRECTIONS
  // Each sum pairs a word's own proportional term with its own integrator value.
  logic signed [TERM_W-1:0] sum_pt;
  logic signed [TERM_W-1:0] sum_pc;
  logic signed [TERM_W-1:0] sum_it;
  logic signed [TERM_W-1:0] sum_ic;
  logic                     sum_valid;
  logic [2:0]               sum_chan;
  logic signed [TERM_W-1:0] corr_t_next;
  logic signed [TERM_W-1:0] corr_c_next;

  always_ff @(posedge clk) begin
    sum_pt <= pt_now;
    sum_pc <= pc_now;
    sum_it <= it_next;
    sum_ic <= ic_next;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      sum_valid <= 1'b0;
      sum_chan <= '0;
    end else begin
      sum_valid <= step_valid;
      sum_chan <= step_chan;
    end
  end

  assign corr_t_next = saturate((TERM_W + 1)'(sum_pt) + (TERM_W + 1)'(sum_it));
  assign corr_c_next = saturate((TERM_W + 1)'(sum_pc) + (TERM_W + 1)'(sum_ic));

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (srst) begin
        corr_t_all[TERM_W*chan +: TERM_W] <= '0;
        corr_c_all[TERM_W*chan +: TERM_W] <= '0;
      end else if (sum_valid && sum_chan == 3'(chan)) begin
        corr_t_all[TERM_W*chan +: TERM_W] <= corr_t_next;
        corr_c_all[TERM_W*chan +: TERM_W] <= corr_c_next;
      end
    end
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
