// -----------------------------------------------------------------------------
// fiber_accum.sv : power sums in four banks, clear and drain
// -----------------------------------------------------------------------------
module fiber_accum (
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
  output logic        clear_done,
  output logic        last_written,
  output logic        drain_done,
  output logic        header_sent,
  output logic        drain_request,
  input  logic        drain_grant,
  output logic        drain_flit_valid,
  output logic [35:0] drain_flit
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_SUM    = 2'd1;
  localparam logic [1:0] KIND_LAST   = 2'd2;

  logic        gated_clk;
  logic        gate_enable;

  logic        clearing_q;
  logic        drain_active_q;
  logic        header_pending_q;
  logic [11:0] drain_index_q;

  logic        accumulate_read;
  logic        header_issue;
  logic        sum_issue;
  logic        final_issue;
  logic [1:0]  read_bank;
  logic [9:0]  read_address;
  logic [3:0]  read_enable;
  logic [31:0] bank_data [4];

  logic        issue_accumulate_q;
  logic        issue_sum_q;
  logic        issue_header_q;
  logic        issue_final_q;
  logic        issue_marker_q;
  logic [1:0]  issue_bank_q;
  logic [9:0]  issue_word_q;
  logic [19:0] issue_power_q;

  logic        read_accumulate_q;
  logic        read_sum_q;
  logic        read_header_q;
  logic        read_final_q;
  logic        read_marker_q;
  logic [1:0]  read_bank_q;
  logic [9:0]  read_word_q;
  logic [19:0] read_power_q;
  logic [31:0] read_data_q [4];
  logic [31:0] read_selected;
  logic [1:0]  flit_kind;

  logic [3:0]  write_valid_q;
  logic [9:0]  write_word_q;
  logic [31:0] sum_q;
  logic        write_sum_q;
  logic [31:0] write_data;
  logic        write_marker_q;
  logic [3:0]  write_enable;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Only the data registers of the pipeline sit behind the gate. The valid
  // flags run on the free clock and alone decide what is written.
  assign gate_enable = accumulate_read | drain_active_q | clearing_q
                     | issue_accumulate_q | issue_sum_q | issue_header_q
                     | read_accumulate_q | read_sum_q;

  botda_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Drain sequence
  // ---------------------------------------------------------------------------

  assign drain_request = drain_active_q;
  assign header_issue  = drain_grant & header_pending_q;
  assign sum_issue     = drain_grant & ~header_pending_q;
  assign final_issue   = sum_issue & (drain_index_q == {window_last_bin, 3'b111});
  assign drain_done    = final_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q   <= 1'b0;
      header_pending_q <= 1'b0;
      drain_index_q    <= '0;
    end else if (drain_start) begin
      drain_active_q   <= 1'b1;
      header_pending_q <= 1'b1;
      drain_index_q    <= '0;
    end else begin
      if (final_issue) begin
        drain_active_q <= 1'b0;
      end

      if (header_issue) begin
        header_pending_q <= 1'b0;
      end

      if (sum_issue) begin
        drain_index_q <= drain_index_q + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E0 read issue
  // ---------------------------------------------------------------------------

  assign accumulate_read = power_valid & power_tag[10];
  assign read_bank       = drain_active_q ? drain_index_q[1:0] : power_tone[1:0];
  assign read_address    = drain_active_q ? drain_index_q[11:2] : {power_tag[8:0], power_tone[2]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = (accumulate_read | sum_issue) & (read_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_accumulate_q <= 1'b0;
      issue_sum_q        <= 1'b0;
      issue_header_q     <= 1'b0;
      issue_final_q      <= 1'b0;
      issue_marker_q     <= 1'b0;
    end else begin
      issue_accumulate_q <= accumulate_read;
      issue_sum_q        <= sum_issue;
      issue_header_q     <= header_issue;
      issue_final_q      <= final_issue;
      issue_marker_q     <= power_valid & power_last & power_tag[9];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bank_q  <= '0;
      issue_word_q  <= '0;
      issue_power_q <= '0;
    end else begin
      issue_bank_q  <= read_bank;
      issue_word_q  <= read_address;
      issue_power_q <= power;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    botda_sum_ram u_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_word_q),
      .write_data    (write_data)
    );
  end

  // ---------------------------------------------------------------------------
  // E1 read data
  // ---------------------------------------------------------------------------

  // no logic before these flops, because the access takes most of the period
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data_q[bank] <= '0;
      end
      read_bank_q  <= '0;
      read_word_q  <= '0;
      read_power_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data_q[bank] <= bank_data[bank];
      end
      read_bank_q  <= issue_bank_q;
      read_word_q  <= issue_word_q;
      read_power_q <= issue_power_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accumulate_q <= 1'b0;
      read_sum_q        <= 1'b0;
      read_header_q     <= 1'b0;
      read_final_q      <= 1'b0;
      read_marker_q     <= 1'b0;
    end else begin
      read_accumulate_q <= issue_accumulate_q;
      read_sum_q        <= issue_sum_q;
      read_header_q     <= issue_header_q;
      read_final_q      <= issue_final_q;
      read_marker_q     <= issue_marker_q;
    end
  end

  assign read_selected = read_data_q[read_bank_q];

  // ---------------------------------------------------------------------------
  // Drain flit
  // ---------------------------------------------------------------------------

  always_comb begin
    if (read_header_q) begin
      flit_kind = KIND_HEADER;
    end else if (read_final_q) begin
      flit_kind = KIND_LAST;
    end else begin
      flit_kind = KIND_SUM;
    end
  end

  assign drain_flit_valid = read_header_q | read_sum_q;
  assign header_sent      = read_header_q;
  assign drain_flit       = {flit_kind, fiber_id, read_header_q ? header : read_selected};

  // ---------------------------------------------------------------------------
  // E2 sum and E3 write
  // ---------------------------------------------------------------------------

  // The clear walks the write word through all 1,024 words of the four banks
  // at once. Drain and clear write zero, which is forced after the sum
  // register to keep the gate off the adder path.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q        <= '0;
      write_word_q <= '0;
    end else begin
      sum_q        <= read_selected + {12'd0, read_power_q};
      write_word_q <= clearing_q ? write_word_q + 10'd1 : read_word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= '0;
      write_sum_q    <= 1'b0;
      write_marker_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_valid_q[bank] <= (read_accumulate_q | read_sum_q) & (read_bank_q == 2'(bank));
      end
      write_sum_q    <= read_accumulate_q;
      write_marker_q <= read_marker_q;
    end
  end

  assign write_enable = write_valid_q | {4{clearing_q}};
  assign write_data   = sum_q & {32{write_sum_q}};
  assign last_written = write_marker_q;

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------

  assign clear_done = clearing_q & (write_word_q == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
    end else if (clear_done) begin
      clearing_q <= 1'b0;
    end
  end

endmodule
