// -----------------------------------------------------------------------------
// botda_tb.sv : self-checking testbench of the four-fiber top level
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module botda_tb;

  // ===========================================================================
  // Script operations
  // ===========================================================================

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_SETUP      = 8'h01;
  localparam logic [7:0] OP_WAIT       = 8'h02;
  localparam logic [7:0] OP_RESET      = 8'h03;
  localparam logic [7:0] OP_SEEK       = 8'h04;
  localparam logic [7:0] OP_TRIGGER    = 8'h05;
  localparam logic [7:0] OP_WORD       = 8'h06;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h07;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h08;
  localparam logic [7:0] OP_READY      = 8'h09;
  localparam logic [7:0] OP_GAPS       = 8'h0A;
  localparam logic [7:0] OP_FIT        = 8'h0B;
  localparam logic [7:0] OP_SIZES      = 8'h0D;

  localparam int SCRIPT_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 16384;
  localparam int BEAT_DEPTH   = 32768;
  localparam int WORD_DEPTH   = 8192;

  localparam int RESET_GRACE  = 16;
  localparam int READY_SLACK  = 3;
  localparam int STALL_LIMIT  = 60000;

  localparam logic [31:0] RESET_BEAT = 32'h2000_0000;

  // ===========================================================================
  // Clock, reset and run settings
  // ===========================================================================

  real    period_ns;
  string  test_name;
  logic   clk;
  logic   rst_n;
  longint cycle;
  longint cycle_limit;
  int     errors;
  bit     checking;
  bit     finished;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.5238;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // Print the verdict line first, because a simulator may stop at $error.
  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL");
    $error("cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [11:0] adc_sample  [4];
  logic [3:0]  adc_trigger;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        test_mode;

  botda dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc0_sample   (adc_sample[0]),
    .adc1_sample   (adc_sample[1]),
    .adc2_sample   (adc_sample[2]),
    .adc3_sample   (adc_sample[3]),
    .adc0_trigger  (adc_trigger[0]),
    .adc1_trigger  (adc_trigger[1]),
    .adc2_trigger  (adc_trigger[2]),
    .adc3_trigger  (adc_trigger[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [63:0] script  [SCRIPT_DEPTH];
  logic [11:0] samples0 [SAMPLE_DEPTH];
  logic [11:0] samples1 [SAMPLE_DEPTH];
  logic [11:0] samples2 [SAMPLE_DEPTH];
  logic [11:0] samples3 [SAMPLE_DEPTH];
  logic [35:0] beats   [BEAT_DEPTH];

  int sample_count [4];
  int beat_count;

  function automatic logic [11:0] sample_of(input int fiber_number, input int index);
    case (fiber_number)
      0: return samples0[index];
      1: return samples1[index];
      2: return samples2[index];
      default: return samples3[index];
    endcase
  endfunction

  function automatic string case_name(input string kind);
    return $sformatf("tests/cases/top_%s_%s.hex", test_name, kind);
  endfunction

  function automatic bit present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle != 0) begin
      $fclose(handle);
    end
    return handle != 0;
  endfunction

  // ===========================================================================
  // Shared state
  // ===========================================================================

  // Written by the script at the falling edge and read at the rising edge,
  // or the other way round, so no read races a write.

  longint release_edge;
  int     reset_count;
  bit     cut_frame_request;

  int     seek_count   [4];
  int     seek_value   [4];
  int     trigger_count  [4];
  int     trigger_length [4];

  logic [32:0] word_queue [WORD_DEPTH];
  int     words_posted;
  int     words_accepted;
  int     gap_percent;

  int     ready_mode;
  int     ready_percent;

  int     beat_index;
  int     beat_index_published;
  longint beat_arrival [BEAT_DEPTH];
  int     frame_first  [BEAT_DEPTH];

  real    fit_worst;
  int     fit_measures;

  // ===========================================================================
  // ADC drivers
  // ===========================================================================

  for (genvar f = 0; f < 4; f++) begin : g_adc
    int pointer;
    int seek_seen;
    int trigger_seen;
    int remaining;

    initial begin
      pointer = 0;
      seek_seen = 0;
      trigger_seen = 0;
      remaining = 0;
    end

    always @(posedge clk) begin
      if (seek_count[f] != seek_seen) begin
        seek_seen = seek_count[f];
        pointer = seek_value[f];
      end
      if (sample_count[f] > 0) begin
        adc_sample[f] <= sample_of(f, pointer % sample_count[f]);
      end else begin
        adc_sample[f] <= '0;
      end
      pointer = pointer + 1;

      if (trigger_count[f] != trigger_seen) begin
        trigger_seen = trigger_count[f];
        remaining = trigger_length[f];
      end
      adc_trigger[f] <= remaining > 0;
      if (remaining > 0) begin
        remaining = remaining - 1;
      end
    end
  end

  // ===========================================================================
  // Configuration stream source
  // ===========================================================================

  // The fabric keeps offering its words through a reset, as a packet source
  // that does not see the block's reset would.
  int  source_index;
  bit  source_valid;

  always @(posedge clk) begin
    if (source_valid && s_axis_tready === 1'b1) begin
      source_index = source_index + 1;
      source_valid = 1'b0;
    end
    if (!source_valid && source_index < words_posted) begin
      if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        source_valid = 1'b1;
      end
    end
    s_axis_tvalid <= source_valid;
    s_axis_tdata <= source_valid ? word_queue[source_index % WORD_DEPTH][31:0] : 32'h0;
    s_axis_tlast <= source_valid ? word_queue[source_index % WORD_DEPTH][32] : 1'b0;
    words_accepted <= source_index;
  end

  // ===========================================================================
  // Reset outcome
  // ===========================================================================

  int ready_first;

  always @(posedge clk) begin
    if (checking && !rst_n) begin
      if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
        fail($sformatf("stream handshake active in reset: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid,
                       s_axis_tready));
      end
      ready_first = 0;
    end else if (checking) begin
      if (cycle <= release_edge + RESET_GRACE) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready high %0d cycles after reset release, expected low for 16",
                         cycle - release_edge - 1));
        end
      end else if (ready_first == 0) begin
        if (s_axis_tready === 1'b1) begin
          ready_first = 1;
        end else if (cycle > release_edge + RESET_GRACE + READY_SLACK + 1) begin
          fail($sformatf("s_axis_tready still low %0d cycles after reset release", cycle - release_edge - 1));
          ready_first = 1;
        end
      end
    end
  end

  // ===========================================================================
  // Result stream sink and checker
  // ===========================================================================

  bit          held;
  logic [32:0] held_beat;
  int          sink_reset_seen;
  bit          expect_reset_beat;
  int          frame_position;
  int          current_first;
  int          previous_first;
  int          invalid_checks;

  always @(posedge clk) begin
    logic [35:0] expected;
    logic        ready;

    if (reset_count != sink_reset_seen) begin
      sink_reset_seen = reset_count;
      held = 1'b0;
      expect_reset_beat = 1'b1;
      if (cut_frame_request && frame_position > 0) begin
        while (beat_index < beat_count && !beats[beat_index][32]) begin
          beat_index = beat_index + 1;
        end
        beat_index = beat_index + 1;
      end
      frame_position = 0;
    end

    if (checking && rst_n) begin
      // the beat offered must hold until it is taken
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat)) begin
        fail($sformatf("m_axis_ beat %09h withdrawn or changed to valid %b %09h before it was taken",
                       held_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
      end
      held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_beat = {m_axis_tlast, m_axis_tdata};

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (expect_reset_beat && (m_axis_tdata !== RESET_BEAT || m_axis_tlast !== 1'b1)) begin
          fail($sformatf("first beat after reset is %08h last %b, not the reset beat", m_axis_tdata,
                         m_axis_tlast));
        end
        expect_reset_beat = 1'b0;
        if (beat_index >= beat_count) begin
          fail($sformatf("unexpected beat %08h last %b", m_axis_tdata, m_axis_tlast));
        end else begin
          expected = beats[beat_index];
          if (m_axis_tdata !== expected[31:0] || m_axis_tlast !== expected[32]) begin
            fail($sformatf("beat %0d (frame position %0d): expected %08h last %b, seen %08h last %b",
                           beat_index, frame_position, expected[31:0], expected[32], m_axis_tdata,
                           m_axis_tlast));
          end
          if (expected[33]) begin
            invalid_checks = invalid_checks + 1;
            if (m_axis_tdata !== 32'hFFFF_FFFF) begin
              fail($sformatf("beat %0d: result half %08h, expected the invalid result", beat_index,
                             m_axis_tdata));
            end
          end
          if (frame_position == 0) begin
            previous_first = current_first;
            current_first = beat_index;
          end
          beat_arrival[beat_index] = cycle;
          frame_first[beat_index] = previous_first;
          frame_position = expected[32] ? 0 : frame_position + 1;
          beat_index = beat_index + 1;
        end
      end
    end

    // back-pressure
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = $urandom_range(99) >= ready_percent;
      default: ready = 1'b0;
    endcase
    m_axis_tready <= ready;
    beat_index_published <= beat_index;
  end

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic do_reset(input int low_cycles, input bit cut_frame);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    checking = 1'b1;
    release_edge = cycle + low_cycles + 1;
    cut_frame_request = cut_frame;
    reset_count = reset_count + 1;
    repeat (low_cycles) tick();
    #(period_ns * 0.1);
    rst_n = 1'b1;
    // Return in the last cycle of reset, so that what the next operation
    // drives is captured at the first edge out of reset.
    while (cycle < release_edge) begin
      tick();
    end
  endtask

  task automatic wait_beats(input int target, input int timeout);
    longint start;
    start = cycle;
    while (beat_index_published < target) begin
      tick();
      if (cycle - start > (timeout > 0 ? timeout : STALL_LIMIT)) begin
        fail($sformatf("waited %0d cycles for beat %0d, %0d received", cycle - start, target,
                       beat_index_published));
        finish_run();
      end
    end
  endtask

  task automatic wait_words(input int target);
    longint start;
    start = cycle;
    while (words_accepted < target) begin
      tick();
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("configuration stream stalled, %0d of %0d words taken", words_accepted, target));
        finish_run();
      end
    end
  endtask

  // The fitter's pace is seen at the ports through frame spacing. With the
  // output never stalled and the other result SRAM already streamed out, a
  // frame starts a fixed time after its last bin is fitted, and its drain
  // starts a fixed time after the previous frame's last sum. The spacing of
  // two frames of one fiber with different bin counts therefore differs by
  // the fitter's cycles per bin times the difference in bins.
  task automatic measure_fit(input logic [55:0] argument);
    int     larger;
    int     smaller;
    int     bin_difference;
    int     fiber_number;
    longint spacing_larger;
    longint spacing_smaller;
    real    value;
    larger = argument[15:0];
    smaller = argument[31:16];
    bin_difference = argument[47:32];
    fiber_number = argument[51:48];
    spacing_larger = beat_arrival[larger] - beat_arrival[frame_first[larger]];
    spacing_smaller = beat_arrival[smaller] - beat_arrival[frame_first[smaller]];
    value = real'(spacing_larger - spacing_smaller) / real'(bin_difference);
    $display("fiber %0d: frame spacing %0d and %0d cycles for %0d more bins, %0.3f cycles per bin",
             fiber_number, spacing_larger, spacing_smaller, bin_difference, value);
    if (fit_measures == 0 || value > fit_worst) begin
      fit_worst = value;
    end
    fit_measures = fit_measures + 1;
  endtask

  initial begin
    logic [63:0] operation;
    logic [55:0] argument;
    int          pc;
    string       name;

    cycle = 0;
    cycle_limit = 2000000;
    errors = 0;
    checking = 1'b0;
    finished = 1'b0;
    rst_n = 1'b0;
    release_edge = 0;
    reset_count = 0;
    cut_frame_request = 1'b0;
    words_posted = 0;
    words_accepted = 0;
    gap_percent = 0;
    ready_mode = 0;
    ready_percent = 0;
    beat_index = 0;
    beat_index_published = 0;
    beat_count = 0;
    fit_worst = 0.0;
    fit_measures = 0;
    source_index = 0;
    source_valid = 1'b0;
    ready_first = 0;
    held = 1'b0;
    held_beat = '0;
    sink_reset_seen = 0;
    expect_reset_beat = 1'b0;
    frame_position = 0;
    current_first = 0;
    previous_first = 0;
    invalid_checks = 0;
    for (int f = 0; f < 4; f++) begin
      seek_count[f] = 0;
      seek_value[f] = 0;
      trigger_count[f] = 0;
      trigger_length[f] = 0;
      sample_count[f] = 0;
      adc_sample[f] = '0;
    end

    adc_trigger = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;

    // case files
    name = case_name("script");
    if (!present(name)) begin
      $display("no script for test %s", test_name);
      fail("missing case file");
      finish_run();
    end
    $readmemh(name, script);
    if (present(case_name("samples0"))) begin
      $readmemh(case_name("samples0"), samples0);
    end
    if (present(case_name("samples1"))) begin
      $readmemh(case_name("samples1"), samples1);
    end
    if (present(case_name("samples2"))) begin
      $readmemh(case_name("samples2"), samples2);
    end
    if (present(case_name("samples3"))) begin
      $readmemh(case_name("samples3"), samples3);
    end
    name = case_name("beats");
    if (present(name)) begin
      $readmemh(name, beats);
    end

    // The loop ends with the run, because some simulators finish only at the
    // end of the time step and would go on reading unloaded script words.
    pc = 0;
    tick();
    while (!finished) begin
      operation = script[pc];
      argument = operation[55:0];
      pc = pc + 1;
      case (operation[63:56])
        OP_END: begin
          wait_beats(beat_count, 0);
          repeat (64) tick();
          if (beat_index_published != beat_count) begin
            fail($sformatf("%0d beats checked, %0d expected", beat_index_published, beat_count));
          end
          $display("test %s: %0d beats checked, %0d of them against the invalid result, in %0d cycles",
                   test_name, beat_index_published, invalid_checks, cycle);
          if (fit_measures > 0) begin
            $display("FIGURE fit_cycles_per_bin %0.3f", fit_worst);
            if (fit_worst > 8.0) begin
              fail($sformatf("fitter takes %0.3f cycles per bin, more than 8", fit_worst));
            end
          end
          finish_run();
        end
        OP_SETUP: begin
          cycle_limit = argument[55:24];
        end
        OP_SIZES: begin
          case (argument[55:48])
            8'd0, 8'd1, 8'd2, 8'd3: sample_count[argument[49:48]] = argument[31:0];
            8'd4: beat_count = argument[31:0];
            default: fail("bad size record");
          endcase
        end
        OP_WAIT: begin
          repeat (argument[31:0]) tick();
        end
        OP_RESET: begin
          do_reset(argument[15:0], argument[32]);
        end
        OP_SEEK: begin
          for (int f = 0; f < 4; f++) begin
            if (argument[52 + f]) begin
              seek_value[f] = argument[31:0];
              seek_count[f] = seek_count[f] + 1;
            end
          end
        end
        OP_TRIGGER: begin
          for (int f = 0; f < 4; f++) begin
            if (argument[52 + f]) begin
              trigger_length[f] = argument[15:0];
              trigger_count[f] = trigger_count[f] + 1;
            end
          end
        end
        OP_WORD: begin
          word_queue[words_posted % WORD_DEPTH] = argument[32:0];
          words_posted = words_posted + 1;
        end
        OP_WAIT_WORDS: begin
          wait_words(argument[23:0] == 24'hFFFFFF ? words_posted : argument[23:0]);
        end
        OP_WAIT_BEATS: begin
          wait_beats(argument[23:0], argument[55:24]);
        end
        OP_READY: begin
          ready_mode = argument[1:0];
          ready_percent = argument[15:8];
        end
        OP_GAPS: begin
          gap_percent = argument[7:0];
        end
        OP_FIT: begin
          measure_fit(argument);
        end
        default: begin
          fail($sformatf("unknown script operation %016h at %0d", operation, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
