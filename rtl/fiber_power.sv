// -----------------------------------------------------------------------------
// fiber_power.sv : tone power with scale and saturation
// -----------------------------------------------------------------------------
module fiber_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  scale,
  input  logic        tone_valid,
  input  logic [2:0]  tone_index,
  input  logic [22:0] tone_re,
  input  logic [22:0] tone_im,
  input  logic        tone_last,
  input  logic [10:0] tone_tag,
  output logic        power_valid,
  output logic [2:0]  power_tone,
  output logic [19:0] power,
  output logic        power_last,
  output logic [10:0] power_tag
);

  // ---------------------------------------------------------------------------
  // Sum of squares
  // ---------------------------------------------------------------------------

  // Both squares and their sum form one partial-product tree, which fits a
  // stage at the slow corner.
  logic [45:0] energy;
  logic        energy_valid;
  logic [2:0]  energy_tone;
  logic        energy_last;
  logic [10:0] energy_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy       <= '0;
      energy_valid <= 1'b0;
      energy_tone  <= '0;
      energy_last  <= 1'b0;
      energy_tag   <= '0;
    end else begin
      energy       <= 46'($signed(tone_re) * $signed(tone_re)) + 46'($signed(tone_im) * $signed(tone_im));
      energy_valid <= tone_valid;
      energy_tone  <= tone_index;
      energy_last  <= tone_last;
      energy_tag   <= tone_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Scale and saturate
  // ---------------------------------------------------------------------------

  logic [45:0] shifted;

  assign shifted = energy >> scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power       <= '0;
      power_valid <= 1'b0;
      power_tone  <= '0;
      power_last  <= 1'b0;
      power_tag   <= '0;
    end else begin
      power       <= (|shifted[45:20]) ? 20'hFFFFF : shifted[19:0];
      power_valid <= energy_valid;
      power_tone  <= energy_tone;
      power_last  <= energy_last;
      power_tag   <= energy_tag;
    end
  end

endmodule
