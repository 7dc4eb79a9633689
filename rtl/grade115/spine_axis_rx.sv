// -----------------------------------------------------------------------------
// spine_axis_rx.sv : configuration packet parser with word-gated buffer
// -----------------------------------------------------------------------------
module spine_axis_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        startup_done,
  output logic        command_valid,
  output logic [1:0]  command_fiber,
  input  logic        command_ready,
  output logic        register_write,
  output logic [8:0]  packet_address,
  output logic [15:0] packet_data,
  output logic        frame_hold,
  input  logic        frame_open,
  input  logic        fitter_idle,
  output logic [7:0]  dropped,
  input  logic        dropped_clear
);

  typedef enum logic [1:0] {
    COLLECT,
    SEND,
    WAIT,
    WRITE
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_d;
  logic        synced_q;
  logic        in_packet_q;
  logic        dropping_q;
  logic [2:0]  target_q;
  logic [7:0]  base_q;
  logic [5:0]  last_index_q;
  logic [5:0]  index_q;
  logic [15:0] buffer [64];

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  // The stream inputs arrive late in the cycle, so every word is registered
  // before it is decoded. s_axis_tready then falls one cycle after the last
  // word of a good packet, and the one word that can still be taken waits
  // here until the packet has been acted on.
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        word_last_q;
  logic        accept;

  assign accept = word_valid_q && phase_q == COLLECT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_q       <= '0;
      word_last_q  <= 1'b0;
    end else if (s_axis_tready) begin
      word_valid_q <= s_axis_tvalid;
      word_q       <= s_axis_tdata;
      word_last_q  <= s_axis_tlast;
    end else if (accept) begin
      word_valid_q <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Word decode
  // -------------------------------------------------------------------------

  logic        marker_ok;
  logic        header_ok;
  logic        at_last;
  logic        take_header;
  logic        take_data;
  logic        packet_good;
  logic        packet_bad;
  logic [11:0] word_count;

  assign word_count = word_q[11:0];
  assign marker_ok  = word_q[31:24] == 8'hB7;
  assign header_ok  = marker_ok
                   && word_q[23:20] <= 4'd4
                   && word_count != 12'd0
                   && word_count <= 12'd64
                   && !word_last_q;
  assign at_last    = index_q == last_index_q;

  // Until the first marker after reset every word is dropped uncounted,
  // because it can be the tail of a packet that the reset cut.
  assign take_header = accept && !in_packet_q && !dropping_q && (synced_q || marker_ok);
  assign take_data   = accept && in_packet_q;

  assign packet_good = take_data && at_last && word_last_q;
  assign packet_bad  = (take_header && !header_ok)
                    || (take_data && at_last && !word_last_q)
                    || (take_data && !at_last && word_last_q);

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q     <= 1'b0;
      in_packet_q  <= 1'b0;
      dropping_q   <= 1'b0;
      target_q     <= '0;
      base_q       <= '0;
      last_index_q <= '0;
    end else begin
      if (take_header) begin
        synced_q     <= 1'b1;
        in_packet_q  <= header_ok;
        dropping_q   <= !header_ok && !word_last_q;
        target_q     <= word_q[22:20];
        base_q       <= word_q[19:12];
        last_index_q <= 6'(word_count - 12'd1);
      end else if (take_data && (at_last || word_last_q)) begin
        in_packet_q <= 1'b0;
        dropping_q  <= !word_last_q;
      end else if (accept && dropping_q && word_last_q) begin
        dropping_q <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet buffer
  // -------------------------------------------------------------------------

  // The entry at the word index follows the input register for as long as a
  // packet is open and is settled by the accepted word, because the index
  // moves only then. This keeps the word valid off the buffer enables. Each
  // byte of a word has its own clock gate, so that no gate drives more than
  // eight flops, and the enable comes from registers alone.
  for (genvar entry = 0; entry < 64; entry++) begin : g_word
    logic       write_word;
    logic       clk_low;
    logic       clk_high;
    logic [7:0] low_q;
    logic [7:0] high_q;

    assign write_word = in_packet_q && index_q == 6'(entry);

    botda_clock_gate u_gate_low (
      .clk       (clk),
      .enable    (write_word),
      .test_mode (test_mode),
      .gated_clk (clk_low)
    );

    botda_clock_gate u_gate_high (
      .clk       (clk),
      .enable    (write_word),
      .test_mode (test_mode),
      .gated_clk (clk_high)
    );

    always_ff @(posedge clk_low or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else begin
        low_q <= word_q[7:0];
      end
    end

    always_ff @(posedge clk_high or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else begin
        high_q <= word_q[15:8];
      end
    end

    assign buffer[entry] = {high_q, low_q};
  end

  // -------------------------------------------------------------------------
  // Phase and word index
  // -------------------------------------------------------------------------

  always_comb begin
    phase_d = phase_q;
    case (phase_q)
      COLLECT: begin
        if (packet_good) begin
          phase_d = target_q[2] ? WAIT : SEND;
        end
      end
      SEND: begin
        if (command_ready && at_last) begin
          phase_d = COLLECT;
        end
      end
      WAIT: begin
        if (fitter_idle && !frame_open) begin
          phase_d = WRITE;
        end
      end
      default: begin
        if (at_last) begin
          phase_d = COLLECT;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= COLLECT;
      index_q <= '0;
    end else begin
      phase_q <= phase_d;
      if (take_header || packet_good || (phase_d == COLLECT && phase_q != COLLECT)) begin
        index_q <= '0;
      end else if (take_data || (command_valid && command_ready) || register_write) begin
        index_q <= index_q + 6'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ready
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= startup_done && phase_d == COLLECT;
    end
  end

  // -------------------------------------------------------------------------
  // Commands and register writes
  // -------------------------------------------------------------------------

  assign command_valid  = phase_q == SEND;
  assign command_fiber  = target_q[1:0];
  assign register_write = phase_q == WRITE;
  assign frame_hold     = phase_q == WAIT || phase_q == WRITE;
  assign packet_address = {1'b0, base_q} + {3'b000, index_q};
  assign packet_data    = buffer[index_q];

  // -------------------------------------------------------------------------
  // Dropped packet count
  // -------------------------------------------------------------------------

  logic [7:0] dropped_base;

  assign dropped_base = dropped_clear ? 8'd0 : dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (packet_bad && dropped_base != 8'hFF) begin
      dropped <= dropped_base + 8'd1;
    end else begin
      dropped <= dropped_base;
    end
  end

endmodule
