--- a/model/check_model.py
+++ b/model/check_model.py
@@ -186,6 +186,107 @@
               % (entry, metrics[entry], case.threshold, quiet), flush=True)
 
 
+# Trigger rules on the transient case, with loads and resets at chosen cycles
+
+def log_fields(status):
+    return "TRIGGERED %d FROZEN %d TRIGGER_ENTRY %d ENTRIES %d" % (
+        status & 1, status >> 1 & 1, status >> 8 & 0xFF, status >> 16)
+
+
+def check_trigger_rules(checker, folder):
+    case = gen_cases.case_by_name("transient")
+    for lanes in gen_cases.LANE_COUNTS:
+        target = os.path.join(folder, case.name, "l%d" % lanes)
+        print("trigger rules on case %s, %d lanes" % (case.name, lanes), flush=True)
+        params = read_hex(os.path.join(target, "params.hex"))
+        valid, raw = read_stream(os.path.join(target, "stream.hex"))
+        config = mesquite_model.Configuration.from_registers(params[2], params[1], params[3],
+                                                             params[4], params[5])
+        period = 256 // lanes + 96
+        lines = len(raw)
+        after = lines + 2 * period
+        tail = 6 * period
+        frozen = params[10]
+        cleared = frozen & ~3
+        base = mesquite_model.run_stream(lanes, config, valid, raw, tail)
+        trigger = frozen >> 8 & 0xFF
+        checker.expect(frozen & 3 == 3 and base.log_status() == frozen,
+                       "l%d: the case ends with %s" % (lanes, log_fields(base.log_status())))
+        seen = {}
+
+        def run(actions):
+            return mesquite_model.run_stream(lanes, config, valid, raw, tail, actions)
+
+        def note(name):
+            return lambda model, fabric: seen.__setitem__(name, (model.log_status(), model.log_armed, dict(model.log)))
+
+        def expect_status(name, model, expected, armed):
+            checker.expect(model.log_status() == expected and model.log_armed == armed,
+                           "l%d %s: %s, armed %d, expected %s, armed %d"
+                           % (lanes, name, log_fields(model.log_status()), model.log_armed,
+                              log_fields(expected), armed))
+
+        # Keep a frozen log over a load with LOG_ARM held at 1
+        model = run({after: lambda model, fabric: fabric.write(q_angle=config.q_angle ^ 0x55)})
+        expect_status("NOISE_Q written over LOG_ARM = 1", model, frozen, True)
+        checker.expect(model.loads == 2 and model.log == base.log, "l%d: the load changed the log" % lanes)
+
+        # Re-arm with 0 and then 1, and keep the trigger when both reach the core as one load
+        model = run({after: lambda model, fabric: fabric.rearm()})
+        expect_status("re-armed", model, cleared, True)
+        checker.expect(model.loads == 3, "l%d: re-arming took %d loads, expected 2" % (lanes, model.loads - 1))
+        model = run({after: lambda model, fabric: (fabric.write(log_arm=0), fabric.write(log_arm=1))})
+        expect_status("0 and 1 as one load", model, frozen, True)
+
+        # Load in the cor_valid cycle of the triggering update, with LOG_ARM 1 and then 0
+        load_cycle = base.updates[trigger - 1].cor_cycle + 1
+        for arm in (1, 0):
+            model = run({load_cycle: lambda model, fabric, arm=arm: fabric.write(log_arm=arm)})
+            updates = model.updates
+            gaps = [updates[n + 1].cor_cycle - updates[n].cor_cycle for n in (trigger - 1, trigger)]
+            checker.expect(gaps == [period, period + config.apply_delay + 32],
+                           "l%d LOG_ARM %d: updates %d to %d are %s cycles apart, expected %d and %d"
+                           % (lanes, arm, trigger - 1, trigger + 1, gaps, period, period + config.apply_delay + 32))
+            expect_status("load with LOG_ARM %d beside the trigger" % arm, model, frozen, bool(arm))
+            same = all(model.log[address] == base.log[address] for address in range(trigger + 1))
+            checker.expect(same, "l%d LOG_ARM %d: entries 0 to %d differ from the case" % (lanes, arm, trigger))
+
+        # Restore after a fabric reset with LOG_ARM = 0, read, then re-arm
+        seen.clear()
+        model = run({after: lambda model, fabric: fabric.reset(),
+                     after + 100: note("reset"),
+                     after + 101: lambda model, fabric: fabric.restore(config),
+                     after + 200: note("restored"),
+                     after + 201: lambda model, fabric: fabric.rearm()})
+        for name in ("reset", "restored"):
+            status, armed, log = seen[name]
+            checker.expect(status == frozen and not armed and log == base.log,
+                           "l%d after the fabric %s: %s, armed %d" % (lanes, name, log_fields(status), armed))
+        expect_status("re-armed after the fabric reset", model, cleared, True)
+        model = run({after: lambda model, fabric: fabric.reset(),
+                     after + 101: lambda model, fabric: fabric.write(**vars(config))})
+        expect_status("ENABLE and LOG_ARM restored together", model, cleared, True)
+
+        # Arm from the automatic transfer after a core reset
+        model = run({after: lambda model, fabric: fabric.core_reset()})
+        expect_status("core reset", model, 0, True)
+        checker.expect(model.log == base.log, "l%d: the core reset changed the log" % lanes)
+
+        # Clear and disarm during MBIST, also over a load, and arm on the next LOG_ARM = 1
+        seen.clear()
+        model = run({after: lambda model, fabric: model.mbist(True),
+                     after + 10: lambda model, fabric: fabric.write(r_meas=config.r_meas + 1),
+                     after + 100: note("during"),
+                     after + 101: lambda model, fabric: model.mbist(False),
+                     after + 200: note("after"),
+                     after + 201: lambda model, fabric: fabric.write(r_meas=config.r_meas)})
+        for name in ("during", "after"):
+            status, armed, log = seen[name]
+            checker.expect(status == cleared and not armed,
+                           "l%d %s MBIST: %s, armed %d" % (lanes, name, log_fields(status), armed))
+        expect_status("load with LOG_ARM = 1 after MBIST", model, cleared, True)
+
+
 def main():
     parser = argparse.ArgumentParser(description="Check the reference model and its cases")
     parser.add_argument("--cases", default=gen_cases.CASE_FOLDER)
