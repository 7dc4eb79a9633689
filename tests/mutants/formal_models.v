// -----------------------------------------------------------------------------
// formal_models.v : free sum bank and first-cycle flag for proofs
// -----------------------------------------------------------------------------

// Stand-in for the sum bank: the read data is free in every cycle, and the
// pins are compared by the miter at the nets that drive them.
module botda_sum_ram (
  input         clk,
  input         test_mode,
  input         read_enable,
  input  [9:0]  read_address,
  output [31:0] read_data,
  input         write_enable,
  input  [9:0]  write_address,
  input  [31:0] write_data
);

  assign read_data = $anyseq;

endmodule

module formal_start (
  output first
);

  assign first = $initstate;

endmodule
