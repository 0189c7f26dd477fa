// Mesquite-PPT testbench

module mesquite_tb;

  // Register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONTROL = 13'h004;
  localparam logic [12:0] REG_APPLY_DELAY = 13'h008;
  localparam logic [12:0] REG_NOISE_Q = 13'h00C;
  localparam logic [12:0] REG_NOISE_R = 13'h010;
  localparam logic [12:0] REG_TRIGGER = 13'h014;
  localparam logic [12:0] REG_CONFIG_STATUS = 13'h018;
  localparam logic [12:0] REG_STATUS = 13'h020;
  localparam logic [12:0] REG_LATENCY = 13'h024;
  localparam logic [12:0] REG_UPDATES = 13'h028;
  localparam logic [12:0] REG_PHASE = 13'h02C;
  localparam logic [12:0] REG_QUAT01 = 13'h030;
  localparam logic [12:0] REG_QUAT23 = 13'h034;
  localparam logic [12:0] REG_LOG_STATUS = 13'h040;
  localparam logic [12:0] REG_LOG = 13'h1000;

  // Identification and defaults
  localparam logic [23:0] ID_PREFIX = 24'h4D5105;
  localparam int DEFAULT_APPLY_DELAY = 40;

  // Control and status bits
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] QAM16 = 32'h2;
  localparam logic [31:0] LOG_ARM = 32'h4;
  localparam int TRACKING = 0;
  localparam int MBIST_ACTIVE = 1;
  localparam int CORE_RESET = 2;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h54D5_101F;

  localparam logic [95:0] IDENTITY = 96'd1024 | (96'd1024 << 72);
  localparam real HCLK_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CLK_DRIVE = 0.15;
  localparam real HCLK_DRIVE = 0.7;
  localparam int MAX_LOG = 512;

  // The frame waits or window 0 is being captured, so a load point holds in every cycle and a transfer loads on arrival.
  // Allow the crossing, a snapshot up to 16 hclk cycles old and the polling reads, which stays under the shortest frame.
  localparam real LOAD_BOUND = 30.0 * HCLK_PERIOD;

  // Clocks and resets
  real  clk_period = 1.25;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // Design ports
  logic         sym_valid;
  logic [255:0] sym_data;
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // The bench is the only master, so HREADY follows the slave
  assign ahb_hready = ahb_hreadyout;

  mesquite dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .cor_valid     (cor_valid),
    .cor_data      (cor_data),
    .ph_valid      (ph_valid),
    .ph_data       (ph_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_ahb_master master (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  tb_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  tb_equalizer equalizer (
    .clk       (clk),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  tb_checker monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .ph_valid  (ph_valid),
    .ph_data   (ph_data)
  );

  // Run state
  string test_name = "workload";
  int    seed = 1;
  int    checks = 0;
  int    errors = 0;
  string first_error = "";
  realtime first_error_time = 0.0;
  string cases = "tests/cases";
  int    lanes = 8;
  int    frame_cycles = 128;
  bit    finished = 1'b0;

  // Transfers offered in the first hclk cycle after hresetn rises
  int   first_cycle_transfers = 0;
  logic hresetn_sampled = 1'b0;

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && hresetn_sampled === 1'b0 && ahb_hsel && ahb_htrans[1] && ahb_hready)
      first_cycle_transfers++;
    hresetn_sampled = hresetn;
  end

  // Case data
  logic [31:0]  params [16];
  logic [127:0] log_word [MAX_LOG];
  int           log_lines = 0;
  int           case_lines = 0;
  logic [31:0]  default_noise_q = '0;
  logic [31:0]  default_noise_r = '0;

  // Hold the design's assertions off until power_on turns them on
  // From a random start the core registers hold arbitrary values until the reset has passed the two-flop synchronizer, and the core's assertions are qualified by that synchronized reset.
  initial
    $assertoff;

  // Generate the clocks with unrelated phases
  initial begin
    #0.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.13;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.71;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Accounting

  task automatic progress(input string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40)
        $display("[%10.1f ns]   check failed: %s", $realtime, text);
      if (first_error == "") begin
        first_error = text;
        first_error_time = $realtime;
      end
    end
  endtask

  task automatic finish_run();
    int total_checks;
    int total_errors;
    string reason;
    total_checks = checks + monitor.checks;
    total_errors = errors + monitor.errors + master.protocol_errors + tap.tdo_errors;
    reason = first_error;
    if (reason == "" || (monitor.first_error != "" && monitor.first_error_time < first_error_time))
      reason = monitor.first_error;
    if (reason == "")
      reason = master.first_protocol_error;
    if (reason == "")
      reason = tap.first_tdo_error;
    if (master.protocol_errors > 0)
      $display("  AHB protocol: %0d findings, first: %s", master.protocol_errors, master.first_protocol_error);
    if (tap.tdo_errors > 0)
      $display("  TAP: %0d findings, first: %s", tap.tdo_errors, tap.first_tdo_error);
    $display("%s: %0d checks, %0d failed, %0d AHB transfers, %0d corrections at the port",
             test_name, total_checks, total_errors, master.transfers, monitor.total_pulses);
    finished = 1'b1;
    if (total_errors == 0 && total_checks > 0)
      $display("BENCH PASS");
    else if (total_checks == 0)
      $display("BENCH FAIL: %s ran no check", test_name);
    else
      $display("BENCH FAIL: %s: %s", test_name, reason);
    $finish;
  endtask

  task automatic give_up(input string text);
    check(1'b0, text);
    finish_run();
  endtask

  // Waiting

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Register access

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic error;
    master.write(address, data, error);
    check(!error, $sformatf("write of %08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    logic error;
    master.read(address, data, error);
    check(!error, $sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_reg(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask), $sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [12:0] address, input logic [2:0] size, input string name);
    master.clear();
    master.push(write, address, 32'hFFFF_FFFF, size);
    master.execute();
    check(master.result_error[0] === 1'b1, $sformatf("%s completed OKAY, expected ERROR", name));
  endtask

  // Poll a register until its masked value matches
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

  // Wait for the transfer to finish and the snapshot of LOADS to settle
  task automatic settle(output int loads);
    bit ok;
    logic [31:0] data;
    logic [31:0] again;
    poll_reg(REG_CONFIG_STATUS, 32'h1, 32'h0, 200, ok, data);
    check(ok, "CONFIG_STATUS.PENDING stays set");
    for (int i = 0; i < 20; i++) begin
      hclk_cycles(24);
      reg_read(REG_CONFIG_STATUS, again);
      if (again[15:8] == data[15:8])
        break;
      data = again;
    end
    loads = data[15:8];
  endtask

  task automatic wait_tracking(input bit state);
    bit ok;
    logic [31:0] data;
    poll_reg(REG_STATUS, 32'h1 << TRACKING, state ? 32'h1 << TRACKING : 32'h0, 400, ok, data);
    check(ok, $sformatf("STATUS.TRACKING never became %0d (STATUS %08h)", state, data));
  endtask

  task automatic wait_pulses(input int count, input int cycles, output bit ok);
    int target;
    target = monitor.total_pulses + count;
    ok = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (monitor.total_pulses >= target) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  // Count corrections at the port over a stretch of cycles
  task automatic quiet_for(input int cycles, input string name);
    int count_before;
    count_before = monitor.total_pulses;
    clk_cycles(cycles);
    check(monitor.total_pulses == count_before, $sformatf("%s: %0d corrections after the load", name, monitor.total_pulses - count_before));
  endtask

  task automatic expect_running(input string name);
    bit ok;
    wait_pulses(3, 6 * frame_cycles + 200, ok);
    check(ok, $sformatf("%s: tracking does not run", name));
    if (ok)
      check(monitor.last_pulse - monitor.previous_pulse == frame_cycles,
            $sformatf("%s: corrections %0d cycles apart, expected %0d", name, monitor.last_pulse - monitor.previous_pulse, frame_cycles));
  endtask

  // Resets

  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // Assert and release the fabric reset just after rising edges of hclk
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
  endtask

  task automatic tap_reset(input real length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  task automatic power_on();
    progress("power-on reset");
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(60.0);

    // Judge assertions once the reset has reached every register
    // By now rst_n and hresetn have been low for 60 ns, which is over 40 cycles of clk and 12 of hclk.
    $asserton;
    trst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    hclk_cycles(4);
    tap.reset_to_idle();

    // Drop any correction taken before the core reset reached the ports
    // The ports carry power-up values until the reset synchronizer has flushed, and the equalizer model would apply them.
    equalizer.reset_correction();
  endtask

  // Read the ID register and derive the frame length
  task automatic identify();
    logic [31:0] data;
    reg_read(REG_ID, data);
    check(data[31:8] == ID_PREFIX, $sformatf("ID reads %08h, expected %06hxx", data, ID_PREFIX));
    check(data[7:0] == 8 || data[7:0] == 4, $sformatf("ID gives %0d lanes", data[7:0]));
    lanes = (data[7:0] == 4) ? 4 : 8;
    frame_cycles = 32 * 8 / lanes + 96;
    progress($sformatf("%0d lanes, frame of %0d cycles", lanes, frame_cycles));
    reg_read(REG_NOISE_Q, default_noise_q);
    reg_read(REG_NOISE_R, default_noise_r);
  endtask

  // Case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    int count;
    int truth_count;
    int cycle_count;
    folder = $sformatf("%s/%s/l%0d", cases, name, lanes);
    ok = 1'b1;
    foreach (params[i])
      params[i] = '0;
    foreach (log_word[i])
      log_word[i] = '1;
    for (int i = 0; i < 6; i++) begin
      string file;
      file = {folder, "/", i == 0 ? "params" : i == 1 ? "stream" : i == 2 ? "expect" : i == 3 ? "truth" : i == 4 ? "log" : "cycles", ".hex"};
      if (!file_exists(file)) begin
        check(1'b0, $sformatf("case file %s is missing", file));
        ok = 1'b0;
      end
    end
    if (!ok)
      return;

    $readmemh({folder, "/params.hex"}, params);
    check(params[0] == lanes, $sformatf("%s: params.hex is for %0d lanes", name, params[0]));
    equalizer.load({folder, "/stream.hex"}, count);
    case_lines = count;
    check(count == params[6] && count > 0, $sformatf("%s: stream.hex has %0d lines, params say %0d", name, count, params[6]));
    monitor.load(folder, count, truth_count, cycle_count);
    check(count >= params[7] && params[7] > 0, $sformatf("%s: expect.hex has %0d updates, params check %0d", name, count, params[7]));
    check(truth_count == count, $sformatf("%s: truth.hex has %0d lines, expect.hex %0d", name, truth_count, count));
    check(cycle_count == count, $sformatf("%s: cycles.hex has %0d lines, expect.hex %0d", name, cycle_count, count));
    $readmemh({folder, "/log.hex"}, log_word);
    log_lines = 0;
    while (log_lines < MAX_LOG && log_word[log_lines] !== '1)
      log_lines++;
    check(log_lines == count, $sformatf("%s: log.hex has %0d lines, expect.hex %0d", name, log_lines, count));
    monitor.tolerance = params[8];
    monitor.first_tracked = params[9];
    monitor.tracked_limit = params[7];
    progress($sformatf("case %s: %0d stream lines, %0d updates, apply delay %0d, control %0h",
                       name, case_lines, count, params[1], params[2]));
  endtask

  function automatic int clamp_delay(input logic [31:0] value);
    return value[7:0] > frame_cycles - 1 ? frame_cycles - 1 : value[7:0];
  endfunction

  // Write the case configuration one register at a time, ENABLE last
  task automatic configure_case(input logic [31:0] control);
    reg_write(REG_APPLY_DELAY, params[1]);
    reg_write(REG_NOISE_Q, params[3]);
    reg_write(REG_NOISE_R, params[4]);
    reg_write(REG_TRIGGER, params[5]);
    reg_write(REG_CONTROL, control);
    equalizer.apply_delay = clamp_delay(params[1]);
  endtask

  // Drive the case stream from its first line once tracking runs
  task automatic stream_case(input bit compare, input bit track, input bit loop, input int max_lines);
    wait_tracking(1'b1);
    equalizer.lines = (max_lines > 0 && max_lines < case_lines) ? max_lines : case_lines;
    monitor.restart(compare, track, compare, 0);
    equalizer.loop_stream = loop;
    equalizer.start_request = 1'b1;
    wait (equalizer.start_request == 1'b0);
    monitor.start_cycle = equalizer.start_cycle;
    progress($sformatf("stream started at cycle %0d", equalizer.start_cycle));
    if (!loop) begin
      wait (equalizer.finished == 1'b1);
      clk_cycles(frame_cycles + 64);
      equalizer.lines = case_lines;
    end
  endtask

  // Judge a finished case run against the model
  task automatic judge_case(input string name, input bit full_rate, input bit whole);
    real mean;
    if (whole)
      check(monitor.pulses == monitor.expect_lines,
            $sformatf("%s: %0d updates at the port, the model gives %0d", name, monitor.pulses, monitor.expect_lines));
    else
      check(monitor.pulses >= 3, $sformatf("%s: only %0d updates at the port", name, monitor.pulses));
    check(monitor.compared == monitor.pulses, $sformatf("%s: %0d of %0d updates compared", name, monitor.compared, monitor.pulses));
    if (monitor.pulses > 1) begin
      mean = real'(monitor.last_pulse - monitor.first_pulse) / real'(monitor.pulses - 1);
      progress($sformatf("%0d updates, %0d compared, mean spacing %0.2f (%0d to %0d), worst tracking error %0.2f of %0d",
                         monitor.pulses, monitor.compared, mean, monitor.shortest, monitor.longest,
                         monitor.worst_error, monitor.tolerance));
      progress($sformatf("%0d data mismatches, %0d timing mismatches, %0d updates over the tracking tolerance",
                         monitor.data_errors, monitor.cycle_errors, monitor.track_errors));
      if (full_rate)
        check(monitor.shortest == frame_cycles && monitor.longest == frame_cycles,
              $sformatf("%s: corrections %0d to %0d cycles apart, expected %0d", name, monitor.shortest, monitor.longest, frame_cycles));
      else
        check(monitor.shortest >= frame_cycles, $sformatf("%s: corrections only %0d cycles apart", name, monitor.shortest));
    end
    if (whole && monitor.track)
      check(monitor.tracked == monitor.tracked_limit - monitor.first_tracked,
            $sformatf("%s: tracking checked on %0d updates", name, monitor.tracked));
  endtask

  // Check the status registers after a stream from a core reset
  task automatic check_status_after(input string name, input int updates);
    logic [31:0] data;
    logic [127:0] last;
    reg_read(REG_UPDATES, data);
    check(data == updates, $sformatf("%s: UPDATES reads %0d, expected %0d", name, data, updates));
    reg_read(REG_LATENCY, data);
    check(data[7:0] == 8'd96, $sformatf("%s: LATENCY reads %0d, expected 96", name, data[7:0]));
    reg_read(REG_STATUS, data);
    check(data[3:0] == 4'b1001, $sformatf("%s: STATUS reads %08h after the stream, expected TRACKING and WAITING", name, data));
    reg_read(REG_LOG_STATUS, data);
    check(data == params[10], $sformatf("%s: LOG_STATUS reads %08h, the model gives %08h", name, data, params[10]));
    if (!params[2][2])
      check(data[31:16] == 16'(updates), $sformatf("%s: ENTRIES reads %0d after %0d updates", name, data[31:16], updates));
    if (updates < 1 || updates > log_lines)
      return;

    // Compare the readback with the last update's log entry
    last = log_word[updates - 1];
    reg_read(REG_PHASE, data);
    check(data == last[31:0] && data == ph_data, $sformatf("%s: PHASE reads %08h, expected %08h", name, data, last[31:0]));
    reg_read(REG_QUAT01, data);
    check(data == last[63:32], $sformatf("%s: QUAT01 reads %08h, expected %08h", name, data, last[63:32]));
    reg_read(REG_QUAT23, data);
    check(data == last[95:64], $sformatf("%s: QUAT23 reads %08h, expected %08h", name, data, last[95:64]));
  endtask

  task automatic read_entry(input logic [7:0] address, output logic [127:0] entry);
    logic [31:0] data;
    for (int w = 0; w < 4; w++) begin
      reg_read(REG_LOG + 13'(16 * address + 4 * w), data);
      entry[32 * w +: 32] = data;
    end
  endtask

  // Compare the log with the model, following the trigger and freeze
  task automatic check_log(input string name, input int updates);
    logic [31:0] data;
    logic [127:0] entry;
    bit armed;
    int threshold;
    int post_count;
    int trigger_index;
    int last_written;
    int owner [256];
    int compared;
    bit frozen;
    armed = params[2][2];
    threshold = params[5][15:0];
    post_count = params[5][23:16];
    trigger_index = -1;
    for (int n = 0; n < updates && armed; n++) begin
      if (log_word[n][111:96] > threshold) begin
        trigger_index = n;
        break;
      end
    end
    last_written = updates - 1;
    frozen = 1'b0;
    if (trigger_index >= 0 && trigger_index + post_count <= updates - 1) begin
      last_written = trigger_index + post_count;
      frozen = 1'b1;
    end
    progress($sformatf("log: trigger at update %0d, %0d entries written, frozen %0d", trigger_index, last_written + 1, frozen));

    // Check the trigger state
    reg_read(REG_LOG_STATUS, data);
    check(data == params[10], $sformatf("%s: LOG_STATUS reads %08h, the model gives %08h", name, data, params[10]));
    check(params[10] == {16'(last_written + 1), 8'(trigger_index >= 0 ? log_word[trigger_index][119:112] : 0), 6'h0, frozen, trigger_index >= 0},
          $sformatf("%s: the model's LOG_STATUS %08h disagrees with its log.hex", name, params[10]));
    check(data[0] == (trigger_index >= 0), $sformatf("%s: TRIGGERED is %0d", name, data[0]));
    check(data[1] == frozen, $sformatf("%s: FROZEN is %0d, expected %0d", name, data[1], frozen));
    if (trigger_index >= 0)
      check(data[15:8] == log_word[trigger_index][119:112],
            $sformatf("%s: TRIGGER_ENTRY is %0d, expected %0d", name, data[15:8], log_word[trigger_index][119:112]));
    check(data[31:16] == last_written + 1, $sformatf("%s: ENTRIES is %0d, expected %0d", name, data[31:16], last_written + 1));

    // Read back the newest entry at each address
    foreach (owner[i])
      owner[i] = -1;
    for (int n = 0; n <= last_written; n++)
      owner[log_word[n][119:112]] = n;
    compared = 0;
    for (int address = 0; address < 256; address++) begin
      if (owner[address] < 0)
        continue;
      read_entry(8'(address), entry);
      compared++;
      check(entry == log_word[owner[address]],
            $sformatf("%s: log entry %0d reads %032h, expected %032h (update %0d)", name, address, entry, log_word[owner[address]], owner[address]));
    end
    progress($sformatf("log: %0d entries compared", compared));
  endtask

  // Log trigger across loads and resets

  function automatic string log_fields(input logic [31:0] status);
    return $sformatf("TRIGGERED %0d FROZEN %0d TRIGGER_ENTRY %0d ENTRIES %0d", status[0], status[1], status[15:8], status[31:16]);
  endfunction

  // Compare LOG_STATUS under a mask, which leaves out TRIGGER_ENTRY where a clear does not define it
  task automatic expect_log_status(input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(REG_LOG_STATUS, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: LOG_STATUS gives %s, expected %s (mask %08h)", name, log_fields(data), log_fields(expected), mask));
  endtask

  // Write one register and wait until its load has reached the core and a snapshot has followed it
  task automatic write_loaded(input logic [12:0] address, input logic [31:0] data, input string name);
    int base;
    int loads;
    settle(base);
    reg_write(address, data);
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: the write gave %0d loads, expected 1", name, (loads - base) & 255));
  endtask

  // Run the looping stream for some corrections, then stop it and let the frame in progress end
  task automatic run_updates(input int count, input string name);
    bit ok;
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    wait_pulses(count, (count + 3) * frame_cycles + 200, ok);
    check(ok, $sformatf("%s: fewer than %0d corrections", name, count));
    equalizer.stop();
    clk_cycles(2 * frame_cycles);
  endtask

  // Compare entries with the case's log and expect the update count in those written since
  task automatic compare_entries(input int first, input int last, input int case_entries, input string name);
    logic [127:0] entry;
    for (int n = first; n <= last; n++) begin
      read_entry(8'(n), entry);
      if (n < case_entries)
        check(entry == log_word[n], $sformatf("%s: log entry %0d reads %032h, expected %032h", name, n, entry, log_word[n]));
      else
        check(entry[127:112] == 16'(n), $sformatf("%s: log entry %0d holds update %0d", name, n, entry[127:112]));
    end
  endtask

  // Expect the next correction to trigger the armed log and POST_COUNT more to freeze it
  // THRESHOLD must be 0, so that any update with a nonzero M triggers.
  task automatic expect_trigger_next(input int post_count, input string name);
    logic [31:0] updates;
    logic [31:0] status;
    reg_read(REG_UPDATES, updates);
    reg_read(REG_LOG_STATUS, status);
    run_updates(post_count + 2, name);
    expect_log_status({status[31:16] + 16'(post_count + 1), updates[7:0], 8'h03}, 32'hFFFF_FFFF, name);
  endtask

  // Load over a frozen log with LOG_ARM held at 1, and re-arm with 0 and then 1
  task automatic frozen_log_loads(input int updates);
    int base;
    int loads;
    int post_count;
    string name;
    post_count = params[5][23:16];

    // Keep the log over a NOISE_Q write and over the stream while frozen
    name = "NOISE_Q written while the log is frozen";
    progress(name);
    write_loaded(REG_NOISE_Q, params[3] ^ 32'h0000_0055, name);
    check_log(name, updates);
    run_updates(3, name);
    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s and 3 corrections", name));

    // Send 0 and 1 behind a pending transfer, which reach the core as two loads with 1
    name = "LOG_ARM 0 and 1 behind a pending transfer";
    progress(name);
    settle(base);
    master.clear();
    master.push(1'b1, REG_NOISE_Q, params[3]);
    master.push(1'b1, REG_CONTROL, params[2] & ~LOG_ARM);
    master.push(1'b1, REG_CONTROL, params[2]);
    master.execute();
    settle(loads);
    check(loads == ((base + 2) & 255), $sformatf("%s: %0d loads, expected 2", name, (loads - base) & 255));
    check_log(name, updates);

    // Re-arm with LOG_ARM 0 and then 1, each load confirmed
    name = "re-arm with LOG_ARM 0 and then 1";
    progress(name);
    write_loaded(REG_CONTROL, params[2] & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 0", name));
    write_loaded(REG_TRIGGER, {params[5][31:16], 16'h0}, $sformatf("%s: THRESHOLD 0", name));
    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: THRESHOLD 0", name));
    write_loaded(REG_CONTROL, params[2], $sformatf("%s: LOG_ARM 1", name));
    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1", name));
    expect_trigger_next(post_count, name);
  endtask

  // Load in the cor_valid cycle of the triggering update, on a run of the case from a core reset
  // The load point of a continuous stream is the cor_valid cycle, so a write just after update k - 1 loads with update k.
  // The load restarts capture, so the model puts the next update T + D + 32 cycles later, and the entries after it leave the case.
  task automatic load_beside_trigger(input logic [31:0] control, input string name);
    int trigger_index;
    int post_count;
    int base;
    int loads;
    longint earlier_gap;
    longint later_gap;
    post_count = params[5][23:16];
    trigger_index = -1;
    for (int n = 0; n < log_lines && trigger_index < 0; n++)
      if (log_word[n][111:96] > params[5][15:0])
        trigger_index = n;
    progress($sformatf("%s, update %0d", name, trigger_index));
    if (trigger_index < 1) begin
      check(1'b0, $sformatf("%s: the case has no trigger after update 0", name));
      return;
    end

    // Run the case from a core reset, whose automatic transfer arms the trigger
    write_loaded(REG_CONTROL, params[2], $sformatf("%s: CONTROL before the reset", name));
    equalizer.stop();
    core_reset(40.0);
    equalizer.reset_correction();
    settle(base);
    check(base == 1, $sformatf("%s: LOADS reads %0d after the core reset, expected 1", name, base));
    expect_log_status(32'h0, 32'hFFFF_FFFF, $sformatf("%s: after the core reset", name));
    wait_tracking(1'b1);
    equalizer.lines = case_lines;
    monitor.restart(1'b1, 1'b0, 1'b1, 0);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    wait (equalizer.start_request == 1'b0);
    monitor.start_cycle = equalizer.start_cycle;

    // Write after update k - 1, then judge only the updates before the load
    wait (monitor.pulses == trigger_index);
    reg_write(REG_CONTROL, control);
    wait (monitor.pulses == trigger_index + 1);
    monitor.compare = 1'b0;
    earlier_gap = monitor.last_pulse - monitor.previous_pulse;
    wait (monitor.pulses == trigger_index + 2);
    later_gap = monitor.last_pulse - monitor.previous_pulse;
    check(earlier_gap == frame_cycles && later_gap == frame_cycles + clamp_delay(params[1]) + 32,
          $sformatf("%s: updates %0d to %0d are %0d and %0d cycles apart, expected %0d and %0d", name, trigger_index - 1,
                    trigger_index + 1, earlier_gap, later_gap, frame_cycles, frame_cycles + clamp_delay(params[1]) + 32));
    check(monitor.compared == trigger_index + 1 && monitor.data_errors == 0 && monitor.cycle_errors == 0,
          $sformatf("%s: %0d updates compared, %0d differ", name, monitor.compared, monitor.data_errors + monitor.cycle_errors));
    wait (monitor.pulses == trigger_index + post_count + 2);
    equalizer.stop();
    clk_cycles(2 * frame_cycles);
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: %0d loads since the reset, expected 1", name, (loads - base) & 255));

    // Expect the trigger of the case and POST_COUNT entries after it
    expect_log_status(params[10], 32'hFFFF_FFFF, name);
    compare_entries(0, trigger_index + post_count, trigger_index + 1, name);
  endtask

  // Run the case from a core reset and expect the model's frozen log
  task automatic frozen_case_log(input string name);
    equalizer.stop();
    core_reset(40.0);
    equalizer.reset_correction();
    stream_case(1'b1, 1'b1, 1'b0, 0);
    judge_case(name, 1'b1, 1'b1);
    check_log(name, monitor.pulses);
  endtask

  // Restore after a fabric reset with LOG_ARM = 0, read the frozen log, and only then set LOG_ARM
  task automatic fabric_reset_frozen_log();
    string name;
    bit ok;
    int base;
    int loads;
    int updates;
    name = "fabric reset with a frozen log";
    progress(name);
    equalizer.stop();
    load_case("transient", ok);
    if (!ok)
      give_up("case transient can't run");
    configure_case(params[2]);
    frozen_case_log($sformatf("%s: case run", name));
    updates = monitor.pulses;

    // Reset the fabric, whose automatic transfer stops the core and disarms
    settle(base);
    fabric_reset(4);
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: %0d loads after the reset, expected 1", name, (loads - base) & 255));
    expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
    wait_tracking(1'b0);
    expect_log_status(params[10], 32'hFFFF_FFFF, $sformatf("%s: after the reset", name));

    // Restore the registers and ENABLE with LOG_ARM = 0, then read the log
    reg_write(REG_APPLY_DELAY, params[1]);
    reg_write(REG_NOISE_Q, params[3]);
    reg_write(REG_NOISE_R, params[4]);
    reg_write(REG_TRIGGER, params[5]);
    reg_write(REG_CONTROL, params[2] & ~LOG_ARM);
    settle(loads);
    wait_tracking(1'b1);
    check_log($sformatf("%s: restored with LOG_ARM 0", name), updates);

    // Set LOG_ARM, which clears and arms, and see the next update trigger at THRESHOLD 0
    write_loaded(REG_CONTROL, params[2], $sformatf("%s: LOG_ARM 1", name));
    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1", name));
    write_loaded(REG_TRIGGER, {params[5][31:16], 16'h0}, $sformatf("%s: THRESHOLD 0", name));
    expect_log_status(params[10] & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: THRESHOLD 0", name));
    expect_trigger_next(params[5][23:16], $sformatf("%s: armed", name));
  endtask

  // Freeze the log, run MBIST over it with a load during the run, and arm again afterwards
  task automatic mbist_frozen_log();
    string name;
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] updates;
    logic [63:0] result;
    logic [31:0] control;
    bit ok;
    int post_count;
    name = "MBIST over a frozen log";
    progress(name);
    post_count = 4;
    control = params[2] | LOG_ARM;
    equalizer.stop();
    write_loaded(REG_CONTROL, params[2] & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
    write_loaded(REG_TRIGGER, 32'(post_count) << 16, $sformatf("%s: THRESHOLD 0", name));
    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1", name));
    expect_trigger_next(post_count, $sformatf("%s: frozen before the run", name));
    reg_read(REG_LOG_STATUS, status);

    // Expect the trigger cleared while the run lasts, also after a load with LOG_ARM = 1
    tap.shift_ir(IR_MBIST, captured);
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE never set", name));
    hclk_cycles(40);
    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: during the run", name));
    write_loaded(REG_NOISE_Q, params[3], $sformatf("%s: NOISE_Q during the run", name));
    reg_read(REG_STATUS, data);
    check(data[MBIST_ACTIVE], $sformatf("%s: the run ended before its load was seen", name));
    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: load during the run", name));
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 2000, ok, data);
    check(ok, $sformatf("%s: STATUS.MBIST_ACTIVE stays set", name));
    mbist_wait(result, ok);
    check(ok && result[9:0] == 10'h0, $sformatf("%s: MBIST status %03h", name, result[11:0]));
    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: after the run", name));

    // Expect entries but no trigger at THRESHOLD 0 until LOG_ARM is loaded again
    reg_read(REG_UPDATES, updates);
    run_updates(3, $sformatf("%s: disarmed", name));
    reg_read(REG_UPDATES, data);
    expect_log_status({status[31:16] + 16'(data - updates), 16'h0}, 32'hFFFF_00FF, $sformatf("%s: %0d updates after the run", name, data - updates));

    // Arm on the first load with LOG_ARM = 1, then keep over 1 and re-arm with 0 and 1
    write_loaded(REG_CONTROL, control, $sformatf("%s: first LOG_ARM 1 after the run", name));
    expect_trigger_next(post_count, $sformatf("%s: first LOG_ARM 1 after the run", name));
    reg_read(REG_LOG_STATUS, status);
    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1 over 1", name));
    run_updates(2, $sformatf("%s: LOG_ARM 1 over 1", name));
    expect_log_status(status, 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 1 over 1", name));
    write_loaded(REG_CONTROL, control & ~LOG_ARM, $sformatf("%s: LOG_ARM 0", name));
    expect_log_status(status, 32'hFFFF_FFFF, $sformatf("%s: LOG_ARM 0", name));
    write_loaded(REG_CONTROL, control, $sformatf("%s: LOG_ARM 1 after 0", name));
    expect_log_status(status & ~32'h3, 32'hFFFF_00FF, $sformatf("%s: LOG_ARM 1 after 0", name));
    expect_trigger_next(post_count, $sformatf("%s: LOG_ARM 1 after 0", name));
  endtask

  // Sustained and case runs

  task automatic test_case(input string name);
    bit ok;
    real mean;
    logic [31:0] data;
    bit workload;
    workload = (name == "workload");
    power_on();
    identify();
    load_case(name, ok);
    if (!ok)
      give_up($sformatf("case %s can't run", name));
    configure_case(params[2]);
    stream_case(1'b1, 1'b1, workload, 0);
    monitor.open_end = workload;
    monitor.phase_twice = workload;

    // Read each log entry just after the next update, near the next log write
    if (workload) begin
      for (int k = 1; k < monitor.expect_lines; k++) begin
        logic [127:0] entry;
        wait (monitor.pulses > k || equalizer.beats > 2 * case_lines);
        read_entry(log_word[k - 1][119:112], entry);
        if (entry != log_word[k - 1]) begin
          logic [127:0] again;
          hclk_cycles(8);
          read_entry(log_word[k - 1][119:112], again);
          check(1'b0, $sformatf("log entry of update %0d reads %032h during the stream and %032h later, expected %032h",
                                k - 1, entry, again, log_word[k - 1]));
        end
      end
    end

    // Measure the sustained rate while the stream keeps running
    if (workload) begin
      wait (monitor.pulses >= monitor.expect_lines || equalizer.beats > 2 * case_lines);
      mean = monitor.pulses > 1 ? real'(monitor.last_pulse - monitor.first_pulse) / real'(monitor.pulses - 1) : 0.0;
      judge_case(name, 1'b1, 1'b1);
      check(monitor.twice_checked > 0, "no update has its phase far enough from zero to test a second derotation");
      progress($sformatf("%0d updates derotated a second time, least tracking error %0.1f of %0d",
                         monitor.twice_checked, monitor.least_twice_error, monitor.tolerance));
      $display("FIGURE update_cycles %0.2f", mean);
      check(mean == real'(frame_cycles), $sformatf("update_cycles %0.2f, expected %0d", mean, frame_cycles));
      reg_read(REG_LATENCY, data);
      $display("FIGURE latency_cycles %0d", data[7:0]);
      check(data[7:0] > 0 && data[7:0] <= 96, $sformatf("LATENCY reads %0d", data[7:0]));
      $display("FIGURE lanes %0d", lanes);
      reg_read(REG_UPDATES, data);
      check(data >= monitor.expect_lines, $sformatf("UPDATES reads %0d", data));
      check_status_quat(name);
      clk_cycles(frame_cycles);
    end
    else begin
      judge_case(name, name != "gaps", 1'b1);
      check_status_after(name, monitor.pulses);
      if (name == "transient") begin
        check_log(name, monitor.pulses);
        frozen_log_loads(monitor.pulses);
        configure_case(params[2]);
        load_beside_trigger(params[2] & ~LOG_ARM, "LOG_ARM 0 loaded beside the trigger");
        load_beside_trigger(params[2], "LOG_ARM 1 loaded beside the trigger");
      end
    end
    finish_run();
  endtask

  task automatic check_status_quat(input string name);
    logic [31:0] quat01;
    logic [31:0] quat23;
    real norm;
    reg_read(REG_QUAT01, quat01);
    reg_read(REG_QUAT23, quat23);
    norm = $sqrt(real'($signed(quat01[15:0])) ** 2 + real'($signed(quat01[31:16])) ** 2
               + real'($signed(quat23[15:0])) ** 2 + real'($signed(quat23[31:16])) ** 2);
    check(norm > 16384.0 * 0.98 && norm < 16384.0 * 1.02,
          $sformatf("%s: quaternion %08h %08h has norm %0.0f", name, quat01, quat23, norm));
  endtask

  // Configuration crossing

  task automatic test_configuration();
    bit ok;
    int base;
    int loads;
    logic [31:0] data;
    logic [31:0] control;
    power_on();
    identify();
    load_case("qam16", ok);
    if (!ok)
      give_up("case qam16 can't run");
    control = params[2];

    // Check defaults and access rules
    progress("defaults and access rules");
    settle(base);
    check(base == 1, $sformatf("LOADS reads %0d after reset, expected 1", base));
    expect_reg(REG_CONTROL, 32'h0, 32'h7, "CONTROL after reset");
    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, "APPLY_DELAY after reset");
    expect_reg(REG_TRIGGER, 32'h0010_FFFF, 32'h00FF_FFFF, "TRIGGER after reset");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, {ID_PREFIX, 8'(lanes)}, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_LATENCY, 32'hFFFF_FFFF);
    expect_reg(REG_LATENCY, 32'h0, 32'hFF, "LATENCY after a write");
    expect_error(1'b1, 13'h01C, 3'd2, "write to 0x01C");
    expect_error(1'b0, 13'h038, 3'd2, "read of 0x038");
    expect_error(1'b0, 13'h0FFC, 3'd2, "read of 0xFFC");
    expect_error(1'b1, REG_CONTROL, 3'd0, "byte write to CONTROL");
    expect_error(1'b0, REG_CONTROL, 3'd1, "halfword read of CONTROL");
    expect_error(1'b1, REG_LOG, 3'd2, "write to the log window");
    expect_reg(REG_CONTROL, 32'h0, 32'h7, "CONTROL after refused writes");

    // Offer writes that belong to another slave or are IDLE
    master.clear();
    master.push_ignored(1'b0, 2'b10, REG_CONTROL, ENABLE | QAM16);
    master.push_ignored(1'b1, 2'b00, REG_APPLY_DELAY, 32'd77);
    master.push_ignored(1'b0, 2'b10, REG_TRIGGER, 32'h0);
    master.push(1'b0, REG_CONTROL, 32'h0);
    master.push(1'b0, REG_APPLY_DELAY, 32'h0);
    master.push(1'b0, REG_TRIGGER, 32'h0);
    master.execute();
    check(master.result_rdata[3][2:0] == 3'h0, $sformatf("CONTROL reads %08h after an unselected write", master.result_rdata[3]));
    check(master.result_rdata[4][7:0] == DEFAULT_APPLY_DELAY, $sformatf("APPLY_DELAY reads %08h after an IDLE write", master.result_rdata[4]));
    check(master.result_rdata[5][23:0] == 24'h10_FFFF, $sformatf("TRIGGER reads %08h after an unselected write", master.result_rdata[5]));
    reg_write(REG_APPLY_DELAY, 32'hFF);
    expect_reg(REG_APPLY_DELAY, frame_cycles - 1, 32'hFF, "APPLY_DELAY after writing 255");
    reg_write(REG_APPLY_DELAY, 32'h0);
    expect_reg(REG_APPLY_DELAY, 32'h0, 32'hFF, "APPLY_DELAY after writing 0");
    settle(base);

    // Send three writes back to back while stopped
    progress("three writes back to back while stopped");
    master.clear();
    master.push(1'b1, REG_CONTROL, ENABLE);
    master.push(1'b1, REG_APPLY_DELAY, params[1] + 37);
    master.push(1'b1, REG_NOISE_Q, params[3] ^ 32'h00FF_00FF);
    master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
    master.execute();
    for (int i = 0; i < 4; i++)
      check(!master.result_error[i], $sformatf("back-to-back transfer %0d got ERROR", i));
    check(master.result_rdata[3][0] == 1'b1, "CONFIG_STATUS.PENDING clear just after three writes");
    settle(loads);
    check(loads == ((base + 2) & 255), $sformatf("three back-to-back writes gave %0d loads, expected 2", loads - base));
    base = loads;

    // Send five writes back to back and expect the last values to load
    progress("five writes back to back ending in the qam16 case configuration");
    master.clear();
    master.push(1'b1, REG_NOISE_Q, params[3]);
    master.push(1'b1, REG_NOISE_R, params[4]);
    master.push(1'b1, REG_TRIGGER, params[5]);
    master.push(1'b1, REG_APPLY_DELAY, params[1]);
    master.push(1'b1, REG_CONTROL, control);
    master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
    master.execute();
    check(master.result_rdata[5][0] == 1'b1, "CONFIG_STATUS.PENDING clear just after five writes");
    settle(loads);
    check(((loads - base) & 255) >= 2 && ((loads - base) & 255) <= 5, $sformatf("five back-to-back writes gave %0d loads", (loads - base) & 255));
    progress($sformatf("five back-to-back writes gave %0d loads", (loads - base) & 255));
    expect_reg(REG_CONTROL, control, 32'h7, "CONTROL");
    expect_reg(REG_APPLY_DELAY, clamp_delay(params[1]), 32'hFF, "APPLY_DELAY");
    expect_reg(REG_NOISE_Q, params[3], 32'hFFFF_FFFF, "NOISE_Q");
    expect_reg(REG_NOISE_R, params[4], 32'h0000_FFFF, "NOISE_R");
    expect_reg(REG_TRIGGER, params[5], 32'h00FF_FFFF, "TRIGGER");
    equalizer.apply_delay = clamp_delay(params[1]);

    // Track the qam16 case bit for bit
    stream_case(1'b1, 1'b1, 1'b0, 0);
    judge_case("qam16 after back-to-back writes", 1'b1, 1'b1);

    // Stop and start while the stream runs
    progress("stop and start while the stream runs");
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    expect_running("stream restarted");
    settle(base);
    reg_write(REG_CONTROL, control & ~ENABLE);
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("a stop gave %0d loads", loads - base));
    quiet_for(3 * frame_cycles, "stop");
    expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS.TRACKING after a stop");
    base = loads;

    // Start then stop back to back: stopped at the end
    progress("start then stop back to back");
    master.clear();
    master.push(1'b1, REG_CONTROL, control);
    master.push(1'b1, REG_CONTROL, control & ~ENABLE);
    master.execute();
    settle(loads);
    check(loads == ((base + 2) & 255), $sformatf("start and stop gave %0d loads", loads - base));
    quiet_for(3 * frame_cycles, "start then stop");
    expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS.TRACKING after start then stop");
    base = loads;

    // Stop then start back to back: running at the end
    progress("stop then start back to back");
    master.clear();
    master.push(1'b1, REG_CONTROL, control & ~ENABLE);
    master.push(1'b1, REG_CONTROL, control);
    master.execute();
    settle(loads);
    check(loads == ((base + 2) & 255), $sformatf("stop and start gave %0d loads", loads - base));
    expect_running("stop then start");
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.TRACKING after stop then start");
    base = loads;

    // Write while running with a transfer pending
    progress("three writes back to back while running");
    master.clear();
    master.push(1'b1, REG_NOISE_R, params[4]);
    master.push(1'b1, REG_NOISE_Q, params[3]);
    master.push(1'b1, REG_CONTROL, control);
    master.execute();
    settle(loads);
    check(loads == ((base + 2) & 255), $sformatf("three writes while running gave %0d loads", loads - base));
    expect_running("writes while running");

    // Read the log while MBIST runs
    progress("log read while MBIST runs");
    begin
      logic [3:0] captured;
      logic [63:0] status;
      logic error;
      tap.shift_ir(IR_MBIST, captured);
      poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
      check(ok, "STATUS.MBIST_ACTIVE never set");
      clk_cycles(frame_cycles);
      reg_read(REG_STATUS, data);
      check(data[TRACKING] == 1'b0, $sformatf("STATUS reads %08h while MBIST runs, tracking not stopped", data));
      master.read(REG_LOG + 13'h10, data, error);
      check(error === 1'b1, "log read while MBIST runs completed OKAY");
      mbist_wait(status, ok);
      check(ok && status[9:0] == 10'h0, $sformatf("MBIST status %03h", status[11:0]));
      poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 100, ok, data);
      check(ok, "STATUS.MBIST_ACTIVE stays set after MBIST");
      master.read(REG_LOG + 13'h10, data, error);
      check(error === 1'b0, "log read after MBIST got ERROR");
      expect_running("after MBIST");
    end

    absent_stream(control);
    finish_run();
  endtask

  // Poll a register from a given time until its masked value matches or LOAD_BOUND has passed
  task automatic poll_since(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input realtime start, output bit ok, output real elapsed);
    logic [31:0] data;
    ok = 1'b0;
    do begin
      reg_read(address, data);
      elapsed = $realtime - start;
      if ((data & mask) == (value & mask)) begin
        ok = 1'b1;
        return;
      end
    end while (elapsed < LOAD_BOUND);
  endtask

  // Write CONTROL with no symbols arriving and expect one load within LOAD_BOUND
  task automatic load_while_absent(input logic [31:0] control, input string name);
    int base;
    int loads;
    bit ok;
    realtime start;
    real loaded;
    real settled;
    settle(base);
    start = $realtime;
    reg_write(REG_CONTROL, control);
    poll_since(REG_CONFIG_STATUS, 32'h1, 32'h0, start, ok, loaded);
    check(ok && loaded <= LOAD_BOUND, $sformatf("%s: CONFIG_STATUS.PENDING still set %0.1f ns after the write", name, loaded));
    poll_since(REG_STATUS, 32'h1 << TRACKING, control[0] ? 32'h1 << TRACKING : 32'h0, start, ok, settled);
    check(ok && settled <= LOAD_BOUND, $sformatf("%s: STATUS.TRACKING not %0d %0.1f ns after the write", name, control[0], settled));
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: the write gave %0d loads", name, (loads - base) & 255));
    progress($sformatf("%s: loaded %0.1f ns and TRACKING %0d %0.1f ns after the write", name, loaded, control[0], settled));
  endtask

  // Bring the looping stream back and expect no correction
  task automatic stream_back_quiet(input string name);
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    quiet_for(3 * frame_cycles, name);
    expect_reg(REG_STATUS, 32'h0, 32'h1, $sformatf("%s: STATUS.TRACKING", name));
    equalizer.stop();
  endtask

  // Drive windows 0 to 2 and then, once the effect point of update 2 has discarded the partial window, 10 beats of window 3
  task automatic partial_window_stream(input bit compare);
    int resume;
    resume = 3 * frame_cycles + 32 + equalizer.apply_delay + 8;
    equalizer.hold_from = 3 * frame_cycles + 10;
    equalizer.hold_to = resume;
    stream_case(compare, 1'b0, 1'b0, resume + 10);
    equalizer.hold_from = 0;
    equalizer.hold_to = 0;
  endtask

  // Start tracking with the stream absent, then hold window 3 from its tenth beat to 12 lines before the effect point of update 2
  // Only a core at this delay discards the 22 beats it then holds and restarts window 3 at the effect point, which puts update 3
  // in cycle 4T + 64 + D of the stream. Any other delay gives another cycle.
  task automatic expect_effect_point(input int delay, input logic [31:0] control, input string name);
    int resume;
    int expected;
    int cycle;
    equalizer.stop();
    equalizer.apply_delay = delay;
    load_while_absent(control, $sformatf("%s: start with the stream absent", name));
    resume = 3 * frame_cycles + 32 + delay - 12;
    equalizer.hold_from = 3 * frame_cycles + 10;
    equalizer.hold_to = resume;
    stream_case(1'b0, 1'b0, 1'b0, resume + 44);
    equalizer.hold_from = 0;
    equalizer.hold_to = 0;
    expected = 4 * frame_cycles + 64 + delay;
    cycle = int'(monitor.last_pulse - 1 - equalizer.start_cycle);
    check(monitor.pulses == 4 && cycle == expected,
          $sformatf("%s: %0d updates, the last in cycle %0d of the stream, expected 4 and cycle %0d for APPLY_DELAY %0d",
                    name, monitor.pulses, cycle, expected, delay));
    progress($sformatf("%s: window 3 restarted at the effect point of APPLY_DELAY %0d, update 3 in cycle %0d", name, delay, cycle));
  endtask

  // Stop and reconfigure while the symbol stream is absent
  task automatic absent_stream(input logic [31:0] control);
    bit ok;
    int delay;

    // Stop with 10 beats of window 3 captured
    progress("stop with the stream absent and window 3 partly captured");
    equalizer.stop();
    core_reset(40.0);
    equalizer.reset_correction();
    partial_window_stream(1'b1);
    check(monitor.pulses == 3 && monitor.compared == 3,
          $sformatf("window 3 partly captured: %0d updates, %0d compared, expected 3", monitor.pulses, monitor.compared));
    expect_reg(REG_STATUS, 32'h9, 32'hF, "STATUS with window 3 partly captured");
    load_while_absent(control & ~ENABLE, "stop at load point (c)");
    load_while_absent((control & ~ENABLE) ^ QAM16, "QAM16 change while stopped");
    stream_back_quiet("stream back after a stop at load point (c)");

    // Reconfigure with 10 beats of window 3 captured and expect a fresh window 0
    progress("reconfigure with the stream absent and window 3 partly captured");
    load_while_absent(control, "start with the stream absent");
    partial_window_stream(1'b0);
    check(monitor.pulses == 3, $sformatf("window 3 partly captured again: %0d updates, expected 3", monitor.pulses));
    load_while_absent(control ^ QAM16, "QAM16 change at load point (c)");
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    wait (equalizer.start_request == 1'b0);
    wait_pulses(1, 3 * frame_cycles, ok);
    delay = int'(monitor.first_pulse - 1 - equalizer.start_cycle);
    check(ok && delay == frame_cycles + 32,
          $sformatf("first correction %0d cycles after the stream returned, expected %0d from a fresh window 0", delay, frame_cycles + 32));
    progress($sformatf("first correction %0d cycles after the stream returned", delay));
    reg_write(REG_CONTROL, control & ~ENABLE);
    wait_tracking(1'b0);
    equalizer.stop();

    // Stop before window 0 completes
    progress("stop with the stream absent and window 0 partly captured");
    load_while_absent(control, "start with the stream absent");
    stream_case(1'b0, 1'b0, 1'b0, 10);
    check(monitor.pulses == 0, $sformatf("window 0 partly captured: %0d updates, expected none", monitor.pulses));
    load_while_absent(control ^ QAM16, "QAM16 change at load point (d)");
    load_while_absent((control ^ QAM16) & ~ENABLE, "stop at load point (d)");
    stream_back_quiet("stream back after a stop at load point (d)");
  endtask

  // Poll the MBIST status register until done
  task automatic mbist_wait(output logic [63:0] status, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 60; i++) begin
      tap.shift_dr(12, 64'h0, status);
      if (status[11]) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  // Resets of one domain alone

  // Configure the workload with a wrong modulation and run the stream
  task automatic start_traffic(input logic [31:0] control, input int earlier);
    int loads;
    bit ok;
    reg_write(REG_APPLY_DELAY, params[1]);
    settle(loads);
    reg_write(REG_NOISE_Q, params[3]);
    settle(loads);
    reg_write(REG_NOISE_R, params[4]);
    settle(loads);
    reg_write(REG_TRIGGER, params[5]);
    settle(loads);
    reg_write(REG_CONTROL, control);
    settle(loads);
    equalizer.apply_delay = clamp_delay(params[1]);
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    equalizer.loop_stream = 1'b1;
    if (!equalizer.streaming)
      equalizer.start_request = 1'b1;
    wait_pulses(2, 6 * frame_cycles + 200, ok);
    check(ok, "traffic does not start");
    for (int i = 0; i < earlier; i++) begin
      reg_write(REG_TRIGGER, params[5]);
      settle(loads);
    end
  endtask

  // Issue a write and see its transfer pending
  task automatic pending_write(input logic [12:0] address, input logic [31:0] data, input string name);
    master.clear();
    master.push(1'b1, address, data);
    master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
    master.execute();
    check(master.result_rdata[1][0] == 1'b1, $sformatf("%s: the transfer is not pending at the reset", name));
  endtask

  task automatic core_reset_alone(input int earlier);
    string name;
    logic [31:0] data;
    logic error;
    int loads;
    bit ok;
    name = $sformatf("core reset after %0d earlier writes", earlier);
    progress(name);
    start_traffic(params[2] | QAM16, earlier);
    pending_write(REG_CONTROL, params[2], name);

    // Hold the core in reset with valid beats at the port
    rst_n = 1'b0;
    equalizer.stop();
    equalizer.garbage = 1'b1;
    poll_reg(REG_STATUS, 32'h1 << CORE_RESET, 32'h1 << CORE_RESET, 40, ok, data);
    check(ok, $sformatf("%s: STATUS.CORE_RESET never set", name));
    hclk_cycles(20);
    expect_reg(REG_STATUS, 32'h1 << CORE_RESET, 32'hF, $sformatf("%s: STATUS in reset", name));
    expect_reg(REG_UPDATES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: UPDATES in reset", name));
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: LOG_STATUS in reset", name));
    expect_reg(REG_CONFIG_STATUS, 32'h0, 32'hFF00, $sformatf("%s: LOADS in reset", name));
    master.read(REG_LOG, data, error);
    check(error === 1'b1, $sformatf("%s: log read in reset completed OKAY", name));
    check(cor_data == IDENTITY && ph_data == 32'h0, $sformatf("%s: outputs in reset %024h %08h", name, cor_data, ph_data));
    @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    equalizer.garbage = 1'b0;
    equalizer.reset_correction();

    // Expect the software configuration back and the case bit for bit
    settle(loads);
    check(loads == 1, $sformatf("%s: LOADS reads %0d after the reset, expected 1", name, loads));
    expect_reg(REG_CONTROL, params[2], 32'h7, $sformatf("%s: CONTROL", name));
    expect_reg(REG_APPLY_DELAY, clamp_delay(params[1]), 32'hFF, $sformatf("%s: APPLY_DELAY", name));
    stream_case(1'b1, 1'b1, 1'b0, 0);
    judge_case(name, 1'b1, 1'b1);
    check_status_after(name, monitor.pulses);
  endtask

  // Read snapshot registers in the first two cycles after a fabric reset
  // The first snapshot has to pass the two synchronizer flops of its request toggle, so these reads still give the reset value 0.
  task automatic snapshot_after_fabric_reset(input string name);
    logic [31:0] data;
    int first_before;
    first_before = first_cycle_transfers;
    fork
      fabric_reset(4);
      begin
        master.clear();
        master.push(1'b0, REG_UPDATES, 32'h0);
        master.push(1'b0, REG_LATENCY, 32'h0);
        repeat (4) @(posedge hclk);
        master.execute();
      end
    join
    check(first_cycle_transfers == first_before + 1, $sformatf("%s: the snapshot read was not offered in the first cycle after the reset", name));
    check(!master.result_error[0] && !master.result_error[1], $sformatf("%s: a snapshot read after the reset got ERROR", name));
    check(master.result_rdata[0] == 32'h0, $sformatf("%s: UPDATES reads %0d in the first cycle after the reset, expected 0", name, master.result_rdata[0]));
    check(master.result_rdata[1] == 32'h0, $sformatf("%s: LATENCY reads %0d in the second cycle after the reset, expected 0", name, master.result_rdata[1]));

    // Expect the core's counts once a snapshot has crossed
    hclk_cycles(24);
    reg_read(REG_UPDATES, data);
    check(data > 0, $sformatf("%s: UPDATES still reads 0 after the reset, though the core kept its count", name));
    reg_read(REG_LATENCY, data);
    check(data[7:0] == 8'd96, $sformatf("%s: LATENCY reads %0d after the reset, expected 96", name, data[7:0]));
    progress($sformatf("%s: snapshot registers read 0 in the first cycles after the reset and the core's counts later", name));
  endtask

  task automatic fabric_reset_alone(input int earlier);
    string name;
    logic [31:0] data;
    logic [31:0] updates;
    int loads;
    int count_before;
    int first_before;
    bit ok;
    name = $sformatf("fabric reset after %0d earlier writes", earlier);
    progress(name);
    start_traffic(params[2], earlier);
    reg_read(REG_UPDATES, updates);
    pending_write(REG_CONTROL, params[2] | LOG_ARM, name);

    // Offer transfers during the reset
    fork
      fabric_reset(6);
      begin
        @(posedge hclk);
        #(HCLK_DRIVE + 0.1);
        master.clear();
        master.push(1'b1, REG_CONTROL, params[2] | QAM16);
        master.push(1'b1, REG_APPLY_DELAY, 32'd99);
        master.push(1'b0, REG_ID, 32'h0);
        master.execute();
      end
    join
    for (int i = 0; i < 3; i++)
      check(!master.result_error[i] && master.result_waits[i] == 0, $sformatf("%s: transfer %0d in reset not OKAY at once", name, i));

    // Access in the first cycle after the reset
    first_before = first_cycle_transfers;
    if (earlier % 2 == 1) begin
      fork
        fabric_reset(4);
        begin
          master.clear();
          master.push(1'b0, REG_ID, 32'h0);
          master.push(1'b0, REG_APPLY_DELAY, 32'h0);
          repeat (4) @(posedge hclk);
          master.execute();
        end
      join
      check(master.result_rdata[0] == {ID_PREFIX, 8'(lanes)}, $sformatf("%s: first read after reset gives %08h", name, master.result_rdata[0]));
      check(master.result_rdata[1][7:0] == DEFAULT_APPLY_DELAY, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[1][7:0]));
      check(first_cycle_transfers == first_before + 1, $sformatf("%s: the read was not offered in the first cycle after the reset", name));

      // Expect the defaults and a stopped core that keeps its state
      expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
      expect_reg(REG_TRIGGER, 32'h0010_FFFF, 32'h00FF_FFFF, $sformatf("%s: TRIGGER", name));
      expect_reg(REG_NOISE_Q, default_noise_q, 32'hFFFF_FFFF, $sformatf("%s: NOISE_Q", name));
      expect_reg(REG_NOISE_R, default_noise_r, 32'hFFFF_FFFF, $sformatf("%s: NOISE_R", name));
      settle(loads);
      wait_tracking(1'b0);
      quiet_for(3 * frame_cycles, name);
      reg_read(REG_UPDATES, data);
      check(data >= updates && data > 0, $sformatf("%s: UPDATES went from %0d to %0d", name, updates, data));
      snapshot_after_fabric_reset(name);
    end
    else begin
      fork
        fabric_reset(4);
        begin
          master.clear();
          master.push(1'b1, REG_CONTROL, params[2]);
          master.push(1'b0, REG_CONTROL, 32'h0);
          master.push(1'b0, REG_APPLY_DELAY, 32'h0);
          repeat (4) @(posedge hclk);
          master.execute();
        end
      join
      check(!master.result_error[0], $sformatf("%s: first write after reset got ERROR", name));
      check(master.result_rdata[1][2:0] == params[2][2:0], $sformatf("%s: CONTROL reads %08h after a first-cycle write", name, master.result_rdata[1]));
      check(master.result_rdata[2][7:0] == DEFAULT_APPLY_DELAY, $sformatf("%s: APPLY_DELAY after reset %0d", name, master.result_rdata[2][7:0]));
      check(first_cycle_transfers == first_before + 1, $sformatf("%s: the write was not offered in the first cycle after the reset", name));
      settle(loads);
      equalizer.apply_delay = DEFAULT_APPLY_DELAY;
      wait_tracking(1'b1);
      expect_running(name);

      // Check that the core took the default delay, with no write to APPLY_DELAY since the reset
      expect_effect_point(DEFAULT_APPLY_DELAY, params[2], name);
    end
  endtask

  // Write V1 just after a correction, so that it waits a frame for its load point, then V2 behind it
  task automatic stale_writes(input logic [31:0] first, input logic [31:0] second, input string name);
    bit ok;
    wait_pulses(1, 2 * frame_cycles, ok);
    check(ok, $sformatf("%s: no correction before the writes", name));
    master.clear();
    master.push(1'b1, REG_CONTROL, first);
    master.push(1'b1, REG_CONTROL, second);
    master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
    master.execute();
    check(!master.result_error[0] && !master.result_error[1], $sformatf("%s: a write got ERROR", name));
    check(master.result_rdata[2][0] == 1'b1, $sformatf("%s: no transfer pending after the second write", name));
  endtask

  // Core reset of minimum length with V1 in flight and V2 behind it
  task automatic core_reset_stale();
    string name;
    int loads;
    name = "core reset with V1 in flight and V2 behind it";
    progress(name);
    start_traffic(params[2], 0);
    stale_writes(params[2] | QAM16, params[2], name);
    equalizer.stop();
    core_reset(20.0);
    equalizer.reset_correction();

    // Expect one load of V2 and the case bit for bit
    settle(loads);
    check(loads == 1, $sformatf("%s: LOADS reads %0d after the reset, expected 1", name, loads));
    expect_reg(REG_CONTROL, params[2], 32'h7, $sformatf("%s: CONTROL", name));
    stream_case(1'b1, 1'b1, 1'b0, 0);
    judge_case(name, 1'b1, 1'b1);
    check_status_after(name, monitor.pulses);
  endtask

  // Fabric reset of minimum length with V1 in flight and V2 behind it
  task automatic fabric_reset_stale();
    string name;
    int base;
    int loads;
    int count_before;
    int count_after;
    name = "fabric reset with V1 in flight and V2 behind it";
    progress(name);
    start_traffic(params[2], 0);
    settle(base);
    stale_writes(params[2] | QAM16, params[2] | LOG_ARM, name);
    count_before = monitor.total_pulses;
    fabric_reset(4);

    // Expect the defaults in the fabric and one load of them in the core
    expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
    expect_reg(REG_NOISE_Q, default_noise_q, 32'hFFFF_FFFF, $sformatf("%s: NOISE_Q", name));
    expect_reg(REG_NOISE_R, default_noise_r, 32'hFFFF_FFFF, $sformatf("%s: NOISE_R", name));
    expect_reg(REG_TRIGGER, 32'h0010_FFFF, 32'h00FF_FFFF, $sformatf("%s: TRIGGER", name));
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: LOADS went from %0d to %0d, expected one load of the defaults", name, base, loads));
    wait_tracking(1'b0);
    count_after = monitor.total_pulses - count_before;
    check(count_after inside {1, 2}, $sformatf("%s: %0d corrections after the reset, expected the frames in progress", name, count_after));
    quiet_for(3 * frame_cycles, name);
    expect_reg(REG_STATUS, 32'h0, 32'h1, $sformatf("%s: STATUS.TRACKING", name));
    progress($sformatf("%s: %0d load, %0d corrections after the reset", name, (loads - base) & 255, count_after));
  endtask

  task automatic tap_reset_alone(input int earlier);
    string name;
    logic [3:0] captured;
    logic [63:0] value;
    int base;
    int loads;
    name = $sformatf("TAP reset after %0d earlier writes", earlier);
    progress(name);
    start_traffic(params[2], earlier);
    tap.shift_ir(IR_BYPASS, captured);
    settle(base);
    pending_write(REG_TRIGGER, params[5], name);
    #(3.3);
    tap_reset(20.0);
    settle(loads);
    check(loads == ((base + 1) & 255), $sformatf("%s: %0d loads", name, loads - base));
    expect_reg(REG_CONTROL, params[2], 32'h7, $sformatf("%s: CONTROL", name));
    expect_running(name);
    tap.step_tms(1'b0);
    tap.shift_dr(32, 64'h0, value);
    check(value[31:0] == IDCODE, $sformatf("%s: IDCODE reads %08h", name, value[31:0]));
  endtask

  // Time the core reset with and without the scan test mode
  task automatic test_mode_reset();
    logic [3:0] captured;
    bit first;
    bit later;
    for (int scan = 0; scan < 2; scan++) begin
      string name;
      name = scan ? "core reset under SCAN" : "core reset under IDCODE";
      progress(name);
      select(scan ? IR_SCAN : IR_IDCODE, name);
      check(cor_data != IDENTITY, $sformatf("%s: cor_data is the identity before the reset", name));
      @(posedge clk);
      #(CLK_DRIVE);
      rst_n = 1'b0;
      @(posedge clk);
      #(CLK_DRIVE);
      first = (cor_data == IDENTITY);
      clk_cycles(4);
      #(CLK_DRIVE);
      later = (cor_data == IDENTITY);
      clk_cycles(16);
      rst_n = 1'b1;
      if (scan)
        check(first, $sformatf("%s: cor_data not reset one cycle after rst_n fell", name));
      else
        check(!first, $sformatf("%s: cor_data reset one cycle after rst_n fell, past the synchronizer", name));
      check(later, $sformatf("%s: cor_data not reset five cycles after rst_n fell", name));
      select(IR_IDCODE, name);
      expect_running($sformatf("%s: tracking after the reset", name));
    end
  endtask

  task automatic test_resets();
    bit ok;
    power_on();
    identify();
    load_case("workload", ok);
    if (!ok)
      give_up("case workload can't run");
    core_reset_alone(1);
    core_reset_alone(2);
    core_reset_stale();
    fabric_reset_alone(1);
    fabric_reset_alone(2);
    fabric_reset_stale();
    tap_reset_alone(1);
    tap_reset_alone(2);
    test_mode_reset();
    fabric_reset_frozen_log();
    finish_run();
  endtask

  // Resets together and swept over transfers

  task automatic all_resets();
    fork
      core_reset(20.0);
      fabric_reset(4);
      tap_reset(20.0);
    join
  endtask

  // Reach a random state
  task automatic random_state(input int iteration);
    logic [31:0] value;
    logic [3:0] captured;
    int cycles;
    string traffic;
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    value = $urandom;
    reg_write(REG_APPLY_DELAY, $urandom_range(0, 255));
    reg_write(REG_TRIGGER, $urandom);
    reg_write(REG_CONTROL, {29'h0, value[2:0]});
    if (value[4])
      equalizer.garbage = 1'b1;
    else begin
      equalizer.loop_stream = 1'b1;
      equalizer.start_request = 1'b1;
    end
    do
      captured = 4'($urandom);
    while (captured == IR_MBIST);
    tap.shift_ir(captured, captured);
    cycles = $urandom_range(0, 4 * frame_cycles);
    clk_cycles(cycles);
    #($urandom_range(0, 1000) / 1000.0);
    traffic = value[4] ? "random beats" : "the case stream";
    progress($sformatf("random state %0d: control %0h, %s, %0d cycles", iteration, value[2:0], traffic, cycles));
  endtask

  // Check the state right after every domain was reset
  task automatic expect_clean(input string name);
    int loads;
    logic [63:0] value;
    settle(loads);
    check(loads == 1, $sformatf("%s: LOADS reads %0d, expected 1", name, loads));
    expect_reg(REG_CONTROL, 32'h0, 32'h7, $sformatf("%s: CONTROL", name));
    expect_reg(REG_APPLY_DELAY, DEFAULT_APPLY_DELAY, 32'hFF, $sformatf("%s: APPLY_DELAY", name));
    expect_reg(REG_STATUS, 32'h0, 32'hF, $sformatf("%s: STATUS", name));
    expect_reg(REG_UPDATES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: UPDATES", name));
    expect_reg(REG_LATENCY, 32'h0, 32'hFF, $sformatf("%s: LATENCY", name));
    check(cor_data == IDENTITY && ph_data == 32'h0, $sformatf("%s: outputs %024h %08h", name, cor_data, ph_data));
    tap.reset_to_idle();
    tap.shift_dr(32, 64'h0, value);
    check(value[31:0] == IDCODE, $sformatf("%s: IDCODE reads %08h", name, value[31:0]));
  endtask

  // Apply one kind of reset at a given time after the start of a transfer
  task automatic reset_kind(input int kind, input real offset);
    #(0.05 + offset);
    case (kind)
      0: core_reset(20.0);
      1: begin
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
      end
      default: begin
        fork
          core_reset(20.0);
          tap_reset(20.0);
          begin
            hresetn = 1'b0;
            repeat (4) @(posedge hclk);
            #(HCLK_DRIVE);
            hresetn = 1'b1;
          end
        join
      end
    endcase
  endtask

  task automatic test_reset_sweep();
    bit ok;
    int loads;
    int base;
    int points;
    real transfer_span;
    real log_span;
    int transfer_cycles;
    int log_waits;
    int refused;
    logic [31:0] data;
    logic [31:0] reference;
    logic error;
    string kinds [3];
    kinds[0] = "core";
    kinds[1] = "fabric";
    kinds[2] = "all";
    power_on();
    identify();
    load_case("workload", ok);
    if (!ok)
      give_up("case workload can't run");

    // Reset everything together from random states
    for (int iteration = 0; iteration < 2; iteration++) begin
      string name;
      name = $sformatf("all resets from random state %0d", iteration);
      random_state(iteration);
      all_resets();
      equalizer.stop();
      equalizer.reset_correction();
      progress(name);
      expect_clean(name);
      configure_case(params[2]);
      stream_case(1'b1, 1'b1, 1'b0, iteration == 0 ? 0 : 5 * frame_cycles);
      judge_case(name, 1'b1, iteration == 0);
    end

    // Measure a configuration transfer and a log read
    master.read(REG_LOG + 13'h10, reference, error);
    check(!error, "log read before the sweep got ERROR");
    log_waits = master.result_waits[0];
    log_span = HCLK_PERIOD * (log_waits + 4);
    settle(base);
    master.clear();
    master.push(1'b1, REG_CONTROL, params[2]);
    for (int i = 0; i < 40; i++)
      master.push(1'b0, REG_CONFIG_STATUS, 32'h0);
    master.execute();
    transfer_cycles = 0;
    while (transfer_cycles < 40 && master.result_rdata[transfer_cycles + 1][0])
      transfer_cycles++;
    check(transfer_cycles > 0 && transfer_cycles < 40, $sformatf("a configuration transfer stays pending for %0d hclk cycles", transfer_cycles));
    transfer_span = HCLK_PERIOD * (transfer_cycles + 4);
    settle(base);
    progress($sformatf("a configuration transfer is pending for %0d hclk cycles, a log read waits %0d", transfer_cycles, log_waits));

    // Sweep each kind of reset over a configuration transfer
    for (int kind = 0; kind < 3; kind++) begin
      points = 0;
      for (real offset = 0.0; offset < transfer_span; offset += (kind == 1 ? HCLK_PERIOD : clk_period)) begin
        string name;
        logic [31:0] control;
        name = $sformatf("%s reset %0.2f ns into a transfer", kinds[kind], offset);
        control = params[2] ^ LOG_ARM;
        fork
          reg_write(REG_CONTROL, control);
          begin
            @(posedge hclk);
            reset_kind(kind, offset);
          end
        join
        settle(loads);
        if (kind == 0) begin
          check(loads == 1, $sformatf("%s: LOADS reads %0d, expected 1", name, loads));
          expect_reg(REG_CONTROL, control, 32'h7, name);
          wait_tracking(control[0]);
        end
        else begin
          if (kind == 2)
            check(loads == 1, $sformatf("%s: LOADS reads %0d, expected 1", name, loads));
          else
            check(((loads - base) & 255) inside {1, 2}, $sformatf("%s: LOADS went from %0d to %0d", name, base, loads));
          expect_reg(REG_CONTROL, 32'h0, 32'h7, name);
          wait_tracking(1'b0);
        end

        // Send one more transfer
        base = loads;
        reg_write(REG_CONTROL, params[2]);
        settle(loads);
        check(loads == ((base + 1) & 255), $sformatf("%s: the next write gave %0d loads", name, loads - base));
        base = loads;
        wait_tracking(1'b1);
        points++;
      end
      progress($sformatf("%s reset over a configuration transfer: %0d starts", kinds[kind], points));
    end

    // Sweep each kind of reset over a log read
    for (int kind = 0; kind < 3; kind++) begin
      points = 0;
      refused = 0;
      for (real offset = 0.0; offset < log_span; offset += (kind == 1 ? HCLK_PERIOD : clk_period)) begin
        string name;
        name = $sformatf("%s reset %0.2f ns into a log read", kinds[kind], offset);
        fork
          master.read(REG_LOG + 13'h10, data, error);
          begin
            @(posedge hclk);
            reset_kind(kind, offset);
          end
        join
        if (kind == 0)
          check(error === 1'b1 || data == reference, $sformatf("%s: read gave %08h, expected %08h or ERROR", name, data, reference));
        if (error === 1'b1)
          refused++;
        settle(loads);
        master.read(REG_LOG + 13'h10, data, error);
        check(!error && data == reference, $sformatf("%s: the next log read gave %08h (error %0d)", name, data, error));
        points++;
      end
      progress($sformatf("%s reset over a log read: %0d starts, %0d reads ended in ERROR", kinds[kind], points, refused));
    end
    finish_run();
  endtask

  // TAP

  task automatic expect_bypass(input string name);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0001_6C3A_95E7;
    tap.shift_dr(33, pattern, value);
    check(value[0] == 1'b0, $sformatf("%s: bypass captured %0d", name, value[0]));
    check(value[32:1] == pattern[31:0], $sformatf("%s: bypass gives %08h, expected %08h", name, value[32:1], pattern[31:0]));
  endtask

  task automatic expect_idcode(input string name);
    logic [63:0] value;
    tap.shift_dr(40, 64'h0000_00A5_0000_0000, value);
    check(value[31:0] == IDCODE, $sformatf("%s: IDCODE reads %08h", name, value[31:0]));
    check(value[39:32] == 8'h00, $sformatf("%s: IDCODE register passes %02h", name, value[39:32]));
  endtask

  task automatic select(input logic [3:0] code, input string name);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("%s: IR captured %04b", name, captured));
  endtask

  // Walk the TAP with TMS written as a string, first cycle first
  task automatic walk(input string path, input logic [63:0] tdi_bits, output logic [63:0] tdo_bits);
    logic [63:0] tms_bits;
    tms_bits = '0;
    for (int i = 0; i < path.len(); i++)
      tms_bits[i] = (path[i] == "1");
    tap.walk_bits(path.len(), tms_bits, tdi_bits, tdo_bits);
  endtask

  // Shift through the pause states of both registers
  task automatic tap_pauses();
    logic [63:0] tdo_bits;
    logic [31:0] word;

    // Read IDCODE in two parts with a pause between them
    select(IR_IDCODE, "IDCODE before a paused shift");
    walk({"100", "0000000001", "0001", "0", "0000000000000000000001", "10"}, '0, tdo_bits);
    word = {tdo_bits[39:18], tdo_bits[12:3]};
    check(word == IDCODE, $sformatf("IDCODE read across Pause-DR gives %08h", word));

    // Go from Capture-DR and from Exit2-DR straight to Update-DR
    walk("10110", '0, tdo_bits);
    walk({"100", "01", "0", "00", "11", "0"}, '0, tdo_bits);
    expect_idcode("IDCODE after Update-DR from Capture-DR and Exit2-DR");

    // Load BYPASS with a pause inside the instruction shift
    walk({"1100", "01", "0", "0", "1", "0", "01", "10"}, 64'h0000_0000_0000_0C30, tdo_bits);
    check(tdo_bits[5:4] == 2'b01 && tdo_bits[11:10] == 2'b00, $sformatf("IR captured %b%b across Pause-IR", tdo_bits[11:10], tdo_bits[5:4]));
    expect_bypass("BYPASS loaded across Pause-IR");

    // Load IDCODE and leave through Exit2-IR to Update-IR
    walk({"1100", "0001", "0", "0", "1", "1", "0"}, 64'h0000_0000_0000_0010, tdo_bits);
    expect_idcode("IDCODE loaded through Exit2-IR");
  endtask

  task automatic test_tap();
    logic [63:0] value;
    power_on();
    progress("IDCODE after reset");
    expect_idcode("after trst_n");

    progress("instruction changes");
    select(IR_BYPASS, "BYPASS");
    expect_bypass("BYPASS");
    select(IR_IDCODE, "IDCODE");
    expect_idcode("IDCODE selected");
    select(IR_SCAN, "SCAN");
    expect_bypass("SCAN");
    select(IR_IDCODE, "IDCODE after SCAN");
    expect_idcode("IDCODE after SCAN");

    progress("unknown codes act as BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_SCAN || code == IR_MBIST)
        continue;
      select(4'(code), $sformatf("code %04b", code));
      expect_bypass($sformatf("code %04b", code));
    end

    progress("MBIST status register length");
    select(IR_MBIST, "MBIST");
    tap.shift_dr(13, 64'h1, value);
    check(value[12] == 1'b1, $sformatf("MBIST register is not 12 bits long (%04h)", value[12:0]));
    mbist_wait(value, finished);
    check(finished && value[9:0] == 10'h0, $sformatf("MBIST status %03h", value[11:0]));
    finished = 1'b0;

    progress("pause states");
    tap_pauses();

    progress("reset through TMS");
    select(IR_BYPASS, "BYPASS before TMS reset");
    tap.reset_to_idle();
    expect_idcode("after TMS reset");

    progress("trst_n during a shift");
    select(IR_BYPASS, "BYPASS before trst_n");
    tap.step_tms(1'b1);
    tap.step_tms(1'b0);
    tap.step_tms(1'b0);
    tap.step_tms(1'b0);
    tap.step_tms(1'b0);
    #(7.1);
    tap_reset(20.0);
    tap.step_tms(1'b0);
    expect_idcode("after trst_n in Shift-DR");
    finish_run();
  endtask

  // MBIST

  task automatic test_mbist();
    bit ok;
    logic [31:0] data;
    logic [63:0] status;
    logic [3:0] captured;
    logic error;
    real start;
    real clean;
    int count_before;
    int during;
    int refused;
    power_on();
    identify();
    load_case("workload", ok);
    if (!ok)
      give_up("case workload can't run");
    configure_case(params[2]);
    monitor.restart(1'b0, 1'b0, 1'b0, 0);
    wait_tracking(1'b1);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;
    expect_running("before MBIST");

    // Run MBIST on a tracking core
    progress("MBIST on a tracking core");
    tap.shift_ir(IR_MBIST, captured);
    start = $realtime;
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 100, ok, data);
    check(ok, "STATUS.MBIST_ACTIVE never set");

    // Let a frame in progress finish, then expect no correction until MBIST ends
    clk_cycles(frame_cycles);
    count_before = monitor.total_pulses;
    reg_read(REG_STATUS, data);
    check(data[TRACKING] == 1'b0, $sformatf("STATUS reads %08h while MBIST runs, tracking not stopped", data));
    tap.shift_dr(12, 64'h0, status);
    check(status[11:10] == 2'b01, $sformatf("MBIST status %03h while running", status[11:0]));
    master.read(REG_LOG, data, error);
    check(error === 1'b1, "log read while MBIST runs completed OKAY");

    // Watch the end over AHB, which is faster than the restart of tracking
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 2000, ok, data);
    check(ok, "STATUS.MBIST_ACTIVE stays set");
    clean = $realtime - start;
    during = monitor.total_pulses - count_before;
    check(during == 0, $sformatf("%0d corrections while MBIST ran", during));
    mbist_wait(status, ok);
    check(ok, "MBIST never done");
    check(status[9:0] == 10'h0, $sformatf("MBIST fail bits %03h with good memories", status[9:0]));
    progress($sformatf("MBIST done after %0.1f ns, status %03h, %0d corrections meanwhile", clean, status[11:0], during));
    expect_running("after MBIST");
    master.read(REG_LOG, data, error);
    check(error === 1'b0, "log read after MBIST got ERROR");

    // Run again through an instruction change, a TAP reset and a second start
    progress("MBIST through an instruction change, a TAP reset and a second start");
    tap.shift_ir(IR_MBIST, captured);
    start = $realtime;
    select(IR_IDCODE, "IDCODE during MBIST");
    expect_idcode("IDCODE during MBIST");
    tap_reset(20.0);
    tap.step_tms(1'b0);
    tap.shift_dr(32, 64'h0, status);
    check(status[31:0] == IDCODE, $sformatf("IDCODE after trst_n during MBIST reads %08h", status[31:0]));
    reg_read(REG_STATUS, data);
    check(data[MBIST_ACTIVE] == 1'b1, "MBIST stopped by an instruction change or a TAP reset");
    tap.shift_ir(IR_MBIST, captured);
    poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 2000, ok, data);
    check(ok, "STATUS.MBIST_ACTIVE stays set in the second run");
    check($realtime - start < clean + 100.0, $sformatf("the second run took %0.1f ns, the first %0.1f ns", $realtime - start, clean));
    progress($sformatf("second run done after %0.1f ns", $realtime - start));
    mbist_wait(status, ok);
    check(ok, "MBIST never done after the TAP reset");
    check(status[9:0] == 10'h0, $sformatf("MBIST fail bits %03h after the TAP reset", status[9:0]));
    expect_running("after the second MBIST");

    // Sweep a log read over the start of MBIST
    progress("log reads swept over the start of MBIST");
    refused = 0;
    for (real offset = -15.0; offset < 15.0; offset += clk_period) begin
      logic [31:0] reference;
      logic [63:0] tdo_bits;
      logic [12:0] address;
      expect_running("before a swept MBIST start");
      reg_read(REG_UPDATES, data);
      address = REG_LOG + 13'(16 * ((data - 1) % 256));
      master.read(address, reference, error);
      check(!error, "log read before a swept MBIST start got ERROR");
      fork
        walk({"1100", "0001", "10"}, 64'h30, tdo_bits);
        begin
          @(negedge tck);
          #(9.0 * TCK_PERIOD + offset);
          master.read(address, data, error);
        end
      join
      check(error === 1'b1 || data == reference,
            $sformatf("log read %0.2f ns from the MBIST start gave %08h, expected %08h or ERROR", offset, data, reference));
      if (error === 1'b1)
        refused++;
      poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h1 << MBIST_ACTIVE, 20, ok, data);
      check(ok, "MBIST did not start in the sweep");
      poll_reg(REG_STATUS, 32'h1 << MBIST_ACTIVE, 32'h0, 2000, ok, data);
      check(ok, "MBIST did not end in the sweep");
    end
    progress($sformatf("%0d of the swept log reads ended in ERROR", refused));

    // Track the case bit for bit after a core reset
    progress("core reset and the workload after MBIST");
    equalizer.stop();
    core_reset(40.0);
    equalizer.reset_correction();
    stream_case(1'b1, 1'b1, 1'b0, 0);
    judge_case("workload after MBIST", 1'b1, 1'b1);
    mbist_frozen_log();
    finish_run();
  endtask

  // Select the run

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    void'($value$plusargs("cases=%s", cases));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[%10.1f ns] %s: clk %0.3f ns, hclk %0.1f ns, tck %0.1f ns, seed %0d", $realtime, test_name, clk_period, HCLK_PERIOD, TCK_PERIOD, seed);
    case (test_name)
      "workload", "qam16", "large_rotation", "delay_lag1", "delay_lag2", "gaps", "transient":
        test_case(test_name);
      "configuration":
        test_configuration();
      "resets":
        test_resets();
      "reset_sweep":
        test_reset_sweep();
      "tap":
        test_tap();
      "mbist":
        test_mbist();
      default:
        give_up($sformatf("unknown test %s", test_name));
    endcase
  end

  // End a stuck run at about three times its usual length
  initial begin
    string name;
    real limit;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "configuration": limit = 60.0e3;
      "resets": limit = 150.0e3;
      "reset_sweep": limit = 600.0e3;
      "tap": limit = 100.0e3;
      "mbist": limit = 400.0e3;
      "transient": limit = 100.0e3;
      default: limit = 30.0e3;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    if (!finished)
      give_up($sformatf("watchdog: no verdict after %0.0f ns", limit));
  end

endmodule
