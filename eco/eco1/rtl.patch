--- a/rtl/mesquite.sv
+++ b/rtl/mesquite.sv
@@ -37,7 +37,7 @@
 );
 
   localparam logic [7:0] MAX_APPLY_DELAY = 8'(256 / LANES + 95);
-  localparam logic [7:0] DEFAULT_APPLY_DELAY = 8'd16;
+  localparam logic [7:0] DEFAULT_APPLY_DELAY = 8'd40;
   localparam logic [15:0] DEFAULT_Q_ANGLE = 16'd1024;
   localparam logic [15:0] DEFAULT_Q_PHASE = 16'd4096;
   localparam logic [15:0] DEFAULT_R_MEAS = 16'd4096;
--- a/rtl/mq_ahb_regs.sv
+++ b/rtl/mq_ahb_regs.sv
@@ -39,7 +39,7 @@
   input  logic         log_error
 );
 
-  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h51, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h51, 8'h02, 8'(LANES)};
 
   localparam logic [4:0] WORD_ID = 5'h00;
   localparam logic [4:0] WORD_CONTROL = 5'h01;
--- a/rtl/mq_log.sv
+++ b/rtl/mq_log.sv
@@ -91,11 +91,11 @@
     .bist_wdata (bist_wdata)
   );
 
-  // Count the writes
+  // Count the writes, holding at the top so that a full log never reads as part-filled
   always_ff @(posedge clk) begin
     if (rst)
       entries <= '0;
-    else if (log_accept)
+    else if (log_accept && entries != 16'hFFFF)
       entries <= entries + 16'd1;
   end
 
--- a/rtl/mq_tap.sv
+++ b/rtl/mq_tap.sv
@@ -12,7 +12,7 @@
   output logic        test_mode
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h14D5101F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24D5101F;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_SCAN = 4'b0010;
   localparam logic [3:0] IR_MBIST = 4'b0011;
