// TAP and MBIST bench
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime HCLK_PERIOD = 5.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime DRIVE = 0.5;
  localparam realtime TAP_RESET_START = 2.0;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [32:0] BYPASS_PATTERN = 33'h1_6C3A_95E1;
  localparam int POLL_LIMIT = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         sym_valid = 1'b0;
  logic [255:0] sym_data = '0;
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  mesquite dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int errors = 0;

  // Compare a value read with the expected one, both as text
  task automatic check(input string what, input string seen, input string expected);
    if (seen == expected) begin
      $display("  ok: %s: read %s, expected %s", what, seen, expected);
    end
    else begin
      errors++;
      $display("  ERROR: %s: read %s, expected %s", what, seen, expected);
    end
  endtask

  // Count the clk cycles of the MBIST run
  // The TAP sees the end of the run only to within one status poll, so
  // the count is taken from the MBIST's own running flag at mid-cycle.
  int running_cycles = 0;

  always @(negedge clk)
    if (dut.mbist_running === 1'b1)
      running_cycles++;

  // Drive one TCK cycle and return TDO at its rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    #(DRIVE);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Shift a TAP register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input logic instruction, input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  // Apply the resets at their minimum lengths
  // trst_n starts high and falls after time zero, because the TAP's
  // asynchronous reset acts only on an edge in simulation.
  initial begin
    repeat (4)
      @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  end

  initial begin
    #20.0;
    rst_n = 1'b1;
  end

  initial begin
    #(TAP_RESET_START);
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
  end

  initial begin
    logic [63:0] captured;
    logic        bit_out;
    logic [9:0]  expect_fail;
    logic [11:0] status;
    logic        running_seen;
    realtime     start_time;
    realtime     done_time;
    int          polls;
    string       defect;
    logic [31:0] idcode;

    if (!$value$plusargs("idcode=%h", idcode)) begin
      $display("MBIST NETLIST FAIL: no +idcode given");
      $finish;
    end
    expect_fail = '0;
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      $display("no +expect_fail given: expecting every macro to pass");
    if (!$value$plusargs("defect=%s", defect))
      defect = "none";
    $display("defect %s, expecting fail bits %03h", defect, expect_fail);
    wait (rst_n === 1'b1 && hresetn === 1'b1 && trst_n === 1'b1);
    $display("resets released at %0.1f ns", $realtime);

    // Reset the TAP through TMS
    for (int i = 0; i < 5; i++)
      tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);

    // Read IDCODE, current after the TAP reset
    tap_shift(1'b0, 32, '0, captured);
    check("IDCODE", $sformatf("%h", captured[31:0]), $sformatf("%h", idcode));

    // Check the instruction capture and BYPASS
    tap_shift(1'b1, 4, {60'd0, IR_BYPASS}, captured);
    check("IR capture", $sformatf("%b", captured[3:0]), $sformatf("%b", IR_CAPTURE));
    tap_shift(1'b0, 33, {31'd0, BYPASS_PATTERN}, captured);
    check("BYPASS output", $sformatf("%h", captured[32:0]), $sformatf("%h", {BYPASS_PATTERN[31:0], 1'b0}));

    // Start MBIST at Update-IR
    tap_shift(1'b1, 4, {60'd0, IR_MBIST}, captured);
    check("IR capture", $sformatf("%b", captured[3:0]), $sformatf("%b", IR_CAPTURE));
    start_time = $realtime;
    $display("MBIST started at %0.1f ns", start_time);
    for (int i = 0; i < 4; i++)
      tap_cycle(1'b0, 1'b0, bit_out);

    // Poll the status until done
    running_seen = 1'b0;
    polls = 0;
    status = '0;
    while (!status[11] && polls < POLL_LIMIT) begin
      tap_shift(1'b0, 12, '0, captured);
      status = captured[11:0];
      polls++;
      running_seen |= status[10];
      if (polls == 1)
        check("MBIST status at first poll", $sformatf("done %b running %b", status[11], status[10]), "done 0 running 1");
      if (polls % 4 == 1 || status[11])
        $display("poll %0d at %0.1f ns: done %b running %b fail %b", polls, $realtime, status[11], status[10], status[9:0]);
    end

    done_time = $realtime;

    // Check the result
    check("MBIST done", $sformatf("%b", status[11]), "1");
    check("MBIST running after done", $sformatf("%b", status[10]), "0");
    check("MBIST seen running", $sformatf("%b", running_seen), "1");
    check("MBIST fail bits", $sformatf("%h", status[9:0]), $sformatf("%h", expect_fail));
    $display("MBIST ran %0d clk cycles, %0.3f us at %0.0f MHz", running_cycles, running_cycles * CLK_PERIOD / 1000.0,
             1000.0 / CLK_PERIOD);

    // Select SCAN, then BYPASS, and follow the test mode
    tap_shift(1'b1, 4, {60'd0, IR_SCAN}, captured);
    check("IR capture", $sformatf("%b", captured[3:0]), $sformatf("%b", IR_CAPTURE));
    check("test_mode with SCAN", $sformatf("%b", dut.test_mode), "1");
    tap_shift(1'b1, 4, {60'd0, IR_BYPASS}, captured);
    check("IR capture", $sformatf("%b", captured[3:0]), $sformatf("%b", IR_CAPTURE));
    check("test_mode with BYPASS", $sformatf("%b", dut.test_mode), "0");

    if (errors == 0)
      $display("MBIST NETLIST PASS: fail bits %03h as expected after %0d polls, %0.1f ns", status[9:0], polls, done_time - start_time);
    else
      $display("MBIST NETLIST FAIL: %0d errors, fail bits %03h, expected %03h", errors, status[9:0], expect_fail);
    $finish;
  end

endmodule
