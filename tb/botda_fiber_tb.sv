// -----------------------------------------------------------------------------
// botda_fiber_tb.sv : self-checking testbench of the fiber partition
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module botda_fiber_tb;

  // ===========================================================================
  // Script operations
  // ===========================================================================

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_SETUP         = 8'h01;
  localparam logic [7:0] OP_WAIT          = 8'h02;
  localparam logic [7:0] OP_RESET         = 8'h03;
  localparam logic [7:0] OP_SEEK          = 8'h04;
  localparam logic [7:0] OP_TRIGGER       = 8'h05;
  localparam logic [7:0] OP_DOWN          = 8'h06;
  localparam logic [7:0] OP_WAIT_DOWN     = 8'h07;
  localparam logic [7:0] OP_WAIT_UP       = 8'h08;
  localparam logic [7:0] OP_UP_CREDITS    = 8'h09;
  localparam logic [7:0] OP_GRANT         = 8'h0A;
  localparam logic [7:0] OP_MARK          = 8'h0B;
  localparam logic [7:0] OP_FIGURE        = 8'h0C;
  localparam logic [7:0] OP_RATE          = 8'h0D;
  localparam logic [7:0] OP_OUTER_CREDITS = 8'h0E;
  localparam logic [7:0] OP_QUIET         = 8'h0F;
  localparam logic [7:0] OP_SIZES         = 8'h10;

  localparam int SCRIPT_DEPTH  = 16384;
  localparam int SAMPLE_DEPTH  = 32768;
  localparam int UP_DEPTH      = 32768;
  localparam int OUTER_DEPTH   = 16384;
  localparam int FORWARD_DEPTH = 4096;
  localparam int DOWN_DEPTH    = 8192;
  localparam int SLOTS         = 16;

  localparam int CREDIT_AUTO   = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_MANUAL = 2;

  localparam int RESET_GRACE   = 16;
  localparam int CREDIT_SLACK  = 3;
  localparam int STALL_LIMIT   = 40000;

  // ===========================================================================
  // Clock, reset and run settings
  // ===========================================================================

  real         period_ns;
  string       test_name;
  logic        clk;
  logic        rst_n;
  longint      cycle;
  longint      cycle_limit;
  int          errors;
  bit          checking;
  bit          finished;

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
    if (errors == 0 && sum_bank_check::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + sum_bank_check::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [11:0] adc_sample;
  logic        adc_trigger;
  logic [1:0]  fiber_id;
  logic [35:0] ichn_up_data;
  logic        ichn_up_valid;
  logic        ichn_up_credit;
  logic [15:0] ichn_dn_data;
  logic        ichn_dn_valid;
  logic        ichn_dn_credit;
  logic [35:0] ochn_up_data;
  logic        ochn_up_valid;
  logic        ochn_up_credit;
  logic [15:0] ochn_dn_data;
  logic        ochn_dn_valid;
  logic        ochn_dn_credit;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        test_mode;

  botda_fiber dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc_sample),
    .adc_trigger    (adc_trigger),
    .fiber_id       (fiber_id),
    .ichn_up_data   (ichn_up_data),
    .ichn_up_valid  (ichn_up_valid),
    .ichn_up_credit (ichn_up_credit),
    .ichn_dn_data   (ichn_dn_data),
    .ichn_dn_valid  (ichn_dn_valid),
    .ichn_dn_credit (ichn_dn_credit),
    .ochn_up_data   (ochn_up_data),
    .ochn_up_valid  (ochn_up_valid),
    .ochn_up_credit (ochn_up_credit),
    .ochn_dn_data   (ochn_dn_data),
    .ochn_dn_valid  (ochn_dn_valid),
    .ochn_dn_credit (ochn_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [63:0] script        [SCRIPT_DEPTH];
  logic [11:0] samples       [SAMPLE_DEPTH];
  logic [39:0] up_expected   [UP_DEPTH];
  logic [35:0] outer_flits   [OUTER_DEPTH];
  logic [15:0] forward_flits [FORWARD_DEPTH];

  int sample_count;
  int up_count;
  int outer_count;
  int forward_count;

  task automatic load(input string kind, output bit present);
    string name;
    int    handle;
    name = $sformatf("tests/cases/fiber_%s_%s.hex", test_name, kind);
    handle = $fopen(name, "r");
    present = handle != 0;
    if (present) begin
      $fclose(handle);
      case (kind)
        "script":  $readmemh(name, script);
        "samples": $readmemh(name, samples);
        "up":      $readmemh(name, up_expected);
        "outer":   $readmemh(name, outer_flits);
        "forward": $readmemh(name, forward_flits);
        default:   ;
      endcase
    end
  endtask

  // ===========================================================================
  // Shared state
  // ===========================================================================

  // Written by the script at the falling edge and read by the models at the
  // rising edge, or the other way round, so no read races a write.

  longint dut_release;
  longint spine_release;
  longint outer_release;
  int     reset_count;
  bit     cut_burst_request;

  int     seek_count;
  int     seek_value;
  int     trigger_count;
  int     trigger_length;

  logic [15:0] down_queue [DOWN_DEPTH];
  int     down_posted;
  int     down_sent;

  int     up_mode;
  int     up_withhold;
  int     grant_request;
  int     outer_mode;
  int     outer_withhold;

  int     up_index;
  int     up_index_published;
  longint up_arrival [UP_DEPTH];
  longint last_up_cycle;
  int     forward_index;
  int     forward_index_published;
  int     outer_index;

  longint mark_cycle [SLOTS];

  // A bench neighbour leaves reset at its own release edge, which may come
  // before the partition's, so rst_n itself is not looked at here.
  function automatic bit in_reset(input longint release_edge);
    return cycle <= release_edge;
  endfunction

  // ===========================================================================
  // Sample and trigger driver
  // ===========================================================================

  int sample_pointer;
  int seek_seen;
  int trigger_seen;
  int trigger_remaining;

  always @(posedge clk) begin
    if (seek_count != seek_seen) begin
      seek_seen = seek_count;
      sample_pointer = seek_value;
    end
    if (sample_count > 0) begin
      adc_sample <= samples[sample_pointer % sample_count];
    end else begin
      adc_sample <= '0;
    end
    sample_pointer = sample_pointer + 1;

    if (trigger_count != trigger_seen) begin
      trigger_seen = trigger_count;
      trigger_remaining = trigger_length;
    end
    adc_trigger <= trigger_remaining > 0;
    if (trigger_remaining > 0) begin
      trigger_remaining = trigger_remaining - 1;
    end
  end

  // ===========================================================================
  // Reset outcome at the partition's outputs
  // ===========================================================================

  // Outputs must be idle while rst_n is low, and the receivers must not
  // grant a credit until 16 cycles after the partition's own release.
  int     dn_credit_first;
  int     outer_credit_first;
  int     dn_credit_run;
  int     outer_credit_run;

  always @(posedge clk) begin
    if (checking && !rst_n) begin
      if (ichn_up_valid !== 1'b0 || ichn_dn_credit !== 1'b0 || ochn_up_credit !== 1'b0 ||
          ochn_dn_valid !== 1'b0) begin
        fail($sformatf("output active in reset: up_valid %b dn_credit %b outer_credit %b outer_dn_valid %b",
                       ichn_up_valid, ichn_dn_credit, ochn_up_credit, ochn_dn_valid));
      end
    end else if (checking) begin
      check_first_credits(ichn_dn_credit, "ichn_dn_credit", dn_credit_first, dn_credit_run);
      check_first_credits(ochn_up_credit, "ochn_up_credit", outer_credit_first, outer_credit_run);
    end
  end

  task automatic check_first_credits(input logic credit, input string name, inout int first, inout int run);
    if (cycle <= dut_release + RESET_GRACE) begin
      if (credit !== 1'b0) begin
        fail($sformatf("%s granted %0d cycles after reset release, expected 16 or more", name,
                       cycle - dut_release - 1));
      end
      first = 0;
      run = 0;
    end else if (first == 0) begin
      if (credit === 1'b1) begin
        first = 1;
        run = 1;
        if (cycle > dut_release + RESET_GRACE + CREDIT_SLACK + 1) begin
          fail($sformatf("%s first credit %0d cycles after reset release, expected 16", name,
                         cycle - dut_release - 1));
        end
      end else if (cycle > dut_release + RESET_GRACE + CREDIT_SLACK + 1) begin
        fail($sformatf("%s: no credit by %0d cycles after reset release", name, cycle - dut_release - 1));
        first = 1;
        run = 8;
      end
    end else if (run < 8) begin
      if (credit !== 1'b1) begin
        fail($sformatf("%s: first credits not one a cycle, %0d granted before a gap", name, run));
        run = 8;
      end else begin
        run = run + 1;
      end
    end
  endtask

  // ===========================================================================
  // Spine model: configuration flit sender
  // ===========================================================================

  int spine_down_credits;
  int spine_down_reset_seen;

  always @(posedge clk) begin
    logic send;
    send = 1'b0;
    if (reset_count != spine_down_reset_seen) begin
      spine_down_reset_seen = reset_count;
      spine_down_credits = 0;
      down_sent <= down_posted;
    end else if (in_reset(spine_release)) begin
      spine_down_credits = 0;
      if (ichn_dn_credit === 1'b1 && rst_n) begin
        fail("partition granted a configuration credit to a sender in reset");
      end
    end else begin
      if (ichn_dn_credit === 1'b1) begin
        spine_down_credits = spine_down_credits + 1;
      end
      if (spine_down_credits > 8) begin
        fail($sformatf("partition granted %0d configuration credits, more than its 8 entries",
                       spine_down_credits));
        spine_down_credits = 8;
      end
      if (spine_down_credits > 0 && down_sent < down_posted) begin
        send = 1'b1;
        spine_down_credits = spine_down_credits - 1;
        ichn_dn_data <= down_queue[down_sent % DOWN_DEPTH];
        down_sent <= down_sent + 1;
      end
    end
    ichn_dn_valid <= send;
    if (!send) begin
      ichn_dn_data <= 16'h0;
    end
  end

  // ===========================================================================
  // Spine model: drain flit receiver and checker
  // ===========================================================================

  int          up_held;
  int          up_owed;
  longint      up_granted;
  longint      up_granted_before;
  longint      up_received;
  int          up_burst_position;
  logic [31:0] bin_sums [8];
  logic [7:0]  bin_flags;
  int          dominant_checks;
  int          up_reset_seen;
  int          up_grant_seen;

  always @(posedge clk) begin
    logic       credit;
    logic [39:0] expected;
    logic [31:0] data;
    int          tone;
    credit = 1'b0;

    if (in_reset(spine_release) || reset_count != up_reset_seen) begin
      if (reset_count != up_reset_seen) begin
        up_reset_seen = reset_count;
        if (cut_burst_request && up_burst_position > 0) begin
          while (up_index < up_count && up_expected[up_index][35:34] != 2'd2) begin
            up_index = up_index + 1;
          end
          up_index = up_index + 1;
        end
        up_burst_position = 0;
      end
      if (ichn_up_valid === 1'b1 && checking) begin
        fail($sformatf("drain flit %09h sent to a receiver in reset", ichn_up_data));
      end
      up_held = 0;
      up_owed = 0;
      up_granted = 0;
      up_granted_before = 0;
      up_received = 0;
      up_grant_seen = grant_request;
    end else begin

      // initial grants
      if (cycle == spine_release + RESET_GRACE && up_mode != CREDIT_MANUAL) begin
        up_owed = up_owed + 8;
      end
      if (grant_request != up_grant_seen) begin
        up_owed = up_owed + (grant_request - up_grant_seen);
        up_grant_seen = grant_request;
      end

      // one credit a cycle
      if (up_owed > 0) begin
        credit = 1'b1;
        up_owed = up_owed - 1;
      end

      // buffer entry leaves toward the fitter
      if (up_held > 0) begin
        if (up_mode == CREDIT_AUTO || (up_mode == CREDIT_RANDOM && $urandom_range(99) >= up_withhold)) begin
          up_held = up_held - 1;
          up_owed = up_owed + 1;
        end else if (up_mode == CREDIT_MANUAL) begin
          up_held = up_held - 1;
        end
      end

      // flit at the input register
      if (ichn_up_valid === 1'b1) begin
        if (up_received >= up_granted_before) begin
          fail($sformatf("drain flit %09h sent without a credit (%0d granted, %0d received)",
                         ichn_up_data, up_granted_before, up_received));
        end
        up_received = up_received + 1;
        up_held = up_held + 1;
        if (up_index >= up_count) begin
          fail($sformatf("unexpected drain flit %09h", ichn_up_data));
        end else begin
          expected = up_expected[up_index];
          sum_bank_check::drained(expected[35:0], fiber_id);
          if (ichn_up_data !== expected[35:0]) begin
            fail($sformatf("drain flit %0d (burst position %0d): expected %09h, seen %09h", up_index,
                           up_burst_position, expected[35:0], ichn_up_data));
          end
          up_arrival[up_index] = cycle;
          last_up_cycle <= cycle;

          // dominant tone check on the bin's eight sums
          if (expected[35:34] != 2'd0 && up_burst_position > 0) begin
            tone = (up_burst_position - 1) % 8;
            data = ichn_up_data[31:0];
            bin_sums[tone] = data;
            bin_flags[tone] = expected[36];
            if (tone == 7) begin
              check_dominant(up_burst_position / 8 - 1);
            end
          end

          if (expected[35:34] == 2'd2) begin
            up_burst_position = 0;
          end else begin
            up_burst_position = up_burst_position + 1;
          end
          up_index = up_index + 1;
        end
      end
    end

    up_granted_before = up_granted;
    if (credit) begin
      up_granted = up_granted + 1;
    end
    ichn_up_credit <= credit;
    up_index_published <= up_index;
  end

  // A flagged sum must exceed every other sum of its bin 16 times over.
  task automatic check_dominant(input int bin_number);
    for (int tone = 0; tone < 8; tone++) begin
      if (bin_flags[tone]) begin
        dominant_checks = dominant_checks + 1;
        for (int other = 0; other < 8; other++) begin
          if (other != tone && {4'h0, bin_sums[other]} * 36'd16 > {4'h0, bin_sums[tone]}) begin
            fail($sformatf("bin %0d: tone %0d sum %0d not 16 times tone %0d sum %0d", bin_number, tone,
                           bin_sums[tone], other, bin_sums[other]));
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // Outer partition model
  // ===========================================================================

  // Receives forwarded commands and answers each drain command for its own
  // fiber with the next burst of drain flits from its case file.
  bit          outer_present;
  int          outer_dn_held;
  int          outer_dn_owed;
  longint      outer_dn_granted;
  longint      outer_dn_granted_before;
  longint      outer_dn_received;
  int          outer_up_credits;
  int          outer_bursts_requested;
  int          outer_bursts_sent;
  bit          outer_sending;
  int          outer_reset_seen;

  always @(posedge clk) begin
    logic credit;
    logic send;
    logic [15:0] flit;
    credit = 1'b0;
    send = 1'b0;

    if (!outer_present) begin
      ochn_dn_credit <= 1'b0;
      ochn_up_valid <= 1'b0;
      ochn_up_data <= '0;
      if (checking && rst_n && ochn_dn_valid === 1'b1) begin
        fail($sformatf("outer partition sent configuration flit %04h on a tied-off edge", ochn_dn_data));
      end
    end else begin
      if (in_reset(outer_release) || reset_count != outer_reset_seen) begin
        if (reset_count != outer_reset_seen) begin
          outer_reset_seen = reset_count;
          if (outer_sending) begin
            while (outer_index < outer_count && outer_flits[outer_index][35:34] != 2'd2) begin
              outer_index = outer_index + 1;
            end
            outer_index = outer_index + 1;
            outer_bursts_sent = outer_bursts_sent + 1;
          end
          outer_bursts_requested = outer_bursts_sent;
          outer_sending = 1'b0;
        end
        if (ochn_dn_valid === 1'b1 && checking) begin
          fail($sformatf("forwarded flit %04h sent to a receiver in reset", ochn_dn_data));
        end
        outer_dn_held = 0;
        outer_dn_owed = 0;
        outer_dn_granted = 0;
        outer_dn_granted_before = 0;
        outer_dn_received = 0;
        outer_up_credits = 0;
      end else begin

        // configuration receiver
        if (cycle == outer_release + RESET_GRACE) begin
          outer_dn_owed = outer_dn_owed + 8;
        end
        if (outer_dn_owed > 0) begin
          credit = 1'b1;
          outer_dn_owed = outer_dn_owed - 1;
        end
        if (outer_dn_held > 0 && (outer_mode == CREDIT_AUTO || $urandom_range(99) >= outer_withhold)) begin
          outer_dn_held = outer_dn_held - 1;
          outer_dn_owed = outer_dn_owed + 1;
        end
        if (ochn_dn_valid === 1'b1) begin
          flit = ochn_dn_data;
          if (outer_dn_received >= outer_dn_granted_before) begin
            fail($sformatf("forwarded flit %04h sent without a credit", flit));
          end
          outer_dn_received = outer_dn_received + 1;
          outer_dn_held = outer_dn_held + 1;
          if (forward_index >= forward_count) begin
            fail($sformatf("unexpected forwarded flit %04h", flit));
          end else if (flit !== forward_flits[forward_index]) begin
            fail($sformatf("forwarded flit %0d: expected %04h, seen %04h", forward_index,
                           forward_flits[forward_index], flit));
          end
          forward_index = forward_index + 1;
          if (flit[15] && flit[12:11] == 2'd1 && flit[14:13] == outer_fiber()) begin
            outer_bursts_requested = outer_bursts_requested + 1;
          end
        end

        // drain flit sender
        if (ochn_up_credit === 1'b1) begin
          outer_up_credits = outer_up_credits + 1;
        end
        if (outer_up_credits > 8) begin
          fail($sformatf("partition granted %0d drain credits to the outer edge, more than 8",
                         outer_up_credits));
          outer_up_credits = 8;
        end
        if (!outer_sending && outer_bursts_requested > outer_bursts_sent && outer_index < outer_count) begin
          outer_sending = 1'b1;
        end
        if (outer_sending && outer_up_credits > 0 &&
            (outer_mode == CREDIT_AUTO || $urandom_range(99) >= outer_withhold)) begin
          send = 1'b1;
          outer_up_credits = outer_up_credits - 1;
          ochn_up_data <= outer_flits[outer_index];
          if (outer_flits[outer_index][35:34] == 2'd2) begin
            outer_sending = 1'b0;
            outer_bursts_sent = outer_bursts_sent + 1;
          end
          outer_index = outer_index + 1;
        end
      end
      outer_dn_granted_before = outer_dn_granted;
      if (credit) begin
        outer_dn_granted = outer_dn_granted + 1;
      end
      ochn_dn_credit <= credit;
      ochn_up_valid <= send;
      if (!send) begin
        ochn_up_data <= '0;
      end
    end
    forward_index_published <= forward_index;
  end

  function automatic logic [1:0] outer_fiber();
    return fiber_id == 2'd1 ? 2'd0 : 2'd3;
  endfunction

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic do_reset(input int low_cycles, input int spine_offset, input int outer_offset,
                          input bit cut_burst);
    longint release_edge;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    checking = 1'b1;
    sum_bank_check::restart();
    release_edge = cycle + low_cycles + 1;
    dut_release = release_edge;
    spine_release = release_edge + spine_offset;
    outer_release = release_edge + outer_offset;
    cut_burst_request = cut_burst;
    reset_count = reset_count + 1;
    repeat (low_cycles) tick();
    #(period_ns * 0.1);
    rst_n = 1'b1;
    // Return in the last cycle of reset, so that what the next operation
    // drives is captured at the partition's first edge out of reset.
    while (cycle < release_edge) begin
      tick();
    end
  endtask

  task automatic wait_up(input int target, input int timeout);
    longint start;
    start = cycle;
    while (up_index_published < target) begin
      tick();
      if (cycle - start > (timeout > 0 ? timeout : STALL_LIMIT)) begin
        fail($sformatf("waited %0d cycles for drain flit %0d, %0d received", cycle - start, target,
                       up_index_published));
        finish_run();
      end
    end
  endtask

  task automatic wait_down();
    longint start;
    start = cycle;
    while (down_sent < down_posted) begin
      tick();
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("configuration flits stalled, %0d of %0d sent", down_sent, down_posted));
        finish_run();
      end
    end
  endtask

  // Updates per cycle is measured from the ports as the difference between
  // two windows with drain commands held: the S-shot window B and the
  // reference window A. Each window's header leaves a fixed number of cycles
  // after its last accumulator write, and the first write follows the first
  // trigger by a fixed latency, so the two constants cancel. The extra shots
  // of B give (shots B - shots A) x 4,096 updates, which the bit-exact sums
  // prove were all made.
  task automatic report_updates(input logic [55:0] argument);
    longint span_a;
    longint span_b;
    int     shots_a;
    int     shots_b;
    real    value;
    span_a  = up_arrival[argument[31:16]] - mark_cycle[argument[3:0]];
    span_b  = up_arrival[argument[47:32]] - mark_cycle[argument[7:4]];
    shots_a = argument[11:8];
    shots_b = argument[15:12];
    value = real'((shots_b - shots_a) * 4096) / real'(span_b - span_a);
    $display("window A: first trigger to header %0d cycles, %0d shots", span_a, shots_a);
    $display("window B: first trigger to header %0d cycles, %0d shots", span_b, shots_b);
    $display("FIGURE updates_per_cycle %0.4f", value);
    if (value < 1.0) begin
      fail($sformatf("updates per cycle %0.4f, below one a cycle", value));
    end
  endtask

  task automatic check_rate(input int first, input int last);
    longint span;
    span = up_arrival[last] - up_arrival[first];
    if (span != last - first) begin
      fail($sformatf("drain flits %0d to %0d took %0d cycles, not %0d (one a cycle)", first, last, span,
                     last - first));
    end else begin
      $display("drain flits %0d to %0d at one a cycle", first, last);
    end
  endtask

  initial begin
    logic [63:0] operation;
    logic [55:0] argument;
    bit          present;
    int          pc;
    longint      quiet_start;

    cycle = 0;
    cycle_limit = 1000000;
    errors = 0;
    checking = 1'b0;
    finished = 1'b0;
    rst_n = 1'b0;
    dut_release = 0;
    spine_release = 0;
    outer_release = 0;
    reset_count = 0;
    cut_burst_request = 1'b0;
    seek_count = 0;
    seek_value = 0;
    trigger_count = 0;
    trigger_length = 0;
    down_posted = 0;
    down_sent = 0;
    up_mode = CREDIT_AUTO;
    up_withhold = 0;
    grant_request = 0;
    outer_mode = CREDIT_AUTO;
    outer_withhold = 0;
    up_index = 0;
    up_index_published = 0;
    forward_index = 0;
    forward_index_published = 0;
    outer_index = 0;
    outer_present = 1'b0;
    sample_pointer = 0;
    seek_seen = 0;
    trigger_seen = 0;
    trigger_remaining = 0;
    spine_down_credits = 0;
    spine_down_reset_seen = 0;
    up_held = 0;
    up_owed = 0;
    up_granted = 0;
    up_granted_before = 0;
    up_received = 0;
    up_burst_position = 0;
    up_reset_seen = 0;
    up_grant_seen = 0;
    bin_flags = '0;
    dominant_checks = 0;
    outer_dn_held = 0;
    outer_dn_owed = 0;
    outer_dn_granted = 0;
    outer_dn_granted_before = 0;
    outer_dn_received = 0;
    outer_up_credits = 0;
    outer_bursts_requested = 0;
    outer_bursts_sent = 0;
    outer_sending = 1'b0;
    outer_reset_seen = 0;
    dn_credit_first = 0;
    outer_credit_first = 0;
    dn_credit_run = 0;
    outer_credit_run = 0;
    last_up_cycle = 0;
    sample_count = 0;
    up_count = 0;
    outer_count = 0;
    forward_count = 0;
    for (int i = 0; i < SLOTS; i++) begin
      mark_cycle[i] = 0;
    end

    adc_sample = '0;
    adc_trigger = 1'b0;
    fiber_id = 2'd0;
    ichn_up_credit = 1'b0;
    ichn_dn_data = '0;
    ichn_dn_valid = 1'b0;
    ochn_up_data = '0;
    ochn_up_valid = 1'b0;
    ochn_dn_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;

    // case files
    load("script", present);
    if (!present) begin
      $display("no script for test %s", test_name);
      fail("missing case file");
      finish_run();
    end
    load("samples", present);
    load("up", present);
    load("outer", present);
    load("forward", present);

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
          wait_up(up_count, 0);
          repeat (64) tick();
          if (up_index_published != up_count) begin
            fail($sformatf("%0d drain flits checked, %0d expected", up_index_published, up_count));
          end
          if (forward_index_published != forward_count) begin
            fail($sformatf("%0d forwarded flits seen, %0d expected", forward_index_published, forward_count));
          end
          $display("test %s: %0d drain flits and %0d forwarded flits checked in %0d cycles", test_name,
                   up_index_published, forward_index_published, cycle);
          sum_bank_check::report();
          if (dominant_checks > 0) begin
            $display("%0d bins checked for power in their own tone only", dominant_checks);
          end
          finish_run();
        end
        OP_SETUP: begin
          fiber_id = argument[1:0];
          outer_present = argument[1:0] == 2'd1 || argument[1:0] == 2'd2;
          cycle_limit = argument[55:24];
        end
        OP_SIZES: begin
          case (argument[55:48])
            8'd0: sample_count = argument[31:0];
            8'd1: up_count = argument[31:0];
            8'd2: outer_count = argument[31:0];
            8'd3: forward_count = argument[31:0];
            default: fail("bad size record");
          endcase
        end
        OP_WAIT: begin
          repeat (argument[31:0]) tick();
        end
        OP_RESET: begin
          do_reset(argument[15:0], $signed(argument[23:16]), $signed(argument[31:24]), argument[32]);
        end
        OP_SEEK: begin
          seek_value = argument[31:0];
          seek_count = seek_count + 1;
        end
        OP_TRIGGER: begin
          trigger_length = argument[15:0];
          trigger_count = trigger_count + 1;
        end
        OP_DOWN: begin
          down_queue[down_posted % DOWN_DEPTH] = argument[15:0];
          down_posted = down_posted + 1;
        end
        OP_WAIT_DOWN: begin
          wait_down();
        end
        OP_WAIT_UP: begin
          wait_up(argument[23:0], argument[55:24]);
        end
        OP_UP_CREDITS: begin
          up_mode = argument[1:0];
          up_withhold = argument[15:8];
        end
        OP_GRANT: begin
          grant_request = grant_request + argument[7:0];
        end
        OP_MARK: begin
          mark_cycle[argument[3:0]] = cycle;
        end
        OP_FIGURE: begin
          report_updates(argument);
        end
        OP_RATE: begin
          check_rate(argument[23:0], argument[47:24]);
        end
        OP_OUTER_CREDITS: begin
          outer_mode = argument[1:0];
          outer_withhold = argument[15:8];
        end
        OP_QUIET: begin
          quiet_start = cycle;
          while (cycle < quiet_start + argument[31:0]) begin
            tick();
            if (last_up_cycle >= quiet_start) begin
              fail($sformatf("drain flit seen within %0d cycles, expected none", argument[31:0]));
              break;
            end
          end
        end
        default: begin
          fail($sformatf("unknown script operation %016h at %0d", operation, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
