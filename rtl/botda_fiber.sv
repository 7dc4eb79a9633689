// -----------------------------------------------------------------------------
// botda_fiber.sv : fiber partition, channelizer to drain chain
// -----------------------------------------------------------------------------
module botda_fiber #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_sample,
  input  logic        adc_trigger,
  input  logic [1:0]  fiber_id,
  output logic [35:0] ichn_up_data,
  output logic        ichn_up_valid,
  input  logic        ichn_up_credit,
  input  logic [15:0] ichn_dn_data,
  input  logic        ichn_dn_valid,
  output logic        ichn_dn_credit,
  input  logic [35:0] ochn_up_data,
  input  logic        ochn_up_valid,
  output logic        ochn_up_credit,
  output logic [15:0] ochn_dn_data,
  output logic        ochn_dn_valid,
  input  logic        ochn_dn_credit,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        test_mode
);

  logic                 rst_sync_n;

  logic [11:0]          sample_q;
  logic                 trigger_q;
  logic                 trigger_last_q;
  logic                 trigger_event;

  logic [2:0]           sample_phase;
  logic [10:0]          frame_tag;
  logic [8:0]           window_last_bin;
  logic                 drain_start;
  logic [31:0]          header;

  logic                 branch_valid;
  logic [2:0]           branch_index;
  logic [17:0]          branch_even;
  logic [17:0]          branch_odd;
  logic                 branch_last;
  logic [10:0]          branch_tag;

  logic                 tone_valid;
  logic [2:0]           tone_index;
  logic [22:0]          tone_re;
  logic [22:0]          tone_im;
  logic                 tone_last;
  logic [10:0]          tone_tag;

  logic                 power_valid;
  logic [2:0]           power_tone;
  logic [19:0]          power;
  logic                 power_last;
  logic [10:0]          power_tag;

  logic                 clear_done;
  logic                 last_written;
  logic                 drain_done;
  logic                 header_sent;
  logic                 drain_request;
  logic                 drain_grant;
  logic                 drain_flit_valid;
  logic [35:0]          drain_flit;

  logic                 write_valid;
  logic [10:0]          write_address;
  logic [15:0]          write_data;
  logic                 drain_command;
  logic                 withdraw_command;
  logic                 withdraw_taken;

  logic [8:0]           last_bin;
  logic [11:0]          shots;
  logic [4:0]           scale;
  logic [TAPS*8*16-1:0] coefficients;
  logic                 end_window;
  logic                 config_written;

  // ---------------------------------------------------------------------------
  // Reset and pins
  // ---------------------------------------------------------------------------

  botda_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sample_q       <= '0;
      trigger_q      <= 1'b0;
      trigger_last_q <= 1'b0;
    end else begin
      sample_q       <= adc_sample;
      trigger_q      <= adc_trigger;
      trigger_last_q <= trigger_q;
    end
  end

  assign trigger_event = trigger_q & ~trigger_last_q;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Shot control
  // ---------------------------------------------------------------------------

  fiber_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .trigger_event   (trigger_event),
    .last_bin        (last_bin),
    .shots           (shots),
    .end_window      (end_window),
    .config_written  (config_written),
    .drain_command   (drain_command),
    .withdraw_command(withdraw_command),
    .clear_done      (clear_done),
    .last_written    (last_written),
    .drain_done      (drain_done),
    .header_sent     (header_sent),
    .sample_phase    (sample_phase),
    .frame_tag       (frame_tag),
    .window_last_bin (window_last_bin),
    .drain_start     (drain_start),
    .withdraw_taken  (withdraw_taken),
    .header          (header)
  );

  // ---------------------------------------------------------------------------
  // Channelizer and power
  // ---------------------------------------------------------------------------

  fiber_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .sample       (sample_q),
    .sample_phase (sample_phase),
    .frame_tag    (frame_tag),
    .coefficients (coefficients),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_even  (branch_even),
    .branch_odd   (branch_odd),
    .branch_last  (branch_last),
    .branch_tag   (branch_tag)
  );

  fiber_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_even  (branch_even),
    .branch_odd   (branch_odd),
    .branch_last  (branch_last),
    .branch_tag   (branch_tag),
    .tone_valid   (tone_valid),
    .tone_index   (tone_index),
    .tone_re      (tone_re),
    .tone_im      (tone_im),
    .tone_last    (tone_last),
    .tone_tag     (tone_tag)
  );

  fiber_power u_power (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scale       (scale),
    .tone_valid  (tone_valid),
    .tone_index  (tone_index),
    .tone_re     (tone_re),
    .tone_im     (tone_im),
    .tone_last   (tone_last),
    .tone_tag    (tone_tag),
    .power_valid (power_valid),
    .power_tone  (power_tone),
    .power       (power),
    .power_last  (power_last),
    .power_tag   (power_tag)
  );

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  fiber_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_mode        (test_mode),
    .fiber_id         (fiber_id),
    .power_valid      (power_valid),
    .power_tone       (power_tone),
    .power            (power),
    .power_last       (power_last),
    .power_tag        (power_tag),
    .window_last_bin  (window_last_bin),
    .drain_start      (drain_start),
    .header           (header),
    .clear_done       (clear_done),
    .last_written     (last_written),
    .drain_done       (drain_done),
    .header_sent      (header_sent),
    .drain_request    (drain_request),
    .drain_grant      (drain_grant),
    .drain_flit_valid (drain_flit_valid),
    .drain_flit       (drain_flit)
  );

  // ---------------------------------------------------------------------------
  // Chain and registers
  // ---------------------------------------------------------------------------

  fiber_chain u_chain (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .fiber_id         (fiber_id),
    .ichn_up_data     (ichn_up_data),
    .ichn_up_valid    (ichn_up_valid),
    .ichn_up_credit   (ichn_up_credit),
    .ichn_dn_data     (ichn_dn_data),
    .ichn_dn_valid    (ichn_dn_valid),
    .ichn_dn_credit   (ichn_dn_credit),
    .ochn_up_data     (ochn_up_data),
    .ochn_up_valid    (ochn_up_valid),
    .ochn_up_credit   (ochn_up_credit),
    .ochn_dn_data     (ochn_dn_data),
    .ochn_dn_valid    (ochn_dn_valid),
    .ochn_dn_credit   (ochn_dn_credit),
    .drain_request    (drain_request),
    .drain_grant      (drain_grant),
    .drain_flit_valid (drain_flit_valid),
    .drain_flit       (drain_flit),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .drain_command    (drain_command),
    .withdraw_command (withdraw_command),
    .withdraw_taken   (withdraw_taken)
  );

  fiber_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .last_bin       (last_bin),
    .shots          (shots),
    .scale          (scale),
    .coefficients   (coefficients),
    .end_window     (end_window),
    .config_written (config_written)
  );

endmodule
