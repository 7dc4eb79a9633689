// -----------------------------------------------------------------------------
// botda_sum_ram.sv : 1024x64 single-port sum bank
// -----------------------------------------------------------------------------
module botda_sum_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data
);

  logic       port_read;
  logic       port_write;
  logic [9:0] port_address;

  // memory enables held low during scan shift
  assign port_read    = read_enable & ~test_mode;
  assign port_write   = write_enable & ~test_mode;
  assign port_address = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (port_read | port_write),
    .A_WEN       (port_write),
    .A_REN       (port_read),
    .A_ADDR      (port_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
