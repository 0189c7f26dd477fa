// Tracking back end unit testbench

`timescale 1ns / 1ps

module tb_track;

  localparam int MAX_VECTORS = 4096;
  localparam logic [95:0] IDENTITY = {12'd0, 12'd1024, 48'd0, 12'd0, 12'd1024};

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         frame_start = 1'b0;
  logic         cor_strobe = 1'b0;
  logic         last_read = 1'b0;
  logic         stat_valid = 1'b0;
  logic [25:0]  stat [9];
  logic [1:0]   stat_lag = '0;
  logic [15:0]  q_angle = '0;
  logic [15:0]  q_phase = '0;
  logic [15:0]  r_meas = '0;
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic         post_valid;
  logic [127:0] post_entry;
  logic [7:0]   latency_cycles;
  logic [31:0]  update_count;
  logic [15:0]  phase;
  logic [15:0]  dphase;
  logic [63:0]  quat;

  logic [575:0] vectors [MAX_VECTORS];
  int           vector_count;
  int           errors;
  int           checked;
  longint       cycles;
  string        vector_file;
  logic [95:0]  held_correction;
  logic [31:0]  held_phase;
  int           expected_count;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  mq_track dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .frame_start    (frame_start),
    .abort          (1'b0),
    .cor_strobe     (cor_strobe),
    .last_read      (last_read),
    .stat_valid     (stat_valid),
    .stat_a         (stat[0]),
    .stat_s1        (stat[1]),
    .stat_s2        (stat[2]),
    .stat_s3        (stat[3]),
    .stat_g1        (stat[4]),
    .stat_g2        (stat[5]),
    .stat_g3        (stat[6]),
    .stat_g4        (stat[7]),
    .stat_err       (stat[8]),
    .stat_lag       (stat_lag),
    .q_angle        (q_angle),
    .q_phase        (q_phase),
    .r_meas         (r_meas),
    .cor_valid      (cor_valid),
    .cor_data       (cor_data),
    .ph_valid       (ph_valid),
    .ph_data        (ph_data),
    .post_valid     (post_valid),
    .post_entry     (post_entry),
    .latency_cycles (latency_cycles),
    .update_count   (update_count),
    .phase          (phase),
    .dphase         (dphase),
    .quat           (quat)
  );

  task automatic report(input string what, input int index, input logic [127:0] got, input logic [127:0] want);
    errors++;
    if (errors <= 12) begin
      $display("  mismatch in update %0d: %s is %h, expected %h", index, what, got, want);
    end
  endtask

  // Check the outputs that must hold between updates
  task automatic check_idle(input int index);
    if (cor_valid || ph_valid || post_valid) begin
      report("a valid pulse outside frame cycle T-1", index, {125'd0, cor_valid, ph_valid, post_valid}, '0);
    end
    if (cor_data !== held_correction) begin
      report("held cor_data", index, 128'(cor_data), 128'(held_correction));
    end
    if (ph_data !== held_phase) begin
      report("held ph_data", index, 128'(ph_data), 128'(held_phase));
    end
  endtask

  task automatic run_frame(input int index);
    logic [575:0] word;
    int           period;
    int           reads;
    word = vectors[index];
    period = word[264] ? 160 : 128;
    reads = period - 96;

    // Reset when the vector asks for it
    if (word[270]) begin
      @(negedge clk);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      held_correction = IDENTITY;
      held_phase = '0;
      expected_count = 0;
      if (cor_data !== IDENTITY || ph_data !== 32'd0 || quat !== 64'h4000 || update_count !== 32'd0
          || latency_cycles !== 8'd0) begin
        report("outputs after reset", index, 128'(cor_data), 128'(IDENTITY));
      end
    end

    // Configure, then wait out the gap
    q_angle = word[287:272];
    q_phase = word[303:288];
    r_meas = word[319:304];
    repeat (word[263:256]) begin
      @(negedge clk);
      check_idle(index);
    end

    // Run one frame; inputs change at the falling edge
    for (int f = 0; f < period; f++) begin
      @(negedge clk);
      frame_start = (f == 0);
      last_read = (f == reads - 1);
      stat_valid = (f == reads + 8);
      cor_strobe = (f == period - 2);
      for (int k = 0; k < 9; k++) begin
        stat[k] = (f == reads + 8) ? word[320 + 28 * k +: 26] : 26'($urandom);
      end
      stat_lag = (f == reads + 8) ? word[269:268] : 2'($urandom);
      if (f < period - 1) begin
        check_idle(index);
      end
      else begin
        checked++;
        expected_count++;
        if (cor_valid !== 1'b1 || ph_valid !== 1'b1 || post_valid !== 1'b1) begin
          report("valid pulses in frame cycle T-1", index, {125'd0, cor_valid, ph_valid, post_valid}, 128'd7);
        end
        if (cor_data !== word[95:0]) begin
          report("cor_data", index, 128'(cor_data), 128'(word[95:0]));
        end
        if (ph_data !== word[127:96]) begin
          report("ph_data", index, 128'(ph_data), 128'(word[127:96]));
        end
        if (post_entry !== word[255:128]) begin
          report("post_entry", index, post_entry, word[255:128]);
        end
        if (phase !== word[111:96] || dphase !== word[127:112] || quat !== word[223:160]) begin
          report("phase, dphase or quat", index, {phase, dphase, quat, 32'd0}, {word[111:96], word[127:112], word[223:160], 32'd0});
        end
        if (update_count !== 32'(expected_count)) begin
          report("update_count", index, 128'(update_count), 128'(expected_count));
        end
        if (latency_cycles !== 8'd96) begin
          report("latency_cycles", index, 128'(latency_cycles), 128'd96);
        end
        held_correction = word[95:0];
        held_phase = word[127:96];
      end
    end
    frame_start = 1'b0;
    last_read = 1'b0;
    stat_valid = 1'b0;
    cor_strobe = 1'b0;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    cycles = 0;
    expected_count = 0;
    held_correction = IDENTITY;
    held_phase = '0;
    for (int k = 0; k < 9; k++) begin
      stat[k] = '0;
    end
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("count=%d", vector_count)) begin
      $display("TRACK UNIT FAIL: give +vectors=FILE and +count=N");
      $finish;
    end
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      $display("TRACK UNIT FAIL: %0d vectors is out of range", vector_count);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, vector_count - 1);
    if ($isunknown(vectors[vector_count - 1])) begin
      $display("TRACK UNIT FAIL: %s holds fewer than %0d vectors", vector_file, vector_count);
      $finish;
    end
    $display("running %0d updates from %s", vector_count, vector_file);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < vector_count; n++) begin
      run_frame(n);
      if ((n + 1) % 100 == 0) begin
        $display("  %0d updates checked, %0d mismatches", n + 1, errors);
      end
    end
    if (errors == 0 && checked == vector_count) begin
      $display("TRACK UNIT PASS: %0d updates bit-exact with the model in %0d cycles", checked, cycles);
    end
    else begin
      $display("TRACK UNIT FAIL: %0d mismatches over %0d updates", errors, checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("TRACK UNIT FAIL: watchdog expired");
    $finish;
  end

endmodule
