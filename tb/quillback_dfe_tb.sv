`timescale 1ns/1ps

module quillback_dfe_tb;

  // LIMITS AND CONSTANTS
  localparam int LANES = 2;
  localparam int CHANNELS = 6;
  localparam int SETTINGS_WORDS = 16;
  localparam int CASE_SETTINGS = 8;           // words a channel in settings.hex
  localparam int MAX_INPUT = 16384;
  localparam int MAX_OUTPUT = 16384;
  localparam int ERR_DEPTH = 4096;
  localparam int MAX_XFERS = 128;
  localparam int AHB_TIMEOUT = 400;           // hclk cycles in one data phase
  localparam int HANG_CYCLES = 2000;          // clk_dsp cycles without stream progress
  localparam int RELEASE_EDGES = 28;          // clk_dsp edge after dsp_rst_n rises at which the ready ports rise
  localparam int TEST_RELEASE_EDGES = 25;     // the same with test_mode at 1
  localparam int FRAME_CYCLES = 18;
  localparam int ROUND_CYCLES = CHANNELS * FRAME_CYCLES;
  localparam int DISABLE_CYCLES = 3 * FRAME_CYCLES;  // a disabled channel's buffered samples are gone after this
  localparam int TEST_RESET_OFFSET = 300;     // clk_dsp cycles of traffic before a test-mode reset

  // Lock bit timing. The lane's lock output changes LOCK_FILTER_CYCLES clk_dsp edges after the
  // edge that accepts the error word, and reaches STATUS within LOCK_STATUS_HCLK hclk cycles of
  // changing. One more hclk cycle covers the data phase of the read that returns it.
  localparam int LOCK_FILTER_CYCLES = 4;      // loop filter latency, follows its pipeline depth
  localparam int LOCK_STATUS_HCLK = 4;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RUN_LIMIT_NS = 1.5e6;
  localparam real DRIVE_DELAY = 1.0;          // AHB inputs change this long after the hclk edge

  localparam logic [31:0] ID_VALUE = 32'h51DF_E001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_3F3F;
  localparam logic [31:0] STATUS_LOCKS = 32'h0000_3F3F;
  localparam int DSP_READY_BIT = 24;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [2:0] BURST_INCR4 = 3'b011;

  localparam int RESP_NONE = 0;               // not taken by this slave
  localparam int RESP_OKAY = 1;
  localparam int RESP_ERROR = 2;
  localparam int RESP_ABORT = 3;              // cut short by hresetn

  localparam int CHECK_EXACT = 0;             // bit-exact and complete
  localparam int CHECK_PREFIX = 1;            // bit-exact as far as it goes
  localparam int CHECK_COUNT = 2;             // counted only

  // CLOCKS
  real  dsp_period = 7.293;
  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", dsp_period));
    high = $floor(dsp_period * 500.0) / 1000.0;
    forever begin
      #(dsp_period - high) clk_dsp = 1'b1;
      #(high) clk_dsp = 1'b0;
    end
  end

  // Offset hclk by 3 ns so that the two clocks do not share their first edges.
  initial begin
    #(3.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DUT PORTS
  logic                   dsp_rst_n = 1'b0;
  logic [LANES-1:0][31:0] in_data = '0;
  logic [LANES-1:0]       in_valid = '0;
  wire  [LANES-1:0]       in_ready;
  wire  [LANES-1:0][31:0] out_data;
  wire  [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready = '0;
  logic [LANES-1:0][31:0] err_data = '0;
  logic [LANES-1:0]       err_valid = '0;
  wire  [LANES-1:0]       err_ready;

  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [2:0]  hburst = BURST_SINGLE;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The block is the only slave on this bus and drives its ready.
  assign hready = hreadyout;

  quillback_dfe dut (
    .clk_dsp   (clk_dsp),
    .dsp_rst_n (dsp_rst_n),
    .in0_data  (in_data[0]),
    .in0_valid (in_valid[0]),
    .in0_ready (in_ready[0]),
    .in1_data  (in_data[1]),
    .in1_valid (in_valid[1]),
    .in1_ready (in_ready[1]),
    .out0_data (out_data[0]),
    .out0_valid(out_valid[0]),
    .out0_ready(out_ready[0]),
    .out1_data (out_data[1]),
    .out1_valid(out_valid[1]),
    .out1_ready(out_ready[1]),
    .err0_data (err_data[0]),
    .err0_valid(err_valid[0]),
    .err0_ready(err_ready[0]),
    .err1_data (err_data[1]),
    .err1_valid(err_valid[1]),
    .err1_ready(err_ready[1]),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string test_name = "";
  bit    failed = 1'b0;
  bit    bench_armed = 1'b0;                // outputs are judged only once reset has acted
  int    dsp_reset_count = 0;

  // Each concurrent step forks its first branch with join_none and then waits for this flag.
  // A fork ... join loses its sync variable in Verilator when the inlined initial block is split
  // into several C++ functions. The forks never nest, so they share one flag.
  bit    forked_done = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    end
    failed = 1'b1;
    $finish(0);
  endfunction

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog, run %s still going after %0.0f ns", test_name, RUN_LIMIT_NS));
  end

  // CASE FILES
  logic [31:0] settings_file [CASE_SETTINGS * CHANNELS * LANES];
  logic [31:0] control_file [1];
  logic [31:0] counts_file [26];
  logic [31:0] lock_file [1];
  logic [31:0] change_file [64];
  logic [31:0] in0_file [MAX_INPUT];
  logic [31:0] in1_file [MAX_INPUT];
  logic [31:0] exp_file [MAX_OUTPUT];
  logic [31:0] late_file [MAX_OUTPUT];
  logic [31:0] err_file [MAX_OUTPUT];

  string case_name = "";
  string need_name [6] = '{"settings.hex", "control.hex", "counts.hex", "in0.hex", "in1.hex", "exp.hex"};
  bit    late_loaded = 1'b0;
  bit    lock_loaded = 1'b0;
  bit    change_loaded = 1'b0;
  int    in_total [LANES];
  int    exp_total [LANES][CHANNELS];
  int    exp_base [LANES][CHANNELS];
  int    err_total [LANES][CHANNELS];
  int    err_base [LANES][CHANNELS];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic void need_file(input string path);
    if (!file_exists(path)) fail({"missing vector file ", path});
  endfunction

  task automatic load_case(input string name);
    int exp_sum;
    int err_sum;
    case_name = name;
    foreach (need_name[i]) need_file(case_path(name, need_name[i]));
    foreach (exp_file[i]) exp_file[i] = 32'hFFFF_FFFF;
    foreach (in0_file[i]) in0_file[i] = '0;
    foreach (in1_file[i]) in1_file[i] = '0;
    foreach (err_file[i]) err_file[i] = '0;
    $readmemh(case_path(name, "settings.hex"), settings_file);
    $readmemh(case_path(name, "control.hex"), control_file);
    $readmemh(case_path(name, "counts.hex"), counts_file);
    lock_loaded = file_exists(case_path(name, "lock.hex"));
    if (lock_loaded) $readmemh(case_path(name, "lock.hex"), lock_file);
    for (int lane = 0; lane < LANES; lane++) begin
      in_total[lane] = int'(counts_file[lane]);
      if (in_total[lane] > MAX_INPUT) fail($sformatf("case %s: lane %0d has %0d input words", name, lane, in_total[lane]));
    end
    if (in_total[0] > 0) $readmemh(case_path(name, "in0.hex"), in0_file);
    if (in_total[1] > 0) $readmemh(case_path(name, "in1.hex"), in1_file);

    // Offsets of every channel in exp.hex and err.hex
    exp_sum = 0;
    err_sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        exp_total[lane][ch] = int'(counts_file[2 + 6 * lane + ch]);
        err_total[lane][ch] = int'(counts_file[14 + 6 * lane + ch]);
        exp_base[lane][ch] = exp_sum;
        err_base[lane][ch] = err_sum;
        if (err_total[lane][ch] != 0 && err_total[lane][ch] != exp_total[lane][ch]) begin
          fail($sformatf("case %s: lane %0d ch %0d has %0d outputs but %0d error words", name, lane, ch,
                         exp_total[lane][ch], err_total[lane][ch]));
        end
        exp_sum += exp_total[lane][ch];
        err_sum += err_total[lane][ch];
      end
    end
    if (exp_sum >= MAX_OUTPUT) fail($sformatf("case %s: %0d expected outputs", name, exp_sum));
    if (exp_sum > 0) $readmemh(case_path(name, "exp.hex"), exp_file);
    if (err_sum > 0) begin
      need_file(case_path(name, "err.hex"));
      $readmemh(case_path(name, "err.hex"), err_file);
    end

    // Output words have bit 31 clear, so the fill value marks a short or long exp.hex.
    for (int i = 0; i < exp_sum; i++) begin
      if (exp_file[i][31]) fail($sformatf("case %s: exp.hex is shorter than counts.hex says (%0d)", name, exp_sum));
    end
    if (exp_file[exp_sum] != 32'hFFFF_FFFF) fail($sformatf("case %s: exp.hex is longer than %0d words", name, exp_sum));

    late_loaded = 1'b0;
    if (file_exists(case_path(name, "exp_late.hex"))) begin
      foreach (late_file[i]) late_file[i] = 32'hFFFF_FFFF;
      $readmemh(case_path(name, "exp_late.hex"), late_file);
      late_loaded = 1'b1;
    end
    change_loaded = file_exists(case_path(name, "change.hex"));
    if (change_loaded) $readmemh(case_path(name, "change.hex"), change_file);
    $display("INFO case %s: %0d and %0d input words, %0d outputs, %0d error words", name,
             in_total[0], in_total[1], exp_sum, err_sum);
  endtask

  // Offer order: the file order, or each channel's words in blocks of one burst
  bit block_order = 1'b0;
  int offer_index [LANES][MAX_INPUT];

  function automatic logic [31:0] file_word(input int lane, input int index);
    if (index < 0 || index >= MAX_INPUT) return '0;
    return lane == 0 ? in0_file[index] : in1_file[index];
  endfunction

  function automatic logic [31:0] input_word(input int lane, input int position);
    if (position < 0 || position >= MAX_INPUT) return '0;
    return file_word(lane, block_order ? offer_index[lane][position] : position);
  endfunction

  function automatic int word_group(input logic [31:0] word);
    return int'(word[30:28]) < CHANNELS ? int'(word[30:28]) : CHANNELS;
  endfunction

  // Keeps the order within every channel and sends tags 6 and 7 last.
  function automatic void build_block_order();
    int next [CHANNELS + 1];
    int left [CHANNELS + 1];
    int position;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group <= CHANNELS; group++) begin
        next[group] = 0;
        left[group] = 0;
      end
      for (int i = 0; i < in_total[lane]; i++) left[word_group(file_word(lane, i))]++;
      position = 0;
      while (position < in_total[lane]) begin
        int last_group;
        last_group = position + left[CHANNELS] < in_total[lane] ? CHANNELS - 1 : CHANNELS;
        for (int group = 0; group <= last_group; group++) begin
          int block;
          block = 0;
          while (left[group] > 0 && (block < 16 || group == CHANNELS)) begin
            if (word_group(file_word(lane, next[group])) == group) begin
              offer_index[lane][position] = next[group];
              position++;
              block++;
              left[group]--;
            end
            next[group]++;
          end
        end
      end
    end
  endfunction

  // STREAM STATE
  bit      stream_on = 1'b0;
  bit      valid_gaps = 1'b0;
  bit      out_stall = 1'b0;
  bit      free_outputs = 1'b0;              // take outputs of any channel without comparing
  int      in_next [LANES];
  int      in_stop [LANES];
  int      accepted [LANES];
  int      got [LANES][CHANNELS];
  int      check_mode [LANES][CHANNELS];
  bit      main_alive [LANES][CHANNELS];
  bit      late_alive [LANES][CHANNELS];
  logic [31:0] err_fifo [LANES][ERR_DEPTH];
  int      err_head [LANES];
  int      err_tail [LANES];
  int      err_accepted [LANES];
  realtime err_accept_time [LANES];
  int      idle_cycles = 0;
  int      stream_epoch = 0;                 // counts restarts of the streams
  int      driven_epoch [LANES];
  logic [15:0] gap_lfsr [LANES];
  bit      out_waiting [LANES];
  logic [31:0] out_waiting_word [LANES];
  int      out_waiting_reset [LANES];

  // Throughput figures of the saturated window
  bit      measure_on = 1'b0;
  bit      saturated [LANES];
  bit      ready_before [LANES];
  int      rise_count [LANES];
  int      longest_interval [LANES];
  realtime first_rise_time [LANES];
  realtime last_rise_time [LANES];
  int      first_rise_accepted [LANES];
  int      last_rise_accepted [LANES];

  // Reset release timing
  bit      sweep_watch = 1'b0;
  int      sweep_edges = 0;
  int      sweep_first = -1;                 // edge at which the first ready port rose
  int      sweep_result = 0;                 // edge at which the last one rose

  function automatic void error_push(input int lane, input logic [31:0] word);
    if (err_tail[lane] - err_head[lane] >= ERR_DEPTH) fail($sformatf("error return queue of lane %0d overflows", lane));
    err_fifo[lane][err_tail[lane] % ERR_DEPTH] = word;
    err_tail[lane]++;
  endfunction

  function automatic void take_output(input int lane, input logic [31:0] word);
    int ch;
    int index;
    bit main_ok;
    bit late_ok;
    ch = int'(word[30:28]);
    if (word[31]) fail($sformatf("lane %0d output %08h has bit 31 set", lane, word));
    if (ch >= CHANNELS) fail($sformatf("lane %0d output %08h carries channel tag %0d", lane, word, ch));
    if (free_outputs || check_mode[lane][ch] == CHECK_COUNT) begin
      got[lane][ch]++;
      return;
    end
    if (got[lane][ch] >= exp_total[lane][ch]) begin
      fail($sformatf("lane %0d ch %0d: extra output %08h, %0d expected", lane, ch, word, exp_total[lane][ch]));
    end
    index = exp_base[lane][ch] + got[lane][ch];
    main_ok = word == exp_file[index];
    late_ok = late_loaded && word == late_file[index];
    main_alive[lane][ch] &= main_ok;
    late_alive[lane][ch] &= late_ok;
    if (!main_alive[lane][ch] && !late_alive[lane][ch]) begin
      fail($sformatf("case %s lane %0d ch %0d output %0d is %08h, expected %08h", case_name, lane, ch,
                     got[lane][ch], word, exp_file[index]));
    end
    if (err_total[lane][ch] > 0) error_push(lane, err_file[err_base[lane][ch] + got[lane][ch]]);
    got[lane][ch]++;
  endfunction

  // STREAM DRIVERS AND MONITORS
  always @(posedge clk_dsp) begin
    bit progress;
    progress = 1'b0;
    if (sweep_watch) begin
      sweep_edges++;
      if (sweep_first < 0 && (|in_ready || |err_ready)) sweep_first = sweep_edges - 1;
      if (&in_ready && &err_ready) begin
        sweep_watch = 1'b0;
        sweep_result = sweep_edges - 1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench_armed && !dsp_rst_n && (in_ready[lane] || out_valid[lane] || err_ready[lane])) begin
        fail($sformatf("lane %0d ready or valid output is 1 while dsp_rst_n is 0", lane));
      end

      // Input side
      if (in_valid[lane] && in_ready[lane]) begin
        in_next[lane]++;
        accepted[lane]++;
        progress = 1'b1;
      end

      // Output side
      if (bench_armed && out_waiting[lane] && out_waiting_reset[lane] == dsp_reset_count) begin
        if (!out_valid[lane] || out_data[lane] != out_waiting_word[lane]) begin
          fail($sformatf("lane %0d output word %08h withdrawn before it was taken", lane, out_waiting_word[lane]));
        end
      end
      out_waiting[lane] = bench_armed && out_valid[lane] && !out_ready[lane];
      out_waiting_word[lane] = out_data[lane];
      out_waiting_reset[lane] = dsp_reset_count;
      if (bench_armed && out_valid[lane] && out_ready[lane]) begin
        take_output(lane, out_data[lane]);
        progress = 1'b1;
      end

      // Error returns
      if (err_valid[lane] && err_ready[lane]) begin
        err_head[lane]++;
        err_accepted[lane]++;
        err_accept_time[lane] = $realtime;
        progress = 1'b1;
      end

      // Throughput window. It closes one round of bursts before the end of the input, because the
      // last words wait for their own channel's burst rather than for the next frame.
      if (measure_on) begin
        if (in_valid[lane] && !in_ready[lane]) saturated[lane] = 1'b1;
        if (saturated[lane] && in_ready[lane] && !ready_before[lane] && in_next[lane] < in_total[lane] - 16 * CHANNELS) begin
          if (rise_count[lane] == 0) begin
            first_rise_time[lane] = $realtime;
            first_rise_accepted[lane] = accepted[lane];
          end else begin
            int interval;
            interval = $rtoi(($realtime - last_rise_time[lane]) / dsp_period + 0.5);
            if (interval > longest_interval[lane]) longest_interval[lane] = interval;
          end
          last_rise_time[lane] = $realtime;
          last_rise_accepted[lane] = accepted[lane];
          rise_count[lane]++;
        end
        ready_before[lane] = in_ready[lane];
      end

      // Drive the next cycle
      gap_lfsr[lane] = {gap_lfsr[lane][14:0], gap_lfsr[lane][15] ^ gap_lfsr[lane][13] ^ gap_lfsr[lane][12] ^ gap_lfsr[lane][10]};
      // A word on offer stays until taken, unless the streams restarted behind a reset.
      if (!(in_valid[lane] && !in_ready[lane]) || driven_epoch[lane] != stream_epoch) begin
        in_valid[lane] <= stream_on && in_next[lane] < in_stop[lane] && !(valid_gaps && gap_lfsr[lane][1:0] == 2'b00);
        in_data[lane] <= input_word(lane, in_next[lane]);
        driven_epoch[lane] = stream_epoch;
      end
      out_ready[lane] <= !out_stall;
      err_valid[lane] <= err_tail[lane] != err_head[lane];
      err_data[lane] <= err_fifo[lane][err_head[lane] % ERR_DEPTH];
    end

    idle_cycles = progress || !stream_on || !work_pending() ? 0 : idle_cycles + 1;
    if (idle_cycles > HANG_CYCLES) fail({$sformatf("no stream progress for %0d clk_dsp cycles: ", HANG_CYCLES), progress_summary()});
  end

  function automatic bit work_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_next[lane] < in_stop[lane]) return 1'b1;
      if (err_tail[lane] != err_head[lane]) return 1'b1;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!free_outputs && check_mode[lane][ch] == CHECK_EXACT && got[lane][ch] < exp_total[lane][ch]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string progress_summary();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf("lane %0d in %0d/%0d out", lane, in_next[lane], in_total[lane])};
      for (int ch = 0; ch < CHANNELS; ch++) text = {text, $sformatf(" %0d/%0d", got[lane][ch], exp_total[lane][ch])};
      text = {text, $sformatf(" err left %0d; ", err_tail[lane] - err_head[lane])};
    end
    return text;
  endfunction

  function automatic void stream_reset();
    stream_on = 1'b0;
    stream_epoch++;
    for (int lane = 0; lane < LANES; lane++) begin
      in_next[lane] = 0;
      in_stop[lane] = in_total[lane];
      accepted[lane] = 0;
      err_head[lane] = 0;
      err_tail[lane] = 0;
      err_accepted[lane] = 0;
      gap_lfsr[lane] = 16'hACE1 ^ 16'(lane * 16'h3C5A);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        got[lane][ch] = 0;
        check_mode[lane][ch] = CHECK_EXACT;
        main_alive[lane][ch] = 1'b1;
        late_alive[lane][ch] = late_loaded;
      end
    end
  endfunction

  function automatic bit traffic_complete();
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_next[lane] < in_total[lane]) return 1'b0;
      if (err_tail[lane] != err_head[lane]) return 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (check_mode[lane][ch] == CHECK_EXACT && got[lane][ch] < exp_total[lane][ch]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic start_traffic();
    stream_on = 1'b1;
  endtask

  // Waits for every input, output and error word of the case, then for stray words.
  task automatic wait_traffic_done(input string what);
    while (!traffic_complete()) @(posedge clk_dsp);
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] != in_total[lane]) begin
        fail($sformatf("%s: lane %0d accepted %0d of %0d input words", what, lane, accepted[lane], in_total[lane]));
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (check_mode[lane][ch] == CHECK_EXACT && got[lane][ch] != exp_total[lane][ch]) begin
          fail($sformatf("%s: lane %0d ch %0d gave %0d outputs, %0d expected", what, lane, ch,
                         got[lane][ch], exp_total[lane][ch]));
        end
      end
    end
    $display("INFO %s: every output bit-exact, counts %s", what, count_summary());
  endtask

  function automatic string count_summary();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf("lane %0d", lane)};
      for (int ch = 0; ch < CHANNELS; ch++) text = {text, $sformatf(" %0d", got[lane][ch])};
      if (lane == 0) text = {text, ", "};
    end
    return text;
  endfunction

  // AHB MASTER
  logic [11:0] xfer_addr [MAX_XFERS];
  bit          xfer_write [MAX_XFERS];
  logic [2:0]  xfer_size [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [1:0]  xfer_trans [MAX_XFERS];
  bit          xfer_sel [MAX_XFERS];
  logic [2:0]  xfer_burst [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  int          xfer_resp [MAX_XFERS];
  int          xfer_waits [MAX_XFERS];
  realtime     xfer_end [MAX_XFERS];
  int          xfer_count = 0;
  int          ahb_waits_now = 0;
  bit          ahb_busy = 1'b0;
  realtime     ahb_drive_time = -1.0;

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  function automatic void xfer_add(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                   input logic [31:0] wdata, input logic [1:0] trans = TRANS_NONSEQ,
                                   input bit sel = 1'b1, input logic [2:0] burst = BURST_SINGLE);
    if (xfer_count >= MAX_XFERS) fail("too many AHB transfers in one sequence");
    xfer_addr[xfer_count] = addr;
    xfer_write[xfer_count] = write;
    xfer_size[xfer_count] = size;
    xfer_wdata[xfer_count] = wdata;
    xfer_trans[xfer_count] = trans;
    xfer_sel[xfer_count] = sel;
    xfer_burst[xfer_count] = burst;
    xfer_count++;
  endfunction

  function automatic void ahb_drive(input int index);
    if (index < xfer_count) begin
      hsel = xfer_sel[index];
      haddr = xfer_addr[index];
      htrans = xfer_trans[index];
      hwrite = xfer_write[index];
      hsize = xfer_size[index];
      hburst = xfer_burst[index];
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
      hburst = BURST_SINGLE;
    end
  endfunction

  // Runs the transfer list with pipelined address phases. Inputs change just after an hclk edge and
  // the slave outputs are sampled at the falling edge, where they are stable for the coming edge.
  task automatic ahb_run();
    int issue;
    int data;
    int waits;
    issue = 0;
    data = -1;
    waits = 0;
    ahb_busy = 1'b1;
    for (int i = 0; i < xfer_count; i++) xfer_resp[i] = RESP_NONE;
    if (ahb_drive_time != $realtime) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_drive(issue);
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        for (int i = 0; i < xfer_count; i++) begin
          if (i == data || i >= issue) xfer_resp[i] = RESP_ABORT;
        end
        ahb_drive(xfer_count);
        ahb_waits_now = 0;
        ahb_busy = 1'b0;
        return;
      end
      if (!hready) begin
        waits++;
        ahb_waits_now = waits;
        if (waits > AHB_TIMEOUT) fail($sformatf("AHB data phase at %03h hangs for %0d hclk cycles", xfer_addr[data], waits));
        continue;
      end
      if (data >= 0) begin
        xfer_rdata[data] = hrdata;
        xfer_resp[data] = hresp ? RESP_ERROR : RESP_OKAY;
        xfer_waits[data] = waits;
        xfer_end[data] = $realtime + HCLK_PERIOD / 2.0;
      end
      data = -1;
      if (issue < xfer_count) begin
        if (xfer_sel[issue] && xfer_trans[issue][1]) data = issue;
        issue++;
      end
      waits = 0;
      ahb_waits_now = 0;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hwdata = data >= 0 ? xfer_wdata[data] : 32'h0;
      ahb_drive(issue);
      if (data < 0 && issue >= xfer_count) break;
    end
    ahb_drive_time = $realtime;
    ahb_busy = 1'b0;
  endtask

  // AHB protocol checks
  bit ahb_error_first = 1'b0;

  always @(posedge hclk) begin
    if (bench_armed) begin
      if (!hresetn) begin
        if (!hreadyout) fail("hreadyout is 0 during hresetn");
        ahb_error_first = 1'b0;
      end else begin
        if (ahb_error_first && !(hresp && hreadyout)) fail("ERROR response is not completed in its second cycle");
        if (!ahb_error_first && hresp && hreadyout) fail("ERROR response without its first cycle");
        ahb_error_first = hresp && !hreadyout;
      end
    end
  end

  // REGISTER ACCESS
  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "cut by hresetn";
      default: return "not taken";
    endcase
  endfunction

  function automatic logic [11:0] settings_address(input int lane, input int ch, input int index);
    return 12'h400 + 12'(lane) * 12'h200 + 12'(ch) * 12'h040 + 12'(index) * 12'h004;
  endfunction

  function automatic logic [31:0] error_word(input int ch, input int timing, input int carrier);
    logic [13:0] timing_bits;
    logic [13:0] carrier_bits;
    timing_bits = 14'(timing);
    carrier_bits = 14'(carrier);
    return {1'b0, 3'(ch), carrier_bits, timing_bits};
  endfunction

  function automatic logic [3:0] lane_mask(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      SIZE_BYTE: return 4'b0001 << offset;
      SIZE_HALF: return 4'b0011 << offset;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] merge_lanes(input logic [31:0] old, input logic [31:0] wdata, input logic [3:0] mask);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) result[8*b +: 8] = wdata[8*b +: 8];
    end
    return result;
  endfunction

  task automatic ahb_single(input logic [11:0] addr, input bit write, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp);
    xfer_clear();
    xfer_add(addr, write, size, wdata);
    ahb_run();
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int resp;
    ahb_single(addr, 1'b1, SIZE_WORD, value, rdata, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %08h to %03h got %s", value, addr, resp_name(resp)));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    ahb_single(addr, 1'b0, SIZE_WORD, 32'h0, value, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %03h got %s", addr, resp_name(resp)));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
  endtask

  // Enables take two clk_dsp edges to cross, so traffic starts a little after the write.
  task automatic write_control(input logic [31:0] value);
    reg_write(ADDR_CONTROL, value);
    reg_expect(ADDR_CONTROL, value & CONTROL_FIELDS, 32'hFFFF_FFFF, "CONTROL after write");
    wait_cycles(8);
  endtask

  // SETTINGS SHADOW
  logic [31:0] shadow_value [LANES][CHANNELS][SETTINGS_WORDS];
  logic [31:0] shadow_other [LANES][CHANNELS][SETTINGS_WORDS];
  bit          shadow_known [LANES][CHANNELS][SETTINGS_WORDS];
  bit          shadow_either [LANES][CHANNELS][SETTINGS_WORDS];

  function automatic void shadow_set(input int lane, input int ch, input int index, input logic [31:0] value);
    shadow_value[lane][ch][index] = value;
    shadow_known[lane][ch][index] = 1'b1;
    shadow_either[lane][ch][index] = 1'b0;
  endfunction

  // A write cut by a reset may or may not have landed.
  function automatic void shadow_maybe(input int lane, input int ch, input int index, input logic [31:0] value);
    shadow_other[lane][ch][index] = value;
    shadow_either[lane][ch][index] = shadow_known[lane][ch][index];
  endfunction

  function automatic logic [31:0] spare_pattern(input int lane, input int ch, input int index);
    return 32'h5A00_0000 ^ (32'(lane) << 20) ^ (32'(ch) << 16) ^ (32'(index) << 8) ^ (32'(index) * 32'h0001_1111);
  endfunction

  task automatic settings_write(input int lane, input int ch, input int index, input logic [31:0] value);
    reg_write(settings_address(lane, ch, index), value);
    shadow_set(lane, ch, index, value);
  endtask

  function automatic void settings_compare(input int lane, input int ch, input int index, input logic [31:0] value, input string what);
    if (!shadow_known[lane][ch][index]) return;
    if (value == shadow_value[lane][ch][index]) begin
      shadow_either[lane][ch][index] = 1'b0;
      return;
    end
    if (shadow_either[lane][ch][index] && value == shadow_other[lane][ch][index]) begin
      shadow_set(lane, ch, index, value);
      return;
    end
    fail($sformatf("%s: lane %0d ch %0d settings word %02h reads %08h, expected %08h", what, lane, ch, 4 * index,
                   value, shadow_value[lane][ch][index]));
  endfunction

  // Writes settings.hex of the case, and with spares a known pattern in words 8 to 15.
  task automatic write_case_settings(input bit spares);
    int words;
    words = spares ? SETTINGS_WORDS : CASE_SETTINGS;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        xfer_clear();
        for (int index = 0; index < words; index++) begin
          logic [31:0] value;
          value = index < CASE_SETTINGS ? settings_file[(lane * CHANNELS + ch) * CASE_SETTINGS + index] : spare_pattern(lane, ch, index);
          xfer_add(settings_address(lane, ch, index), 1'b1, SIZE_WORD, value);
        end
        ahb_run();
        for (int index = 0; index < words; index++) begin
          if (xfer_resp[index] != RESP_OKAY) fail($sformatf("settings write to %03h got %s", xfer_addr[index], resp_name(xfer_resp[index])));
          shadow_set(lane, ch, index, xfer_wdata[index]);
        end
      end
    end
  endtask

  // Reads back every settings word with a known value, eight transfers in flight a run.
  task automatic readback_settings(input string what);
    int checked;
    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int half = 0; half < 2; half++) begin
          xfer_clear();
          for (int index = 8 * half; index < 8 * half + 8; index++) begin
            if (shadow_known[lane][ch][index]) xfer_add(settings_address(lane, ch, index), 1'b0, SIZE_WORD, 32'h0);
          end
          if (xfer_count == 0) continue;
          ahb_run();
          for (int i = 0; i < xfer_count; i++) begin
            int index;
            index = int'(xfer_addr[i][5:2]);
            if (xfer_resp[i] != RESP_OKAY) fail($sformatf("%s: settings read of %03h got %s", what, xfer_addr[i], resp_name(xfer_resp[i])));
            settings_compare(lane, ch, index, xfer_rdata[i], what);
            checked++;
          end
        end
      end
    end
    $display("INFO %s: %0d settings words read back unchanged", what, checked);
  endtask

  // RESETS
  // errN_ready falls only with dsp_rst_n, and inN_ready stays 0 until the sweep is over. A
  // reset pulse between two edges is caught by its falling edge.
  bit               dsp_reset_seen = 1'b0;
  logic [LANES-1:0] err_ready_before = '0;

  always @(negedge dsp_rst_n) dsp_reset_seen = 1'b1;

  always @(posedge clk_dsp) begin
    if (!dsp_rst_n) dsp_reset_seen = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench_armed && err_ready_before[lane] && !err_ready[lane] && !dsp_reset_seen) begin
        fail($sformatf("err%0d_ready fell without dsp_rst_n", lane));
      end
      if (bench_armed && in_ready[lane] && !err_ready[lane]) begin
        fail($sformatf("in%0d_ready is 1 while err%0d_ready is 0, before the sweep has ended", lane, lane));
      end
    end
    err_ready_before = err_ready;
    dsp_reset_seen = 1'b0;
  end

  function automatic void check_dsp_ports_low(input string what);
    if (in_ready != '0 || out_valid != '0 || err_ready != '0) begin
      fail($sformatf("%s: in_ready %b out_valid %b err_ready %b, all must be 0", what, in_ready, out_valid, err_ready));
    end
  endfunction

  task automatic assert_dsp_reset(input real offset_ns);
    @(posedge clk_dsp);
    #(offset_ns);
    dsp_rst_n = 1'b0;
    dsp_reset_count++;
    #(0.2);
    if (bench_armed) check_dsp_ports_low("just after dsp_rst_n fell");
  endtask

  task automatic release_dsp_reset(input real offset_ns);
    @(posedge clk_dsp);
    #(offset_ns);
    sweep_edges = 0;
    sweep_first = -1;
    sweep_watch = 1'b1;
    dsp_rst_n = 1'b1;
  endtask

  // Asserts and releases dsp_rst_n between two clk_dsp edges.
  task automatic pulse_dsp_reset(input real offset_ns, input real width_ns);
    @(posedge clk_dsp);
    #(offset_ns);
    dsp_rst_n = 1'b0;
    dsp_reset_count++;
    #(0.2);
    check_dsp_ports_low("during a dsp_rst_n pulse shorter than a clk_dsp cycle");
    #(width_ns - 0.2);
    sweep_edges = 0;
    sweep_first = -1;
    sweep_watch = 1'b1;
    dsp_rst_n = 1'b1;
  endtask

  // The edges are counted from the release, the first edge after it being edge 1. Every release
  // counts alike, also after a pulse shorter than a cycle, because the reset clears the whole
  // synchronizer.
  task automatic wait_sweep(input int expected = RELEASE_EDGES, input bit report = 1'b1);
    for (int i = 0; i < 4 * expected && sweep_watch; i++) @(posedge clk_dsp);
    if (sweep_watch) fail($sformatf("in_ready and err_ready still 0 %0d clk_dsp edges after dsp_rst_n rose", 4 * expected));
    if (sweep_first != sweep_result) begin
      fail($sformatf("ready ports rose apart: the first at clk_dsp edge %0d, the last at %0d after dsp_rst_n rose", sweep_first, sweep_result));
    end
    if (sweep_result != expected) begin
      fail($sformatf("in_ready and err_ready rose at clk_dsp edge %0d after dsp_rst_n rose, expected %0d", sweep_result, expected));
    end
    if (report) $display("INFO in_ready and err_ready rose at clk_dsp edge %0d after dsp_rst_n rose", sweep_result);
  endtask

  // Pairs a STATUS read with a settings write in the next cycle until DSP_READY reads 1. The write
  // behind the first STATUS that shows DSP_READY must be served, and every served write is checked.
  task automatic first_access_after_ready(input int lane, input string what);
    logic [31:0] value;
    int ch;
    int index;
    int attempts;
    bit ready_seen;
    ch = 5 - lane;
    index = 15;
    ready_seen = 1'b0;
    attempts = 0;
    while (!ready_seen) begin
      attempts++;
      if (attempts > 200) fail({what, ": DSP_READY never reads 1"});
      value = 32'hC0DE_0000 | 32'(attempts) | (32'(lane) << 12);
      xfer_clear();
      xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
      xfer_add(settings_address(lane, ch, index), 1'b1, SIZE_WORD, value);
      ahb_run();
      if (xfer_resp[0] != RESP_OKAY) fail({what, ": STATUS read got ", resp_name(xfer_resp[0])});
      ready_seen = xfer_rdata[0][DSP_READY_BIT];
      if (ready_seen && xfer_resp[1] != RESP_OKAY) begin
        fail($sformatf("%s: settings write right after STATUS showed DSP_READY got %s", what, resp_name(xfer_resp[1])));
      end
      if (xfer_resp[1] == RESP_OKAY) shadow_set(lane, ch, index, value);
      if (xfer_resp[1] != RESP_OKAY && xfer_resp[1] != RESP_ERROR) fail({what, ": settings write got ", resp_name(xfer_resp[1])});
    end
    reg_read(settings_address(lane, ch, index), value);
    settings_compare(lane, ch, index, value, {what, ", write right after DSP_READY"});
    $display("INFO %s: DSP_READY after %0d STATUS reads, the next settings access served", what, attempts);
  endtask

  // Polling starts at the release, so that the first STATUS with DSP_READY lands within a few
  // cycles of its rise.
  task automatic await_dsp_ready(input int lane, input string what);
    forked_done = 1'b0;
    fork
      begin
        wait_sweep();
        forked_done = 1'b1;
      end
    join_none
    first_access_after_ready(lane, what);
    wait (forked_done);
  endtask

  task automatic expect_status_ready(input bit ready, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[DSP_READY_BIT] != ready) fail($sformatf("%s: STATUS %08h, DSP_READY should be %0d", what, value, ready));
  endtask

  task automatic expect_settings_error(input int lane, input int ch, input int index, input bit write,
                                       input logic [31:0] value, input string what);
    logic [31:0] rdata;
    int resp;
    ahb_single(settings_address(lane, ch, index), write, SIZE_WORD, value, rdata, resp);
    if (resp != RESP_ERROR) fail($sformatf("%s: settings %s of %03h got %s", what, write ? "write" : "read",
                                           settings_address(lane, ch, index), resp_name(resp)));
  endtask

  task automatic bring_up();
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    bench_armed = 1'b1;
    check_dsp_ports_low("during the first dsp_rst_n");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    release_dsp_reset(0.31 * dsp_period);
    await_dsp_ready(0, "bring-up");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h0100_0000, 32'hFFFF_FFFF, "STATUS after reset");
  endtask

  // Cleared state for the next case: channels off, then dsp_rst_n.
  task automatic fresh_lanes(input string what);
    write_control(32'h0);
    assert_dsp_reset(0.5 * dsp_period);
    stream_reset();
    wait_cycles(4);
    release_dsp_reset(0.2 * dsp_period);
    await_dsp_ready(1, what);
  endtask

  task automatic prepare_case(input string name, input bit spares);
    load_case(name);
    stream_reset();
    write_case_settings(spares);
    write_control(control_file[0]);
  endtask

  task automatic check_final_locks(input string what);
    logic [31:0] value;
    if (!lock_loaded) fail({what, ": lock.hex missing, the final lock bits cannot be checked"});
    reg_read(ADDR_STATUS, value);
    if ((value & STATUS_LOCKS) != (lock_file[0] & STATUS_LOCKS)) begin
      fail($sformatf("%s: STATUS lock bits %04h, expected %04h", what, value & STATUS_LOCKS, lock_file[0] & STATUS_LOCKS));
    end
    if (value[17:16] != 2'b00) fail($sformatf("%s: STATUS %08h, bits 16 and 17 must read 0", what, value));
  endtask

  // WORKLOAD
  function automatic void measure_start();
    for (int lane = 0; lane < LANES; lane++) begin
      saturated[lane] = 1'b0;
      ready_before[lane] = 1'b1;
      rise_count[lane] = 0;
      longest_interval[lane] = 0;
    end
    measure_on = 1'b1;
  endfunction

  function automatic real lane_rate(input int lane);
    if (rise_count[lane] < 2) return 0.0;
    return real'(last_rise_accepted[lane] - first_rise_accepted[lane]) * 1000.0 / (last_rise_time[lane] - first_rise_time[lane]);
  endfunction

  // The file offers the six channels word by word, so in_ready then rises once a round of six
  // bursts. The figures come from a second pass in burst-sized blocks a channel, where in_ready
  // rises once a frame and its rising edges mark the burst starts.
  task automatic test_workload();
    int burst_cycles;
    real lane_msps;
    prepare_case("workload", 1'b0);
    measure_start();
    start_traffic();
    wait_traffic_done("workload in file order");
    measure_on = 1'b0;
    check_final_locks("workload in file order");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("INFO file order, lane %0d: %0d rising edges of in_ready, longest interval %0d cycles, %0.3f MS/s", lane,
               rise_count[lane], longest_interval[lane], lane_rate(lane));
    end

    fresh_lanes("before the block-order pass");
    build_block_order();
    block_order = 1'b1;
    stream_reset();
    write_control(control_file[0]);
    measure_start();
    start_traffic();
    wait_traffic_done("workload in blocks of 16 words a channel");
    measure_on = 1'b0;
    block_order = 1'b0;
    check_final_locks("workload in blocks");

    burst_cycles = 0;
    lane_msps = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rise_count[lane] < 100) fail($sformatf("lane %0d saw only %0d rising edges of in_ready under a saturating channelizer", lane, rise_count[lane]));
      $display("INFO block order, lane %0d: %0d rising edges of in_ready, longest interval %0d cycles, %0.3f MS/s", lane,
               rise_count[lane], longest_interval[lane], lane_rate(lane));
      if (longest_interval[lane] > burst_cycles) burst_cycles = longest_interval[lane];
      if (lane_rate(lane) < lane_msps) lane_msps = lane_rate(lane);
    end
    $display("FIGURE burst_cycles %0d", burst_cycles);
    $display("FIGURE lane_msps %0.2f", lane_msps);
    if (burst_cycles > 18) fail($sformatf("burst_cycles %0d exceeds 18", burst_cycles));
    if (lane_msps < 120.0) fail($sformatf("lane_msps %0.2f is below 120", lane_msps));
  endtask

  // DSP RESET
  task automatic test_reset_dsp();
    int ch;
    logic [31:0] value;
    prepare_case("short", 1'b1);
    start_traffic();
    wait_cycles(450);
    if (got[0][0] + got[1][0] == 0) fail("reset_dsp: no output yet, the reset would not land in mid-traffic");

    // Reset in mid-traffic
    assert_dsp_reset(0.37 * dsp_period);
    stream_reset();
    expect_status_ready(1'b0, "dsp_rst_n held");
    expect_settings_error(0, 1, 2, 1'b0, 32'h0, "dsp_rst_n held");
    expect_settings_error(1, 4, 9, 1'b1, 32'hDEAD_BEEF, "dsp_rst_n held");
    wait_cycles(20);
    check_dsp_ports_low("dsp_rst_n held");
    release_dsp_reset(0.62 * dsp_period);
    start_traffic();
    await_dsp_ready(1, "after the mid-traffic dsp_rst_n");

    // Reset during a settings write, again in mid-traffic
    wait_cycles(350);
    ch = 2;
    value = 32'h0BAD_F00D;
    xfer_clear();
    xfer_add(settings_address(0, ch, 3), 1'b1, SIZE_WORD, value);
    forked_done = 1'b0;
    fork
      begin
        ahb_run();
        forked_done = 1'b1;
      end
    join_none
    #(DRIVE_DELAY);
    wait (ahb_waits_now == 2 || !ahb_busy);
    #(3.3);
    dsp_rst_n = 1'b0;
    dsp_reset_count++;
    wait (forked_done);
    if (xfer_resp[0] != RESP_ERROR) fail($sformatf("settings write cut by dsp_rst_n got %s", resp_name(xfer_resp[0])));
    shadow_maybe(0, ch, 3, value);
    stream_reset();
    check_dsp_ports_low("dsp_rst_n during a settings write");
    expect_status_ready(1'b0, "dsp_rst_n after a settings write");
    release_dsp_reset(0.05 * dsp_period);
    start_traffic();
    await_dsp_ready(0, "after the dsp_rst_n during a settings write");

    // From cleared state to the end, reading back every settings word meanwhile
    forked_done = 1'b0;
    fork
      begin
        wait_traffic_done("short after dsp_rst_n");
        forked_done = 1'b1;
      end
    join_none
    readback_settings("settings after dsp_rst_n");
    wait (forked_done);
    check_final_locks("short after dsp_rst_n");

    loops_across_short_reset();
    loops_across_test_mode_reset();
  endtask

  // In test mode dsp_rst_n low across a single clk_dsp edge must reset both lanes. The edge is
  // stepped over a whole round of bursts, so that it meets every point of the settings reads,
  // and one channel's error words fill the loop filters when it lands. Traffic restarts at a
  // fixed offset from the end of each sweep and is compared bit-exact as far as it runs.
  task automatic loops_across_test_mode_reset();
    int compared;
    fresh_lanes("before the test-mode resets");
    write_control(control_file[0]);
    compared = 0;
    for (int step = 0; step < ROUND_CYCLES; step++) begin
      restart_from_cleared_loops(CHECK_PREFIX);
      wait_cycles(TEST_RESET_OFFSET + step - 40);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (got[lane][ch] == 0) fail($sformatf("test-mode reset: lane %0d ch %0d gave no output to compare", lane, ch));
          compared += got[lane][ch];
        end
      end

      // Closed loops end here, and one channel's words stream into both lanes
      free_outputs = 1'b1;
      for (int i = 0; i < 60; i++) begin
        error_push(0, error_word(step % CHANNELS, 3000 - 40 * i, 5000 - 70 * i));
        error_push(1, error_word(step % CHANNELS, -2000 + 60 * i, 4000 - 50 * i));
      end
      wait_cycles(40);
      if (err_head[0] == err_tail[0] || err_head[1] == err_tail[1]) fail("test-mode reset: the error words ran out before the reset");

      test_mode_reset(step == 0);
      free_outputs = 1'b0;
    end
    $display("INFO %0d one-cycle resets in test mode, %0d outputs between them compared bit-exact", ROUND_CYCLES, compared);
    restart_from_cleared_loops(CHECK_EXACT);
    wait_traffic_done("short from cleared loops after one-cycle dsp_rst_n in test mode");
    check_final_locks("short after one-cycle dsp_rst_n in test mode");
  endtask

  // The reset port drives the clk_dsp resets directly in test mode. test_mode returns to 0 only
  // after the sweep, once the synchronizer has released its own reset.
  task automatic test_mode_reset(input bit report);
    test_mode = 1'b1;
    @(posedge clk_dsp);
    #(0.3 * dsp_period);
    dsp_rst_n = 1'b0;
    dsp_reset_count++;
    stream_reset();
    #(0.2);
    check_dsp_ports_low("test-mode dsp_rst_n");
    @(posedge clk_dsp);
    #(0.3 * dsp_period);
    sweep_edges = 0;
    sweep_first = -1;
    sweep_watch = 1'b1;
    dsp_rst_n = 1'b1;
    wait_sweep(TEST_RELEASE_EDGES, report);
    test_mode = 1'b0;
  endtask

  task automatic restart_from_cleared_loops(input int mode);
    stream_reset();
    set_check_mode(mode);
    push_first_burst_errors();
    start_traffic();
  endtask

  // Words outside the reset window of 0, for every channel ahead of its first burst
  function automatic void push_first_burst_errors();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        error_push(lane, error_word(ch, 4000 - 700 * ch, -3500 + 500 * ch));
        error_push(lane, error_word(ch, -2500, 1));
      end
    end
  endfunction

  // A dsp_rst_n pulse of under one clk_dsp cycle lands in mid-traffic, with every loop far from
  // zero and locked. Error words then reach every channel while its gains are still off, and
  // the case must repeat bit-exact from cleared loop filters.
  task automatic loops_across_short_reset();
    stream_reset();
    write_case_settings(1'b0);
    write_control(control_file[0]);
    free_outputs = 1'b1;
    start_traffic();
    wait_cycles(300);

    // Large corrections on every channel, then zero words up to lock
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int i = 0; i < 6; i++) error_push(lane, error_word(ch, i % 2 == 0 ? 5000 : -3000, 6000 - 1000 * ch));
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int i = 0; i < 32; i++) error_push(lane, error_word(ch, 0, 0));
      end
    end
    wait (err_head[0] == err_tail[0] && err_head[1] == err_tail[1]);
    wait_cycles(40);
    reg_expect(ADDR_STATUS, 32'h0100_3F3F, 32'hFFFF_FFFF, "every channel locked before a short dsp_rst_n pulse");
    if (got[0][0] + got[1][0] == 0 || in_next[0] >= in_total[0]) fail("short reset: the pulse would not land in mid-traffic");

    pulse_dsp_reset(0.3 * dsp_period, 0.4 * dsp_period);
    stream_reset();
    free_outputs = 1'b0;
    expect_status_ready(1'b0, "after a short dsp_rst_n pulse");
    await_dsp_ready(1, "after a short dsp_rst_n pulse");

    // Words before the first burst leave the loops and lock counts at 0
    push_first_burst_errors();
    wait (err_head[0] == err_tail[0] && err_head[1] == err_tail[1]);
    wait_cycles(10);
    reg_expect(ADDR_STATUS, 32'h0100_0000, 32'hFFFF_FFFF, "lock bits after a short dsp_rst_n pulse");

    stream_reset();
    start_traffic();
    wait_traffic_done("short from cleared loops after a short dsp_rst_n pulse");
    check_final_locks("short after a short dsp_rst_n pulse");
    readback_settings("settings after a short dsp_rst_n pulse");
  endtask

  // HCLK RESET
  task automatic hclk_reset_release_with_write(input int lane, input int ch, input int index, input logic [31:0] value,
                                               input string what);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    ahb_drive_time = $realtime;
    xfer_clear();
    xfer_add(settings_address(lane, ch, index), 1'b1, SIZE_WORD, value);
    ahb_run();
    if (xfer_resp[0] != RESP_OKAY) fail($sformatf("%s: first access after hresetn got %s", what, resp_name(xfer_resp[0])));
    shadow_set(lane, ch, index, value);
  endtask

  task automatic set_check_mode(input int mode);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) check_mode[lane][ch] = mode;
    end
  endtask

  task automatic test_reset_hclk();
    logic [31:0] value;
    prepare_case("short", 1'b1);
    start_traffic();
    wait_cycles(420);
    if (got[0][0] + got[1][0] == 0) fail("reset_hclk: no output yet, the reset would not land in mid-traffic");

    // One-cycle hresetn in mid-traffic. The lanes discard their input from now on, so outputs are
    // still compared but the case cannot complete.
    @(posedge hclk);
    #(7.0);
    hresetn = 1'b0;
    set_check_mode(CHECK_PREFIX);
    hclk_reset_release_with_write(0, 0, 14, 32'h1234_5678, "one-cycle hresetn");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
    reg_expect(ADDR_STATUS, 32'h0100_0000, ~STATUS_LOCKS, "STATUS after hresetn");
    reg_read(settings_address(0, 0, 14), value);
    settings_compare(0, 0, 14, value, "first write after hresetn");
    wait (in_next[0] >= in_total[0] && in_next[1] >= in_total[1]);
    wait_cycles(300);
    $display("INFO one-cycle hresetn: lanes took the rest of the input, outputs %s", count_summary());

    // Six-cycle hresetn during a settings read, again in mid-traffic
    fresh_lanes("fresh lanes");
    stream_reset();
    write_control(control_file[0]);
    start_traffic();
    wait_cycles(400);
    xfer_clear();
    xfer_add(settings_address(1, 3, 1), 1'b0, SIZE_WORD, 32'h0);
    forked_done = 1'b0;
    fork
      begin
        ahb_run();
        forked_done = 1'b1;
      end
    join_none
    #(DRIVE_DELAY);
    wait (ahb_waits_now == 3 || !ahb_busy);
    #(4.1);
    hresetn = 1'b0;
    set_check_mode(CHECK_PREFIX);
    wait (forked_done);
    if (xfer_resp[0] != RESP_ABORT) fail($sformatf("settings read cut by hresetn ended as %s", resp_name(xfer_resp[0])));
    repeat (5) @(posedge hclk);
    hclk_reset_release_with_write(1, 3, 13, 32'h8765_4321, "six-cycle hresetn");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
    reg_read(settings_address(1, 3, 13), value);
    settings_compare(1, 3, 13, value, "first write after hresetn");
    wait (in_next[0] >= in_total[0] && in_next[1] >= in_total[1]);

    // hresetn of 1, 3 and 5 cycles in every phase of a settings write handshake
    for (int step = 0; step < 18; step++) begin
      int lane;
      int ch;
      int index;
      lane = step % 2;
      ch = step % CHANNELS;
      index = 8 + step % 6;
      value = 32'hE000_0000 | (32'(step) << 8) | 32'(index);
      xfer_clear();
      xfer_add(settings_address(lane, ch, index), 1'b1, SIZE_WORD, value);
      forked_done = 1'b0;
      fork
        begin
          ahb_run();
          forked_done = 1'b1;
        end
      join_none
      repeat (step + 1) @(negedge hclk);
      #(2.0 + 0.5 * step);
      hresetn = 1'b0;
      wait (forked_done);
      if (xfer_resp[0] == RESP_ERROR || xfer_resp[0] == RESP_NONE) fail($sformatf("hresetn step %0d: settings write ended as %s", step, resp_name(xfer_resp[0])));
      if (xfer_resp[0] == RESP_OKAY) shadow_set(lane, ch, index, value);
      else shadow_maybe(lane, ch, index, value);
      repeat (2 * (step % 3)) @(posedge hclk);
      hclk_reset_release_with_write(1 - lane, 5 - ch, 15, 32'hF000_0000 | 32'(step), $sformatf("hresetn step %0d", step));
      reg_read(settings_address(1 - lane, 5 - ch, 15), value);
      settings_compare(1 - lane, 5 - ch, 15, value, $sformatf("first write after hresetn step %0d", step));
      reg_read(settings_address(lane, ch, index), value);
      settings_compare(lane, ch, index, value, $sformatf("settings write cut by hresetn step %0d", step));
    end
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
    readback_settings("settings after hresetn");
  endtask

  // REPEATED CHANNELS AND SETTINGS CHANGES
  task automatic stall_outputs_midway(input int total);
    int sum;
    do begin
      @(posedge clk_dsp);
      sum = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int ch = 0; ch < CHANNELS; ch++) sum += got[lane][ch];
      end
    end while (sum < total / 2);
    out_stall = 1'b1;
    #(2000.0);
    out_stall = 1'b0;
    $display("INFO out0_ready and out1_ready held low for 2 us after %0d outputs", sum);
  endtask

  task automatic test_repeat();
    int total;
    int taken;
    int first_index;
    int differ;
    logic [11:0] addr;
    prepare_case("repeat", 1'b0);
    start_traffic();
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) total += exp_total[lane][ch];
    end
    forked_done = 1'b0;
    fork
      begin
        stall_outputs_midway(total);
        forked_done = 1'b1;
      end
    join_none
    wait_traffic_done("repeat");
    wait (forked_done);

    // Settings write and loop correction on a channel that runs alone
    fresh_lanes("before settings_change");
    prepare_case("settings_change", 1'b0);
    if (!late_loaded || !change_loaded) fail("settings_change: exp_late.hex or change.hex missing");
    in_stop[0] = int'(change_file[0]);
    start_traffic();
    wait (in_next[0] >= in_stop[0]);
    taken = -1;
    while (taken != got[0][0]) begin
      taken = got[0][0];
      wait_cycles(200);
    end
    addr = change_file[1][11:0];
    reg_write(addr, change_file[2]);
    shadow_set(int'(addr[9]), int'(addr[8:6]), int'(addr[5:2]), change_file[2]);
    for (int i = 0; i < int'(change_file[3]); i++) error_push(0, change_file[4 + i]);
    wait (err_head[0] == err_tail[0]);
    wait_cycles(20);
    first_index = got[0][0];
    differ = 0;
    for (int i = first_index; i < exp_total[0][0]; i++) begin
      if (exp_file[exp_base[0][0] + i] != late_file[exp_base[0][0] + i]) differ++;
    end
    if (differ == 0) fail("settings_change: exp.hex and exp_late.hex agree, the case cannot tell when the write acted");
    in_stop[0] = in_total[0];
    wait_traffic_done("settings_change");
    if (main_alive[0][0]) begin
      $display("INFO settings_change: CFREQ write and loop correction acted from the next burst (%0d outputs before it)", first_index);
    end else begin
      $display("INFO settings_change: loop correction from the next burst, CFREQ write one burst later");
    end
  endtask

  task automatic test_alternate();
    prepare_case("alternate", 1'b0);
    valid_gaps = 1'b1;
    start_traffic();
    wait_traffic_done("alternate");
    valid_gaps = 1'b0;

    // Halfband outputs held next to their rounding steps
    fresh_lanes("before halfband_lsb");
    prepare_case("halfband_lsb", 1'b0);
    start_traffic();
    wait_traffic_done("halfband_lsb");
    check_final_locks("halfband_lsb");
  endtask

  // SETTINGS ACCESS DURING DSP_RST_N
  task automatic test_settings_in_reset();
    logic [31:0] value;
    int resp;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < SETTINGS_WORDS; index++) begin
        settings_write(lane, 3, index, spare_pattern(lane, 3, index));
      end
    end

    // A write and a read in flight when dsp_rst_n falls
    for (int write = 1; write >= 0; write--) begin
      value = 32'h7777_0000 | 32'(write);
      xfer_clear();
      xfer_add(settings_address(write, 3, 4), write != 0, SIZE_WORD, value);
      forked_done = 1'b0;
      fork
        begin
          ahb_run();
          forked_done = 1'b1;
        end
      join_none
      #(DRIVE_DELAY);
      wait (ahb_waits_now == 2 || !ahb_busy);
      #(5.0);
      assert_dsp_reset(0.44 * dsp_period);
      wait (forked_done);
      if (xfer_resp[0] != RESP_ERROR) fail($sformatf("settings %s in flight at dsp_rst_n got %s", write != 0 ? "write" : "read", resp_name(xfer_resp[0])));
      if (write != 0) shadow_maybe(1, 3, 4, value);
      expect_status_ready(1'b0, "dsp_rst_n held");

      // Held reset: single and back-to-back accesses, both lanes
      for (int lane = 0; lane < LANES; lane++) begin
        expect_settings_error(lane, 3, 7, 1'b1, 32'hBAD0_0000 | 32'(lane), "dsp_rst_n held");
        expect_settings_error(lane, 3, 7, 1'b0, 32'h0, "dsp_rst_n held");
      end
      xfer_clear();
      xfer_add(settings_address(0, 3, 9), 1'b1, SIZE_WORD, 32'hBAD1_0009);
      xfer_add(settings_address(1, 3, 10), 1'b0, SIZE_WORD, 32'h0);
      xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
      xfer_add(settings_address(1, 3, 11), 1'b1, SIZE_HALF, 32'hBAD2_000B);
      ahb_run();
      for (int i = 0; i < 4; i++) begin
        int expected;
        expected = i == 2 ? RESP_OKAY : RESP_ERROR;
        if (xfer_resp[i] != expected) fail($sformatf("back-to-back access %0d at %03h during dsp_rst_n got %s", i, xfer_addr[i], resp_name(xfer_resp[i])));
      end
      if (xfer_rdata[2][DSP_READY_BIT]) fail("STATUS shows DSP_READY while dsp_rst_n is held");
      #(1500.0);
      ahb_single(settings_address(0, 2, 0), 1'b0, SIZE_WORD, 32'h0, value, resp);
      if (resp != RESP_ERROR) fail($sformatf("settings read after 1.5 us of dsp_rst_n got %s", resp_name(resp)));
      release_dsp_reset(0.83 * dsp_period);
      await_dsp_ready(write, "after dsp_rst_n");
    end
    readback_settings("settings after accesses during dsp_rst_n");
  endtask

  // BYTE LANES
  task automatic test_byte_lanes();
    logic [31:0] value;
    logic [31:0] control;
    logic [15:0] lfsr;
    int resp;
    int lanes_used [3] = '{0, 0, 1};
    int channels_used [3] = '{1, 2, 4};

    // Known contents first, then narrow writes
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < SETTINGS_WORDS; index++) begin
        settings_write(lanes_used[k], channels_used[k], index, ~spare_pattern(lanes_used[k], channels_used[k], index));
      end
    end
    lfsr = 16'h1D0F;
    for (int n = 0; n < 96; n++) begin
      int k;
      int index;
      logic [1:0] offset;
      logic [2:0] size;
      logic [31:0] wdata;
      logic [11:0] addr;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      k = n % 3;
      index = int'(lfsr[3:0]);
      size = lfsr[5:4] == 2'b11 ? SIZE_WORD : (lfsr[4] ? SIZE_HALF : SIZE_BYTE);
      offset = size == SIZE_WORD ? 2'b00 : (size == SIZE_HALF ? {lfsr[6], 1'b0} : lfsr[7:6]);
      wdata = {lfsr, ~lfsr} ^ (32'(n) * 32'h0101_0101);
      addr = settings_address(lanes_used[k], channels_used[k], index) | 12'(offset);
      xfer_clear();
      xfer_add(addr, 1'b1, size, wdata);
      xfer_add(settings_address(lanes_used[k], channels_used[k], index ^ 1), 1'b0, SIZE_WORD, 32'h0);
      ahb_run();
      if (xfer_resp[0] != RESP_OKAY) fail($sformatf("size %0d write at %03h got %s", size, addr, resp_name(xfer_resp[0])));
      shadow_set(lanes_used[k], channels_used[k], index,
                 merge_lanes(shadow_value[lanes_used[k]][channels_used[k]][index], wdata, lane_mask(offset, size)));
      settings_compare(lanes_used[k], channels_used[k], index ^ 1, xfer_rdata[1], "neighbour in the same bank word");
    end
    readback_settings("settings after byte and halfword writes");

    // Narrow reads
    for (int index = 0; index < 4; index++) begin
      for (int offset = 0; offset < 4; offset++) begin
        ahb_single(settings_address(0, 1, index) | 12'(offset), 1'b0, SIZE_BYTE, 32'h0, value, resp);
        if (resp != RESP_OKAY || value[8*offset +: 8] != shadow_value[0][1][index][8*offset +: 8]) begin
          fail($sformatf("byte read at %03h: %s, %08h", settings_address(0, 1, index) | 12'(offset), resp_name(resp), value));
        end
      end
      ahb_single(settings_address(0, 1, index) | 12'd2, 1'b0, SIZE_HALF, 32'h0, value, resp);
      if (resp != RESP_OKAY || value[31:16] != shadow_value[0][1][index][31:16]) fail("halfword read of a settings word");
    end

    // CONTROL byte lanes
    write_control(32'h0000_0000);
    xfer_clear();
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_BYTE, 32'hFFFF_FF2A);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL + 12'd1, 1'b1, SIZE_BYTE, 32'hFFFF_15FF);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL + 12'd2, 1'b1, SIZE_HALF, 32'hFFFF_0000);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_HALF, 32'h0000_FFC7);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL + 12'd3, 1'b1, SIZE_BYTE, 32'hFF00_0000);
    xfer_add(ADDR_CONTROL + 12'd1, 1'b0, SIZE_BYTE, 32'h0);
    ahb_run();
    control = 32'h0;
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_resp[i] != RESP_OKAY) fail($sformatf("CONTROL access %0d got %s", i, resp_name(xfer_resp[i])));
      if (xfer_write[i]) begin
        control = merge_lanes(control, xfer_wdata[i], lane_mask(xfer_addr[i][1:0], xfer_size[i])) & CONTROL_FIELDS;
      end else if (xfer_size[i] == SIZE_WORD && xfer_rdata[i] != control) begin
        fail($sformatf("CONTROL reads %08h after access %0d, expected %08h", xfer_rdata[i], i - 1, control));
      end else if (xfer_size[i] == SIZE_BYTE && xfer_rdata[i][15:8] != control[15:8]) begin
        fail($sformatf("CONTROL byte 1 reads %02h, expected %02h", xfer_rdata[i][15:8], control[15:8]));
      end
    end
    write_control(32'h0);

    // Misaligned and oversize accesses
    xfer_clear();
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        bit bad;
        bad = size > 2 || (size == 1 && offset[0]) || (size == 2 && offset != 0);
        if (!bad) continue;
        xfer_add(settings_address(1, 4, 6) | 12'(offset), 1'b1, 3'(size), 32'hFFFF_FFFF);
        xfer_add(ADDR_CONTROL | 12'(offset), 1'b1, 3'(size), 32'hFFFF_FFFF);
        xfer_add(12'h900 | 12'(offset), 1'b0, 3'(size), 32'h0);
      end
    end
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_resp[i] != RESP_ERROR) fail($sformatf("size %0d access at %03h got %s, ERROR expected", xfer_size[i], xfer_addr[i], resp_name(xfer_resp[i])));
    end
    $display("INFO %0d misaligned and oversize accesses got ERROR", xfer_count);
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after refused writes");
    readback_settings("settings after refused writes");
  endtask

  // RESET DURING STATE WRITE-BACK
  task automatic test_reset_writeback();
    real fractions [6] = '{0.0, 0.13, 0.31, 0.5, 0.71, 0.93};
    prepare_case("short", 1'b1);
    start_traffic();
    for (int step = 0; step < 6; step++) begin
      wait_cycles(250 + 37 * step);
      if (got[0][0] + got[1][0] + got[0][1] + got[1][1] == 0) fail("reset_writeback: no output yet, bursts are not running");
      assert_dsp_reset(fractions[step] * dsp_period);
      stream_reset();
      wait_cycles(2 + step);
      release_dsp_reset(0.5 * dsp_period);
      start_traffic();
      wait_sweep();
    end
    forked_done = 1'b0;
    fork
      begin
        wait_traffic_done("short after six dsp_rst_n during bursts");
        forked_done = 1'b1;
      end
    join_none
    readback_settings("settings after dsp_rst_n during write-backs");
    wait (forked_done);
    check_final_locks("short after six dsp_rst_n");
  endtask

  // LOCK DETECTOR AND STATUS
  int lock_windows [LANES][CHANNELS] = '{'{0, 5, 100, 1000, 4095, 8191}, '{1, 64, 300, 2047, 8000, 13}};
  logic [31:0] status_expected = 32'h0100_0000;
  real lock_latency_max = 0.0;

  function automatic int status_bit(input int lane, input int ch);
    return 8 * lane + ch;
  endfunction

  // Polls STATUS every hclk cycle while the error word that should flip one lock bit goes in.
  task automatic lock_step(input int lane, input int ch, input logic [31:0] word, input bit flips, input string what);
    int bit_index;
    bit new_value;
    realtime accepted_at;
    realtime bound;
    int first_new;
    int count_before;
    bit_index = status_bit(lane, ch);
    new_value = flips ? !status_expected[bit_index] : status_expected[bit_index];
    count_before = err_accepted[lane];
    xfer_clear();
    for (int i = 0; i < 16; i++) xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
    forked_done = 1'b0;
    fork
      begin
        ahb_run();
        forked_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge hclk);
    error_push(lane, word);
    wait (forked_done);
    if (err_accepted[lane] != count_before + 1) fail({what, ": error word not accepted while STATUS was polled"});
    accepted_at = err_accept_time[lane];
    bound = real'(LOCK_FILTER_CYCLES) * dsp_period + real'(LOCK_STATUS_HCLK + 1) * HCLK_PERIOD;
    first_new = -1;
    for (int i = 0; i < xfer_count; i++) begin
      logic [31:0] others;
      if (xfer_resp[i] != RESP_OKAY) fail({what, ": STATUS read got ", resp_name(xfer_resp[i])});
      others = (xfer_rdata[i] ^ status_expected) & ~(32'h1 << bit_index);
      if (others != 0) fail($sformatf("%s: STATUS %08h, expected %08h apart from bit %0d", what, xfer_rdata[i], status_expected, bit_index));
      if (xfer_end[i] < accepted_at && xfer_rdata[i][bit_index] != status_expected[bit_index]) begin
        fail($sformatf("%s: STATUS bit %0d changed before the error word went in", what, bit_index));
      end
      if (first_new < 0 && xfer_rdata[i][bit_index] == new_value && xfer_end[i] >= accepted_at) first_new = i;
      if (first_new >= 0 && xfer_rdata[i][bit_index] != new_value) fail($sformatf("%s: STATUS bit %0d flickers", what, bit_index));
      if (xfer_end[i] > accepted_at + bound && xfer_rdata[i][bit_index] != new_value) begin
        fail($sformatf("%s: STATUS bit %0d still %0d %0.1f ns after the error word", what, bit_index,
                       xfer_rdata[i][bit_index], xfer_end[i] - accepted_at));
      end
    end
    if (first_new < 0) fail($sformatf("%s: STATUS bit %0d never read %0d", what, bit_index, new_value));
    if (flips && xfer_end[first_new] - accepted_at > lock_latency_max) lock_latency_max = xfer_end[first_new] - accepted_at;
    status_expected[bit_index] = new_value;
  endtask

  task automatic send_errors(input int lane, input logic [31:0] word, input int count);
    for (int i = 0; i < count; i++) error_push(lane, word);
    wait (err_head[lane] == err_tail[lane]);
    wait_cycles(3);
  endtask

  // Takes a channel through lock and loss with window T, checking the count limits.
  task automatic lock_cycle(input int lane, input int ch, input int window);
    string what;
    int outside_timing;
    what = $sformatf("lane %0d ch %0d window %0d", lane, ch, window);
    outside_timing = window == 8191 ? -8192 : window + 1;
    for (int i = 0; i < 30; i++) begin
      int sign;
      sign = i % 2 == 0 ? 1 : -1;
      error_push(lane, error_word(ch, sign * ((window * i) / 29), -sign * ((window * (29 - i)) / 29)));
    end
    wait (err_head[lane] == err_tail[lane]);
    lock_step(lane, ch, error_word(ch, -window, window), 1'b1, {what, ", 31st word inside"});
    send_errors(lane, error_word(ch, window, -window), 20);
    lock_step(lane, ch, error_word(ch, outside_timing, 0), 1'b0, {what, ", 1st word outside"});
    lock_step(lane, ch, error_word(ch, 0, window == 8191 ? -8192 : -(window + 1)), 1'b0, {what, ", 2nd word outside"});
    lock_step(lane, ch, error_word(ch, -8192, 8191), 1'b0, {what, ", 3rd word outside"});
    lock_step(lane, ch, error_word(ch, outside_timing, outside_timing), 1'b1, {what, ", 4th word outside"});
  endtask

  task automatic test_lock_status();
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        xfer_clear();
        xfer_add(settings_address(lane, ch, 0), 1'b1, SIZE_WORD, 32'h0);              // CIC 1, halfband on
        xfer_add(settings_address(lane, ch, 1), 1'b1, SIZE_WORD, 32'h00EA_0EA0);      // W = 0.914286
        xfer_add(settings_address(lane, ch, 2), 1'b1, SIZE_WORD, 32'h0001_1800);
        xfer_add(settings_address(lane, ch, 3), 1'b1, SIZE_WORD, 32'h0);
        xfer_add(settings_address(lane, ch, 4), 1'b1, SIZE_WORD, 32'h0000_FFFF);      // loops open
        xfer_add(settings_address(lane, ch, 5), 1'b1, SIZE_WORD, 32'(lock_windows[lane][ch]));
        ahb_run();
        for (int i = 0; i < xfer_count; i++) begin
          if (xfer_resp[i] != RESP_OKAY) fail($sformatf("settings write at %03h got %s", xfer_addr[i], resp_name(xfer_resp[i])));
        end
      end
    end
    status_expected = 32'h0100_0000;
    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "STATUS before any error word");

    // Windows are 0 until a burst reads the settings
    send_errors(0, error_word(2, 1, 0), 31);
    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "31 words outside the reset window of 0");
    send_errors(0, error_word(2, 0, 0), 30);
    lock_step(0, 2, error_word(2, 0, 0), 1'b1, "reset window, 31st zero word");
    send_errors(0, error_word(2, 0, -1), 3);
    lock_step(0, 2, error_word(2, 1, 0), 1'b1, "reset window, 4th word outside");

    // One burst a channel takes the windows in
    load_case("short");
    stream_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) exp_total[lane][ch] = 0;
    end
    write_control(32'h0000_3F3F);
    free_outputs = 1'b1;
    in_stop[0] = 96;
    in_stop[1] = 96;
    start_traffic();
    wait (in_next[0] >= 96 && in_next[1] >= 96);
    wait_cycles(400);
    stream_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (got[lane][ch] == 0) fail($sformatf("lane %0d ch %0d gave no output for its first burst", lane, ch));
      end
    end
    free_outputs = 1'b0;

    lock_cycle(0, 1, lock_windows[0][1]);
    lock_cycle(0, 5, lock_windows[0][5]);
    lock_cycle(1, 0, lock_windows[1][0]);
    lock_cycle(1, 4, lock_windows[1][4]);
    $display("INFO lock bits reached STATUS at most %0.1f ns after the deciding error word", lock_latency_max);

    // Lock survives hresetn, errors act on a disabled channel
    send_errors(1, error_word(3, 7, -7), 30);
    lock_step(1, 3, error_word(3, 0, 0), 1'b1, "lane 1 ch 3 before hresetn");
    @(posedge hclk);
    #(5.0);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after hresetn");
    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "lock bits after hresetn");
    send_errors(1, error_word(3, 5000, 0), 3);
    lock_step(1, 3, error_word(3, 5000, 0), 1'b1, "lane 1 ch 3 disabled, 4th word outside");

    // dsp_rst_n clears the detectors and the windows
    send_errors(0, error_word(4, 10, 10), 30);
    lock_step(0, 4, error_word(4, 0, 0), 1'b1, "lane 0 ch 4 before dsp_rst_n");
    assert_dsp_reset(0.4 * dsp_period);
    stream_reset();
    wait_cycles(3);
    release_dsp_reset(0.6 * dsp_period);
    wait_sweep();
    repeat (8) @(posedge hclk);
    status_expected = 32'h0100_0000;
    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "STATUS after dsp_rst_n");
    send_errors(0, error_word(4, 1, 0), 31);
    reg_expect(ADDR_STATUS, status_expected, 32'hFFFF_FFFF, "window 0 again after dsp_rst_n");
    reg_read(ADDR_STATUS, value);
    if (value[17:16] != 2'b00) fail("STATUS bits 16 and 17 must read 0");
  endtask

  // DISABLED CHANNELS
  task automatic test_disabled_channels();
    logic [31:0] control;
    int taken;
    prepare_case("disabled", 1'b0);
    control = control_file[0];
    start_traffic();

    // Error words tagged 6 and 7 are dropped. Words of the disabled lane 0 channels change
    // only their own loops.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 8; i++) begin
        error_push(lane, error_word(6 + i % 2, 4000, -4000));
      end
    end
    for (int ch = 1; ch < CHANNELS; ch++) error_push(0, error_word(ch, 3000, 3000));

    wait (got[1][3] >= exp_total[1][3] / 3);
    write_control(control & ~32'h0000_0800);
    wait_cycles(300);
    taken = got[1][3];
    check_mode[1][3] = CHECK_COUNT;
    write_control(control);
    $display("INFO lane 1 ch 3 disabled with %0d outputs taken, all bit-exact, then enabled again", taken);
    wait_traffic_done("disabled");
    if (got[1][3] <= taken) fail("lane 1 ch 3 gave no output after it was enabled again");
    $display("INFO lane 1 ch 3 gave %0d outputs after it was enabled again", got[1][3] - taken);

    fresh_lanes("before flush");
    disable_with_part_burst();
  endtask

  // Every channel is disabled once with part of a burst buffered, after its whole bursts have left,
  // and enabled again after the words offered meanwhile are gone. Half of each lane is disabled at a
  // time, so the other half keeps part bursts over it. A channel's next burst after the enable must
  // start with its first word after the enable. change.hex holds the count of steps, then for each
  // the input stop of both lanes, the CONTROL value written there and the outputs of every channel
  // up to then.
  task automatic disable_with_part_burst();
    prepare_case("flush", 1'b0);
    if (!change_loaded) fail("flush: change.hex missing");
    start_traffic();
    for (int step = 0; step < int'(change_file[0]); step++) begin
      int base;
      base = 1 + 15 * step;
      for (int lane = 0; lane < LANES; lane++) in_stop[lane] = int'(change_file[base + lane]);
      for (int lane = 0; lane < LANES; lane++) begin
        wait (in_next[lane] >= in_stop[lane]);
        for (int ch = 0; ch < CHANNELS; ch++) wait (got[lane][ch] >= int'(change_file[base + 3 + 6 * lane + ch]));
      end
      wait_cycles(4 * FRAME_CYCLES);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (got[lane][ch] != int'(change_file[base + 3 + 6 * lane + ch])) begin
            fail($sformatf("flush step %0d: lane %0d ch %0d gave %0d outputs, %0d expected with its part burst waiting", step,
                           lane, ch, got[lane][ch], change_file[base + 3 + 6 * lane + ch]));
          end
        end
      end
      write_control(change_file[base + 2]);
      wait_cycles(DISABLE_CYCLES);
    end
    for (int lane = 0; lane < LANES; lane++) in_stop[lane] = in_total[lane];
    wait_traffic_done("flush");
    $display("INFO flush: every channel dropped its part burst while disabled, %0d CONTROL steps", change_file[0]);
  endtask

  // BACK-TO-BACK TRANSFERS
  task automatic test_back_to_back();
    logic [11:0] unmapped [12] = '{12'h00C, 12'h010, 12'h100, 12'h3FC, 12'h580, 12'h5C0, 12'h5FC,
                                   12'h780, 12'h7C4, 12'h800, 12'hA00, 12'hFFC};
    logic [31:0] value;
    logic [31:0] expected [MAX_XFERS];
    bit          compare [MAX_XFERS];
    int          settings_waits;
    int          settings_transfers;

    // Register, settings and register transfers back to back
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'hFFFF_0105);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(settings_address(0, 2, 4), 1'b1, SIZE_WORD, 32'h1357_9BDF);
    xfer_add(settings_address(0, 2, 4), 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(settings_address(1, 5, 15), 1'b1, SIZE_WORD, 32'h2468_ACE0);
    xfer_add(settings_address(1, 5, 14), 1'b1, SIZE_WORD, 32'hFDB9_7531);
    xfer_add(settings_address(1, 5, 15), 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'h0000_0000);
    xfer_add(settings_address(1, 5, 14), 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_ID, 1'b0, SIZE_WORD, 32'h0);
    foreach (compare[i]) compare[i] = 1'b0;
    expected[0] = ID_VALUE;
    expected[2] = 32'h0000_0105;
    expected[4] = 32'h1357_9BDF;
    expected[5] = 32'h0100_0000;
    expected[8] = 32'h2468_ACE0;
    expected[10] = 32'hFDB9_7531;
    expected[11] = 32'h0;
    expected[12] = ID_VALUE;
    foreach (compare[i]) compare[i] = i == 0 || i == 2 || i == 4 || i == 5 || i == 8 || i == 10 || i == 11 || i == 12;
    ahb_run();
    settings_waits = 0;
    settings_transfers = 0;
    for (int i = 0; i < xfer_count; i++) begin
      bit is_settings;
      is_settings = xfer_addr[i] >= 12'h400;
      if (xfer_resp[i] != RESP_OKAY) fail($sformatf("back-to-back transfer %0d at %03h got %s", i, xfer_addr[i], resp_name(xfer_resp[i])));
      if (compare[i] && xfer_rdata[i] != expected[i]) fail($sformatf("back-to-back read %0d at %03h gave %08h, expected %08h", i, xfer_addr[i], xfer_rdata[i], expected[i]));
      if (!is_settings && xfer_waits[i] != 0) fail($sformatf("register transfer at %03h took %0d wait states", xfer_addr[i], xfer_waits[i]));
      if (is_settings && xfer_waits[i] == 0) fail($sformatf("settings transfer at %03h took no wait state", xfer_addr[i]));
      if (is_settings) begin
        settings_waits += xfer_waits[i];
        settings_transfers++;
      end
    end
    shadow_set(0, 2, 4, 32'h1357_9BDF);
    shadow_set(1, 5, 15, 32'h2468_ACE0);
    shadow_set(1, 5, 14, 32'hFDB9_7531);
    $display("INFO back-to-back: %0d transfers served in order, settings accesses took %0.1f wait states on average",
             xfer_count, real'(settings_waits) / real'(settings_transfers));

    // An INCR4 burst of settings writes, each beat decoded alone
    xfer_clear();
    for (int beat = 0; beat < 4; beat++) begin
      xfer_add(settings_address(1, 0, 8 + beat), 1'b1, SIZE_WORD, 32'hB0B0_0000 | 32'(beat),
               beat == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1'b1, BURST_INCR4);
    end
    for (int beat = 0; beat < 4; beat++) begin
      xfer_add(settings_address(1, 0, 8 + beat), 1'b0, SIZE_WORD, 32'h0, beat == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1'b1, BURST_INCR4);
    end
    ahb_run();
    for (int beat = 0; beat < 4; beat++) begin
      if (xfer_resp[beat] != RESP_OKAY || xfer_resp[4 + beat] != RESP_OKAY) fail("INCR4 settings burst got ERROR");
      if (xfer_rdata[4 + beat] != (32'hB0B0_0000 | 32'(beat))) fail($sformatf("INCR4 beat %0d reads %08h", beat, xfer_rdata[4 + beat]));
      shadow_set(1, 0, 8 + beat, 32'hB0B0_0000 | 32'(beat));
    end

    // Unmapped addresses read 0 and ignore writes
    xfer_clear();
    foreach (unmapped[i]) begin
      xfer_add(unmapped[i], 1'b1, SIZE_WORD, 32'hFFFF_FFFF);
      xfer_add(unmapped[i], 1'b0, SIZE_WORD, 32'h0);
    end
    xfer_add(ADDR_ID, 1'b1, SIZE_WORD, 32'h0);
    xfer_add(ADDR_ID, 1'b0, SIZE_WORD, 32'h0);
    xfer_add(ADDR_STATUS, 1'b1, SIZE_WORD, 32'hFFFF_FFFF);
    xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      logic [31:0] want;
      if (xfer_resp[i] != RESP_OKAY) fail($sformatf("transfer at %03h got %s", xfer_addr[i], resp_name(xfer_resp[i])));
      if (xfer_waits[i] != 0) fail($sformatf("transfer at %03h took %0d wait states", xfer_addr[i], xfer_waits[i]));
      if (xfer_write[i]) continue;
      want = xfer_addr[i] == ADDR_ID ? ID_VALUE : (xfer_addr[i] == ADDR_STATUS ? 32'h0100_0000 : 32'h0);
      if (xfer_rdata[i] != want) fail($sformatf("read of %03h gave %08h, expected %08h", xfer_addr[i], xfer_rdata[i], want));
    end

    // Transfers the slave must not take: hsel low, IDLE and BUSY
    xfer_clear();
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'h0000_3F3F, TRANS_NONSEQ, 1'b0);
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'h0000_3F3F, TRANS_IDLE, 1'b1);
    xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'h0000_3F3F, TRANS_BUSY, 1'b1);
    xfer_add(settings_address(1, 5, 15), 1'b1, SIZE_WORD, 32'h0, TRANS_NONSEQ, 1'b0);
    xfer_add(ADDR_CONTROL, 1'b0, SIZE_WORD, 32'h0);
    ahb_run();
    if (xfer_resp[4] != RESP_OKAY || xfer_rdata[4] != 32'h0) fail($sformatf("CONTROL reads %08h after transfers that must be ignored", xfer_rdata[4]));
    reg_read(settings_address(1, 5, 15), value);
    settings_compare(1, 5, 15, value, "settings word after an unselected write");
    readback_settings("settings after back-to-back transfers");
  endtask

  // SHORT DISABLE AND QUEUED ENABLE
  localparam int WAIT_CHANNEL = 2;            // its bursts wait for output room
  localparam int FILL_CHANNEL = 4;            // fills the output FIFO
  localparam int BURST_WORDS = 16;
  localparam int FILL_BURSTS = 16;
  localparam int FIFO_WORDS = 256;
  localparam int SETTLE_CYCLES = 100;
  localparam int MAX_LOG = 512;
  localparam logic [31:0] BIG_SAMPLE = {1'b0, 3'(WAIT_CHANNEL), 14'h2000, 14'h1FFF};

  // Output words of one channel in order of leaving
  int          logged_channel = -1;
  logic [31:0] channel_log [LANES][MAX_LOG];
  int          channel_log_count [LANES];
  logic [31:0] reference_log [LANES][MAX_LOG];
  int          reference_count [LANES];

  always @(posedge clk_dsp) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench_armed && out_valid[lane] && out_ready[lane] && int'(out_data[lane][30:28]) == logged_channel) begin
        if (channel_log_count[lane] < MAX_LOG) channel_log[lane][channel_log_count[lane]] = out_data[lane];
        channel_log_count[lane]++;
      end
    end
  end

  function automatic void channel_log_reset(input int ch);
    logged_channel = ch;
    for (int lane = 0; lane < LANES; lane++) channel_log_count[lane] = 0;
  endfunction

  function automatic logic [31:0] both_lanes(input int ch);
    return (32'h1 << ch) | (32'h1 << (8 + ch));
  endfunction

  // I and Q within 3000 of zero
  function automatic logic [31:0] sample_word(input int ch, input int index);
    int i_value;
    int q_value;
    i_value = (index * 1237 + ch * 811) % 6001 - 3000;
    q_value = (index * 2719 + ch * 307 + 1500) % 5003 - 2500;
    return {1'b0, 3'(ch), 14'(q_value), 14'(i_value)};
  endfunction

  function automatic void place_samples(input int position, input int ch, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      in0_file[position + i] = sample_word(ch, first + i);
      in1_file[position + i] = sample_word(ch, first + i);
    end
  endfunction

  function automatic void set_input_stop(input int stop);
    for (int lane = 0; lane < LANES; lane++) in_stop[lane] = stop;
  endfunction

  task automatic wait_accepted(input int count);
    while (accepted[0] < count || accepted[1] < count) @(posedge clk_dsp);
  endtask

  function automatic int outputs_taken();
    int sum;
    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < CHANNELS; ch++) sum += got[lane][ch];
    end
    return sum;
  endfunction

  task automatic wait_outputs_settled();
    int previous;
    int current;
    current = outputs_taken();
    do begin
      previous = current;
      wait_cycles(SETTLE_CYCLES);
      current = outputs_taken();
    end while (current != previous);
  endtask

  // W of 0.96 without decimation gives 15 or 16 outputs a burst. 15 bursts then leave room in
  // the output FIFO for one more, and 16 do not.
  task automatic write_pair_settings();
    int pair [2] = '{WAIT_CHANNEL, FILL_CHANNEL};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (pair[k]) begin
        xfer_clear();
        xfer_add(settings_address(lane, pair[k], 0), 1'b1, SIZE_WORD, 32'h0000_0010);   // CIC 1, halfband bypassed
        xfer_add(settings_address(lane, pair[k], 1), 1'b1, SIZE_WORD, 32'h00F5_C28F);   // W = 0.96
        xfer_add(settings_address(lane, pair[k], 2), 1'b1, SIZE_WORD, 32'h0001_0AAB);
        xfer_add(settings_address(lane, pair[k], 3), 1'b1, SIZE_WORD, k == 0 ? 32'h0002_51EB : 32'h00FD_4F2A);
        xfer_add(settings_address(lane, pair[k], 4), 1'b1, SIZE_WORD, 32'h0000_FFFF);   // loops open
        xfer_add(settings_address(lane, pair[k], 5), 1'b1, SIZE_WORD, 32'h0);
        ahb_run();
        for (int i = 0; i < xfer_count; i++) begin
          if (xfer_resp[i] != RESP_OKAY) fail($sformatf("settings write to %03h got %s", xfer_addr[i], resp_name(xfer_resp[i])));
          shadow_set(lane, pair[k], i, xfer_wdata[i]);
        end
      end
    end
  endtask

  // Sixteen bursts of the fill channel take the output room while out_ready is 0, so both
  // bursts of the waiting channel stay in its input slots. The waiting channel is then disabled
  // for gap hclk cycles, or with gap 0 by one cycle of hresetn and an enable of both channels
  // in the first cycle after it. Its old bursts must be gone when the outputs run again.
  task automatic disable_round(input int gap, input int offset, input int round, output bit leaked, output string detail);
    logic [31:0] enables;
    int early [LANES];
    enables = both_lanes(WAIT_CHANNEL) | both_lanes(FILL_CHANNEL);
    in_total[0] = FILL_BURSTS * BURST_WORDS + 4 * BURST_WORDS;
    in_total[1] = in_total[0];
    place_samples(0, FILL_CHANNEL, FILL_BURSTS * BURST_WORDS * round, FILL_BURSTS * BURST_WORDS);
    place_samples(FILL_BURSTS * BURST_WORDS, WAIT_CHANNEL, 4 * BURST_WORDS * round, 4 * BURST_WORDS);
    stream_reset();
    free_outputs = 1'b1;
    out_stall = 1'b1;

    set_input_stop(FILL_BURSTS * BURST_WORDS);
    start_traffic();
    wait_accepted(FILL_BURSTS * BURST_WORDS);
    wait_cycles(600);
    set_input_stop(FILL_BURSTS * BURST_WORDS + 2 * BURST_WORDS);
    wait_accepted(FILL_BURSTS * BURST_WORDS + 2 * BURST_WORDS);
    wait_cycles(offset);

    if (gap == 0) begin
      @(posedge hclk);
      #(7.0);
      hresetn = 1'b0;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      ahb_drive_time = $realtime;
      xfer_clear();
      xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, enables);
    end else begin
      xfer_clear();
      xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, enables & ~both_lanes(WAIT_CHANNEL));
      for (int i = 1; i < gap; i++) xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, 32'h0, TRANS_IDLE);
      xfer_add(ADDR_CONTROL, 1'b1, SIZE_WORD, enables);
    end
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_trans[i] == TRANS_NONSEQ && xfer_resp[i] != RESP_OKAY) fail($sformatf("CONTROL write got %s", resp_name(xfer_resp[i])));
    end
    reg_expect(ADDR_CONTROL, enables, 32'hFFFF_FFFF, "CONTROL after the short disable");
    wait_cycles(100);
    out_stall = 1'b0;
    wait_outputs_settled();

    leaked = 1'b0;
    detail = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (got[lane][FILL_CHANNEL] < FIFO_WORDS - BURST_WORDS) begin
        fail($sformatf("disable_short: lane %0d ch %0d gave %0d outputs, too few to fill the output FIFO", lane,
                       FILL_CHANNEL, got[lane][FILL_CHANNEL]));
      end
      early[lane] = got[lane][WAIT_CHANNEL];
      if (early[lane] != 0) begin
        leaked = 1'b1;
        detail = {detail, $sformatf(" lane %0d sent %0d words of ch %0d;", lane, early[lane], WAIT_CHANNEL)};
      end
    end

    // New samples must come out
    set_input_stop(in_total[0]);
    wait_accepted(in_total[0]);
    wait_outputs_settled();
    for (int lane = 0; lane < LANES; lane++) begin
      if (got[lane][WAIT_CHANNEL] - early[lane] < BURST_WORDS - 1) begin
        fail($sformatf("disable_short: lane %0d ch %0d gave %0d outputs for %0d new samples after the enable", lane,
                       WAIT_CHANNEL, got[lane][WAIT_CHANNEL] - early[lane], 2 * BURST_WORDS));
      end
    end
    stream_on = 1'b0;
    free_outputs = 1'b0;
  endtask

  task automatic test_disable_short();
    int rounds;
    int leaks;
    int gaps [7] = '{1, 2, 3, 4, 5, 6, 0};
    int leaks_by_gap [7];
    string first_leak;
    string summary;
    write_pair_settings();
    write_control(both_lanes(WAIT_CHANNEL) | both_lanes(FILL_CHANNEL));
    rounds = 0;
    leaks = 0;
    first_leak = "";
    foreach (gaps[k]) begin
      int gap;
      gap = gaps[k];
      leaks_by_gap[gap] = 0;
      for (int offset = 40; offset < 40 + FRAME_CYCLES; offset += 2) begin
        bit leaked;
        string detail;
        disable_round(gap, offset, rounds, leaked, detail);
        rounds++;
        if (leaked) begin
          leaks++;
          leaks_by_gap[gap]++;
          if (first_leak == "") begin
            first_leak = gap == 0 ? $sformatf("one-cycle hresetn, offset %0d:", offset)
                                  : $sformatf("disable of %0d hclk cycles, offset %0d:", gap, offset);
            first_leak = {first_leak, detail};
          end
        end
      end
    end
    summary = "";
    for (int gap = 1; gap <= 6; gap++) summary = {summary, $sformatf(" %0d", leaks_by_gap[gap])};
    $display("INFO disable_short: rounds with old words of ch %0d out of %0d for each gap of 1 to 6 hclk cycles:%s, for hresetn: %0d",
             WAIT_CHANNEL, rounds / $size(gaps), summary, leaks_by_gap[0]);
    if (leaks != 0) fail($sformatf("disable_short: buffered bursts ran after the enable in %0d of %0d rounds, first %s", leaks, rounds, first_leak));
  endtask

  // The reference is the waiting channel's output for the same samples right after dsp_rst_n.
  task automatic record_reference(input int first);
    fresh_lanes("before the reference run");
    write_control(both_lanes(WAIT_CHANNEL) | both_lanes(FILL_CHANNEL));
    in_total[0] = 2 * BURST_WORDS;
    in_total[1] = in_total[0];
    place_samples(0, WAIT_CHANNEL, first, 2 * BURST_WORDS);
    stream_reset();
    channel_log_reset(WAIT_CHANNEL);
    free_outputs = 1'b1;
    out_stall = 1'b0;
    start_traffic();
    wait_accepted(in_total[0]);
    wait_outputs_settled();
    for (int lane = 0; lane < LANES; lane++) begin
      if (channel_log_count[lane] <= BURST_WORDS) begin
        fail($sformatf("enable_queued: reference run gave %0d outputs on lane %0d for %0d samples", channel_log_count[lane],
                       lane, 2 * BURST_WORDS));
      end
      reference_count[lane] = channel_log_count[lane];
      for (int i = 0; i < reference_count[lane]; i++) reference_log[lane][i] = channel_log[lane][i];
    end
    stream_on = 1'b0;
    free_outputs = 1'b0;
  endtask

  // The fill channel's head sample blocks the queue, and a sample of the disabled waiting channel
  // is taken behind it. Enabling the channel while that sample waits must not let it in.
  task automatic queued_enable_round(input int delay, input int first, output bit differs, output string detail);
    int stop;
    fresh_lanes($sformatf("before the enable %0d cycles after the queued sample", delay));
    write_control(both_lanes(FILL_CHANNEL));
    stop = (FILL_BURSTS + 2) * BURST_WORDS;
    in_total[0] = stop + 2 + 2 * BURST_WORDS;
    in_total[1] = in_total[0];
    place_samples(0, FILL_CHANNEL, 0, stop + 1);
    in0_file[stop + 1] = BIG_SAMPLE;
    in1_file[stop + 1] = BIG_SAMPLE;
    place_samples(stop + 2, WAIT_CHANNEL, first, 2 * BURST_WORDS);
    stream_reset();
    channel_log_reset(WAIT_CHANNEL);
    free_outputs = 1'b1;
    out_stall = 1'b1;

    set_input_stop(stop);
    start_traffic();
    wait_accepted(stop);
    wait_cycles(300);
    set_input_stop(stop + 2);
    wait_accepted(stop + 2);
    wait_cycles(delay);
    $display("INFO enable_queued: queued sample taken, in_ready %b, enabling ch %0d after %0d cycles", in_ready,
             WAIT_CHANNEL, delay);
    reg_write(ADDR_CONTROL, both_lanes(WAIT_CHANNEL) | both_lanes(FILL_CHANNEL));
    out_stall = 1'b0;
    set_input_stop(in_total[0]);
    wait_accepted(in_total[0]);
    wait_outputs_settled();

    differs = 1'b0;
    detail = "";
    for (int lane = 0; lane < LANES; lane++) begin
      int mismatch;
      mismatch = -1;
      for (int i = 0; i < channel_log_count[lane] && i < reference_count[lane]; i++) begin
        if (mismatch < 0 && channel_log[lane][i] != reference_log[lane][i]) mismatch = i;
      end
      if (mismatch >= 0 || channel_log_count[lane] != reference_count[lane]) begin
        differs = 1'b1;
        detail = {detail, $sformatf(" lane %0d gave %0d outputs, %0d expected", lane, channel_log_count[lane], reference_count[lane])};
        if (mismatch >= 0) begin
          detail = {detail, $sformatf(", output %0d is %08h, expected %08h", mismatch, channel_log[lane][mismatch],
                                      reference_log[lane][mismatch])};
        end
        detail = {detail, ";"};
      end
    end
    stream_on = 1'b0;
    free_outputs = 1'b0;
  endtask

  task automatic test_enable_queued();
    int delays [4] = '{30, 40, 50, 60};
    int failures;
    string first_failure;
    write_pair_settings();
    record_reference(5000);
    $display("INFO enable_queued: reference gave %0d and %0d outputs of ch %0d for %0d samples", reference_count[0],
             reference_count[1], WAIT_CHANNEL, 2 * BURST_WORDS);
    failures = 0;
    first_failure = "";
    foreach (delays[k]) begin
      bit differs;
      string detail;
      queued_enable_round(delays[k], 5000, differs, detail);
      if (differs) begin
        failures++;
        if (first_failure == "") first_failure = {$sformatf("enable after %0d cycles:", delays[k]), detail};
      end
    end
    logged_channel = -1;
    if (failures != 0) begin
      fail($sformatf("enable_queued: ch %0d output differs from a freshly enabled channel in %0d of %0d rounds, first %s",
                     WAIT_CHANNEL, failures, $size(delays), first_failure));
    end else begin
      $display("INFO enable_queued: ch %0d output matched the reference in %0d rounds", WAIT_CHANNEL, $size(delays));
    end
  endtask

  // SHORT DSP_RST_N PULSE
  localparam real PULSE_WIDTH = 2.0;
  localparam real PULSE_OFFSET = 2.0;         // after the clk_dsp edge
  localparam real PHASE_WINDOW = 0.25;
  localparam int  PULSE_PHASES = 20;
  localparam int  WRITE_SHIFTS = 4;           // an ERROR retry takes 4 hclk cycles
  localparam int  TRANSFER_BOUND = 200;       // hclk cycles in one data phase
  localparam int  STATUS_POLLS = 30;
  localparam int  RETRY_LIMIT = 100;

  realtime hclk_rise_time = 0.0;
  realtime port_rise_time = 0.0;

  always @(posedge hclk) hclk_rise_time = $realtime;
  always @(posedge in_ready[0]) port_rise_time = $realtime;

  // The race of a short pulse shows only with a wire delay on the synchronizer inputs, and the
  // sign-off bench must not reach inside the design, so the delay model is compiled in only by
  // the project's own race check.
`ifdef READY_WIRE_MODEL
  ready_wire_model u_ready_wire ();
