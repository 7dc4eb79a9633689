// -----------------------------------------------------------------------------
// parser_tb.sv : gated packet parser against release 2.0's
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module parser_tb;

  localparam int          CYCLE_LIMIT = 100000;
  localparam logic [31:0] SEED        = 32'h2A5D_0115;

  typedef enum int {
    GOOD,
    WRONG_MARKER,
    ZERO_LENGTH,
    LONG,
    BAD_TARGET,
    HEADER_LAST,
    EARLY_LAST,
    MISSING_LAST
  } flaw_t;

  // ===========================================================================
  // Devices
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        startup_done;
  logic        command_ready;
  logic        frame_open;
  logic        fitter_idle;
  logic        dropped_clear;

  logic        base_tready;
  logic        base_command_valid;
  logic [1:0]  base_command_fiber;
  logic        base_register_write;
  logic [8:0]  base_packet_address;
  logic [15:0] base_packet_data;
  logic        base_frame_hold;
  logic [7:0]  base_dropped;

  logic        gated_tready;
  logic        gated_command_valid;
  logic [1:0]  gated_command_fiber;
  logic        gated_register_write;
  logic [8:0]  gated_packet_address;
  logic [15:0] gated_packet_data;
  logic        gated_frame_hold;
  logic [7:0]  gated_dropped;

  // release 2.0's parser, renamed by the build
  spine_axis_rx_base u_base (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (base_tready),
    .s_axis_tlast   (s_axis_tlast),
    .startup_done   (startup_done),
    .command_valid  (base_command_valid),
    .command_fiber  (base_command_fiber),
    .command_ready  (command_ready),
    .register_write (base_register_write),
    .packet_address (base_packet_address),
    .packet_data    (base_packet_data),
    .frame_hold     (base_frame_hold),
    .frame_open     (frame_open),
    .fitter_idle    (fitter_idle),
    .dropped        (base_dropped),
    .dropped_clear  (dropped_clear)
  );

  spine_axis_rx u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (gated_tready),
    .s_axis_tlast   (s_axis_tlast),
    .startup_done   (startup_done),
    .command_valid  (gated_command_valid),
    .command_fiber  (gated_command_fiber),
    .command_ready  (command_ready),
    .register_write (gated_register_write),
    .packet_address (gated_packet_address),
    .packet_data    (gated_packet_data),
    .frame_hold     (gated_frame_hold),
    .frame_open     (frame_open),
    .fitter_idle    (fitter_idle),
    .dropped        (gated_dropped),
    .dropped_clear  (dropped_clear)
  );

  initial begin
    clk = 1'b0;
    forever #4.3478 clk = ~clk;
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  // The sequence is written as a list of steps at time zero and played by
  // one process at the falling edges. Verilator inlines every call of a task
  // that waits, and a bench written with such tasks took six minutes to
  // compile.
  typedef enum logic [3:0] {
    WORD,
    IDLE,
    OFFER,
    RESET,
    STARTUP,
    CLEAR,
    DRAIN,
    DROPPED,
    BEAT,
    READY_HOLD,
    READY_RANDOM,
    WAIT_HOLD,
    CLEAR_RATE
  } action_t;

  typedef struct packed {
    action_t     action;
    logic [31:0] data;
    logic        last;
    logic [31:0] value;
  } step_t;

  step_t steps [$];

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int          cycle;
  int          checks;
  int          packets;
  int          bad_packets;
  int          commands;
  int          writes;
  int          ready_hold;
  int          ready_random;
  int          wait_hold;
  int          clear_permille;
  int          step_cycles;
  logic        offered;
  logic        comparing;
  logic [31:0] random_state;

  // register write, fiber, address and data of each beat still to come
  logic [27:0] expected [$];

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] random16();
    return 16'(random32() >> 16);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  task automatic fail(input string message);
    $display("%0d passed, 1 failed", checks);
    $error("parser_tb: cycle %0d: %s", cycle, message);
    $fatal(1, "parser_tb: failed");
  endtask

  task automatic compare(input string name, input logic [15:0] base, input logic [15:0] gated);
    if (gated !== base) begin
      fail($sformatf("%s is %0h, release 2.0 gives %0h", name, gated, base));
    end
  endtask

  task automatic check_beat(input logic register);
    logic [27:0] beat;
    logic [27:0] want;

    beat = {register, base_command_fiber, base_packet_address, base_packet_data};
    if (expected.size() == 0) begin
      fail($sformatf("%s to %0h with no packet sent", register ? "register write" : "command", base_packet_address));
    end
    want = expected.pop_front();
    if (beat !== want) begin
      fail($sformatf("beat %0h, expected %0h (write, fiber, address, data)", beat, want));
    end
    checks++;
  endtask

  // ===========================================================================
  // Cycle
  // ===========================================================================

  // Inputs change and outputs are compared at the falling edge, where no
  // output moves. Both parsers' outputs come from registers alone.
  always @(negedge clk) begin : cycle_step
    logic  waiting;
    logic  busy;
    step_t step;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("time-out with %0d steps left, the next %s", steps.size(),
                     steps.size() > 0 ? steps[0].action.name() : "none"));
    end

    // outputs
    if (comparing) begin
      compare("command_valid", 16'(base_command_valid), 16'(gated_command_valid));
      compare("command_fiber", 16'(base_command_fiber), 16'(gated_command_fiber));
      compare("register_write", 16'(base_register_write), 16'(gated_register_write));
      compare("packet_address", 16'(base_packet_address), 16'(gated_packet_address));
      compare("packet_data", base_packet_data, gated_packet_data);
      compare("frame_hold", 16'(base_frame_hold), 16'(gated_frame_hold));
      compare("s_axis_tready", 16'(base_tready), 16'(gated_tready));
      compare("dropped", 16'(base_dropped), 16'(gated_dropped));
      checks++;
    end
    if (!startup_done && base_tready) begin
      fail("s_axis_tready high before startup_done");
    end

    // command handshake
    if (base_command_valid && ready_hold > 0) begin
      command_ready = 1'b0;
      ready_hold--;
    end else if (base_command_valid && ready_random == 0) begin
      command_ready = 1'b1;
    end else begin
      command_ready = random_below(2) == 1;
    end
    if (base_command_valid && command_ready) begin
      check_beat(1'b0);
      commands++;
    end

    // frame state, which matters only while a register write waits
    waiting = base_frame_hold && !base_register_write;
    if (waiting && wait_hold > 0) begin
      wait_hold--;
      case (random_below(3))
        0:       {fitter_idle, frame_open} = 2'b00;
        1:       {fitter_idle, frame_open} = 2'b11;
        default: {fitter_idle, frame_open} = 2'b01;
      endcase
    end else if (waiting) begin
      {fitter_idle, frame_open} = 2'b10;
    end else begin
      {fitter_idle, frame_open} = 2'(random32());
    end
    if (base_register_write) begin
      check_beat(1'b1);
      writes++;
    end

    dropped_clear = clear_permille > 0 && random_below(1000) < clear_permille;

    // a word offered while s_axis_tready was high went at the rising edge
    if (offered) begin
      void'(steps.pop_front());
      offered = 1'b0;
    end

    // steps up to the next one that takes a cycle
    busy = 1'b1;
    while (busy) begin
      if (steps.size() == 0) begin
        $display("parser_tb: %0d cycles, %0d packets (%0d bad), %0d commands, %0d register writes",
                 cycle, packets, bad_packets, commands, writes);
        $display("%0d passed, 0 failed", checks);
        $finish;
        break;
      end
      step = steps[0];
      busy = 1'b0;
      case (step.action)
        WORD: begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = step.data;
          s_axis_tlast  = step.last;
          offered       = base_tready;
        end
        IDLE, OFFER, RESET: begin
          if (step_cycles < int'(step.value)) begin
            s_axis_tvalid = step.action == OFFER;
            s_axis_tdata  = random32();
            s_axis_tlast  = random32() % 2 == 1;
            if (step.action == RESET) begin
              rst_n     = 1'b0;
              comparing = 1'b1;
            end
            step_cycles++;
          end else begin
            if (step.action == RESET) begin
              rst_n = 1'b1;
              expected.delete();
            end
            busy = 1'b1;
          end
        end
        DRAIN: begin
          if (step_cycles >= 3 && base_tready && !base_command_valid && !base_frame_hold) begin
            if (expected.size() != 0) begin
              fail($sformatf("%0d beats missing", expected.size()));
            end
            busy = 1'b1;
          end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata  = random32();
            s_axis_tlast  = random32() % 2 == 1;
            step_cycles++;
          end
        end
        DROPPED: begin
          if (base_dropped != 8'(step.value)) begin
            fail($sformatf("dropped is %0d, expected %0d", base_dropped, step.value));
          end
          checks++;
          busy = 1'b1;
        end
        default: begin
          case (step.action)
            STARTUP:      startup_done   = step.value[0];
            CLEAR:        dropped_clear  = 1'b1;
            BEAT:         expected.push_back(step.data[27:0]);
            READY_HOLD:   ready_hold     = int'(step.value);
            READY_RANDOM: ready_random   = int'(step.value);
            WAIT_HOLD:    wait_hold      = int'(step.value);
            default:      clear_permille = int'(step.value);
          endcase
          busy = 1'b1;
        end
      endcase
      if (busy) begin
        void'(steps.pop_front());
        step_cycles = 0;
      end
    end
  end

  // ===========================================================================
  // Sequence building
  // ===========================================================================

  int          gap_percent;
  int          expect_dropped;
  int          pace_hold;
  int          pace_random;
  int          pace_wait;
  logic [15:0] payload [64];

  function automatic void add(input action_t action, input int value);
    step_t step;

    step        = '0;
    step.action = action;
    step.value  = 32'(value);
    steps.push_back(step);
  endfunction

  function automatic void add_word(input logic [31:0] data, input logic last);
    step_t step;

    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      add(IDLE, 1 + random_below(3));
    end
    step        = '0;
    step.action = WORD;
    step.data   = data;
    step.last   = last;
    steps.push_back(step);
  endfunction

  function automatic void add_beat(input logic [27:0] beat);
    step_t step;

    step        = '0;
    step.action = BEAT;
    step.data   = 32'(beat);
    steps.push_back(step);
  endfunction

  function automatic void add_check();
    add(DRAIN, 0);
    add(DROPPED, expect_dropped);
  endfunction

  function automatic void add_clear();
    add(CLEAR, 0);
    expect_dropped = 0;
  endfunction

  // Words with a marker other than 0xB7, for use outside packets.
  function automatic logic [31:0] plain_word();
    logic [31:0] word;

    word = random32();
    if (word[31:24] == 8'hB7) begin
      word[31:24] = 8'h37;
    end
    return word;
  endfunction

  function automatic logic [31:0] header(input int target, input int base, input int count);
    return {8'hB7, 4'(target), 8'(base), 12'(count)};
  endfunction

  function automatic void random_payload();
    for (int index = 0; index < 64; index++) begin
      payload[index] = random16();
    end
  endfunction

  // The handshake settings follow the last word, so that they apply to this
  // packet's commands or register writes and not to the previous packet's.
  function automatic void add_packet(input int target, input int base, input int count, input flaw_t flaw);
    logic [31:0] first;
    int          cut;

    base = base % 256;
    if (flaw == EARLY_LAST && count < 2) begin
      count = 2;
    end
    first = header(target, base, count);
    case (flaw)
      WRONG_MARKER: first[31:24] = 8'hB7 ^ 8'(1 + random_below(255));
      ZERO_LENGTH:  first[11:0] = 12'd0;
      LONG:         first[11:0] = random_below(2) == 0 ? 12'd65 : 12'hFFF;
      BAD_TARGET:   first[23:20] = 4'(5 + random_below(11));
      default: ;
    endcase
    packets++;
    if (flaw != GOOD) begin
      bad_packets++;
      if (expect_dropped < 255) begin
        expect_dropped++;
      end
    end

    add_word(first, flaw == HEADER_LAST);
    case (flaw)
      HEADER_LAST: ;
      GOOD: begin
        for (int index = 0; index < count; index++) begin
          add_word({random16(), payload[index]}, index == count - 1);
        end
        add(READY_HOLD, pace_hold);
        add(READY_RANDOM, pace_random);
        add(WAIT_HOLD, pace_wait);
        for (int index = 0; index < count; index++) begin
          add_beat({target == 4, 2'(target), 9'(base + index), payload[index]});
        end
      end
      EARLY_LAST: begin
        cut = random_below(count - 1);
        for (int index = 0; index <= cut; index++) begin
          add_word({random16(), payload[index]}, index == cut);
        end
      end
      MISSING_LAST: begin
        // a header inside the dropped tail must not open a packet
        for (int index = 0; index < count; index++) begin
          add_word({random16(), payload[index]}, 1'b0);
        end
        add_word(header(0, 0, 1), 1'b0);
        add_word(plain_word(), 1'b1);
      end
      default: begin
        for (int index = 0; index < 3; index++) begin
          add_word(random32(), index == 2);
        end
      end
    endcase
  endfunction

  // Each draw is a statement of its own, because the order in which a
  // call's arguments are evaluated differs between simulators.
  function automatic void add_random_packet(input int count, input flaw_t flaw);
    int target;
    int base;

    target = random_below(5);
    base   = random_below(256);
    add_packet(target, base, count, flaw);
  endfunction

  function automatic void random_pace();
    pace_hold   = random_below(6);
    pace_random = random_below(2);
    pace_wait   = random_below(6);
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The seed is read at run time. With a constant seed Verilator 5.046
  // folds the sequence at compile time and loses the generator's state.
  initial begin : script
    int    count;
    flaw_t flaw;

    if (!$value$plusargs("seed=%h", random_state)) begin
      random_state = SEED;
    end
    cycle          = 0;
    checks         = 0;
    packets        = 0;
    bad_packets    = 0;
    commands       = 0;
    writes         = 0;
    ready_hold     = 0;
    ready_random   = 0;
    wait_hold      = 0;
    clear_permille = 0;
    step_cycles    = 0;
    offered        = 1'b0;
    comparing      = 1'b0;
    gap_percent    = 0;
    expect_dropped = 0;
    pace_hold      = 0;
    pace_random    = 0;
    pace_wait      = 0;
    rst_n          = 1'b1;
    startup_done   = 1'b0;
    command_ready  = 1'b0;
    frame_open     = 1'b0;
    fitter_idle    = 1'b1;
    dropped_clear  = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tlast   = 1'b0;

    // reset, then words offered before startup_done
    add(IDLE, 1);
    add(RESET, 4);
    add(OFFER, 6);
    add(STARTUP, 1);

    // tail of a packet cut by reset, dropped uncounted
    for (int index = 0; index < 3; index++) begin
      add_word(plain_word(), index == 2);
    end
    add_check();

    // all ones, to a fiber and to the registers
    for (int index = 0; index < 64; index++) begin
      payload[index] = 16'hFFFF;
    end
    pace_hold = 5;
    add_packet(0, 0, 64, GOOD);
    pace_hold = 0;
    pace_wait = 7;
    add_packet(4, 8'h40, 64, GOOD);
    add_check();

    // walking one and walking zero in every byte of every word
    for (int pass = 0; pass < 16; pass++) begin
      for (int index = 0; index < 64; index++) begin
        payload[index] = {8'h01 << ((pass + index + 4) % 8), 8'h01 << ((pass + index) % 8)};
        if (pass >= 8) begin
          payload[index] = ~payload[index];
        end
      end
      pace_hold   = pass % 4;
      pace_random = pass % 2;
      pace_wait   = pass;
      gap_percent = pass < 8 ? 0 : 25;
      add_packet(pass % 5, 8'h20 * pass, 64, GOOD);
    end
    add_check();

    // every length, random data and targets, with stream gaps
    gap_percent = 20;
    for (int length = 1; length <= 64; length++) begin
      random_payload();
      random_pace();
      add_random_packet(length, GOOD);
    end
    add_check();

    // bad packets, one by one
    for (int kind = WRONG_MARKER; kind <= MISSING_LAST; kind++) begin
      random_payload();
      random_pace();
      count = 2 + random_below(63);
      add_random_packet(count, flaw_t'(kind));
      add_check();
      count = 1 + random_below(64);
      add_random_packet(count, GOOD);
      add_check();
    end

    // dropped_clear alone, and in the cycle of a bad header
    add_clear();
    add_check();
    add_packet(1, 0, 5, HEADER_LAST);
    add_packet(2, 0, 5, HEADER_LAST);
    add_clear();
    expect_dropped = 1;
    add_check();

    // the count holds at 255
    gap_percent = 0;
    for (int index = 0; index < 260; index++) begin
      add_random_packet(0, ZERO_LENGTH);
    end
    add_check();
    add_clear();
    add_check();

    // random mix with dropped_clear pulses
    gap_percent = 15;
    add(CLEAR_RATE, 5);
    for (int index = 0; index < 48; index++) begin
      random_payload();
      random_pace();
      count = 1 + random_below(64);
      flaw  = random_below(3) == 0 ? flaw_t'(1 + random_below(7)) : GOOD;
      add_random_packet(count, flaw);
    end
    add(DRAIN, 0);
    add(CLEAR_RATE, 0);
    add_clear();
    add_check();

    // reset in the middle of a packet, then its tail
    random_payload();
    gap_percent = 10;
    add_word(header(3, 8'h10, 40), 1'b0);
    for (int index = 0; index < 20; index++) begin
      add_word({random16(), payload[index]}, 1'b0);
    end
    add(RESET, 2);
    expect_dropped = 0;
    for (int index = 20; index < 40; index++) begin
      add_word({16'(random16() & 16'h00FF), payload[index]}, index == 39);
    end
    random_payload();
    add_packet(3, 8'h10, 40, GOOD);
    add_check();
  end

endmodule
