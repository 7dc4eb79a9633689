// -----------------------------------------------------------------------------
// fiber_fir.sv : eight-branch polyphase FIR with split tap sums
// -----------------------------------------------------------------------------
module fiber_fir #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // no clock gate in this unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]          sample,
  input  logic [2:0]           sample_phase,
  input  logic [10:0]          frame_tag,
  input  logic [TAPS*8*16-1:0] coefficients,
  input  logic                 sample_format,
  output logic                 branch_valid,
  output logic [2:0]           branch_index,
  output logic [17:0]          branch_even,
  output logic [17:0]          branch_odd,
  output logic                 branch_last,
  output logic [10:0]          branch_tag
);

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // Entry k holds the sample k + 1 cycles old. The products are formed one
  // cycle after a sample arrives, so tap i reads entry 8i.
  localparam int LINE_LENGTH = 8 * (TAPS - 1) + 1;

  logic [11:0] delay_line [LINE_LENGTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LINE_LENGTH; k++) begin
        delay_line[k] <= '0;
      end
    end else begin
      delay_line[0] <= sample;
      for (int k = 1; k < LINE_LENGTH; k++) begin
        delay_line[k] <= delay_line[k-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient select
  // ---------------------------------------------------------------------------

  logic [15:0] coefficient_table [TAPS][8];
  logic [15:0] tap_coefficient   [TAPS];
  logic [2:0]  select_index;
  logic        select_valid;
  logic [10:0] tag_hold;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      for (int q = 0; q < 8; q++) begin
        coefficient_table[i][q] = coefficients[16*(8*i+7-q) +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        tap_coefficient[i] <= '0;
      end
      select_index <= '0;
      select_valid <= 1'b0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        tap_coefficient[i] <= coefficient_table[i][sample_phase];
      end
      select_index <= sample_phase;
      select_valid <= 1'b1;
    end
  end

  // The tag is held rather than piped, because the next phase 7 comes at
  // least 8 cycles later and the pipeline is shorter than that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_hold <= '0;
    end else if (sample_phase == 3'd7) begin
      tag_hold <= frame_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Even and odd tap sums
  // ---------------------------------------------------------------------------

  // Taps 2, 3, 6 and 7 are subtracted. The products are summed in the same
  // stage, so each sum is one partial-product tree with one carry chain.
  // With sample_format at 1 the samples are offset binary. Bit 11 is
  // inverted at each tap read, as the coefficients act there, so that every
  // product of a shot, its older samples included, uses one format.
  logic [11:0]        tap_sample [TAPS];
  logic signed [27:0] product [TAPS];
  logic signed [29:0] even_sum;
  logic signed [29:0] odd_sum;

  always_comb begin
    even_sum = '0;
    odd_sum  = '0;
    for (int i = 0; i < TAPS; i++) begin
      tap_sample[i] = {delay_line[8*i][11] ^ sample_format, delay_line[8*i][10:0]};
      product[i] = $signed(tap_sample[i]) * $signed(tap_coefficient[i]);
      if (i % 2 == 0) begin
        if ((i / 2) % 2 == 1) begin
          even_sum = even_sum - 30'(product[i]);
        end else begin
          even_sum = even_sum + 30'(product[i]);
        end
      end else begin
        if ((i / 2) % 2 == 1) begin
          odd_sum = odd_sum - 30'(product[i]);
        end else begin
          odd_sum = odd_sum + 30'(product[i]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Branch output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_index <= '0;
      branch_even  <= '0;
      branch_odd   <= '0;
      branch_last  <= 1'b0;
    end else begin
      branch_valid <= select_valid;
      branch_index <= select_index;
      branch_even  <= even_sum[29:12];
      branch_odd   <= odd_sum[29:12];
      branch_last  <= select_valid && select_index == 3'd7;
    end
  end

  assign branch_tag = tag_hold;

endmodule
