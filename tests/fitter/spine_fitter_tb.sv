// -----------------------------------------------------------------------------
// spine_fitter_tb.sv : self-checking testbench of the gain fitter
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module spine_fitter_tb;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_BINS   = 8192;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [15:0] weight_words [3 * 8 * MAX_FRAMES];
  logic [31:0] frame_words  [MAX_FRAMES + 1];
  logic [31:0] sum_words    [8 * MAX_BINS];
  logic [63:0] result_words [MAX_BINS];

  // ===========================================================================
  // Device
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic [383:0] weights;
  logic         sum_valid;
  logic [31:0]  sum_data;
  logic         sum_last;
  logic         sum_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_last;
  logic         result_ready;
  logic         idle;

  spine_fitter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .weights      (weights),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last),
    .sum_ready    (sum_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_ready (result_ready),
    .idle         (idle)
  );

  initial begin
    clk = 1'b0;
    forever #4.7619 clk = ~clk;
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================

  int          frame;
  int          frame_bins;
  int          frame_first;
  int          gap_mode;
  int          ready_mode;
  int          sent;
  int          next_sum;
  int          received;
  int          stalls;
  int          errors;
  int          checked_intervals;
  int          burst;
  longint      cycle;
  longint      last_result_cycle;
  logic        sending;

  // ===========================================================================
  // Sum driver
  // ===========================================================================

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    next_sum  = (sum_valid && sum_ready) ? sent + 1 : sent;
    if (sending) begin
      sent <= next_sum;
      if (sum_valid && !sum_ready) begin
        stalls <= stalls + 1;
      end else if (next_sum == 8 * (frame_first + frame_bins)) begin
        sum_valid <= 1'b0;
      end else if (gap_mode == 0 || $urandom_range(0, 2) != 0) begin
        sum_valid <= 1'b1;
        sum_data  <= sum_words[next_sum];
        sum_last  <= next_sum == 8 * (frame_first + frame_bins) - 1;
      end else begin
        sum_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Result checker
  // ===========================================================================

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      if (result_data !== result_words[received]) begin
        errors <= errors + 1;
        $error("bin %0d: result %016h, expected %016h", received, result_data, result_words[received]);
      end
      if (result_last !== (received == frame_first + frame_bins - 1)) begin
        errors <= errors + 1;
        $error("bin %0d: result_last %0b", received, result_last);
      end
      if (gap_mode == 0 && ready_mode == 0 && received > frame_first) begin
        checked_intervals <= checked_intervals + 1;
        if (cycle - last_result_cycle != 8) begin
          errors <= errors + 1;
          $error("bin %0d: %0d cycles after the previous result", received, cycle - last_result_cycle);
        end
      end
      last_result_cycle <= cycle;
      received <= received + 1;
    end
    if (ready_mode == 0 && sending && !sum_ready) begin
      errors <= errors + 1;
      $error("sum_ready low without back-pressure");
    end
  end

  always @(posedge clk) begin
    case (ready_mode)
      0: result_ready <= 1'b1;
      1: result_ready <= $urandom_range(0, 1) == 1;
      default: begin
        if (burst == 0) begin
          result_ready <= !result_ready;
          burst        <= $urandom_range(1, 150);
        end else begin
          burst <= burst - 1;
        end
      end
    endcase
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $readmemh("tests/cases/fitter_weights.hex", weight_words);
    $readmemh("tests/cases/fitter_frames.hex", frame_words);
    $readmemh("tests/cases/fitter_sums.hex", sum_words);
    $readmemh("tests/cases/fitter_results.hex", result_words);

    rst_n             = 1'b0;
    weights           = '0;
    sum_valid         = 1'b0;
    sum_data          = '0;
    sum_last          = 1'b0;
    result_ready      = 1'b0;
    sending           = 1'b0;
    frame_first       = 0;
    frame_bins        = 0;
    gap_mode          = 0;
    ready_mode        = 0;
    sent              = 0;
    next_sum          = 0;
    received          = 0;
    stalls            = 0;
    errors            = 0;
    checked_intervals = 0;
    burst             = 0;
    cycle             = 0;
    last_result_cycle = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!idle) begin
      $error("idle low after reset");
      errors = errors + 1;
    end

    for (frame = 0; frame < MAX_FRAMES && frame_words[frame][15:0] != 0; frame++) begin
      for (int i = 0; i < 24; i++) begin
        weights[16 * i +: 16] = weight_words[24 * frame + i];
      end
      gap_mode   = int'(frame_words[frame][19:16]);
      ready_mode = int'(frame_words[frame][23:20]);
      frame_bins = int'(frame_words[frame][15:0]);
      @(posedge clk);
      sending <= 1'b1;
      wait (received == frame_first + frame_bins);
      @(posedge clk);
      sending <= 1'b0;
      repeat (2) @(posedge clk);
      if (!idle) begin
        $error("frame %0d: idle low after the last result", frame);
        errors = errors + 1;
      end
      frame_first = frame_first + frame_bins;
    end

    $display("spine_fitter_tb: %0d bins in %0d frames, %0d full-rate intervals of 8 cycles, %0d stalled sums",
             received, frame, checked_intervals, stalls);
    $display("%0d passed, %0d failed", received - errors, errors);
    if (errors != 0) begin
      $fatal(1, "spine_fitter_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100ms);
    $fatal(1, "spine_fitter_tb: time-out");
  end

endmodule
