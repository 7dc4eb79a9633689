// -----------------------------------------------------------------------------
// fiber_accum.sv : power sums in two single-port banks, clear and drain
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

  logic        accumulate_power;
  logic        pair_second;
  logic        accumulate_read;
  logic        header_issue;
  logic        sum_issue;
  logic        final_issue;
  logic        drain_zero;
  logic [1:0]  pair;
  logic [19:0] held_power_q [4];
  logic [19:0] even_power;
  logic [19:0] odd_power;
  logic        read_bank;
  logic        read_half;
  logic [9:0]  read_address;
  logic [1:0]  read_enable;
  logic [63:0] bank_data [2];

  logic        issue_accumulate_q;
  logic        issue_sum_q;
  logic        issue_header_q;
  logic        issue_final_q;
  logic        issue_marker_q;
  logic        issue_bank_q;
  logic        issue_half_q;
  logic [9:0]  issue_word_q;
  logic [19:0] issue_even_q;
  logic [19:0] issue_odd_q;

  logic        read_accumulate_q;
  logic        read_sum_q;
  logic        read_header_q;
  logic        read_final_q;
  logic        read_marker_q;
  logic        read_bank_q;
  logic        read_half_q;
  logic [9:0]  read_word_q;
  logic [19:0] read_even_q;
  logic [19:0] read_odd_q;
  logic [63:0] read_data_q [2];
  logic [63:0] read_word_data;
  logic [31:0] read_selected;
  logic [1:0]  flit_kind;

  logic [1:0]  write_valid_q;
  logic [9:0]  write_word_q;
  logic [63:0] sum_q;
  logic        write_sum_q;
  logic [63:0] write_data;
  logic        write_marker_q;
  logic [1:0]  write_enable;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Only the data registers of the pipeline sit behind the gate. The valid
  // flags run on the free clock and alone decide what is written.
  assign gate_enable = accumulate_power | drain_active_q | clearing_q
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
  // Tone pairs
  // ---------------------------------------------------------------------------

  // Tones 0, 7, 4 and 3 arrive ahead of their partners 1, 6, 5 and 2, whose
  // bits 1 and 0 differ. The first tone of a pair waits here for the second,
  // at most 7 cycles, and the pair's word is read once both are known.
  assign accumulate_power = power_valid & power_tag[10];
  assign pair_second      = power_tone[1] ^ power_tone[0];
  assign accumulate_read  = accumulate_power & pair_second;
  assign pair             = power_tone[2:1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        held_power_q[index] <= '0;
      end
    end else if (accumulate_power & ~pair_second) begin
      held_power_q[pair] <= power;
    end
  end

  assign even_power = power_tone[0] ? held_power_q[pair] : power;
  assign odd_power  = power_tone[0] ? power : held_power_q[pair];

  // ---------------------------------------------------------------------------
  // E0 read issue
  // ---------------------------------------------------------------------------

  assign read_bank    = drain_active_q ? drain_index_q[1] : power_tone[1];
  assign read_half    = drain_index_q[0];
  assign read_address = drain_active_q ? drain_index_q[11:2] : {power_tag[8:0], power_tone[2]};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = (accumulate_read | sum_issue) & (read_bank == 1'(bank));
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
      issue_bank_q <= 1'b0;
      issue_half_q <= 1'b0;
      issue_word_q <= '0;
      issue_even_q <= '0;
      issue_odd_q  <= '0;
    end else begin
      issue_bank_q <= read_bank;
      issue_half_q <= read_half;
      issue_word_q <= read_address;
      issue_even_q <= even_power;
      issue_odd_q  <= odd_power;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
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
      for (int bank = 0; bank < 2; bank++) begin
        read_data_q[bank] <= '0;
      end
      read_bank_q <= 1'b0;
      read_half_q <= 1'b0;
      read_word_q <= '0;
      read_even_q <= '0;
      read_odd_q  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_data_q[bank] <= bank_data[bank];
      end
      read_bank_q <= issue_bank_q;
      read_half_q <= issue_half_q;
      read_word_q <= issue_word_q;
      read_even_q <= issue_even_q;
      read_odd_q  <= issue_odd_q;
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

  assign read_word_data = read_data_q[read_bank_q];
  assign read_selected  = read_half_q ? read_word_data[63:32] : read_word_data[31:0];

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
  // E2 sums and writes
  // ---------------------------------------------------------------------------

  // An accumulated word is written at E3. The drain writes a word's zero at
  // E1 of its second read, when only the other bank can be read, so the
  // write word takes the read address during a drain. The clear walks the
  // write word through all 1,024 words of both banks at once.
  assign drain_zero = sum_issue & read_half;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q        <= '0;
      write_word_q <= '0;
    end else begin
      sum_q[31:0]  <= read_word_data[31:0] + {12'd0, read_even_q};
      sum_q[63:32] <= read_word_data[63:32] + {12'd0, read_odd_q};
      if (clearing_q) begin
        write_word_q <= write_word_q + 10'd1;
      end else if (drain_active_q) begin
        write_word_q <= read_address;
      end else begin
        write_word_q <= read_word_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= '0;
      write_sum_q    <= 1'b0;
      write_marker_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_valid_q[bank] <= (read_accumulate_q & (read_bank_q == 1'(bank)))
                             | (drain_zero & (read_bank == 1'(bank)));
      end
      write_sum_q    <= read_accumulate_q;
      write_marker_q <= read_marker_q;
    end
  end

  assign write_enable = write_valid_q | {2{clearing_q}};
  assign write_data   = sum_q & {64{write_sum_q}};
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
