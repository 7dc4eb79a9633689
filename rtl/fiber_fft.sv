// -----------------------------------------------------------------------------
// fiber_fft.sv : twiddle and streaming eight-point FFT
// -----------------------------------------------------------------------------
module fiber_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        branch_valid,
  input  logic [2:0]  branch_index,
  input  logic [17:0] branch_even,
  input  logic [17:0] branch_odd,
  input  logic        branch_last,
  input  logic [10:0] branch_tag,
  output logic        tone_valid,
  output logic [2:0]  tone_index,
  output logic [22:0] tone_re,
  output logic [22:0] tone_im,
  output logic        tone_last,
  output logic [10:0] tone_tag
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // C(n) = round(16384 cos(2 pi n / 32)) and S(n) = round(16384 sin(2 pi n / 32)),
  // with the sum and difference for a three-multiply rotation, indexed by
  // branch q = 7 - n. No value lies near a rounding tie.
  localparam logic signed [16:0] COSINE            [8] = '{17'sd3196,   17'sd6270,  17'sd9102,  17'sd11585,
                                                           17'sd13623,  17'sd15137, 17'sd16069, 17'sd16384};
  localparam logic signed [16:0] COSINE_PLUS_SINE  [8] = '{17'sd19265,  17'sd21407, 17'sd22725, 17'sd23170,
                                                           17'sd22725,  17'sd21407, 17'sd19265, 17'sd16384};
  localparam logic signed [16:0] COSINE_MINUS_SINE [8] = '{-17'sd12873, -17'sd8867, -17'sd4521, 17'sd0,
                                                           17'sd4521,   17'sd8867,  17'sd12873, 17'sd16384};

  // round(16384 cos(pi / 4))
  localparam logic signed [15:0] ROOT_HALF = 16'sd11585;

  // A(r) is Z(p) with p the bit reverse of r, and Z(p) is tone 2p for p < 4
  // and tone 2(7 - p) + 1 otherwise.
  localparam logic [2:0] TONE_OF_SLOT [8] = '{3'd0, 3'd7, 3'd4, 3'd3, 3'd2, 3'd5, 3'd6, 3'd1};

  // ---------------------------------------------------------------------------
  // Frame check
  // ---------------------------------------------------------------------------

  // A frame counts only when branches 0 to 7 arrive on consecutive cycles.
  logic        run_intact;
  logic [2:0]  previous_index;
  logic        in_sequence;
  logic        frame_complete;
  logic [10:0] tag_hold;

  assign in_sequence    = branch_valid && (branch_index == 3'd0 ||
                                           (run_intact && branch_index == previous_index + 3'd1));
  assign frame_complete = in_sequence && branch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_intact     <= 1'b0;
      previous_index <= '0;
      tag_hold       <= '0;
    end else begin
      run_intact     <= in_sequence;
      previous_index <= branch_index;
      if (frame_complete) begin
        tag_hold <= branch_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle
  // ---------------------------------------------------------------------------

  // With a = u(7 - n) and b = -u(15 - n), C (a + b) is shared by both parts:
  // the real part adds b (C - S) back and the imaginary part takes a (C + S) away.
  logic signed [18:0] pair_sum;
  logic signed [35:0] shared;
  logic signed [35:0] real_term;
  logic signed [35:0] imaginary_term;
  // fraction bits fall to the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] rotated_re;
  logic signed [35:0] rotated_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] z_re;
  logic signed [19:0] z_im;
  logic               z_valid;
  logic [2:0]         z_index;
  logic               z_complete;

  assign pair_sum       = 19'(signed'(branch_even)) - 19'(signed'(branch_odd));
  assign shared         = 36'(COSINE[branch_index] * pair_sum);
  assign real_term      = 36'(COSINE_MINUS_SINE[branch_index] * signed'(branch_odd));
  assign imaginary_term = 36'(COSINE_PLUS_SINE[branch_index] * signed'(branch_even));
  assign rotated_re     = shared + real_term;
  assign rotated_im     = shared - imaginary_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re       <= '0;
      z_im       <= '0;
      z_valid    <= 1'b0;
      z_index    <= '0;
      z_complete <= 1'b0;
    end else begin
      z_re       <= rotated_re[33:14];
      z_im       <= rotated_im[33:14];
      z_valid    <= branch_valid;
      z_index    <= branch_index;
      z_complete <= frame_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, span 4
  // ---------------------------------------------------------------------------

  // Inputs arrive as n = 7 down to 0, so the later input of a pair has the
  // lower index and every difference is the current input minus the stored one.
  // The slot of an output counts from the first sum of a frame and restarts
  // only there. A frame cut short by a trigger then cannot truncate the flush
  // of the complete frame before it.
  logic signed [20:0] delay1_re [4];
  logic signed [20:0] delay1_im [4];
  logic               butterfly1;
  logic signed [20:0] sum1_re;
  logic signed [20:0] sum1_im;
  logic signed [20:0] difference1_re;
  logic signed [20:0] difference1_im;
  logic signed [20:0] e_re;
  logic signed [20:0] e_im;
  logic [2:0]         e_slot;
  logic               e_complete;

  assign butterfly1     = z_valid && z_index[2];
  assign sum1_re        = 21'(z_re) + delay1_re[3];
  assign sum1_im        = 21'(z_im) + delay1_im[3];
  assign difference1_re = 21'(z_re) - delay1_re[3];
  assign difference1_im = 21'(z_im) - delay1_im[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        delay1_re[k] <= '0;
        delay1_im[k] <= '0;
      end
      e_re       <= '0;
      e_im       <= '0;
      e_slot     <= '0;
      e_complete <= 1'b0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        delay1_re[k] <= delay1_re[k-1];
        delay1_im[k] <= delay1_im[k-1];
      end
      if (butterfly1) begin
        delay1_re[0] <= difference1_re;
        delay1_im[0] <= difference1_im;
        e_re         <= sum1_re;
        e_im         <= sum1_im;
      end else begin
        delay1_re[0] <= 21'(z_re);
        delay1_im[0] <= 21'(z_im);
        e_re         <= delay1_re[3];
        e_im         <= delay1_im[3];
      end
      if (z_valid && z_index == 3'd4) begin
        e_slot <= '0;
      end else begin
        e_slot <= e_slot + 3'd1;
      end
      e_complete <= z_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1 twiddle
  // ---------------------------------------------------------------------------

  // Slots 4 to 7 carry the differences of n = 3 down to 0. Factors of
  // W8^1 and W8^3 are added before the multiply by K.
  logic signed [21:0] turn_re;
  logic signed [21:0] turn_im;
  logic               turn_scaled;
  logic [2:0]         turn_slot;
  logic               turn_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_re       <= '0;
      turn_im       <= '0;
      turn_scaled   <= 1'b0;
      turn_slot     <= '0;
      turn_complete <= 1'b0;
    end else begin
      case (e_slot)
        3'd4: begin
          turn_re     <= 22'(e_im) - 22'(e_re);
          turn_im     <= -22'(e_re) - 22'(e_im);
          turn_scaled <= 1'b1;
        end
        3'd5: begin
          turn_re     <= 22'(e_im);
          turn_im     <= -22'(e_re);
          turn_scaled <= 1'b0;
        end
        3'd6: begin
          turn_re     <= 22'(e_re) + 22'(e_im);
          turn_im     <= 22'(e_im) - 22'(e_re);
          turn_scaled <= 1'b1;
        end
        default: begin
          turn_re     <= 22'(e_re);
          turn_im     <= 22'(e_im);
          turn_scaled <= 1'b0;
        end
      endcase
      turn_slot     <= e_slot;
      turn_complete <= e_complete;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] scaled_re;
  logic signed [37:0] scaled_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] f_re;
  logic signed [20:0] f_im;
  logic [2:0]         f_slot;
  logic               f_complete;

  assign scaled_re = turn_re * ROOT_HALF;
  assign scaled_im = turn_im * ROOT_HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_re       <= '0;
      f_im       <= '0;
      f_slot     <= '0;
      f_complete <= 1'b0;
    end else begin
      if (turn_scaled) begin
        f_re <= scaled_re[34:14];
        f_im <= scaled_im[34:14];
      end else begin
        f_re <= turn_re[20:0];
        f_im <= turn_im[20:0];
      end
      f_slot     <= turn_slot;
      f_complete <= turn_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, span 2
  // ---------------------------------------------------------------------------

  // The first pair of each half takes W4^1 = -j on its difference before it
  // is stored.
  logic signed [21:0] delay2_re [2];
  logic signed [21:0] delay2_im [2];
  logic               butterfly2;
  logic               rotate2;
  logic signed [21:0] sum2_re;
  logic signed [21:0] sum2_im;
  logic signed [21:0] difference2_re;
  logic signed [21:0] difference2_im;
  logic signed [21:0] reverse2_re;
  logic signed [21:0] g_re;
  logic signed [21:0] g_im;
  logic [2:0]         g_slot;
  logic               g_complete;

  assign butterfly2     = f_slot[1];
  assign rotate2        = !f_slot[0];
  assign sum2_re        = 22'(f_re) + delay2_re[1];
  assign sum2_im        = 22'(f_im) + delay2_im[1];
  assign difference2_re = 22'(f_re) - delay2_re[1];
  assign difference2_im = 22'(f_im) - delay2_im[1];
  assign reverse2_re    = delay2_re[1] - 22'(f_re);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        delay2_re[k] <= '0;
        delay2_im[k] <= '0;
      end
      g_re       <= '0;
      g_im       <= '0;
      g_slot     <= '0;
      g_complete <= 1'b0;
    end else begin
      delay2_re[1] <= delay2_re[0];
      delay2_im[1] <= delay2_im[0];
      if (butterfly2) begin
        if (rotate2) begin
          delay2_re[0] <= difference2_im;
          delay2_im[0] <= reverse2_re;
        end else begin
          delay2_re[0] <= difference2_re;
          delay2_im[0] <= difference2_im;
        end
        g_re <= sum2_re;
        g_im <= sum2_im;
      end else begin
        delay2_re[0] <= 22'(f_re);
        delay2_im[0] <= 22'(f_im);
        g_re         <= delay2_re[1];
        g_im         <= delay2_im[1];
      end
      if (f_slot == 3'd2) begin
        g_slot <= '0;
      end else begin
        g_slot <= g_slot + 3'd1;
      end
      g_complete <= f_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, span 1
  // ---------------------------------------------------------------------------

  // Tones leave in slot order, A(0) to A(7).
  logic signed [22:0] delay3_re;
  logic signed [22:0] delay3_im;
  logic               butterfly3;
  logic [2:0]         slot3;
  logic               tone_start;
  logic               tone_follow;
  logic [2:0]         tone_slot;

  assign butterfly3  = g_slot[0];
  assign slot3       = (g_slot == 3'd1) ? 3'd0 : tone_slot + 3'd1;
  assign tone_start  = g_complete;
  assign tone_follow = tone_valid && tone_slot != 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay3_re  <= '0;
      delay3_im  <= '0;
      tone_re    <= '0;
      tone_im    <= '0;
      tone_slot  <= '0;
      tone_valid <= 1'b0;
      tone_index <= '0;
      tone_last  <= 1'b0;
      tone_tag   <= '0;
    end else begin
      if (butterfly3) begin
        delay3_re <= 23'(g_re) - delay3_re;
        delay3_im <= 23'(g_im) - delay3_im;
        tone_re   <= 23'(g_re) + delay3_re;
        tone_im   <= 23'(g_im) + delay3_im;
      end else begin
        delay3_re <= 23'(g_re);
        delay3_im <= 23'(g_im);
        tone_re   <= delay3_re;
        tone_im   <= delay3_im;
      end
      tone_slot  <= slot3;
      tone_valid <= tone_start || tone_follow;
      tone_index <= TONE_OF_SLOT[slot3];
      tone_last  <= tone_follow && slot3 == 3'd7;
      if (tone_start) begin
        tone_tag <= tag_hold;
      end
    end
  end

endmodule
