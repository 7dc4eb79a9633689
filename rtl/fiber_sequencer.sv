// -----------------------------------------------------------------------------
// fiber_sequencer.sv : shot timing, window control and frame tags
// -----------------------------------------------------------------------------
module fiber_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trigger_event,
  input  logic [8:0]  last_bin,
  input  logic [11:0] shots,
  input  logic        end_window,
  input  logic        config_written,
  input  logic        drain_command,
  input  logic        withdraw_command,
  input  logic        clear_done,
  input  logic        last_written,
  input  logic        drain_done,
  input  logic        header_sent,
  output logic [2:0]  sample_phase,
  output logic [10:0] frame_tag,
  output logic [8:0]  window_last_bin,
  output logic        drain_start,
  output logic        withdraw_taken,
  output logic [31:0] header
);

  typedef enum logic [1:0] {
    STATE_CLEAR = 2'd0,
    STATE_OPEN  = 2'd1,
    STATE_WAIT  = 2'd2,
    STATE_DRAIN = 2'd3
  } state_t;

  state_t      state_q;
  logic [11:0] position_q;
  logic        shot_active_q;
  logic [12:0] shot_count_q;
  logic [11:0] window_shots_q;
  logic [8:0]  window_last_bin_q;
  logic [8:0]  missed_q;
  logic [7:0]  window_q;
  logic        end_pending_q;
  logic        early_end_q;
  logic        config_written_q;
  logic        last_sent_q;
  logic        written_q;
  logic        drain_held_q;

  logic       window_open;
  logic       start_shot;
  logic       missed_trigger;
  logic       final_shot;
  logic       frame_end;
  logic [8:0] frame_bin;
  logic       accumulate;
  logic       last_frame;
  logic       flush;
  logic       close_window;
  logic       open_window;

  // ---------------------------------------------------------------------------
  // Shot timing
  // ---------------------------------------------------------------------------

  assign window_open    = (state_q == STATE_OPEN);
  assign start_shot     = trigger_event & window_open & ~shot_active_q & ~end_pending_q;
  assign missed_trigger = trigger_event & ~start_shot;
  assign final_shot     = (shot_count_q == {1'b0, window_shots_q});

  // position runs free between shots to keep the frame phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q    <= '0;
      shot_active_q <= 1'b0;
    end else begin
      position_q    <= start_shot ? 12'd1 : position_q + 12'd1;
      shot_active_q <= start_shot | (shot_active_q & (position_q != 12'd4095));
    end
  end

  assign sample_phase = start_shot ? 3'd0 : position_q[2:0];

  // ---------------------------------------------------------------------------
  // Frame tags
  // ---------------------------------------------------------------------------

  // A window that ends after its last accumulated frame has gone by sends a
  // flush tag (last without accumulate) once the shot is over. The window
  // closes when that tag reaches the accumulator, after every write in flight.
  assign frame_end  = (sample_phase == 3'd7);
  assign frame_bin  = position_q[11:3];
  assign accumulate = shot_active_q & (frame_bin <= window_last_bin_q);
  assign last_frame = accumulate & (frame_bin == window_last_bin_q) & end_pending_q;
  assign flush      = end_pending_q & ~shot_active_q & ~last_sent_q;

  assign frame_tag = {accumulate, last_frame | flush, frame_bin};

  // ---------------------------------------------------------------------------
  // Window state
  // ---------------------------------------------------------------------------

  assign close_window = window_open & end_pending_q & ~shot_active_q & (written_q | last_written);
  assign drain_start  = (state_q == STATE_WAIT) & drain_held_q;

  // A withdraw command drops a held drain command whose drain has not
  // started, and the chain then sends a withdrawn flit. Once the drain has
  // started, a withdraw is ignored and the window drains whole.
  assign withdraw_taken = withdraw_command & drain_held_q & ~drain_start;
  assign open_window  = ((state_q == STATE_CLEAR) & clear_done) | ((state_q == STATE_DRAIN) & drain_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_CLEAR;
    end else if (open_window) begin
      state_q <= STATE_OPEN;
    end else if (close_window) begin
      state_q <= STATE_WAIT;
    end else if (drain_start) begin
      state_q <= STATE_DRAIN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_held_q <= 1'b0;
    end else begin
      drain_held_q <= drain_command | (drain_held_q & ~drain_start & ~withdraw_command);
    end
  end

  // ---------------------------------------------------------------------------
  // Window settings and counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last_bin_q <= '0;
      window_shots_q    <= '0;
      window_q          <= '0;
      shot_count_q      <= '0;
      end_pending_q     <= 1'b0;
      early_end_q       <= 1'b0;
      config_written_q  <= 1'b0;
      last_sent_q       <= 1'b0;
      written_q         <= 1'b0;
    end else if (open_window) begin
      window_last_bin_q <= last_bin;
      window_shots_q    <= shots;
      window_q          <= window_q + 8'd1;
      shot_count_q      <= '0;
      end_pending_q     <= 1'b0;
      early_end_q       <= 1'b0;
      config_written_q  <= 1'b0;
      last_sent_q       <= 1'b0;
      written_q         <= 1'b0;
    end else begin
      if (start_shot) begin
        shot_count_q <= shot_count_q + 13'd1;
      end

      if ((start_shot & final_shot) | (window_open & end_window)) begin
        end_pending_q <= 1'b1;
      end

      if (window_open & end_window & ~end_pending_q) begin
        early_end_q <= 1'b1;
      end

      if (window_open & config_written) begin
        config_written_q <= 1'b1;
      end

      if (frame_end & frame_tag[9]) begin
        last_sent_q <= 1'b1;
      end

      if (last_written) begin
        written_q <= 1'b1;
      end
    end
  end

  // missed triggers count from one drain header to the next, so those seen
  // during the clear or a drain are reported with the following window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_q <= '0;
    end else if (header_sent) begin
      missed_q <= {8'd0, missed_trigger};
    end else if (missed_trigger & (missed_q != 9'd511)) begin
      missed_q <= missed_q + 9'd1;
    end
  end

  assign window_last_bin = window_last_bin_q;
  assign header          = {config_written_q, early_end_q, window_q, shot_count_q, missed_q};

endmodule
