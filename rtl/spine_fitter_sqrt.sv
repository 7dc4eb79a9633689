// -----------------------------------------------------------------------------
// spine_fitter_sqrt.sv : digit-by-digit square root of the linewidth ratio
// -----------------------------------------------------------------------------
module spine_fitter_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [20:0] ratio,
  output logic        done,
  output logic [15:0] root
);

  // The radicand is ratio * 2^11, a 32-bit number whose low 11 bits are 0

  logic [16:0] radicand_q;
  logic [18:0] remainder_q;
  logic [15:0] root_q;
  logic [2:0]  count_q;
  logic        active_q;
  logic        done_q;

  // ===========================================================================
  // Two root bits a cycle
  // ===========================================================================

  // The start cycle takes the first two bits straight from the input, so
  // the root is complete eight cycles after the start.
  logic [3:0]  digits;
  logic [18:0] remainder_in;
  logic [15:0] root_in;
  logic [18:0] remainder_step [3];
  logic [15:0] root_step      [3];
  logic [18:0] widened        [2];
  logic [19:0] difference     [2];

  assign digits       = start ? ratio[20:17] : radicand_q[16:13];
  assign remainder_in = start ? 19'd0 : remainder_q;
  assign root_in      = start ? 16'd0 : root_q;

  always_comb begin
    remainder_step[0] = remainder_in;
    root_step[0]      = root_in;
    for (int i = 0; i < 2; i++) begin
      widened[i]    = {remainder_step[i][16:0], digits[3 - 2 * i -: 2]};
      difference[i] = {1'b0, widened[i]} - {2'b00, root_step[i], 2'b01};
      if (difference[i][19]) begin
        remainder_step[i + 1] = widened[i];
        root_step[i + 1]      = {root_step[i][14:0], 1'b0};
      end else begin
        remainder_step[i + 1] = difference[i][18:0];
        root_step[i + 1]      = {root_step[i][14:0], 1'b1};
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand_q  <= '0;
      remainder_q <= '0;
      root_q      <= '0;
      count_q     <= '0;
      active_q    <= 1'b0;
      done_q      <= 1'b0;
    end else if (start) begin
      radicand_q  <= ratio[16:0];
      remainder_q <= remainder_step[2];
      root_q      <= root_step[2];
      count_q     <= '0;
      active_q    <= 1'b1;
      done_q      <= 1'b0;
    end else if (active_q) begin
      radicand_q  <= radicand_q << 4;
      remainder_q <= remainder_step[2];
      root_q      <= root_step[2];
      count_q     <= count_q + 3'd1;
      active_q    <= count_q != 3'd6;
      done_q      <= count_q == 3'd6;
    end else begin
      done_q      <= 1'b0;
    end
  end

  assign done = done_q;
  assign root = root_q;

endmodule
