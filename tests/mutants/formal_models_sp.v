// -----------------------------------------------------------------------------
// formal_models_sp.v : free single-port sum bank and first-cycle flag
// -----------------------------------------------------------------------------

// Stand-in for the sum bank: the read data is free in every cycle, and the
// pins are compared by the miter at the nets that drive them.
module botda_sum_ram (
  input         clk,
  input         test_mode,
  input         read_enable,
  input  [9:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [9:0]  write_address,
  input  [63:0] write_data
);

  assign read_data = $anyseq;

endmodule

module formal_start (
  output first
);

  assign first = $initstate;

endmodule
