// Lane with its input buffer, burst scheduler, context banks, datapath, loop filter and output FIFO.
module dfe_lane #(
  parameter int HB_TAPS = 23
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        test_enable,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [31:0] err_data,
  input  logic        err_valid,
  output logic        err_ready,
  input  logic [5:0]  chan_enable,
  output logic [5:0]  lock,
  output logic        sweep_done,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [2:0]  reg_chan,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int NSW = dfe_pkg::state_words(HB_TAPS);

  // INPUT
  logic        ibuf_write_en;
  logic [7:0]  ibuf_write_addr;
  logic [31:0] ibuf_write_data;
  logic [5:0]  slot_full;
  logic [5:0]  read_slot;
  logic        pick_valid;
  logic [2:0]  pick_chan;
  logic        pick_outgoing_valid;
  logic [2:0]  pick_outgoing_chan;
  logic        release_valid;
  logic        release_slot;
  logic [2:0]  release_chan;
  logic [5:0][1:0] slot_held;

  lane_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst            (srst),
    .sweep_done      (sweep_done),
    .chan_enable     (chan_enable),
    .in_data         (in_data[30:0]),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .ibuf_write_en   (ibuf_write_en),
    .ibuf_write_addr (ibuf_write_addr),
    .ibuf_write_data (ibuf_write_data),
    .slot_full       (slot_full),
    .read_slot       (read_slot),
    .pick_valid      (pick_valid),
    .pick_chan       (pick_chan),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_chan    (release_chan),
    .slot_held       (slot_held)
  );

  // SCHEDULER
  logic               frame_end;
  logic               next_valid;
  logic [2:0]         next_chan;
  logic               ibuf_read_en;
  logic [7:0]         ibuf_read_addr;
  logic [31:0]        ibuf_read_data;
  logic               slot_valid;
  logic               slot_first;
  logic               slot_repeat;
  logic [2:0]         slot_chan;
  logic signed [13:0] slot_i;
  logic signed [13:0] slot_q;
  logic [8:0]         fifo_count;

  burst_scheduler u_scheduler (
    .clk                 (clk),
    .srst                (srst),
    .sweep_done          (sweep_done),
    .chan_enable         (chan_enable),
    .slot_full           (slot_full),
    .read_slot           (read_slot),
    .fifo_count          (fifo_count),
    .pick_valid          (pick_valid),
    .pick_chan           (pick_chan),
    .pick_outgoing_valid (pick_outgoing_valid),
    .pick_outgoing_chan  (pick_outgoing_chan),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .release_chan        (release_chan),
    .slot_held           (slot_held),
    .frame_end           (frame_end),
    .next_valid          (next_valid),
    .next_chan           (next_chan),
    .ibuf_read_en        (ibuf_read_en),
    .ibuf_read_addr      (ibuf_read_addr),
    .ibuf_read_data      (ibuf_read_data[27:0]),
    .slot_valid          (slot_valid),
    .slot_first          (slot_first),
    .slot_repeat         (slot_repeat),
    .slot_chan           (slot_chan),
    .slot_i              (slot_i),
    .slot_q              (slot_q)
  );

  sram_2p_256x32 u_ibuf (
    .clk    (clk),
    .a_en   (ibuf_write_en),
    .a_addr (ibuf_write_addr),
    .a_din  (ibuf_write_data),
    .b_en   (ibuf_read_en),
    .b_addr (ibuf_read_addr),
    .b_dout (ibuf_read_data)
  );

  // CONTEXT ENGINE
  logic [3:0]         bank_en;
  logic [3:0]         bank_we;
  logic [3:0][5:0]    bank_addr;
  logic [3:0][63:0]   bank_din;
  logic [3:0][63:0]   bank_mask;
  logic [3:0][63:0]   bank_dout;
  logic [NSW*128-1:0] ctx_d;
  logic [NSW-1:0]     ctx_we;
  logic [NSW*128-1:0] ctx_q;
  logic [NSW-1:0]     ctx_free;
  logic [255:0]       cfg_d;
  logic [1:0]         cfg_we;
  logic               cfg_free;
  logic               gains_we;
  logic [2:0]         gains_chan;
  logic [15:0]        gains;
  logic [12:0]        lock_window;

  context_engine #(
    .HB_TAPS (HB_TAPS)
  ) u_engine (
    .clk                   (clk),
    .srst                  (srst),
    .sweep_done            (sweep_done),
    .record_valid          (pick_valid),
    .record_chan           (pick_chan),
    .record_outgoing_valid (pick_outgoing_valid),
    .record_outgoing_chan  (pick_outgoing_chan),
    .bank_en               (bank_en),
    .bank_we               (bank_we),
    .bank_addr             (bank_addr),
    .bank_din              (bank_din),
    .bank_mask             (bank_mask),
    .bank_dout             (bank_dout),
    .ctx_d                 (ctx_d),
    .ctx_we                (ctx_we),
    .ctx_q                 (ctx_q),
    .ctx_free              (ctx_free),
    .cfg_d                 (cfg_d),
    .cfg_we                (cfg_we),
    .cfg_free              (cfg_free),
    .gains_we              (gains_we),
    .gains_chan            (gains_chan),
    .gains                 (gains),
    .lock_window           (lock_window),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_chan              (reg_chan),
    .reg_index             (reg_index),
    .reg_wdata             (reg_wdata),
    .reg_wstrb             (reg_wstrb),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  sram_1p_64x64 u_ctx0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .din   (bank_din[0]),
    .bmask (bank_mask[0]),
    .dout  (bank_dout[0])
  );

  sram_1p_64x64 u_ctx1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .din   (bank_din[1]),
    .bmask (bank_mask[1]),
    .dout  (bank_dout[1])
  );

  sram_1p_64x64 u_ctx2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .din   (bank_din[2]),
    .bmask (bank_mask[2]),
    .dout  (bank_dout[2])
  );

  sram_1p_64x64 u_ctx3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .din   (bank_din[3]),
    .bmask (bank_mask[3]),
    .dout  (bank_dout[3])
  );

  // LOOP CORRECTIONS
  // Taken for the burst that starts reading at this frame boundary and held
  // for the whole frame.
  logic [6*24-1:0]    corr_t_all;
  logic [6*24-1:0]    corr_c_all;
  logic signed [23:0] corr_t;
  logic signed [23:0] corr_c;

  always_ff @(posedge clk) begin
    if (frame_end && next_valid) begin
      corr_t <= corr_t_all[24*next_chan +: 24];
      corr_c <= corr_c_all[24*next_chan +: 24];
    end
  end

  // DATAPATH
  logic               sample_valid;
  logic [2:0]         sample_chan;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;

  lane_datapath #(
    .HB_TAPS (HB_TAPS)
  ) u_datapath (
    .clk         (clk),
    .srst        (srst),
    .test_enable (test_enable),
    .in_valid    (slot_valid),
    .in_first    (slot_first),
    .in_repeat   (slot_repeat),
    .in_chan     (slot_chan),
    .in_i        (slot_i),
    .in_q        (slot_q),
    .out_valid   (sample_valid),
    .out_chan    (sample_chan),
    .out_i       (sample_i),
    .out_q       (sample_q),
    .ctx_d       (ctx_d),
    .ctx_we      (ctx_we),
    .ctx_q       (ctx_q),
    .ctx_free    (ctx_free),
    .cfg_d       (cfg_d),
    .cfg_we      (cfg_we),
    .cfg_free    (cfg_free),
    .corr_t      (corr_t),
    .corr_c      (corr_c)
  );

  // OUTPUT
  logic        fifo_write_en;
  logic [7:0]  fifo_write_addr;
  logic [31:0] fifo_write_data;
  logic        fifo_read_en;
  logic [7:0]  fifo_read_addr;
  logic [31:0] fifo_read_data;

  lane_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst            (srst),
    .sample_valid    (sample_valid),
    .sample_chan     (sample_chan),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .fifo_write_en   (fifo_write_en),
    .fifo_write_addr (fifo_write_addr),
    .fifo_write_data (fifo_write_data),
    .fifo_read_en    (fifo_read_en),
    .fifo_read_addr  (fifo_read_addr),
    .fifo_read_data  (fifo_read_data),
    .fifo_count      (fifo_count),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

  sram_2p_256x32 u_ofifo (
    .clk    (clk),
    .a_en   (fifo_write_en),
    .a_addr (fifo_write_addr),
    .a_din  (fifo_write_data),
    .b_en   (fifo_read_en),
    .b_addr (fifo_read_addr),
    .b_dout (fifo_read_data)
  );

  // ERROR RETURN
  // Words tagged 6 or 7 are dropped on the way into the error register.
  logic [30:0] error_word;
  logic        error_valid;

  always_ff @(posedge clk) begin
    error_word <= err_data[30:0];
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid & err_ready & (err_data[30:29] != 2'b11);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_ready <= 1'b0;
    end else if (srst) begin
      err_ready <= 1'b0;
    end else begin
      err_ready <= sweep_done;
    end
  end

  // Bit 31 of the stream words is reserved and the input buffer stores only
  // the sample. These bits are not read.
  logic unused_bits;

  assign unused_bits = ^{in_data[31], err_data[31], ibuf_read_data[31:28]};

  // LOOP FILTER
  logic [5:0] lock_filter;

  loop_filter u_loop_filter (
    .clk         (clk),
    .srst        (srst),
    .test_enable (test_enable),
    .err_valid   (error_valid),
    .err_chan    (error_word[30:28]),
    .err_timing  (error_word[13:0]),
    .err_carrier (error_word[27:14]),
    .gains_we    (gains_we),
    .gains_chan  (gains_chan),
    .gains       (gains),
    .lock_window (lock_window),
    .corr_t_all  (corr_t_all),
    .corr_c_all  (corr_c_all),
    .lock        (lock_filter)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      lock <= 6'd0;
    end else begin
      lock <= lock_filter;
    end
  end

endmodule
