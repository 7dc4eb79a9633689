// -----------------------------------------------------------------------------
// spine_regs.sv : fitter weights and drain mask
// -----------------------------------------------------------------------------
module spine_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         register_write,
  input  logic [8:0]   register_address,
  input  logic [15:0]  register_data,
  output logic [383:0] weights,
  output logic [3:0]   drain_mask
);

  // -------------------------------------------------------------------------
  // Weights WA, WB, WC
  // -------------------------------------------------------------------------

  // Each word has its own clock gate, so the weight flops need no load
  // multiplexer. WA(k), WB(k) and WC(k) sit at addresses k, 8 + k and 16 + k,
  // which is also their position on the weights bus.
  for (genvar word = 0; word < 24; word++) begin : g_weight
    logic        gated_clk;
    logic [15:0] weight_q;

    botda_clock_gate u_gate (
      .clk       (clk),
      .enable    (register_write && register_address == 9'(word)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q <= '0;
      end else begin
        weight_q <= register_data;
      end
    end

    assign weights[16*word +: 16] = weight_q;
  end

  // -------------------------------------------------------------------------
  // DRAIN_MASK
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_mask <= 4'hF;
    end else if (register_write && register_address == 9'h018) begin
      drain_mask <= register_data[3:0];
    end
  end

endmodule
