// Front end

module mq_front #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                sym_valid,
  input  logic [255:0]        sym_data,
  input  logic                track_enable,
  input  logic                qam16,
  input  logic [7:0]          apply_delay,
  input  logic                cfg_load,
  output logic                load_window,
  input  logic                cor_valid,
  input  logic                mbist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [31:0]         bist_wdata,
  output logic [255:0]        bist_rdata,
  output logic                frame_start,
  output logic                cor_strobe,
  output logic                last_read,
  output logic                stat_valid,
  output logic signed [25:0]  stat_a,
  output logic signed [25:0]  stat_s1,
  output logic signed [25:0]  stat_s2,
  output logic signed [25:0]  stat_s3,
  output logic signed [25:0]  stat_g1,
  output logic signed [25:0]  stat_g2,
  output logic signed [25:0]  stat_g3,
  output logic signed [25:0]  stat_g4,
  output logic signed [25:0]  stat_err,
  output logic [1:0]          stat_lag,
  output logic                tracking,
  output logic                waiting
);

  logic                       write_enable;
  logic [7:0]                 write_address;
  logic [255:0]               write_data;
  logic                       window_ready;
  logic                       window_completing;
  logic [2:0]                 window_slot;
  logic [1:0]                 window_lag;
  logic                       frame_running;
  logic [7:0]                 frame_cycle;
  logic                       frame_begin;
  logic                       reading;
  logic [7:0]                 read_enable;
  logic [7:0]                 read_address;
  logic [255:0]               ram_read_data;
  logic [32*LANES-1:0]        lane_data;
  logic                       accumulate_valid;
  logic                       accumulate_first;
  logic                       stat_load;
  logic [LANES*6-1:0]         lane_a;
  logic [LANES*6-1:0]         lane_s1;
  logic [LANES*6-1:0]         lane_s2;
  logic [LANES*6-1:0]         lane_s3;
  logic [LANES*10-1:0]        lane_p;
  logic [LANES*10-1:0]        lane_q;
  logic [LANES*11-1:0]        lane_g2;
  logic [LANES*11-1:0]        lane_g3;
  logic [LANES*16-1:0]        lane_err;
  logic [3:1]                 reading_delayed;
  logic                       lane_load;

  // Capture windows into the ring
  mq_capture #(.LANES(LANES)) u_capture (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .track_enable      (track_enable),
    .apply_delay       (apply_delay),
    .cfg_load          (cfg_load),
    .cor_valid         (cor_valid),
    .mbist_active      (mbist_active),
    .frame_running     (frame_running),
    .frame_cycle       (frame_cycle),
    .frame_begin       (frame_begin),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .window_ready      (window_ready),
    .window_completing (window_completing),
    .window_slot       (window_slot),
    .window_lag        (window_lag)
  );

  // Sequence frames and read windows back
  mq_reader #(.LANES(LANES)) u_reader (
    .clk               (clk),
    .rst               (rst),
    .track_enable      (track_enable),
    .cfg_load          (cfg_load),
    .mbist_active      (mbist_active),
    .window_ready      (window_ready),
    .window_completing (window_completing),
    .window_slot       (window_slot),
    .window_lag        (window_lag),
    .ram_read_data     (ram_read_data),
    .frame_running     (frame_running),
    .frame_cycle       (frame_cycle),
    .frame_begin       (frame_begin),
    .reading           (reading),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .lane_data         (lane_data),
    .accumulate_valid  (accumulate_valid),
    .accumulate_first  (accumulate_first),
    .stat_load         (stat_load),
    .frame_start       (frame_start),
    .cor_strobe        (cor_strobe),
    .last_read         (last_read),
    .stat_valid        (stat_valid),
    .stat_lag          (stat_lag),
    .load_window       (load_window),
    .tracking          (tracking),
    .waiting           (waiting)
  );

  // Window ring, one SRAM per symbol position
  for (genvar i = 0; i < 8; i++) begin : g_ram
    mq_window_ram u_ram (
      .clk        (clk),
      .ce         (read_enable[i] | write_enable),
      .we         (write_enable),
      .addr       (reading ? read_address : write_address),
      .wdata      (write_data[32*i +: 32]),
      .rdata      (ram_read_data[32*i +: 32]),
      .bist_mode  (mbist_active),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = ram_read_data;

  // Follow the read window down the lane stages
  always_ff @(posedge clk) begin
    if (rst | cfg_load | mbist_active)
      reading_delayed <= 3'd0;
    else
      reading_delayed <= {reading_delayed[2:1], reading};
  end

  // Load the lanes while a read passes the input register, the slicer or the terms
  // At 4 lanes every lane still takes a new symbol in every read cycle, from the SRAM half that upper_select picks, so the lane stages see the same schedule as at 8 lanes.
  assign lane_load = |reading_delayed;

  // Statistics lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clock;

    // Clock the lane only while a window passes
    mq_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    mq_lane u_lane (
      .clk      (lane_clock),
      .qam16    (qam16),
      .symbol   (lane_data[32*i +: 32]),
      .term_a   (lane_a[6*i +: 6]),
      .term_s1  (lane_s1[6*i +: 6]),
      .term_s2  (lane_s2[6*i +: 6]),
      .term_s3  (lane_s3[6*i +: 6]),
      .term_p   (lane_p[10*i +: 10]),
      .term_q   (lane_q[10*i +: 10]),
      .term_g2  (lane_g2[11*i +: 11]),
      .term_g3  (lane_g3[11*i +: 11]),
      .term_err (lane_err[16*i +: 16])
    );
  end

  // Sum across the lanes and over the window
  mq_stat_tree #(.LANES(LANES)) u_tree (
    .clk              (clk),
    .scan_en          (scan_en),
    .accumulate_valid (accumulate_valid),
    .accumulate_first (accumulate_first),
    .stat_load        (stat_load),
    .lane_a           (lane_a),
    .lane_s1          (lane_s1),
    .lane_s2          (lane_s2),
    .lane_s3          (lane_s3),
    .lane_p           (lane_p),
    .lane_q           (lane_q),
    .lane_g2          (lane_g2),
    .lane_g3          (lane_g3),
    .lane_err         (lane_err),
    .stat_a           (stat_a),
    .stat_s1          (stat_s1),
    .stat_s2          (stat_s2),
    .stat_s3          (stat_s3),
    .stat_g1          (stat_g1),
    .stat_g2          (stat_g2),
    .stat_g3          (stat_g3),
    .stat_g4          (stat_g4),
    .stat_err         (stat_err)
  );

endmodule
