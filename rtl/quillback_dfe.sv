// Quillback-DFE top level with two lanes, their settings bridges and the AHB-Lite registers.
module quillback_dfe #(
  parameter int HB_TAPS = 19
) (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,

  input  logic [31:0] in0_data,
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [31:0] in1_data,
  input  logic        in1_valid,
  output logic        in1_ready,

  output logic [31:0] out0_data,
  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [31:0] out1_data,
  output logic        out1_valid,
  input  logic        out1_ready,

  input  logic [31:0] err0_data,
  input  logic        err0_valid,
  output logic        err0_ready,
  input  logic [31:0] err1_data,
  input  logic        err1_valid,
  output logic        err1_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLK_DSP RESET

  logic       rst_dsp_n;
  logic [1:0] srst_q;
  logic [1:0] lane_srst;

  reset_sync u_dsp_reset (
    .clk       (clk_dsp),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_dsp_n)
  );

  // srst is sampled rather than set asynchronously. The registers that drive the macros
  // then never change between clock edges when dsp_rst_n falls.
  always_ff @(posedge clk_dsp) begin
    srst_q <= {2{~rst_dsp_n}};
  end

  // Test mode takes the synchronous reset from the port too, for scan control.
  assign lane_srst = test_mode ? {2{~dsp_rst_n}} : srst_q;

  // REGISTERS

  logic [5:0]       lane0_enable_h;
  logic [5:0]       lane1_enable_h;
  logic [5:0]       lane0_lock;
  logic [5:0]       lane1_lock;
  logic [1:0]       req_start;
  logic             req_write;
  logic [2:0]       req_chan;
  logic [3:0]       req_index;
  logic [31:0]      req_wdata;
  logic [3:0]       req_wstrb;
  logic [1:0]       req_done;
  logic [1:0]       req_error;
  logic [1:0][31:0] req_rdata;
  logic [1:0]       req_busy;
  logic [1:0]       dsp_ready_h;

  ahb_regs u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .lane0_enable (lane0_enable_h),
    .lane1_enable (lane1_enable_h),
    .lane0_lock   (lane0_lock),
    .lane1_lock   (lane1_lock),
    .req_start    (req_start),
    .req_write    (req_write),
    .req_chan     (req_chan),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .req_done     (req_done),
    .req_error    (req_error),
    .req_rdata    (req_rdata),
    .req_busy     (req_busy),
    .dsp_ready_h  (dsp_ready_h)
  );

  // CHANNEL ENABLES INTO CLK_DSP

  logic [11:0] enable_h;
  logic [11:0] enable_dsp;

  assign enable_h = {lane1_enable_h, lane0_enable_h};

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_enable_sync
    sync_2ff u_sync (
      .clk   (clk_dsp),
      .rst_n (rst_dsp_n),
      .d     (enable_h[bit_index]),
      .q     (enable_dsp[bit_index])
    );
  end

  // LANE 0

  logic        lane0_sweep_done;
  logic        lane0_reg_req;
  logic        lane0_reg_write;
  logic [2:0]  lane0_reg_chan;
  logic [3:0]  lane0_reg_index;
  logic [31:0] lane0_reg_wdata;
  logic [3:0]  lane0_reg_wstrb;
  logic        lane0_reg_ack;
  logic [31:0] lane0_reg_rdata;

  settings_bridge u_bridge0 (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .req_start   (req_start[0]),
    .req_write   (req_write),
    .req_chan    (req_chan),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_done    (req_done[0]),
    .req_error   (req_error[0]),
    .req_rdata   (req_rdata[0]),
    .req_busy    (req_busy[0]),
    .dsp_ready_h (dsp_ready_h[0]),
    .clk_dsp     (clk_dsp),
    .dsp_rst_n   (rst_dsp_n),
    .dsp_srst    (lane_srst[0]),
    .dsp_ready   (lane0_sweep_done),
    .reg_req     (lane0_reg_req),
    .reg_write   (lane0_reg_write),
    .reg_chan    (lane0_reg_chan),
    .reg_index   (lane0_reg_index),
    .reg_wdata   (lane0_reg_wdata),
    .reg_wstrb   (lane0_reg_wstrb),
    .reg_ack     (lane0_reg_ack),
    .reg_rdata   (lane0_reg_rdata)
  );

  dfe_lane #(
    .HB_TAPS (HB_TAPS)
  ) u_lane0 (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_n),
    .srst        (lane_srst[0]),
    .test_enable (scan_en),
    .in_data     (in0_data),
    .in_valid    (in0_valid),
    .in_ready    (in0_ready),
    .out_data    (out0_data),
    .out_valid   (out0_valid),
    .out_ready   (out0_ready),
    .err_data    (err0_data),
    .err_valid   (err0_valid),
    .err_ready   (err0_ready),
    .chan_enable (enable_dsp[5:0]),
    .lock        (lane0_lock),
    .sweep_done  (lane0_sweep_done),
    .reg_req     (lane0_reg_req),
    .reg_write   (lane0_reg_write),
    .reg_chan    (lane0_reg_chan),
    .reg_index   (lane0_reg_index),
    .reg_wdata   (lane0_reg_wdata),
    .reg_wstrb   (lane0_reg_wstrb),
    .reg_ack     (lane0_reg_ack),
    .reg_rdata   (lane0_reg_rdata)
  );

  // LANE 1

  logic        lane1_sweep_done;
  logic        lane1_reg_req;
  logic        lane1_reg_write;
  logic [2:0]  lane1_reg_chan;
  logic [3:0]  lane1_reg_index;
  logic [31:0] lane1_reg_wdata;
  logic [3:0]  lane1_reg_wstrb;
  logic        lane1_reg_ack;
  logic [31:0] lane1_reg_rdata;

  settings_bridge u_bridge1 (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .req_start   (req_start[1]),
    .req_write   (req_write),
    .req_chan    (req_chan),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_done    (req_done[1]),
    .req_error   (req_error[1]),
    .req_rdata   (req_rdata[1]),
    .req_busy    (req_busy[1]),
    .dsp_ready_h (dsp_ready_h[1]),
    .clk_dsp     (clk_dsp),
    .dsp_rst_n   (rst_dsp_n),
    .dsp_srst    (lane_srst[1]),
    .dsp_ready   (lane1_sweep_done),
    .reg_req     (lane1_reg_req),
    .reg_write   (lane1_reg_write),
    .reg_chan    (lane1_reg_chan),
    .reg_index   (lane1_reg_index),
    .reg_wdata   (lane1_reg_wdata),
    .reg_wstrb   (lane1_reg_wstrb),
    .reg_ack     (lane1_reg_ack),
    .reg_rdata   (lane1_reg_rdata)
  );

  dfe_lane #(
    .HB_TAPS (HB_TAPS)
  ) u_lane1 (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_n),
    .srst        (lane_srst[1]),
    .test_enable (scan_en),
    .in_data     (in1_data),
    .in_valid    (in1_valid),
    .in_ready    (in1_ready),
    .out_data    (out1_data),
    .out_valid   (out1_valid),
    .out_ready   (out1_ready),
    .err_data    (err1_data),
    .err_valid   (err1_valid),
    .err_ready   (err1_ready),
    .chan_enable (enable_dsp[11:6]),
    .lock        (lane1_lock),
    .sweep_done  (lane1_sweep_done),
    .reg_req     (lane1_reg_req),
    .reg_write   (lane1_reg_write),
    .reg_chan    (lane1_reg_chan),
    .reg_index   (lane1_reg_index),
    .reg_wdata   (lane1_reg_wdata),
    .reg_wstrb   (lane1_reg_wstrb),
    .reg_ack     (lane1_reg_ack),
    .reg_rdata   (lane1_reg_rdata)
  );

  // SCAN

  // tied low until scan insertion
  assign scan_out = '0;

endmodule
