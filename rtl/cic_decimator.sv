// Two-stage CIC decimator on I and Q with live and shadow state.
module cic_decimator
  import dfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      srst,
  input  logic                      test_enable,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_repeat,
  input  logic signed [IN_W-1:0]    in_i,
  input  logic signed [IN_W-1:0]    in_q,
  input  logic [1:0]                cfg_ratio,
  input  logic                      ctx_load,
  input  logic [CIC_STATE_BITS-1:0] ctx_load_data,
  output logic [CIC_STATE_BITS-1:0] ctx_shadow,
  output logic                      out_valid,
  output logic                      out_first,
  output logic                      out_repeat,
  output logic signed [HB_W-1:0]    out_i,
  output logic signed [HB_W-1:0]    out_q
);

  // INTEGRATOR STAGE
  logic signed [CIC_W-1:0] int1_i;
  logic signed [CIC_W-1:0] int1_q;
  logic [1:0]              phase;
  logic [1:0]              ratio;         // CIC_RATIO of the burst in this stage
  logic signed [CIC_W-1:0] int1_i_shadow;
  logic signed [CIC_W-1:0] int1_q_shadow;
  logic [1:0]              phase_shadow;

  logic                    take_shadow_int;
  logic signed [CIC_W-1:0] int1_i_src;
  logic signed [CIC_W-1:0] int1_q_src;
  logic [1:0]              phase_src;
  logic [1:0]              ratio_now;
  logic [1:0]              last_phase;
  logic                    dump;          // sample closes a decimation period

  assign take_shadow_int = in_first & ~in_repeat;
  assign int1_i_src = take_shadow_int ? int1_i_shadow : int1_i;
  assign int1_q_src = take_shadow_int ? int1_q_shadow : int1_q;
  assign phase_src = take_shadow_int ? phase_shadow : phase;
  assign ratio_now = in_first ? cfg_ratio : ratio;

  always_comb begin
    case (ratio_now)
      2'd0:    last_phase = 2'd0;
      2'd1:    last_phase = 2'd1;
      default: last_phase = 2'd3;
    endcase
  end

  assign dump = (phase_src == last_phase);

  // An empty slot adds zero, so that the only mux ahead of the adder is the swap.
  logic signed [CIC_W-1:0] step_i;
  logic signed [CIC_W-1:0] step_q;

  assign step_i = in_valid ? CIC_W'(in_i) : '0;
  assign step_q = in_valid ? CIC_W'(in_q) : '0;

  always_ff @(posedge clk) begin
    ratio <= ratio_now;
    int1_i <= int1_i_src + step_i;
    int1_q <= int1_q_src + step_q;
    if (in_valid) begin
      phase <= dump ? 2'd0 : phase_src + 2'd1;
    end else begin
      phase <= phase_src;
    end
  end

  logic gclk_int;

  clock_gate u_gate_int (
    .clk        (clk),
    .enable     (ctx_load | in_first),
    .test_enable(test_enable),
    .gclk       (gclk_int)
  );

  always_ff @(posedge gclk_int) begin
    if (in_first) begin
      int1_i_shadow <= int1_i;
      int1_q_shadow <= int1_q;
      phase_shadow <= phase;
    end else begin
      int1_i_shadow <= ctx_load_data[CIC_INT1_I_LSB +: CIC_W];
      int1_q_shadow <= ctx_load_data[CIC_INT1_Q_LSB +: CIC_W];
      phase_shadow <= ctx_load_data[CIC_PHASE_LSB +: 2];
    end
  end

  // The swap flag of the next stage is registered here, and kept apart from the tokens of
  // the other units, which synthesis would otherwise merge into one heavily loaded flip-flop.
  logic int_valid;
  logic int_first;
  logic int_repeat;
  logic int_swap_i;                                   // a copy for I and one for Q
  logic int_swap_q;
  logic int_dump;

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      int_valid <= 1'b0;
      int_first <= 1'b0;
      int_repeat <= 1'b0;
      int_dump <= 1'b0;
    end else begin
      int_valid <= in_valid;
      int_first <= in_first;
      int_repeat <= in_repeat;
      int_dump <= dump;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      int_swap_i <= 1'b0;
    end else begin
      int_swap_i <= in_first & ~in_repeat;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      int_swap_q <= 1'b0;
    end else begin
      int_swap_q <= in_first & ~in_repeat;
    end
  end

  // COMB STAGE
  // acc holds int2 - d1, the second integrator since the last output, which is all
  // the first comb ever reads. It is cleared when a sample is dumped.
  logic signed [CIC_W-1:0] acc_i;
  logic signed [CIC_W-1:0] acc_q;
  logic signed [CIC_W-1:0] d2_i;
  logic signed [CIC_W-1:0] d2_q;
  logic signed [CIC_W-1:0] acc_i_shadow;
  logic signed [CIC_W-1:0] acc_q_shadow;
  logic signed [CIC_W-1:0] d2_i_shadow;
  logic signed [CIC_W-1:0] d2_q_shadow;

  logic signed [CIC_W-1:0] acc_i_src;
  logic signed [CIC_W-1:0] acc_q_src;
  logic signed [CIC_W-1:0] d2_i_src;
  logic signed [CIC_W-1:0] d2_q_src;
  logic signed [CIC_W-1:0] comb1_i;
  logic signed [CIC_W-1:0] comb1_q;

  assign acc_i_src = int_swap_i ? acc_i_shadow : acc_i;
  assign acc_q_src = int_swap_q ? acc_q_shadow : acc_q;
  assign d2_i_src = int_swap_i ? d2_i_shadow : d2_i;
  assign d2_q_src = int_swap_q ? d2_q_shadow : d2_q;

  assign comb1_i = acc_i_src + int1_i;
  assign comb1_q = acc_q_src + int1_q;

  always_ff @(posedge clk) begin
    if (int_valid && int_dump) begin
      acc_i <= '0;
      acc_q <= '0;
      d2_i <= comb1_i;
      d2_q <= comb1_q;
    end else if (int_valid) begin
      acc_i <= comb1_i;
      acc_q <= comb1_q;
      d2_i <= d2_i_src;
      d2_q <= d2_q_src;
    end else begin
      acc_i <= acc_i_src;
      acc_q <= acc_q_src;
      d2_i <= d2_i_src;
      d2_q <= d2_q_src;
    end
  end

  logic gclk_comb;

  clock_gate u_gate_comb (
    .clk        (clk),
    .enable     (ctx_load | int_first),
    .test_enable(test_enable),
    .gclk       (gclk_comb)
  );

  always_ff @(posedge gclk_comb) begin
    if (int_first) begin
      acc_i_shadow <= acc_i;
      acc_q_shadow <= acc_q;
      d2_i_shadow <= d2_i;
      d2_q_shadow <= d2_q;
    end else begin
      acc_i_shadow <= ctx_load_data[CIC_ACC_I_LSB +: CIC_W];
      acc_q_shadow <= ctx_load_data[CIC_ACC_Q_LSB +: CIC_W];
      d2_i_shadow <= ctx_load_data[CIC_D2_I_LSB +: CIC_W];
      d2_q_shadow <= ctx_load_data[CIC_D2_Q_LSB +: CIC_W];
    end
  end

  // The second comb takes one more stage. Only a dumped sample needs it, and after a dump
  // d2 holds the first comb output, so only the old d2 is kept.
  logic signed [CIC_W-1:0] delay_i;                   // d2 before the dump
  logic signed [CIC_W-1:0] delay_q;
  logic [1:0]              last_ratio;
  logic                    last_valid;
  logic                    last_first;
  logic                    last_repeat;

  always_ff @(posedge clk) begin
    delay_i <= d2_i_src;
    delay_q <= d2_q_src;
    last_ratio <= ratio;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      last_valid <= 1'b0;
      last_first <= 1'b0;
      last_repeat <= 1'b0;
    end else begin
      last_valid <= int_valid & int_dump;
      last_first <= int_first;
      last_repeat <= int_repeat;
    end
  end

  // OUTPUT SCALING
  // The gain is R squared, so the comb output is taken at a fixed scale of four times the input.
  logic signed [CIC_W-1:0] comb2_i;
  logic signed [CIC_W-1:0] comb2_q;

  assign comb2_i = d2_i - delay_i;
  assign comb2_q = d2_q - delay_q;

  always_ff @(posedge clk) begin
    case (last_ratio)
      2'd0: begin
        out_i <= {comb2_i[13:0], 2'b00};
        out_q <= {comb2_q[13:0], 2'b00};
      end
      2'd1: begin
        out_i <= comb2_i[15:0];
        out_q <= comb2_q[15:0];
      end
      default: begin
        out_i <= comb2_i[17:2];
        out_q <= comb2_q[17:2];
      end
    endcase
  end

  (* keep *) always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_repeat <= 1'b0;
    end else begin
      out_valid <= last_valid;
      out_first <= last_first;
      out_repeat <= last_repeat;
    end
  end

  // CONTEXT READ-BACK
  assign ctx_shadow[CIC_INT1_I_LSB +: CIC_W] = int1_i_shadow;
  assign ctx_shadow[CIC_INT1_Q_LSB +: CIC_W] = int1_q_shadow;
  assign ctx_shadow[CIC_PHASE_LSB +: 2] = phase_shadow;
  assign ctx_shadow[CIC_ACC_I_LSB +: CIC_W] = acc_i_shadow;
  assign ctx_shadow[CIC_ACC_Q_LSB +: CIC_W] = acc_q_shadow;
  assign ctx_shadow[CIC_D2_I_LSB +: CIC_W] = d2_i_shadow;
  assign ctx_shadow[CIC_D2_Q_LSB +: CIC_W] = d2_q_shadow;

endmodule