`endif

  // Returns at the clk_dsp edge before the one that starts a pulse phase ns after an hclk edge.
  task automatic await_pulse_phase(input real phase);
    real offset;
    do begin
      @(posedge clk_dsp);
      offset = $realtime + dsp_period + PULSE_OFFSET - hclk_rise_time;
      offset = offset - HCLK_PERIOD * $floor(offset / HCLK_PERIOD);
    end while (offset < phase || offset >= phase + PHASE_WINDOW);
  endtask

  task automatic write_until_ready(input int lane, input int shift, input logic [31:0] value, input string what);
    logic [11:0] addr;
    logic [31:0] rdata;
    int resp;
    int attempts;
    addr = settings_address(lane, 3, 14);
    wait (!dsp_rst_n);
    repeat (shift) @(posedge hclk);
    attempts = 0;
    do begin
      attempts++;
      if (attempts > RETRY_LIMIT) fail($sformatf("%s: settings write still refused after %0d attempts", what, RETRY_LIMIT));
      ahb_single(addr, 1'b1, SIZE_WORD, value, rdata, resp);
      if (resp != RESP_OKAY && resp != RESP_ERROR) fail({what, ": settings write got ", resp_name(resp)});
    end while (resp != RESP_OKAY);
    shadow_set(lane, 3, 14, value);
    reg_read(addr, rdata);
    settings_compare(lane, 3, 14, rdata, {what, ", read back"});
  endtask

  // Writes to the lane are retried after each ERROR from shift hclk cycles after the pulse on.
  // A data phase over the bound counts as hung and is ended by a long dsp_rst_n.
  task automatic pulse_during_writes(input int phase, input int lane, input int shift, output bit hung);
    string what;
    what = $sformatf("pulse %0d ns after hclk, lane %0d, shift %0d", phase, lane, shift);
    await_pulse_phase(real'(phase));
    forked_done = 1'b0;
    fork
      begin
        write_until_ready(lane, shift, 32'hD500_0000 | (32'(phase) << 8) | (32'(lane) << 4) | 32'(shift), what);
        forked_done = 1'b1;
      end
    join_none
    pulse_dsp_reset(PULSE_OFFSET, PULSE_WIDTH);
    wait_sweep(RELEASE_EDGES, 1'b0);
    hung = 1'b0;
    while (!forked_done) begin
      @(negedge hclk);
      if (!hung && ahb_waits_now > TRANSFER_BOUND) begin
        hung = 1'b1;
        $display("INFO %s: settings data phase still open after %0d hclk cycles, ended by dsp_rst_n", what, TRANSFER_BOUND);
        assert_dsp_reset(0.5 * dsp_period);
        wait_cycles(4);
        release_dsp_reset(0.5 * dsp_period);
        wait_sweep(RELEASE_EDGES, 1'b0);
      end
    end
  endtask

  // STATUS is read in every hclk cycle from the pulse on. DSP_READY must stay 0 until the ready
  // ports have risen and then stay 1.
  task automatic pulse_during_status_polls(input int phase, output bit early);
    int first_ready;
    await_pulse_phase(real'(phase));
    forked_done = 1'b0;
    fork
      begin
        wait (!dsp_rst_n);
        xfer_clear();
        for (int i = 0; i < STATUS_POLLS; i++) xfer_add(ADDR_STATUS, 1'b0, SIZE_WORD, 32'h0);
        ahb_run();
        forked_done = 1'b1;
      end
    join_none
    pulse_dsp_reset(PULSE_OFFSET, PULSE_WIDTH);
    wait_sweep(RELEASE_EDGES, 1'b0);
    wait (forked_done);
    early = 1'b0;
    first_ready = -1;
    for (int i = 0; i < xfer_count; i++) begin
      realtime sampled;
      bit ready;
      if (xfer_resp[i] != RESP_OKAY) fail($sformatf("pulse %0d ns after hclk: STATUS read got %s", phase, resp_name(xfer_resp[i])));
      sampled = xfer_end[i] - HCLK_PERIOD * real'(xfer_waits[i] + 1);
      ready = xfer_rdata[i][DSP_READY_BIT];
      if (ready && sampled <= port_rise_time) early = 1'b1;
      if (!ready && first_ready >= 0) early = 1'b1;
      if (ready && first_ready < 0) first_ready = i;
    end
    if (early) $display("INFO pulse %0d ns after hclk: STATUS read DSP_READY as 1 during the sweep", phase);
    if (first_ready < 0) fail($sformatf("pulse %0d ns after hclk: DSP_READY still 0 after %0d STATUS reads", phase, STATUS_POLLS));
  endtask

  task automatic test_dsp_pulse_short();
    int hangs;
    int early_rounds;
    string hang_list;
    string early_list;
    string faults;
`ifdef READY_WIRE_MODEL
    u_ready_wire.start();
