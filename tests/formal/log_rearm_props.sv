// Log trigger re-arm properties

module log_rearm_props (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         post_valid,
  input  logic [127:0] post_entry,
  input  logic         log_arm,
  input  logic [15:0]  threshold,
  input  logic [7:0]   post_count,
  input  logic         config_loaded,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  logic         read_grant;
  logic [127:0] ram_rdata;
  logic         triggered;
  logic         frozen;
  logic [7:0]   trigger_entry;
  logic [15:0]  entries;

  mq_log dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata)
  );

  // Work out the next trigger state from the entry alone
  // An accepted entry fires an armed trigger above THRESHOLD or counts down a fired one (Mesquite-PPT interface, section Log).
  logic       accept;
  logic       fires;
  logic       counts;
  logic       entry_triggered;
  logic       entry_frozen;
  logic [7:0] entry_trigger;
  logic [7:0] entry_remaining;

  assign accept = post_valid && !frozen;
  assign fires = accept && dut.armed && !triggered && post_entry[111:96] > threshold;
  assign counts = accept && triggered && !fires;
  assign entry_triggered = triggered || fires;
  assign entry_frozen = fires ? post_count == 8'd0 : counts ? dut.remaining == 8'd1 : frozen;
  assign entry_trigger = fires ? post_entry[119:112] : trigger_entry;
  assign entry_remaining = fires ? post_count : counts ? dut.remaining - 8'd1 : dut.remaining;

  // Keep the previous cycle
  logic       past_valid = 1'b0;
  logic       past_rst;
  logic       past_load;
  logic       past_arm;
  logic       past_armed;
  logic       past_bist;
  logic       past_entry_triggered;
  logic       past_entry_frozen;
  logic [7:0] past_entry_trigger;
  logic [7:0] past_entry_remaining;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst <= rst;
    past_load <= config_loaded;
    past_arm <= log_arm;
    past_armed <= dut.armed;
    past_bist <= bist_mode;
    past_entry_triggered <= entry_triggered;
    past_entry_frozen <= entry_frozen;
    past_entry_trigger <= entry_trigger;
    past_entry_remaining <= entry_remaining;
  end

  // Name the step that the last cycle took
  logic step;
  logic keep_load;
  logic rising_load;
  logic disarm_load;
  logic no_load;

  assign step = past_valid && !past_rst && !past_bist;
  assign keep_load = step && past_load && past_arm && past_armed;
  assign rising_load = step && past_load && past_arm && !past_armed;
  assign disarm_load = step && past_load && !past_arm;
  assign no_load = step && !past_load;

  // Check each rule
  always_comb begin
    if (past_valid && past_rst)
      reset_clears: assert (!dut.armed && !triggered && !frozen);
    if (past_valid && !past_rst && past_bist)
      bist_clears: assert (!dut.armed && !triggered && !frozen);
    if (keep_load) begin
      keep_armed: assert (dut.armed);
      keep_triggered: assert (triggered == past_entry_triggered);
      keep_frozen: assert (frozen == past_entry_frozen);
      keep_trigger_entry: assert (trigger_entry == past_entry_trigger);
      keep_remaining: assert (dut.remaining == past_entry_remaining);
    end
    if (rising_load)
      rising_clears: assert (dut.armed && !triggered && !frozen);
    if (disarm_load) begin
      disarm: assert (!dut.armed);
      disarm_keeps_triggered: assert (triggered == past_entry_triggered);
      disarm_keeps_frozen: assert (frozen == past_entry_frozen);
      disarm_keeps_trigger_entry: assert (trigger_entry == past_entry_trigger);
      disarm_keeps_remaining: assert (dut.remaining == past_entry_remaining);
    end
    if (no_load) begin
      idle_armed: assert (dut.armed == past_armed);
      idle_triggered: assert (triggered == past_entry_triggered);
      idle_frozen: assert (frozen == past_entry_frozen);
      idle_trigger_entry: assert (trigger_entry == past_entry_trigger);
      idle_remaining: assert (dut.remaining == past_entry_remaining);
    end
  end

  // Reach each rule on a trigger that fired after a reset
  logic started = 1'b0;
  logic past_fires;
  logic past_frozen;
  logic past_triggered;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;
    past_fires <= fires;
    past_frozen <= frozen;
    past_triggered <= triggered;
  end

  always_comb begin
    if (started && keep_load)
      keep_frozen_log: cover (past_frozen && frozen);
    if (started && keep_load)
      keep_trigger_cycle: cover (past_fires && triggered && !frozen);
    if (started && disarm_load)
      disarm_trigger_cycle: cover (past_fires && triggered);
    if (started && rising_load)
      rising_clears_frozen: cover (past_frozen);
    if (started && past_valid && !past_rst && past_bist)
      bist_clears_frozen: cover (past_frozen && past_triggered);
  end

endmodule
