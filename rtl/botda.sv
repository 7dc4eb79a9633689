// -----------------------------------------------------------------------------
// botda.sv : four-fiber BOTDA channelizer and gain fitter top
// -----------------------------------------------------------------------------
module botda (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc0_sample,
  input  logic [11:0] adc1_sample,
  input  logic [11:0] adc2_sample,
  input  logic [11:0] adc3_sample,
  input  logic        adc0_trigger,
  input  logic        adc1_trigger,
  input  logic        adc2_trigger,
  input  logic        adc3_trigger,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        test_mode
);

  // -------------------------------------------------------------------------
  // Chain links, named after the partition whose inner edge they serve
  // -------------------------------------------------------------------------

  logic [35:0] fiber0_up_data;
  logic        fiber0_up_valid;
  logic        fiber0_up_credit;
  logic [15:0] fiber0_dn_data;
  logic        fiber0_dn_valid;
  logic        fiber0_dn_credit;

  logic [35:0] fiber1_up_data;
  logic        fiber1_up_valid;
  logic        fiber1_up_credit;
  logic [15:0] fiber1_dn_data;
  logic        fiber1_dn_valid;
  logic        fiber1_dn_credit;

  logic [35:0] fiber2_up_data;
  logic        fiber2_up_valid;
  logic        fiber2_up_credit;
  logic [15:0] fiber2_dn_data;
  logic        fiber2_dn_valid;
  logic        fiber2_dn_credit;

  logic [35:0] fiber3_up_data;
  logic        fiber3_up_valid;
  logic        fiber3_up_credit;
  logic [15:0] fiber3_dn_data;
  logic        fiber3_dn_valid;
  logic        fiber3_dn_credit;

  // -------------------------------------------------------------------------
  // West chain
  // -------------------------------------------------------------------------

  // the outer edge of an end partition is tied off and its outputs are open
  // verilator lint_off PINCONNECTEMPTY
  botda_fiber u_fiber0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc0_sample),
    .adc_trigger    (adc0_trigger),
    .fiber_id       (2'd0),
    .ichn_up_data   (fiber0_up_data),
    .ichn_up_valid  (fiber0_up_valid),
    .ichn_up_credit (fiber0_up_credit),
    .ichn_dn_data   (fiber0_dn_data),
    .ichn_dn_valid  (fiber0_dn_valid),
    .ichn_dn_credit (fiber0_dn_credit),
    .ochn_up_data   (36'd0),
    .ochn_up_valid  (1'b0),
    .ochn_up_credit (),
    .ochn_dn_data   (),
    .ochn_dn_valid  (),
    .ochn_dn_credit (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .test_mode      (test_mode)
  );
  // verilator lint_on PINCONNECTEMPTY

  botda_fiber u_fiber1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc1_sample),
    .adc_trigger    (adc1_trigger),
    .fiber_id       (2'd1),
    .ichn_up_data   (fiber1_up_data),
    .ichn_up_valid  (fiber1_up_valid),
    .ichn_up_credit (fiber1_up_credit),
    .ichn_dn_data   (fiber1_dn_data),
    .ichn_dn_valid  (fiber1_dn_valid),
    .ichn_dn_credit (fiber1_dn_credit),
    .ochn_up_data   (fiber0_up_data),
    .ochn_up_valid  (fiber0_up_valid),
    .ochn_up_credit (fiber0_up_credit),
    .ochn_dn_data   (fiber0_dn_data),
    .ochn_dn_valid  (fiber0_dn_valid),
    .ochn_dn_credit (fiber0_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .test_mode      (test_mode)
  );

  // -------------------------------------------------------------------------
  // Spine
  // -------------------------------------------------------------------------

  botda_spine u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .west_up_data   (fiber1_up_data),
    .west_up_valid  (fiber1_up_valid),
    .west_up_credit (fiber1_up_credit),
    .west_dn_data   (fiber1_dn_data),
    .west_dn_valid  (fiber1_dn_valid),
    .west_dn_credit (fiber1_dn_credit),
    .east_up_data   (fiber2_up_data),
    .east_up_valid  (fiber2_up_valid),
    .east_up_credit (fiber2_up_credit),
    .east_dn_data   (fiber2_dn_data),
    .east_dn_valid  (fiber2_dn_valid),
    .east_dn_credit (fiber2_dn_credit)
  );

  // -------------------------------------------------------------------------
  // East chain
  // -------------------------------------------------------------------------

  botda_fiber u_fiber2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc2_sample),
    .adc_trigger    (adc2_trigger),
    .fiber_id       (2'd2),
    .ichn_up_data   (fiber2_up_data),
    .ichn_up_valid  (fiber2_up_valid),
    .ichn_up_credit (fiber2_up_credit),
    .ichn_dn_data   (fiber2_dn_data),
    .ichn_dn_valid  (fiber2_dn_valid),
    .ichn_dn_credit (fiber2_dn_credit),
    .ochn_up_data   (fiber3_up_data),
    .ochn_up_valid  (fiber3_up_valid),
    .ochn_up_credit (fiber3_up_credit),
    .ochn_dn_data   (fiber3_dn_data),
    .ochn_dn_valid  (fiber3_dn_valid),
    .ochn_dn_credit (fiber3_dn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .test_mode      (test_mode)
  );

  // verilator lint_off PINCONNECTEMPTY
  botda_fiber u_fiber3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_sample     (adc3_sample),
    .adc_trigger    (adc3_trigger),
    .fiber_id       (2'd3),
    .ichn_up_data   (fiber3_up_data),
    .ichn_up_valid  (fiber3_up_valid),
    .ichn_up_credit (fiber3_up_credit),
    .ichn_dn_data   (fiber3_dn_data),
    .ichn_dn_valid  (fiber3_dn_valid),
    .ichn_dn_credit (fiber3_dn_credit),
    .ochn_up_data   (36'd0),
    .ochn_up_valid  (1'b0),
    .ochn_up_credit (),
    .ochn_dn_data   (),
    .ochn_dn_valid  (),
    .ochn_dn_credit (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .test_mode      (test_mode)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
