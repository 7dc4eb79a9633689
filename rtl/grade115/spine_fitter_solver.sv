// -----------------------------------------------------------------------------
// spine_fitter_solver.sv : shift, peak gain and linewidth of a bin
// -----------------------------------------------------------------------------
module spine_fitter_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [24:0] coefficient_a,
  input  logic signed [24:0] negated_b,
  input  logic signed [24:0] coefficient_c,
  input  logic [4:0]         block_exponent,
  input  logic               zero,
  input  logic               last,
  input  logic [15:0]        residual,
  input  logic               residual_overflow,
  output logic               result_valid,
  output logic [63:0]        result_data,
  output logic               result_last
);

  // ===========================================================================
  // Coefficient checks
  // ===========================================================================

  logic signed [25:0] doubled_c;
  logic               coefficient_bad;

  assign doubled_c       = 26'(coefficient_c) <<< 1;
  assign coefficient_bad = zero || coefficient_c <= 25'sd0 || negated_b < 25'sd0 ||
                           26'(negated_b) >= doubled_c;

  logic signed [24:0] first_a_q;
  logic signed [24:0] first_b_q;
  logic [23:0]        first_c_q;
  logic [4:0]         first_exponent_q;
  logic               first_last_q;
  logic               first_invalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_a_q        <= '0;
      first_b_q        <= '0;
      first_c_q        <= '0;
      first_exponent_q <= '0;
      first_last_q     <= 1'b0;
      first_invalid_q  <= 1'b0;
    end else if (start) begin
      first_a_q        <= coefficient_a;
      first_b_q        <= negated_b;
      first_c_q        <= coefficient_c[23:0];
      first_exponent_q <= block_exponent;
      first_last_q     <= last;
      first_invalid_q  <= coefficient_bad;
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Bits 4 and 3 lie between the last digit and the shift field
  logic        position_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] position;
  /* verilator lint_on UNUSEDSIGNAL */

  spine_fitter_divider #(
    .WIDTH  (25),
    .BITS   (21),
    .STEPS  (3),
    .DIRECT (1'b1)
  ) u_position (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .numerator (negated_b),
    .divisor   (coefficient_c[23:0]),
    .done      (position_done),
    .quotient  (position)
  );

  // ===========================================================================
  // Peak reciprocal gain
  // ===========================================================================

  // b * position is built from the quotient digits one cycle after each
  // leaves the divider, so it is complete one cycle after the shift.
  logic signed [27:0] digit_term;
  logic signed [45:0] term_q;
  logic               peak_ready_q;

  assign digit_term = first_b_q * $signed({1'b0, position[2:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_q       <= '0;
      peak_ready_q <= 1'b0;
    end else begin
      peak_ready_q <= position_done;
      if (start) begin
        term_q <= '0;
      end else begin
        term_q <= (term_q <<< 3) - 46'(digit_term);
      end
    end
  end

  logic signed [26:0] peak;
  logic [4:0]         order;
  logic [23:0]        leading;
  logic               peak_bad;

  assign peak = 27'(first_a_q) + 27'(term_q >>> 20);

  always_comb begin
    order = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (peak[i]) begin
        order = 5'(i);
      end
    end
  end

  assign leading  = 24'd1 << order;
  assign peak_bad = position[20:5] > 16'd57344 || peak <= 27'sd0 ||
                    peak >= 27'($signed({1'b0, first_c_q, 2'b00}));

  logic [15:0] third_shift_q;
  logic [4:0]  third_exponent_q;
  logic [4:0]  third_order_q;
  logic        third_last_q;
  logic        third_invalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_shift_q    <= '0;
      third_exponent_q <= '0;
      third_order_q    <= '0;
      third_last_q     <= 1'b0;
      third_invalid_q  <= 1'b0;
    end else if (peak_ready_q) begin
      third_shift_q    <= position[20:5];
      third_exponent_q <= first_exponent_q;
      third_order_q    <= order;
      third_last_q     <= first_last_q;
      third_invalid_q  <= first_invalid_q || peak_bad;
    end
  end

  // ===========================================================================
  // Gain mantissa and linewidth ratio
  // ===========================================================================

  // The extra step of the two-step divider leaves bit 0 unused
  logic        inverse_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] inverse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ratio_done;
  logic [20:0] ratio;

  spine_fitter_divider #(
    .WIDTH (25),
    .BITS  (14),
    .STEPS (2)
  ) u_inverse (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (peak_ready_q),
    .numerator ({1'b0, leading}),
    .divisor   (peak[23:0]),
    .done      (inverse_done),
    .quotient  (inverse)
  );

  // The 115 MHz grade takes the ratio's digits in radix 8 against prepared
  // multiples, at the restoring divider's cycle count.
  spine_fitter_ratio #(
    .WIDTH (26),
    .BITS  (21)
  ) u_ratio (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (peak_ready_q),
    .numerator (peak[25:0]),
    .divisor   ({first_c_q, 1'b0}),
    .done      (ratio_done),
    .quotient  (ratio)
  );

  // ===========================================================================
  // Gain field
  // ===========================================================================

  logic              power_of_two;
  logic signed [6:0] gain_exponent;
  logic [15:0]       gain;
  logic              gain_bad;
  logic              quotients_done;

  assign power_of_two   = inverse[13];
  assign gain_exponent  = $signed({2'b00, third_exponent_q}) + 7'sd19 + $signed({6'd0, power_of_two}) -
                          $signed({2'b00, third_order_q});
  assign gain_bad       = gain_exponent < 7'sd0 || gain_exponent > 7'sd31;
  assign gain           = {gain_exponent[4:0], power_of_two ? 11'd0 : inverse[11:1]};
  assign quotients_done = inverse_done && ratio_done;

  logic [15:0] fourth_shift_q;
  logic [15:0] fourth_gain_q;
  logic [15:0] fourth_residual_q;
  logic        fourth_last_q;
  logic        fourth_invalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_shift_q    <= '0;
      fourth_gain_q     <= '0;
      fourth_residual_q <= '0;
      fourth_last_q     <= 1'b0;
      fourth_invalid_q  <= 1'b0;
    end else if (quotients_done) begin
      fourth_shift_q    <= third_shift_q;
      fourth_gain_q     <= gain;
      fourth_residual_q <= residual;
      fourth_last_q     <= third_last_q;
      fourth_invalid_q  <= third_invalid_q || gain_bad || residual_overflow;
    end
  end

  // ===========================================================================
  // Linewidth
  // ===========================================================================

  logic        root_done;
  logic [15:0] root;

  spine_fitter_sqrt u_linewidth (
    .clk   (clk),
    .rst_n (rst_n),
    .start (quotients_done),
    .ratio (ratio),
    .done  (root_done),
    .root  (root)
  );

  // ===========================================================================
  // Result word
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
      result_last  <= 1'b0;
    end else begin
      result_valid <= root_done;
      if (root_done) begin
        result_data <= fourth_invalid_q ? {64{1'b1}} : {fourth_shift_q, fourth_gain_q, root, fourth_residual_q};
        result_last <= fourth_last_q;
      end
    end
  end

endmodule
