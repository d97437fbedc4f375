// AHB-Lite slave holding ID, CONTROL and STATUS and forwarding settings accesses to the lanes.
module ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  output logic [5:0]       lane0_enable,
  output logic [5:0]       lane1_enable,
  input  logic [5:0]       lane0_lock,      // clk_dsp
  input  logic [5:0]       lane1_lock,      // clk_dsp

  output logic [1:0]       req_start,
  output logic             req_write,
  output logic [2:0]       req_chan,
  output logic [3:0]       req_index,
  output logic [31:0]      req_wdata,
  output logic [3:0]       req_wstrb,
  input  logic [1:0]       req_done,
  input  logic [1:0]       req_error,
  input  logic [1:0][31:0] req_rdata,
  input  logic [1:0]       req_busy,
  input  logic [1:0]       dsp_ready_h
);

  localparam logic [31:0] ID_VALUE = 32'h51DF_E001;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    SETTINGS_WAIT,
    SETTINGS_RUN
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  // data phase of the transfer taken last
  logic        write_q;
  logic        register_write_q;  // zero-wait write to the page at 0x000
  logic        lane_q;
  logic [2:0]  chan_q;
  logic [3:0]  index_q;           // [1:0] also selects the register in the page at 0x000
  logic [1:0]  size_q;
  logic [1:0]  offset_q;

  logic [11:0] enable_q;          // lane 1 in [11:6], lane 0 in [5:0]
  logic [11:0] lock_sync;
  logic [11:0] lock_held_q;

  // ADDRESS PHASE DECODE

  logic take;
  logic aligned;
  logic register_page;
  logic settings_hit;

  assign take = hsel && hready && htrans[1];

  assign aligned = (hsize == 3'd0)
                || (hsize == 3'd1 && !haddr[0])
                || (hsize == 3'd2 && haddr[1:0] == 2'b00);

  assign register_page = (haddr[11:4] == 8'h00);

  // channels 0 to 5 of either lane window
  assign settings_hit = (haddr[11:10] == 2'b01) && !(haddr[8] && haddr[7]);

  // BYTE LANES

  logic [3:0] strobe;

  always_comb begin
    case (size_q)
      2'd0:    strobe = 4'b0001 << offset_q;
      2'd1:    strobe = offset_q[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // CONTROL

  logic        control_write;
  logic [11:0] enable_next;

  assign control_write = register_write_q && (index_q[1:0] == 2'd1);

  always_comb begin
    enable_next = enable_q;
    if (control_write && strobe[0]) begin
      enable_next[5:0] = hwdata[5:0];
    end
    if (control_write && strobe[1]) begin
      enable_next[11:6] = hwdata[13:8];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable_q <= '0;
    end else begin
      enable_q <= enable_next;
    end
  end

  assign lane0_enable = enable_q[5:0];
  assign lane1_enable = enable_q[11:6];

  // STATUS

  logic [11:0] lock_dsp;

  assign lock_dsp = {lane1_lock, lane0_lock};

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_lock_sync
    sync_2ff u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (lock_dsp[bit_index]),
      .q     (lock_sync[bit_index])
    );
  end

  // The held bits stay separate from the synchronizer outputs because stepping B compares
  // the two to detect a lock loss.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      lock_held_q <= '0;
    end else begin
      lock_held_q <= lock_sync;
    end
  end

  // READ DATA

  logic [31:0] read_data;

  // Reads take the next CONTROL value to return a write made in the cycle before.
  always_comb begin
    read_data = '0;
    if (register_page) begin
      case (haddr[3:2])
        2'd0: read_data = ID_VALUE;
        2'd1: read_data = {18'b0, enable_next[11:6], 2'b0, enable_next[5:0]};
        2'd2: read_data = {7'b0, &dsp_ready_h, 10'b0, lock_held_q[11:6], 2'b0, lock_held_q[5:0]};
        default: read_data = '0;
      endcase
    end
  end

  // SETTINGS REQUEST

  logic lane_ready;
  logic lane_busy;

  assign lane_ready = dsp_ready_h[lane_q];
  assign lane_busy  = req_busy[lane_q];

  // The master holds hwdata through the wait states, which lets it feed the payload directly.
  always_comb begin
    req_start = 2'b00;
    if (state_q == SETTINGS_WAIT && lane_ready && !lane_busy) begin
      req_start[lane_q] = 1'b1;
    end
  end

  assign req_write = write_q;
  assign req_chan  = chan_q;
  assign req_index = index_q;
  assign req_wdata = hwdata;
  assign req_wstrb = strobe;

  // TRANSFER STATE

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q          <= IDLE;
      hreadyout_q      <= 1'b1;
      hresp_q          <= 1'b0;
      hrdata_q         <= '0;
      write_q          <= 1'b0;
      register_write_q <= 1'b0;
      lane_q           <= 1'b0;
      chan_q           <= '0;
      index_q          <= '0;
      size_q           <= '0;
      offset_q         <= '0;
    end else begin
      register_write_q <= 1'b0;

      case (state_q)
        IDLE, ERROR_LAST: begin
          state_q     <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (take) begin
            write_q  <= hwrite;
            lane_q   <= haddr[9];
            chan_q   <= haddr[8:6];
            index_q  <= haddr[5:2];
            size_q   <= hsize[1:0];
            offset_q <= haddr[1:0];
            if (!aligned) begin
              state_q     <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (settings_hit) begin
              state_q     <= SETTINGS_WAIT;
              hreadyout_q <= 1'b0;
            end else begin
              hrdata_q         <= read_data;
              register_write_q <= hwrite && register_page;
            end
          end
        end

        ERROR_FIRST: begin
          state_q     <= ERROR_LAST;
          hreadyout_q <= 1'b1;
        end

        SETTINGS_WAIT: begin
          if (!lane_ready) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!lane_busy) begin
            state_q <= SETTINGS_RUN;
          end
        end

        // dsp_ready_h falls asynchronously, and this state and the bridge can disagree on
        // whether the request was raised. An idle bridge without a completion therefore
        // also ends the access in ERROR.
        default: begin
          if (req_done[lane_q]) begin
            state_q     <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q    <= req_rdata[lane_q];
          end else if (req_error[lane_q] || !lane_busy) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign hrdata    = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

endmodule
