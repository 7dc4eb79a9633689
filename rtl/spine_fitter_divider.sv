// -----------------------------------------------------------------------------
// spine_fitter_divider.sv : multi-step restoring divider
// -----------------------------------------------------------------------------
module spine_fitter_divider #(
  parameter int WIDTH  = 25,
  parameter int BITS   = 21,
  parameter int STEPS  = 3,
  parameter bit DIRECT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-2:0] divisor,
  output logic             done,
  output logic [BITS-1:0]  quotient
);

  // With DIRECT set the start cycle already takes the first steps from the
  // inputs, and the quotient is complete BITS / STEPS cycles after the start.
  // Otherwise the start cycle only loads the operands.
  localparam int CYCLES = BITS / STEPS;

  logic [WIDTH-1:0] remainder_q;
  logic [WIDTH-2:0] divisor_q;
  logic [BITS-1:0]  quotient_q;
  logic [2:0]       count_q;
  logic             active_q;
  logic             done_q;

  // ===========================================================================
  // Steps of one cycle
  // ===========================================================================

  logic             first;
  logic [WIDTH-2:0] divisor_in;
  logic [WIDTH-1:0] partial    [STEPS + 1];
  logic [WIDTH:0]   difference [STEPS];
  logic [STEPS-1:0] bits;

  assign first      = DIRECT && start;
  assign divisor_in = first ? divisor : divisor_q;

  always_comb begin
    partial[0] = first ? numerator : remainder_q;
    for (int i = 0; i < STEPS; i++) begin
      difference[i]       = {1'b0, partial[i]} - {2'b00, divisor_in};
      bits[STEPS - 1 - i] = !difference[i][WIDTH];
      if (difference[i][WIDTH]) begin
        partial[i + 1] = partial[i] << 1;
      end else begin
        partial[i + 1] = difference[i][WIDTH-1:0] << 1;
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      divisor_q   <= '0;
      quotient_q  <= '0;
      count_q     <= '0;
      active_q    <= 1'b0;
      done_q      <= 1'b0;
    end else if (start) begin
      divisor_q   <= divisor;
      active_q    <= 1'b1;
      done_q      <= 1'b0;
      if (DIRECT) begin
        remainder_q <= partial[STEPS];
        quotient_q  <= {quotient_q[BITS-STEPS-1:0], bits};
        count_q     <= 3'd1;
      end else begin
        remainder_q <= numerator;
        count_q     <= 3'd0;
      end
    end else if (active_q) begin
      remainder_q <= partial[STEPS];
      quotient_q  <= {quotient_q[BITS-STEPS-1:0], bits};
      count_q     <= count_q + 3'd1;
      active_q    <= count_q != 3'(CYCLES - 1);
      done_q      <= count_q == 3'(CYCLES - 1);
    end else begin
      done_q      <= 1'b0;
    end
  end

  assign done     = done_q;
  assign quotient = quotient_q;

endmodule