@@ -195,6 +296,8 @@
     checker = Checker()
 
     check_timing(checker)
+    if not arguments.names or "transient" in arguments.names:
+        check_trigger_rules(checker, arguments.cases)
     names = arguments.names or [case.name for case in gen_cases.CASES]
     for name in names:
         case = gen_cases.case_by_name(name)
--- a/model/mesquite_model.py
+++ b/model/mesquite_model.py
@@ -123,11 +123,25 @@
         self.frozen = False
         self.trigger_entry = 0
         self.post_remaining = 0
+        self.mbist_running = False
+
+    # Reset the core alone
+    # The log SRAMs are not cleared by a reset, so the model keeps their contents.
+    def core_reset(self):
+        log = self.log
+        self.__init__(self.lanes, self.now)
+        self.log = log
 
     # Hold a transfer until the first cycle that may load it
     def request(self, configuration):
         self.transfer = replace(configuration)
 
+    # Start or end an MBIST run
+    def mbist(self, running):
+        self.mbist_running = running
+        if running:
+            self._clear_trigger()
+
     def log_status(self):
         return (int(self.triggered) | int(self.frozen) << 1 | self.trigger_entry << 8
                 | (self.log_entries & 0xFFFF) << 16)
@@ -165,6 +179,10 @@
         if self.transfer is not None and self._load_allowed(frame_cycle):
             self._load(now)
 
+        # Hold the trigger cleared and disarmed while MBIST runs, whatever loads meanwhile
+        if self.mbist_running:
+            self._clear_trigger()
+
         # Capture the beat of this write cycle
         window = self.window
         if window is not None and not window.active and now >= window.span_start:
@@ -265,12 +283,13 @@
         self.loads = (self.loads + 1) % 256
         self.shadow.apply_delay = min(self.shadow.apply_delay, self.period - 1)
         self.tracker.configure(self.shadow.q_angle, self.shadow.q_phase, self.shadow.r_meas)
-        if self.shadow.log_arm:
-            self.log_armed = True
+
+        # Clear the trigger only on a rising LOG_ARM
+        # A load with LOG_ARM held at 1 keeps a fired or frozen trigger, so re-arming takes a load with 0 first.
+        if self.shadow.log_arm and not self.log_armed:
             self.triggered = False
             self.frozen = False
-        else:
-            self.log_armed = False
+        self.log_armed = bool(self.shadow.log_arm)
 
         # Restart or stop tracking
         self.waiting = False
@@ -288,6 +307,11 @@
 
     # Posterior log
 
+    def _clear_trigger(self):
+        self.log_armed = False
+        self.triggered = False
+        self.frozen = False
+
     def _write_log(self, update):
         entry = update.result["log_entry"]
         address = (entry >> 112) % LOG_DEPTH
@@ -308,20 +332,70 @@
                 self.frozen = True
 
 
