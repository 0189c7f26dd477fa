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
  logic         bist_mode = 1'b0;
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
    .bist_mode     (bist_mode),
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
    load(1'b0);
    check("TRIGGERED and FROZEN kept by a second LOG_ARM 0", triggered && frozen);
    post(16'd900, 1'b0);
    check("still no writes", entries == 10);

    // Re-arm with POST_COUNT 0
    $display("re-arm with POST_COUNT 0");
    post_count = 8'd0;
    load(1'b1);
    check("TRIGGERED and FROZEN cleared", !triggered && !frozen);
    post(16'd200, 1'b0);
    check($sformatf("triggered and frozen at entry %0d", trigger_entry), triggered && frozen && trigger_entry == 8'd13 && entries == 11);

    // Keep the frozen log over a load with LOG_ARM held at 1
    $display("LOG_ARM 1 over 1");
    load(1'b1);
    check("TRIGGERED, FROZEN and TRIGGER_ENTRY kept", triggered && frozen && trigger_entry == 8'd13 && entries == 11);
    post(16'd900, 1'b0);
    check("still no writes", entries == 11);

    // Re-arm with 0 and then 1
    $display("re-arm with LOG_ARM 0 and then 1");
    load(1'b0);
    check("kept by LOG_ARM 0", triggered && frozen);
    load(1'b1);
    check("cleared by LOG_ARM 1 after 0", !triggered && !frozen);

    // Load with LOG_ARM 1 in the cycle in which an entry triggers
    $display("LOG_ARM 1 over 1 in the trigger cycle");
    post_count = 8'd2;
    post(16'd900, 1'b1);
    check($sformatf("the entry triggers and the load keeps it (entry %0d)", trigger_entry),
          triggered && !frozen && trigger_entry == 8'd15 && entries == 12);
    post(16'd0, 1'b0);
    load(1'b1);
    check("not frozen one entry after the trigger", triggered && !frozen && entries == 13);
    post(16'd0, 1'b0);
    check($sformatf("frozen two entries after the trigger (%0d)", entries), frozen && entries == 14 && trigger_entry == 8'd15);

    // Load with LOG_ARM 0 in the cycle in which an entry triggers
    $display("LOG_ARM 0 in the trigger cycle");
    load(1'b0);
    load(1'b1);
    check("re-armed", !triggered && !frozen);
    log_arm = 1'b0;
    post(16'd900, 1'b1);
    check($sformatf("the entry triggers and the load disarms (entry %0d)", trigger_entry),
          triggered && !frozen && trigger_entry == 8'd18 && entries == 15);
    post(16'd0, 1'b0);
    post(16'd0, 1'b0);
    check("frozen two entries after the trigger", triggered && frozen && entries == 17);
    load(1'b1);
    check("the next LOG_ARM 1 rises and clears", !triggered && !frozen);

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

    // Clear and disarm for the whole MBIST run, also over a load
    $display("MBIST");
    post(16'd900, 1'b0);
    post(16'd0, 1'b0);
    post(16'd0, 1'b0);
    check($sformatf("frozen before MBIST (entry %0d, %0d entries)", trigger_entry, entries),
          triggered && frozen && trigger_entry == 8'd22 && entries == 21);
    @(negedge clk);
    bist_mode = 1'b1;
    @(negedge clk);
    check("TRIGGERED and FROZEN cleared by MBIST", !triggered && !frozen);
    load(1'b1);
    repeat (4) @(negedge clk);
    check("still clear after a load during MBIST", !triggered && !frozen);

    // End the run in the cycle of a load, which must leave the trigger disarmed all the same
    @(negedge clk);
    config_loaded = 1'b1;
    @(negedge clk);
    config_loaded = 1'b0;
    bist_mode = 1'b0;
    post(16'd900, 1'b0);
    check($sformatf("written but not triggered after MBIST (%0d)", entries), !triggered && !frozen && entries == 22);
    load(1'b1);
    post(16'd900, 1'b0);
    check($sformatf("triggered after the first LOG_ARM 1 (entry %0d)", trigger_entry), triggered && trigger_entry == 8'd26);
    post(16'd0, 1'b0);
    post(16'd0, 1'b0);
    load(1'b1);
    check("frozen and kept by LOG_ARM 1 over 1", triggered && frozen && entries == 25);
    load(1'b0);
    load(1'b1);
    check("cleared by LOG_ARM 0 and then 1", !triggered && !frozen);

    // Reset with a frozen log
    $display("reset");
    post(16'd900, 1'b0);
    post(16'd0, 1'b0);
    post(16'd0, 1'b0);
    check("frozen before the reset", triggered && frozen);
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    check("TRIGGERED, FROZEN and ENTRIES cleared", !triggered && !frozen && entries == 0);
    post(16'd900, 1'b0);
    check("written but not triggered after the reset", !triggered && entries == 1);
    load(1'b1);
    post(16'd900, 1'b0);
    check("triggered after the first LOG_ARM 1", triggered && !frozen && entries == 2);
    load(1'b0);
    load(1'b1);
    check("cleared by LOG_ARM 0 and then 1", !triggered && !frozen);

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
