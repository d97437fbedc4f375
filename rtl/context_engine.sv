// Context bank engine for the reset sweep, shadow write-back and load, and settings access.
module context_engine #(
  parameter int  HB_TAPS = 23,
  localparam int NSW = dfe_pkg::state_words(HB_TAPS)
) (
  input  logic               clk,
  input  logic               srst,
  output logic               sweep_done,
  input  logic               record_valid,
  input  logic [2:0]         record_chan,
  input  logic               record_outgoing_valid,
  input  logic [2:0]         record_outgoing_chan,
  output logic [3:0]         bank_en,
  output logic [3:0]         bank_we,
  output logic [3:0][5:0]    bank_addr,
  output logic [3:0][63:0]   bank_din,
  output logic [3:0][63:0]   bank_mask,
  input  logic [3:0][63:0]   bank_dout,
  output logic [NSW*128-1:0] ctx_d,
  output logic [NSW-1:0]     ctx_we,
  input  logic [NSW*128-1:0] ctx_q,
  input  logic [NSW-1:0]     ctx_free,
  output logic [255:0]       cfg_d,
  output logic [1:0]         cfg_we,
  input  logic               cfg_free,
  output logic               gains_we,
  output logic [2:0]         gains_chan,
  output logic [15:0]        gains,
  output logic [12:0]        lock_window,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [2:0]         reg_chan,
  input  logic [3:0]         reg_index,
  input  logic [31:0]        reg_wdata,
  input  logic [3:0]         reg_wstrb,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata
);

  localparam int RECORDS = 8;
  localparam int SWEEP_ROWS = (NSW + 1) / 2;

  typedef enum logic [1:0] {
    WORD_LOADED,
    WORD_NEED_WRITE,
    WORD_FREE
  } word_state_t;

  function automatic logic [NSW-1:0] pair_words(int pair);
    for (int j = 0; j < NSW; j++) begin
      pair_words[j] = (j % 2) == pair;
    end
  endfunction

  // Context word 4+j sits in pair j%2 at row 2+j/2 of its channel.
  function automatic logic [2:0] word_row(int j);
    return 3'(2 + j / 2);
  endfunction

  // RESET SWEEP
  logic [2:0] sweep_chan;
  logic [2:0] sweep_row;
  logic       sweep_last_row;

  assign sweep_last_row = sweep_row == 3'(SWEEP_ROWS - 1);

  always_ff @(posedge clk) begin
    if (srst) begin
      sweep_done <= 1'b0;
      sweep_chan <= 3'd0;
      sweep_row <= 3'd0;
    end else if (!sweep_done) begin
      if (sweep_last_row) begin
        sweep_row <= 3'd0;
        sweep_chan <= sweep_chan + 3'd1;
        if (sweep_chan == 3'd5) begin
          sweep_done <= 1'b1;
        end
      end else begin
        sweep_row <= sweep_row + 3'd1;
      end
    end
  end

  // BURST RECORDS
  logic [2:0]         record_head;
  logic [2:0]         record_chan_q [RECORDS];
  logic [2:0]         record_outgoing_chan_q [RECORDS];
  logic [RECORDS-1:0] record_outgoing_valid_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      record_head <= 3'd0;
      record_outgoing_valid_q <= '0;
      for (int r = 0; r < RECORDS; r++) begin
        record_chan_q[r] <= 3'd0;
        record_outgoing_chan_q[r] <= 3'd0;
      end
    end else if (record_valid) begin
      record_head <= record_head + 3'd1;
      record_chan_q[record_head] <= record_chan;
      record_outgoing_chan_q[record_head] <= record_outgoing_chan;
      record_outgoing_valid_q[record_head] <= record_outgoing_valid;
    end
  end

  // WORD AND SETTINGS STATE
  word_state_t    word_state [NSW];
  logic [2:0]     word_record [NSW];   // burst the shadow word is loaded for
  logic [2:0]     word_target [NSW];   // channel to write the shadow back to
  logic [NSW-1:0] need_write;
  logic [NSW-1:0] need_load;
  logic [2:0]     settings_record;
  logic [1:0]     settings_loaded;
  logic [1:0]     need_settings;

  always_comb begin
    for (int j = 0; j < NSW; j++) begin
      need_write[j] = word_state[j] == WORD_NEED_WRITE;
      need_load[j] = (word_state[j] == WORD_FREE) && (word_record[j] != record_head);
    end
    for (int p = 0; p < 2; p++) begin
      need_settings[p] = ~settings_loaded[p] & (settings_record != record_head);
    end
  end

  // SETTINGS REQUEST
  logic         reg_pending;
  logic         reg_pending_write;
  logic [2:0]   reg_pending_chan;
  logic [3:0]   reg_pending_index;
  logic [31:0]  reg_pending_wdata;
  logic [3:0]   reg_pending_wstrb;
  logic [31:0]  reg_bit_mask;
  logic [127:0] reg_word_mask;

  // Select the register's 32-bit slice of the mask by compare, not by a part-select at a
  // variable offset. Yosys reads that part-select as a shift by a negative amount, and
  // a simulation of that netlist in Verilator takes the offset as 0, so writes above the
  // lowest register of a pair word are lost.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reg_bit_mask[8*b +: 8] = {8{reg_pending_wstrb[b]}};
    end
    for (int w = 0; w < 4; w++) begin
      reg_word_mask[32*w +: 32] = (reg_pending_index[1:0] == 2'(w)) ? reg_bit_mask : 32'd0;
    end
  end

  // PAIR ARBITRATION
  // Settings loads go first because the datapath allows them only six cycles
  // after cfg_free. A word is read only once its write-back has been issued,
  // so a channel that returns after one other burst reads what was just written.
  logic [1:0]          access_en;
  logic [1:0]          access_we;
  logic [1:0][1:0]     access_bank;
  logic [1:0][5:0]     access_addr;
  logic [1:0][127:0]   access_din;
  logic [1:0][127:0]   access_mask;
  logic [1:0][NSW-1:0] write_pick;
  logic [1:0][NSW-1:0] load_pick;
  logic [NSW-1:0]      take_write;
  logic [NSW-1:0]      take_load;
  logic [1:0]          take_settings;
  logic [1:0]          take_reg;
  logic [2:0]          settings_chan;

  assign settings_chan = record_chan_q[settings_record];

  logic [1:0][NSW-1:0] take_write_pair;
  logic [1:0][NSW-1:0] take_load_pair;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_comb begin
      take_write_pair[p] = '0;
      take_load_pair[p] = '0;
      take_settings[p] = 1'b0;
      take_reg[p] = 1'b0;
      write_pick[p] = need_write & pair_words(p);
      write_pick[p] = write_pick[p] & (~write_pick[p] + 1'b1);
      load_pick[p] = need_load & pair_words(p);
      load_pick[p] = load_pick[p] & (~load_pick[p] + 1'b1);
      access_en[p] = 1'b0;
      access_we[p] = 1'b0;
      access_bank[p] = 2'b11;
      access_addr[p] = 6'd0;
      access_din[p] = '0;
      access_mask[p] = '1;

      if (!sweep_done) begin
        access_en[p] = 1'b1;
        access_we[p] = 1'b1;
        access_addr[p] = {sweep_chan, sweep_row + 3'd2};
      end else if (need_settings[p]) begin
        access_en[p] = 1'b1;
        access_addr[p] = {settings_chan, 3'd0};
        take_settings[p] = 1'b1;
      end else if (write_pick[p] != '0) begin
        access_en[p] = 1'b1;
        access_we[p] = 1'b1;
        take_write_pair[p] = write_pick[p];
        for (int j = 0; j < NSW; j++) begin
          if (write_pick[p][j]) begin
            access_addr[p] = access_addr[p] | {word_target[j], word_row(j)};
            access_din[p] = access_din[p] | ctx_q[128*j +: 128];
          end
        end
      end else if (load_pick[p] != '0) begin
        access_en[p] = 1'b1;
        take_load_pair[p] = load_pick[p];
        for (int j = 0; j < NSW; j++) begin
          if (load_pick[p][j]) begin
            access_addr[p] = access_addr[p] | {record_chan_q[word_record[j]], word_row(j)};
          end
        end
      end else if (reg_pending && reg_pending_index[2] == 1'(p)) begin
        access_en[p] = 1'b1;
        access_we[p] = reg_pending_write;
        access_bank[p] = reg_pending_index[1] ? 2'b10 : 2'b01;
        access_addr[p] = {reg_pending_chan, 2'b00, reg_pending_index[3]};
        access_din[p] = {4{reg_pending_wdata}};
        access_mask[p] = reg_word_mask;
        take_reg[p] = 1'b1;
      end
    end
  end

  assign take_write = take_write_pair[0] | take_write_pair[1];
  assign take_load = take_load_pair[0] | take_load_pair[1];

  // BANK PINS
  always_ff @(posedge clk) begin
    if (srst) begin
      bank_en <= 4'b0000;
      bank_we <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_en[b] <= access_en[b/2] & access_bank[b/2][b%2];
        bank_we[b] <= access_we[b/2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= access_addr[b/2];
      bank_din[b] <= access_din[b/2][64*(b%2) +: 64];
      bank_mask[b] <= access_mask[b/2][64*(b%2) +: 64];
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (srst) begin
      settings_record <= 3'd0;
      settings_loaded <= 2'b00;
      for (int j = 0; j < NSW; j++) begin
        word_state[j] <= WORD_FREE;
        word_record[j] <= 3'd0;
        word_target[j] <= 3'd0;
      end
    end else begin
      for (int j = 0; j < NSW; j++) begin
        if (take_write[j]) begin
          word_state[j] <= WORD_FREE;
        end
        if (take_load[j]) begin
          word_state[j] <= WORD_LOADED;
        end
        if (ctx_free[j]) begin
          word_state[j] <= record_outgoing_valid_q[word_record[j]] ? WORD_NEED_WRITE : WORD_FREE;
          word_target[j] <= record_outgoing_chan_q[word_record[j]];
          word_record[j] <= word_record[j] + 3'd1;
        end
      end
      settings_loaded <= settings_loaded | take_settings;
      if (cfg_free) begin
        settings_record <= settings_record + 3'd1;
        settings_loaded <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      reg_pending <= 1'b0;
    end else if (reg_req && sweep_done) begin
      reg_pending <= 1'b1;
    end else if (take_reg != 2'b00) begin
      reg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_pending_write <= reg_write;
      reg_pending_chan <= reg_chan;
      reg_pending_index <= reg_index;
      reg_pending_wdata <= reg_wdata;
      reg_pending_wstrb <= reg_wstrb;
    end
  end

  // READ MARKERS
  logic [NSW-1:0] load_mark [3];
  logic [1:0]     settings_mark [3];
  logic [2:0]     settings_chan_mark [3];
  logic           reg_mark [3];

  always_ff @(posedge clk) begin
    if (srst) begin
      for (int s = 0; s < 3; s++) begin
        load_mark[s] <= '0;
        settings_mark[s] <= 2'b00;
        settings_chan_mark[s] <= 3'd0;
        reg_mark[s] <= 1'b0;
      end
    end else begin
      load_mark[0] <= take_load;
      settings_mark[0] <= take_settings;
      settings_chan_mark[0] <= settings_chan;
      reg_mark[0] <= take_reg != 2'b00;
      for (int s = 1; s < 3; s++) begin
        load_mark[s] <= load_mark[s-1];
        settings_mark[s] <= settings_mark[s-1];
        settings_chan_mark[s] <= settings_chan_mark[s-1];
        reg_mark[s] <= reg_mark[s-1];
      end
    end
  end

  // READ CAPTURE
  logic [3:0][63:0] bank_capture;

  always_ff @(posedge clk) begin
    bank_capture <= bank_dout;
  end

  always_comb begin
    for (int j = 0; j < NSW; j++) begin
      ctx_d[128*j +: 128] = {bank_capture[2*(j%2)+1], bank_capture[2*(j%2)]};
    end
  end

  assign ctx_we = load_mark[2];
  assign cfg_d = bank_capture;
  assign cfg_we = settings_mark[2];

  // LOOP FILTER SETTINGS
  assign gains_we = settings_mark[2][1];
  assign gains_chan = settings_chan_mark[2];
  assign gains = bank_capture[2][15:0];
  assign lock_window = bank_capture[2][44:32];

  // SETTINGS RESPONSE
  always_ff @(posedge clk) begin
    if (srst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_mark[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_mark[2]) begin
      reg_rdata <= bank_capture[{reg_pending_index[2], reg_pending_index[1]}][32*reg_pending_index[0] +: 32];
    end
  end

endmodule
