// Front end clock gate testbench

`timescale 1ns / 1ps

module tb_gating;

  parameter int LANES = 4;

  localparam int READ_CYCLES = 256 / LANES;
  localparam int FRAME_CYCLES = READ_CYCLES + 96;

  // Limit the gated edges of a steady frame to the writes, or the reads and three lane stages
  localparam int CAPTURE_FRAME_LIMIT = 32 + 1;
  localparam int LANE_FRAME_LIMIT = READ_CYCLES + 3;

  logic               clk = 1'b0;
  logic               rst;
  logic               sym_valid;
  logic [255:0]       sym_data;
  logic               track_enable;
  logic               qam16;
  logic [7:0]         apply_delay;
  logic               cfg_load;
  logic               load_window;
  logic               cor_valid;
  logic               mbist_active;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [31:0]        bist_wdata;
  logic [255:0]       bist_rdata;
  logic               frame_start;
  logic               cor_strobe;
  logic               last_read;
  logic               stat_valid;
  logic signed [25:0] stat_a;
  logic signed [25:0] stat_s1;
  logic signed [25:0] stat_s2;
  logic signed [25:0] stat_s3;
  logic signed [25:0] stat_g1;
  logic signed [25:0] stat_g2;
  logic signed [25:0] stat_g3;
  logic signed [25:0] stat_g4;
  logic signed [25:0] stat_err;
  logic [1:0]         stat_lag;
  logic               tracking;
  logic               waiting;

  mq_front #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .track_enable (track_enable),
    .qam16        (qam16),
    .apply_delay  (apply_delay),
    .cfg_load     (cfg_load),
    .load_window  (load_window),
    .cor_valid    (cor_valid),
    .mbist_active (mbist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata),
    .frame_start  (frame_start),
    .cor_strobe   (cor_strobe),
    .last_read    (last_read),
    .stat_valid   (stat_valid),
    .stat_a       (stat_a),
    .stat_s1      (stat_s1),
    .stat_s2      (stat_s2),
    .stat_s3      (stat_s3),
    .stat_g1      (stat_g1),
    .stat_g2      (stat_g2),
    .stat_g3      (stat_g3),
    .stat_g4      (stat_g4),
    .stat_err     (stat_err),
    .stat_lag     (stat_lag),
    .tracking     (tracking),
    .waiting      (waiting)
  );

  always #0.625 clk = ~clk;

  // Configuration shadows and the back end stand-in
  logic       pending;
  logic       pending_enable;
  logic       pending_qam16;
  logic [7:0] pending_delay;

  always @(posedge clk) begin
    if (rst) begin
      track_enable <= 1'b0;
      qam16 <= 1'b0;
      apply_delay <= 8'd40;
      pending <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      cor_valid <= cor_strobe;
      if (cfg_load) begin
        track_enable <= pending_enable;
        qam16 <= pending_qam16;
        apply_delay <= pending_delay;
        pending <= 1'b0;
      end
    end
  end

  // Ungated copy of the capture write register
  logic [255:0] shadow_write;

  always @(posedge clk) begin
    shadow_write <= sym_data;
  end

  // Count clock edges and gated edges
  // A gated edge counts as idle when the cycle before it had tracking off and no configuration load, because no write or read can follow it.
  logic idle_now = 1'b0;
  int   clock_edges = 0;
  int   capture_opens = 0;
  int   capture_idle_opens = 0;
  int   lane_opens [LANES];
  int   lane_idle_opens [LANES];

  always @(posedge clk) begin
    clock_edges++;
  end

  always @(posedge dut.u_capture.u_beat_gate.gated_clk) begin
    capture_opens++;
    if (idle_now)
      capture_idle_opens++;
  end

  // Per lane shadows, stage vectors and edge counters
  logic [31:0] stage1_dut [LANES];
  logic [31:0] stage1_ref [LANES];
  logic [67:0] stage2_dut [LANES];
  logic [67:0] stage2_ref [LANES];
  logic [81:0] stage3_dut [LANES];
  logic [81:0] stage3_ref [LANES];

  logic [LANES*6-1:0]  shadow_a;
  logic [LANES*6-1:0]  shadow_s1;
  logic [LANES*6-1:0]  shadow_s2;
  logic [LANES*6-1:0]  shadow_s3;
  logic [LANES*10-1:0] shadow_p;
  logic [LANES*10-1:0] shadow_q;
  logic [LANES*11-1:0] shadow_g2;
  logic [LANES*11-1:0] shadow_g3;
  logic [LANES*16-1:0] shadow_err;

  for (genvar i = 0; i < LANES; i++) begin : g_shadow
    int opens = 0;
    int idle_opens = 0;

    mq_lane u_lane (
      .clk      (clk),
      .qam16    (qam16),
      .symbol   (dut.lane_data[32*i +: 32]),
      .term_a   (shadow_a[6*i +: 6]),
      .term_s1  (shadow_s1[6*i +: 6]),
      .term_s2  (shadow_s2[6*i +: 6]),
      .term_s3  (shadow_s3[6*i +: 6]),
      .term_p   (shadow_p[10*i +: 10]),
      .term_q   (shadow_q[10*i +: 10]),
      .term_g2  (shadow_g2[11*i +: 11]),
      .term_g3  (shadow_g3[11*i +: 11]),
      .term_err (shadow_err[16*i +: 16])
    );

    always @(posedge dut.g_lane[i].u_lane_gate.gated_clk) begin
      opens++;
      if (idle_now)
        idle_opens++;
    end

    assign lane_opens[i] = opens;
    assign lane_idle_opens[i] = idle_opens;

    // Pack each stage of the gated lane and of its shadow
    assign stage1_dut[i] = {dut.g_lane[i].u_lane.received[3], dut.g_lane[i].u_lane.received[2],
                            dut.g_lane[i].u_lane.received[1], dut.g_lane[i].u_lane.received[0]};
    assign stage1_ref[i] = {u_lane.received[3], u_lane.received[2], u_lane.received[1], u_lane.received[0]};
    assign stage2_dut[i] = {dut.g_lane[i].u_lane.a_received[3], dut.g_lane[i].u_lane.a_received[2],
                            dut.g_lane[i].u_lane.a_received[1], dut.g_lane[i].u_lane.a_received[0],
                            dut.g_lane[i].u_lane.a_magnitude[3], dut.g_lane[i].u_lane.a_magnitude[2],
                            dut.g_lane[i].u_lane.a_magnitude[1], dut.g_lane[i].u_lane.a_magnitude[0],
                            dut.g_lane[i].u_lane.a_error[3], dut.g_lane[i].u_lane.a_error[2],
                            dut.g_lane[i].u_lane.a_error[1], dut.g_lane[i].u_lane.a_error[0]};
    assign stage2_ref[i] = {u_lane.a_received[3], u_lane.a_received[2], u_lane.a_received[1], u_lane.a_received[0],
                            u_lane.a_magnitude[3], u_lane.a_magnitude[2], u_lane.a_magnitude[1], u_lane.a_magnitude[0],
                            u_lane.a_error[3], u_lane.a_error[2], u_lane.a_error[1], u_lane.a_error[0]};
    assign stage3_dut[i] = {dut.g_lane[i].u_lane.term_a, dut.g_lane[i].u_lane.term_s1,
                            dut.g_lane[i].u_lane.term_s2, dut.g_lane[i].u_lane.term_s3,
                            dut.g_lane[i].u_lane.term_p, dut.g_lane[i].u_lane.term_q,
                            dut.g_lane[i].u_lane.term_g2, dut.g_lane[i].u_lane.term_g3,
                            dut.g_lane[i].u_lane.term_err};
    assign stage3_ref[i] = {u_lane.term_a, u_lane.term_s1, u_lane.term_s2, u_lane.term_s3, u_lane.term_p,
                            u_lane.term_q, u_lane.term_g2, u_lane.term_g3, u_lane.term_err};
  end

  // Sum the shadow lanes on the schedule of the front end
  logic signed [25:0] shadow_stat [9];

  mq_stat_tree #(.LANES(LANES)) u_shadow_tree (
    .clk              (clk),
    .scan_en          (1'b0),
    .accumulate_valid (dut.accumulate_valid),
    .accumulate_first (dut.accumulate_first),
    .stat_load        (dut.stat_load),
    .lane_a           (shadow_a),
    .lane_s1          (shadow_s1),
    .lane_s2          (shadow_s2),
    .lane_s3          (shadow_s3),
    .lane_p           (shadow_p),
    .lane_q           (shadow_q),
    .lane_g2          (shadow_g2),
    .lane_g3          (shadow_g3),
    .lane_err         (shadow_err),
    .stat_a           (shadow_stat[0]),
    .stat_s1          (shadow_stat[1]),
    .stat_s2          (shadow_stat[2]),
    .stat_s3          (shadow_stat[3]),
    .stat_g1          (shadow_stat[4]),
    .stat_g2          (shadow_stat[5]),
    .stat_g3          (shadow_stat[6]),
    .stat_g4          (shadow_stat[7]),
    .stat_err         (shadow_stat[8])
  );

  // Stimulus knobs
  string scenario;
  int    seed;
  logic  knob_rst = 1'b1;
  logic  knob_mbist = 1'b0;
  int    knob_valid_percent = 100;
  logic  knob_force_cfg = 1'b0;
  logic  knob_steady = 1'b0;
  int    bist_step = 0;

  // Results
  int cycle = 0;
  int errors = 0;
  int capture_uses = 0;
  int restart_first_beats = 0;
  int term_uses = 0;
  int stage2_checks = 0;
  int stage1_checks = 0;
  int stat_checks = 0;
  int mid_frame_loads = 0;
  int mid_frame_resets = 0;
  int mbist_cycles = 0;
  int after_mbist_capture_uses = 0;
  int after_mbist_term_uses = 0;
  int after_mbist_stat_checks = 0;
  int frames_measured = 0;
  int frame_errors = 0;
  logic mbist_seen = 1'b0;
  logic restart_before = 1'b0;

  // Per frame ledger
  logic frame_clean = 1'b0;
  int   frame_first_cycle = 0;
  int   frame_capture_base = 0;
  int   frame_lane_base [LANES];
  int   steady_cycles = 0;
  int   steady_capture_opens = 0;
  int   steady_lane_opens [LANES];

  // Pending stage mismatches, one and two cycles old
  logic [LANES-1:0] stage2_bad_1;
  logic [LANES-1:0] stage1_bad_1;
  logic [LANES-1:0] stage1_bad_2;
  logic [67:0] stage2_seen_dut [LANES];
  logic [67:0] stage2_seen_ref [LANES];
  logic [31:0] stage1_seen_dut [2][LANES];
  logic [31:0] stage1_seen_ref [2][LANES];

  function automatic logic [31:0] bist_pattern(input logic [7:0] address);
    return {address, 8'h3C, ~address, 8'h5A};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = $urandom;
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 25)
      $display("MISMATCH %0t ps cycle %0d: %s", $time, cycle, message);
  endtask

  // Check one cycle after its inputs have settled
  task automatic check_cycle();
    logic restart;
    logic [LANES-1:0] stage2_bad;
    logic [LANES-1:0] stage1_bad;

    // Compare the capture register on its writes
    if (dut.write_enable) begin
      capture_uses++;
      if (mbist_seen)
        after_mbist_capture_uses++;
      if (restart_before && dut.write_address[4:0] == 5'd0)
        restart_first_beats++;
      if (dut.write_data !== shadow_write)
        fail($sformatf("capture write_data at address %0d\n  gated    %h\n  ungated  %h",
                       dut.write_address, dut.write_data, shadow_write));
    end

    // Compare the lane stages whose values reach the accumulators
    for (int i = 0; i < LANES; i++) begin
      stage2_bad[i] = stage2_dut[i] !== stage2_ref[i];
      stage1_bad[i] = stage1_dut[i] !== stage1_ref[i];
    end
    if (dut.accumulate_valid) begin
      term_uses++;
      stage2_checks += LANES;
      stage1_checks += LANES;
      if (mbist_seen)
        after_mbist_term_uses++;
      for (int i = 0; i < LANES; i++) begin
        if (stage3_dut[i] !== stage3_ref[i])
          fail($sformatf("lane %0d stage 3 (terms) gated %h ungated %h", i, stage3_dut[i], stage3_ref[i]));
        if (stage2_bad_1[i])
          fail($sformatf("lane %0d stage 2 (slicer) one cycle earlier gated %h ungated %h", i,
                         stage2_seen_dut[i], stage2_seen_ref[i]));
        if (stage1_bad_2[i])
          fail($sformatf("lane %0d stage 1 (input) two cycles earlier gated %h ungated %h", i,
                         stage1_seen_dut[1][i], stage1_seen_ref[1][i]));
      end
    end
    stage1_bad_2 = stage1_bad_1;
    stage1_bad_1 = stage1_bad;
    stage2_bad_1 = stage2_bad;
    for (int i = 0; i < LANES; i++) begin
      stage1_seen_dut[1][i] = stage1_seen_dut[0][i];
      stage1_seen_ref[1][i] = stage1_seen_ref[0][i];
      stage1_seen_dut[0][i] = stage1_dut[i];
      stage1_seen_ref[0][i] = stage1_ref[i];
      stage2_seen_dut[i] = stage2_dut[i];
      stage2_seen_ref[i] = stage2_ref[i];
    end

    // Compare the statistics with the sums of the shadow lanes
    if (stat_valid) begin
      stat_checks++;
      if (mbist_seen)
        after_mbist_stat_checks++;
      if ({stat_a, stat_s1, stat_s2, stat_s3, stat_g1, stat_g2, stat_g3, stat_g4, stat_err}
          !== {shadow_stat[0], shadow_stat[1], shadow_stat[2], shadow_stat[3], shadow_stat[4],
               shadow_stat[5], shadow_stat[6], shadow_stat[7], shadow_stat[8]})
        fail($sformatf("statistics a %0d/%0d s1 %0d/%0d g2 %0d/%0d err %0d/%0d (gated/ungated)",
                       stat_a, shadow_stat[0], stat_s1, shadow_stat[1], stat_g2, shadow_stat[5],
                       stat_err, shadow_stat[8]));
    end

    // Close a frame at the next frame start and hold steady frames to the limits
    if (frame_start) begin
      if (frame_clean && knob_steady) begin
        int capture_count;
        frames_measured++;
        capture_count = capture_opens - frame_capture_base;
        steady_cycles += cycle - frame_first_cycle;
        steady_capture_opens += capture_count;
        if (cycle - frame_first_cycle != FRAME_CYCLES) begin
          frame_errors++;
          fail($sformatf("steady frame took %0d cycles, not %0d", cycle - frame_first_cycle, FRAME_CYCLES));
        end
        if (capture_count > CAPTURE_FRAME_LIMIT) begin
          frame_errors++;
          fail($sformatf("capture gate open on %0d edges of a steady frame, limit %0d",
                         capture_count, CAPTURE_FRAME_LIMIT));
        end
        for (int i = 0; i < LANES; i++) begin
          steady_lane_opens[i] += lane_opens[i] - frame_lane_base[i];
          if (lane_opens[i] - frame_lane_base[i] > LANE_FRAME_LIMIT) begin
            frame_errors++;
            fail($sformatf("lane %0d gate open on %0d edges of a steady frame, limit %0d", i,
                           lane_opens[i] - frame_lane_base[i], LANE_FRAME_LIMIT));
          end
        end
      end
      frame_clean = knob_steady;
      frame_first_cycle = cycle;
      frame_capture_base = capture_opens;
      for (int i = 0; i < LANES; i++)
        frame_lane_base[i] = lane_opens[i];
    end

    // Note disturbances
    restart = rst | cfg_load | mbist_active;
    if (restart || !knob_steady)
      frame_clean = 1'b0;
    if (cfg_load && dut.frame_running && !load_window)
      mid_frame_loads++;
    if (rst && dut.frame_running)
      mid_frame_resets++;
    if (mbist_active) begin
      mbist_cycles++;
      mbist_seen = 1'b1;
    end
    restart_before = restart;
    idle_now = !track_enable && !cfg_load;
  endtask

  // Drive one cycle from the knobs and check it
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      rst = knob_rst;
      mbist_active = knob_mbist;
      sym_valid = $urandom_range(99) < knob_valid_percent;
      sym_data = random_beat();

      // Write and read back a pattern on the MBIST port
      bist_ce = 1'b0;
      bist_we = 1'b0;
      if (!mbist_active)
        bist_step = 0;
      if (mbist_active) begin
        bist_ce = 1'b1;
        bist_we = !bist_step[0];
        bist_addr = 8'(bist_step >> 1);
        bist_wdata = bist_pattern(bist_addr);
        bist_step++;
      end
      #0.1;

      // Load a configuration when the front end allows it, or at once when forced
      cfg_load = !rst && ((pending && load_window) || knob_force_cfg);
      knob_force_cfg = 1'b0;
      #0.1;

      check_cycle();
      cycle++;
    end
  endtask

  task automatic request_config(input logic enable, input logic mode, input logic [7:0] delay);
    pending_enable = enable;
    pending_qam16 = mode;
    pending_delay = delay;
    pending = 1'b1;
  endtask

  task automatic force_config(input logic enable, input logic mode, input logic [7:0] delay);
    pending_enable = enable;
    pending_qam16 = mode;
    pending_delay = delay;
    knob_force_cfg = 1'b1;
  endtask

  // Reset, then leave one quiet cycle so that a request made next is not cleared by the reset
  task automatic reset_for(input int count);
    knob_rst = 1'b1;
    step(count);
    knob_rst = 1'b0;
    step();
  endtask

  // Run until a given cycle of a running frame
  task automatic step_to_frame_cycle(input int target);
    int guard;
    guard = 0;
    while (!(dut.frame_running && dut.frame_cycle == 8'(target))) begin
      step();
      guard++;
      if (guard > 8 * FRAME_CYCLES) begin
        fail($sformatf("no frame reached cycle %0d", target));
        return;
      end
    end
  endtask

  task automatic step_frames(input int count);
    repeat (count) begin
      step();
      step_to_frame_cycle(0);
    end
  endtask

  // Start tracking from reset
  task automatic start_tracking(input logic mode);
    reset_for(6);
    knob_valid_percent = 100;
    request_config(1'b1, mode, 8'd40);
    step_frames(2);
  endtask

  // Scenarios
  task automatic run_steady();
    start_tracking(1'b1);
    knob_steady = 1'b1;
    step_frames(9);
    knob_steady = 1'b0;
    step(FRAME_CYCLES / 2);
  endtask

  task automatic run_gaps();
    start_tracking(1'b0);
    knob_valid_percent = 80;
    step_frames(6);
    knob_valid_percent = 100;
    step_frames(2);
  endtask

  task automatic run_config();
    start_tracking(1'b1);

    // Load mid read, while the last reads drain and in the capture span
    step_to_frame_cycle(READ_CYCLES / 2);
    force_config(1'b1, 1'b0, 8'd40);
    step_frames(3);
    step_to_frame_cycle(READ_CYCLES + 1);
    force_config(1'b1, 1'b1, 8'd40);
    step_frames(3);
    step_to_frame_cycle(READ_CYCLES + 3);
    force_config(1'b1, 1'b1, 8'd90);
    step_frames(3);
    step_to_frame_cycle(FRAME_CYCLES - 10);
    force_config(1'b1, 1'b0, 8'd40);
    step_frames(3);

    // Request mid frame and let the front end take it at the frame end
    step_to_frame_cycle(READ_CYCLES / 3);
    request_config(1'b1, 1'b1, 8'd40);
    step_frames(3);
    step(FRAME_CYCLES / 2);
  endtask

  task automatic run_reset();
    int points [4];
    points = '{READ_CYCLES / 2, READ_CYCLES + 2, READ_CYCLES + 4, FRAME_CYCLES - 12};
    start_tracking(1'b1);
    foreach (points[k]) begin
      step_to_frame_cycle(points[k]);
      reset_for(1 + 2 * k);
      request_config(1'b1, k[0], 8'd40);
      step_frames(3);
    end
    step(FRAME_CYCLES / 2);
  endtask

  task automatic run_restart();
    // Hold tracking off with beats arriving
    reset_for(4);
    knob_valid_percent = 70;
    step(150);

    // Turn tracking on with a beat in the load cycle
    knob_valid_percent = 100;
    request_config(1'b1, 1'b1, 8'd40);
    step_frames(2);

    // Restart with a beat at once, after a gap and several times in a row
    step_to_frame_cycle(10);
    force_config(1'b1, 1'b1, 8'd40);
    step_frames(2);
    step_to_frame_cycle(READ_CYCLES + 20);
    knob_valid_percent = 0;
    force_config(1'b1, 1'b0, 8'd40);
    step(3);
    knob_valid_percent = 100;
    step_frames(2);
    step_to_frame_cycle(FRAME_CYCLES - 40);
    repeat (3) begin
      force_config(1'b1, 1'b1, 8'd40);
      step();
    end
    step_frames(2);

    // Restart after a short MBIST run
    step_to_frame_cycle(READ_CYCLES + 30);
    knob_mbist = 1'b1;
    step(20);
    knob_mbist = 1'b0;
    step_frames(2);

    // Turn tracking off and on again
    step_to_frame_cycle(5);
    force_config(1'b0, 1'b1, 8'd40);
    step(60);
    force_config(1'b1, 1'b1, 8'd40);
    step_frames(3);
    step(FRAME_CYCLES / 2);
  endtask

  task automatic run_mbist();
    start_tracking(1'b1);
    step_to_frame_cycle(READ_CYCLES / 2);
    knob_mbist = 1'b1;
    step(600);
    knob_mbist = 1'b0;
    step_frames(4);
    step(FRAME_CYCLES / 2);
  endtask

  task automatic run_mixed();
    start_tracking(1'b1);
    repeat (40) begin
      int choice;
      if (!track_enable)
        request_config(1'b1, 1'($urandom_range(1)), 8'($urandom_range(200)));
      choice = $urandom_range(9);
      knob_valid_percent = ($urandom_range(3) == 0) ? 60 + $urandom_range(39) : 100;
      case (choice)
        0: reset_for(1 + $urandom_range(4));
        1: force_config(1'b1, 1'($urandom_range(1)), 8'($urandom_range(160)));
        2: request_config(1'b1, 1'($urandom_range(1)), 8'($urandom_range(200)));
        3: begin
          knob_mbist = 1'b1;
          step(10 + $urandom_range(100));
          knob_mbist = 1'b0;
        end
        4: force_config(1'b0, 1'b0, 8'd40);
        default: ;
      endcase
      step(20 + $urandom_range(400));
    end
    knob_valid_percent = 100;
    step_frames(2);
    step(FRAME_CYCLES / 2);
  endtask

  function automatic string share(input int opens, input int edges);
    return $sformatf("%0.1f%%", edges == 0 ? 0.0 : 100.0 * real'(opens) / real'(edges));
  endfunction

  // Run the scenario and report
  initial begin
    int   total_lane_opens;
    string lane_text;
    logic ok;

    rst = 1'b1;
    mbist_active = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    cfg_load = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_wdata = '0;
    pending = 1'b0;
    pending_enable = 1'b0;
    pending_qam16 = 1'b0;
    pending_delay = 8'd40;
    stage2_bad_1 = '0;
    stage1_bad_1 = '0;
    stage1_bad_2 = '0;
    for (int i = 0; i < LANES; i++) begin
      frame_lane_base[i] = 0;
      steady_lane_opens[i] = 0;
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("FAIL missing +scenario");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (scenario)
      "steady": run_steady();
      "gaps": run_gaps();
      "config": run_config();
      "reset": run_reset();
      "restart": run_restart();
      "mbist": run_mbist();
      "mixed": run_mixed();
      default: begin
        $display("FAIL unknown scenario %s", scenario);
        $fatal(1);
      end
    endcase

    // Require that each scenario exercised what it names
    if (capture_uses == 0)
      fail("no capture writes were checked");
    if (term_uses == 0)
      fail("no lane terms were checked");
    if (stat_checks == 0)
      fail("no statistics were checked");
    if (scenario == "steady" && frames_measured < 8)
      fail($sformatf("only %0d steady frames measured", frames_measured));
    if (scenario == "config" && mid_frame_loads < 4)
      fail($sformatf("only %0d mid-frame configuration loads", mid_frame_loads));
    if (scenario == "reset" && mid_frame_resets < 4)
      fail($sformatf("only %0d mid-frame resets", mid_frame_resets));
    if (scenario == "restart" && restart_first_beats < 4)
      fail($sformatf("only %0d first beats written right after a restart", restart_first_beats));
    if (scenario == "mbist" && (after_mbist_capture_uses == 0 || after_mbist_term_uses == 0
                                || after_mbist_stat_checks < 2))
      fail("too little checked after MBIST");

    // Report
    total_lane_opens = 0;
    lane_text = "";
    for (int i = 0; i < LANES; i++) begin
      total_lane_opens += lane_opens[i];
      lane_text = {lane_text, " ", share(lane_opens[i], clock_edges)};
      if (lane_idle_opens[i] != 0)
        fail($sformatf("lane %0d gate opened on %0d edges with tracking off", i, lane_idle_opens[i]));
    end
    if (capture_idle_opens != 0)
      fail($sformatf("capture gate opened on %0d edges with tracking off", capture_idle_opens));
    $display("RESULT %s LANES=%0d cycles=%0d capture_uses=%0d restart_beat0=%0d lane_term_uses=%0d stage2_checks=%0d stage1_checks=%0d stat_checks=%0d",
             scenario, LANES, clock_edges, capture_uses, restart_first_beats, term_uses, stage2_checks,
             stage1_checks, stat_checks);
    $display("RESULT %s LANES=%0d open share: capture %s, lanes%s", scenario, LANES,
             share(capture_opens, clock_edges), lane_text);
    $display("RESULT %s LANES=%0d events: mid_frame_cfg_loads=%0d mid_frame_resets=%0d mbist_cycles=%0d after_mbist capture/terms/stats=%0d/%0d/%0d",
             scenario, LANES, mid_frame_loads, mid_frame_resets, mbist_cycles, after_mbist_capture_uses,
             after_mbist_term_uses, after_mbist_stat_checks);
    if (frames_measured > 0) begin
      lane_text = "";
      for (int i = 0; i < LANES; i++)
        lane_text = {lane_text, " ", share(steady_lane_opens[i], steady_cycles)};
      $display("RESULT %s LANES=%0d steady frames=%0d of %0d cycles: capture open %s (limit %s), lanes open%s (limit %s)",
               scenario, LANES, frames_measured, FRAME_CYCLES, share(steady_capture_opens, steady_cycles),
               share(CAPTURE_FRAME_LIMIT, FRAME_CYCLES), lane_text, share(LANE_FRAME_LIMIT, FRAME_CYCLES));
    end
    ok = errors == 0;
    if (ok) begin
      $display("SCENARIO %s LANES=%0d PASS", scenario, LANES);
      $finish;
    end else begin
      $display("SCENARIO %s LANES=%0d FAIL (%0d mismatches)", scenario, LANES, errors);
      $fatal(1);
    end
  end

endmodule
