// Posterior log unit testbench

`timescale 1ns/1ps

module tb_log;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         post_valid = 1'b0;
  logic [127:0] post_entry = '0;
  logic         log_arm = 1'b0;
  logic [15:0]  threshold = 16'd100;
  logic [7:0]   post_count = 8'd3;
  logic         config_loaded = 1'b0;
  logic         read_request = 1'b0;
  logic [7:0]   read_address = '0;
  logic         read_grant;
  logic [127:0] ram_rdata;
  logic         triggered;
  logic         frozen;
  logic [7:0]   trigger_entry;
  logic [15:0]  entries;
  logic [127:0] posted [0:255];
  int           errors = 0;
  int           update = 0;
  logic         bad_threshold = 1'b0;

  always #0.625 clk = !clk;

  mq_log dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .post_valid    (post_valid),
    .post_entry    (post_entry),
    .log_arm       (log_arm),
    .threshold     (threshold),
    .post_count    (post_count),
    .config_loaded (config_loaded),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .ram_rdata     (ram_rdata),
    .triggered     (triggered),
    .frozen        (frozen),
    .trigger_entry (trigger_entry),
    .entries       (entries),
    .bist_mode     (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (64'd0)
  );

  task automatic check(input string what, input logic ok);
    if (ok)
      $display("  ok    %s", what);
    else begin
      $display("  FAIL  %s", what);
      errors++;
    end
  endtask

  // Hand over one posterior with metric M, optionally with a configuration load in the same cycle
  task automatic post(input logic [15:0] metric, input logic load);
    logic [127:0] entry;
    entry = {16'(update), metric, $urandom, $urandom, $urandom};
    posted[update % 256] = entry;
    @(negedge clk);
    post_valid = 1'b1;
    post_entry = entry;
    config_loaded = load;
    @(negedge clk);
    post_valid = 1'b0;
    config_loaded = 1'b0;
    update++;
    repeat (4) @(negedge clk);
  endtask

  task automatic load(input logic arm);
    @(negedge clk);
    log_arm = arm;
    config_loaded = 1'b1;
    @(negedge clk);
    config_loaded = 1'b0;
  endtask

  // Read one entry through the arbitrated port
  task automatic read_entry(input logic [7:0] address, output logic [127:0] data, output int stalls);
    @(negedge clk);
    read_request = 1'b1;
    read_address = address;
    stalls = 0;
    while (!read_grant) begin
      stalls++;
      @(negedge clk);
    end
    @(negedge clk);
    read_request = 1'b0;
    data = ram_rdata;
  endtask

  logic [127:0] data;
  int           stalls;
  int           count;

  initial begin
    if ($test$plusargs("bad_threshold")) begin
      bad_threshold = 1'b1;
      $display("raising THRESHOLD above the triggering metric");
    end

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    check("idle after reset", !triggered && !frozen && entries == 0);

    // Log while disarmed
    $display("disarmed");
    for (int i = 0; i < 5; i++)
      post(16'd500, 1'b0);
    check($sformatf("five entries (%0d), no trigger", entries), entries == 5 && !triggered);

    // Arm and trigger
    $display("armed with POST_COUNT 3");
    load(1'b1);
    threshold = bad_threshold ? 16'd200 : 16'd100;
    post(16'd100, 1'b0);
    check("M equal to THRESHOLD does not trigger", !triggered);
    post(16'd101, 1'b0);
    check($sformatf("M above THRESHOLD triggers at entry %0d", trigger_entry), triggered && !frozen && trigger_entry == 8'd6);
    post(16'd900, 1'b0);
    post(16'd0, 1'b0);
    check("two entries after the trigger, not frozen", triggered && !frozen && trigger_entry == 8'd6);
    post(16'd0, 1'b0);
    check("frozen after three entries", frozen && entries == 10);
    post(16'd900, 1'b0);
    post(16'd900, 1'b0);
    check($sformatf("no writes while frozen (%0d)", entries), entries == 10 && trigger_entry == 8'd6);

    // Read back what was written
    $display("read back");
    for (int address = 0; address < 10; address++) begin
      read_entry(8'(address), data, stalls);
      if (data != posted[address]) begin
        $display("  FAIL  entry %0d reads %032h", address, data);
        errors++;
      end
    end
    read_entry(8'd10, data, stalls);
    check("frozen entry 10 was not written", data !== posted[10]);

    // Disarm and keep the frozen log
    $display("disarm");
    load(1'b0);
    check("TRIGGERED and FROZEN kept", triggered && frozen);
    post(16'd900, 1'b0);
    check("still no writes", entries == 10);

    // Re-arm with POST_COUNT 0
    $display("re-arm with POST_COUNT 0");
    post_count = 8'd0;
    load(1'b1);
    check("TRIGGERED and FROZEN cleared", !triggered && !frozen);
    post(16'd200, 1'b0);
    check($sformatf("triggered and frozen at entry %0d", trigger_entry), triggered && frozen && trigger_entry == 8'd13 && entries == 11);

    // Load in the cycle of an entry
    $display("load beside an entry");
    load(1'b1);
    post(16'd900, 1'b1);
    check("arming wins over the trigger of the same cycle", !triggered && !frozen && entries == 12);
    post_count = 8'd2;
    post(16'd900, 1'b0);
    check("triggers on the next entry", triggered && trigger_entry == 8'd15);

    // Read in the write cycle
    $display("read against a write");
    fork
      post(16'd0, 1'b0);
      begin
        @(negedge clk);
        @(negedge clk);
        read_request = 1'b1;
        read_address = 8'd3;
        stalls = 0;
        while (!read_grant) begin
          stalls++;
          @(negedge clk);
        end
        @(negedge clk);
        read_request = 1'b0;
        data = ram_rdata;
      end
    join
    check($sformatf("read waited %0d cycle behind the write", stalls), stalls == 1);
    check("read data intact", data == posted[3]);
    read_entry(8'd16, data, stalls);
    check("written entry intact", data == posted[16]);

    // Count up to the top and hold there
    $display("ENTRIES at the top");
    load(1'b1);
    count = 16'hFFFF - entries;
    @(negedge clk);
    post_valid = 1'b1;
    post_entry = '0;
    repeat (count) @(negedge clk);
    check($sformatf("ENTRIES reaches 65535 after %0d more writes (%0d)", count, entries), entries == 16'hFFFF);
    repeat (3) @(negedge clk);
    post_valid = 1'b0;
    check($sformatf("ENTRIES holds at 65535 (%0d)", entries), entries == 16'hFFFF && !frozen);

    if (errors == 0)
      $display("LOG TEST PASS");
    else
      $display("LOG TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("LOG TEST FAIL (watchdog)");
    $finish;
  end

endmodule
