// -----------------------------------------------------------------------------
// compare_tb.sv : release 2.1 and single-port partitions, port by port
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module compare_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam logic [1:0] STATE_CLEAR = 2'd0;
  localparam logic [1:0] STATE_OPEN  = 2'd1;
  localparam logic [1:0] STATE_WAIT  = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam int STALL_NONE   = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG   = 2;

  localparam int ACCESS_WRITE   = 0;
  localparam int ACCESS_TRIGGER = 1;
  localparam int ACCESS_CREDIT  = 2;
  localparam int ACCESS_ALL     = 3;

  localparam int PHASE_CLEAR  = 0;
  localparam int PHASE_SHOT   = 1;
  localparam int PHASE_WAIT   = 2;
  localparam int PHASE_DRAIN  = 3;
  localparam int PHASE_IDLE   = 4;
  localparam int PHASES       = 5;

  localparam int SHOT_CYCLES  = 4096;
  localparam int CLEAR_CYCLES = 1024;
  localparam int COEFS        = 32;
  localparam int REPORTS      = 20;

  string  mode;
  int     seed;
  int     window_target;
  logic [1:0] fiber;
  real    period_ns;
  longint cycle_limit;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "windows";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("windows=%d", window_target)) window_target = 12;
    if (!$value$plusargs("fiber=%d", fiber)) fiber = 2'd0;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 2000000;
    period_ns = 9.5238;
  end

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Partitions
  // ===========================================================================

  logic        rst_n = 1'b0;
  logic [11:0] adc_sample = '0;
  logic        adc_trigger = 1'b0;
  logic        ichn_up_credit = 1'b0;
  logic [15:0] ichn_dn_data = '0;
  logic        ichn_dn_valid = 1'b0;
  logic [35:0] ochn_up_data = '0;
  logic        ochn_up_valid = 1'b0;
  logic        ochn_dn_credit = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        test_mode = 1'b0;

  logic [35:0] r21_ichn_up_data;
  logic        r21_ichn_up_valid;
  logic        r21_ichn_dn_credit;
  logic        r21_ochn_up_credit;
  logic [15:0] r21_ochn_dn_data;
  logic        r21_ochn_dn_valid;
  logic [3:0]  r21_scan_out;

  logic [35:0] sp_ichn_up_data;
  logic        sp_ichn_up_valid;
  logic        sp_ichn_dn_credit;
  logic        sp_ochn_up_credit;
  logic [15:0] sp_ochn_dn_data;
  logic        sp_ochn_dn_valid;
  logic [3:0]  sp_scan_out;

  r21_botda_fiber u_r21 (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc_sample),
    .adc_trigger    (adc_trigger),
    .fiber_id       (fiber),
    .ichn_up_data   (r21_ichn_up_data),
    .ichn_up_valid  (r21_ichn_up_valid),
    .ichn_up_credit (ichn_up_credit),
    .ichn_dn_data   (ichn_dn_data),
    .ichn_dn_valid  (ichn_dn_valid),
    .ichn_dn_credit (r21_ichn_dn_credit),
    .ochn_up_data   (ochn_up_data),
    .ochn_up_valid  (ochn_up_valid),
    .ochn_up_credit (r21_ochn_up_credit),
    .ochn_dn_data   (r21_ochn_dn_data),
    .ochn_dn_valid  (r21_ochn_dn_valid),
    .ochn_dn_credit (ochn_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (r21_scan_out),
    .test_mode      (test_mode)
  );

  botda_fiber u_sp (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc_sample),
    .adc_trigger    (adc_trigger),
    .fiber_id       (fiber),
    .ichn_up_data   (sp_ichn_up_data),
    .ichn_up_valid  (sp_ichn_up_valid),
    .ichn_up_credit (ichn_up_credit),
    .ichn_dn_data   (ichn_dn_data),
    .ichn_dn_valid  (ichn_dn_valid),
    .ichn_dn_credit (sp_ichn_dn_credit),
    .ochn_up_data   (ochn_up_data),
    .ochn_up_valid  (ochn_up_valid),
    .ochn_up_credit (sp_ochn_up_credit),
    .ochn_dn_data   (sp_ochn_dn_data),
    .ochn_dn_valid  (sp_ochn_dn_valid),
    .ochn_dn_credit (ochn_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (sp_scan_out),
    .test_mode      (test_mode)
  );

  // The reference's window state paces the script and names the phase of
  // each reset. Both partitions share this sequencer.
  wire [1:0] window_state = u_r21.u_sequencer.state_q;
  wire       shot_active  = u_r21.u_sequencer.shot_active_q;
  wire       opening      = u_r21.u_sequencer.open_window;
  wire       shot_start   = u_r21.u_sequencer.start_shot;
  wire       trigger_lost = u_r21.u_sequencer.missed_trigger;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // The bench draws from one generator of its own, so that a seed gives the
  // same stimulus whatever the design and the simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int limit);
    return int'(random_word() % (32'(limit) + 32'd1));
  endfunction

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int     errors = 0;
  longint compared = 0;
  longint mismatch_cycles = 0;
  bit     finished = 1'b0;

  // Print the verdict line first, because a simulator may stop at $error.
  task automatic fail(input string text);
    errors++;
    if (errors <= REPORTS) begin
      $display("BENCH FAIL");
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  // ===========================================================================
  // Output comparison, every cycle
  // ===========================================================================

  // Outputs change only after the rising edge, so they are compared at the
  // falling edge, before the inputs of the next edge are driven.
  task automatic compare_outputs();
    string differences;
    differences = "";
    if (r21_ichn_up_data !== sp_ichn_up_data)
      differences = {differences, $sformatf(" ichn_up_data %09h/%09h", r21_ichn_up_data, sp_ichn_up_data)};
    if (r21_ichn_up_valid !== sp_ichn_up_valid)
      differences = {differences, $sformatf(" ichn_up_valid %b/%b", r21_ichn_up_valid, sp_ichn_up_valid)};
    if (r21_ichn_dn_credit !== sp_ichn_dn_credit)
      differences = {differences, $sformatf(" ichn_dn_credit %b/%b", r21_ichn_dn_credit, sp_ichn_dn_credit)};
    if (r21_ochn_up_credit !== sp_ochn_up_credit)
      differences = {differences, $sformatf(" ochn_up_credit %b/%b", r21_ochn_up_credit, sp_ochn_up_credit)};
    if (r21_ochn_dn_data !== sp_ochn_dn_data)
      differences = {differences, $sformatf(" ochn_dn_data %04h/%04h", r21_ochn_dn_data, sp_ochn_dn_data)};
    if (r21_ochn_dn_valid !== sp_ochn_dn_valid)
      differences = {differences, $sformatf(" ochn_dn_valid %b/%b", r21_ochn_dn_valid, sp_ochn_dn_valid)};
    if (r21_scan_out !== sp_scan_out)
      differences = {differences, $sformatf(" scan_out %h/%h", r21_scan_out, sp_scan_out)};
    compared++;
    if (differences != "") begin
      mismatch_cycles++;
      fail($sformatf("outputs differ (release 2.1/single-port):%s", differences));
    end
    if ($isunknown({r21_ichn_up_data, r21_ichn_up_valid, r21_ichn_dn_credit, r21_ochn_up_credit,
                    r21_ochn_dn_data, r21_ochn_dn_valid, r21_scan_out})) begin
      fail("release 2.1 output unknown");
    end
  endtask

  // ===========================================================================
  // Shot timing reached
  // ===========================================================================

  // Counted at the edge that the reference's sequencer acts on: shots that
  // start at the first armed edge of a window, after the clear or after a
  // drain, triggers missed at the edge that opens the window, and shots that
  // start 4,096 edges after the one before.
  longint open_edge = -1;
  bit     open_from_clear = 1'b0;
  longint shot_edge = -1;
  int     earliest_after_clear = 0;
  int     earliest_after_drain = 0;
  int     missed_at_opening = 0;
  int     back_to_back = 0;
  int     shots_started = 0;

  always @(negedge clk) begin
    if (rst_n && !finished) begin
      if (opening === 1'b1) begin
        open_edge = cycle + 1;
        open_from_clear = window_state == STATE_CLEAR;
        if (trigger_lost === 1'b1) begin
          missed_at_opening++;
        end
      end
      if (shot_start === 1'b1) begin
        shots_started++;
        if (cycle == open_edge) begin
          if (open_from_clear) earliest_after_clear++;
          else earliest_after_drain++;
        end
        if (cycle + 1 == shot_edge + SHOT_CYCLES) begin
          back_to_back++;
        end
        shot_edge = cycle + 1;
      end
    end
  end

  // ===========================================================================
  // Environment state
  // ===========================================================================

  // Written by the script after the rising edge and read by the driver at
  // the falling edge.
  longint release_cycle = -1;
  bit     access_cycle = 1'b0;
  bit     first_reset = 1'b1;
  int     access_kind = ACCESS_ALL;
  int     access_offset = 1;
  int     access_counts [4];
  int     access_offsets [5];
  int     reset_phases [PHASES];
  int     stalled_drain_resets = 0;

  // window state changes
  logic [1:0] state_seen = STATE_CLEAR;
  int     state_entries [4];

  // trigger pulses: rising input cycle and length
  longint trigger_start [$];
  int     trigger_length [$];
  int     trigger_left = 0;
  bit     trigger_storm = 1'b0;
  bit     storm_pending = 1'b0;

  // spine: configuration sender
  logic [15:0] down_queue [$];
  int     down_credits = 0;
  int     down_sent = 0;

  // spine: drain receiver
  int     stall_mode = STALL_NONE;
  int     stall_percent = 0;
  int     stall_left = 0;
  int     up_held = 0;
  int     up_owed = 0;
  int     up_granted = 0;
  int     up_received = 0;
  int     up_forced = 0;
  bit     up_started = 1'b0;
  int     own_windows = 0;
  int     own_sums = 0;
  longint own_sums_total = 0;
  longint nonzero_sums = 0;
  longint unequal_pairs = 0;
  logic [31:0] even_sum;
  bit     own_open = 1'b0;
  logic [31:0] own_header;
  longint own_header_cycle;
  int     forwarded_windows = 0;
  int     bins_drained [$];

  // outer partition model
  bit     outer_present;
  int     outer_down_held = 0;
  int     outer_down_owed = 0;
  bit     outer_down_started = 1'b0;
  int     outer_up_credits = 0;
  int     outer_bursts = 0;
  int     outer_burst_left = 0;
  int     outer_burst_sent = 0;
  int     outer_forwarded = 0;
  int     outer_expect_data = 0;

  // ===========================================================================
  // Driver, at the falling edge
  // ===========================================================================

  always @(negedge clk) begin
    logic credit;
    logic send;

    if (!finished) begin
      compare_outputs();
    end
    if (rst_n && release_cycle < 0) begin
      release_cycle = cycle;
    end
    access_cycle = rst_n && cycle == release_cycle + access_offset - 1;
    if (window_state !== state_seen) begin
      state_seen = window_state;
      state_entries[state_seen]++;
    end

    // ADC, and scan inputs that the shift enable keeps out
    adc_sample <= 12'(random_word());
    scan_in <= 4'(random_word());
    drive_trigger();

    if (!rst_n) begin
      reset_environment();
    end else begin

      // spine: configuration flits
      send = 1'b0;
      if (cycle > release_cycle + 1 && r21_ichn_dn_credit === 1'b1) begin
        down_credits++;
      end
      if (down_credits > 8) begin
        fail($sformatf("%0d configuration credits held, more than 8", down_credits));
      end
      if (access_now(ACCESS_WRITE)) begin
        forced_write();
        send = 1'b1;
        down_credits--;
      end else if (down_credits > 0 && down_queue.size() > 0) begin
        send = 1'b1;
        down_credits--;
      end
      if (send) begin
        ichn_dn_data <= down_queue.pop_front();
        down_sent++;
      end else begin
        ichn_dn_data <= 16'(random_word());
      end
      ichn_dn_valid <= send;

      // spine: drain receiver
      credit = 1'b0;
      if (r21_ichn_up_valid === 1'b1) begin
        receive_up(r21_ichn_up_data);
      end
      if (!up_started && cycle >= release_cycle + 18) begin
        up_started = 1'b1;
        up_owed += 8 - up_forced;
      end
      if (up_held > 0 && leave_allowed()) begin
        up_held--;
        up_owed++;
      end
      if (access_now(ACCESS_CREDIT)) begin
        credit = 1'b1;
        up_forced++;
      end else if (up_started && up_owed > 0) begin
        credit = 1'b1;
        up_owed--;
      end
      if (credit) begin
        up_granted++;
      end
      ichn_up_credit <= credit;

      outer_model();
    end
  end

  // The access of the first cycles after a reset, counted as it is made
  function automatic bit access_now(input int kind);
    if (access_cycle && (access_kind == kind || access_kind == ACCESS_ALL)) begin
      access_counts[kind]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A register write whose head goes out before any credit. The sender
  // counts it against its first credits, so that the partition's buffer
  // never holds more than 8 flits.
  task automatic forced_write();
    logic [10:0] address;
    logic [15:0] value;
    address = 11'(random_range(2));
    value = 16'(random_range(511));
    down_queue.push_front({8'h00, value[7:0]});
    down_queue.push_front({8'h00, value[15:8]});
    down_queue.push_front({1'b1, fiber, 2'd0, address});
  endtask

  task automatic reset_environment();
    release_cycle = -1;
    trigger_start.delete();
    trigger_length.delete();
    trigger_left = 0;
    trigger_storm = 1'b0;
    down_queue.delete();
    down_credits = 0;
    up_held = 0;
    up_owed = 0;
    up_granted = 0;
    up_received = 0;
    up_forced = 0;
    up_started = 1'b0;
    own_open = 1'b0;
    own_sums = 0;
    outer_down_held = 0;
    outer_down_owed = 0;
    outer_down_started = 1'b0;
    outer_up_credits = 0;
    outer_bursts = 0;
    outer_burst_left = 0;
    outer_expect_data = 0;
    ichn_dn_valid <= 1'b0;
    ichn_dn_data <= 16'(random_word());
    ichn_up_credit <= 1'b0;
    ochn_up_valid <= 1'b0;
    ochn_up_data <= 36'(random_word());
    ochn_dn_credit <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Trigger pin
  // ---------------------------------------------------------------------------

  // Scheduled pulses start at their cycle. A storm toggles the pin every
  // other cycle, so that the first armed cycle of a window gets an event.
  task automatic drive_trigger();
    bit high;
    high = 1'b0;
    if (access_now(ACCESS_TRIGGER)) begin
      trigger_left = 1 + random_range(2);
    end
    while (trigger_start.size() > 0 && trigger_start[0] <= cycle) begin
      if (trigger_start[0] == cycle) begin
        trigger_left = trigger_length[0];
      end else begin
        fail($sformatf("trigger of cycle %0d scheduled late", trigger_start[0]));
      end
      void'(trigger_start.pop_front());
      void'(trigger_length.pop_front());
    end
    if (trigger_storm) begin
      high = cycle[0];
    end else if (trigger_left > 0) begin
      high = 1'b1;
      trigger_left--;
    end
    adc_trigger <= high;
  endtask

  // ---------------------------------------------------------------------------
  // Spine receiver
  // ---------------------------------------------------------------------------

  function automatic bit leave_allowed();
    case (stall_mode)
      STALL_RANDOM: return random_range(99) >= stall_percent;
      STALL_LONG: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (random_range(499) == 0) begin
          stall_left = 100 + random_range(2900);
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic receive_up(input logic [35:0] flit);
    up_received++;
    up_held++;
    if (up_received > up_granted) begin
      fail($sformatf("drain flit %09h sent without a credit", flit));
    end
    if (up_held > 8) begin
      fail($sformatf("%0d drain flits held by the spine, more than its 8 entries", up_held));
    end
    sum_bank_check::drained(flit, fiber);

    if (flit[33:32] != fiber) begin
      if (flit[35:34] == 2'd2) begin
        forwarded_windows++;
      end
      return;
    end
    case (flit[35:34])
      2'd0: begin
        if (own_open) begin
          fail("header flit inside a window");
        end
        own_open = 1'b1;
        own_sums = 0;
        own_header = flit[31:0];
        own_header_cycle = cycle;
      end
      2'd1, 2'd2: begin
        if (!own_open) begin
          fail($sformatf("sum flit %09h outside a window", flit));
        end
        if (own_sums % 2 == 0) begin
          even_sum = flit[31:0];
        end else if (flit[31:0] != even_sum) begin
          unequal_pairs++;
        end
        if (flit[31:0] != 0) begin
          nonzero_sums++;
        end
        own_sums++;
        own_sums_total++;
        if (flit[35:34] == 2'd2) begin
          if (own_sums % 8 != 0) begin
            fail($sformatf("window of %0d sums", own_sums));
          end
          bins_drained.push_back(own_sums / 8);
          own_windows++;
          $display("cycle %0d: window %0d drained, %0d bins, %0d shots, %0d missed, early_end %b, config_written %b, %0d flits in %0d cycles",
                   cycle, own_header[29:22], own_sums / 8, own_header[21:9], own_header[8:0], own_header[30],
                   own_header[31], own_sums + 1, cycle - own_header_cycle + 1);
          own_open = 1'b0;
        end
      end
      default: fail($sformatf("drain flit %09h of kind 3", flit));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Outer partition
  // ---------------------------------------------------------------------------

  // Takes forwarded commands, and answers a drain command for its fiber with
  // a burst of made-up flits.
  task automatic outer_model();
    logic credit;
    logic send;
    logic [35:0] flit;
    logic [1:0]  outer_fiber;
    outer_fiber = fiber == 2'd1 ? 2'd0 : 2'd3;
    credit = 1'b0;
    send = 1'b0;
    if (!outer_present) begin
      ochn_dn_credit <= 1'b0;
      ochn_up_valid <= 1'b0;
      ochn_up_data <= 36'(random_word());
      return;
    end

    // configuration receiver
    if (!outer_down_started && cycle >= release_cycle + 18) begin
      outer_down_started = 1'b1;
      outer_down_owed = 8;
    end
    if (r21_ochn_dn_valid === 1'b1) begin
      outer_down_held++;
      outer_forwarded++;
      if (outer_down_held > 8) begin
        fail("partition forwarded more configuration flits than the outer partition's credits");
      end
      if (r21_ochn_dn_data[15]) begin
        if (r21_ochn_dn_data[14:13] != outer_fiber) begin
          fail($sformatf("command head %04h forwarded to fiber %0d", r21_ochn_dn_data, outer_fiber));
        end
        outer_expect_data = r21_ochn_dn_data[12:11] == 2'd0 ? 2 : 0;
        if (r21_ochn_dn_data[12:11] == 2'd1) begin
          outer_bursts++;
        end
      end else if (outer_expect_data > 0) begin
        outer_expect_data--;
      end else begin
        fail($sformatf("data flit %04h forwarded without a head", r21_ochn_dn_data));
      end
    end
    if (outer_down_held > 0 && random_range(3) != 0) begin
      outer_down_held--;
      outer_down_owed++;
    end
    if (outer_down_owed > 0) begin
      credit = 1'b1;
      outer_down_owed--;
    end
    ochn_dn_credit <= credit;

    // drain flit sender
    if (r21_ochn_up_credit === 1'b1) begin
      outer_up_credits++;
    end
    if (outer_up_credits > 8) begin
      fail("partition granted more than 8 drain credits to the outer edge");
    end
    if (outer_burst_left == 0 && outer_bursts > 0) begin
      outer_bursts--;
      outer_burst_left = 2 + 8 * (1 + random_range(15));
      outer_burst_sent = 0;
    end
    if (outer_burst_left > 0 && outer_up_credits > 0 && random_range(9) != 0) begin
      send = 1'b1;
      outer_up_credits--;
      flit[33:32] = outer_fiber;
      flit[31:0] = random_word();
      flit[35:34] = outer_burst_sent == 0 ? 2'd0 : outer_burst_left == 1 ? 2'd2 : 2'd1;
      ochn_up_data <= flit;
      outer_burst_left--;
      outer_burst_sent++;
    end else begin
      ochn_up_data <= 36'(random_word());
    end
    ochn_up_valid <= send;
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    if (cycle > cycle_limit) begin
      fail($sformatf("run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  task automatic post(input logic [15:0] flit);
    down_queue.push_back(flit);
  endtask

  task automatic write_register(input logic [10:0] address, input logic [15:0] value,
                                input logic [1:0] target = fiber);
    post({1'b1, target, 2'd0, address});
    post({8'h00, value[15:8]});
    post({8'h00, value[7:0]});
  endtask

  task automatic drain_command(input logic [1:0] target = fiber);
    post({1'b1, target, 2'd1, 11'd0});
  endtask

  task automatic wait_state(input logic [1:0] state, input int timeout);
    longint start;
    start = cycle;
    while (window_state !== state) begin
      tick();
      if (cycle - start > timeout) begin
        fail($sformatf("window state %0d not reached in %0d cycles (state %0d)", state, timeout, window_state));
        finish_run();
      end
    end
  endtask

  // Waits for the window state to be entered once more after a count taken
  // earlier, because a held drain command can take a window through its
  // wait and drain between two looks. A negative time-out returns quietly.
  task automatic wait_entry(input logic [1:0] state, input int count, input int timeout);
    longint start;
    start = cycle;
    while (state_entries[state] <= count) begin
      tick();
      if (timeout < 0 && cycle - start > -timeout) begin
        return;
      end
      if (timeout >= 0 && cycle - start > timeout) begin
        fail($sformatf("window state %0d not entered in %0d cycles (state %0d)", state, timeout, window_state));
        finish_run();
      end
    end
  endtask

  // Random prototype of a random size, with a scale that keeps most powers
  // between zero and saturation
  task automatic write_channelizer();
    int amplitude;
    int scale;
    amplitude = 4 + random_range(11);
    for (int n = 0; n < COEFS; n++) begin
      write_register(11'h040 + 11'(n), 16'($signed(random_range(2 ** amplitude - 1)) -
                                            $signed(2 ** (amplitude - 1))));
    end
    scale = 2 * amplitude - 10 - random_range(10);
    if (random_range(7) == 0) begin
      scale = random_range(31);
    end
    write_register(11'h002, 16'(scale < 0 ? 0 : scale));
    write_register(11'h004, 16'(random_range(1)));
  endtask

  task automatic schedule_trigger(input longint start, input int length = 1);
    trigger_start.push_back(start);
    trigger_length.push_back(length);
  endtask

  // Storm until a shot starts, then the rest of the window's triggers at
  // the earliest cycle.
  task automatic shots_from_storm(input int shots);
    longint first;
    trigger_storm = 1'b1;
    while (!shot_active) begin
      tick();
    end
    trigger_storm = 1'b0;

    // The shot is seen one edge after the event, whose pin level was driven
    // at the falling edge one cycle earlier.
    first = cycle - 2;
    for (int k = 1; k < shots; k++) begin
      first = first + SHOT_CYCLES;
      schedule_trigger(first, 1 + random_range(3));
    end
  endtask

  task automatic set_stalls();
    case (random_range(3))
      0: stall_mode = STALL_NONE;
      1, 2: begin
        stall_mode = STALL_RANDOM;
        stall_percent = 10 + random_range(70);
      end
      default: begin
        stall_mode = STALL_LONG;
        stall_left = 200 + random_range(2000);
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  task automatic reset_pulse(input int kind, input int offset);
    int phase;
    phase = window_state == STATE_CLEAR ? PHASE_CLEAR :
            window_state == STATE_WAIT  ? PHASE_WAIT  :
            window_state == STATE_DRAIN ? PHASE_DRAIN :
            shot_active                 ? PHASE_SHOT  : PHASE_IDLE;
    if (!first_reset) begin
      reset_phases[phase]++;
      $display("cycle %0d: reset in phase %0d with stalls %0d, access %0d at edge %0d after it", cycle, phase,
               stall_mode, kind, offset);
      if (phase == PHASE_DRAIN && stall_mode != STALL_NONE) begin
        stalled_drain_resets++;
      end
    end
    access_kind = kind;
    access_offset = offset;
    if (!first_reset) begin
      access_offsets[offset]++;
    end
    first_reset = 1'b0;

    // asserted and released away from the clock edges
    #(period_ns * (0.1 + 0.3 * random_range(1)));
    rst_n = 1'b0;
    sum_bank_check::restart();
    tick(1 + random_range(4));
    #(period_ns * 0.2);
    rst_n = 1'b1;
    tick(1);
  endtask

  // One window
  // ---------------------------------------------------------------------------

  // The window is open when this starts. Its settings were written before
  // it opened, and the next window's are written during it. A window that
  // follows a storm has its first shot at its first armed cycle.
  task automatic run_window(input int shots, input int next_bins, input int next_shots);
    int     plan;
    int     drain_plan;
    int     end_shot;
    int     closes;
    int     drains;
    int     opens;
    longint first;

    closes = state_entries[STATE_WAIT];
    drains = state_entries[STATE_DRAIN];
    opens = state_entries[STATE_OPEN];
    plan = storm_pending ? 2 : random_range(5);
    storm_pending = 1'b0;
    drain_plan = random_range(3);
    set_stalls();
    $display("cycle %0d: window opens for %0d shots, trigger plan %0d, drain plan %0d, stalls %0d", cycle, shots,
             plan, drain_plan, stall_mode);
    if (drain_plan == 0 || drain_plan == 3) begin
      drain_command();
    end
    if (random_range(3) == 0) begin
      write_channelizer();
    end
    if (drain_plan == 3) begin
      drain_command();
    end

    case (plan)
      // back-to-back at the earliest cycle
      0: begin
        first = cycle + 2 + random_range(30);
        for (int k = 0; k < shots; k++) begin
          schedule_trigger(first + k * SHOT_CYCLES, 1 + random_range(3));
        end
      end
      // Each later shot follows an event 2 edges before the earliest or 1
      // edge before, which is missed, so that it starts at 4,096 or 4,097.
      1: begin
        first = cycle + 2 + random_range(30);
        schedule_trigger(first, 1);
        for (int k = 1; k < shots; k++) begin
          end_shot = random_range(1);
          schedule_trigger(first + SHOT_CYCLES - 2 + end_shot, 1);
          first = first + SHOT_CYCLES + end_shot;
          schedule_trigger(first, 1 + random_range(3));
        end
      end
      // first shot from the storm
      2: shots_from_storm(shots);
      // gaps, and triggers missed during the shots
      3: begin
        first = cycle + 2 + random_range(200);
        for (int k = 0; k < shots; k++) begin
          schedule_trigger(first, 2);
          schedule_trigger(first + 100 + random_range(3000), 1);
          first = first + SHOT_CYCLES + random_range(300);
        end
      end
      // ended by command during a shot, which ends the window with it
      4: begin
        end_shot = random_range(shots - 1);
        first = cycle + 5;
        for (int k = 0; k <= end_shot; k++) begin
          schedule_trigger(first + k * SHOT_CYCLES, 1);
        end
        tick(int'(first - cycle) + end_shot * SHOT_CYCLES + 40 + random_range(3900));
        if (state_entries[STATE_WAIT] <= closes) begin
          write_register(11'h003, 16'h0001);
        end
      end
      // ended by command with no shot in progress, maybe with no shot at all
      default: begin
        first = cycle + 5;
        end_shot = random_range(shots);
        for (int k = 0; k < end_shot; k++) begin
          schedule_trigger(first + k * SHOT_CYCLES, 1);
        end
        tick(int'(first - cycle) + end_shot * SHOT_CYCLES + random_range(30));
        if (state_entries[STATE_WAIT] <= closes) begin
          write_register(11'h003, 16'h0001);
        end
      end
    endcase

    // next window's settings
    write_register(11'h000, 16'(next_bins));
    write_register(11'h001, 16'(next_shots - 1));

    // A drain command held from the window before can drain this one at its
    // close, so that a late end-of-window command meets the next window and
    // ends it early. Such a window is ended by command here too.
    wait_entry(STATE_WAIT, closes, -(shots * SHOT_CYCLES + 20000));
    if (state_entries[STATE_WAIT] <= closes) begin
      $display("cycle %0d: window still open, ended by command", cycle);
      write_register(11'h003, 16'h0001);
      wait_entry(STATE_WAIT, closes, SHOT_CYCLES + 2000);
    end
    if (drain_plan == 1) begin
      tick(random_range(300));
    end
    if (drain_plan == 1 || drain_plan == 2) begin
      drain_command();
    end
    if (outer_present && random_range(1)) begin
      drain_command(fiber == 2'd1 ? 2'd0 : 2'd3);
    end
    wait_entry(STATE_DRAIN, drains, 20000);
    if (random_range(7) == 0) begin
      drain_command();
    end
    if (random_range(3) == 0) begin
      storm_pending = 1'b1;
      trigger_storm = 1'b1;
    end
    wait_entry(STATE_OPEN, opens, 400000);
    stall_mode = STALL_NONE;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  function automatic int pick_bins(input int index);
    case (index % 6)
      0: return 0;
      1: return 511;
      2: return 1 + random_range(6);
      3: return 8 + random_range(100);
      4: return 100 + random_range(410);
      default: return random_range(511);
    endcase
  endfunction

  function automatic int pick_shots(input int last_bin);
    return last_bin > 255 ? 1 + random_range(1) : 1 + random_range(2);
  endfunction

  // Windows with their settings written during the clear and the windows
  // before them. The first window starts from a storm or from a trigger
  // near the end of the clear.
  task automatic run_windows();
    int last_bin;
    int shots;
    int next_bins;
    int next_shots;
    last_bin = pick_bins(0);
    shots = pick_shots(last_bin);
    reset_pulse(ACCESS_ALL, 3);
    write_channelizer();
    write_register(11'h000, 16'(last_bin));
    write_register(11'h001, 16'(shots - 1));
    if (random_range(1)) begin
      storm_pending = 1'b1;
      trigger_storm = 1'b1;
    end else begin
      schedule_trigger(cycle + CLEAR_CYCLES - 6 + random_range(12), 1);
    end
    wait_state(STATE_OPEN, 2000);
    for (int w = 0; w < window_target; w++) begin
      next_bins = pick_bins(w + 1);
      next_shots = pick_shots(next_bins);
      run_window(shots, next_bins, next_shots);
      last_bin = next_bins;
      shots = next_shots;
    end
  endtask

  // One reset in each phase, in turn, each followed by an access in one of
  // the first four edges after it and by a whole window. The window of a
  // drain phase is at least 64 bins, so that the reset meets its drain.
  function automatic int reset_bins(input int round);
    return round % 4 == 3 ? 64 + random_range(447) : pick_bins(round);
  endfunction

  task automatic run_resets();
    reset_pulse(ACCESS_ALL, 1);
    write_channelizer();
    write_register(11'h000, 16'(reset_bins(0)));
    write_register(11'h001, 16'd0);
    for (int round = 0; round < window_target; round++) begin
      case (round % 4)
        // during the clear
        0: begin
          tick(20 + random_range(CLEAR_CYCLES - 20));
        end
        // during a shot
        1: begin
          wait_state(STATE_OPEN, 2000);
          schedule_trigger(cycle + 3, 1);
          tick(10 + random_range(SHOT_CYCLES - 20));
        end
        // waiting for its drain, after a window of no shot
        2: begin
          wait_state(STATE_OPEN, 2000);
          write_register(11'h003, 16'h0001);
          wait_state(STATE_WAIT, 4000);
          schedule_trigger(cycle + 3, 1);
          tick(random_range(400));
        end
        // during a drain with stalls
        default: begin
          wait_state(STATE_OPEN, 2000);
          schedule_trigger(cycle + 3, 1);
          wait_state(STATE_WAIT, SHOT_CYCLES + 2000);
          stall_mode = random_range(1) ? STALL_LONG : STALL_RANDOM;
          stall_percent = 30 + random_range(50);
          stall_left = 50 + random_range(500);
          drain_command();
          wait_state(STATE_DRAIN, 2000);
          tick(1 + random_range(400));
        end
      endcase

      // Round 4a + b resets in phase b with access kind (a + b) mod 4 at edge
      // a + 1, so that 16 rounds pair every phase, kind and edge.
      reset_pulse((round + round / 4) % 4, (round / 4) % 4 + 1);
      stall_mode = STALL_NONE;

      // a whole window after each reset, with the next round's settings,
      // unless the next reset is to meet this clear
      write_channelizer();
      if ((round + 1) % 4 == 0) begin
        write_register(11'h000, 16'(reset_bins(round + 1)));
        write_register(11'h001, 16'd0);
        continue;
      end
      write_register(11'h000, 16'(pick_bins(round + 3)));
      write_register(11'h001, 16'd0);
      if (random_range(1)) begin
        trigger_storm = 1'b1;
        while (!shot_active) begin
          tick();
        end
        trigger_storm = 1'b0;
      end
      wait_state(STATE_OPEN, 2000);
      write_register(11'h000, 16'(reset_bins(round + 1)));
      set_stalls();
      if (!shot_active) begin
        schedule_trigger(cycle + 2, 1);
      end
      drain_command();
      wait_state(STATE_DRAIN, SHOT_CYCLES + 2000);
      wait_state(STATE_OPEN, 400000);
      stall_mode = STALL_NONE;
    end
  endtask

  // ---------------------------------------------------------------------------
  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    string bins_list;
    finished = 1'b1;
    bins_list = "";
    foreach (bins_drained[i]) begin
      bins_list = {bins_list, $sformatf(" %0d", bins_drained[i])};
    end
    $display("compare %s seed %0d fiber %0d: %0d cycles compared, %0d with differences", mode, seed, fiber,
             compared, mismatch_cycles);
    $display("windows drained: %0d own (bins%s), %0d forwarded; %0d sums, %0d nonzero, %0d pairs unequal",
             own_windows, bins_list, forwarded_windows, own_sums_total, nonzero_sums, unequal_pairs);
    $display("resets by phase: clear %0d, shot %0d, wait %0d, drain %0d (%0d stalled), idle %0d",
             reset_phases[PHASE_CLEAR], reset_phases[PHASE_SHOT], reset_phases[PHASE_WAIT],
             reset_phases[PHASE_DRAIN], stalled_drain_resets, reset_phases[PHASE_IDLE]);
    $display("accesses after reset: write %0d, trigger %0d, credit %0d; at edges 1 to 4: %0d %0d %0d %0d",
             access_counts[ACCESS_WRITE], access_counts[ACCESS_TRIGGER], access_counts[ACCESS_CREDIT],
             access_offsets[1], access_offsets[2], access_offsets[3], access_offsets[4]);
    $display("configuration flits: %0d sent to the partition, %0d forwarded to the outer edge", down_sent,
             outer_forwarded);
    $display("shots: %0d started, %0d back-to-back, %0d at the first armed edge after a clear and %0d after a drain, %0d triggers missed at the opening edge",
             shots_started, back_to_back, earliest_after_clear, earliest_after_drain, missed_at_opening);
    sum_bank_check::report();

    if (own_windows == 0 || unequal_pairs == 0) begin
      fail("no drained window with unequal sums, so the comparison saw no data");
    end
    if (mode == "windows" && (back_to_back == 0 || earliest_after_drain == 0 || missed_at_opening == 0)) begin
      fail("no back-to-back shot, no shot at the first armed edge or no trigger missed at the opening edge");
    end
    if (mode == "resets") begin
      if (reset_phases[PHASE_CLEAR] == 0 || reset_phases[PHASE_SHOT] == 0 || reset_phases[PHASE_WAIT] == 0 ||
          stalled_drain_resets == 0) begin
        fail("a reset phase was not reached");
      end
      if (earliest_after_clear == 0 || missed_at_opening == 0) begin
        fail("no shot at the first armed edge after a clear or no trigger missed at its opening edge");
      end
      if (access_counts[ACCESS_WRITE] == 0 || access_counts[ACCESS_TRIGGER] == 0 ||
          access_counts[ACCESS_CREDIT] == 0) begin
        fail("an access kind after reset was not made");
      end
    end
    if (errors == 0 && sum_bank_check::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of them in the sum banks", errors + sum_bank_check::errors, sum_bank_check::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(period_ns * 0.3);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    outer_present = fiber == 2'd1 || fiber == 2'd2;
    foreach (access_counts[i]) access_counts[i] = 0;
    foreach (access_offsets[i]) access_offsets[i] = 0;
    foreach (reset_phases[i]) reset_phases[i] = 0;
    foreach (state_entries[i]) state_entries[i] = 0;
    tick(3);
    case (mode)
      "windows": run_windows();
      "resets":  run_resets();
      default: begin
        fail($sformatf("unknown mode %s", mode));
      end
    endcase
    tick(64);
    finish_run();
  end

endmodule
