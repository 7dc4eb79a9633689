// -----------------------------------------------------------------------------
// botda_fiber_xcheck_tb.sv : partition control outputs known after reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module botda_fiber_xcheck_tb;

  localparam real PERIOD_NS    = 9.5238;
  localparam int  RESET_CYCLES = 5;
  localparam int  SETTLE       = 4;
  localparam int  CHECKED      = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [11:0] adc_sample;
  logic        adc_trigger;
  logic [35:0] ichn_up_data;
  logic        ichn_up_valid;
  logic        ichn_up_credit;
  logic [15:0] ichn_dn_data;
  logic        ichn_dn_valid;
  logic        ichn_dn_credit;
  logic [35:0] ochn_up_data;
  logic        ochn_up_valid;
  logic        ochn_up_credit;
  logic [15:0] ochn_dn_data;
  logic        ochn_dn_valid;
  logic        ochn_dn_credit;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        test_mode;

  botda_fiber u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc_sample),
    .adc_trigger    (adc_trigger),
    .fiber_id       (2'd1),
    .ichn_up_data   (ichn_up_data),
    .ichn_up_valid  (ichn_up_valid),
    .ichn_up_credit (ichn_up_credit),
    .ichn_dn_data   (ichn_dn_data),
    .ichn_dn_valid  (ichn_dn_valid),
    .ichn_dn_credit (ichn_dn_credit),
    .ochn_up_data   (ochn_up_data),
    .ochn_up_valid  (ochn_up_valid),
    .ochn_up_credit (ochn_up_credit),
    .ochn_dn_data   (ochn_dn_data),
    .ochn_dn_valid  (ochn_dn_valid),
    .ochn_dn_credit (ochn_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Both neighbours act as receivers with 8 credits, and send nothing.
  int cycle = 0;
  int up_grants;
  int dn_grants;

  initial begin
    rst_n          = 1'b0;
    adc_sample     = '0;
    adc_trigger    = 1'b0;
    ichn_up_credit = 1'b0;
    ichn_dn_data   = '0;
    ichn_dn_valid  = 1'b0;
    ochn_up_data   = '0;
    ochn_up_valid  = 1'b0;
    ochn_dn_credit = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    test_mode      = 1'b0;
    up_grants      = 8;
    dn_grants      = 8;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    adc_sample  <= 12'($urandom);
    adc_trigger <= (cycle % 97) < 3;
    scan_in     <= 4'($urandom);

    ichn_up_credit <= 1'b0;
    if (rst_n && (ichn_up_valid === 1'b1 || (cycle > 24 && up_grants > 0))) begin
      ichn_up_credit <= 1'b1;
      if (ichn_up_valid !== 1'b1) begin
        up_grants <= up_grants - 1;
      end
    end
    ochn_dn_credit <= 1'b0;
    if (rst_n && (ochn_dn_valid === 1'b1 || (cycle > 24 && dn_grants > 0))) begin
      ochn_dn_credit <= 1'b1;
      if (ochn_dn_valid !== 1'b1) begin
        dn_grants <= dn_grants - 1;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [4:0] reported = '0;
  int         inner_grants = 0;
  int         outer_grants = 0;

  task automatic known(input int index, input string name, input bit unknown, input string value);
    if (unknown && !reported[index]) begin
      $error("xcheck: %s is %s in cycle %0d, %0d cycles after reset release", name, value, cycle, cycle - RESET_CYCLES);
      reported[index] = 1'b1;
    end
  endtask

  // Every output comes from a register, so the middle of the cycle is safe.
  // scan_out is left out: in functional mode it shows the last flop of a
  // chain, which can be an SRAM read register holding unwritten data.
  always @(negedge clk) begin
    if (cycle > RESET_CYCLES + SETTLE) begin
      known(0, "ichn_up_valid", $isunknown(ichn_up_valid), $sformatf("%b", ichn_up_valid));
      known(1, "ichn_dn_credit", $isunknown(ichn_dn_credit), $sformatf("%b", ichn_dn_credit));
      known(2, "ochn_up_credit", $isunknown(ochn_up_credit), $sformatf("%b", ochn_up_credit));
      known(3, "ochn_dn_valid", $isunknown(ochn_dn_valid), $sformatf("%b", ochn_dn_valid));
      inner_grants += int'(ichn_dn_credit === 1'b1);
      outer_grants += int'(ochn_up_credit === 1'b1);
    end
    if (cycle == RESET_CYCLES + SETTLE + CHECKED) begin
      // The receivers' first grants show that the partition left reset.
      if (inner_grants != 8 || outer_grants != 8) begin
        $error("xcheck: credits granted: %0d inner, %0d outer, not 8 each", inner_grants, outer_grants);
      end
      if (reported == '0 && inner_grants == 8 && outer_grants == 8) begin
        $display("XCHECK PASS: botda_fiber control outputs known for %0d cycles", CHECKED);
      end else begin
        $display("XCHECK FAIL: botda_fiber");
      end
      $finish;
    end
  end

endmodule
