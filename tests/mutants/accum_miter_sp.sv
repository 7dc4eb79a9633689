// -----------------------------------------------------------------------------
// accum_miter_sp.sv : single-port accumulator against its mutant copy
// -----------------------------------------------------------------------------

// Clock gating cell of the kit, from its Liberty function
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

module accum_miter_sp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  fiber_id,
  input  logic        power_valid,
  input  logic [2:0]  power_tone,
  input  logic [19:0] power,
  input  logic        power_last,
  input  logic [10:0] power_tag,
  input  logic [8:0]  window_last_bin,
  input  logic        drain_start,
  input  logic [31:0] header,
  input  logic        up_credit_ready,
  input  logic        free_grant
);

  logic        first;

  logic        gold_clear_done,       mutant_clear_done;
  logic        gold_last_written,     mutant_last_written;
  logic        gold_drain_done,       mutant_drain_done;
  logic        gold_header_sent,      mutant_header_sent;
  logic        gold_drain_request,    mutant_drain_request;
  logic        gold_drain_grant,      mutant_drain_grant;
  logic        gold_drain_flit_valid, mutant_drain_flit_valid;
  logic [35:0] gold_drain_flit,       mutant_drain_flit;

  formal_start u_start (
    .first (first)
  );

  // ===========================================================================
  // Both copies on shared inputs
  // ===========================================================================

  fiber_accum u_gold (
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
    .clear_done       (gold_clear_done),
    .last_written     (gold_last_written),
    .drain_done       (gold_drain_done),
    .header_sent      (gold_header_sent),
    .drain_request    (gold_drain_request),
    .drain_grant      (gold_drain_grant),
    .drain_flit_valid (gold_drain_flit_valid),
    .drain_flit       (gold_drain_flit)
  );

  fiber_accum_mutant u_mutant (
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
    .clear_done       (mutant_clear_done),
    .last_written     (mutant_last_written),
    .drain_done       (mutant_drain_done),
    .header_sent      (mutant_header_sent),
    .drain_request    (mutant_drain_request),
    .drain_grant      (mutant_drain_grant),
    .drain_flit_valid (mutant_drain_flit_valid),
    .drain_flit       (mutant_drain_flit)
  );

  // Each grant is formed as the chain forms it. The FREE_GRANT build drives
  // both from one free input instead, held low in reset, and must fail.
`ifdef FREE_GRANT
  assign gold_drain_grant   = free_grant;
  assign mutant_drain_grant = free_grant;

  always_comb begin
    if (!rst_n) begin
      assume (!free_grant);
    end
  end
`else
  assign gold_drain_grant   = gold_drain_request & up_credit_ready;
  assign mutant_drain_grant = mutant_drain_request & up_credit_ready;
`endif

  // ===========================================================================
  // Environment
  // ===========================================================================

  // The first cycle has reset asserted and the clock low, so the gating
  // latches of both copies start open on equal inputs.
  always_comb begin
    if (first) begin
      assume (!rst_n && !clk);
    end
  end

  // shared read data
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      assume (u_gold.bank_data[bank] == u_mutant.bank_data[bank]);
    end
  end

  // ===========================================================================
  // Outputs and sum bank pins
  // ===========================================================================

  always_comb begin
    outputs_equal: assert (
      gold_clear_done       == mutant_clear_done &&
      gold_last_written     == mutant_last_written &&
      gold_drain_done       == mutant_drain_done &&
      gold_header_sent      == mutant_header_sent &&
      gold_drain_request    == mutant_drain_request &&
      gold_drain_flit_valid == mutant_drain_flit_valid &&
      gold_drain_flit       == mutant_drain_flit);

    pins_equal: assert (
      u_gold.read_enable  == u_mutant.read_enable &&
      u_gold.read_address == u_mutant.read_address &&
      u_gold.write_enable == u_mutant.write_enable &&
      u_gold.write_word_q == u_mutant.write_word_q &&
      u_gold.write_data   == u_mutant.write_data);
  end

  // ===========================================================================
  // Strengthening for induction
  // ===========================================================================

  // Every register agrees, and the header flag does whenever a drain is
  // active, which is the only time it is read.
  always_comb begin
    header_flag_equal: assert (!u_gold.drain_active_q ||
                               u_gold.header_pending_q == u_mutant.header_pending_q);

    registers_equal: assert (
      u_gold.clearing_q         == u_mutant.clearing_q &&
      u_gold.drain_active_q     == u_mutant.drain_active_q &&
      u_gold.drain_index_q      == u_mutant.drain_index_q &&
      u_gold.held_power_q       == u_mutant.held_power_q &&
      u_gold.issue_accumulate_q == u_mutant.issue_accumulate_q &&
      u_gold.issue_sum_q        == u_mutant.issue_sum_q &&
      u_gold.issue_header_q     == u_mutant.issue_header_q &&
      u_gold.issue_final_q      == u_mutant.issue_final_q &&
      u_gold.issue_marker_q     == u_mutant.issue_marker_q &&
      u_gold.issue_bank_q       == u_mutant.issue_bank_q &&
      u_gold.issue_half_q       == u_mutant.issue_half_q &&
      u_gold.issue_word_q       == u_mutant.issue_word_q &&
      u_gold.issue_even_q       == u_mutant.issue_even_q &&
      u_gold.issue_odd_q        == u_mutant.issue_odd_q &&
      u_gold.read_accumulate_q  == u_mutant.read_accumulate_q &&
      u_gold.read_sum_q         == u_mutant.read_sum_q &&
      u_gold.read_header_q      == u_mutant.read_header_q &&
      u_gold.read_final_q       == u_mutant.read_final_q &&
      u_gold.read_marker_q      == u_mutant.read_marker_q &&
      u_gold.read_bank_q        == u_mutant.read_bank_q &&
      u_gold.read_half_q        == u_mutant.read_half_q &&
      u_gold.read_word_q        == u_mutant.read_word_q &&
      u_gold.read_even_q        == u_mutant.read_even_q &&
      u_gold.read_odd_q         == u_mutant.read_odd_q &&
      u_gold.read_data_q        == u_mutant.read_data_q &&
      u_gold.write_valid_q      == u_mutant.write_valid_q &&
      u_gold.sum_q              == u_mutant.sum_q &&
      u_gold.write_sum_q        == u_mutant.write_sum_q &&
      u_gold.write_marker_q     == u_mutant.write_marker_q &&
      u_gold.u_gate.u_gate.open_q == u_mutant.u_gate.u_gate.open_q);
  end

endmodule
