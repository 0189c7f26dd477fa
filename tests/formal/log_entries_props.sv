// Log ENTRIES properties

module log_entries_props (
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

  // Keep the previous cycle
  logic        past_valid = 1'b0;
  logic        past_rst;
  logic        past_accept;
  logic [15:0] past_entries;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst <= rst;
    past_accept <= post_valid && !frozen;
    past_entries <= entries;
  end

  // Check each step of the count
  always_comb begin
    if (past_valid) begin
      if (past_rst)
        reset_clears: assert (entries == 16'd0);
      else begin
        never_wraps: assert (!(past_entries == 16'hFFFF && entries == 16'd0));
        if (past_entries == 16'hFFFF)
          holds_at_top: assert (entries == 16'hFFFF);
        else if (past_accept)
          counts_write: assert (entries == past_entries + 16'd1);
        else
          holds_idle: assert (entries == past_entries);
      end
    end
  end

  // Reach an accepted write at the top
  always_comb begin
    if (past_valid && !past_rst && past_accept)
      write_at_top: cover (past_entries == 16'hFFFF);
  end

endmodule
