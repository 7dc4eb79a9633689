// -----------------------------------------------------------------------------
// accum_tb.sv : unit bench of the single-port accumulator
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module accum_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int CLEAR_EDGES  = 1024;
  localparam int REPORTS      = 20;
  localparam int RING         = 8;
  localparam logic [19:0] POWER_MAX = 20'hF_FFFF;

  localparam int ACCESS_NONE  = 0;
  localparam int ACCESS_READ  = 1;
  localparam int ACCESS_SUM   = 2;
  localparam int ACCESS_ZERO  = 3;
  localparam int ACCESS_CLEAR = 4;

  localparam int KIND_HEADER  = 0;
  localparam int KIND_SUM     = 1;
  localparam int KIND_LAST    = 2;

  localparam int STALL_NONE   = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG   = 2;
  localparam int STALL_SPARSE = 3;

  // tone of each slot, as the FFT delivers them
  localparam logic [2:0] SLOT_TONE [8] = '{3'd0, 3'd7, 3'd4, 3'd3, 3'd2, 3'd5, 3'd6, 3'd1};

  string  mode;
  int     seed;
  int     window_target;
  longint cycle_limit;
  real    period_ns = 9.5238;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("windows=%d", window_target)) window_target = 8;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 4000000;
  end

  // ===========================================================================
  // Clock and design
  // ===========================================================================

  logic   clk = 1'b0;
  longint edges = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  fiber_id = '0;
  logic        power_valid = 1'b0;
  logic [2:0]  power_tone = '0;
  logic [19:0] power = '0;
  logic        power_last = 1'b0;
  logic [10:0] power_tag = '0;
  logic [8:0]  window_last_bin = '0;
  logic        drain_start = 1'b0;
  logic [31:0] header = '0;
  logic        drain_grant = 1'b0;
  logic        clear_done;
  logic        last_written;
  logic        drain_done;
  logic        header_sent;
  logic        drain_request;
  logic        drain_flit_valid;
  logic [35:0] drain_flit;

  fiber_accum dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .fiber_id         (fiber_id),
    .power_valid      (power_valid),
    .power_tone       (power_tone),
    .power            (power),
    .power_last       (power_last),
    .power_tag        (power_tag),
    .window_last_bin  (window_last_bin),
    .drain_start      (drain_start),
    .header           (header),
    .clear_done       (clear_done),
    .last_written     (last_written),
    .drain_done       (drain_done),
    .header_sent      (header_sent),
    .drain_request    (drain_request),
    .drain_grant      (drain_grant),
    .drain_flit_valid (drain_flit_valid),
    .drain_flit       (drain_flit)
  );

  // SRAM pins
  logic        pin_enable  [2];
  logic        pin_write   [2];
  logic        pin_read    [2];
  logic [9:0]  pin_address [2];
  logic [63:0] pin_data_in [2];
  logic [63:0] pin_data_out [2];

  assign pin_enable[0]   = dut.g_bank[0].u_ram.u_sram.A_MEN;
  assign pin_write[0]    = dut.g_bank[0].u_ram.u_sram.A_WEN;
  assign pin_read[0]     = dut.g_bank[0].u_ram.u_sram.A_REN;
  assign pin_address[0]  = dut.g_bank[0].u_ram.u_sram.A_ADDR;
  assign pin_data_in[0]  = dut.g_bank[0].u_ram.u_sram.A_DIN;
  assign pin_data_out[0] = dut.g_bank[0].u_ram.u_sram.A_DOUT;
  assign pin_enable[1]   = dut.g_bank[1].u_ram.u_sram.A_MEN;
  assign pin_write[1]    = dut.g_bank[1].u_ram.u_sram.A_WEN;
  assign pin_read[1]     = dut.g_bank[1].u_ram.u_sram.A_REN;
  assign pin_address[1]  = dut.g_bank[1].u_ram.u_sram.A_ADDR;
  assign pin_data_in[1]  = dut.g_bank[1].u_ram.u_sram.A_DIN;
  assign pin_data_out[1] = dut.g_bank[1].u_ram.u_sram.A_DOUT;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // uniform in 0 to limit
  function automatic int random_range(input int limit);
    return int'(random_word() % (32'(limit) + 32'd1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(99) < percent;
  endfunction

  function automatic logic [19:0] random_power();
    case (random_range(9))
      0:       return POWER_MAX;
      1:       return '0;
      2:       return 20'(random_range(255));
      3:       return POWER_MAX - 20'(random_range(255));
      default: return random_word()[19:0];
    endcase
  endfunction

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int errors = 0;
  bit finished = 1'b0;

  // The verdict line goes out first, in case the simulator stops at $error.
  task automatic fail(input string text);
    errors++;
    if (errors <= REPORTS) begin
      $display("BENCH FAIL");
      $error("edge %0d: %s", edges, text);
    end
  endtask

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // The model holds the expected content of both banks, so the sums of index
  // bin * 8 + tone lie in bank tone[1], word {bin, tone[2]}, half tone[0].
  // Expected accesses are kept in rings indexed by edge, since none is due
  // more than three edges ahead.
  logic [63:0] model [2][1024];
  bit          model_valid = 1'b0;

  typedef struct {
    int          kind;
    logic [9:0]  address;
    logic [19:0] even_power;
    logic [19:0] odd_power;
  } access_t;

  typedef struct {
    bit          valid;
    int          kind;
    logic [31:0] data;
    int          index;
  } flit_t;

  access_t     access_due  [RING][2];
  int          access_count [RING][2];
  bit          output_due_valid [RING][2];
  logic [63:0] output_due [RING][2];
  flit_t       flit_due [RING];
  bit          written_due [RING];

  logic [19:0] held_power [4];
  longint      release_edge = -1;
  int          reset_edges = 0;
  int          clear_edges = 0;
  bit          clear_seen [2][1024];
  bit          drain_active = 1'b0;
  bit          header_pending = 1'b0;
  int          drain_index = 0;

  // coverage
  longint frames_accumulated = 0;
  longint frames_idle = 0;
  longint sums_checked = 0;
  longint nonzero_sums = 0;
  longint writes_checked = 0;
  longint reads_checked = 0;
  longint zeros_checked = 0;
  longint bit30_even = 0;
  longint bit30_odd = 0;
  longint wraps = 0;
  int     drains = 0;
  int     windows_closed = 0;
  int     clears = 0;
  int     reset_accumulating = 0;
  int     reset_draining = 0;
  int     reset_clearing = 0;
  int     reset_other = 0;
  int     early_inputs = 0;
  int     earliest_frames = 0;
  int     drain_headers = 0;
  int     longest_stall = 0;
  longint test_edges = 0;
  longint test_frames = 0;
  longint test_grants = 0;
  longint reset_writes [2] = '{0, 0};
  longint reset_reads [2] = '{0, 0};

  function automatic int slot_of(input longint edge_number);
    return int'(edge_number % RING);
  endfunction

  function automatic void flush_schedule();
    for (int slot = 0; slot < RING; slot++) begin
      for (int bank = 0; bank < 2; bank++) begin
        access_count[slot][bank] = 0;
        output_due_valid[slot][bank] = 1'b0;
      end
      flit_due[slot].valid = 1'b0;
      written_due[slot] = 1'b0;
    end
  endfunction

  function automatic void schedule_access(input longint edge_number, input int bank, input int kind,
                                          input logic [9:0] address, input logic [19:0] even_power,
                                          input logic [19:0] odd_power);
    int slot;
    slot = slot_of(edge_number);
    access_due[slot][bank].kind = kind;
    access_due[slot][bank].address = address;
    access_due[slot][bank].even_power = even_power;
    access_due[slot][bank].odd_power = odd_power;
    access_count[slot][bank]++;
  endfunction

  function automatic string seen_name(input int kind);
    case (kind)
      ACCESS_NONE: return "no access";
      ACCESS_READ: return "read";
      default:     return "write";
    endcase
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      ACCESS_NONE:  return "no access";
      ACCESS_READ:  return "read";
      ACCESS_SUM:   return "sum write";
      ACCESS_ZERO:  return "drain zero write";
      ACCESS_CLEAR: return "clear write";
      default:      return "?";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one bank at one edge
  // ---------------------------------------------------------------------------
  task automatic check_bank(input int bank);
    int          slot;
    int          kind;
    int          seen;
    logic [9:0]  address;
    logic [63:0] word;
    logic [63:0] expected;

    slot = slot_of(edges);

    if (pin_enable[bank] === 1'b1 && pin_write[bank] === 1'b1 && pin_read[bank] === 1'b1) begin
      fail($sformatf("bank %0d: MEN with WEN and REN both 1, address %0d", bank, pin_address[bank]));
    end
    if ($isunknown({pin_enable[bank], pin_write[bank], pin_read[bank]})) begin
      fail($sformatf("bank %0d: enable pins unknown (MEN %b WEN %b REN %b)", bank,
                     pin_enable[bank], pin_write[bank], pin_read[bank]));
    end

    // read data of the last edge's read
    if (output_due_valid[slot][bank]) begin
      output_due_valid[slot][bank] = 1'b0;
      reads_checked++;
      if (pin_data_out[bank] !== output_due[slot][bank]) begin
        fail($sformatf("bank %0d: read data %016h, expected %016h", bank, pin_data_out[bank],
                       output_due[slot][bank]));
      end
    end

    if (pin_enable[bank] !== 1'b1) seen = ACCESS_NONE;
    else if (pin_write[bank] === 1'b1) seen = ACCESS_SUM;
    else if (pin_read[bank] === 1'b1) seen = ACCESS_READ;
    else seen = ACCESS_NONE;

    if (access_count[slot][bank] > 1) begin
      fail($sformatf("bank %0d: %0d accesses due at one edge", bank, access_count[slot][bank]));
    end
    kind = access_count[slot][bank] == 0 ? ACCESS_NONE : access_due[slot][bank].kind;
    address = access_due[slot][bank].address;
    access_count[slot][bank] = 0;

    if (kind == ACCESS_NONE) begin
      if (seen != ACCESS_NONE) begin
        fail($sformatf("bank %0d: %s of word %0d in no slot of the schedule", bank, seen_name(seen),
                       pin_address[bank]));
      end
      return;
    end

    if (kind == ACCESS_READ) begin
      if (seen != ACCESS_READ || pin_address[bank] !== address) begin
        fail($sformatf("bank %0d: read of word %0d due, seen %s of word %0d", bank, address, seen_name(seen),
                       pin_address[bank]));
      end
      output_due_valid[slot_of(edges + 1)][bank] = 1'b1;
      output_due[slot_of(edges + 1)][bank] = model[bank][address];
      return;
    end

    if (kind == ACCESS_CLEAR) begin
      if (seen != ACCESS_SUM || pin_data_in[bank] !== 64'd0) begin
        fail($sformatf("bank %0d: clear write due at clear edge %0d, seen %s of %016h", bank, clear_edges,
                       seen_name(seen), pin_data_in[bank]));
      end else if ($isunknown(pin_address[bank])) begin
        fail($sformatf("bank %0d: clear write to an unknown word", bank));
      end else if (clear_seen[bank][pin_address[bank]]) begin
        fail($sformatf("bank %0d: clear writes word %0d twice", bank, pin_address[bank]));
      end else begin
        clear_seen[bank][pin_address[bank]] = 1'b1;
      end
      return;
    end

    if (kind == ACCESS_ZERO) begin
      expected = 64'd0;
      zeros_checked++;
    end else begin
      word = model[bank][address];
      expected[31:0]  = word[31:0] + {12'd0, access_due[slot][bank].even_power};
      expected[63:32] = word[63:32] + {12'd0, access_due[slot][bank].odd_power};
      writes_checked++;
      if (expected[30]) bit30_even++;
      if (expected[62]) bit30_odd++;
      if (expected[31:0] < word[31:0]) wraps++;
      if (expected[63:32] < word[63:32]) wraps++;
    end
    if (seen != ACCESS_SUM || pin_address[bank] !== address || pin_data_in[bank] !== expected) begin
      fail($sformatf("bank %0d: %s of word %0d due with %016h, seen %s of word %0d with %016h", bank,
                     access_name(kind), address, expected, seen_name(seen), pin_address[bank], pin_data_in[bank]));
    end
    model[bank][address] = expected;
  endtask

  // ---------------------------------------------------------------------------
  // Edge monitor
  // ---------------------------------------------------------------------------
  // Everything is sampled at the rising edge, before the edge's own updates,
  // since the bench drives its inputs 1 ns after the edge.
  always @(posedge clk) begin
    int          slot;
    int          tone;
    int          pair;
    int          bank;
    logic [9:0]  address;
    logic [11:0] index;
    logic [63:0] word;
    bit          final_grant;
    bit          clear_due;

    edges++;
    slot = slot_of(edges);

    if (test_mode === 1'b1) begin
      test_edges++;
      model_valid = 1'b0;
      for (int each = 0; each < 2; each++) begin
        if (pin_enable[each] !== 1'b0) begin
          fail($sformatf("bank %0d: MEN is %b while test_mode is 1", each, pin_enable[each]));
        end
      end
      if (power_valid && power_tag[10] && power_tone == 3'd1) test_frames++;
      if (drain_grant) test_grants++;
    end

    // From the second edge of a reset on, since the registers start unknown.
    if (rst_n !== 1'b1) begin
      if (reset_edges > 0 &&
          {clear_done, last_written, drain_done, header_sent, drain_request, drain_flit_valid} !== '0) begin
        fail($sformatf("outputs in reset: clear_done, last_written, drain_done, header_sent, %s %b%b%b%b%b%b",
                       "drain_request and drain_flit_valid are", clear_done, last_written, drain_done,
                       header_sent, drain_request, drain_flit_valid));
      end
      reset_edges++;
      flush_schedule();
      for (int each = 0; each < 2; each++) begin
        if (pin_enable[each] === 1'b1 && pin_write[each] === 1'b1) reset_writes[each]++;
        else if (pin_enable[each] === 1'b1 && pin_read[each] === 1'b1) reset_reads[each]++;
      end
      release_edge = -1;
      clear_edges = 0;
      drain_active = 1'b0;
      header_pending = 1'b0;
      if (test_mode === 1'b0) begin
        model_valid = 1'b1;
        foreach (model[each, word_index]) model[each][word_index] = '0;
      end
    end else begin
      reset_edges = 0;
    end

    if (rst_n === 1'b1 && model_valid) begin
      if (release_edge < 0) begin
        release_edge = edges;
        foreach (clear_seen[each, word_index]) clear_seen[each][word_index] = 1'b0;
      end

      // clear
      clear_due = clear_edges < CLEAR_EDGES;
      if (clear_due) begin
        clear_edges++;
        schedule_access(edges, 0, ACCESS_CLEAR, '0, '0, '0);
        schedule_access(edges, 1, ACCESS_CLEAR, '0, '0, '0);
      end
      if (clear_done !== (clear_edges == CLEAR_EDGES && clear_due)) begin
        fail($sformatf("clear_done is %b at clear edge %0d", clear_done, clear_edges));
      end
      if (clear_due && clear_edges == CLEAR_EDGES) clears++;

      // accumulation
      if (power_valid === 1'b1) begin
        tone = int'(power_tone);
        pair = tone >> 1;
        if (power_tag[10]) begin
          if (tone[1] == tone[0]) begin
            held_power[pair] = power;
          end else begin
            address = {power_tag[8:0], power_tone[2]};
            bank = tone[1];
            schedule_access(edges, bank, ACCESS_READ, address, '0, '0);
            if (tone[0]) schedule_access(edges + 3, bank, ACCESS_SUM, address, held_power[pair], power);
            else schedule_access(edges + 3, bank, ACCESS_SUM, address, power, held_power[pair]);
            if (tone == 1) frames_accumulated++;
          end
          if (tone == 0 && edges == release_edge + CLEAR_EDGES) earliest_frames++;
        end else if (tone == 1) begin
          frames_idle++;
        end
        if (power_last === 1'b1 && power_tag[9]) begin
          written_due[slot_of(edges + 3)] = 1'b1;
        end
      end

      if (last_written !== written_due[slot]) begin
        fail($sformatf("last_written is %b, expected %b", last_written, written_due[slot]));
      end else if (written_due[slot]) begin
        windows_closed++;
      end
      written_due[slot] = 1'b0;

      // drain
      final_grant = 1'b0;
      if (drain_request !== drain_active) begin
        fail($sformatf("drain_request is %b, expected %b", drain_request, drain_active));
      end
      if (drain_grant && !drain_active) begin
        fail("the bench granted with no drain active");
      end
      if (drain_grant && drain_active) begin
        if (header_pending) begin
          header_pending = 1'b0;
          flit_due[slot_of(edges + 2)] = '{1'b1, KIND_HEADER, 32'd0, -1};
        end else begin
          index = 12'(drain_index);
          bank = index[1];
          address = index[11:2];
          word = model[bank][address];
          final_grant = index == {window_last_bin, 3'b111};
          schedule_access(edges, bank, ACCESS_READ, address, '0, '0);
          if (index[0]) schedule_access(edges + 1, bank, ACCESS_ZERO, address, '0, '0);
          flit_due[slot_of(edges + 2)] = '{1'b1, final_grant ? KIND_LAST : KIND_SUM,
                                           index[0] ? word[63:32] : word[31:0], drain_index};
          drain_index++;
        end
      end
      if (drain_done !== final_grant) begin
        fail($sformatf("drain_done is %b, expected %b", drain_done, final_grant));
      end
      if (drain_start === 1'b1) begin
        if (drain_active) fail("drain_start during a drain");
        drain_active = 1'b1;
        header_pending = 1'b1;
        drain_index = 0;
      end else if (final_grant) begin
        drain_active = 1'b0;
        drains++;
      end

      // flits
      if (drain_flit_valid !== flit_due[slot].valid) begin
        fail($sformatf("drain_flit_valid is %b, expected %b", drain_flit_valid, flit_due[slot].valid));
      end else if (flit_due[slot].valid) begin
        if (flit_due[slot].kind == KIND_HEADER) begin
          drain_headers++;
          if (drain_flit !== {2'd0, fiber_id, header}) begin
            fail($sformatf("header flit %09h, expected %09h", drain_flit, {2'd0, fiber_id, header}));
          end
        end else begin
          sums_checked++;
          if (flit_due[slot].data != 0) nonzero_sums++;
          if (drain_flit !== {2'(flit_due[slot].kind), fiber_id, flit_due[slot].data}) begin
            fail($sformatf("flit of sum %0d (bin %0d tone %0d) is %09h, expected %09h", flit_due[slot].index,
                           flit_due[slot].index / 8, flit_due[slot].index % 8, drain_flit,
                           {2'(flit_due[slot].kind), fiber_id, flit_due[slot].data}));
          end
        end
      end
      if (header_sent !== (flit_due[slot].valid && flit_due[slot].kind == KIND_HEADER)) begin
        fail($sformatf("header_sent is %b with a flit of kind %0d due", header_sent,
                       flit_due[slot].valid ? flit_due[slot].kind : -1));
      end
      flit_due[slot].valid = 1'b0;

      // sum banks, writes before reads
      check_bank(0);
      check_bank(1);

      if (clear_due && clear_edges == CLEAR_EDGES) begin
        for (int each = 0; each < 2; each++) begin
          int missing;
          missing = 0;
          for (int word_index = 0; word_index < 1024; word_index++) begin
            if (!clear_seen[each][word_index]) missing++;
          end
          if (missing != 0) fail($sformatf("bank %0d: the clear left %0d words unwritten", each, missing));
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  typedef struct {
    logic [8:0]  bin;
    bit          accumulate;
    bit          last;
    int          gap;
    logic [19:0] powers [8];
  } frame_t;

  frame_t frame_queue [$];
  frame_t frame_now;
  int     frame_slot = -1;
  int     frame_gap = 0;
  bit     idle_frames = 1'b0;
  int     stall_mode = STALL_NONE;
  int     stall_left = 0;
  int     stall_length = 0;

  function automatic frame_t make_frame(input int bin, input bit accumulate, input bit last,
                                        input int gap);
    frame_t frame;
    frame.bin = 9'(bin);
    frame.accumulate = accumulate;
    frame.last = last;
    frame.gap = gap;
    foreach (frame.powers[tone]) frame.powers[tone] = random_power();
    return frame;
  endfunction

  function automatic int random_gap();
    case (random_range(19))
      0, 1, 2, 3: return 1 + random_range(6);
      4:          return 8 + random_range(40);
      default:    return 0;
    endcase
  endfunction

  // One cycle of every input, driven after the edge.
  function automatic void drive_cycle();
    header = random_word();

    drain_grant = 1'b0;
    if (drain_request === 1'b1) begin
      if (stall_left > 0) begin
        stall_left--;
        stall_length++;
      end else begin
        case (stall_mode)
          STALL_RANDOM: drain_grant = chance(50);
          STALL_SPARSE: drain_grant = chance(8);
          STALL_LONG: begin
            if (chance(2)) stall_left = 50 + random_range(450);
            else drain_grant = 1'b1;
          end
          default: drain_grant = 1'b1;
        endcase
        if (stall_length > longest_stall) longest_stall = stall_length;
        if (drain_grant) stall_length = 0;
        else stall_length++;
      end
    end

    drain_start = 1'b0;

    if (frame_slot >= 0) begin
      frame_slot++;
      if (frame_slot == 8) begin
        frame_slot = -1;
        frame_gap = frame_now.gap;
      end
    end
    if (frame_slot < 0 && frame_gap > 0) begin
      frame_gap--;
    end else if (frame_slot < 0) begin
      if (frame_queue.size() > 0) begin
        frame_now = frame_queue.pop_front();
        frame_slot = 0;
      end else if (idle_frames && chance(10)) begin
        frame_now = make_frame(random_range(511), 1'b0, 1'b0, random_gap());
        frame_slot = 0;
      end
    end

    if (frame_slot >= 0) begin
      power_valid = 1'b1;
      power_tone = SLOT_TONE[frame_slot];
      power = frame_now.powers[SLOT_TONE[frame_slot]];
      power_tag = {frame_now.accumulate, frame_now.last, frame_now.bin};
      power_last = frame_slot == 7;
    end else begin
      power_valid = 1'b0;
      power_tone = random_word()[2:0];
      power = random_word()[19:0];
      power_tag = random_word()[10:0];
      power_last = random_word()[0];
    end
  endfunction

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
      drive_cycle();
      if (edges > cycle_limit) begin
        fail($sformatf("watchdog: %0d edges", edges));
        finish_run();
      end
    end
  endtask

  function automatic bit frames_done();
    return frame_queue.size() == 0 && frame_slot < 0 && frame_gap == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and clear
  // ---------------------------------------------------------------------------
  function automatic void drop_stimulus();
    frame_queue.delete();
    frame_slot = -1;
    frame_gap = 0;
    stall_left = 0;
    stall_length = 0;
  endfunction

  // Assert rst_n within the cycle, hold it for a few edges and release it
  // between edges. With early set, a frame tagged last starts at the first
  // edge after the release, so that it runs through the clear.
  task automatic reset_design(input bit early = 1'b0);
    #(1 + random_range(3));
    rst_n = 1'b0;
    drop_stimulus();
    drive_cycle();
    tick(1 + random_range(3));
    #1;
    rst_n = 1'b1;
    if (early) begin
      early_inputs++;
      frame_now = make_frame(random_range(511), 1'b0, 1'b1, random_gap());
      frame_slot = 0;
      power_valid = 1'b1;
      power_tone = SLOT_TONE[0];
      power = frame_now.powers[SLOT_TONE[0]];
      power_tag = {frame_now.accumulate, frame_now.last, frame_now.bin};
      power_last = 1'b0;
    end
  endtask

  task automatic wait_clear();
    int waited = 0;
    while (clear_done !== 1'b1) begin
      tick();
      waited++;
      if (waited > CLEAR_EDGES + 8) begin
        fail("no clear_done after the reset");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------
  // Frames of bins 0 to last_bin in order for each shot, with frames of other
  // bins, repeated bins and idle frames in between. The window closes on its
  // last accumulated frame or on an idle frame tagged last.
  function automatic void queue_window(input int last_bin, input int shots);
    frame_t frame;
    for (int shot = 0; shot < shots; shot++) begin
      for (int bin = 0; bin <= last_bin; bin++) begin
        frame_queue.push_back(make_frame(bin, 1'b1, 1'b0, random_gap()));
        if (chance(10)) frame_queue.push_back(make_frame(random_range(last_bin), 1'b1, 1'b0, random_gap()));
        if (chance(5)) frame_queue.push_back(make_frame(bin, 1'b1, 1'b0, 0));
        if (chance(5) && last_bin < 511) begin
          frame_queue.push_back(make_frame(last_bin + 1 + random_range(510 - last_bin), 1'b0, 1'b0, random_gap()));
        end
      end
    end
    if (chance(50)) begin
      frame_queue[$].last = 1'b1;
    end else begin
      frame = make_frame(random_range(511), 1'b0, 1'b1, random_gap());
      frame_queue.push_back(frame);
    end
  endfunction

  task automatic wait_closed();
    int closed;
    int waited = 0;
    closed = windows_closed;
    while (windows_closed == closed) begin
      tick();
      waited++;
      if (waited > 200000) begin
        fail("the window did not close");
        finish_run();
      end
    end
  endtask

  // Called just after the edge that samples last_written, so with no delay
  // drain_start is sampled at the next edge, the earliest that the
  // sequencer gives.
  task automatic start_drain(input int delay);
    tick(delay);
    stall_mode = random_range(3);
    drain_start = 1'b1;
  endtask

  task automatic wait_drained();
    int drained;
    int waited = 0;
    drained = drains;
    while (drains == drained) begin
      tick();
      waited++;
      if (waited > 400000) begin
        fail("the drain did not end");
        finish_run();
      end
    end
  endtask

  function automatic int random_last_bin();
    case (random_range(4))
      0:       return random_range(7);
      1, 2:    return random_range(63);
      default: return random_range(511);
    endcase
  endfunction

  task automatic run_window(input int last_bin, input int shots);
    window_last_bin = 9'(last_bin);
    queue_window(last_bin, shots);
    wait_closed();
    start_drain(chance(80) ? random_range(8) : random_range(300));
    wait_drained();
    tick(1 + (chance(50) ? 0 : random_range(20)));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // The first window drains all 512 bins, so every word of both banks.
  task automatic run_random();
    for (int window = 0; window < window_target; window++) begin
      run_window(window == 0 ? 511 : random_last_bin(), 1 + random_range(2));
    end
  endtask

  // One bin takes the largest power on every tone in every frame, with
  // frames of the other bins between, so that both halves pass 2^30. For
  // the wrap, each power is at most 255 below the largest, and 4,100 frames
  // still take every sum of the bin past 2^32.
  task automatic run_large(input int frames, input bit wrap);
    int last_bin;
    int bin;
    frame_t frame;
    for (int window = 0; window < window_target; window++) begin
      last_bin = 1 + random_range(6);
      bin = random_range(last_bin);
      window_last_bin = 9'(last_bin);
      for (int count = 0; count < frames; count++) begin
        frame = make_frame(bin, 1'b1, 1'b0, chance(90) ? 0 : random_gap());
        foreach (frame.powers[tone]) frame.powers[tone] = wrap ? POWER_MAX - 20'(random_range(255)) : POWER_MAX;
        frame_queue.push_back(frame);
        if (chance(3)) frame_queue.push_back(make_frame(random_range(last_bin), 1'b1, 1'b0, 0));
        if (frame_queue.size() > 64) begin
          while (frame_queue.size() > 8) tick();
        end
      end
      frame_queue.push_back(make_frame(random_range(last_bin), 1'b1, 1'b1, 0));
      wait_closed();
      start_drain(random_range(8));
      wait_drained();
      tick(1 + random_range(8));
      run_window(random_last_bin(), 1);
    end
  endtask

  // Resets in the clear, in the accumulation, in the drain and in the wait
  // for the drain, each followed by an input at the first edge after the
  // release and an accumulated frame at the first edge after the clear.
  task automatic run_resets();
    int phase;
    int last_bin;
    int target;
    for (int window = 0; window < window_target; window++) begin
      phase = window % 4;
      last_bin = random_last_bin();
      window_last_bin = 9'(last_bin);
      case (phase)
        0: begin
          reset_design(1'b1);
          tick(10 + random_range(900));
          reset_clearing++;
        end
        1: begin
          queue_window(last_bin, 1);
          tick(4 + random_range(frame_queue.size() * 8));
          reset_accumulating++;
        end
        2: begin
          queue_window(last_bin, 1);
          wait_closed();
          start_drain(random_range(8));
          target = int'(sums_checked) + 1 + random_range(8 * last_bin + 6);
          while (sums_checked < target) tick();
          reset_draining++;
        end
        default: begin
          queue_window(last_bin, 1);
          wait_closed();
          tick(random_range(3));
          reset_other++;
        end
      endcase

      // Idle frames stop during the clear, so that the window's first frame
      // starts at the first edge after it.
      idle_frames = 1'b0;
      reset_design(1'b1);
      wait_clear();
      idle_frames = 1'b1;
      run_window(random_last_bin(), 1);
    end
  endtask

  // While test_mode is 1 the bench accumulates, drains and resets, and the
  // memory enables must stay low. The model is then rebuilt by a reset.
  task automatic run_test_mode();
    run_window(random_last_bin(), 1);
    test_mode = 1'b1;
    idle_frames = 1'b1;
    window_last_bin = 9'd40;
    queue_window(40, 1);
    while (!frames_done()) tick();
    start_drain(3);
    tick(400);
    reset_design(1'b0);
    queue_window(40, 1);
    tick(CLEAR_EDGES + 600);
    test_mode = 1'b0;
    reset_design(1'b0);
    wait_clear();
    for (int window = 0; window < window_target; window++) begin
      run_window(random_last_bin(), 1);
    end
  endtask

  // ===========================================================================
  // Run and summary
  // ===========================================================================

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("accum_tb: %s, seed %0d, %0d edges", mode, seed, edges);
    $display("frames: %0d accumulated, %0d idle; last_written %0d, drains %0d, clears %0d",
             frames_accumulated, frames_idle, windows_closed, drains, clears);
    $display("checked: %0d sums (%0d nonzero), %0d headers, %0d sum writes, %0d drain zeros, %0d reads",
             sums_checked, nonzero_sums, drain_headers, writes_checked, zeros_checked, reads_checked);
    $display("sum writes with bit 30 set: even %0d, odd %0d; halves wrapped %0d; longest stall %0d",
             bit30_even, bit30_odd, wraps, longest_stall);
    $display("resets: clear %0d, accumulation %0d, drain %0d, wait %0d", reset_clearing, reset_accumulating,
             reset_draining, reset_other);
    $display("first edges: %0d inputs after a release, %0d accumulated frames after a clear", early_inputs,
             earliest_frames);
    $display("accesses while rst_n low: bank 0 %0d writes, %0d reads; bank 1 %0d writes, %0d reads",
             reset_writes[0], reset_reads[0], reset_writes[1], reset_reads[1]);
    if (mode == "test") begin
      $display("test_mode: %0d edges, %0d accumulated frames, %0d grants", test_edges, test_frames, test_grants);
    end

    if (drains == 0 || nonzero_sums == 0 || writes_checked == 0 || zeros_checked == 0) begin
      fail("no drained window with sums, so the checks saw no data");
    end
    if (mode == "large" && (bit30_even == 0 || bit30_odd == 0)) begin
      fail("bit 30 of a half was never set");
    end
    if (mode == "wrap" && wraps < 8) begin
      fail("fewer than 8 halves wrapped");
    end
    if (mode == "resets" && (reset_clearing == 0 || reset_accumulating == 0 || reset_draining == 0 ||
                             reset_other == 0 || early_inputs == 0 || earliest_frames == 0)) begin
      fail("a reset phase was not reached");
    end
    if (mode == "test" && (test_frames == 0 || test_grants == 0)) begin
      fail("no accumulation or drain while test_mode was 1");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog on time, for a wait that no longer ticks
  initial begin
    #1;
    #(period_ns * (cycle_limit + 1000));
    fail("watchdog: simulation time ran out");
    finish_run();
  end

  initial begin
    #(period_ns * 0.3);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (8) void'(random_word());
    fiber_id = random_word()[1:0];
    tick(2);
    reset_design(1'b0);
    wait_clear();
    case (mode)
      "random": begin
        idle_frames = 1'b1;
        run_random();
      end
      "large":  run_large(1120 + random_range(80), 1'b0);
      "wrap":   run_large(4100 + random_range(20), 1'b1);
      "resets": begin
        idle_frames = 1'b1;
        run_resets();
      end
      "test":   run_test_mode();
      default:  fail($sformatf("unknown mode %s", mode));
    endcase
    tick(16);
    finish_run();
  end

endmodule
