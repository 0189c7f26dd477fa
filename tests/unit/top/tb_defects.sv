// Top-level defect tests

`timescale 1ns/1ps

module tb_defects #(
  parameter int LANES = 8
);

  // Register map
  localparam logic [12:0] REG_CONTROL = 13'h004;
  localparam logic [12:0] REG_CONFIG_STATUS = 13'h018;
  localparam logic [12:0] REG_STATUS = 13'h020;
  localparam logic [12:0] REG_LATENCY = 13'h024;
  localparam logic [12:0] REG_UPDATES = 13'h028;
  localparam logic [12:0] REG_PHASE = 13'h02C;
  localparam logic [12:0] REG_QUAT01 = 13'h030;
  localparam logic [12:0] REG_QUAT23 = 13'h034;
  localparam logic [12:0] REG_LOG_STATUS = 13'h040;
  localparam logic [12:0] REG_LOG = 13'h1000;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam int TRACKING = 0;
  localparam int MBIST_ACTIVE = 1;
  localparam int CORE_RESET = 2;
  localparam int WAITING = 3;
  localparam logic [3:0] IR_MBIST = 4'b0011;

  // Frame and clocks
  localparam int READ_CYCLES = 256 / LANES;
  localparam int FRAME_CYCLES = READ_CYCLES + 96;
  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CLK_DRIVE = 0.15;
  localparam real HCLK_DRIVE = 0.7;
  localparam int BURST = 64;

  // The run starts 3 clk cycles after the falling tck edge of Update-IR (two synchronizer flops, then the run flag)
  localparam int START_LATENCY = 3;

  // Each test keeps under this much simulated time
  localparam real TIME_LIMIT = 200000.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck_a = 1'b0;
  logic tck_b = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic [255:0] sym_data = '0;
  bit   tck_a_running = 1'b1;
  bit   tck_b_running = 1'b1;
  real  tck_a_slip = 0.0;
  real  tck_b_slip = 0.0;
  bit   second_copy = 1'b0;
  real  hclk_slip = 0.0;

  logic clk_b;
  logic hclk_b;
  logic tck_b_gated;

  // Hold copy B's clocks low unless the test compares two copies
  assign clk_b = clk & second_copy;
  assign hclk_b = hclk & second_copy;
  assign tck_b_gated = tck_b & second_copy;

  defects_copy #(.LANES(LANES)) copy_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tck       (tck_a),
    .trst_n    (trst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  defects_copy #(.LANES(LANES)) copy_b (
    .clk       (clk_b),
    .rst_n     (rst_n),
    .hclk      (hclk_b),
    .hresetn   (hresetn),
    .tck       (tck_b_gated),
    .trst_n    (trst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  // Generate the clocks with unrelated phases
  // hclk_slip lengthens one low phase of hclk, which moves hclk against clk between trials.
  initial begin
    #0.37;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.13;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0 + hclk_slip);
      hclk_slip = 0.0;
    end
  end

  // Stop tck low when told, at its next falling edge
  // A slip lengthens the low phase in progress, which aims a later falling edge at a chosen time.
  initial begin
    #3.71;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (!tck_a && tck_a_slip > 0.0) begin
        #(tck_a_slip);
        tck_a_slip = 0.0;
      end
      tck_a = tck_a_running ? ~tck_a : 1'b0;
    end
  end

  initial begin
    #3.71;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (!tck_b && tck_b_slip > 0.0) begin
        #(tck_b_slip);
        tck_b_slip = 0.0;
      end
      tck_b = tck_b_running ? ~tck_b : 1'b0;
    end
  end

  // Run state
  string test_name = "";
  int    checks = 0;
  int    errors = 0;
  string first_error = "";

  // Hold the design's assertions off until the power-on reset has reached the core
  initial
    $assertoff;

  task automatic progress(input string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30)
        $display("[%10.1f ns]   FAIL %s", $realtime, text);
      if (first_error == "")
        first_error = text;
    end
  endtask

  task automatic finish_test();
    int findings;
    findings = copy_a.master.protocol_errors + copy_a.tap.tdo_errors + copy_a.phase_mismatches;
    if (second_copy)
      findings += copy_b.master.protocol_errors + copy_b.tap.tdo_errors + copy_b.phase_mismatches;
    check(findings == 0, $sformatf("%0d driver findings (AHB: %s, TAP: %s, %0d cycles with ph_valid unlike cor_valid)",
                                   findings, copy_a.master.first_protocol_error, copy_a.tap.first_tdo_error,
                                   copy_a.phase_mismatches + copy_b.phase_mismatches));
    $display("%s: %0d lanes, %0d checks, %0d failed, %0.1f ns simulated", test_name, LANES, checks, errors, $realtime);
    if (errors == 0 && checks > 0)
      $display("TEST PASS: %s", test_name);
    else if (checks == 0)
      $display("TEST FAIL: %s: no check ran", test_name);
    else
      $display("TEST FAIL: %s: %s", test_name, first_error);
    $finish;
  endtask

  task automatic give_up(input string text);
    check(1'b0, text);
    finish_test();
  endtask

  // Report one case of a test, counting the checks that failed since it began
  task automatic case_verdict(input string name, input int errors_before);
    if (errors == errors_before)
      progress($sformatf("case %s: PASS", name));
    else if (errors == errors_before + 1)
      progress($sformatf("case %s: FAIL, 1 failed check", name));
    else
      progress($sformatf("case %s: FAIL, %0d failed checks", name, errors - errors_before));
  endtask

  initial begin
    #(TIME_LIMIT);
    give_up($sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
  end

  // Waiting

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Wait for copy A to reach an update count, giving up after some frames
  task automatic wait_updates(input int target, input int frames, output bit ok);
    realtime limit;
    limit = $realtime + frames * FRAME_CYCLES * CLK_PERIOD;
    while (copy_a.updates < target && $realtime < limit)
      @(posedge clk);
    ok = copy_a.updates >= target;
  endtask

  // Register access on copy A

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic error;
    copy_a.master.write(address, data, error);
    check(!error, $sformatf("write of %08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    logic error;
    copy_a.master.read(address, data, error);
    check(!error, $sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic poll_reg(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int attempts, output bit ok, output logic [31:0] data);
    ok = 1'b0;
    for (int i = 0; i < attempts; i++) begin
      reg_read(address, data);
      if ((data & mask) == (value & mask)) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  task automatic read_entry(input int address, output logic [127:0] entry);
    logic [31:0] data;
    for (int w = 0; w < 4; w++) begin
      reg_read(REG_LOG + 13'(16 * address + 4 * w), data);
      entry[32 * w +: 32] = data;
    end
  endtask

  // Stream

  // Build one beat of fixed QPSK symbols through a fixed polarization rotation and carrier phase
  // The stream is open loop, so the filter keeps nonzero increments from update to update.
  function automatic logic [255:0] rotated_beat();
    logic [255:0] beat;
    real theta, delta, phi;
    real xr, xi, yr, yi, ar, ai, br, bi;
    theta = 0.30;
    delta = 0.45;
    phi = 0.35;
    for (int p = 0; p < 8; p++) begin
      xr = p[0] ? -32.0 : 32.0;
      xi = p[1] ? -32.0 : 32.0;
      yr = p[2] ? -32.0 : 32.0;
      yi = (p[1] ^ p[0]) ? -32.0 : 32.0;

      // Mix the polarizations
      ar = $cos(theta) * xr - $sin(theta) * ($cos(delta) * yr + $sin(delta) * yi);
      ai = $cos(theta) * xi - $sin(theta) * ($cos(delta) * yi - $sin(delta) * yr);
      br = $sin(theta) * ($cos(delta) * xr - $sin(delta) * xi) + $cos(theta) * yr;
      bi = $sin(theta) * ($cos(delta) * xi + $sin(delta) * xr) + $cos(theta) * yi;

      // Turn both by the carrier phase
      beat[32 * p +: 8] = 8'($rtoi($floor($cos(phi) * ar - $sin(phi) * ai + 0.5)));
      beat[32 * p + 8 +: 8] = 8'($rtoi($floor($cos(phi) * ai + $sin(phi) * ar + 0.5)));
      beat[32 * p + 16 +: 8] = 8'($rtoi($floor($cos(phi) * br - $sin(phi) * bi + 0.5)));
      beat[32 * p + 24 +: 8] = 8'($rtoi($floor($cos(phi) * bi + $sin(phi) * br + 0.5)));
    end
    return beat;
  endfunction

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tck_a_running = 1'b1;
    tck_b_running = 1'b1;
    #60.0;
    $asserton;
    trst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    hclk_cycles(4);
    fork
      copy_a.tap.reset_to_idle();
      if (second_copy)
        copy_b.tap.reset_to_idle();
    join
  endtask

  // Pulse rst_n low, falling a given time after a rising clk edge
  task automatic core_reset_pulse(input real offset, input real length);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // Enable tracking on a continuous stream and wait for the first updates
  task automatic start_tracking(input int count);
    bit ok;
    int base;
    @(posedge clk);
    #(CLK_DRIVE);
    sym_data = rotated_beat();
    sym_valid = 1'b1;
    base = copy_a.updates;
    fork
      reg_write(REG_CONTROL, ENABLE);
      if (second_copy) begin
        logic error;
        copy_b.master.write(REG_CONTROL, ENABLE, error);
        check(!error, "copy B: write of CONTROL got ERROR");
      end
    join
    wait_updates(base + count, count + 4, ok);
    check(ok, $sformatf("tracking gave fewer than %0d updates after ENABLE", count));
  endtask

  // Wait for STATUS.MBIST_ACTIVE to read 1 and then 0 on copy A
  task automatic wait_mbist_run(input string name, output realtime end_time);
    bit ok;
    logic [31:0] data;
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE never read 1", name));
    if (ok)
      progress($sformatf("%s: MBIST_ACTIVE reads 1", name));
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 1200, ok, data);
    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE stays 1", name));
    end_time = $realtime;
    progress($sformatf("%s: MBIST_ACTIVE reads 0 again", name));
  endtask

  // Watch STATUS after a core reset for a number of clk cycles
  // No run may start, and tracking must resume through the automatic transfer.
  task automatic watch_after_reset(input int cycles, input string name);
    realtime limit;
    logic [31:0] data;
    int active_reads;
    int reads;
    int base;
    realtime first_active;
    base = copy_a.updates;
    limit = $realtime + cycles * CLK_PERIOD;
    active_reads = 0;
    reads = 0;
    first_active = 0.0;
    while ($realtime < limit) begin
      reg_read(REG_STATUS, data);
      reads++;
      if (data[MBIST_ACTIVE]) begin
        if (active_reads == 0)
          first_active = $realtime;
        active_reads++;
      end
    end
    check(active_reads == 0, $sformatf("%s: STATUS.MBIST_ACTIVE read 1 in %0d of %0d reads, first at %0.1f ns",
                                       name, active_reads, reads, first_active));
    check(copy_a.updates - base >= 3, $sformatf("%s: %0d updates in %0d clk cycles after the core reset",
                                               name, copy_a.updates - base, cycles));
    progress($sformatf("%s: %0d STATUS reads, %0d with MBIST_ACTIVE, %0d updates", name, reads, active_reads, copy_a.updates - base));
  endtask

  // Test 1: a held MBIST start request and core resets

  task automatic held_start_across_resets();
    bit ok;
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] updates_before;
    logic [127:0] entries_before [4];
    logic [127:0] entry;
    int first_entry;
    realtime end_time;
    string name;
    name = "held start";

    progress("held start: MBIST loaded, tck stopped one cycle into Run-Test/Idle");
    power_on();
    start_tracking(2);
    copy_a.tap.shift_ir(IR_MBIST, captured);
    tck_a_running = 1'b0;
    wait_mbist_run(name, end_time);

    // Let enough updates land that the entries read stay clear of those written after the resets
    wait_updates(copy_a.updates + 44, 60, ok);
    check(ok, $sformatf("%s: tracking did not resume after the run", name));
    reg_read(REG_UPDATES, updates_before);
    first_entry = updates_before - 4;
    for (int i = 0; i < 4; i++) begin
      read_entry(first_entry + i, entries_before[i]);
      check(entries_before[i][127:112] == 16'(first_entry + i),
            $sformatf("%s: log entry %0d holds update %0d before the reset", name, first_entry + i, entries_before[i][127:112]));
    end
    progress($sformatf("%s: UPDATES %0d, log entries %0d to %0d read", name, updates_before, first_entry, first_entry + 3));

    for (int pulse = 1; pulse <= 2; pulse++) begin
      progress($sformatf("%s: core reset %0d of 30 ns with tck stopped", name, pulse));
      core_reset_pulse(0.31 + 0.4 * pulse, 30.0);
      watch_after_reset(4000, $sformatf("%s, reset %0d", name, pulse));
      reg_read(REG_UPDATES, data);
      check(data + 2 < first_entry, $sformatf("%s: %0d updates since reset %0d reach the entries compared from %0d",
                                               name, data, pulse, first_entry));
    end

    for (int i = 0; i < 4; i++) begin
      read_entry(first_entry + i, entry);
      check(entry == entries_before[i], $sformatf("%s: log entry %0d reads %032h after the resets, %032h before",
                                                  name, first_entry + i, entry, entries_before[i]));
    end
    tck_a_running = 1'b1;
  endtask

  task automatic second_start_during_run();
    bit ok;
    logic [3:0] captured;
    logic [31:0] data;
    realtime end_time;
    string name;
    name = "second start";

    progress("second start: MBIST loaded again during a run, tck then stopped");
    power_on();
    start_tracking(2);
    copy_a.tap.shift_ir(IR_MBIST, captured);
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE never read 1", name));
    copy_a.tap.shift_ir(IR_MBIST, captured);
    tck_a_running = 1'b0;
    reg_read(REG_STATUS, data);
    check(data[MBIST_ACTIVE], $sformatf("%s: the run had ended before the second Update-IR", name));
    wait_mbist_run(name, end_time);
    wait_updates(copy_a.updates + 2, 30, ok);
    check(ok, $sformatf("%s: tracking did not resume after the run", name));

    progress($sformatf("%s: core reset of 30 ns with tck stopped", name));
    core_reset_pulse(0.83, 30.0);
    watch_after_reset(4000, name);
    tck_a_running = 1'b1;
  endtask

  task automatic start_during_reset();
    bit ok;
    logic [3:0] captured;
    logic [31:0] data;
    string name;
    name = "start in reset";

    progress("start in reset: MBIST loaded while rst_n is low, tck running");
    power_on();
    start_tracking(2);
    @(posedge clk);
    #0.47;
    rst_n = 1'b0;
    copy_a.tap.shift_ir(IR_MBIST, captured);
    for (int i = 0; i < 6; i++)
      copy_a.tap.step_tms(1'b0);
    #3.3;
    rst_n = 1'b1;
    progress($sformatf("%s: rst_n released", name));
    watch_after_reset(4000, name);

    // A start with the core out of reset must still run
    progress($sformatf("%s: MBIST loaded with the core out of reset", name));
    copy_a.tap.shift_ir(IR_MBIST, captured);
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, $sformatf("%s: a later MBIST Update-IR started no run", name));
  endtask

  task automatic stopped_during_reset();
    bit ok;
    logic [3:0] captured;
    logic [31:0] data;
    string name;
    name = "stopped in reset";

    progress("stopped in reset: MBIST loaded while rst_n is low, tck then stopped");
    power_on();
    start_tracking(2);
    @(posedge clk);
    #0.53;
    rst_n = 1'b0;
    copy_a.tap.shift_ir(IR_MBIST, captured);
    tck_a_running = 1'b0;
    #(3.0 * TCK_PERIOD + 1.9);
    rst_n = 1'b1;
    progress($sformatf("%s: rst_n released with tck stopped", name));
    watch_after_reset(4000, name);

    // Run tck again, and expect a later MBIST Update-IR to start a run
    progress($sformatf("%s: tck running again, MBIST loaded with the core out of reset", name));
    tck_a_running = 1'b1;
    copy_a.tap.shift_ir(IR_MBIST, captured);
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, $sformatf("%s: a later MBIST Update-IR started no run", name));
  endtask

  task automatic test_mbist_held_start();
    int errors_before;
    errors_before = errors;
    held_start_across_resets();
    case_verdict("held start", errors_before);
    errors_before = errors;
    second_start_during_run();
    case_verdict("second start", errors_before);
    errors_before = errors;
    start_during_reset();
    case_verdict("start in reset", errors_before);
    errors_before = errors;
    stopped_during_reset();
    case_verdict("stopped in reset", errors_before);
  endtask

  // Test 2: the filter state after an MBIST start late in a frame

  // Estimate the clk edge at which the run started from a burst of STATUS reads
  // MBIST_ACTIVE crosses two hclk flops, so the first read that shows it was sampled 10 to 15 ns after the start.
  task automatic find_run_start(input string name, input bit copy, output bit found, output realtime earliest, output realtime latest);
    logic [31:0] data;
    realtime sample;
    found = 1'b0;
    earliest = 0.0;
    latest = 0.0;
    for (int i = 0; i < BURST; i++) begin
      data = copy ? copy_b.master.result_rdata[i] : copy_a.master.result_rdata[i];
      if (data[MBIST_ACTIVE]) begin
        sample = (copy ? copy_b.burst_start : copy_a.burst_start) + (i + 2) * HCLK_PERIOD;
        check(i > 0, $sformatf("%s: MBIST_ACTIVE already 1 in the first read", name));
        found = 1'b1;
        earliest = sample - 3.0 * HCLK_PERIOD;
        latest = sample - 2.0 * HCLK_PERIOD;
        return;
      end
    end
  endtask

  // Take one copy from Pause-IR through Update-IR so that its run starts at a given time
  // The low phase after the next falling tck edge is lengthened, so that Update-IR falls START_LATENCY clk cycles before the aim.
  task automatic aim_update_ir(input bit copy, input realtime run_time);
    realtime update_fall;
    realtime last_fall;
    realtime first_fall;
    realtime span;
    real slip;
    int periods;
    logic [63:0] tdo_bits;
    update_fall = run_time - START_LATENCY * CLK_PERIOD;
    if (copy)
      @(negedge tck_b);
    else
      @(negedge tck_a);
    last_fall = $realtime;

    // Place the first of the three falling edges two tck periods before Update-IR
    span = update_fall - last_fall - 3.0 * TCK_PERIOD;
    if (span < 0.0) begin
      check(1'b0, $sformatf("Update-IR aimed at %0.2f ns, too close to the falling tck edge at %0.2f ns", update_fall, last_fall));
      span = 0.0;
    end
    periods = $rtoi($floor(span / TCK_PERIOD));
    slip = span - periods * TCK_PERIOD;
    if (copy)
      tck_b_slip = slip;
    else
      tck_a_slip = slip;
    first_fall = last_fall + TCK_PERIOD + slip + periods * TCK_PERIOD;
    #(first_fall - TCK_PERIOD / 4.0 - $realtime);
    if (copy)
      copy_b.tap.walk_bits(3, 64'b011, 64'b0, tdo_bits);
    else
      copy_a.tap.walk_bits(3, 64'b011, 64'b0, tdo_bits);
  endtask

  // Start MBIST late in a frame on copy A and early in the same frame on copy B, then compare the updates after the runs
  task automatic abort_pair(input int cycle_a, input int cycle_b);
    bit ok;
    bit found_a;
    bit found_b;
    logic [63:0] tdo_bits;
    int reference;
    realtime frame_zero;
    realtime run_a;
    realtime run_b;
    realtime earliest_a, latest_a, earliest_b, latest_b;
    realtime end_a;
    realtime end_b;
    real first_a, last_a, first_b, last_b;
    int before_a;
    int before_b;
    int base_a;
    int base_b;
    string name;
    name = $sformatf("starts at %0d and %0d", cycle_a, cycle_b);

    progress($sformatf("%s: copy A aimed at frame cycle %0d, copy B at %0d", name, cycle_a, cycle_b));
    power_on();
    base_a = copy_a.updates;
    base_b = copy_b.updates;

    // Park both TAPs in Pause-IR with MBIST shifted in
    fork
      copy_a.tap.walk_bits(9, 64'b0_1000_0011, 64'b0_0011_0000, tdo_bits);
      copy_b.tap.walk_bits(9, 64'b0_1000_0011, 64'b0_0011_0000, tdo_bits);
    join
    start_tracking(3);

    // Aim both starts at the frame after next, timed from an update
    reference = copy_a.updates;
    wait (copy_a.updates == reference + 1);
    reference = copy_a.updates - 1;
    frame_zero = copy_a.update_time[reference] + FRAME_CYCLES * CLK_PERIOD;
    run_a = frame_zero + cycle_a * CLK_PERIOD;
    run_b = frame_zero + cycle_b * CLK_PERIOD;
    check(copy_b.updates - base_b == copy_a.updates - base_a,
          $sformatf("%s: copy B has %0d updates, copy A %0d", name, copy_b.updates - base_b, copy_a.updates - base_a));
    fork
      aim_update_ir(1'b0, run_a);
      aim_update_ir(1'b1, run_b);
      begin
        #(run_a - 120.0 - $realtime);
        copy_a.read_burst(REG_STATUS, BURST);
      end
      begin
        #(run_b - 120.0 - $realtime);
        copy_b.read_burst(REG_STATUS, BURST);
      end
    join

    // Check where in the frame each run started
    find_run_start({name, ", copy A"}, 1'b0, found_a, earliest_a, latest_a);
    find_run_start({name, ", copy B"}, 1'b1, found_b, earliest_b, latest_b);
    check(found_a, $sformatf("%s: copy A showed no MBIST_ACTIVE around its aim", name));
    check(found_b, $sformatf("%s: copy B showed no MBIST_ACTIVE around its aim", name));
    first_a = (earliest_a - frame_zero) / CLK_PERIOD;
    last_a = (latest_a - frame_zero) / CLK_PERIOD;
    first_b = (earliest_b - frame_zero) / CLK_PERIOD;
    last_b = (latest_b - frame_zero) / CLK_PERIOD;
    progress($sformatf("%s: copy A started in frame cycles %0.1f to %0.1f, copy B in %0.1f to %0.1f", name, first_a, last_a, first_b, last_b));
    if (found_a)
      check(first_a >= cycle_a - 5 && last_a <= cycle_a + 5 && first_a >= READ_CYCLES + 8 && last_a <= FRAME_CYCLES - 2,
            $sformatf("%s: copy A started in frame cycles %0.1f to %0.1f, aimed at %0d within %0d to %0d",
                      name, first_a, last_a, cycle_a, READ_CYCLES + 8, FRAME_CYCLES - 2));
    if (found_b)
      check(first_b >= cycle_b - 5 && last_b <= cycle_b + 5 && first_b >= 2 && last_b <= READ_CYCLES + 4,
            $sformatf("%s: copy B started in frame cycles %0.1f to %0.1f, aimed at %0d within 2 to %0d",
                      name, first_b, last_b, cycle_b, READ_CYCLES + 4));

    // Wait for both runs to end
    fork
      begin
        poll_copy(1'b0, ok, end_a);
        check(ok, $sformatf("%s: copy A keeps MBIST_ACTIVE at 1", name));
      end
      begin
        poll_copy(1'b1, ok, end_b);
        check(ok, $sformatf("%s: copy B keeps MBIST_ACTIVE at 1", name));
      end
    join

    // Count the updates before each run ended
    // Indices run over the whole test, and base_a and base_b mark this pair's first update.
    before_a = 0;
    before_b = 0;
    foreach (copy_a.update_time[i])
      before_a += copy_a.update_time[i] < end_a;
    foreach (copy_b.update_time[i])
      before_b += copy_b.update_time[i] < end_b;
    check(before_a - base_a == before_b - base_b,
          $sformatf("%s: %0d updates before the run in copy A, %0d in copy B", name, before_a - base_a, before_b - base_b));
    check(before_a == reference + 2, $sformatf("%s: copy A gave %0d updates before the run, expected %0d (the aborted frame gives none)",
                                               name, before_a - base_a, reference + 2 - base_a));

    // Check that the copies agreed before the runs and that the filter was moving
    for (int i = 0; base_a + i < before_a && base_b + i < before_b; i++)
      check(copy_a.update_cor[base_a + i] == copy_b.update_cor[base_b + i] && copy_a.update_phase[base_a + i] == copy_b.update_phase[base_b + i],
            $sformatf("%s: update %0d before the runs differs between the copies", name, i + 1));
    if (before_a - base_a >= 2)
      check(copy_a.update_phase[before_a - 1] != copy_a.update_phase[before_a - 2],
            $sformatf("%s: ph_data did not change between the last two updates before the run", name));

    // Compare the first four updates after the runs
    wait_both_updates(before_a + 4, before_b + 4, ok);
    check(ok, $sformatf("%s: fewer than 4 updates after the runs (copy A %0d, copy B %0d)",
                        name, copy_a.updates - before_a, copy_b.updates - before_b));
    for (int k = 0; k < 4; k++) begin
      if (before_a + k >= copy_a.updates || before_b + k >= copy_b.updates)
        break;
      check(copy_a.update_phase[before_a + k] == copy_b.update_phase[before_b + k],
            $sformatf("%s: update %0d after the run, ph_data %08h after the late start, %08h after the early start",
                      name, k + 1, copy_a.update_phase[before_a + k], copy_b.update_phase[before_b + k]));
      check(copy_a.update_cor[before_a + k] == copy_b.update_cor[before_b + k],
            $sformatf("%s: update %0d after the run, cor_data %024h after the late start, %024h after the early start",
                      name, k + 1, copy_a.update_cor[before_a + k], copy_b.update_cor[before_b + k]));
    end
    if (ok)
      progress($sformatf("%s: %0d updates before the runs, first update after them ph_data %08h (late start), %08h (early start)",
                         name, before_a - base_a, copy_a.update_phase[before_a], copy_b.update_phase[before_b]));
  endtask

  task automatic test_mbist_abort_state();
    int cycles_a [4];
    int cycles_b [4];
    int errors_before;
    cycles_a = '{READ_CYCLES + 12, READ_CYCLES + 15, READ_CYCLES + 40, FRAME_CYCLES - 6};
    cycles_b = '{6, 12, (READ_CYCLES + 6) / 2, READ_CYCLES};
    for (int pair = 0; pair < 4; pair++) begin
      errors_before = errors;
      abort_pair(cycles_a[pair], cycles_b[pair]);
      case_verdict($sformatf("starts at %0d and %0d", cycles_a[pair], cycles_b[pair]), errors_before);
    end
  endtask

  // Poll STATUS of one copy until MBIST_ACTIVE reads 0
  task automatic poll_copy(input bit copy, output bit ok, output realtime end_time);
    logic [31:0] data;
    logic error;
    ok = 1'b0;
    for (int i = 0; i < 1200; i++) begin
      if (copy)
        copy_b.master.read(REG_STATUS, data, error);
      else
        copy_a.master.read(REG_STATUS, data, error);
      if (!error && !data[MBIST_ACTIVE]) begin
        ok = 1'b1;
        break;
      end
    end
    end_time = $realtime;
  endtask

  task automatic wait_both_updates(input int target_a, input int target_b, output bit ok);
    realtime limit;
    limit = $realtime + 10 * FRAME_CYCLES * CLK_PERIOD;
    while ((copy_a.updates < target_a || copy_b.updates < target_b) && $realtime < limit)
      @(posedge clk);
    ok = copy_a.updates >= target_a && copy_b.updates >= target_b;
  endtask

  // Test 3: STATUS and the snapshot registers in the first read of a core reset

  task automatic test_status_reset_entry();
    bit ok;
    logic [12:0] addresses [7];
    logic [31:0] masks [7];
    string names [7];
    logic [31:0] status;
    logic [31:0] value;
    int first;
    int bad_trials;
    int trials;

    // Copy B reads one snapshot register per trial, LOADS under a mask because PENDING is no snapshot field
    addresses = '{REG_CONFIG_STATUS, REG_LATENCY, REG_UPDATES, REG_PHASE, REG_QUAT01, REG_QUAT23, REG_LOG_STATUS};
    masks = '{32'h0000_FF00, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    names = '{"LOADS", "LATENCY", "UPDATES", "PHASE", "QUAT01", "QUAT23", "LOG_STATUS"};
    power_on();
    start_tracking(2);
    bad_trials = 0;
    trials = 28;

    for (int trial = 0; trial < trials; trial++) begin
      int pick;
      int errors_before;
      real offset;
      pick = trial % 7;
      offset = 0.05 + 0.113 * ((trial * 7) % 11);
      hclk_slip = 0.27 * (1 + trial % 4);
      hclk_cycles(3);
      errors_before = errors;

      // Read STATUS on copy A and a snapshot register on copy B in every hclk cycle across a core reset
      fork
        copy_a.read_burst(REG_STATUS, BURST);
        copy_b.read_burst(addresses[pick], BURST);
        begin
          @(posedge hclk);
          hclk_cycles(6 + trial % 5);
          core_reset_pulse(offset, 20.0);
        end
      join

      // Judge every read in which copy A shows CORE_RESET
      first = -1;
      for (int i = 0; i < BURST; i++) begin
        status = copy_a.master.result_rdata[i];
        value = copy_b.master.result_rdata[i];
        if (!status[CORE_RESET])
          continue;
        if (first < 0)
          first = i;
        check(!status[TRACKING] && !status[WAITING] && status[31:4] == 0,
              $sformatf("trial %0d: STATUS reads %08h in read %0d of the core reset", trial, status, i - first + 1));
        check((value & masks[pick]) == 0,
              $sformatf("trial %0d: %s reads %08h in read %0d of the core reset", trial, names[pick], value, i - first + 1));
      end
      check(first > 0, $sformatf("trial %0d: no read showed CORE_RESET, or the first did", trial));
      if (first > 0) begin
        check(copy_a.master.result_rdata[0][TRACKING], $sformatf("trial %0d: TRACKING read 0 before the reset", trial));
        check((copy_b.master.result_rdata[first - 1] & masks[pick]) != 0,
              $sformatf("trial %0d: %s read 0 just before the reset, so the trial cannot fail", trial, names[pick]));
        progress($sformatf("trial %0d: rst_n %0.3f ns after clk, STATUS %08h %08h %08h, %s %08h %08h %08h from the read before CORE_RESET",
                           trial, offset, copy_a.master.result_rdata[first - 1], copy_a.master.result_rdata[first],
                           copy_a.master.result_rdata[first + 1], names[pick], copy_b.master.result_rdata[first - 1],
                           copy_b.master.result_rdata[first], copy_b.master.result_rdata[first + 1]));
      end
      if (errors > errors_before)
        bad_trials++;

      // Let tracking resume so that the snapshots are nonzero again
      wait_both_updates(copy_a.updates + 2, copy_b.updates + 2, ok);
      check(ok, $sformatf("trial %0d: tracking did not resume after the reset", trial));
      hclk_cycles(20);
    end
    if (bad_trials == 0)
      progress($sformatf("case %0d resets: PASS", trials));
    else
      progress($sformatf("case %0d resets: FAIL in %0d trials", trials, bad_trials));
  endtask

  // Test 4: PENDING across the start of a core reset

  task automatic test_pending_reset_entry();
    bit ok;
    logic [31:0] data;
    int base;
    int falls;
    int first_zero;
    int last_one;
    int bad_trials;
    int trials;
    realtime rise_time;
    realtime zero_time;
    int delay;
    real offset;
    string reads;

    power_on();
    start_tracking(2);
    bad_trials = 0;
    trials = 16;

    // Begin from a core reset, so that the automatic transfer has set the request toggle to 1
    core_reset_pulse(0.4, 20.0);

    for (int trial = 0; trial < trials; trial++) begin
      bit toggle;
      int errors_before;
      toggle = trial % 2;
      delay = 10 + (trial * 13) % 31;
      offset = 0.05 + 0.097 * ((trial * 5) % 12);
      hclk_slip = 0.27 * (1 + trial % 4);
      errors_before = errors;

      // Let tracking resume and the automatic transfer load
      wait_updates(copy_a.updates + 2, 8, ok);
      check(ok, $sformatf("trial %0d: tracking did not resume", trial));
      poll_reg(REG_CONFIG_STATUS, 32'h1, 32'h0, 200, ok, data);
      check(ok, $sformatf("trial %0d: PENDING stays 1 before the write", trial));

      // Flip the request toggle with one more loaded transfer
      if (toggle) begin
        reg_write(REG_CONTROL, ENABLE);
        poll_reg(REG_CONFIG_STATUS, 32'h1, 32'h0, 400, ok, data);
        check(ok, $sformatf("trial %0d: PENDING stays 1 after the extra write", trial));
        wait_updates(copy_a.updates + 1, 4, ok);
        check(ok, $sformatf("trial %0d: tracking did not resume after the extra write", trial));
      end

      // Write CONTROL early in a frame, then read CONFIG_STATUS in every hclk cycle across a core reset
      // The write's transfer waits for the frame's cycle T - 1, which lies beyond the reset.
      base = copy_a.updates;
      wait (copy_a.updates == base + 1);
      clk_cycles(2 + trial % 3);
      copy_a.master.clear();
      copy_a.master.push(1'b1, REG_CONTROL, ENABLE);
      for (int i = 1; i < BURST; i++)
        copy_a.master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
      fork
        copy_a.run_burst();
        begin
          hclk_cycles(3);
          #(delay * CLK_PERIOD + offset);
          rst_n = 1'b0;
          #20.0;
          rst_n = 1'b1;
          rise_time = $realtime;
        end
      join

      // PENDING must hold 1 from the write until it falls once, after the reset
      falls = 0;
      first_zero = -1;
      last_one = -1;
      reads = "";
      for (int i = 1; i < BURST; i++) begin
        logic pending;
        pending = copy_a.master.result_rdata[i][0];
        reads = {reads, pending ? "1" : "0"};
        if (pending)
          last_one = i;
        else if (first_zero < 0)
          first_zero = i;
        if (i > 1 && copy_a.master.result_rdata[i - 1][0] && !pending)
          falls++;
      end
      zero_time = copy_a.burst_start + (first_zero + 2) * HCLK_PERIOD;
      check(copy_a.master.result_error[0] === 1'b0, $sformatf("trial %0d: the write got ERROR", trial));
      check(copy_a.master.result_rdata[1][0], $sformatf("trial %0d: PENDING read 0 right after the write", trial));
      check(falls == 1 && first_zero > last_one,
            $sformatf("trial %0d (toggle %0d, reset %0d clk after the write): PENDING fell %0d times, reads %s", trial, toggle, delay, falls, reads));
      if (first_zero > 0)
        check(zero_time > rise_time,
              $sformatf("trial %0d: PENDING read 0 at %0.1f ns, before rst_n rose at %0.1f ns", trial, zero_time, rise_time));
      if (errors > errors_before)
        bad_trials++;
      progress($sformatf("trial %0d: toggle %0d, reset %0d clk after the write, PENDING from the write %s", trial, toggle, delay, reads));
    end
    if (bad_trials == 0)
      progress($sformatf("case %0d writes and resets: PASS", trials));
    else
      progress($sformatf("case %0d writes and resets: FAIL in %0d trials", trials, bad_trials));
  endtask

  // Test 5: STATUS across the start of an MBIST run while a frame waits for beats

  // Hold the stream until the frame after an update waits for beats, and see STATUS read TRACKING and WAITING
  task automatic hold_stream(input int start, output bit ok);
    logic [31:0] data;
    int base;
    base = copy_a.updates;
    wait_updates(base + 1, 8, ok);
    check(ok, $sformatf("start %0d: no update on the stream", start));
    @(posedge clk);
    #(CLK_DRIVE);
    sym_valid = 1'b0;
    poll_reg(REG_STATUS, 32'hF, 32'h9, 200, ok, data);
    check(ok, $sformatf("start %0d: STATUS reads %08h with the stream held, not 00000009", start, data));
  endtask

  task automatic test_status_mbist_entry();
    localparam int STARTS = 40;
    localparam int READS = 32;
    localparam int GRID = 240;
    localparam real LEAD = 40.0;
    bit ok;
    logic [31:0] data;
    logic [63:0] tdo_bits;
    realtime origin;
    realtime run_time;
    int periods;
    int reads;
    int bad_reads;
    int bad_starts;
    int first_active;
    int errors_before;

    power_on();
    start_tracking(2);
    @(posedge clk);
    origin = $realtime;
    reads = 0;
    bad_reads = 0;
    bad_starts = 0;

    for (int start = 0; start < STARTS; start++) begin
      int bad;
      int first_bad;
      errors_before = errors;

      // Park the TAP in Pause-IR with MBIST shifted in, then let the next frame wait
      copy_a.tap.walk_bits(9, 64'b0_1000_0011, 64'b0_0011_0000, tdo_bits);
      hold_stream(start, ok);

      // Aim each start one clk cycle further along a grid of 240 cycles
      // The fault shows only in a snapshot taken at the end of the run's first cycle, and a snapshot is taken every 12 clk cycles, so every phase is met 3 or 4 times in 40 starts.
      periods = $rtoi($ceil(($realtime + 6.0 * TCK_PERIOD - origin) / (GRID * CLK_PERIOD)));
      run_time = origin + (periods * GRID + start) * CLK_PERIOD;

      // Let the falling tck edge come 0.3 ns after a clk edge rather than on it, so that the run starts at the aimed edge without a race
      fork
        aim_update_ir(1'b0, run_time + 0.3);
        begin
          #(run_time - LEAD - $realtime);
          copy_a.read_burst(REG_STATUS, READS);
        end
      join

      // Judge every read of the burst
      bad = 0;
      first_bad = -1;
      first_active = -1;
      for (int i = 0; i < READS; i++) begin
        data = copy_a.master.result_rdata[i];
        check(!copy_a.master.result_error[i], $sformatf("start %0d: STATUS read %0d got ERROR", start, i));
        if (data[WAITING] && !data[TRACKING]) begin
          if (first_bad < 0)
            first_bad = i;
          bad++;
        end
        if (data[MBIST_ACTIVE] && first_active < 0)
          first_active = i;
      end
      reads += READS;
      bad_reads += bad;
      check(copy_a.master.result_rdata[0][3:0] == 4'h9,
            $sformatf("start %0d: first STATUS read %08h, not 00000009 (TRACKING and WAITING)", start, copy_a.master.result_rdata[0]));
      check(first_active > 0, $sformatf("start %0d: MBIST_ACTIVE read 1 in none of the reads or in the first (read %0d)", start, first_active));
      if (first_bad >= 0)
        check(1'b0, $sformatf("start %0d: STATUS read WAITING without TRACKING in %0d of %0d reads, first %08h at %0.1f ns from the run start",
                              start, bad, READS, copy_a.master.result_rdata[first_bad],
                              copy_a.burst_start + (first_bad + 2) * HCLK_PERIOD - run_time));
      progress($sformatf("start %0d: run at %0.2f ns, MBIST_ACTIVE from read %0d, %0d bad reads", start, run_time, first_active, bad));

      // Wait for the end of the run and restart the stream
      poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 1200, ok, data);
      check(ok, $sformatf("start %0d: STATUS.MBIST_ACTIVE stays 1", start));
      @(posedge clk);
      #(CLK_DRIVE);
      sym_valid = 1'b1;
      if (errors > errors_before)
        bad_starts++;
    end

    progress($sformatf("%0d starts, %0d STATUS reads, %0d with WAITING and not TRACKING, %0d starts failed",
                       STARTS, reads, bad_reads, bad_starts));
    if (bad_starts == 0)
      progress($sformatf("case %0d starts: PASS", STARTS));
    else
      progress($sformatf("case %0d starts: FAIL in %0d starts", STARTS, bad_starts));
  endtask

  // Run the selected test

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    second_copy = test_name == "mbist_abort_state" || test_name == "status_reset_entry";
    if (second_copy)
      progress($sformatf("%0d lanes, R = %0d, T = %0d, two design copies", LANES, READ_CYCLES, FRAME_CYCLES));
    else
      progress($sformatf("%0d lanes, R = %0d, T = %0d, one design copy", LANES, READ_CYCLES, FRAME_CYCLES));
    case (test_name)
      "mbist_held_start":   test_mbist_held_start();
      "mbist_abort_state":  test_mbist_abort_state();
      "status_reset_entry": test_status_reset_entry();
      "pending_reset_entry": test_pending_reset_entry();
      "status_mbist_entry": test_status_mbist_entry();
      default:              give_up($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
