--- a/model/mesquite_model.py
+++ b/model/mesquite_model.py
@@ -20,7 +20,7 @@
     enable: int = 0
     qam16: int = 0
     log_arm: int = 0
-    apply_delay: int = 16
+    apply_delay: int = 40
     q_angle: int = backend.DEFAULT_Q_ANGLE
     q_phase: int = backend.DEFAULT_Q_PHASE
     r_meas: int = backend.DEFAULT_R_MEAS
@@ -294,7 +294,7 @@
         if self.frozen:
             return
         self.log[address] = entry
-        self.log_entries = (self.log_entries + 1) % 65536
+        self.log_entries = min(self.log_entries + 1, 0xFFFF)
         update.logged = True
         if self.triggered:
             self.post_remaining -= 1
--- a/tb/mesquite_tb.sv
+++ b/tb/mesquite_tb.sv
@@ -19,6 +19,10 @@
   localparam logic [12:0] REG_LOG_STATUS = 13'h040;
   localparam logic [12:0] REG_LOG = 13'h1000;
 
+  // Identification and defaults
+  localparam logic [23:0] ID_PREFIX = 24'h4D5102;
+  localparam int DEFAULT_APPLY_DELAY = 40;
+
   // Control and status bits
   localparam logic [31:0] ENABLE = 32'h1;
   localparam logic [31:0] QAM16 = 32'h2;
@@ -32,7 +36,7 @@
   localparam logic [3:0] IR_SCAN = 4'b0010;
   localparam logic [3:0] IR_MBIST = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h14D5_101F;
+  localparam logic [31:0] IDCODE = 32'h24D5_101F;
 
   localparam logic [95:0] IDENTITY = 96'd1024 | (96'd1024 << 72);
   localparam real HCLK_PERIOD = 5.0;
@@ -418,7 +422,7 @@
   task automatic identify();
     logic [31:0] data;
     reg_read(REG_ID, data);
