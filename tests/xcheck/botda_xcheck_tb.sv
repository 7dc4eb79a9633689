// -----------------------------------------------------------------------------
// botda_xcheck_tb.sv : top-level control outputs known after reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module botda_xcheck_tb;

  localparam real PERIOD_NS    = 9.5238;
  localparam int  RESET_CYCLES = 5;
  localparam int  SETTLE       = 4;
  localparam int  CHECKED      = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [11:0] adc_sample [4];
  logic [3:0]  adc_trigger;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        test_mode;

  botda u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc0_sample   (adc_sample[0]),
    .adc1_sample   (adc_sample[1]),
    .adc2_sample   (adc_sample[2]),
    .adc3_sample   (adc_sample[3]),
    .adc0_trigger  (adc_trigger[0]),
    .adc1_trigger  (adc_trigger[1]),
    .adc2_trigger  (adc_trigger[2]),
    .adc3_trigger  (adc_trigger[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Stream words are random but known, with tvalid low, so the parser waits
  // for a header.
  int cycle = 0;

  initial begin
    rst_n         = 1'b0;
    adc_sample    = '{default: '0};
    adc_trigger   = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    test_mode     = 1'b0;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    for (int fiber = 0; fiber < 4; fiber++) begin
      adc_sample[fiber]  <= 12'($urandom);
      adc_trigger[fiber] <= ((cycle + 23 * fiber) % 97) < 3;
    end
    s_axis_tdata  <= $urandom;
    s_axis_tlast  <= 1'($urandom);
    m_axis_tready <= 1'($urandom);
    scan_in       <= 20'($urandom);
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [3:0] reported = '0;
  int         beats    = 0;

  task automatic known(input int index, input string name, input bit unknown, input string value);
    if (unknown && !reported[index]) begin
      $error("xcheck: %s is %s in cycle %0d, %0d cycles after reset release", name, value, cycle, cycle - RESET_CYCLES);
      reported[index] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    beats <= beats + int'(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1);
  end

  // Every output comes from a register, so the middle of the cycle is safe.
  // scan_out is left out: in functional mode it shows the last flop of a
  // chain, which can be an SRAM read register holding unwritten data.
  always @(negedge clk) begin
    if (cycle > RESET_CYCLES + SETTLE) begin
      known(0, "s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      known(1, "m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      known(2, "m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
    end
    if (cycle == RESET_CYCLES + SETTLE + CHECKED) begin
      // The reset beat shows that the top left reset.
      if (beats == 0) begin
        $error("xcheck: no beat on m_axis in %0d cycles", CHECKED);
      end
      if (reported == '0 && beats != 0) begin
        $display("XCHECK PASS: botda control outputs known for %0d cycles", CHECKED);
      end else begin
        $display("XCHECK FAIL: botda");
      end
      $finish;
    end
  end

endmodule
