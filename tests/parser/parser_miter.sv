// -----------------------------------------------------------------------------
// parser_miter.sv : gated packet parser against release 2.0's parser
// -----------------------------------------------------------------------------

module parser_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        startup_done,
  input  logic        command_ready,
  input  logic        frame_open,
  input  logic        fitter_idle,
  input  logic        dropped_clear
);

  // ===========================================================================
  // Start in reset
  // ===========================================================================

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // ===========================================================================
  // Both copies on shared inputs
  // ===========================================================================

  logic        base_tready,         gated_tready;
  logic        base_command_valid,  gated_command_valid;
  logic [1:0]  base_command_fiber,  gated_command_fiber;
  logic        base_register_write, gated_register_write;
  logic [8:0]  base_address,        gated_address;
  logic [15:0] base_data,           gated_data;
  logic        base_frame_hold,     gated_frame_hold;
  logic [7:0]  base_dropped,        gated_dropped;

  spine_axis_rx u_base (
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
    .packet_address (base_address),
    .packet_data    (base_data),
    .frame_hold     (base_frame_hold),
    .frame_open     (frame_open),
    .fitter_idle    (fitter_idle),
    .dropped        (base_dropped),
    .dropped_clear  (dropped_clear)
  );

  // Scan mode loads every buffer word in every cycle, so the functional
  // comparison holds test_mode low.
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
    .packet_address (gated_address),
    .packet_data    (gated_data),
    .frame_hold     (gated_frame_hold),
    .frame_open     (frame_open),
    .fitter_idle    (fitter_idle),
    .dropped        (gated_dropped),
    .dropped_clear  (dropped_clear)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    assert (gated_command_valid == base_command_valid);
    assert (gated_command_fiber == base_command_fiber);
    assert (gated_register_write == base_register_write);
    assert (gated_address == base_address);
    assert (gated_data == base_data);
    assert (gated_frame_hold == base_frame_hold);
    assert (gated_tready == base_tready);
    assert (gated_dropped == base_dropped);
  end

  // ===========================================================================
  // Internal state
  // ===========================================================================

  // Equal registers in every step make the induction one step long.
  always_comb begin
    assert (u_gated.word_valid_q == u_base.word_valid_q);
    assert (u_gated.word_q == u_base.word_q);
    assert (u_gated.word_last_q == u_base.word_last_q);
    assert (u_gated.synced_q == u_base.synced_q);
    assert (u_gated.in_packet_q == u_base.in_packet_q);
    assert (u_gated.dropping_q == u_base.dropping_q);
    assert (u_gated.target_q == u_base.target_q);
    assert (u_gated.base_q == u_base.base_q);
    assert (u_gated.last_index_q == u_base.last_index_q);
    assert (u_gated.phase_q == u_base.phase_q);
    assert (u_gated.index_q == u_base.index_q);
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    always_comb begin
      assert (u_gated.g_word[entry].low_q == u_base.buffer_q[entry][7:0]);
      assert (u_gated.g_word[entry].high_q == u_base.buffer_q[entry][15:8]);
    end
  end

endmodule

// Release 2.0's parser comes from the library base, the gated one from work.
config parser_config;
  design work.parser_miter;
  instance parser_miter.u_base use base.spine_axis_rx;
endconfig