+# Fabric registers
+# Every write sends all five registers to the core, and a write while a transfer waits replaces it,
+# so that values written between two loads may never reach the core.
+class Fabric:
+    def __init__(self, core, configuration=None):
+        self.core = core
+        self.registers = Configuration() if configuration is None else replace(configuration)
+        self.rearm_after = None
+        self.core.request(self.registers)
+
+    def write(self, **fields):
+        self.registers = replace(self.registers, **fields)
+        self.core.request(self.registers)
+
+    # Reset the fabric alone
+    # CONTROL returns to 0, and the automatic transfer loads LOG_ARM = 0, which disarms and keeps a frozen log.
+    def reset(self):
+        self.registers = Configuration()
+        self.rearm_after = None
+        self.core.request(self.registers)
+
+    # Reset the core alone, after which the fabric sends its registers again by itself
+    def core_reset(self):
+        self.core.core_reset()
+        self.core.request(self.registers)
+
+    # Bring back the software configuration after a fabric reset with LOG_ARM = 0
+    # Restoring LOG_ARM = 1 with ENABLE would be a rising LOG_ARM, which clears a frozen log before it is read.
+    def restore(self, configuration):
+        self.registers = replace(configuration, log_arm=0)
+        self.core.request(self.registers)
+
+    # Re-arm the trigger: load LOG_ARM = 0, and write LOG_ARM = 1 once the core has loaded it
+    # A 0 and a 1 that reach the core as one load with 1 would keep the trigger as it is.
+    def rearm(self):
+        self.write(log_arm=0)
+        self.rearm_after = self.core.loads
+
+    # Take the next step of a re-arm in progress
+    def step(self):
+        if self.rearm_after is not None and self.core.loads != self.rearm_after:
+            self.rearm_after = None
+            self.write(log_arm=1)
+
+
 # Closed loop with the equalizer emulation
+# Each entry of actions is called with the model and the fabric before the cycle that it names.
 
-def run_stream(lanes, configuration, valid, raw, tail=None):
+def run_stream(lanes, configuration, valid, raw, tail=None, actions=None):
     import environment
 
     model = Mesquite(lanes, start_cycle=-2)
-    model.request(configuration)
+    fabric = Fabric(model, configuration)
     equalizer = environment.Equalizer(min(configuration.apply_delay, model.period - 1))
     lines = len(raw)
     end = lines + (tail if tail is not None else 3 * model.period)
     driven = []
+    actions = actions or {}
     while model.now < end:
         now = model.now
+        if now in actions:
+            actions[now](model, fabric)
         outputs = model.evaluate()
+        fabric.step()
         if outputs.cor_valid:
             equalizer.correction(now, outputs.cor_data)
         if 0 <= now < lines and valid[now]:
--- a/tb/mesquite_tb.sv
+++ b/tb/mesquite_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [12:0] REG_LOG = 13'h1000;
 
   // Identification and defaults
-  localparam logic [23:0] ID_PREFIX = 24'h4D5103;
+  localparam logic [23:0] ID_PREFIX = 24'h4D5104;
   localparam int DEFAULT_APPLY_DELAY = 40;
 
   // Control and status bits
@@ -36,7 +36,7 @@
   localparam logic [3:0] IR_SCAN = 4'b0010;
   localparam logic [3:0] IR_MBIST = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h34D5_101F;
+  localparam logic [31:0] IDCODE = 32'h44D5_101F;
 
   localparam logic [95:0] IDENTITY = 96'd1024 | (96'd1024 << 72);
   localparam real HCLK_PERIOD = 5.0;
@@ -637,6 +637,279 @@
     progress($sformatf("log: %0d entries compared", compared));
   endtask
 
