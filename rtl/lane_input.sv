// Input port register, two-entry queue and the burst slots of every channel.
module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        sweep_done,
  input  logic [5:0]  chan_enable,
  input  logic [30:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        ibuf_write_en,
  output logic [7:0]  ibuf_write_addr,
  output logic [31:0] ibuf_write_data,
  output logic [5:0]  slot_full,      // read slot of the channel holds a whole burst
  output logic [5:0]  read_slot,
  input  logic        pick_valid,
  input  logic [2:0]  pick_chan,
  input  logic        release_valid,
  input  logic        release_slot,
  input  logic [2:0]  release_chan,
  input  logic [5:0][1:0] slot_held
);

  // PORT REGISTER
  logic [30:0] port_sample;
  logic        port_valid;
  logic [5:0]  port_enable;       // enables at the edge that took the sample

  always_ff @(posedge clk) begin
    port_sample <= in_data;
    port_enable <= chan_enable;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  // SLOT STATE
  logic [3:0] write_index [6];
  logic [5:0] write_slot;
  logic [1:0] full [6];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      slot_full[c] = full[c][read_slot[c]];
    end
  end

  // QUEUE HEAD
  // Both head candidates look up their flags in parallel to keep the head
  // select out of the pop path.
  logic [30:0] queue_sample [2];
  logic [1:0]  queue_keep;
  logic [1:0]  queue_count;
  logic        queue_nonempty;
  logic [30:0] head_sample;
  logic        head_valid;
  logic [2:0]  head_chan;
  logic [3:0]  head_index;
  logic        head_slot;
  logic [7:0]  enable_wide;
  logic [7:0]  port_enable_wide;
  logic [7:0]  port_keep_wide;
  logic [7:0]  busy_wide;
  logic [5:0]  busy;
  logic        head_drop;
  logic        head_blocked;
  logic        head_pop;
  logic        write_sample;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      busy[c] = full[c][write_slot[c]];
    end
  end

  // A sample is kept only if its channel was enabled when the port took it and in every
  // cycle until it leaves the head, so a channel enabled while the sample waits in the
  // queue never receives it. Tags 6 and 7 read as disabled and are dropped.
  assign enable_wide = {2'b00, chan_enable};
  assign port_enable_wide = {2'b00, port_enable};
  assign port_keep_wide = enable_wide & port_enable_wide;
  assign busy_wide = {2'b00, busy};
  assign queue_nonempty = queue_count != 2'd0;
  assign head_sample = queue_nonempty ? queue_sample[0] : port_sample;
  assign head_valid = queue_nonempty | port_valid;
  assign head_chan = head_sample[30:28];
  assign head_drop = queue_nonempty ? ~(queue_keep[0] & enable_wide[queue_sample[0][30:28]]) : ~port_keep_wide[port_sample[30:28]];
  assign head_blocked = queue_nonempty ? busy_wide[queue_sample[0][30:28]] : busy_wide[port_sample[30:28]];

  always_comb begin
    head_index = 4'd0;
    head_slot = 1'b0;
    for (int c = 0; c < 6; c++) begin
      if (head_chan == 3'(c)) begin
        head_index = write_index[c];
        head_slot = write_slot[c];
      end
    end
  end

  assign head_pop = head_valid & (head_drop | ~head_blocked);
  assign write_sample = head_pop & ~head_drop;

  // QUEUE
  logic       take_queue;
  logic       push;
  logic [1:0] push_position;
  logic [1:0] queue_count_next;

  assign take_queue = head_pop & queue_nonempty;
  assign push = port_valid & ~(head_pop & ~queue_nonempty);
  assign push_position = queue_count - {1'b0, take_queue};
  assign queue_count_next = push_position + {1'b0, push};

  always_ff @(posedge clk) begin
    if (take_queue) begin
      queue_sample[0] <= queue_sample[1];
    end
    if (push && push_position == 2'd0) begin
      queue_sample[0] <= port_sample;
    end
    if (push && push_position == 2'd1) begin
      queue_sample[1] <= port_sample;
    end
  end

  // A queued sample loses its keep flag in any cycle that its channel is disabled, so a
  // disable shorter than its wait still discards it.
  always_ff @(posedge clk) begin
    queue_keep[0] <= queue_keep[0] & enable_wide[queue_sample[0][30:28]];
    queue_keep[1] <= queue_keep[1] & enable_wide[queue_sample[1][30:28]];
    if (take_queue) begin
      queue_keep[0] <= queue_keep[1] & enable_wide[queue_sample[1][30:28]];
    end
    if (push && push_position == 2'd0) begin
      queue_keep[0] <= port_keep_wide[port_sample[30:28]];
    end
    if (push && push_position == 2'd1) begin
      queue_keep[1] <= port_keep_wide[port_sample[30:28]];
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // READY
  // Ready is raised only while the queue holds room for the sample in the
  // port register and one more, so a head that stalls never loses a sample.
  logic ready_next;

  assign ready_next = sweep_done & ((queue_count_next == 2'd0) | ((queue_count_next == 2'd1) & ~(in_valid & in_ready)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (srst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk) begin
    if (srst) begin
      ibuf_write_en <= 1'b0;
    end else begin
      ibuf_write_en <= write_sample;
    end
  end

  always_ff @(posedge clk) begin
    ibuf_write_addr <= {head_chan, head_slot, head_index};
    ibuf_write_data <= {4'd0, head_sample[27:0]};
  end

  // SLOT UPDATE
  // In every cycle that a channel is disabled, its partial burst and each full slot that
  // no picked or running burst holds are discarded, and writing resumes at the slot that
  // will be read next. A disable of any length then leaves nothing behind. The release
  // comes after the discard so that it still clears a held slot at the burst's end.
  always_ff @(posedge clk) begin
    if (srst) begin
      write_slot <= '0;
      read_slot <= '0;
      for (int c = 0; c < 6; c++) begin
        write_index[c] <= 4'd0;
        full[c] <= 2'b00;
      end
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (write_sample && head_chan == 3'(c)) begin
          write_index[c] <= write_index[c] + 4'd1;
          if (write_index[c] == 4'd15) begin
            full[c][write_slot[c]] <= 1'b1;
            write_slot[c] <= ~write_slot[c];
          end
        end
        if (!chan_enable[c]) begin
          write_index[c] <= 4'd0;
          write_slot[c] <= read_slot[c];
          full[c] <= full[c] & slot_held[c];
        end
        if (release_valid && release_chan == 3'(c)) begin
          full[c][release_slot] <= 1'b0;
        end
        if (pick_valid && pick_chan == 3'(c)) begin
          read_slot[c] <= ~read_slot[c];
        end
      end
    end
  end

endmodule
