// Four-phase request and acknowledge bridge carrying settings accesses from hclk to clk_dsp.
module settings_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [2:0]  req_chan,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        req_done,
  output logic        req_error,
  output logic [31:0] req_rdata,
  output logic        req_busy,
  output logic        dsp_ready_h,

  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_srst,
  input  logic        dsp_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [2:0]  reg_chan,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // HCLK SIDE

  logic        request_q;
  logic        done_q;
  logic        error_q;
  logic        ack_h;
  logic        ack_low_q;
  logic        armed_q;
  logic        payload_write_q;
  logic [2:0]  payload_chan_q;
  logic [3:0]  payload_index_q;
  logic [31:0] payload_wdata_q;
  logic [3:0]  payload_wstrb_q;
  logic [31:0] rdata_h_q;
  logic        ack_q;             // clk_dsp side
  logic        ready_dsp_q;       // clk_dsp side
  logic [31:0] rdata_dsp_q;       // clk_dsp side

  // No reset on the payload, to keep it stable under a request through hresetn.
  always_ff @(posedge hclk) begin
    if (req_start) begin
      payload_write_q <= req_write;
      payload_chan_q  <= req_chan;
      payload_index_q <= req_index;
      payload_wdata_q <= req_wdata;
      payload_wstrb_q <= req_wstrb;
    end
  end

  // Resets to 1, so a stale acknowledge never completes the first request after hresetn.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_h)
  );

  // A request cut off by hresetn can still be acknowledged up to three clk_dsp cycles
  // later. No request is raised until the acknowledge has read 0 on two consecutive
  // cycles after hresetn, which covers that window with a full hclk cycle to spare.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_low_q <= 1'b0;
      armed_q   <= 1'b0;
    end else begin
      ack_low_q <= !ack_h;
      if (ack_low_q && !ack_h) begin
        armed_q <= 1'b1;
      end
    end
  end

  // Cleared at once by the clk_dsp reset. Its release is harmless because ready_dsp_q,
  // cleared by the same reset, stays low until the sweep is done.
  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (dsp_rst_n),
    .d     (ready_dsp_q),
    .q     (dsp_ready_h)
  );

  // request level and completion
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      done_q    <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
      if (req_start) begin
        request_q <= 1'b1;
      end else if (request_q && !dsp_ready_h) begin
        request_q <= 1'b0;
        error_q   <= 1'b1;
      end else if (request_q && ack_h) begin
        request_q <= 1'b0;
        done_q    <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (request_q && ack_h) begin
      rdata_h_q <= rdata_dsp_q;
    end
  end

  assign req_done  = done_q;
  assign req_error = error_q;
  assign req_rdata = rdata_h_q;
  assign req_busy  = request_q | ack_h | !armed_q;

  // CLK_DSP SIDE

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    RELEASE
  } dsp_state_t;

  dsp_state_t  state_q;
  logic        request_dsp;
  logic        start;
  logic        lane_pending_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [2:0]  reg_chan_q;
  logic [3:0]  reg_index_q;
  logic [31:0] reg_wdata_q;
  logic [3:0]  reg_wstrb_q;

  // The synchronizer resets to 1 and the state machine to RELEASE. A request left high
  // over dsp_rst_n is then served only after it has been seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (request_q),
    .q     (request_dsp)
  );

  // A request dropped by hresetn can leave the lane still serving it. The next one waits
  // for that acknowledge because the lane holds only one.
  assign start = (state_q == IDLE) && request_dsp && !lane_pending_q;

  always_ff @(posedge clk_dsp) begin
    if (start) begin
      reg_write_q <= payload_write_q;
      reg_chan_q  <= payload_chan_q;
      reg_index_q <= payload_index_q;
      reg_wdata_q <= payload_wdata_q;
      reg_wstrb_q <= payload_wstrb_q;
    end
  end

  // LANE READY
  // A reset pulse between two clk_dsp edges leaves the lane's sweep_done high until the
  // second edge, the one that also releases the reset. This register is cleared at once
  // and then held by srst, so the level behind dsp_ready_h is low before that release.
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      ready_dsp_q <= 1'b0;
    end else begin
      ready_dsp_q <= dsp_ready & ~dsp_srst;
    end
  end

  // handshake state
  // The lane drops a request that meets its sweep without an acknowledge, so the pending
  // flag clears with it.
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      state_q        <= RELEASE;
      ack_q          <= 1'b0;
      reg_req_q      <= 1'b0;
      lane_pending_q <= 1'b0;
    end else begin
      reg_req_q <= start;

      if (start) begin
        lane_pending_q <= 1'b1;
      end else if (reg_ack || (reg_req_q && !dsp_ready)) begin
        lane_pending_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SERVE;
          end
        end
        SERVE: begin
          if (!request_dsp) begin
            state_q <= IDLE;
          end else if (reg_ack) begin
            state_q <= RELEASE;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!request_dsp) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (state_q == SERVE && reg_ack) begin
      rdata_dsp_q <= reg_rdata;
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_chan  = reg_chan_q;
  assign reg_index = reg_index_q;
  assign reg_wdata = reg_wdata_q;
  assign reg_wstrb = reg_wstrb_q;

endmodule
