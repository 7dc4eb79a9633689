// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift flush through every chain
// -----------------------------------------------------------------------------
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  string             record_name;
  int                record;
  logic [CHAINS-1:0] seen;

  scan_shift_harness u_harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Shift mode from time zero, reset released
  initial begin
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
  end

  // Inputs change and outputs are sampled on the falling edge, away from the
  // capturing edge, so a zero-delay netlist sees no race at its ports.
  initial begin
    if (!$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "no +record=FILE given");
    end
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $fatal(1, "can't write %s", record_name);
    end
    $fwrite(record, "chains %0d cycles %0d\n", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $fwrite(record, "%b %b\n", scan_in, seen);
    end

    $fwrite(record, "end\n");
    $fclose(record);
    $finish;
  end

endmodule