`else
    $display("INFO dsp_pulse_short: no delay on the DSP_READY synchronizer inputs");
`endif
    hangs = 0;
    early_rounds = 0;
    hang_list = "";
    early_list = "";
    for (int phase = 0; phase < PULSE_PHASES; phase++) begin
      bit early;
      pulse_during_status_polls(phase, early);
      if (early) begin
        early_rounds++;
        early_list = {early_list, $sformatf(" %0d", phase)};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int shift = 0; shift < WRITE_SHIFTS; shift++) begin
          bit hung;
          pulse_during_writes(phase, lane, shift, hung);
          if (hung) begin
            hangs++;
            hang_list = {hang_list, $sformatf(" %0d/%0d/%0d", phase, lane, shift)};
          end
        end
      end
    end
`ifdef READY_WIRE_MODEL
    u_ready_wire.stop();
`endif
    readback_settings("settings after short dsp_rst_n pulses");
    $display("INFO dsp_pulse_short: %0d pulse phases, %0d STATUS rounds and %0d write rounds", PULSE_PHASES, PULSE_PHASES,
             PULSE_PHASES * LANES * WRITE_SHIFTS);
    faults = "";
    if (early_rounds != 0) begin
      faults = $sformatf(" STATUS read DSP_READY as 1 during the sweep in %0d of %0d rounds, pulse at ns after hclk:%s;", early_rounds,
                         PULSE_PHASES, early_list);
    end
    if (hangs != 0) begin
      faults = {faults, $sformatf(" a settings data phase stayed open for %0d hclk cycles in %0d of %0d write rounds (ns after hclk/lane/shift):%s",
                                  TRANSFER_BOUND, hangs, PULSE_PHASES * LANES * WRITE_SHIFTS, hang_list)};
    end
    if (faults != "") fail({"dsp_pulse_short:", faults});
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish(0);
    end
    foreach (shadow_known[lane, ch, index]) begin
      shadow_known[lane][ch][index] = 1'b0;
      shadow_either[lane][ch][index] = 1'b0;
    end
    foreach (in_total[lane]) in_total[lane] = 0;
    stream_reset();
    $display("INFO run %s, clk_dsp period %0.3f ns", test_name, dsp_period);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "reset_dsp": test_reset_dsp();
      "reset_hclk": test_reset_hclk();
      "repeat": test_repeat();
      "alternate": test_alternate();
      "settings_in_reset": test_settings_in_reset();
      "byte_lanes": test_byte_lanes();
      "reset_writeback": test_reset_writeback();
      "lock_status": test_lock_status();
      "disabled_channels": test_disabled_channels();
      "back_to_back": test_back_to_back();
      "disable_short": test_disable_short();
      "enable_queued": test_enable_queued();
      "dsp_pulse_short": test_dsp_pulse_short();
      "short_events": begin
        test_disable_short();
        fresh_lanes("short_events after disable_short");
        test_enable_queued();
        fresh_lanes("short_events after enable_queued");
        test_dsp_pulse_short();
      end
      default: fail({"unknown test ", test_name});
    endcase
    if (!failed) begin
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
