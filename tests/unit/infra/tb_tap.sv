// TAP unit testbench

`timescale 1ns/1ps

module tb_tap;

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [11:0] mbist_status = 12'hA5C;
  logic        mbist_start_ack = 1'b0;
  logic        mbist_start_request;
  logic        test_mode;
  logic        tck_running = 1'b0;
  logic        bad_tdi = 1'b0;
  int          errors = 0;
  int          starts = 0;

  mq_tap dut (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .mbist_status        (mbist_status),
    .mbist_start_ack     (mbist_start_ack),
    .mbist_start_request (mbist_start_request),
    .test_mode           (test_mode)
  );

  // Run TCK at 50 MHz
  always begin
    #10;
    if (tck_running)
      tck = !tck;
    else
      tck = 1'b0;
  end

  task automatic check(input string what, input logic ok);
    if (ok)
      $display("  ok    %s", what);
    else begin
      $display("  FAIL  %s", what);
      errors++;
    end
  endtask

  // Watch TDO change only on the falling edge
  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      $display("  FAIL  tdo changed while tck is high at %0t", $time);
      errors++;
    end
  end

  // Acknowledge start requests as the core would, a few cycles late
  always @(posedge mbist_start_request)
    starts++;

  always @(posedge tck)
    mbist_start_ack <= #25 mbist_start_request;

  // Drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic go_idle();
    logic unused;
    step(1'b0, 1'b0, unused);
  endtask

  // Shift an instruction from Run-Test/Idle and return to it
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // Shift a data register of up to 32 bits from Run-Test/Idle and return to it
  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  logic [3:0]  ir_out;
  logic [31:0] dr_out;
  logic [3:0]  scan_code;

  initial begin
    if ($test$plusargs("bad_tdi")) begin
      bad_tdi = 1'b1;
      $display("flipping one TDI bit of the SCAN instruction");
    end
    scan_code = bad_tdi ? 4'b0110 : 4'b0010;

    // Reset
    $display("reset");
    #5;
    trst_n = 1'b0;
    #30;
    check("IDCODE selected and test mode low in reset", dut.instruction == 4'b0001 && !test_mode);
    trst_n = 1'b1;
    tck_running = 1'b1;
    go_idle();

    // Read IDCODE
    $display("IDCODE after reset");
    shift_dr(32, 32'hFFFFFFFF, dr_out);
    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h54D5101F);

    // Capture the IR
    $display("instruction capture");
    shift_ir(4'b1111, ir_out);
    check($sformatf("IR captures %04b", ir_out), ir_out == 4'b0001);

    // Bypass
    $display("BYPASS");
    shift_dr(8, 32'h000000B5, dr_out);
    check($sformatf("one-bit delay, first bit 0 (%02h)", dr_out[7:0]), dr_out[7:0] == 8'h6A);
    shift_ir(4'b0101, ir_out);
    shift_dr(8, 32'h000000C3, dr_out);
    check($sformatf("unused code 0101 is BYPASS (%02h)", dr_out[7:0]), dr_out[7:0] == 8'h86);
    shift_ir(4'b0000, ir_out);
    shift_dr(4, 32'h0000000F, dr_out);
    check($sformatf("unused code 0000 is BYPASS (%01h)", dr_out[3:0]), dr_out[3:0] == 4'hE);

    // Scan instruction
    $display("SCAN");
    shift_ir(scan_code, ir_out);
    check("test mode raised", test_mode);
    shift_dr(4, 32'h00000009, dr_out);
    check("SCAN data register is BYPASS", dr_out[3:0] == 4'h2);
    shift_ir(4'b0001, ir_out);
    check("test mode dropped with IDCODE", !test_mode);

    // MBIST instruction
    $display("MBIST");
    shift_ir(4'b0011, ir_out);
    check("start requested once", starts == 1);
    repeat (8) go_idle();
    check("request withdrawn after the acknowledge", !mbist_start_request);
    shift_dr(12, 32'h0, dr_out);
    check($sformatf("status %03h captured", dr_out[11:0]), dr_out[11:0] == 12'hA5C);
    mbist_status = 12'h400;
    shift_dr(12, 32'h0, dr_out);
    check($sformatf("status %03h captured", dr_out[11:0]), dr_out[11:0] == 12'h400);
    shift_ir(4'b0011, ir_out);
    check("second start requested", starts == 2);
    repeat (8) go_idle();

    // Reset through TMS
    $display("reset through TMS");
    shift_ir(scan_code, ir_out);
    check("test mode raised", test_mode);
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, ir_out[0]);
    check("IDCODE selected and test mode low", dut.instruction == 4'b0001 && !test_mode);
    go_idle();
    shift_dr(32, 32'h0, dr_out);
    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h54D5101F);

    // Reset through TRST_N with the clock stopped
    $display("asynchronous reset");
    shift_ir(scan_code, ir_out);
    check("test mode raised", test_mode);
    tck_running = 1'b0;
    #40;
    trst_n = 1'b0;
    #1;
    check("test mode low at once", !test_mode && dut.instruction == 4'b0001);
    #20;
    trst_n = 1'b1;
    tck_running = 1'b1;
    go_idle();
    shift_dr(32, 32'h0, dr_out);
    check($sformatf("IDCODE %08h", dr_out), dr_out == 32'h54D5101F);

    if (errors == 0)
      $display("TAP TEST PASS");
    else
      $display("TAP TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("TAP TEST FAIL (watchdog)");
    $finish;
  end

endmodule
