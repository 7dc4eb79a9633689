// -----------------------------------------------------------------------------
// sum_bank_check.sv : sum bank checker calls, without a monitor
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

// The main bench may not reach inside the design, so it compiles this
// package in place of the monitor's. The bank read check runs in the extra
// bench, which binds the monitor into every sum bank.
package sum_bank_check;

  int errors = 0;

  function automatic void restart();
  endfunction

  function automatic void drained(input logic [35:0] flit, input logic [1:0] fiber);
  endfunction

  function automatic void report();
  endfunction

endpackage
