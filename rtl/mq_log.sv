// Posterior log

module mq_log (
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
  output logic         read_grant,
  output logic [127:0] ram_rdata,
  output logic         triggered,
  output logic         frozen,
  output logic [7:0]   trigger_entry,
  output logic [15:0]  entries,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  logic         entry_clk;
  logic [127:0] entry;
  logic         write_pending;
  logic         armed;
  logic         log_accept;
  logic         above_threshold;
  logic [7:0]   remaining;
  logic         ram_ce;
  logic [7:0]   ram_addr;

  // Hold the entry for its write cycle
  mq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (post_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= post_entry;
  end

  // Accept entries unless the log is frozen
  assign log_accept = post_valid && !frozen;

  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else
      write_pending <= log_accept;
  end

  // Share the port between the writer and the AHB reader
  // A write has the port in its cycle and a read waits one cycle behind it.
  assign read_grant = read_request && !write_pending;
  assign ram_ce = write_pending || read_request;
  assign ram_addr = write_pending ? entry[119:112] : read_address;

  mq_log_ram u_ram_low (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (write_pending),
    .addr       (ram_addr),
    .wdata      (entry[63:0]),
    .rdata      (ram_rdata[63:0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  mq_log_ram u_ram_high (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (write_pending),
    .addr       (ram_addr),
    .wdata      (entry[127:64]),
    .rdata      (ram_rdata[127:64]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Count the writes, holding at the top so that a full log never reads as part-filled
  always_ff @(posedge clk) begin
    if (rst)
      entries <= '0;
    else if (log_accept && entries != 16'hFFFF)
      entries <= entries + 16'd1;
  end

  // Run the transient trigger on the entry as it arrives
  // Only a load that raises LOG_ARM clears the record, so a load with LOG_ARM held at 1 keeps a frozen log.
  // An MBIST run overwrites the log, so it clears the record and disarms the trigger for as long as it runs.
  assign above_threshold = post_entry[111:96] > threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      frozen <= 1'b0;
      trigger_entry <= '0;
      remaining <= '0;
    end
    else begin
      if (log_accept && armed && !triggered && above_threshold) begin
        triggered <= 1'b1;
        trigger_entry <= post_entry[119:112];
        remaining <= post_count;
        frozen <= post_count == 8'd0;
      end
      else if (log_accept && triggered) begin
        remaining <= remaining - 8'd1;
        frozen <= remaining == 8'd1;
      end
      if (config_loaded) begin
        armed <= log_arm;
        if (log_arm && !armed) begin
          triggered <= 1'b0;
          frozen <= 1'b0;
        end
      end
      if (bist_mode) begin
        armed <= 1'b0;
        triggered <= 1'b0;
        frozen <= 1'b0;
      end
    end
  end

  // Check the post-trigger count
  always_ff @(posedge clk) begin
    if (!rst && log_accept && triggered)
      assert (remaining != 8'd0);
  end

endmodule
