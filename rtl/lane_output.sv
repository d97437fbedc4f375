// Output FIFO write and prefetched read into the registered output stage.
module lane_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               srst,
  input  logic               sample_valid,
  input  logic [2:0]         sample_chan,
  input  logic signed [13:0] sample_i,
  input  logic signed [13:0] sample_q,
  output logic               fifo_write_en,
  output logic [7:0]         fifo_write_addr,
  output logic [31:0]        fifo_write_data,
  output logic               fifo_read_en,
  output logic [7:0]         fifo_read_addr,
  input  logic [31:0]        fifo_read_data,
  output logic [8:0]         fifo_count,
  output logic [31:0]        out_data,
  output logic               out_valid,
  input  logic               out_ready
);

  // A read is issued only while fewer than five words are held between the
  // read pins and the output register. Five covers the three-cycle read path
  // and the output stage, which keeps a steady out_ready free of bubbles.
  localparam int HELD_LIMIT = 5;
  localparam int QUEUE_DEPTH = 4;

  // FIFO WRITE
  logic [8:0] write_pointer;

  always_ff @(posedge clk) begin
    if (srst) begin
      fifo_write_en <= 1'b0;
      write_pointer <= 9'd0;
    end else begin
      fifo_write_en <= sample_valid;
      if (sample_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_write_addr <= write_pointer[7:0];
    fifo_write_data <= {1'b0, sample_chan, sample_q, sample_i};
  end

  // FIFO READ
  logic [8:0] read_pointer;
  logic [2:0] held;
  logic       take;
  logic       read_go;

  assign fifo_count = write_pointer - read_pointer;
  assign take = out_valid & out_ready;
  assign read_go = (fifo_count != 9'd0) & ((held != 3'(HELD_LIMIT)) | take);

  always_ff @(posedge clk) begin
    if (srst) begin
      fifo_read_en <= 1'b0;
      read_pointer <= 9'd0;
      held <= 3'd0;
    end else begin
      fifo_read_en <= read_go;
      if (read_go) begin
        read_pointer <= read_pointer + 9'd1;
      end
      held <= held + 3'(read_go) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      fifo_read_addr <= read_pointer[7:0];
    end
  end

  // READ CAPTURE
  logic        dout_valid;
  logic        capture_valid;
  logic [31:0] fifo_capture;

  always_ff @(posedge clk) begin
    if (srst) begin
      dout_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      dout_valid <= fifo_read_en;
      capture_valid <= dout_valid;
    end
  end

  always_ff @(posedge clk) begin
    fifo_capture <= fifo_read_data;
  end

  // PREFETCH QUEUE
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        load_out;

  assign load_out = (queue_count != 3'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (srst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (capture_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (load_out) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(capture_valid) - 3'(load_out);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      queue_word[queue_tail] <= fifo_capture;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (srst) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= queue_word[queue_head];
    end
  end

endmodule
