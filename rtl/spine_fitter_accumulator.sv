// -----------------------------------------------------------------------------
// spine_fitter_accumulator.sv : bin buffer, block alignment and weighted sums
// -----------------------------------------------------------------------------
module spine_fitter_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [383:0]       weights,
  input  logic               in_valid,
  input  logic [14:0]        in_value,
  input  logic [4:0]         in_exponent,
  input  logic               in_zero,
  input  logic [2:0]         in_tone,
  input  logic               in_last,
  output logic [15:0]        aligned,
  output logic               done,
  output logic signed [24:0] coefficient_a,
  output logic signed [24:0] negated_b,
  output logic signed [24:0] coefficient_c,
  output logic [4:0]         block_exponent,
  output logic               zero,
  output logic               last
);

  // ===========================================================================
  // Bin buffer
  // ===========================================================================

  logic [14:0] value_q    [8];
  logic [4:0]  exponent_q [8];
  logic [4:0]  running_q;
  logic        running_zero_q;
  logic [4:0]  least;
  logic        complete;

  assign least    = (in_tone == 3'd0 || in_exponent < running_q) ? in_exponent : running_q;
  assign complete = in_valid && in_tone == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        value_q[k]    <= '0;
        exponent_q[k] <= '0;
      end
      running_q      <= '0;
      running_zero_q <= 1'b0;
    end else if (in_valid) begin
      value_q[in_tone]    <= in_value;
      exponent_q[in_tone] <= in_exponent;
      running_q           <= least;
      running_zero_q      <= in_zero || (running_zero_q && in_tone != 3'd0);
    end
  end

  // ===========================================================================
  // Read sequence
  // ===========================================================================

  // Reads start the cycle after the eighth write and keep pace with the next
  // bin's writes, so entry k is always read before it is overwritten.
  logic [4:0] bin_exponent_q;
  logic       bin_zero_q;
  logic       bin_last_q;
  logic       reading_q;
  logic [2:0] read_tone_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_exponent_q <= '0;
      bin_zero_q     <= 1'b0;
      bin_last_q     <= 1'b0;
      reading_q      <= 1'b0;
      read_tone_q    <= '0;
    end else if (complete) begin
      bin_exponent_q <= least;
      bin_zero_q     <= in_zero || running_zero_q;
      bin_last_q     <= in_last;
      reading_q      <= 1'b1;
      read_tone_q    <= '0;
    end else if (reading_q) begin
      reading_q      <= read_tone_q != 3'd7;
      read_tone_q    <= read_tone_q + 3'd1;
    end
  end

  // ===========================================================================
  // Alignment
  // ===========================================================================

  logic [4:0]  distance;
  logic [15:0] shifted;

  assign distance = exponent_q[read_tone_q] - bin_exponent_q;
  assign shifted  = {1'b1, value_q[read_tone_q]} >> distance;

  logic        align_valid_q;
  logic [15:0] align_value_q;
  logic [2:0]  align_tone_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
      align_value_q <= '0;
      align_tone_q  <= '0;
    end else begin
      align_valid_q <= reading_q;
      align_value_q <= shifted;
      align_tone_q  <= read_tone_q;
    end
  end

  assign aligned = align_value_q;

  // ===========================================================================
  // Products
  // ===========================================================================

  logic signed [15:0] weight_a;
  logic signed [15:0] weight_b;
  logic signed [15:0] weight_c;

  assign weight_a = weights[16 * align_tone_q +: 16];
  assign weight_b = weights[128 + 16 * align_tone_q +: 16];
  assign weight_c = weights[256 + 16 * align_tone_q +: 16];

  logic signed [16:0] multiplicand;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [31:0] product_c;

  assign multiplicand = $signed({1'b0, align_value_q});
  assign product_a    = multiplicand * weight_a;
  assign product_b    = multiplicand * weight_b;
  assign product_c    = multiplicand * weight_c;

  logic               product_valid_q;
  logic               product_first_q;
  logic               product_last_q;
  logic signed [31:0] product_a_q;
  logic signed [31:0] product_b_q;
  logic signed [31:0] product_c_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      product_a_q     <= '0;
      product_b_q     <= '0;
      product_c_q     <= '0;
    end else begin
      product_valid_q <= align_valid_q;
      product_first_q <= align_tone_q == 3'd0;
      product_last_q  <= align_valid_q && align_tone_q == 3'd7;
      product_a_q     <= product_a;
      product_b_q     <= product_b;
      product_c_q     <= product_c;
    end
  end

  // ===========================================================================
  // Weighted sums
  // ===========================================================================

  // The sum for b is kept negated and starts at 1023, so that its top bits
  // give -b exactly as the floor of the positive sum would give b.
  logic signed [34:0] sum_a_q;
  logic signed [34:0] sum_b_q;
  logic signed [34:0] sum_c_q;
  logic               done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a_q <= '0;
      sum_b_q <= '0;
      sum_c_q <= '0;
      done_q  <= 1'b0;
    end else begin
      done_q <= product_last_q;
      if (product_valid_q) begin
        sum_a_q <= (product_first_q ? 35'sd0 : sum_a_q) + 35'(product_a_q);
        sum_b_q <= (product_first_q ? 35'sd1023 : sum_b_q) - 35'(product_b_q);
        sum_c_q <= (product_first_q ? 35'sd0 : sum_c_q) + 35'(product_c_q);
      end
    end
  end

  assign done          = done_q;
  assign coefficient_a = 25'(sum_a_q >>> 10);
  assign negated_b     = 25'(sum_b_q >>> 10);
  assign coefficient_c = 25'(sum_c_q >>> 10);

  // ===========================================================================
  // Bin flags
  // ===========================================================================

  // The read of tone 7 is the last use of the bin registers before the next
  // bin may replace them, so the flags are copied there for the solver.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_exponent <= '0;
      zero           <= 1'b0;
      last           <= 1'b0;
    end else if (reading_q && read_tone_q == 3'd7) begin
      block_exponent <= bin_exponent_q;
      zero           <= bin_zero_q;
      last           <= bin_last_q;
    end
  end

endmodule
