// -----------------------------------------------------------------------------
// spine_result.sv : result ping-pong memories and result stream
// -----------------------------------------------------------------------------
module spine_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        header_valid,
  input  logic [1:0]  header_fiber,
  input  logic [31:0] header_data,
  output logic        header_ready,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  output logic        result_ready,
  input  logic [7:0]  dropped,
  output logic        dropped_clear,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam logic [2:0] BEAT_RESET = 3'd0;
  localparam logic [2:0] BEAT_H0    = 3'd1;
  localparam logic [2:0] BEAT_H1    = 3'd2;
  localparam logic [2:0] BEAT_UPPER = 3'd3;
  localparam logic [2:0] BEAT_LOWER = 3'd4;

  localparam int FIFO_DEPTH = 4;

  // -------------------------------------------------------------------------
  // Frame headers, one per memory
  // -------------------------------------------------------------------------

  logic [1:0]  frame_fiber_q  [2];
  logic [1:0]  frame_flags_q  [2];
  logic [7:0]  frame_window_q [2];
  logic [12:0] frame_shots_q  [2];
  logic [8:0]  frame_missed_q [2];
  logic [8:0]  frame_last_q   [2];
  logic [1:0]  full_q;

  // -------------------------------------------------------------------------
  // Fill
  // -------------------------------------------------------------------------

  // The header of the next frame waits here until its memory is free. Its
  // results meanwhile stall the fitter, whose sums are then held back in the
  // chain buffers.
  logic        pending_q;
  logic [1:0]  pending_fiber_q;
  logic [31:0] pending_data_q;
  logic        filling_q;
  logic        fill_memory_q;
  logic [8:0]  fill_address_q;
  logic        fill_start;
  logic        result_fire;

  assign header_ready = !pending_q;
  assign fill_start   = pending_q && !filling_q && !full_q[pending_fiber_q[0]];
  assign result_ready = filling_q;
  assign result_fire  = result_valid && result_ready;

  // an empty header register follows the chain, so only pending_q needs
  // the valid flit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q       <= 1'b0;
      pending_fiber_q <= '0;
      pending_data_q  <= '0;
    end else begin
      if (!pending_q) begin
        pending_fiber_q <= header_fiber;
        pending_data_q  <= header_data;
      end
      if (header_valid && header_ready) begin
        pending_q <= 1'b1;
      end else if (fill_start) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_q      <= 1'b0;
      fill_memory_q  <= 1'b0;
      fill_address_q <= '0;
    end else if (fill_start) begin
      filling_q      <= 1'b1;
      fill_memory_q  <= pending_fiber_q[0];
      fill_address_q <= '0;
    end else if (result_fire) begin
      filling_q      <= !result_last;
      fill_address_q <= fill_address_q + 9'd1;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_header
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_fiber_q[memory]  <= '0;
        frame_flags_q[memory]  <= '0;
        frame_window_q[memory] <= '0;
        frame_shots_q[memory]  <= '0;
        frame_missed_q[memory] <= '0;
        frame_last_q[memory]   <= '0;
      end else begin
        if (fill_start && pending_fiber_q[0] == 1'(memory)) begin
          frame_fiber_q[memory]  <= pending_fiber_q;
          frame_flags_q[memory]  <= pending_data_q[31:30];
          frame_window_q[memory] <= pending_data_q[29:22];
          frame_shots_q[memory]  <= pending_data_q[21:9];
          frame_missed_q[memory] <= pending_data_q[8:0];
        end
        if (result_fire && result_last && fill_memory_q == 1'(memory)) begin
          frame_last_q[memory] <= fill_address_q;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Beat issue
  // -------------------------------------------------------------------------

  logic       reset_beat_q;
  logic       streaming_q;
  logic       stream_memory_q;
  logic [2:0] beat_q;
  logic [8:0] bin_q;
  logic [2:0] fifo_count_q;
  logic       stage1_valid_q;
  logic [2:0] stage1_beat_q;
  logic       stage1_memory_q;
  logic       stage1_last_q;
  logic       stage2_valid_q;
  logic [2:0] stage2_beat_q;
  logic       stage2_memory_q;
  logic       stage2_last_q;
  logic       room;
  logic       issue;
  logic [2:0] issue_beat;
  logic       issue_last;
  logic       issue_read;
  logic       stream_end;

  // Every beat holds a FIFO place from issue on, so the output stall never
  // reaches the memory address.
  assign room = {1'b0, fifo_count_q} + {3'b000, stage1_valid_q} + {3'b000, stage2_valid_q}
             < 4'(FIFO_DEPTH);

  always_comb begin
    issue      = 1'b0;
    issue_beat = BEAT_RESET;
    issue_last = 1'b0;
    if (room && reset_beat_q) begin
      issue      = 1'b1;
      issue_last = 1'b1;
    end else if (room && streaming_q) begin
      issue      = 1'b1;
      issue_beat = beat_q;
      issue_last = beat_q == BEAT_LOWER && bin_q == frame_last_q[stream_memory_q];
    end
  end

  assign issue_read = issue && (issue_beat == BEAT_UPPER || issue_beat == BEAT_LOWER);
  assign stream_end = issue && streaming_q && !reset_beat_q && issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_beat_q    <= 1'b1;
      streaming_q     <= 1'b0;
      stream_memory_q <= 1'b0;
      beat_q          <= BEAT_H0;
      bin_q           <= '0;
    end else begin
      if (issue) begin
        reset_beat_q <= 1'b0;
      end
      if (!streaming_q && full_q != 2'b00) begin
        streaming_q     <= 1'b1;
        stream_memory_q <= !full_q[0];
        beat_q          <= BEAT_H0;
        bin_q           <= '0;
      end else if (issue && !reset_beat_q) begin
        case (beat_q)
          BEAT_H0:    beat_q <= BEAT_H1;
          BEAT_H1:    beat_q <= BEAT_UPPER;
          BEAT_UPPER: beat_q <= BEAT_LOWER;
          default: begin
            beat_q      <= BEAT_UPPER;
            bin_q       <= bin_q + 9'd1;
            streaming_q <= !issue_last;
          end
        endcase
      end
    end
  end

  // a memory is full from its last result until its last beat is issued
  for (genvar memory = 0; memory < 2; memory++) begin : g_full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q[memory] <= 1'b0;
      end else if (result_fire && result_last && fill_memory_q == 1'(memory)) begin
        full_q[memory] <= 1'b1;
      end else if (stream_end && stream_memory_q == 1'(memory)) begin
        full_q[memory] <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result memories
  // -------------------------------------------------------------------------

  logic [63:0] read_data [2];
  logic [63:0] read_data_q [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic selected;
    logic write;
    logic read;

    assign selected = filling_q && fill_memory_q == 1'(memory);
    assign write    = result_fire && fill_memory_q == 1'(memory);
    assign read     = issue_read && stream_memory_q == 1'(memory);

    botda_result_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write || read),
      .write      (write),
      .address    (selected ? fill_address_q : bin_q),
      .write_data (result_data),
      .read_data  (read_data[memory])
    );

    // no logic between the memory pins and this register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data_q[memory] <= '0;
      end else begin
        read_data_q[memory] <= read_data[memory];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Beat pipeline
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q  <= 1'b0;
      stage1_beat_q   <= '0;
      stage1_memory_q <= 1'b0;
      stage1_last_q   <= 1'b0;
      stage2_valid_q  <= 1'b0;
      stage2_beat_q   <= '0;
      stage2_memory_q <= 1'b0;
      stage2_last_q   <= 1'b0;
    end else begin
      stage1_valid_q  <= issue;
      stage1_beat_q   <= issue_beat;
      stage1_memory_q <= stream_memory_q;
      stage1_last_q   <= issue_last;
      stage2_valid_q  <= stage1_valid_q;
      stage2_beat_q   <= stage1_beat_q;
      stage2_memory_q <= stage1_memory_q;
      stage2_last_q   <= stage1_last_q;
    end
  end

  logic [31:0] beat_data;
  logic [9:0]  frame_bins;

  assign frame_bins = {1'b0, frame_last_q[stage2_memory_q]} + 10'd1;

  always_comb begin
    case (stage2_beat_q)
      BEAT_H0: beat_data = {frame_fiber_q[stage2_memory_q], 4'b0000, frame_flags_q[stage2_memory_q],
                            frame_window_q[stage2_memory_q], 6'b000000, frame_bins};
      BEAT_H1: beat_data = {frame_shots_q[stage2_memory_q], frame_missed_q[stage2_memory_q], 2'b00,
                            dropped};
      BEAT_UPPER: beat_data = read_data_q[stage2_memory_q][63:32];
      BEAT_LOWER: beat_data = read_data_q[stage2_memory_q][31:0];
      default:    beat_data = 32'h2000_0000;
    endcase
  end

  assign dropped_clear = stage2_valid_q && stage2_beat_q == BEAT_H1;

  // -------------------------------------------------------------------------
  // Output FIFO and register
  // -------------------------------------------------------------------------

  logic [32:0] fifo_q [FIFO_DEPTH];
  logic [1:0]  fifo_write_q;
  logic [1:0]  fifo_read_q;
  logic        pop;

  assign pop = fifo_count_q != 3'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo_q[entry] <= '0;
      end
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (stage2_valid_q) begin
        fifo_q[fifo_write_q] <= {stage2_last_q, beat_data};
        fifo_write_q         <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'b00, stage2_valid_q} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      {m_axis_tlast, m_axis_tdata} <= fifo_q[fifo_read_q];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