-    check(data[31:8] == 24'h4D5101, $sformatf("ID reads %08h", data));
+    check(data[31:8] == ID_PREFIX, $sformatf("ID reads %08h, expected %06hxx", data, ID_PREFIX));
     check(data[7:0] == 8 || data[7:0] == 4, $sformatf("ID gives %0d lanes", data[7:0]));
     lanes = (data[7:0] == 4) ? 4 : 8;
     frame_cycles = 32 * 8 / lanes + 96;
@@ -551,6 +555,8 @@
     check(data[3:0] == 4'b1001, $sformatf("%s: STATUS reads %08h after the stream, expected TRACKING and WAITING", name, data));
     reg_read(REG_LOG_STATUS, data);
     check(data == params[10], $sformatf("%s: LOG_STATUS reads %08h, the model gives %08h", name, data, params[10]));
+    if (!params[2][2])
+      check(data[31:16] == 16'(updates), $sformatf("%s: ENTRIES reads %0d after %0d updates", name, data[31:16], updates));
     if (updates < 1 || updates > log_lines)
       return;
 
@@ -725,10 +731,10 @@
     settle(base);
     check(base == 1, $sformatf("LOADS reads %0d after reset, expected 1", base));
     expect_reg(REG_CONTROL, 32'h0, 32'h7, "CONTROL after reset");
-    expect_reg(REG_APPLY_DELAY, 32'd16, 32'hFF, "APPLY_DELAY after reset");
+    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, "APPLY_DELAY after reset");
     expect_reg(REG_TRIGGER, 32'h0010_FFFF, 32'h00FF_FFFF, "TRIGGER after reset");
     reg_write(REG_ID, 32'h0);
-    expect_reg(REG_ID, {24'h4D5101, 8'(lanes)}, 32'hFFFF_FFFF, "ID after a write");
+    expect_reg(REG_ID, {ID_PREFIX, 8'(lanes)}, 32'hFFFF_FFFF, "ID after a write");
     reg_write(REG_LATENCY, 32'hFFFF_FFFF);
     expect_reg(REG_LATENCY, 32'h0, 32'hFF, "LATENCY after a write");
     expect_error(1'b1, 13'h01C, 3'd2, "write to 0x01C");
@@ -749,7 +755,7 @@
     master.push(1'b0, REG_TRIGGER, 32'h0);
     master.execute();
     check(master.result_rdata[3][2:0] == 3'h0, $sformatf("CONTROL reads %08h after an unselected write", master.result_rdata[3]));
-    check(master.result_rdata[4][7:0] == 8'd16, $sformatf("APPLY_DELAY reads %08h after an IDLE write", master.result_rdata[4]));
+    check(master.result_rdata[4][7:0] == DEFAULT_APPLY_DELAY, $sformatf("APPLY_DELAY reads %08h after an IDLE write", master.result_rdata[4]));
     check(master.result_rdata[5][23:0] == 24'h10_FFFF, $sformatf("TRIGGER reads %08h after an unselected write", master.result_rdata[5]));
     reg_write(REG_APPLY_DELAY, 32'hFF);
     expect_reg(REG_APPLY_DELAY, frame_cycles - 1, 32'hFF, "APPLY_DELAY after writing 255");
@@ -929,6 +935,30 @@
     equalizer.hold_to = 0;
   endtask
 
+  // Start tracking with the stream absent, then hold window 3 from its tenth beat to 12 lines before the effect point of update 2
+  // Only a core at this delay discards the 22 beats it then holds and restarts window 3 at the effect point, which puts update 3
+  // in cycle 4T + 64 + D of the stream. Any other delay gives another cycle.
+  task automatic expect_effect_point(input int delay, input logic [31:0] control, input string name);
+    int resume;
+    int expected;
+    int cycle;
+    equalizer.stop();
+    equalizer.apply_delay = delay;
+    load_while_absent(control, $sformatf("%s: start with the stream absent", name));
+    resume = 3 * frame_cycles + 32 + delay - 12;
+    equalizer.hold_from = 3 * frame_cycles + 10;
+    equalizer.hold_to = resume;
+    stream_case(1'b0, 1'b0, 1'b0, resume + 44);
+    equalizer.hold_from = 0;
+    equalizer.hold_to = 0;
+    expected = 4 * frame_cycles + 64 + delay;
+    cycle = int'(monitor.last_pulse - 1 - equalizer.start_cycle);
+    check(monitor.pulses == 4 && cycle == expected,
+          $sformatf("%s: %0d updates, the last in cycle %0d of the stream, expected 4 and cycle %0d for APPLY_DELAY %0d",
+                    name, monitor.pulses, cycle, expected, delay));
+    progress($sformatf("%s: window 3 restarted at the effect point of APPLY_DELAY %0d, update 3 in cycle %0d", name, delay, cycle));
+  endtask
+
   // Stop and reconfigure while the symbol stream is absent
   task automatic absent_stream(input logic [31:0] control);
     bit ok;
@@ -1061,6 +1091,7 @@
     settle(loads);
     check(loads == 1, $sformatf("%s: LOADS reads %0d after the reset, expected 1", name, loads));
     expect_reg(REG_CONTROL, params[2], 32'h7, $sformatf("%s: CONTROL", name));
+    expect_reg(REG_APPLY_DELAY, clamp_delay(params[1]), 32'hFF, $sformatf("%s: APPLY_DELAY", name));
     stream_case(1'b1, 1'b1, 1'b0, 0);
     judge_case(name, 1'b1, 1'b1);
     check_status_after(name, monitor.pulses);
@@ -1139,8 +1170,8 @@
           master.execute();
         end
       join
-      check(master.result_rdata[0] == {24'h4D5101, 8'(lanes)}, $sformatf("%s: first read after reset gives %08h", name, master.result_rdata[0]));
-      check(master.result_rdata[1][7:0] == 8'd16, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[1][7:0]));
+      check(master.result_rdata[0] == {ID_PREFIX, 8'(lanes)}, $sformatf("%s: first read after reset gives %08h", name, master.result_rdata[0]));
+      check(master.result_rdata[1][7:0] == DEFAULT_APPLY_DELAY, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[1][7:0]));
       check(first_cycle_transfers == first_before + 1, $sformatf("%s: the read was not offered in the first cycle after the reset", name));
 
       // Expect the defaults and a stopped core that keeps its state
@@ -1169,12 +1200,15 @@
       join
       check(!master.result_error[0], $sformatf("%s: first write after reset got ERROR", name));
       check(master.result_rdata[1][2:0] == params[2][2:0], $sformatf("%s: CONTROL reads %08h after a first-cycle write", name, master.result_rdata[1]));
-      check(master.result_rdata[2][7:0] == 8'd16, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[2][7:0]));
+      check(master.result_rdata[2][7:0] == DEFAULT_APPLY_DELAY, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[2][7:0]));
       check(first_cycle_transfers == first_before + 1, $sformatf("%s: the write was not offered in the first cycle after the reset", name));
       settle(loads);
-      equalizer.apply_delay = 16;
+      equalizer.apply_delay = DEFAULT_APPLY_DELAY;
       wait_tracking(1'b1);
       expect_running(name);
+
+      // Check that the core took the default delay, with no write to APPLY_DELAY since the reset
+      expect_effect_point(DEFAULT_APPLY_DELAY, params[2], name);
     end
   endtask
 
@@ -1230,7 +1264,7 @@
 
     // Expect the defaults in the fabric and one load of them in the core
     expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
-    expect_reg(REG_APPLY_DELAY, 32'd16, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
+    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
     expect_reg(REG_NOISE_Q, default_noise_q, 32'hFFFF_FFFF, $sformatf("%s: NOISE_Q", name));
     expect_reg(REG_NOISE_R, default_noise_r, 32'hFFFF_FFFF, $sformatf("%s: NOISE_R", name));
     expect_reg(REG_TRIGGER, 32'h0010_FFFF, 32'h00FF_FFFF, $sformatf("%s: TRIGGER", name));
@@ -1363,7 +1397,7 @@
     settle(loads);
     check(loads == 1, $sformatf("%s: LOADS reads %0d, expected 1", name, loads));
     expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
-    expect_reg(REG_APPLY_DELAY, 32'd16, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
+    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
     expect_reg(REG_STATUS, 32'h0, 32'hF, $sformatf("%s: STATUS", name));
     expect_reg(REG_UPDATES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: UPDATES", name));
     expect_reg(REG_LATENCY, 32'h0, 32'hFF, $sformatf("%s: LATENCY", name));
--- a/tb/tb_equalizer.sv
+++ b/tb/tb_equalizer.sv
@@ -23,7 +23,7 @@
   bit     garbage = 1'b0;
   bit     finished = 1'b0;
   int     line = 0;
-  int     apply_delay = 16;
+  int     apply_delay = 40;
   int     hold_from = 0;
   int     hold_to = 0;
   longint cycle = 0;
--- a/tests/unit/front/check_front.py
+++ b/tests/unit/front/check_front.py
@@ -11,7 +11,7 @@
 
 import frontend  # noqa: E402
 
-DEFAULT_DELAY = 16
+DEFAULT_DELAY = 40
 
 
 class Cycle:
--- a/tests/unit/front/tb_front.sv
+++ b/tests/unit/front/tb_front.sv
@@ -97,7 +97,7 @@
     if (rst) begin
       track_enable <= 1'b0;
       qam16 <= 1'b0;
-      apply_delay <= 8'd16;
+      apply_delay <= 8'd40;
       pending <= 1'b0;
       cor_valid <= 1'b0;
     end else begin
--- a/tests/unit/infra/tb_log.sv
+++ b/tests/unit/infra/tb_log.sv
@@ -102,6 +102,7 @@
 
   logic [127:0] data;
   int           stalls;
+  int           count;
 
   initial begin
     if ($test$plusargs("bad_threshold")) begin
@@ -197,6 +198,19 @@
     read_entry(8'd16, data, stalls);
     check("written entry intact", data == posted[16]);
 
+    // Count up to the top and hold there
+    $display("ENTRIES at the top");
+    load(1'b1);
+    count = 16'hFFFF - entries;
+    @(negedge clk);
+    post_valid = 1'b1;
+    post_entry = '0;
+    repeat (count) @(negedge clk);
+    check($sformatf("ENTRIES reaches 65535 after %0d more writes (%0d)", count, entries), entries == 16'hFFFF);
+    repeat (3) @(negedge clk);
+    post_valid = 1'b0;
+    check($sformatf("ENTRIES holds at 65535 (%0d)", entries), entries == 16'hFFFF && !frozen);
+
     if (errors == 0)
       $display("LOG TEST PASS");
     else
@@ -205,7 +219,7 @@
   end
 
   initial begin
-    #50us;
+    #200us;
     $display("LOG TEST FAIL (watchdog)");
     $finish;
   end
--- a/tests/unit/infra/tb_tap.sv
+++ b/tests/unit/infra/tb_tap.sv
@@ -131,7 +131,7 @@
     // Read IDCODE
     $display("IDCODE after reset");
     shift_dr(32, 32'hFFFFFFFF, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h14D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h24D5101F);
 
     // Capture the IR
     $display("instruction capture");
@@ -182,7 +182,7 @@
     check("IDCODE selected and test mode low", dut.instruction == 4'b0001 && !test_mode);
     go_idle();
     shift_dr(32, 32'h0, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h14D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h24D5101F);
 
     // Reset through TRST_N with the clock stopped
     $display("asynchronous reset");
@@ -198,7 +198,7 @@
     tck_running = 1'b1;
     go_idle();
     shift_dr(32, 32'h0, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h14D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h24D5101F);
 
     if (errors == 0)
       $display("TAP TEST PASS");
--- a/tests/unit/infra/tb_top.sv
+++ b/tests/unit/infra/tb_top.sv
@@ -296,8 +296,8 @@
 
     // Read the identity and the defaults
     $display("identity and defaults");
-    expect_register(ID, 32'h4D510108, "ID");
-    expect_register(APPLY_DELAY, 32'd16, "APPLY_DELAY");
+    expect_register(ID, 32'h4D510208, "ID");
+    expect_register(APPLY_DELAY, 32'd40, "APPLY_DELAY");
     expect_register(NOISE_Q, {DEFAULT_Q_PHASE, DEFAULT_Q_ANGLE}, "NOISE_Q");
     expect_register(NOISE_R, 32'(DEFAULT_R_MEAS), "NOISE_R");
     wait_idle();
@@ -317,7 +317,7 @@
     expect_error(1'b0, 13'hFFC, 3'b010, "read of 0xFFC");
     expect_error(1'b1, LOG, 3'b010, "write to the log window");
     write_register(ID, 32'h0);
-    expect_register(ID, 32'h4D510108, "ID after a write");
+    expect_register(ID, 32'h4D510208, "ID after a write");
 
     // Read a register right behind its write
     $display("read right behind a write");
@@ -401,7 +401,7 @@
     expect_register(UPDATES, 32'h0, "UPDATES in core reset");
     expect_register(CONFIG_STATUS, 32'h1, "CONFIG_STATUS in core reset");
     expect_error(1'b0, LOG, 3'b010, "log read in core reset");
-    check("shadows at the defaults", dut.u_core_regs.r_meas == DEFAULT_R_MEAS && dut.u_core_regs.apply_delay == 8'd16);
+    check("shadows at the defaults", dut.u_core_regs.r_meas == DEFAULT_R_MEAS && dut.u_core_regs.apply_delay == 8'd40);
     @(posedge clk);
     rst_n <= 1'b1;
     @(negedge hclk);
@@ -494,7 +494,7 @@
     $display("TAP");
     tap_step(1'b0, 1'b0, value[0]);
     tap_dr(32, value);
-    check($sformatf("IDCODE %08h", value), value == 32'h14D5101F);
+    check($sformatf("IDCODE %08h", value), value == 32'h24D5101F);
 
     // Run MBIST through the TAP
     $display("MBIST");
