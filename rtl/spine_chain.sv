// -----------------------------------------------------------------------------
// spine_chain.sv : chain endpoints and drain scheduler
// -----------------------------------------------------------------------------
module spine_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] west_up_data,
  input  logic        west_up_valid,
  output logic        west_up_credit,
  output logic [15:0] west_dn_data,
  output logic        west_dn_valid,
  input  logic        west_dn_credit,
  input  logic [35:0] east_up_data,
  input  logic        east_up_valid,
  output logic        east_up_credit,
  output logic [15:0] east_dn_data,
  output logic        east_dn_valid,
  input  logic        east_dn_credit,
  output logic        startup_done,
  input  logic        command_valid,
  input  logic [1:0]  command_fiber,
  input  logic [8:0]  command_address,
  input  logic [15:0] command_data,
  output logic        command_ready,
  input  logic [3:0]  drain_mask,
  input  logic        frame_hold,
  output logic        frame_open,
  output logic        header_valid,
  output logic [1:0]  header_fiber,
  output logic [31:0] header_data,
  input  logic        header_ready,
  output logic        sum_valid,
  output logic [31:0] sum_data,
  output logic        sum_last,
  input  logic        sum_ready
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_SUM    = 2'd1;
  localparam logic [1:0] KIND_LAST   = 2'd2;
  localparam logic [1:0] KIND_WITHDRAWN = 2'd3;

  // -------------------------------------------------------------------------
  // Startup timer
  // -------------------------------------------------------------------------

  logic [3:0] startup_count_q;

  // startup_done rises 15 cycles after reset, so the first credit and
  // s_axis_tready follow in cycle 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count_q <= '0;
      startup_done    <= 1'b0;
    end else if (!startup_done) begin
      startup_count_q <= startup_count_q + 4'd1;
      startup_done    <= startup_count_q == 4'd14;
    end
  end

  // -------------------------------------------------------------------------
  // Edge signals by side (0 west, 1 east)
  // -------------------------------------------------------------------------

  logic [35:0] up_data [2];
  logic [1:0]  up_valid;
  logic [1:0]  up_credit;
  logic [15:0] dn_data [2];
  logic [1:0]  dn_valid;
  logic [1:0]  dn_credit;

  assign up_data[0]     = west_up_data;
  assign up_data[1]     = east_up_data;
  assign up_valid       = {east_up_valid, west_up_valid};
  assign dn_credit      = {east_dn_credit, west_dn_credit};
  assign west_up_credit = up_credit[0];
  assign east_up_credit = up_credit[1];
  assign west_dn_data   = dn_data[0];
  assign east_dn_data   = dn_data[1];
  assign west_dn_valid  = dn_valid[0];
  assign east_dn_valid  = dn_valid[1];

  // -------------------------------------------------------------------------
  // Drain flit receivers
  // -------------------------------------------------------------------------

  logic [1:0]  out_valid;
  logic [35:0] out_flit [2];
  logic [1:0]  out_fire;

  for (genvar side = 0; side < 2; side++) begin : g_up
    logic        input_valid_q;
    logic [35:0] input_data_q;
    logic [35:0] entry_q [8];
    logic [2:0]  write_pointer_q;
    logic [2:0]  read_pointer_q;
    logic [3:0]  fill_q;
    logic        empty_q;
    logic [3:0]  owed_q;
    logic        credit_q;
    logic        push;
    logic        pop;
    logic        grant;

    // an empty buffer passes the input register straight on
    assign out_valid[side] = input_valid_q || !empty_q;
    assign out_flit[side]  = empty_q ? input_data_q : entry_q[read_pointer_q];
    assign push            = input_valid_q && !(empty_q && out_fire[side]);
    assign pop             = !empty_q && out_fire[side];
    assign grant           = startup_done && owed_q != 4'd0;
    assign up_credit[side] = credit_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_valid_q <= 1'b0;
        input_data_q  <= '0;
      end else begin
        input_valid_q <= up_valid[side];
        input_data_q  <= up_data[side];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < 8; entry++) begin
          entry_q[entry] <= '0;
        end
        write_pointer_q <= '0;
        read_pointer_q  <= '0;
        fill_q          <= '0;
        empty_q         <= 1'b1;
      end else begin
        // Every arriving flit is written at the write pointer, which moves
        // only when the flit stays. This keeps the fire decision off the
        // enables of the buffer flops.
        if (input_valid_q) begin
          entry_q[write_pointer_q] <= input_data_q;
        end
        if (push) begin
          write_pointer_q <= write_pointer_q + 3'd1;
        end
        if (pop) begin
          read_pointer_q <= read_pointer_q + 3'd1;
        end
        fill_q  <= fill_q + {3'b000, push} - {3'b000, pop};
        empty_q <= (empty_q || (fill_q == 4'd1 && pop)) && !push;
      end
    end

    // The first eight credits are owed from reset and paid out once the
    // startup timer expires, then every flit that moves on earns one back.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed_q   <= 4'd8;
        credit_q <= 1'b0;
      end else begin
        owed_q   <= owed_q - {3'b000, grant} + {3'b000, out_fire[side]};
        credit_q <= grant;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Drain scheduler
  // -------------------------------------------------------------------------

  logic       drain_request_q;
  logic [1:0] drain_fiber_q;
  logic       drain_busy_q;
  logic       withdraw_sent_q;
  logic [1:0] next_fiber_q;
  logic       active_side_q;
  logic [1:0] drain_accept;
  logic       withdraw_request;
  logic [1:0] withdraw_accept;
  logic       last_fire;
  logic       withdrawn_fire;
  logic       candidate_found;
  logic [1:0] candidate_fiber;

  always_comb begin
    candidate_found = 1'b0;
    candidate_fiber = next_fiber_q;
    for (int step = 3; step >= 0; step--) begin
      if (drain_mask[next_fiber_q + 2'(step)]) begin
        candidate_found = 1'b1;
        candidate_fiber = next_fiber_q + 2'(step);
      end
    end
  end

  // While the spine waits for a fiber whose bit in drain_mask is clear, it
  // sends that fiber one withdraw command. The partition answers with a
  // withdrawn flit if it dropped the held drain command, or drains the window
  // whole if its drain had started, so the wait ends either with the
  // withdrawn flit or with the last sum.
  assign withdraw_request = drain_busy_q && !withdraw_sent_q && !drain_mask[drain_fiber_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_request_q <= 1'b0;
      drain_fiber_q   <= '0;
      drain_busy_q    <= 1'b0;
      withdraw_sent_q <= 1'b0;
      next_fiber_q    <= '0;
      active_side_q   <= 1'b0;
    end else begin
      if (!drain_request_q && !drain_busy_q && candidate_found) begin
        drain_request_q <= 1'b1;
        drain_fiber_q   <= candidate_fiber;
        next_fiber_q    <= candidate_fiber + 2'd1;
      end else if (drain_request_q && drain_accept[drain_fiber_q[1]]) begin
        drain_request_q <= 1'b0;
        drain_busy_q    <= 1'b1;
        withdraw_sent_q <= 1'b0;
        active_side_q   <= drain_fiber_q[1];
      end else if (last_fire || withdrawn_fire) begin
        drain_busy_q <= 1'b0;
      end else if (withdraw_request && withdraw_accept[drain_fiber_q[1]]) begin
        withdraw_sent_q <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Up flit routing
  // -------------------------------------------------------------------------

  logic [35:0] flit;
  logic [1:0]  kind;
  logic        flit_valid;
  logic        flit_ready;
  logic        flit_fire;

  assign flit       = out_flit[active_side_q];
  assign flit_valid = out_valid[active_side_q];
  assign kind       = flit[35:34];

  assign header_valid = flit_valid && kind == KIND_HEADER && !frame_hold;
  assign header_fiber = flit[33:32];
  assign header_data  = flit[31:0];
  assign sum_valid    = flit_valid && (kind == KIND_SUM || kind == KIND_LAST);
  assign sum_data     = flit[31:0];
  assign sum_last     = kind == KIND_LAST;

  // a withdrawn flit (kind 3) carries no data and is discarded here
  always_comb begin
    case (kind)
      KIND_HEADER: flit_ready = header_ready && !frame_hold;
      KIND_SUM:    flit_ready = sum_ready;
      KIND_LAST:   flit_ready = sum_ready;
      default:     flit_ready = 1'b1;
    endcase
  end

  assign flit_fire = flit_valid && flit_ready;
  assign last_fire = flit_fire && kind == KIND_LAST;
  assign withdrawn_fire = flit_fire && kind == KIND_WITHDRAWN && flit[33:32] == drain_fiber_q;
  assign out_fire  = {flit_fire && active_side_q, flit_fire && !active_side_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (flit_fire && kind == KIND_HEADER) begin
      frame_open <= 1'b1;
    end else if (last_fire) begin
      frame_open <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration flit senders
  // -------------------------------------------------------------------------

  logic [1:0] command_done;

  for (genvar side = 0; side < 2; side++) begin : g_dn
    logic        credit_in_q;
    logic [3:0]  credits_q;
    logic [1:0]  step_q;
    logic        valid_q;
    logic [15:0] data_q;
    logic        has_credit;
    logic        drain_here;
    logic        withdraw_here;
    logic        write_here;
    logic        send;
    logic [15:0] flit_next;
    logic [1:0]  step_next;

    assign has_credit = credits_q != 4'd0;
    assign drain_here    = drain_request_q && drain_fiber_q[1] == 1'(side);
    assign withdraw_here = withdraw_request && drain_fiber_q[1] == 1'(side);
    assign write_here = command_valid && command_fiber[1] == 1'(side);

    // a drain or withdraw command goes out only at a command boundary, ahead
    // of a write
    always_comb begin
      send      = 1'b0;
      flit_next = '0;
      step_next = step_q;
      case (step_q)
        2'd0: begin
          if (drain_here) begin
            send      = has_credit;
            flit_next = {1'b1, drain_fiber_q, 2'b01, 11'd0};
          end else if (withdraw_here) begin
            send      = has_credit;
            flit_next = {1'b1, drain_fiber_q, 2'b01, 11'd1};
          end else if (write_here) begin
            send      = has_credit;
            flit_next = {1'b1, command_fiber, 2'b00, 2'b00, command_address};
            step_next = has_credit ? 2'd1 : 2'd0;
          end
        end
        2'd1: begin
          send      = has_credit;
          flit_next = {8'h00, command_data[15:8]};
          step_next = has_credit ? 2'd2 : 2'd1;
        end
        default: begin
          send      = has_credit;
          flit_next = {8'h00, command_data[7:0]};
          step_next = has_credit ? 2'd0 : step_q;
        end
      endcase
    end

    assign drain_accept[side]    = step_q == 2'd0 && drain_here && has_credit;
    assign withdraw_accept[side] = step_q == 2'd0 && withdraw_here && has_credit;
    assign command_done[side] = step_q == 2'd2 && has_credit;
    assign dn_valid[side]     = valid_q;
    assign dn_data[side]      = data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_in_q <= 1'b0;
        credits_q   <= '0;
        step_q      <= '0;
        valid_q     <= 1'b0;
        data_q      <= '0;
      end else begin
        credit_in_q <= dn_credit[side];
        credits_q   <= credits_q + {3'b000, credit_in_q} - {3'b000, send};
        step_q      <= step_next;
        valid_q     <= send;
        if (send) begin
          data_q <= flit_next;
        end
      end
    end
  end

  assign command_ready = |command_done;

endmodule
