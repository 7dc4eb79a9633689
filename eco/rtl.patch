--- a/rtl/botda_fiber.sv
+++ b/rtl/botda_fiber.sv
@@ -83,6 +83,7 @@
   logic [TAPS*8*16-1:0] coefficients;
   logic                 end_window;
   logic                 config_written;
+  logic                 sample_format;
 
   // ---------------------------------------------------------------------------
   // Reset and pins
@@ -142,19 +143,20 @@
   fiber_fir #(
     .TAPS (TAPS)
   ) u_fir (
-    .clk          (clk),
-    .rst_n        (rst_sync_n),
-    .test_mode    (test_mode),
-    .sample       (sample_q),
-    .sample_phase (sample_phase),
-    .frame_tag    (frame_tag),
-    .coefficients (coefficients),
-    .branch_valid (branch_valid),
-    .branch_index (branch_index),
-    .branch_even  (branch_even),
-    .branch_odd   (branch_odd),
-    .branch_last  (branch_last),
-    .branch_tag   (branch_tag)
+    .clk           (clk),
+    .rst_n         (rst_sync_n),
+    .test_mode     (test_mode),
+    .sample        (sample_q),
+    .sample_phase  (sample_phase),
+    .frame_tag     (frame_tag),
+    .coefficients  (coefficients),
+    .sample_format (sample_format),
+    .branch_valid  (branch_valid),
+    .branch_index  (branch_index),
+    .branch_even   (branch_even),
+    .branch_odd    (branch_odd),
+    .branch_last   (branch_last),
+    .branch_tag    (branch_tag)
   );
 
   fiber_fft u_fft (
@@ -262,7 +264,8 @@
     .scale          (scale),
     .coefficients   (coefficients),
     .end_window     (end_window),
-    .config_written (config_written)
+    .config_written (config_written),
+    .sample_format  (sample_format)
   );
 
 endmodule
--- a/rtl/fiber_fir.sv
+++ b/rtl/fiber_fir.sv
@@ -14,6 +14,7 @@
   input  logic [2:0]           sample_phase,
   input  logic [10:0]          frame_tag,
   input  logic [TAPS*8*16-1:0] coefficients,
+  input  logic                 sample_format,
   output logic                 branch_valid,
   output logic [2:0]           branch_index,
   output logic [17:0]          branch_even,
@@ -95,6 +96,10 @@
 
   // Taps 2, 3, 6 and 7 are subtracted. The products are summed in the same
   // stage, so each sum is one partial-product tree with one carry chain.
+  // With sample_format at 1 the samples are offset binary. Bit 11 is
+  // inverted at each tap read, as the coefficients act there, so that every
+  // product of a shot, its older samples included, uses one format.
+  logic [11:0]        tap_sample [TAPS];
   logic signed [27:0] product [TAPS];
   logic signed [29:0] even_sum;
   logic signed [29:0] odd_sum;
@@ -103,7 +108,8 @@
     even_sum = '0;
     odd_sum  = '0;
     for (int i = 0; i < TAPS; i++) begin
-      product[i] = $signed(delay_line[8*i]) * $signed(tap_coefficient[i]);
+      tap_sample[i] = {delay_line[8*i][11] ^ sample_format, delay_line[8*i][10:0]};
+      product[i] = $signed(tap_sample[i]) * $signed(tap_coefficient[i]);
       if (i % 2 == 0) begin
         if ((i / 2) % 2 == 1) begin
           even_sum = even_sum - 30'(product[i]);
--- a/rtl/fiber_regs.sv
+++ b/rtl/fiber_regs.sv
@@ -15,7 +15,8 @@
   output logic [4:0]           scale,
   output logic [TAPS*8*16-1:0] coefficients,
   output logic                 end_window,
-  output logic                 config_written
+  output logic                 config_written,
+  output logic                 sample_format
 );
 
   localparam int COEFS = 8 * TAPS;
@@ -24,12 +25,15 @@
   localparam logic [10:0] ADDRESS_SHOTS   = 11'h001;
   localparam logic [10:0] ADDRESS_SCALE   = 11'h002;
   localparam logic [10:0] ADDRESS_CONTROL = 11'h003;
+  localparam logic [10:0] ADDRESS_FORMAT  = 11'h004;
 
   logic        write_last_bin;
   logic        write_shots;
   logic        write_scale;
   logic        write_control;
   logic        write_coef;
+  logic        write_format;
+  logic        format_q;
   logic [8:0]  last_bin_q;
   logic [11:0] shots_q;
   logic [4:0]  scale_q;
@@ -43,9 +47,10 @@
   assign write_scale    = write_valid & (write_address == ADDRESS_SCALE);
   assign write_control  = write_valid & (write_address == ADDRESS_CONTROL);
   assign write_coef     = write_valid & (write_address[10:6] == 5'b00001) & (32'(write_address[5:0]) < COEFS);
+  assign write_format   = write_valid & (write_address == ADDRESS_FORMAT);
 
   assign end_window     = write_control & write_data[0];
-  assign config_written = write_coef | write_scale;
+  assign config_written = write_coef | write_scale | write_format;
 
   // ---------------------------------------------------------------------------
   // Window and power settings
@@ -71,6 +76,18 @@
     end
   end
 
+  // Sample format, from release 1.2: 1 selects offset binary. The register
+  // has its own address because the registers are write-only.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      format_q <= 1'b0;
+    end else if (write_format) begin
+      format_q <= write_data[0];
+    end
+  end
+
+  assign sample_format = format_q;
+
   assign last_bin = last_bin_q;
   assign shots    = shots_q;
   assign scale    = scale_q;
