// -----------------------------------------------------------------------------
// fiber_chain.sv : chain edges, receive buffers and command decoder
// -----------------------------------------------------------------------------
module fiber_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fiber_id,
  output logic [35:0] ichn_up_data,
  output logic        ichn_up_valid,
  input  logic        ichn_up_credit,
  input  logic [15:0] ichn_dn_data,
  input  logic        ichn_dn_valid,
  output logic        ichn_dn_credit,
  input  logic [35:0] ochn_up_data,
  input  logic        ochn_up_valid,
  output logic        ochn_up_credit,
  output logic [15:0] ochn_dn_data,
  output logic        ochn_dn_valid,
  input  logic        ochn_dn_credit,
  input  logic        drain_request,
  output logic        drain_grant,
  input  logic        drain_flit_valid,
  input  logic [35:0] drain_flit,
  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [15:0] write_data,
  output logic        drain_command,
  output logic        withdraw_command,
  input  logic        withdraw_taken
);

  localparam int DEPTH = 8;

  logic [3:0] start_count_q;
  logic       granting;

  // ---------------------------------------------------------------------------
  // Start of credit grants
  // ---------------------------------------------------------------------------

  // With the credit outputs registered, the first grant leaves 16 cycles
  // after this level's reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count_q <= '0;
    end else if (!granting) begin
      start_count_q <= start_count_q + 4'd1;
    end
  end

  assign granting = (start_count_q == 4'd15);

  // ===========================================================================
  // Up direction: outer edge receiver to inner edge sender
  // ===========================================================================

  logic [35:0] up_in_data_q;
  logic        up_in_valid_q;
  logic [35:0] up_entry_q [DEPTH];
  logic [2:0]  up_head_q;
  logic [2:0]  up_tail_q;
  logic [3:0]  up_count_q;
  logic        up_empty;
  logic        up_head_valid;
  logic [35:0] up_head_data;
  logic        up_pop;
  logic        up_push;
  logic [3:0]  up_grants_left_q;
  logic        up_grant;
  logic        up_credit_q;

  logic        up_credit_in_q;
  logic [3:0]  up_credits_q;
  logic        up_credit_ready;
  logic        forward_ready;
  logic [35:0] up_out_data_q;
  logic        up_out_valid_q;
  logic        withdrawn_pending_q;
  logic        withdrawn_send;

  // ---------------------------------------------------------------------------
  // Outer edge input and buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_in_data_q  <= '0;
      up_in_valid_q <= 1'b0;
    end else begin
      up_in_data_q  <= ochn_up_data;
      up_in_valid_q <= ochn_up_valid;
    end
  end

  // an empty buffer lets the input register straight through
  assign up_empty      = (up_count_q == 4'd0);
  assign up_head_valid = ~up_empty | up_in_valid_q;
  assign up_head_data  = up_empty ? up_in_data_q : up_entry_q[up_head_q];
  assign up_pop        = up_head_valid & forward_ready;
  assign up_push       = up_in_valid_q & ~(up_empty & up_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        up_entry_q[entry] <= '0;
      end
      up_head_q  <= '0;
      up_tail_q  <= '0;
      up_count_q <= '0;
    end else begin
      if (up_push) begin
        up_entry_q[up_tail_q] <= up_in_data_q;
        up_tail_q             <= up_tail_q + 3'd1;
      end

      if (up_pop & ~up_empty) begin
        up_head_q <= up_head_q + 3'd1;
      end

      up_count_q <= up_count_q + {3'd0, up_push} - {3'd0, up_pop & ~up_empty};
    end
  end

  // ---------------------------------------------------------------------------
  // Outer edge credits
  // ---------------------------------------------------------------------------

  // A flit that leaves returns its credit at once, and the first 8 grants
  // fill the cycles in between.
  assign up_grant = granting & (up_grants_left_q != 4'd0) & ~up_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_grants_left_q <= 4'd8;
      up_credit_q      <= 1'b0;
    end else begin
      up_grants_left_q <= up_grants_left_q - {3'd0, up_grant};
      up_credit_q      <= up_grant | up_pop;
    end
  end

  assign ochn_up_credit = up_credit_q;

  // ---------------------------------------------------------------------------
  // Inner edge output
  // ---------------------------------------------------------------------------

  // A drain flit takes its credit when its read is issued, two cycles ahead of
  // the output register. Forwarding waits while the drain runs or has a flit
  // on its way, so the two never meet at the register. A withdrawn flit,
  // owed after a withdraw command dropped the held drain command, goes out
  // when no drain flit is due and ahead of forwarded flits.
  assign up_credit_ready = (up_credits_q != 4'd0);
  assign drain_grant     = drain_request & up_credit_ready;
  assign withdrawn_send  = withdrawn_pending_q & ~drain_request & ~drain_flit_valid & up_credit_ready;
  assign forward_ready   = ~drain_request & ~drain_flit_valid & ~withdrawn_pending_q & up_credit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn_pending_q <= 1'b0;
    end else begin
      withdrawn_pending_q <= withdraw_taken | (withdrawn_pending_q & ~withdrawn_send);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_credit_in_q <= 1'b0;
      up_credits_q   <= '0;
      up_out_data_q  <= '0;
      up_out_valid_q <= 1'b0;
    end else begin
      up_credit_in_q <= ichn_up_credit;
      up_credits_q   <= up_credits_q + {3'd0, up_credit_in_q} - {3'd0, drain_grant | up_pop | withdrawn_send};
      up_out_data_q  <= drain_flit_valid ? drain_flit :
                        withdrawn_send   ? {2'd3, fiber_id, 32'd0} : up_head_data;
      up_out_valid_q <= drain_flit_valid | up_pop | withdrawn_send;
    end
  end

  assign ichn_up_data  = up_out_data_q;
  assign ichn_up_valid = up_out_valid_q;

  // ===========================================================================
  // Down direction: inner edge receiver to decoder and outer edge sender
  // ===========================================================================

  logic [15:0] dn_in_data_q;
  logic        dn_in_valid_q;
  logic [15:0] dn_entry_q [DEPTH];
  logic [2:0]  dn_head_q;
  logic [2:0]  dn_tail_q;
  logic [3:0]  dn_count_q;
  logic        dn_empty;
  logic        dn_head_valid;
  logic [15:0] dn_head_data;
  logic        dn_pop;
  logic        dn_push;
  logic [3:0]  dn_grants_left_q;
  logic        dn_grant;
  logic        dn_credit_q;

  logic        dn_credit_in_q;
  logic [3:0]  dn_credits_q;
  logic [15:0] dn_out_data_q;
  logic        dn_out_valid_q;

  logic        is_head;
  logic [1:0]  head_fiber;
  logic [1:0]  head_op;
  logic        own_fiber;
  logic        outer_fiber;
  logic        forward_head;
  logic        forward_data;
  logic        forward;
  logic        data_good;
  logic [1:0]  expect_q;
  logic        route_forward_q;
  logic [10:0] address_q;
  logic [7:0]  high_byte_q;
  logic        write_valid_q;
  logic [15:0] write_data_q;
  logic        drain_command_q;
  logic        withdraw_command_q;

  // ---------------------------------------------------------------------------
  // Inner edge input and buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_in_data_q  <= '0;
      dn_in_valid_q <= 1'b0;
    end else begin
      dn_in_data_q  <= ichn_dn_data;
      dn_in_valid_q <= ichn_dn_valid;
    end
  end

  assign dn_empty      = (dn_count_q == 4'd0);
  assign dn_head_valid = ~dn_empty | dn_in_valid_q;
  assign dn_head_data  = dn_empty ? dn_in_data_q : dn_entry_q[dn_head_q];
  assign dn_pop        = dn_head_valid & (~forward | (dn_credits_q != 4'd0));
  assign dn_push       = dn_in_valid_q & ~(dn_empty & dn_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        dn_entry_q[entry] <= '0;
      end
      dn_head_q  <= '0;
      dn_tail_q  <= '0;
      dn_count_q <= '0;
    end else begin
      if (dn_push) begin
        dn_entry_q[dn_tail_q] <= dn_in_data_q;
        dn_tail_q             <= dn_tail_q + 3'd1;
      end

      if (dn_pop & ~dn_empty) begin
        dn_head_q <= dn_head_q + 3'd1;
      end

      dn_count_q <= dn_count_q + {3'd0, dn_push} - {3'd0, dn_pop & ~dn_empty};
    end
  end

  // ---------------------------------------------------------------------------
  // Inner edge credits
  // ---------------------------------------------------------------------------

  assign dn_grant = granting & (dn_grants_left_q != 4'd0) & ~dn_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_grants_left_q <= 4'd8;
      dn_credit_q      <= 1'b0;
    end else begin
      dn_grants_left_q <= dn_grants_left_q - {3'd0, dn_grant};
      dn_credit_q      <= dn_grant | dn_pop;
    end
  end

  assign ichn_dn_credit = dn_credit_q;

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------

  // Fiber 1 forwards to fiber 0 and fiber 2 to fiber 3. Forwarded commands
  // keep their data flits untouched, and the outer decoder checks them.
  // Operation 1 is a drain command, or a withdraw command with address bit 0
  // set.
  assign is_head      = dn_head_data[15];
  assign head_fiber   = dn_head_data[14:13];
  assign head_op      = dn_head_data[12:11];
  assign own_fiber    = (head_fiber == fiber_id);
  assign outer_fiber  = (fiber_id[1] ^ fiber_id[0]) & (head_fiber == {2{fiber_id[1]}});
  assign forward_head = is_head & outer_fiber & ~head_op[1];
  assign forward_data = ~is_head & (expect_q != 2'd0) & route_forward_q;
  assign forward      = forward_head | forward_data;
  assign data_good    = (dn_head_data[14:8] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q        <= '0;
      route_forward_q <= 1'b0;
      address_q       <= '0;
      high_byte_q     <= '0;
      write_valid_q   <= 1'b0;
      write_data_q    <= '0;
      drain_command_q    <= 1'b0;
      withdraw_command_q <= 1'b0;
    end else begin
      write_valid_q      <= 1'b0;
      drain_command_q    <= 1'b0;
      withdraw_command_q <= 1'b0;

      if (dn_pop) begin
        if (is_head) begin
          route_forward_q <= outer_fiber;
          address_q       <= dn_head_data[10:0];
          expect_q        <= ((own_fiber | outer_fiber) & (head_op == 2'd0)) ? 2'd2 : 2'd0;
          drain_command_q    <= own_fiber & (head_op == 2'd1) & ~dn_head_data[0];
          withdraw_command_q <= own_fiber & (head_op == 2'd1) & dn_head_data[0];
        end else if (expect_q != 2'd0) begin
          if (route_forward_q) begin
            expect_q <= expect_q - 2'd1;
          end else if (!data_good) begin
            expect_q <= 2'd0;
          end else if (expect_q == 2'd2) begin
            high_byte_q <= dn_head_data[7:0];
            expect_q    <= 2'd1;
          end else begin
            write_valid_q <= 1'b1;
            write_data_q  <= {high_byte_q, dn_head_data[7:0]};
            expect_q      <= 2'd0;
          end
        end
      end
    end
  end

  assign write_valid   = write_valid_q;
  assign write_address = address_q;
  assign write_data    = write_data_q;
  assign drain_command    = drain_command_q;
  assign withdraw_command = withdraw_command_q;

  // ---------------------------------------------------------------------------
  // Outer edge output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_credit_in_q <= 1'b0;
      dn_credits_q   <= '0;
      dn_out_data_q  <= '0;
      dn_out_valid_q <= 1'b0;
    end else begin
      dn_credit_in_q <= ochn_dn_credit;
      dn_credits_q   <= dn_credits_q + {3'd0, dn_credit_in_q} - {3'd0, dn_pop & forward};
      dn_out_data_q  <= dn_head_data;
      dn_out_valid_q <= dn_pop & forward;
    end
  end

  assign ochn_dn_data  = dn_out_data_q;
  assign ochn_dn_valid = dn_out_valid_q;

endmodule
