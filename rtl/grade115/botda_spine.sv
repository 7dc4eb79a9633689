// -----------------------------------------------------------------------------
// botda_spine.sv : configuration, drain, fitter and result spine
// -----------------------------------------------------------------------------
module botda_spine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // scan is stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic [35:0] west_up_data,
  input  logic        west_up_valid,
  output logic        west_up_credit,
  output logic [15:0] west_dn_data,
  output logic        west_dn_valid,
  input  logic        west_dn_credit,
  input  logic [35:0] east_up_data,
  input  logic        east_up_valid,
  output logic        east_up_credit,
  output logic [15:0] east_dn_data,
  output logic        east_dn_valid,
  input  logic        east_dn_credit
);

  // -------------------------------------------------------------------------
  // Reset and scan
  // -------------------------------------------------------------------------

  logic spine_rst_n;

  botda_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (spine_rst_n)
  );

  assign scan_out = 4'b0000;

  // -------------------------------------------------------------------------
  // Interconnect
  // -------------------------------------------------------------------------

  logic         startup_done;
  logic         command_valid;
  logic [1:0]   command_fiber;
  logic         command_ready;
  logic         register_write;
  logic [8:0]   packet_address;
  logic [15:0]  packet_data;
  logic         frame_hold;
  logic         frame_open;
  logic [7:0]   dropped;
  logic         dropped_clear;
  logic [383:0] weights;
  logic [3:0]   drain_mask;
  logic         header_valid;
  logic [1:0]   header_fiber;
  logic [31:0]  header_data;
  logic         header_ready;
  logic         sum_valid;
  logic [31:0]  sum_data;
  logic         sum_last;
  logic         sum_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_last;
  logic         result_ready;
  logic         fitter_idle;

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------

  spine_axis_rx u_axis_rx (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .test_mode      (test_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .startup_done   (startup_done),
    .command_valid  (command_valid),
    .command_fiber  (command_fiber),
    .command_ready  (command_ready),
    .register_write (register_write),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .frame_hold     (frame_hold),
    .frame_open     (frame_open),
    .fitter_idle    (fitter_idle),
    .dropped        (dropped),
    .dropped_clear  (dropped_clear)
  );

  spine_regs u_regs (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .test_mode        (test_mode),
    .register_write   (register_write),
    .register_address (packet_address),
    .register_data    (packet_data),
    .weights          (weights),
    .drain_mask       (drain_mask)
  );

  spine_chain u_chain (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .west_up_data    (west_up_data),
    .west_up_valid   (west_up_valid),
    .west_up_credit  (west_up_credit),
    .west_dn_data    (west_dn_data),
    .west_dn_valid   (west_dn_valid),
    .west_dn_credit  (west_dn_credit),
    .east_up_data    (east_up_data),
    .east_up_valid   (east_up_valid),
    .east_up_credit  (east_up_credit),
    .east_dn_data    (east_dn_data),
    .east_dn_valid   (east_dn_valid),
    .east_dn_credit  (east_dn_credit),
    .startup_done    (startup_done),
    .command_valid   (command_valid),
    .command_fiber   (command_fiber),
    .command_address (packet_address),
    .command_data    (packet_data),
    .command_ready   (command_ready),
    .drain_mask      (drain_mask),
    .frame_hold      (frame_hold),
    .frame_open      (frame_open),
    .header_valid    (header_valid),
    .header_fiber    (header_fiber),
    .header_data     (header_data),
    .header_ready    (header_ready),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_last        (sum_last),
    .sum_ready       (sum_ready)
  );

  spine_fitter u_fitter (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .test_mode    (test_mode),
    .weights      (weights),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last),
    .sum_ready    (sum_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_ready (result_ready),
    .idle         (fitter_idle)
  );

  spine_result u_result (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .test_mode     (test_mode),
    .header_valid  (header_valid),
    .header_fiber  (header_fiber),
    .header_data   (header_data),
    .header_ready  (header_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_ready  (result_ready),
    .dropped       (dropped),
    .dropped_clear (dropped_clear),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
