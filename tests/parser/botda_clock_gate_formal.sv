// -----------------------------------------------------------------------------
// botda_clock_gate_formal.sv : clock gate model for the parser proof
// -----------------------------------------------------------------------------

// The kit cell's function: a latch open while the clock is low, then an AND.
// formalff -declockgate recognizes the pattern and moves every flop behind
// it to clk with (enable | test_mode) as its clock enable.
module botda_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | test_mode;
    end
  end

  assign gated_clk = clk & open_q;

endmodule
