// -----------------------------------------------------------------------------
// ratio_miter.sv : radix-8 ratio divider against the restoring divider
// -----------------------------------------------------------------------------
module ratio_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [25:0] numerator,
  input  logic [24:0] divisor
);

  logic        gold_done,     ratio_done;
  logic [20:0] gold_quotient, ratio_quotient;
  logic        first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  // ===========================================================================
  // Both dividers on shared inputs
  // ===========================================================================

  spine_fitter_divider #(
    .WIDTH  (26),
    .BITS   (21),
    .STEPS  (3),
    .DIRECT (1'b0)
  ) u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (gold_done),
    .quotient  (gold_quotient)
  );

  spine_fitter_ratio #(
    .WIDTH (26),
    .BITS  (21)
  ) u_ratio (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (ratio_done),
    .quotient  (ratio_quotient)
  );

  // ===========================================================================
  // Environment
  // ===========================================================================

  // A start may come in any cycle, a running division included. The bound
  // on its operands also rules out a zero divisor. The FREE_OPERANDS build
  // leaves the operands free and must fail.
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
`ifndef FREE_OPERANDS
    if (start) begin
      assume (numerator < {divisor, 1'b0});
    end
`endif
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    done_equal: assert (gold_done == ratio_done);
    quotient_equal: assert (!gold_done || gold_quotient == ratio_quotient);
  end

  // ===========================================================================
  // Strengthening for induction
  // ===========================================================================

`ifdef INDUCTION
  always_comb begin
    registers_equal: assert (
      u_gold.remainder_q == u_ratio.remainder_q &&
      u_gold.divisor_q   == u_ratio.divisor_q &&
      u_gold.quotient_q  == u_ratio.quotient_q &&
      u_gold.count_q     == u_ratio.count_q &&
      u_gold.active_q    == u_ratio.active_q &&
      u_gold.done_q      == u_ratio.done_q);

    remainder_below: assert (!u_gold.active_q || u_gold.remainder_q < {u_gold.divisor_q, 1'b0});

    multiples_formed: assert (
      u_ratio.triple_q    == 3 * u_ratio.divisor_q &&
      u_ratio.quintuple_q == 5 * u_ratio.divisor_q &&
      u_ratio.septuple_q  == 7 * u_ratio.divisor_q);
  end
`endif

  // ===========================================================================
  // Reach
  // ===========================================================================

  // a finished division, and a start that cuts one short
  always_comb begin
    division_done: cover (gold_done && gold_quotient[20:18] == 3'd7);
    restart: cover (rst_n && start && u_gold.active_q && u_gold.count_q == 3'd3);
  end

endmodule