+  // Log trigger across loads and resets
+
+  function automatic string log_fields(input logic [31:0] status);
+    return $sformatf("TRIGGERED %0d FROZEN %0d TRIGGER_ENTRY %0d ENTRIES %0d", status[0], status[1], status[15:8], status[31:16]);
+  endfunction
+
+  // Compare LOG_STATUS under a mask, which leaves out TRIGGER_ENTRY where a clear does not define it
+  task automatic expect_log_status(input logic [31:0] expected, input logic [31:0] mask, input string name);
+    logic [31:0] data;
+    reg_read(REG_LOG_STATUS, data);
+    check((data & mask) == (expected & mask),
+          $sformatf("%s: LOG_STATUS gives %s, expected %s (mask %08h)", name, log_fields(data), log_fields(expected), mask));
+  endtask
+
+  // Write one register and wait until its load has reached the core and a snapshot has followed it
+  task automatic write_loaded(input logic [12:0] address, input logic [31:0] data, input string name);
+    int base;
+    int loads;
+    settle(base);
+    reg_write(address, data);
+    settle(loads);
+    check(loads == ((base + 1) & 255), $sformatf("%s: the write gave %0d loads, expected 1", name, (loads - base) & 255));
+  endtask
+
+  // Run the looping stream for some corrections, then stop it and let the frame in progress end
+  task automatic run_updates(input int count, input string name);
+    bit ok;
+    monitor.restart(1'b0, 1'b0, 1'b0, 0);
+    equalizer.loop_stream = 1'b1;
+    equalizer.start_request = 1'b1;
+    wait_pulses(count, (count + 3) * frame_cycles + 200, ok);
+    check(ok, $sformatf("%s: fewer than %0d corrections", name, count));
+    equalizer.stop();
+    clk_cycles(2 * frame_cycles);
+  endtask
+
+  // Compare entries with the case's log and expect the update count in those written since
+  task automatic compare_entries(input int first, input int last, input int case_entries, input string name);
+    logic [127:0] entry;
+    for (int n = first; n <= last; n++) begin
+      read_entry(8'(n), entry);
+      if (n < case_entries)
+        check(entry == log_word[n], $sformatf("%s: log entry %0d reads %032h, expected %032h", name, n, entry, log_word[n]));
+      else
+        check(entry[127:112] == 16'(n), $sformatf("%s: log entry %0d holds update %0d", name, n, entry[127:112]));
+    end
+  endtask
+
+  // Expect the next correction to trigger the armed log and POST_COUNT more to freeze it
+  // THRESHOLD must be 0, so that any update with a nonzero M triggers.
+  task automatic expect_trigger_next(input int post_count, input string name);
+    logic [31:0] updates;
+    logic [31:0] status;
+    reg_read(REG_UPDATES, updates);
+    reg_read(REG_LOG_STATUS, status);
+    run_updates(post_count + 2, name);
+    expect_log_status({status[31:16] + 16'(post_count + 1), updates[7:0], 8'h03}, 32'hFFFF_FFFF, name);
+  endtask
+
+  // Load over a frozen log with LOG_ARM held at 1, and re-arm with 0 and then 1
+  task automatic frozen_log_loads(input int updates);
+    int base;
+    int loads;
+    int post_count;
+    string name;
+    post_count = params[5][23:16];
+
+    // Keep the log over a NOISE_Q write and over the stream while frozen
+    name = "NOISE_Q written while the log is frozen";
+    progress(name);
+    write_loaded(REG_NOISE_Q, params[3] ^ 32'h0000_0055, name);
+    check_log(name, updates);
+    run_updates(3, name);
+    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s and 3 corrections", name));
+
+    // Send 0 and 1 behind a pending transfer, which reach the core as two loads with 1
+    name = "LOG_ARM 0 and 1 behind a pending transfer";
+    progress(name);
+    settle(base);
+    master.clear();
+    master.push(1'b1, REG_NOISE_Q, params[3]);
+    master.push(1'b1, REG_CONTROL, params[2] & ~LOG_ARM);
+    master.push(1'b1, REG_CONTROL, params[2]);
+    master.execute();
+    settle(loads);
+    check(loads == ((base + 2) & 255), $sformatf("%s: %0d loads, expected 2", name, (loads - base) & 255));
+    check_log(name, updates);
+
+    // Re-arm with LOG_ARM 0 and then 1, each load confirmed
+    name = "re-arm with LOG_ARM 0 and then 1";
+    progress(name);
+    write_loaded(REG_CONTROL, params[2] & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
+    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 0", name));
+    write_loaded(REG_TRIGGER, {params[5][31:16], 16'h0}, $sformatf("%s: THRESHOLD 0", name));
+    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: THRESHOLD 0", name));
+    write_loaded(REG_CONTROL, params[2], $sformatf("%s: LOG_ARM 1", name));
+    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1", name));
+    expect_trigger_next(post_count, name);
+  endtask
+
+  // Load in the cor_valid cycle of the triggering update, on a run of the case from a core reset
+  // The load point of a continuous stream is the cor_valid cycle, so a write just after update k - 1 loads with update k.
+  // The load restarts capture, so the model puts the next update T + D + 32 cycles later, and the entries after it leave the case.
+  task automatic load_beside_trigger(input logic [31:0] control, input string name);
+    int trigger_index;
+    int post_count;
+    int base;
+    int loads;
+    longint earlier_gap;
+    longint later_gap;
+    post_count = params[5][23:16];
+    trigger_index = -1;
+    for (int n = 0; n < log_lines && trigger_index < 0; n++)
+      if (log_word[n][111:96] > params[5][15:0])
+        trigger_index = n;
+    progress($sformatf("%s, update %0d", name, trigger_index));
+    if (trigger_index < 1) begin
+      check(1'b0, $sformatf("%s: the case has no trigger after update 0", name));
+      return;
+    end
+
+    // Run the case from a core reset, whose automatic transfer arms the trigger
+    write_loaded(REG_CONTROL, params[2], $sformatf("%s: CONTROL before the reset", name));
+    equalizer.stop();
+    core_reset(40.0);
+    equalizer.reset_correction();
+    settle(base);
+    check(base == 1, $sformatf("%s: LOADS reads %0d after the core reset, expected 1", name, base));
+    expect_log_status(32'h0, 32'hFFFF_FFFF, $sformatf("%s: after the core reset", name));
+    wait_tracking(1'b1);
+    equalizer.lines = case_lines;
+    monitor.restart(1'b1, 1'b0, 1'b1, 0);
+    equalizer.loop_stream = 1'b1;
+    equalizer.start_request = 1'b1;
+    wait (equalizer.start_request == 1'b0);
+    monitor.start_cycle = equalizer.start_cycle;
+
+    // Write after update k - 1, then judge only the updates before the load
+    wait (monitor.pulses == trigger_index);
+    reg_write(REG_CONTROL, control);
+    wait (monitor.pulses == trigger_index + 1);
+    monitor.compare = 1'b0;
+    earlier_gap = monitor.last_pulse - monitor.previous_pulse;
+    wait (monitor.pulses == trigger_index + 2);
+    later_gap = monitor.last_pulse - monitor.previous_pulse;
+    check(earlier_gap == frame_cycles && later_gap == frame_cycles + clamp_delay(params[1]) + 32,
+          $sformatf("%s: updates %0d to %0d are %0d and %0d cycles apart, expected %0d and %0d", name, trigger_index - 1,
+                    trigger_index + 1, earlier_gap, later_gap, frame_cycles, frame_cycles + clamp_delay(params[1]) + 32));
+    check(monitor.compared == trigger_index + 1 && monitor.data_errors == 0 && monitor.cycle_errors == 0,
+          $sformatf("%s: %0d updates compared, %0d differ", name, monitor.compared, monitor.data_errors + monitor.cycle_errors));
+    wait (monitor.pulses == trigger_index + post_count + 2);
+    equalizer.stop();
+    clk_cycles(2 * frame_cycles);
+    settle(loads);
+    check(loads == ((base + 1) & 255), $sformatf("%s: %0d loads since the reset, expected 1", name, (loads - base) & 255));
+
+    // Expect the trigger of the case and POST_COUNT entries after it
+    expect_log_status(params[10], 32'hFFFF_FFFF, name);
+    compare_entries(0, trigger_index + post_count, trigger_index + 1, name);
+  endtask
+
+  // Run the case from a core reset and expect the model's frozen log
+  task automatic frozen_case_log(input string name);
+    equalizer.stop();
+    core_reset(40.0);
+    equalizer.reset_correction();
+    stream_case(1'b1, 1'b1, 1'b0, 0);
+    judge_case(name, 1'b1, 1'b1);
+    check_log(name, monitor.pulses);
+  endtask
+
+  // Restore after a fabric reset with LOG_ARM = 0, read the frozen log, and only then set LOG_ARM
+  task automatic fabric_reset_frozen_log();
+    string name;
+    bit ok;
+    int base;
+    int loads;
+    int updates;
+    name = "fabric reset with a frozen log";
+    progress(name);
+    equalizer.stop();
+    load_case("transient", ok);
+    if (!ok)
+      give_up("case transient can't run");
+    configure_case(params[2]);
+    frozen_case_log($sformatf("%s: case run", name));
+    updates = monitor.pulses;
+
+    // Reset the fabric, whose automatic transfer stops the core and disarms
+    settle(base);
+    fabric_reset(4);
+    settle(loads);
+    check(loads == ((base + 1) & 255), $sformatf("%s: %0d loads after the reset, expected 1", name, (loads - base) & 255));
+    expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
+    wait_tracking(1'b0);
+    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: after the reset", name));
+
+    // Restore the registers and ENABLE with LOG_ARM = 0, then read the log
+    reg_write(REG_APPLY_DELAY, params[1]);
+    reg_write(REG_NOISE_Q, params[3]);
+    reg_write(REG_NOISE_R, params[4]);
+    reg_write(REG_TRIGGER, params[5]);
+    reg_write(REG_CONTROL, params[2] & ~LOG_ARM);
+    settle(loads);
+    wait_tracking(1'b1);
+    check_log($sformatf("%s: restored with LOG_ARM 0", name), updates);
+
+    // Set LOG_ARM, which clears and arms, and see the next update trigger at THRESHOLD 0
+    write_loaded(REG_CONTROL, params[2], $sformatf("%s: LOG_ARM 1", name));
+    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1", name));
+    write_loaded(REG_TRIGGER, {params[5][31:16], 16'h0}, $sformatf("%s: THRESHOLD 0", name));
+    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: THRESHOLD 0", name));
+    expect_trigger_next(params[5][23:16], $sformatf("%s: armed", name));
+  endtask
+
+  // Freeze the log, run MBIST over it with a load during the run, and arm again afterwards
+  task automatic mbist_frozen_log();
+    string name;
+    logic [3:0] captured;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] updates;
+    logic [63:0] result;
+    logic [31:0] control;
+    bit ok;
+    int post_count;
+    name = "MBIST over a frozen log";
+    progress(name);
+    post_count = 4;
+    control = params[2] | LOG_ARM;
+    equalizer.stop();
+    write_loaded(REG_CONTROL, params[2] & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
+    write_loaded(REG_TRIGGER, 32'(post_count) << 16, $sformatf("%s: THRESHOLD 0", name));
+    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1", name));
+    expect_trigger_next(post_count, $sformatf("%s: frozen before the run", name));
+    reg_read(REG_LOG_STATUS, status);
+
+    // Expect the trigger cleared while the run lasts, also after a load with LOG_ARM = 1
+    tap.shift_ir(IR_MBIST, captured);
+    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
+    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE never set", name));
+    hclk_cycles(40);
+    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: during the run", name));
+    write_loaded(REG_NOISE_Q, params[3], $sformatf("%s: NOISE_Q during the run", name));
+    reg_read(REG_STATUS, data);
+    check(data[MBIST_ACTIVE], $sformatf("%s: the run ended before its load was seen", name));
+    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: load during the run", name));
+    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 2000, ok, data);
+    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE stays set", name));
+    mbist_wait(result, ok);
+    check(ok && result[9:0] == 10'h0, $sformatf("%s: MBIST status %03h", name, result[11:0]));
+    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: after the run", name));
+
+    // Expect entries but no trigger at THRESHOLD 0 until LOG_ARM is loaded again
+    reg_read(REG_UPDATES, updates);
+    run_updates(3, $sformatf("%s: disarmed", name));
+    reg_read(REG_UPDATES, data);
+    expect_log_status({status[31:16] + 16'(data - updates), 16'h0}, 32'hFFFF_00FF, $sformatf("%s: %0d updates after the run", name, data - updates));
+
+    // Arm on the first load with LOG_ARM = 1, then keep over 1 and re-arm with 0 and 1
+    write_loaded(REG_CONTROL, control, $sformatf("%s: first LOG_ARM 1 after the run", name));
+    expect_trigger_next(post_count, $sformatf("%s: first LOG_ARM 1 after the run", name));
+    reg_read(REG_LOG_STATUS, status);
+    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1 over 1", name));
+    run_updates(2, $sformatf("%s: LOG_ARM 1 over 1", name));
+    expect_log_status(status, 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 1 over 1", name));
+    write_loaded(REG_CONTROL, control & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
+    expect_log_status(status, 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 0", name));
+    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1 after 0", name));
+    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1 after 0", name));
+    expect_trigger_next(post_count, $sformatf("%s: LOG_ARM 1 after 0", name));
+  endtask
+
   // Sustained and case runs
 
   task automatic test_case(input string name);
@@ -693,8 +966,13 @@
     else begin
       judge_case(name, name != "gaps", 1'b1);
       check_status_after(name, monitor.pulses);
-      if (name == "transient")
+      if (name == "transient") begin
         check_log(name, monitor.pulses);
+        frozen_log_loads(monitor.pulses);
+        configure_case(params[2]);
+        load_beside_trigger(params[2] & ~LOG_ARM, "LOG_ARM 0 loaded beside the trigger");
+        load_beside_trigger(params[2], "LOG_ARM 1 loaded beside the trigger");
+      end
     end
     finish_run();
   endtask
@@ -1349,6 +1627,7 @@
     tap_reset_alone(1);
     tap_reset_alone(2);
     test_mode_reset();
+    fabric_reset_frozen_log();
     finish_run();
   endtask
 
@@ -1789,6 +2068,7 @@
     equalizer.reset_correction();
     stream_case(1'b1, 1'b1, 1'b0, 0);
     judge_case("workload after MBIST", 1'b1, 1'b1);
+    mbist_frozen_log();
     finish_run();
   endtask
 
@@ -1833,6 +2113,7 @@
       "reset_sweep": limit = 600.0e3;
       "tap": limit = 100.0e3;
       "mbist": limit = 400.0e3;
+      "transient": limit = 100.0e3;
       default: limit = 30.0e3;
     endcase
     void'($value$plusargs("watchdog_ns=%f", limit));
--- a/tests/unit/infra/tb_log.sv
+++ b/tests/unit/infra/tb_log.sv
@@ -12,6 +12,7 @@
   logic [15:0]  threshold = 16'd100;
   logic [7:0]   post_count = 8'd3;
   logic         config_loaded = 1'b0;
+  logic         bist_mode = 1'b0;
   logic         read_request = 1'b0;
   logic [7:0]   read_address = '0;
   logic         read_grant;
@@ -45,7 +46,7 @@
     .frozen        (frozen),
     .trigger_entry (trigger_entry),
     .entries       (entries),
-    .bist_mode     (1'b0),
+    .bist_mode     (bist_mode),
     .bist_ce       (1'b0),
     .bist_we       (1'b0),
     .bist_addr     (8'd0),
@@ -154,6 +155,8 @@
     $display("disarm");
     load(1'b0);
     check("TRIGGERED and FROZEN kept", triggered && frozen);
+    load(1'b0);
+    check("TRIGGERED and FROZEN kept by a second LOG_ARM 0", triggered && frozen);
     post(16'd900, 1'b0);
     check("still no writes", entries == 10);
 
@@ -165,14 +168,46 @@
     post(16'd200, 1'b0);
     check($sformatf("triggered and frozen at entry %0d", trigger_entry), triggered && frozen && trigger_entry == 8'd13 && entries == 11);
 
-    // Load in the cycle of an entry
-    $display("load beside an entry");
+    // Keep the frozen log over a load with LOG_ARM held at 1
+    $display("LOG_ARM 1 over 1");
     load(1'b1);
-    post(16'd900, 1'b1);
-    check("arming wins over the trigger of the same cycle", !triggered && !frozen && entries == 12);
-    post_count = 8'd2;
+    check("TRIGGERED, FROZEN and TRIGGER_ENTRY kept", triggered && frozen && trigger_entry == 8'd13 && entries == 11);
     post(16'd900, 1'b0);
-    check("triggers on the next entry", triggered && trigger_entry == 8'd15);
+    check("still no writes", entries == 11);
+
+    // Re-arm with 0 and then 1
+    $display("re-arm with LOG_ARM 0 and then 1");
+    load(1'b0);
+    check("kept by LOG_ARM 0", triggered && frozen);
+    load(1'b1);
+    check("cleared by LOG_ARM 1 after 0", !triggered && !frozen);
+
+    // Load with LOG_ARM 1 in the cycle in which an entry triggers
+    $display("LOG_ARM 1 over 1 in the trigger cycle");
+    post_count = 8'd2;
+    post(16'd900, 1'b1);
+    check($sformatf("the entry triggers and the load keeps it (entry %0d)", trigger_entry),
+          triggered && !frozen && trigger_entry == 8'd15 && entries == 12);
+    post(16'd0, 1'b0);
+    load(1'b1);
+    check("not frozen one entry after the trigger", triggered && !frozen && entries == 13);
+    post(16'd0, 1'b0);
+    check($sformatf("frozen two entries after the trigger (%0d)", entries), frozen && entries == 14 && trigger_entry == 8'd15);
+
+    // Load with LOG_ARM 0 in the cycle in which an entry triggers
+    $display("LOG_ARM 0 in the trigger cycle");
+    load(1'b0);
+    load(1'b1);
+    check("re-armed", !triggered && !frozen);
+    log_arm = 1'b0;
+    post(16'd900, 1'b1);
+    check($sformatf("the entry triggers and the load disarms (entry %0d)", trigger_entry),
+          triggered && !frozen && trigger_entry == 8'd18 && entries == 15);
+    post(16'd0, 1'b0);
+    post(16'd0, 1'b0);
+    check("frozen two entries after the trigger", triggered && frozen && entries == 17);
+    load(1'b1);
+    check("the next LOG_ARM 1 rises and clears", !triggered && !frozen);
 
     // Read in the write cycle
     $display("read against a write");
@@ -198,6 +233,60 @@
     read_entry(8'd16, data, stalls);
     check("written entry intact", data == posted[16]);
 
+    // Clear and disarm for the whole MBIST run, also over a load
+    $display("MBIST");
+    post(16'd900, 1'b0);
+    post(16'd0, 1'b0);
+    post(16'd0, 1'b0);
+    check($sformatf("frozen before MBIST (entry %0d, %0d entries)", trigger_entry, entries),
+          triggered && frozen && trigger_entry == 8'd22 && entries == 21);
+    @(negedge clk);
+    bist_mode = 1'b1;
+    @(negedge clk);
+    check("TRIGGERED and FROZEN cleared by MBIST", !triggered && !frozen);
+    load(1'b1);
+    repeat (4) @(negedge clk);
+    check("still clear after a load during MBIST", !triggered && !frozen);
+
+    // End the run in the cycle of a load, which must leave the trigger disarmed all the same
+    @(negedge clk);
+    config_loaded = 1'b1;
+    @(negedge clk);
+    config_loaded = 1'b0;
+    bist_mode = 1'b0;
+    post(16'd900, 1'b0);
+    check($sformatf("written but not triggered after MBIST (%0d)", entries), !triggered && !frozen && entries == 22);
+    load(1'b1);
+    post(16'd900, 1'b0);
+    check($sformatf("triggered after the first LOG_ARM 1 (entry %0d)", trigger_entry), triggered && trigger_entry == 8'd26);
+    post(16'd0, 1'b0);
+    post(16'd0, 1'b0);
+    load(1'b1);
+    check("frozen and kept by LOG_ARM 1 over 1", triggered && frozen && entries == 25);
+    load(1'b0);
+    load(1'b1);
+    check("cleared by LOG_ARM 0 and then 1", !triggered && !frozen);
+
+    // Reset with a frozen log
+    $display("reset");
+    post(16'd900, 1'b0);
+    post(16'd0, 1'b0);
+    post(16'd0, 1'b0);
+    check("frozen before the reset", triggered && frozen);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (2) @(negedge clk);
+    rst = 1'b0;
+    check("TRIGGERED, FROZEN and ENTRIES cleared", !triggered && !frozen && entries == 0);
+    post(16'd900, 1'b0);
+    check("written but not triggered after the reset", !triggered && entries == 1);
+    load(1'b1);
+    post(16'd900, 1'b0);
+    check("triggered after the first LOG_ARM 1", triggered && !frozen && entries == 2);
+    load(1'b0);
+    load(1'b1);
+    check("cleared by LOG_ARM 0 and then 1", !triggered && !frozen);
+
     // Count up to the top and hold there
     $display("ENTRIES at the top");
     load(1'b1);
--- a/tests/unit/infra/tb_tap.sv
+++ b/tests/unit/infra/tb_tap.sv
@@ -131,7 +131,7 @@
     // Read IDCODE
     $display("IDCODE after reset");
     shift_dr(32, 32'hFFFFFFFF, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h34D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h44D5101F);
 
     // Capture the IR
     $display("instruction capture");
@@ -182,7 +182,7 @@
     check("IDCODE selected and test mode low", dut.instruction == 4'b0001 && !test_mode);
     go_idle();
     shift_dr(32, 32'h0, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h34D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h44D5101F);
 
     // Reset through TRST_N with the clock stopped
     $display("asynchronous reset");
@@ -198,7 +198,7 @@
     tck_running = 1'b1;
     go_idle();
     shift_dr(32, 32'h0, dr_out);
-    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h34D5101F);
+    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h44D5101F);
 
     if (errors == 0)
       $display("TAP TEST PASS");
--- a/tests/unit/infra/tb_top.sv
+++ b/tests/unit/infra/tb_top.sv
@@ -296,7 +296,7 @@
 
     // Read the identity and the defaults
     $display("identity and defaults");
-    expect_register(ID, 32'h4D510308, "ID");
+    expect_register(ID, 32'h4D510408, "ID");
     expect_register(APPLY_DELAY, 32'd40, "APPLY_DELAY");
     expect_register(NOISE_Q, {DEFAULT_Q_PHASE, DEFAULT_Q_ANGLE}, "NOISE_Q");
     expect_register(NOISE_R, 32'(DEFAULT_R_MEAS), "NOISE_R");
@@ -317,7 +317,7 @@
     expect_error(1'b0, 13'hFFC, 3'b010, "read of 0xFFC");
     expect_error(1'b1, LOG, 3'b010, "write to the log window");
     write_register(ID, 32'h0);
-    expect_register(ID, 32'h4D510308, "ID after a write");
+    expect_register(ID, 32'h4D510408, "ID after a write");
 
     // Read a register right behind its write
     $display("read right behind a write");
@@ -494,7 +494,7 @@
     $display("TAP");
     tap_step(1'b0, 1'b0, value[0]);
     tap_dr(32, value);
-    check($sformatf("IDCODE %08h", value), value == 32'h34D5101F);
+    check($sformatf("IDCODE %08h", value), value == 32'h44D5101F);
 
     // Run MBIST through the TAP
     $display("MBIST");
