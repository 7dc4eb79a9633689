// -----------------------------------------------------------------------------
// spine_fitter_ratio.sv : radix-8 divider of the linewidth ratio
// -----------------------------------------------------------------------------
// The 115 MHz grade's u_ratio. Like the restoring divider it loads in the
// start cycle and then takes 3 quotient bits in each of BITS / 3 cycles, so
// the quotient is complete at the same cycle. Each cycle chooses the digit
// against the divisor's seven multiples at once, in place of three chained
// subtractions. The odd multiples are formed in the load cycle.
//
// The digit is floor(4 * remainder / divisor), which equals the restoring
// divider's three bits while the remainder is below twice the divisor. The
// solver starts it only where that holds for a valid bin (0 < peak and
// peak < 4 * c, with the divisor 2 * c); an invalid bin's result word is all
// ones, whatever the quotient.
module spine_fitter_ratio #(
  parameter int WIDTH = 26,
  parameter int BITS  = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-2:0] divisor,
  output logic             done,
  output logic [BITS-1:0]  quotient
);

  localparam int CYCLES = BITS / 3;
  // Four times the remainder, and every multiple up to seven times the
  // divisor, fit in WIDTH + 2 bits; one more holds the sign of a difference.
  localparam int WIDE = WIDTH + 2;

  logic [WIDTH-1:0] remainder_q;
  logic [WIDTH-2:0] divisor_q;
  logic [WIDE-1:0]  triple_q;
  logic [WIDE-1:0]  quintuple_q;
  logic [WIDE-1:0]  septuple_q;
  logic [BITS-1:0]  quotient_q;
  logic [2:0]       count_q;
  logic             active_q;
  logic             done_q;

  // ===========================================================================
  // Multiples, formed in the load cycle
  // ===========================================================================

  logic [WIDE-1:0] single_in;

  assign single_in = WIDE'(divisor);

  // ===========================================================================
  // One radix-8 digit
  // ===========================================================================

  logic [WIDE-1:0] scaled;
  logic [WIDE-1:0] multiple   [8];
  logic [WIDE:0]   difference [8];
  logic [7:0]      fits;
  logic [2:0]      digit;
  logic [WIDE-1:0] rest;

  assign scaled = {remainder_q, 2'b00};

  always_comb begin
    multiple[0] = '0;
    multiple[1] = WIDE'(divisor_q);
    multiple[2] = WIDE'(divisor_q) << 1;
    multiple[3] = triple_q;
    multiple[4] = WIDE'(divisor_q) << 2;
    multiple[5] = quintuple_q;
    multiple[6] = triple_q << 1;
    multiple[7] = septuple_q;
    for (int k = 0; k < 8; k++) begin
      difference[k] = {1'b0, scaled} - {1'b0, multiple[k]};
      fits[k]       = !difference[k][WIDE];
    end
    // The multiples rise with k, so the fits form a run from k = 0: the
    // digit is the last k that fits.
    digit = 3'd0;
    rest  = scaled;
    for (int k = 1; k < 8; k++) begin
      if (fits[k]) begin
        digit = 3'(k);
        rest  = difference[k][WIDE-1:0];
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
      triple_q    <= '0;
      quintuple_q <= '0;
      septuple_q  <= '0;
      quotient_q  <= '0;
      count_q     <= '0;
      active_q    <= 1'b0;
      done_q      <= 1'b0;
    end else if (start) begin
      remainder_q <= numerator;
      divisor_q   <= divisor;
      triple_q    <= (single_in << 1) + single_in;
      quintuple_q <= (single_in << 2) + single_in;
      septuple_q  <= (single_in << 3) - single_in;
      count_q     <= 3'd0;
      active_q    <= 1'b1;
      done_q      <= 1'b0;
    end else if (active_q) begin
      remainder_q <= WIDTH'(rest << 1);
      quotient_q  <= {quotient_q[BITS-4:0], digit};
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
