--- a/tb/botda_fiber_tb.sv
+++ b/tb/botda_fiber_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] OP_OUTER_CREDITS = 8'h0E;
   localparam logic [7:0] OP_QUIET         = 8'h0F;
   localparam logic [7:0] OP_SIZES         = 8'h10;
+  localparam logic [7:0] OP_SENT          = 8'h11;
 
   localparam int SCRIPT_DEPTH  = 16384;
   localparam int SAMPLE_DEPTH  = 32768;
@@ -40,6 +41,7 @@
   localparam int CREDIT_MANUAL = 2;
 
   localparam int RESET_GRACE   = 16;
+  localparam int CLEAR_CYCLES  = 1024;
   localparam int CREDIT_SLACK  = 3;
   localparam int STALL_LIMIT   = 40000;
 
@@ -156,6 +158,7 @@
   // Case files
   // ===========================================================================
 
+  string       case_folder;
   logic [63:0] script        [SCRIPT_DEPTH];
   logic [11:0] samples       [SAMPLE_DEPTH];
   logic [39:0] up_expected   [UP_DEPTH];
@@ -170,7 +173,7 @@
   task automatic load(input string kind, output bit present);
     string name;
     int    handle;
-    name = $sformatf("tests/cases/fiber_%s_%s.hex", test_name, kind);
+    name = $sformatf("%s/fiber_%s_%s.hex", case_folder, test_name, kind);
     handle = $fopen(name, "r");
     present = handle != 0;
     if (present) begin
@@ -205,6 +208,7 @@
   int     trigger_length;
 
   logic [15:0] down_queue [DOWN_DEPTH];
+  longint down_cycle [DOWN_DEPTH];
   int     down_posted;
   int     down_sent;
 
@@ -348,6 +352,7 @@
         send = 1'b1;
         spine_down_credits = spine_down_credits - 1;
         ichn_dn_data <= down_queue[down_sent % DOWN_DEPTH];
+        down_cycle[down_sent % DOWN_DEPTH] = cycle;
         down_sent <= down_sent + 1;
       end
     end
@@ -702,6 +707,37 @@
     end
   endtask
 
+  // A configuration flit sent shortly before a window opens. The window
+  // opens at the end of the clear, or when the last sum of a drain is read,
+  // which is just before that flit reaches the spine.
+  task automatic check_sent(input logic [55:0] argument);
+    int     flit;
+    int     last_sum;
+    longint opening;
+    longint lead;
+    flit = argument[15:0];
+    last_sum = argument[39:16];
+    if (flit >= down_sent) begin
+      fail($sformatf("configuration flit %0d not sent yet", flit));
+      return;
+    end
+    if (last_sum == 24'hFFFFFF) begin
+      opening = dut_release + CLEAR_CYCLES;
+    end else if (last_sum >= up_index_published) begin
+      fail($sformatf("drain flit %0d not received yet", last_sum));
+      return;
+    end else begin
+      opening = up_arrival[last_sum];
+    end
+    lead = opening - down_cycle[flit % DOWN_DEPTH];
+    if (lead < 1 || lead > argument[55:40]) begin
+      fail($sformatf("configuration flit %0d sent %0d cycles before the window opened, expected 1 to %0d", flit,
+                     lead, argument[55:40]));
+    end else begin
+      $display("configuration flit %0d sent %0d cycles before the window opened", flit, lead);
+    end
+  endtask
+
   task automatic check_rate(input int first, input int last);
     longint span;
     span = up_arrival[last] - up_arrival[first];
@@ -801,6 +837,9 @@
     test_mode = 1'b0;
 
     // case files
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     load("script", present);
     if (!present) begin
       $display("no script for test %s", test_name);
@@ -896,6 +935,9 @@
           outer_mode = argument[1:0];
           outer_withhold = argument[15:8];
         end
+        OP_SENT: begin
+          check_sent(argument);
+        end
         OP_QUIET: begin
           quiet_start = cycle;
           while (cycle < quiet_start + argument[31:0]) begin
--- a/tb/botda_tb.sv
+++ b/tb/botda_tb.sv
@@ -152,6 +152,7 @@
 
   int sample_count [4];
   int beat_count;
+  string case_folder;
 
   function automatic logic [11:0] sample_of(input int fiber_number, input int index);
     case (fiber_number)
@@ -163,7 +164,7 @@
   endfunction
 
   function automatic string case_name(input string kind);
-    return $sformatf("tests/cases/top_%s_%s.hex", test_name, kind);
+    return $sformatf("%s/top_%s_%s.hex", case_folder, test_name, kind);
   endfunction
 
   function automatic bit present(input string name);
@@ -519,6 +520,9 @@
     test_mode = 1'b0;
 
     // case files
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     name = case_name("script");
     if (!present(name)) begin
       $display("no script for test %s", test_name);
