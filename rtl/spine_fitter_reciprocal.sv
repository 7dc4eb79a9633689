// -----------------------------------------------------------------------------
// spine_fitter_reciprocal.sv : pipelined sum reciprocal, seed and Newton step
// -----------------------------------------------------------------------------
module spine_fitter_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_sum,
  input  logic [2:0]  in_tone,
  input  logic        in_last,
  output logic        out_valid,
  output logic [14:0] out_value,
  output logic [4:0]  out_exponent,
  output logic        out_zero,
  output logic [2:0]  out_tone,
  output logic        out_last
);

  // ===========================================================================
  // Normalization
  // ===========================================================================

  // The mantissa keeps the 15 bits below the leading one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  exponent;

  always_comb begin
    exponent = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (in_sum[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign normalized = in_sum << (5'd31 - exponent);

  logic        norm_valid_q;
  logic [14:0] norm_mantissa_q;
  logic [4:0]  norm_exponent_q;
  logic        norm_zero_q;
  logic [2:0]  norm_tone_q;
  logic        norm_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid_q    <= 1'b0;
      norm_mantissa_q <= '0;
      norm_exponent_q <= '0;
      norm_zero_q     <= 1'b0;
      norm_tone_q     <= '0;
      norm_last_q     <= 1'b0;
    end else begin
      norm_valid_q    <= in_valid;
      norm_mantissa_q <= normalized[30:16];
      norm_exponent_q <= exponent;
      norm_zero_q     <= in_sum == 32'd0;
      norm_tone_q     <= in_tone;
      norm_last_q     <= in_last;
    end
  end

  // ===========================================================================
  // Seed and error term
  // ===========================================================================

  logic [7:0]  seed_low;
  logic [8:0]  seed;
  logic [24:0] product;
  logic [10:0] error;

  // |2^24 - m r0| stays below 2^17, so bits 17 to 7 hold the signed error
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  spine_fitter_seed u_seed (
    .index (norm_mantissa_q[14:8]),
    .seed  (seed_low)
  );

  assign seed       = {1'b1, seed_low};
  assign product    = {1'b1, norm_mantissa_q} * seed;
  assign difference = 25'h100_0000 - product;
  assign error      = difference[17:7];

  logic        seed_valid_q;
  logic [7:0]  seed_q;
  logic [10:0] error_q;
  logic [4:0]  seed_exponent_q;
  logic        seed_zero_q;
  logic [2:0]  seed_tone_q;
  logic        seed_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_q    <= 1'b0;
      seed_q          <= '0;
      error_q         <= '0;
      seed_exponent_q <= '0;
      seed_zero_q     <= 1'b0;
      seed_tone_q     <= '0;
      seed_last_q     <= 1'b0;
    end else begin
      seed_valid_q    <= norm_valid_q;
      seed_q          <= seed_low;
      error_q         <= error;
      seed_exponent_q <= norm_exponent_q;
      seed_zero_q     <= norm_zero_q;
      seed_tone_q     <= norm_tone_q;
      seed_last_q     <= norm_last_q;
    end
  end

  // ===========================================================================
  // Newton step
  // ===========================================================================

  // The result lies in 2^15 to 2^16 - 1, so its leading one is implied
  logic signed [20:0] correction;
  logic        [14:0] value;

  assign correction = $signed({1'b0, 1'b1, seed_q}) * $signed(error_q);
  assign value      = {seed_q, 7'd0} + 15'(correction >>> 10);

  assign out_valid    = seed_valid_q;
  assign out_value    = value;
  assign out_exponent = seed_exponent_q;
  assign out_zero     = seed_zero_q;
  assign out_tone     = seed_tone_q;
  assign out_last     = seed_last_q;

endmodule
