// -----------------------------------------------------------------------------
// spine_fitter.sv : Lorentzian gain fitter of the spine
// -----------------------------------------------------------------------------
module spine_fitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [383:0] weights,
  input  logic         sum_valid,
  input  logic [31:0]  sum_data,
  input  logic         sum_last,
  output logic         sum_ready,
  output logic         result_valid,
  output logic [63:0]  result_data,
  output logic         result_last,
  input  logic         result_ready,
  output logic         idle
);

  // ===========================================================================
  // Flow control and clock gate
  // ===========================================================================

  // A result that waits at the output holds the whole pipeline still through
  // the clock gate, and the sums wait upstream meanwhile.
  logic [3:0] bins_q;
  logic [2:0] tone_q;
  logic       advance;
  logic       gate_enable;
  logic       gated_clk;

  assign advance     = !(result_valid && !result_ready);
  assign sum_ready   = advance;
  assign gate_enable = advance && (sum_valid || bins_q != 4'd0);
  assign idle        = bins_q == 4'd0;

  botda_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Bins from their first sum until their result is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_q <= '0;
    end else begin
      bins_q <= bins_q + 4'(sum_valid && advance && tone_q == 3'd0) - 4'(result_valid && result_ready);
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  // The gated clock only runs while sum_ready is high, so every sum seen
  // here is accepted.
  logic        input_valid_q;
  logic [31:0] input_sum_q;
  logic [2:0]  input_tone_q;
  logic        input_last_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_sum_q   <= '0;
      input_tone_q  <= '0;
      input_last_q  <= 1'b0;
      tone_q        <= '0;
    end else begin
      input_valid_q <= sum_valid;
      if (sum_valid) begin
        input_sum_q  <= sum_data;
        input_tone_q <= tone_q;
        input_last_q <= sum_last;
        tone_q       <= tone_q + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Datapath
  // ===========================================================================

  logic               reciprocal_valid;
  logic [14:0]        reciprocal_value;
  logic [4:0]         reciprocal_exponent;
  logic               reciprocal_zero;
  logic [2:0]         reciprocal_tone;
  logic               reciprocal_last;

  spine_fitter_reciprocal u_reciprocal (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (input_valid_q),
    .in_sum       (input_sum_q),
    .in_tone      (input_tone_q),
    .in_last      (input_last_q),
    .out_valid    (reciprocal_valid),
    .out_value    (reciprocal_value),
    .out_exponent (reciprocal_exponent),
    .out_zero     (reciprocal_zero),
    .out_tone     (reciprocal_tone),
    .out_last     (reciprocal_last)
  );

  logic [15:0]        aligned;
  logic               coefficients_done;
  logic signed [24:0] coefficient_a;
  logic signed [24:0] negated_b;
  logic signed [24:0] coefficient_c;
  logic [4:0]         block_exponent;
  logic               bin_zero;
  logic               bin_last;

  spine_fitter_accumulator u_accumulator (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .weights        (weights),
    .in_valid       (reciprocal_valid),
    .in_value       (reciprocal_value),
    .in_exponent    (reciprocal_exponent),
    .in_zero        (reciprocal_zero),
    .in_tone        (reciprocal_tone),
    .in_last        (reciprocal_last),
    .aligned        (aligned),
    .done           (coefficients_done),
    .coefficient_a  (coefficient_a),
    .negated_b      (negated_b),
    .coefficient_c  (coefficient_c),
    .block_exponent (block_exponent),
    .zero           (bin_zero),
    .last           (bin_last)
  );

  logic [15:0] residual;
  logic        residual_overflow;

  spine_fitter_residual u_residual (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .aligned        (aligned),
    .start          (coefficients_done),
    .coefficient_a  (coefficient_a),
    .negated_b      (negated_b),
    .coefficient_c  (coefficient_c),
    .block_exponent (block_exponent),
    .residual       (residual),
    .overflow       (residual_overflow)
  );

  spine_fitter_solver u_solver (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (coefficients_done),
    .coefficient_a     (coefficient_a),
    .negated_b         (negated_b),
    .coefficient_c     (coefficient_c),
    .block_exponent    (block_exponent),
    .zero              (bin_zero),
    .last              (bin_last),
    .residual          (residual),
    .residual_overflow (residual_overflow),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_last       (result_last)
  );

endmodule
