// Wire delay on the inputs of both DSP_READY synchronizers for the short-pulse race check.
module ready_wire_model;

  // The first stage takes, at each hclk edge, the value its input had delay_ns earlier. It is
  // corrected just after the edge, and only while the synchronizer is out of reset, so the
  // reset still acts at once.
  real        delay_ns = 3.0;
  bit         active = 1'b0;
  int         corrections = 0;
  logic [1:0] late = '0;
  wire  [1:0] ready_wire = {quillback_dfe_tb.dut.u_bridge1.u_ready_sync.d, quillback_dfe_tb.dut.u_bridge0.u_ready_sync.d};
  wire  [1:0] sync_rst_n = {quillback_dfe_tb.dut.u_bridge1.u_ready_sync.rst_n, quillback_dfe_tb.dut.u_bridge0.u_ready_sync.rst_n};

  always @(ready_wire) late <= #(delay_ns) ready_wire;

  always @(posedge quillback_dfe_tb.hclk) begin
    logic [1:0] taken;
    logic [1:0] released;
    if (active) begin
      taken = late;
      released = sync_rst_n;
      #(0.001);
      released &= sync_rst_n;
      if (released[0] && quillback_dfe_tb.dut.u_bridge0.u_ready_sync.stage1_q != taken[0]) begin
        quillback_dfe_tb.dut.u_bridge0.u_ready_sync.stage1_q = taken[0];
        corrections++;
      end
      if (released[1] && quillback_dfe_tb.dut.u_bridge1.u_ready_sync.stage1_q != taken[1]) begin
        quillback_dfe_tb.dut.u_bridge1.u_ready_sync.stage1_q = taken[1];
        corrections++;
      end
    end
  end

  function automatic void start();
    void'($value$plusargs("ready_wire_ns=%f", delay_ns));
    late = ready_wire;
    active = delay_ns > 0.0;
    $display("INFO dsp_pulse_short: %0.1f ns on the DSP_READY synchronizer inputs", active ? delay_ns : 0.0);
  endfunction

  function automatic void stop();
    active = 1'b0;
    $display("INFO dsp_pulse_short: first synchronizer stage corrected %0d times", corrections);
  endfunction

endmodule
