// -----------------------------------------------------------------------------
// spine_fitter_residual.sv : squared misfit of the parabola over a bin
// -----------------------------------------------------------------------------
module spine_fitter_residual (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        aligned,
  input  logic               start,
  input  logic signed [24:0] coefficient_a,
  input  logic signed [24:0] negated_b,
  input  logic signed [24:0] coefficient_c,
  input  logic [4:0]         block_exponent,
  output logic [15:0]        residual,
  output logic               overflow
);

  // ===========================================================================
  // Reciprocal delay line
  // ===========================================================================

  // Tone k leaves the aligner 10 cycles before its fit value is ready
  localparam int DELAY = 10;

  logic [15:0] line_q [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        line_q[i] <= '0;
      end
    end else begin
      line_q[0] <= aligned;
      for (int i = 1; i < DELAY; i++) begin
        line_q[i] <= line_q[i - 1];
      end
    end
  end

  // ===========================================================================
  // Fit values by forward differences
  // ===========================================================================

  logic               active_q;
  logic [2:0]         tone_q;
  logic [4:0]         exponent_q;
  logic signed [31:0] fit_q;
  logic signed [29:0] difference_q;
  logic signed [24:0] curvature_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      tone_q       <= '0;
      exponent_q   <= '0;
      fit_q        <= '0;
      difference_q <= '0;
      curvature_q  <= '0;
    end else if (start) begin
      active_q     <= 1'b1;
      tone_q       <= '0;
      exponent_q   <= block_exponent;
      fit_q        <= 32'(coefficient_a) <<< 4;
      difference_q <= 30'(coefficient_c) - (30'(negated_b) <<< 3);
      curvature_q  <= coefficient_c;
    end else if (active_q) begin
      active_q     <= tone_q != 3'd7;
      tone_q       <= tone_q + 3'd1;
      fit_q        <= fit_q + 32'(difference_q);
      difference_q <= difference_q + (30'(curvature_q) <<< 1);
    end
  end

  // ===========================================================================
  // Tone errors
  // ===========================================================================

  logic signed [32:0] error;
  logic signed [24:0] rounded;

  assign error   = $signed(33'({line_q[DELAY - 1], 8'h80})) - 33'(fit_q);
  assign rounded = 25'(error >>> 8);

  logic               error_valid_q;
  logic               error_first_q;
  logic               error_last_q;
  logic               error_overflow_q;
  logic signed [15:0] error_q;
  logic [4:0]         final_exponent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q    <= 1'b0;
      error_first_q    <= 1'b0;
      error_last_q     <= 1'b0;
      error_overflow_q <= 1'b0;
      error_q          <= '0;
      final_exponent_q <= '0;
    end else begin
      error_valid_q    <= active_q;
      error_first_q    <= tone_q == 3'd0;
      error_last_q     <= active_q && tone_q == 3'd7;
      error_overflow_q <= rounded > 25'sd32767 || rounded < -25'sd32767;
      error_q          <= rounded[15:0];
      if (active_q && tone_q == 3'd7) begin
        final_exponent_q <= exponent_q;
      end
    end
  end

  // ===========================================================================
  // Squares and their sum
  // ===========================================================================

  logic [29:0] square;

  assign square = error_q * error_q;

  logic        square_valid_q;
  logic        square_first_q;
  logic        square_last_q;
  logic        square_overflow_q;
  logic [29:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q    <= 1'b0;
      square_first_q    <= 1'b0;
      square_last_q     <= 1'b0;
      square_overflow_q <= 1'b0;
      square_q          <= '0;
    end else begin
      square_valid_q    <= error_valid_q;
      square_first_q    <= error_first_q;
      square_last_q     <= error_last_q;
      square_overflow_q <= error_overflow_q;
      square_q          <= square;
    end
  end

  logic [32:0] total_q;
  logic        total_overflow_q;
  logic        total_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q          <= '0;
      total_overflow_q <= 1'b0;
      total_done_q     <= 1'b0;
    end else begin
      total_done_q <= square_last_q;
      if (square_valid_q) begin
        total_q          <= (square_first_q ? 33'd0 : total_q) + 33'(square_q);
        total_overflow_q <= (total_overflow_q && !square_first_q) || square_overflow_q;
      end
    end
  end

  // ===========================================================================
  // Residual field
  // ===========================================================================

  // Only the nine bits below the leading one are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  position;
  logic [6:0]  field_exponent;

  always_comb begin
    position = 6'd0;
    for (int i = 1; i < 33; i++) begin
      if (total_q[i]) begin
        position = 6'(i);
      end
    end
  end

  assign normalized     = total_q << (6'd32 - position);
  assign field_exponent = 7'd64 + 7'(position) - {1'b0, final_exponent_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      overflow <= 1'b0;
    end else if (total_done_q) begin
      residual <= (total_q == 33'd0) ? 16'd0 : {field_exponent, normalized[31:23]};
      overflow <= total_overflow_q;
    end
  end

endmodule
