// -----------------------------------------------------------------------------
// fiber_regs.sv : partition configuration registers
// -----------------------------------------------------------------------------
module fiber_regs #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 write_valid,
  input  logic [10:0]          write_address,
  input  logic [15:0]          write_data,
  output logic [8:0]           last_bin,
  output logic [11:0]          shots,
  output logic [4:0]           scale,
  output logic [TAPS*8*16-1:0] coefficients,
  output logic                 end_window,
  output logic                 config_written,
  output logic                 sample_format
);

  localparam int COEFS = 8 * TAPS;

  localparam logic [10:0] ADDRESS_BINS    = 11'h000;
  localparam logic [10:0] ADDRESS_SHOTS   = 11'h001;
  localparam logic [10:0] ADDRESS_SCALE   = 11'h002;
  localparam logic [10:0] ADDRESS_CONTROL = 11'h003;
  localparam logic [10:0] ADDRESS_FORMAT  = 11'h004;

  logic        write_last_bin;
  logic        write_shots;
  logic        write_scale;
  logic        write_control;
  logic        write_coef;
  logic        write_format;
  logic        format_q;
  logic [8:0]  last_bin_q;
  logic [11:0] shots_q;
  logic [4:0]  scale_q;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign write_last_bin = write_valid & (write_address == ADDRESS_BINS);
  assign write_shots    = write_valid & (write_address == ADDRESS_SHOTS);
  assign write_scale    = write_valid & (write_address == ADDRESS_SCALE);
  assign write_control  = write_valid & (write_address == ADDRESS_CONTROL);
  assign write_coef     = write_valid & (write_address[10:6] == 5'b00001) & (32'(write_address[5:0]) < COEFS);
  assign write_format   = write_valid & (write_address == ADDRESS_FORMAT);

  assign end_window     = write_control & write_data[0];
  assign config_written = write_coef | write_scale | write_format;

  // ---------------------------------------------------------------------------
  // Window and power settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bin_q <= 9'd511;
      shots_q    <= 12'd4095;
      scale_q    <= '0;
    end else begin
      if (write_last_bin) begin
        last_bin_q <= write_data[8:0];
      end

      if (write_shots) begin
        shots_q <= write_data[11:0];
      end

      if (write_scale) begin
        scale_q <= write_data[4:0];
      end
    end
  end

  // Sample format, from release 1.2: 1 selects offset binary. The register
  // has its own address because the registers are write-only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_q <= 1'b0;
    end else if (write_format) begin
      format_q <= write_data[0];
    end
  end

  assign sample_format = format_q;

  assign last_bin = last_bin_q;
  assign shots    = shots_q;
  assign scale    = scale_q;

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  // one gate per coefficient keeps enable muxes off the flops
  for (genvar n = 0; n < COEFS; n++) begin : g_coef
    logic        coef_clk;
    logic [15:0] coef_q;

    botda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_coef & (write_address[5:0] == 6'(n))),
      .test_mode (test_mode),
      .gated_clk (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q <= '0;
      end else begin
        coef_q <= write_data;
      end
    end

    assign coefficients[16*n+:16] = coef_q;
  end

endmodule
