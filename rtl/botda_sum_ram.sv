// -----------------------------------------------------------------------------
// botda_sum_ram.sv : 1024x32 two-port sum bank, port A reads, port B writes
// -----------------------------------------------------------------------------
module botda_sum_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data
);

  logic        port_a_enable;
  logic        port_b_enable;
  logic [31:0] port_b_unused;

  // memory enables held low during scan shift
  assign port_a_enable = read_enable & ~test_mode;
  assign port_b_enable = write_enable & ~test_mode;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (port_a_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (port_b_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
