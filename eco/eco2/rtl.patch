--- a/rtl/mq_ahb_regs.sv
+++ b/rtl/mq_ahb_regs.sv
@@ -39,7 +39,7 @@
   input  logic         log_error
 );
 
-  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h51, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h51, 8'h04, 8'(LANES)};
 
   localparam logic [4:0] WORD_ID = 5'h00;
   localparam logic [4:0] WORD_CONTROL = 5'h01;
--- a/rtl/mq_log.sv
+++ b/rtl/mq_log.sv
@@ -100,7 +100,8 @@
   end
 
   // Run the transient trigger on the entry as it arrives
-  // A configuration load in the same cycle acts after the entry, so its arming wins.
+  // Only a load that raises LOG_ARM clears the record, so a load with LOG_ARM held at 1 keeps a frozen log.
+  // An MBIST run overwrites the log, so it clears the record and disarms the trigger for as long as it runs.
   assign above_threshold = post_entry[111:96] > threshold;
 
   always_ff @(posedge clk) begin
@@ -124,11 +125,16 @@
       end
       if (config_loaded) begin
         armed <= log_arm;
-        if (log_arm) begin
+        if (log_arm && !armed) begin
           triggered <= 1'b0;
           frozen <= 1'b0;
         end
       end
+      if (bist_mode) begin
+        armed <= 1'b0;
+        triggered <= 1'b0;
+        frozen <= 1'b0;
+      end
     end
   end
 
--- a/rtl/mq_tap.sv
+++ b/rtl/mq_tap.sv
@@ -12,7 +12,7 @@
   output logic        test_mode
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h34D5101F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h44D5101F;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_SCAN = 4'b0010;
   localparam logic [3:0] IR_MBIST = 4'b0011;
