// -----------------------------------------------------------------------------
// botda_drain_mask_tb.sv : top-level drain mask and withdraw bench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module botda_drain_mask_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real PERIOD_NS     = 10.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CONFIG_EDGE   = 17;
  localparam int  WINDOW_EDGE   = 1024;
  localparam int  SHOT_CYCLES   = 4096;
  localparam int  PERIOD_STEP   = 50;
  localparam int  COEFS         = 32;

  localparam int  BINS          = 15;
  localparam int  SHOTS         = 0;
  localparam int  SCALE         = 9;
  localparam int  FRAME_BEATS   = 2 + 2 * (BINS + 1);

  localparam int  STALL_LIMIT   = 60000;
  localparam int  CHECK_CYCLES  = 60000;
  localparam int  PUMP_FRAMES   = 8;
  localparam int  PUMP_WAIT     = 10000;
  localparam int  REJOIN_FRAMES = 3;
  localparam int  REJOIN_DELAY  = 6000;
  localparam int  CLEAR_FRAME   = 3;
  localparam int  COUNT_MARGIN  = 2;
  localparam longint RUN_LIMIT  = 400000;

  localparam logic [31:0] RESET_BEAT         = 32'h2000_0000;
  localparam logic [7:0]  MARKER             = 8'hB7;
  localparam int          SPINE_TARGET       = 4;
  localparam int          DRAIN_MASK_ADDRESS = 'h18;
  localparam int          COEF_ADDRESS       = 'h40;

  // Least-squares rows of WA, WB and WC, tone 0 first
  localparam logic signed [15:0] WEIGHTS [24] = '{
    16'sd11605, 16'sd6144,  16'sd2048,  -16'sd683,  -16'sd2048, -16'sd2048, -16'sd683,  16'sd2048,
    -16'sd12288, -16'sd3316, 16'sd2926, 16'sd6437,  16'sd7217,  16'sd5266,  16'sd585,   -16'sd6827,
    16'sd10923, 16'sd1560,  -16'sd4681, -16'sd7802, -16'sd7802, -16'sd4681, 16'sd1560,  16'sd10923
  };

  // ===========================================================================
  // Clock, reset and run state
  // ===========================================================================

  string  test_name;
  logic   clk;
  logic   rst_n;
  longint edge_number;
  longint release_edge;
  int     errors;
  bit     finished;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  function automatic string from_release(input longint number);
    return number >= release_edge ? $sformatf("R+%0d", number - release_edge)
                                  : $sformatf("R-%0d", release_edge - number);
  endfunction

  task automatic report_error(input string text);
    errors = errors + 1;
    $error("check failed at edge %s: %s", from_release(edge_number), text);
  endtask

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [11:0] adc_sample [4];
  logic [3:0]  adc_trigger;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [19:0] scan_out;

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
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .test_mode     (1'b0)
  );

  // ===========================================================================
  // Stimulus and result state
  // ===========================================================================

  // The script changes this state at falling edges and the edge process
  // reads it at rising edges, so neither races the other.

  bit          trigger_on     [4];
  longint      trigger_next   [4];
  int          trigger_period [4];
  logic [31:0] noise          [4];

  logic [32:0] source_queue [$];
  int          words_taken;
  longint      word_edge;

  typedef struct {
    int     fiber;
    int     window;
    int     shots;
    int     missed;
    longint first_edge;
    longint last_edge;
  } frame_record;

  frame_record frames [$];
  int          frames_started [4];
  int          frames_done    [4];
  int          next_window    [4];
  int          beats_checked;
  longint      reset_beat_edge;
  bit          reset_beat_seen;

  int          position;
  bit          frame_good;
  frame_record current;
  int          previous_fiber;

  logic [3:0]  mask_now;
  logic [3:0]  mask_before;
  int          old_order_frames;
  logic [3:0]  frames_allowed;

  // ===========================================================================
  // Result stream checks
  // ===========================================================================

  function automatic int next_in_round(input int previous, input logic [3:0] mask);
    for (int step = 1; step <= 4; step++) begin
      if (mask[(previous + step) % 4]) begin
        return (previous + step) % 4;
      end
    end
    return -1;
  endfunction

  task automatic check_header(input logic [31:0] data);
    int fiber;
    int flags;
    int window;
    int bin_count;
    int expected;

    fiber  = data[31:30];
    flags  = data[29:24];
    window = data[23:16];
    bin_count = data[15:0];
    current = '{fiber, window, 0, 0, edge_number, 0};
    frames_started[fiber] = frames_started[fiber] + 1;
    frame_good = 1'b1;

    if (flags != 0) begin
      report_error($sformatf("fiber %0d window %0d: flags %02h, expected 0", fiber, window, flags));
    end
    if (bin_count != BINS + 1) begin
      report_error($sformatf("fiber %0d window %0d: %0d bins, expected %0d", fiber, window, bin_count, BINS + 1));
    end

    // window numbers
    if (window != next_window[fiber]) begin
      report_error($sformatf("fiber %0d: window %0d after window %0d (%s)", fiber, window,
                             (next_window[fiber] + 255) % 256,
                             window == (next_window[fiber] + 255) % 256 ? "doubled" : "window lost"));
    end
    next_window[fiber] = (window + 1) % 256;

    // drained fibers and round order
    if (!frames_allowed[fiber]) begin
      report_error($sformatf("frame of fiber %0d (window %0d), whose DRAIN_MASK bit is clear", fiber, window));
    end
    expected = next_in_round(previous_fiber, mask_now);
    if (fiber != expected) begin
      if (old_order_frames > 0 && fiber == next_in_round(previous_fiber, mask_before)) begin
        $display("edge %s: fiber %0d follows fiber %0d in the round of DRAIN_MASK %h before the write",
                 from_release(edge_number), fiber, previous_fiber, mask_before);
      end else begin
        report_error($sformatf("fiber %0d %s, expected fiber %0d for DRAIN_MASK %h", fiber,
                               previous_fiber < 0 ? "sent the first frame"
                                                  : $sformatf("follows fiber %0d", previous_fiber),
                               expected, mask_now));
      end
    end
    if (old_order_frames > 0) begin
      old_order_frames = old_order_frames - 1;
    end
    previous_fiber = fiber;
  endtask

  task automatic check_second_header(input logic [31:0] data);
    current.shots  = data[31:19];
    current.missed = data[18:10];
    if (current.shots != SHOTS + 1) begin
      report_error($sformatf("fiber %0d window %0d: %0d shots, expected %0d", current.fiber, current.window,
                             current.shots, SHOTS + 1));
    end
    if (data[9:8] != 2'b00 || data[7:0] != 8'd0) begin
      report_error($sformatf("fiber %0d window %0d: H1 %08h has bits 9 to 0 set, expected no dropped packet",
                             current.fiber, current.window, data));
    end
  endtask

  task automatic take_beat(input logic [31:0] data, input logic last);
    beats_checked = beats_checked + 1;
    if ($isunknown({last, data})) begin
      report_error($sformatf("beat %0d of a frame has unknown bits: %08h last %b", position, data, last));
    end

    // reset beat
    if (!reset_beat_seen) begin
      if (data !== RESET_BEAT || last !== 1'b1) begin
        report_error($sformatf("first beat %08h last %b, expected the reset beat", data, last));
      end
      reset_beat_seen = 1'b1;
      reset_beat_edge = edge_number;
      return;
    end

    case (position)
      0: check_header(data);
      1: check_second_header(data);
      default: ;
    endcase

    // tlast on the last beat only
    if (last === 1'b1) begin
      if (position != FRAME_BEATS - 1) begin
        report_error($sformatf("fiber %0d window %0d: tlast on beat %0d, expected on beat %0d", current.fiber,
                               current.window, position, FRAME_BEATS - 1));
        frame_good = 1'b0;
      end
      current.last_edge = edge_number;
      if (frame_good) begin
        frames.push_back(current);
        frames_done[current.fiber] = frames_done[current.fiber] + 1;
        $display("frame %0d: fiber %0d window %0d shots %0d missed %0d, edges %s to %s", frames.size(),
                 current.fiber, current.window, current.shots, current.missed, from_release(current.first_edge),
                 from_release(current.last_edge));
      end
      position = 0;
    end else begin
      if (position == FRAME_BEATS - 1) begin
        report_error($sformatf("fiber %0d window %0d: no tlast on beat %0d", current.fiber, current.window,
                               position));
        frame_good = 1'b0;
      end
      position = position + 1;
    end
  endtask

  // ===========================================================================
  // Edge process
  // ===========================================================================

  always @(posedge clk) begin
    longint next_edge;
    edge_number = edge_number + 1;
    next_edge = edge_number + 1;

    // ADC samples and trigger pulses
    for (int f = 0; f < 4; f++) begin
      noise[f] = noise[f] ^ (noise[f] << 13);
      noise[f] = noise[f] ^ (noise[f] >> 17);
      noise[f] = noise[f] ^ (noise[f] << 5);
      adc_sample[f] <= noise[f][11:0];
      if (trigger_on[f] && next_edge == trigger_next[f]) begin
        adc_trigger[f] <= 1'b1;
        trigger_next[f] = trigger_next[f] + trigger_period[f];
      end else begin
        adc_trigger[f] <= 1'b0;
      end
    end

    // configuration source
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      void'(source_queue.pop_front());
      words_taken = words_taken + 1;
      word_edge = edge_number;
    end
    if (release_edge > 0 && next_edge >= release_edge + CONFIG_EDGE && source_queue.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= source_queue[0][31:0];
      s_axis_tlast  <= source_queue[0][32];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      s_axis_tlast  <= 1'b0;
    end

    // result stream
    if (rst_n !== 1'b1) begin
      if (edge_number > 1 && m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("m_axis_tvalid %b in reset", m_axis_tvalid));
      end
    end else if (release_edge > 0) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_beat(m_axis_tdata, m_axis_tlast);
      end else if (m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end
    end

    // watchdog
    if (edge_number > RUN_LIMIT && !finished) begin
      report_error($sformatf("time-out: test still running after %0d edges", RUN_LIMIT));
      end_run();
    end
  end

  // ===========================================================================
  // Script steps
  // ===========================================================================

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic post_packet(input int target, input int address, input int values [$]);
    source_queue.push_back({1'b0, MARKER, 4'(target), 8'(address), 12'(values.size())});
    foreach (values[k]) begin
      source_queue.push_back({k == values.size() - 1, 16'h0000, 16'(values[k])});
    end
  endtask

  // The new mask's round order holds from the second frame on, because the
  // frame on the stream and the one being drained may have been chosen before
  // the write reached the spine.
  task automatic write_drain_mask(input logic [3:0] mask);
    post_packet(SPINE_TARGET, DRAIN_MASK_ADDRESS, {int'(mask)});
    mask_before = mask_now;
    mask_now = mask;
    old_order_frames = 2;
    frames_allowed = mask;
    $display("edge %s: DRAIN_MASK write of %h posted", from_release(edge_number), mask);
  endtask

  task automatic post_weights();
    int values [$];
    foreach (WEIGHTS[k]) begin
      values.push_back(int'(WEIGHTS[k]));
    end
    post_packet(SPINE_TARGET, 0, values);
  endtask

  // Hann window as the low-pass prototype, peak 4,096
  task automatic post_fiber(input int fiber);
    int values [$];
    post_packet(fiber, 0, {BINS, SHOTS, SCALE});
    for (int d = 0; d < COEFS; d++) begin
      values.push_back($rtoi(2048.0 * (1.0 - $cos(2.0 * 3.14159265358979 * (d + 1) / (COEFS + 1))) + 0.5));
    end
    post_packet(fiber, COEF_ADDRESS, values);
  endtask

  task automatic start_triggers(input int fiber, input int period, input longint first_edge);
    trigger_period[fiber] = period;
    trigger_next[fiber] = first_edge;
    trigger_on[fiber] = 1'b1;
    $display("edge %s: fiber %0d triggered every %0d cycles from edge %s", from_release(edge_number), fiber, period,
             from_release(first_edge));
  endtask

  task automatic stop_triggers(input int fiber);
    trigger_on[fiber] = 1'b0;
    $display("edge %s: adc%0d_trigger held at 0", from_release(edge_number), fiber);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    release_edge = edge_number + 2;
  endtask

  task automatic wait_configuration();
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1) begin
      tick();
      if (edge_number - release_edge > STALL_LIMIT) begin
        report_error($sformatf("configuration stream stalled with %0d words left", source_queue.size()));
        finish_test();
      end
    end
    $display("configuration: %0d words taken by edge %s", words_taken, from_release(word_edge));
  endtask

  task automatic wait_frames(input int fiber, input int count, input int limit);
    longint start;
    start = edge_number;
    while (frames_done[fiber] < count) begin
      tick();
      if (edge_number - start > limit) begin
        report_error($sformatf("fiber %0d: %0d frames in %0d cycles, waiting for %0d", fiber, frames_done[fiber],
                               limit, count));
        finish_test();
      end
    end
  endtask

  task automatic wait_first_frame();
    while (!reset_beat_seen) begin
      tick();
      if (edge_number - release_edge > STALL_LIMIT) begin
        report_error("no reset beat");
        finish_test();
      end
    end
    while (frames.size() == 0) begin
      tick();
      if (edge_number - reset_beat_edge > STALL_LIMIT) begin
        report_error($sformatf("no frame in the %0d cycles after the reset beat, %0d beats in all", STALL_LIMIT,
                               beats_checked));
        finish_test();
      end
    end
  endtask

  // ===========================================================================
  // Frame counts
  // ===========================================================================

  // A window holds one shot, and the trigger after the one that started it
  // falls 50 f cycles after the shot's end, before a drain of 129 flits can
  // reopen the window, so it is missed. A fiber therefore sends at most one
  // frame per two trigger periods, and every fiber is drained once a round,
  // which the slowest drained fiber paces. Each drained fiber must send one
  // frame per two periods of the slowest, less COUNT_MARGIN frames for the
  // ends of the span.
  int     span_count;
  longint span_start [4];
  longint span_end   [4];
  logic [3:0] span_fibers [4];
  string  span_name  [4];

  task automatic add_span(input string name, input logic [3:0] fibers, input longint start, input longint stop);
    span_name[span_count] = name;
    span_fibers[span_count] = fibers;
    span_start[span_count] = start;
    span_end[span_count] = stop;
    span_count = span_count + 1;
  endtask

  task automatic check_spans();
    for (int s = 0; s < span_count; s++) begin
      int slowest;
      int required;
      int counted [4];
      slowest = 0;
      for (int f = 0; f < 4; f++) begin
        counted[f] = 0;
        if (span_fibers[s][f] && trigger_period[f] > slowest) begin
          slowest = trigger_period[f];
        end
      end
      foreach (frames[k]) begin
        if (frames[k].first_edge >= span_start[s] && frames[k].first_edge < span_end[s]) begin
          counted[frames[k].fiber] = counted[frames[k].fiber] + 1;
        end
      end
      required = (span_end[s] - span_start[s]) / (2 * slowest) - COUNT_MARGIN;
      for (int f = 0; f < 4; f++) begin
        if (span_fibers[s][f]) begin
          $display("%s: fiber %0d sent %0d frames in edges %s to %s, at least %0d required", span_name[s], f,
                   counted[f], from_release(span_start[s]), from_release(span_end[s]), required);
          if (counted[f] < required) begin
            report_error($sformatf("%s: fiber %0d sent %0d frames, at least %0d required", span_name[s], f, counted[f],
                                   required));
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // End of a test
  // ===========================================================================

  task automatic finish_test();
    longint start;
    finished = 1'b1;

    // let a frame in progress end
    start = edge_number;
    while (position != 0 && edge_number - start < 4 * FRAME_BEATS) begin
      tick();
    end
    if (position != 0) begin
      report_error($sformatf("fiber %0d window %0d cut after %0d beats", current.fiber, current.window, position));
    end
    check_spans();
    end_run();
  endtask

  task automatic end_run();
    finished = 1'b1;
    $display("test %s: frames by fiber %0d %0d %0d %0d, %0d beats, %0d cycles checked from R", test_name,
             frames_done[0], frames_done[1], frames_done[2], frames_done[3], beats_checked,
             edge_number - release_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic configure_all();
    post_weights();
    for (int f = 0; f < 4; f++) begin
      post_fiber(f);
    end
  endtask

  task automatic start_all_triggers();
    for (int f = 0; f < 4; f++) begin
      start_triggers(f, SHOT_CYCLES + PERIOD_STEP * f, release_edge + WINDOW_EDGE);
    end
  endtask

  // Fibers 1 to 3 configured and drained, fiber 0 never triggered
  task automatic test_unused_fiber();
    longint start;
    write_drain_mask(4'hE);
    post_weights();
    for (int f = 1; f < 4; f++) begin
      post_fiber(f);
      start_triggers(f, SHOT_CYCLES + PERIOD_STEP * f, release_edge + WINDOW_EDGE);
    end
    wait_configuration();
    wait_first_frame();
    start = release_edge + WINDOW_EDGE;
    while (edge_number < reset_beat_edge + 2 * CHECK_CYCLES) begin
      tick();
    end
    add_span("from the first window", 4'hE, start, edge_number);
  endtask

  // Fiber 0 stops after its eighth frame and is then taken out of the mask
  task automatic pump_stop();
    longint start;
    configure_all();
    start_all_triggers();
    wait_configuration();
    wait_frames(0, PUMP_FRAMES, PUMP_FRAMES * 4 * SHOT_CYCLES);
    stop_triggers(0);
    repeat (PUMP_WAIT) tick();
    write_drain_mask(4'hE);
    start = edge_number;
    repeat (CHECK_CYCLES) tick();
    add_span("after DRAIN_MASK 0xE", 4'hE, start, edge_number);
  endtask

  task automatic test_pump_stop();
    pump_stop();
  endtask

  task automatic test_rejoin();
    int     last_window;
    int     first_frame;
    int     since_write [4];
    longint start;

    pump_stop();

    // three more frames of each other fiber
    last_window = (next_window[0] + 255) % 256;
    for (int f = 1; f < 4; f++) begin
      since_write[f] = frames_done[f];
    end
    start = edge_number;
    while (frames_done[1] < since_write[1] + REJOIN_FRAMES || frames_done[2] < since_write[2] + REJOIN_FRAMES ||
           frames_done[3] < since_write[3] + REJOIN_FRAMES) begin
      tick();
      if (edge_number - start > STALL_LIMIT) begin
        report_error($sformatf("fibers 1 to 3 sent %0d, %0d and %0d more frames in %0d cycles, %0d each expected",
                               frames_done[1] - since_write[1], frames_done[2] - since_write[2],
                               frames_done[3] - since_write[3], STALL_LIMIT, REJOIN_FRAMES));
        finish_test();
      end
    end

    // fiber 0 comes back
    start_triggers(0, SHOT_CYCLES, edge_number + 2);
    repeat (REJOIN_DELAY) tick();
    first_frame = frames.size();
    write_drain_mask(4'hF);
    start = edge_number;
    repeat (CHECK_CYCLES) tick();
    add_span("after DRAIN_MASK 0xF", 4'hF, start, edge_number);

    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].fiber == 0) begin
        $display("fiber 0 back with window %0d after window %0d, shots %0d, missed %0d",
                 frames[k].window, last_window, frames[k].shots, frames[k].missed);
        break;
      end
    end
  endtask

  // DRAIN_MASK cleared as a frame of fiber 0 starts on the stream
  task automatic test_clear_at_frame();
    longint start;
    longint header_edge;
    configure_all();
    start_all_triggers();
    wait_configuration();
    start = edge_number;
    while (frames_started[0] < CLEAR_FRAME) begin
      tick();
      if (edge_number - start > CLEAR_FRAME * 4 * SHOT_CYCLES) begin
        report_error($sformatf("fiber 0 started %0d frames, waiting for %0d", frames_started[0], CLEAR_FRAME));
        finish_test();
      end
    end
    header_edge = current.first_edge;
    write_drain_mask(4'hE);
    start = edge_number;
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1) begin
      tick();
      if (edge_number - start > STALL_LIMIT) begin
        report_error("DRAIN_MASK packet not taken");
        finish_test();
      end
    end
    $display("fiber 0 window %0d: H0 at edge %s, DRAIN_MASK packet taken by edge %s", current.window,
             from_release(header_edge), from_release(word_edge));
    wait_frames(0, CLEAR_FRAME, STALL_LIMIT);
    $display("fiber 0 window %0d: last beat at edge %s", frames[frames.size() - 1].window,
             from_release(frames[frames.size() - 1].last_edge));
    while (edge_number < start + CHECK_CYCLES) begin
      tick();
    end
    add_span("after DRAIN_MASK 0xE", 4'hE, start, edge_number);
    if (frames_done[0] != CLEAR_FRAME) begin
      report_error($sformatf("fiber 0 sent %0d frames, expected %0d", frames_done[0], CLEAR_FRAME));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    edge_number = 0;
    release_edge = 0;
    errors = 0;
    finished = 1'b0;
    words_taken = 0;
    word_edge = 0;
    beats_checked = 0;
    reset_beat_seen = 1'b0;
    reset_beat_edge = 0;
    position = 0;
    frame_good = 1'b0;
    previous_fiber = -1;
    mask_now = 4'hF;
    mask_before = 4'hF;
    old_order_frames = 0;
    frames_allowed = 4'hF;
    span_count = 0;
    for (int f = 0; f < 4; f++) begin
      trigger_on[f] = 1'b0;
      trigger_next[f] = 0;
      trigger_period[f] = 0;
      noise[f] = 32'h1357_9BDF + 32'h0101_0101 * f;
      frames_started[f] = 0;
      frames_done[f] = 0;
      next_window[f] = 1;
      adc_sample[f] = '0;
    end
    adc_trigger = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    rst_n = 1'b0;

    apply_reset();
    $display("test %s: reset released at edge %0d (R)", test_name, release_edge);
    case (test_name)
      "unused_fiber":       test_unused_fiber();
      "pump_stop":          test_pump_stop();
      "rejoin":             test_rejoin();
      "clear_at_frame": test_clear_at_frame();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
