// Infrastructure testbench at the top level

`timescale 1ns/1ps

module tb_top;

  localparam logic [12:0] ID = 13'h000;
  localparam logic [12:0] CONTROL = 13'h004;
  localparam logic [12:0] APPLY_DELAY = 13'h008;
  localparam logic [12:0] NOISE_Q = 13'h00C;
  localparam logic [12:0] NOISE_R = 13'h010;
  localparam logic [12:0] TRIGGER = 13'h014;
  localparam logic [12:0] CONFIG_STATUS = 13'h018;
  localparam logic [12:0] STATUS = 13'h020;
  localparam logic [12:0] LATENCY = 13'h024;
  localparam logic [12:0] UPDATES = 13'h028;
  localparam logic [12:0] QUAT01 = 13'h030;
  localparam logic [12:0] LOG_STATUS = 13'h040;
  localparam logic [12:0] LOG = 13'h1000;
  localparam logic [15:0] DEFAULT_Q_ANGLE = 16'd1024;
  localparam logic [15:0] DEFAULT_Q_PHASE = 16'd4096;
  localparam logic [15:0] DEFAULT_R_MEAS = 16'd4096;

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
  logic         hsel = 1'b0;
  logic         hwrite = 1'b0;
  logic [12:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_out;
  logic         tck_running = 1'b0;
  int           errors = 0;
  logic [9:0]   expect_fail = '0;

  // Run the three clocks without a common phase
  always #0.625 clk = !clk;

  initial begin
    #0.37;
    forever #2.5 hclk = !hclk;
  end

  always begin
    #10.11;
    tck = tck_running ? !tck : 1'b0;
  end

  mesquite #(.LANES(8)) dut (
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
    .ahb_hsel      (hsel),
    .ahb_hwrite    (hwrite),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (hreadyout),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .tap_tms       (tms),
    .tap_tdi       (tdi),
    .tap_tdo       (tdo),
    .scan_en       (scan_en),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input string what, input logic ok);
    if (ok)
      $display("  ok    %s", what);
    else begin
      $display("  FAIL  %s", what);
      errors++;
    end
  endtask

  // One AHB transfer, not pipelined
  // Inputs change at the falling edge of hclk and outputs are sampled there too.
  task automatic ahb(input logic write, input logic [12:0] address, input logic [31:0] data, input logic [2:0] size,
                     output logic [31:0] rdata, output logic error, output int waits);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (!hreadyout && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  // Let the status snapshot catch up
  task automatic settle();
    repeat (20) @(posedge hclk);
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb(1'b1, address, data, 3'b010, unused, error, waits);
    if (error || waits != 0) begin
      $display("  FAIL  write %03h answered error %0d after %0d waits", address, error, waits);
      errors++;
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    ahb(1'b0, address, 32'd0, 3'b010, data, error, waits);
    if (error || (waits != 0 && !address[12])) begin
      $display("  FAIL  read %04h answered error %0d after %0d waits", address, error, waits);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    check($sformatf("%s reads %08h (%08h)", name, value, data), data == value);
  endtask

  task automatic expect_error(input logic write, input logic [12:0] address, input logic [2:0] size, input string name);
    logic [31:0] data;
    logic        error;
    int          waits;
    ahb(write, address, 32'hFFFFFFFF, size, data, error, waits);
    check($sformatf("%s gives ERROR", name), error && waits >= 1);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int          polls = 0;
    do begin
      read_register(CONFIG_STATUS, data);
      polls++;
    end while (data[0] && polls < 100);
    check("configuration transfer finished", !data[0]);
    settle();
  endtask

  // Drive TAP pins after the falling edge, sample TDO at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] value);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, value[i], bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_dr(input int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Record every log entry the filter hands over
  logic [127:0] logged [0:255];
  logic         written [0:255];
  int           posts = 0;

  initial begin
    for (int i = 0; i < 256; i++)
      written[i] = 1'b0;
  end

  always @(posedge clk) begin
    if (dut.post_valid && !dut.frozen && rst_n) begin
      logged[dut.post_entry[119:112]] <= dut.post_entry;
      written[dut.post_entry[119:112]] <= 1'b1;
      posts <= posts + 1;
    end
  end

  // Count log reads that meet a log write
  int collisions = 0;
  always @(posedge clk) begin
    if (dut.u_log.read_request && dut.u_log.write_pending)
      collisions <= collisions + 1;
  end

  // Stream beats while enabled
  logic streaming = 1'b0;
  always @(posedge clk) begin
    sym_valid <= streaming;
    for (int i = 0; i < 8; i++)
      sym_data[32*i +: 32] <= $urandom;
  end

  logic [31:0] value;
  logic [31:0] loads_before;
  int          sweep_errors;
  logic [7:0]  controls;
  logic        error;
  int          waits;

  initial begin
    if ($value$plusargs("expect_fail=%h", expect_fail))
      $display("expecting MBIST fail bits %03h", expect_fail);

    // Reset all three domains
    $display("reset");
    #3;
    trst_n = 1'b0;
    #25;
    trst_n = 1'b1;
    tck_running = 1'b1;
    repeat (20) @(posedge hclk);
    check("hreadyout high and OKAY in fabric reset", hreadyout && !hresp);
    hsel <= 1'b1;
    haddr <= CONTROL;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'h7;
    @(posedge hclk);
    check("transfer ignored in fabric reset", hreadyout && !hresp);
    rst_n <= 1'b1;
    repeat (4) @(posedge hclk);

    // Check that no control output is unknown once the resets have acted
    controls = {cor_valid, ph_valid, hreadyout, hresp, tdo, dut.mbist_running, dut.test_mode, dut.core_reset};
    check($sformatf("no unknown control output after reset (%b)", controls), !$isunknown(controls));

    // Serve a write in the first cycle after the fabric reset
    $display("access in the first cycle after the fabric reset");
    hresetn <= 1'b1;
    write_register(TRIGGER, 32'h00205555);
    expect_register(TRIGGER, 32'h00205555, "TRIGGER");
    expect_register(CONTROL, 32'h0, "CONTROL");

    // Read the identity and the defaults
    $display("identity and defaults");
    expect_register(ID, 32'h4D510508, "ID");
    expect_register(APPLY_DELAY, 32'd40, "APPLY_DELAY");
    expect_register(NOISE_Q, {DEFAULT_Q_PHASE, DEFAULT_Q_ANGLE}, "NOISE_Q");
    expect_register(NOISE_R, 32'(DEFAULT_R_MEAS), "NOISE_R");
    wait_idle();
    check("shadow THRESHOLD from the automatic transfer and the write", dut.u_core_regs.threshold == 16'h5555 && dut.u_core_regs.post_count == 8'h20);
    expect_register(QUAT01, 32'h4000, "QUAT01");
    expect_register(LATENCY, 32'h0, "LATENCY");

    // Answer errors
    $display("errors");
    expect_error(1'b0, ID, 3'b000, "byte read");
    expect_error(1'b1, NOISE_R, 3'b001, "halfword write");
    expect_register(NOISE_R, 32'(DEFAULT_R_MEAS), "NOISE_R after the refused write");
    expect_error(1'b0, 13'h01C, 3'b010, "read of 0x01C");
    expect_error(1'b0, 13'h038, 3'b010, "read of 0x038");
    expect_error(1'b0, 13'h03C, 3'b010, "read of 0x03C");
    expect_error(1'b1, 13'h044, 3'b010, "write of 0x044");
    expect_error(1'b0, 13'hFFC, 3'b010, "read of 0xFFC");
    expect_error(1'b1, LOG, 3'b010, "write to the log window");
    write_register(ID, 32'h0);
    expect_register(ID, 32'h4D510508, "ID after a write");

    // Read a register right behind its write
    $display("read right behind a write");
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= NOISE_R;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hwrite <= 1'b0;
    hwdata <= 32'h0000ABCD;
    @(negedge hclk);
    check("write data phase without wait", hreadyout && !hresp);
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    check($sformatf("read returns the written value (%08h)", hrdata), hreadyout && !hresp && hrdata == 32'h0000ABCD);
    @(posedge hclk);

    // Clamp APPLY_DELAY
    $display("APPLY_DELAY limit");
    write_register(APPLY_DELAY, 32'd200);
    expect_register(APPLY_DELAY, 32'd127, "APPLY_DELAY after 200");
    write_register(APPLY_DELAY, 32'd127);
    expect_register(APPLY_DELAY, 32'd127, "APPLY_DELAY after 127");
    write_register(APPLY_DELAY, 32'h1FF);
    expect_register(APPLY_DELAY, 32'd127, "APPLY_DELAY after 0x1FF");
    write_register(APPLY_DELAY, 32'd5);
    expect_register(APPLY_DELAY, 32'd5, "APPLY_DELAY after 5");

    // Carry one write into the core
    $display("configuration crossing");
    wait_idle();
    read_register(CONFIG_STATUS, loads_before);
    write_register(NOISE_Q, 32'h12345678);
    read_register(CONFIG_STATUS, value);
    check("PENDING right after the write", value[0]);
    wait_idle();
    read_register(CONFIG_STATUS, value);
    check($sformatf("one load (%0d to %0d)", loads_before[15:8], value[15:8]), value[15:8] == loads_before[15:8] + 8'd1);
    check("Q_ANGLE and Q_PHASE shadows", dut.u_core_regs.q_angle == 16'h5678 && dut.u_core_regs.q_phase == 16'h1234);
    check("APPLY_DELAY shadow", dut.u_core_regs.apply_delay == 8'd5);

    // Write back to back and let the last write win
    $display("back-to-back writes");
    loads_before = value;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr <= NOISE_R;
    @(posedge hclk);
    hwdata <= 32'd1;
    @(posedge hclk);
    hwdata <= 32'd2;
    @(posedge hclk);
    hwdata <= 32'd3;
    haddr <= APPLY_DELAY;
    @(posedge hclk);
    hwdata <= 32'd9;
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(posedge hclk);
    wait_idle();
    read_register(CONFIG_STATUS, value);
    check($sformatf("two loads (%0d to %0d)", loads_before[15:8], value[15:8]), value[15:8] == loads_before[15:8] + 8'd2);
    check($sformatf("R_MEAS shadow holds the last write (%0d)", dut.u_core_regs.r_meas), dut.u_core_regs.r_meas == 16'd3);
    check($sformatf("APPLY_DELAY shadow holds the last write (%0d)", dut.u_core_regs.apply_delay), dut.u_core_regs.apply_delay == 8'd9);

    // Reset the core alone
    $display("core reset alone");
    write_register(NOISE_R, 32'h77);
    wait_idle();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    repeat (4) @(posedge hclk);
    expect_register(STATUS, 32'h4, "STATUS in core reset");
    expect_register(QUAT01, 32'h0, "QUAT01 in core reset");
    expect_register(UPDATES, 32'h0, "UPDATES in core reset");
    expect_register(CONFIG_STATUS, 32'h1, "CONFIG_STATUS in core reset");
    expect_error(1'b0, LOG, 3'b010, "log read in core reset");
    check("shadows at the defaults", dut.u_core_regs.r_meas == DEFAULT_R_MEAS && dut.u_core_regs.apply_delay == 8'd40);
    @(posedge clk);
    rst_n <= 1'b1;
    @(negedge hclk);
    ahb(1'b0, LOG + 13'h4, 32'd0, 3'b010, value, error, waits);
    check($sformatf("log read in the first cycle after the core reset completes (error %0d, %0d waits)", error, waits), waits < 200);
    wait_idle();
    expect_register(CONFIG_STATUS, 32'h100, "CONFIG_STATUS after the automatic transfer");
    check("R_MEAS shadow reloaded from the software registers", dut.u_core_regs.r_meas == 16'h77);
    expect_register(STATUS, 32'h0, "STATUS");

    // Reset the core with a transfer in flight, after an odd and an even count of writes
    for (int count = 1; count <= 2; count++) begin
      $display("core reset with a transfer in flight after %0d writes", count);
      for (int i = 0; i < count; i++)
        write_register(NOISE_R, 32'h100 + 32'(count * 16 + i));
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      repeat (4) @(posedge hclk);
      wait_idle();
      check($sformatf("R_MEAS shadow %03h", dut.u_core_regs.r_meas), dut.u_core_regs.r_meas == 16'h100 + 16'(count * 16 + count - 1));
      expect_register(CONFIG_STATUS, 32'h100, "CONFIG_STATUS");
    end

    // Reset the fabric alone
    for (int count = 0; count <= 2; count++) begin
      $display("fabric reset alone after %0d writes", count);
      wait_idle();
      read_register(CONFIG_STATUS, loads_before);
      for (int i = 0; i < count; i++)
        write_register(NOISE_R, 32'h200 + 32'(i));
      hresetn <= 1'b0;
      repeat (4) @(posedge hclk);
      hresetn <= 1'b1;
      read_register(NOISE_R, value);
      check($sformatf("NOISE_R back to the default in the first cycle (%0d)", value), value == 32'(DEFAULT_R_MEAS));
      wait_idle();
      check($sformatf("R_MEAS shadow back to the default (%0d)", dut.u_core_regs.r_meas), dut.u_core_regs.r_meas == DEFAULT_R_MEAS);
      read_register(CONFIG_STATUS, value);
      check($sformatf("loads counted on (%0d to %0d)", loads_before[15:8], value[15:8]), value[15:8] > loads_before[15:8]);
    end

    // Start a minimum-length reset in each cycle of a transfer
    $display("core reset swept across a transfer");
    sweep_errors = 0;
    for (int offset = 0; offset < 48; offset += 2) begin
      write_register(NOISE_R, 32'h400 + 32'(offset));
      repeat (offset) @(posedge clk);
      rst_n <= 1'b0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      wait_idle();
      if (dut.u_core_regs.r_meas != 16'h400 + 16'(offset)) begin
        $display("  core reset %0d cycles after the write leaves R_MEAS %03h", offset, dut.u_core_regs.r_meas);
        sweep_errors++;
      end
    end
    check("every swept core reset reloaded the software value", sweep_errors == 0);
    $display("fabric reset swept across a transfer");
    sweep_errors = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_register(NOISE_R, 32'h500 + 32'(offset));
      repeat (offset) @(posedge hclk);
      hresetn <= 1'b0;
      repeat (4) @(posedge hclk);
      hresetn <= 1'b1;
      wait_idle();
      if (dut.u_core_regs.r_meas != DEFAULT_R_MEAS) begin
        $display("  fabric reset %0d cycles after the write leaves R_MEAS %03h", offset, dut.u_core_regs.r_meas);
        sweep_errors++;
      end
    end
    check("every swept fabric reset brought the defaults", sweep_errors == 0);

    // Reset both domains together
    $display("both resets together");
    write_register(NOISE_R, 32'h300);
    @(posedge hclk);
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    wait_idle();
    expect_register(CONFIG_STATUS, 32'h100, "CONFIG_STATUS");
    check("R_MEAS shadow at the default", dut.u_core_regs.r_meas == DEFAULT_R_MEAS);

    // Read the IDCODE through the TAP
    $display("TAP");
    tap_step(1'b0, 1'b0, value[0]);
    tap_dr(32, value);
    check($sformatf("IDCODE %08h", value), value == 32'h54D5101F);

    // Run MBIST through the TAP
    $display("MBIST");
    tap_ir(4'b0011);
    repeat (4) @(posedge tck);
    expect_register(STATUS, 32'h2, "STATUS during MBIST");
    expect_error(1'b0, LOG + 13'h10, 3'b010, "log read during MBIST");
    write_register(NOISE_R, 32'd161);
    expect_register(NOISE_R, 32'd161, "NOISE_R written during MBIST");
    tap_dr(12, value);
    check($sformatf("running (%03h)", value[11:0]), value[11:10] == 2'b01);
    repeat (200) @(posedge tck);
    tap_dr(12, value);
    check($sformatf("done with fail bits %03h (%03h)", expect_fail, value[11:0]), value[11:0] == {2'b10, expect_fail});
    expect_register(STATUS, 32'h0, "STATUS after MBIST");

    // Log posteriors while tracking
    $display("log");
    write_register(CONTROL, 32'h1);
    streaming = 1'b1;
    wait (posts >= 6);
    for (int entry = 0; entry < 4; entry++) begin
      for (int word = 0; word < 4; word++) begin
        read_register(LOG + 13'(16 * entry + 4 * word), value);
        check($sformatf("entry %0d word %0d reads %08h", entry, word, value), written[entry] && value == logged[entry][32*word +: 32]);
      end
    end
    read_register(LOG_STATUS, value);
    check($sformatf("ENTRIES counts the writes (%0d)", value[31:16]), value[31:16] >= 16'd6);
    read_register(UPDATES, value);
    check($sformatf("UPDATES counts the corrections (%0d)", value), value >= 32'd6);

    // Read the log while it is written
    $display("log reads beside log writes");
    for (int i = 0; i < 400; i++) begin
      int entry;
      entry = i % 4;
      read_register(LOG + 13'(16 * entry + 4 * (i % 4)), value);
      if (value != logged[entry][32*(i % 4) +: 32]) begin
        $display("  FAIL  entry %0d word %0d reads %08h", entry, i % 4, value);
        errors++;
      end
    end
    $display("  %0d log reads met a log write", collisions);
    check("a read met a write and waited", collisions > 0);

    // Reset the core under a waiting log read
    $display("core reset under a waiting log read");
    fork
      ahb(1'b0, LOG, 32'd0, 3'b010, value, error, waits);
      begin
        @(posedge hclk);
        rst_n <= 1'b0;
      end
    join
    check($sformatf("waiting read ends with ERROR after %0d waits", waits), error);
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    streaming = 1'b0;
    repeat (10) @(posedge hclk);

    if (errors == 0)
      $display("TOP TEST PASS");
    else
      $display("TOP TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("TOP TEST FAIL (watchdog)");
    $finish;
  end

endmodule
