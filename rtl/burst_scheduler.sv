// Frame counter, round-robin burst pick and the burst read of the input buffer.
module burst_scheduler (
  input  logic               clk,
  input  logic               srst,
  input  logic               sweep_done,
  input  logic [5:0]         chan_enable,
  input  logic [5:0]         slot_full,
  input  logic [5:0]         read_slot,
  input  logic [8:0]         fifo_count,
  output logic               pick_valid,
  output logic [2:0]         pick_chan,
  output logic               pick_outgoing_valid,
  output logic [2:0]         pick_outgoing_chan,
  output logic               release_valid,
  output logic               release_slot,
  output logic [2:0]         release_chan,
  output logic [5:0][1:0]    slot_held,      // slot of a picked or running burst
  output logic               frame_end,
  output logic               next_valid,
  output logic [2:0]         next_chan,
  output logic               ibuf_read_en,
  output logic [7:0]         ibuf_read_addr,
  input  logic [27:0]        ibuf_read_data,
  output logic               slot_valid,
  output logic               slot_first,
  output logic               slot_repeat,
  output logic [2:0]         slot_chan,
  output logic signed [13:0] slot_i,
  output logic signed [13:0] slot_q
);

  // A burst holds its output room until its last sample can have reached
  // the FIFO, plus one frame of margin.
  localparam int DRAIN_FRAMES = (dfe_pkg::LAT_OUT + 18) / 18 + 1;
  localparam int FIFO_WORDS = 256;
  localparam int BURST_WORDS = 16;

  // FRAME COUNTER
  logic [4:0] frame_cycle;

  always_ff @(posedge clk) begin
    if (srst) begin
      frame_cycle <= 5'd0;
    end else if (sweep_done) begin
      frame_cycle <= (frame_cycle == 5'd17) ? 5'd0 : frame_cycle + 5'd1;
    end
  end

  assign frame_end = sweep_done & (frame_cycle == 5'd17);

  // BURSTS IN FLIGHT
  logic                    next_slot;
  logic                    next_repeat;
  logic                    burst_valid;
  logic [2:0]              burst_chan;
  logic                    burst_slot;
  logic [DRAIN_FRAMES-1:0] draining;
  logic [3:0]              reserved;
  logic [9:0]              fill;
  logic                    room;

  always_comb begin
    reserved = 4'd1 + 4'(next_valid) + 4'(burst_valid);
    for (int f = 0; f < DRAIN_FRAMES - 1; f++) begin
      reserved = reserved + 4'(draining[f]);
    end
  end

  // The room is registered a cycle ahead of the pick and counts one more word
  // for a write that can land in between.
  assign fill = 10'(fifo_count) + 10'd1 + 10'(BURST_WORDS) * 10'(reserved);

  always_ff @(posedge clk) begin
    if (srst) begin
      room <= 1'b0;
    end else begin
      room <= fill <= 10'(FIFO_WORDS);
    end
  end

  // ROUND-ROBIN PICK
  logic       live_valid;
  logic [2:0] live_chan;
  logic [5:0] eligible;
  logic       found;
  logic [2:0] candidate;

  assign eligible = chan_enable & slot_full & {6{room}};

  always_comb begin
    found = 1'b0;
    pick_chan = 3'd0;
    candidate = live_chan;
    for (int step = 0; step < 6; step++) begin
      candidate = (candidate == 3'd5) ? 3'd0 : candidate + 3'd1;
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        pick_chan = candidate;
      end
    end
  end

  assign pick_valid = frame_end & found;
  assign pick_outgoing_valid = live_valid;
  assign pick_outgoing_chan = live_chan;

  always_ff @(posedge clk) begin
    if (srst) begin
      next_valid <= 1'b0;
      next_chan <= 3'd0;
      next_slot <= 1'b0;
      next_repeat <= 1'b0;
      burst_valid <= 1'b0;
      burst_chan <= 3'd0;
      burst_slot <= 1'b0;
      draining <= '0;
      live_valid <= 1'b0;
      live_chan <= 3'd5;
    end else if (frame_end) begin
      next_valid <= found;
      next_chan <= pick_chan;
      next_slot <= read_slot[pick_chan];
      next_repeat <= live_valid && live_chan == pick_chan;
      burst_valid <= next_valid;
      burst_chan <= next_chan;
      burst_slot <= next_slot;
      draining <= {draining[DRAIN_FRAMES-2:0], burst_valid};
      if (found) begin
        live_valid <= 1'b1;
        live_chan <= pick_chan;
      end
    end
  end

  // SLOT RELEASE
  assign release_valid = burst_valid & (frame_cycle == 5'd15);
  assign release_chan = burst_chan;
  assign release_slot = burst_slot;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      slot_held[c] = 2'b00;
      if (next_valid && next_chan == 3'(c)) begin
        slot_held[c][next_slot] = 1'b1;
      end
      if (burst_valid && burst_chan == 3'(c)) begin
        slot_held[c][burst_slot] = 1'b1;
      end
    end
  end

  // BUFFER READ
  logic       read_first;
  logic       read_repeat;
  logic [2:0] read_chan;

  always_ff @(posedge clk) begin
    if (srst) begin
      ibuf_read_en <= 1'b0;
      read_first <= 1'b0;
      read_repeat <= 1'b0;
      read_chan <= 3'd0;
    end else if (frame_end) begin
      ibuf_read_en <= next_valid;
      read_first <= next_valid;
      read_repeat <= next_repeat;
      read_chan <= next_chan;
    end else begin
      if (frame_cycle == 5'd15) begin
        ibuf_read_en <= 1'b0;
      end
      read_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      ibuf_read_addr <= {next_chan, next_slot, 4'd0};
    end else if (ibuf_read_en) begin
      ibuf_read_addr[3:0] <= ibuf_read_addr[3:0] + 4'd1;
    end
  end

  // READ SIDEBAND
  logic       dout_valid;
  logic       dout_first;
  logic       dout_repeat;
  logic [2:0] dout_chan;

  always_ff @(posedge clk) begin
    if (srst) begin
      dout_valid <= 1'b0;
      dout_first <= 1'b0;
      dout_repeat <= 1'b0;
      dout_chan <= 3'd0;
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
      slot_repeat <= 1'b0;
      slot_chan <= 3'd0;
    end else begin
      dout_valid <= ibuf_read_en;
      dout_first <= read_first;
      dout_repeat <= read_repeat;
      dout_chan <= read_chan;
      slot_valid <= dout_valid;
      slot_first <= dout_first;
      slot_repeat <= dout_repeat;
      slot_chan <= dout_chan;
    end
  end

  // READ CAPTURE
  logic [27:0] ibuf_capture;

  always_ff @(posedge clk) begin
    ibuf_capture <= ibuf_read_data;
  end

  assign slot_i = ibuf_capture[13:0];
  assign slot_q = ibuf_capture[27:14];

endmodule
