// Statistics adder tree and register

module mq_stat_tree #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  accumulate_valid,
  input  logic                  accumulate_first,
  input  logic                  stat_load,
  input  logic [LANES*6-1:0]    lane_a,
  input  logic [LANES*6-1:0]    lane_s1,
  input  logic [LANES*6-1:0]    lane_s2,
  input  logic [LANES*6-1:0]    lane_s3,
  input  logic [LANES*10-1:0]   lane_p,
  input  logic [LANES*10-1:0]   lane_q,
  input  logic [LANES*11-1:0]   lane_g2,
  input  logic [LANES*11-1:0]   lane_g3,
  input  logic [LANES*16-1:0]   lane_err,
  output logic signed [25:0]    stat_a,
  output logic signed [25:0]    stat_s1,
  output logic signed [25:0]    stat_s2,
  output logic signed [25:0]    stat_s3,
  output logic signed [25:0]    stat_g1,
  output logic signed [25:0]    stat_g2,
  output logic signed [25:0]    stat_g3,
  output logic signed [25:0]    stat_g4,
  output logic signed [25:0]    stat_err
);

  logic [13:0] total_a;
  logic [13:0] total_s1;
  logic [13:0] total_s2;
  logic [13:0] total_s3;
  logic [17:0] total_p;
  logic [17:0] total_q;
  logic [18:0] total_g2;
  logic [18:0] total_g3;
  logic [23:0] total_err;

  logic        accumulator_clock;
  logic        stat_clk;
  logic [13:0] window_a;
  logic [13:0] window_s1;
  logic [13:0] window_s2;
  logic [13:0] window_s3;
  logic [18:0] window_g1;
  logic [18:0] window_g2;
  logic [18:0] window_g3;
  logic [18:0] window_g4;
  logic [23:0] window_err;

  // Clock the window accumulators on their loads
  mq_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  // Sum each statistic across the lanes and over the window
  mq_stat_sum #(.LANES(LANES), .IN_BITS(6), .SIGNED(1'b0)) u_sum_a (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_a),
    .total            (total_a)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(6), .SIGNED(1'b1)) u_sum_s1 (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_s1),
    .total            (total_s1)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(6), .SIGNED(1'b1)) u_sum_s2 (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_s2),
    .total            (total_s2)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(6), .SIGNED(1'b1)) u_sum_s3 (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_s3),
    .total            (total_s3)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(10), .SIGNED(1'b1)) u_sum_p (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_p),
    .total            (total_p)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(10), .SIGNED(1'b1)) u_sum_q (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_q),
    .total            (total_q)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(11), .SIGNED(1'b1)) u_sum_g2 (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_g2),
    .total            (total_g2)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(11), .SIGNED(1'b1)) u_sum_g3 (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_g3),
    .total            (total_g3)
  );

  mq_stat_sum #(.LANES(LANES), .IN_BITS(16), .SIGNED(1'b0)) u_sum_err (
    .clk              (accumulator_clock),
    .accumulate_first (accumulate_first),
    .operands         (lane_err),
    .total            (total_err)
  );

  // Clock the statistics register once per frame
  mq_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (stat_load),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  // Register the statistics, with g1 and g4 formed from the phase terms p and q
  always_ff @(posedge stat_clk) begin
    window_a <= total_a;
    window_s1 <= total_s1;
    window_s2 <= total_s2;
    window_s3 <= total_s3;
    window_g1 <= {total_p[17], total_p} - {total_q[17], total_q};
    window_g2 <= total_g2;
    window_g3 <= total_g3;
    window_g4 <= {total_p[17], total_p} + {total_q[17], total_q};
    window_err <= total_err;
  end

  // Scale to whole units; a and s1 were summed in 256s, s2 and s3 in 512s, g in 16s
  assign stat_a = {4'd0, window_a, 8'd0};
  assign stat_s1 = {{4{window_s1[13]}}, window_s1, 8'd0};
  assign stat_s2 = {{3{window_s2[13]}}, window_s2, 9'd0};
  assign stat_s3 = {{3{window_s3[13]}}, window_s3, 9'd0};
  assign stat_g1 = {{3{window_g1[18]}}, window_g1, 4'd0};
  assign stat_g2 = {{3{window_g2[18]}}, window_g2, 4'd0};
  assign stat_g3 = {{3{window_g3[18]}}, window_g3, 4'd0};
  assign stat_g4 = {{3{window_g4[18]}}, window_g4, 4'd0};
  assign stat_err = {2'd0, window_err};

endmodule
