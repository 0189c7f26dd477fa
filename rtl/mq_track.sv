// Tracking back end

module mq_track (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic               abort,
  input  logic               cor_strobe,
  input  logic               last_read,
  input  logic               stat_valid,
  input  logic signed [25:0] stat_a,
  input  logic signed [25:0] stat_s1,
  input  logic signed [25:0] stat_s2,
  input  logic signed [25:0] stat_s3,
  input  logic signed [25:0] stat_g1,
  input  logic signed [25:0] stat_g2,
  input  logic signed [25:0] stat_g3,
  input  logic signed [25:0] stat_g4,
  input  logic signed [25:0] stat_err,
  input  logic [1:0]         stat_lag,
  input  logic [15:0]        q_angle,
  input  logic [15:0]        q_phase,
  input  logic [15:0]        r_meas,
  output logic               cor_valid,
  output logic [95:0]        cor_data,
  output logic               ph_valid,
  output logic [31:0]        ph_data,
  output logic               post_valid,
  output logic [127:0]       post_entry,
  output logic [7:0]         latency_cycles,
  output logic [31:0]        update_count,
  output logic [15:0]        phase,
  output logic [15:0]        dphase,
  output logic [63:0]        quat
);

  logic               recip_start;
  logic [31:0]        recip_value;
  logic [4:0]         recip_exponent;
  logic [16:0]        recip_mantissa;
  logic               kalman_issue;
  logic [3:0][17:0]   kalman_a;
  logic [3:0][17:0]   kalman_b;
  logic               jones_issue;
  logic [3:0][17:0]   jones_a;
  logic [3:0][17:0]   jones_b;
  logic [3:0][35:0]   product;
  logic               posterior_valid;
  logic               issue;
  logic [2:0][17:0]   increment;
  logic [19:0]        phase_angle;
  logic [15:0]        phase_word;
  logic [15:0]        phase_change;
  logic [15:0]        metric;
  logic               cordic_start;
  logic [19:0]        cordic_angle;
  logic               cordic_valid;
  logic signed [17:0] cordic_cosine;
  logic signed [17:0] cordic_sine;

  mq_kalman u_kalman (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .abort           (abort),
    .commit          (issue),
    .stat_valid      (stat_valid),
    .stat_a          (stat_a),
    .stat_s1         (stat_s1),
    .stat_s2         (stat_s2),
    .stat_s3         (stat_s3),
    .stat_g1         (stat_g1),
    .stat_g2         (stat_g2),
    .stat_g3         (stat_g3),
    .stat_g4         (stat_g4),
    .stat_lag        (stat_lag),
    .q_angle         (q_angle),
    .q_phase         (q_phase),
    .r_meas          (r_meas),
    .recip_start     (recip_start),
    .recip_value     (recip_value),
    .recip_exponent  (recip_exponent),
    .recip_mantissa  (recip_mantissa),
    .array_issue     (kalman_issue),
    .array_a         (kalman_a),
    .array_b         (kalman_b),
    .product         (product),
    .posterior_valid (posterior_valid),
    .increment       (increment),
    .phase_angle     (phase_angle),
    .phase_word      (phase_word),
    .phase_change    (phase_change),
    .metric          (metric)
  );

  mq_recip u_recip (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (recip_start),
    .value    (recip_value),
    .exponent (recip_exponent),
    .mantissa (recip_mantissa)
  );

  mq_mul_array u_mul_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .kalman_issue (kalman_issue),
    .kalman_a     (kalman_a),
    .kalman_b     (kalman_b),
    .jones_issue  (jones_issue),
    .jones_a      (jones_a),
    .jones_b      (jones_b),
    .product      (product)
  );

  mq_cordic u_cordic (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (cordic_start),
    .angle   (cordic_angle),
    .valid   (cordic_valid),
    .cosine  (cordic_cosine),
    .sine    (cordic_sine)
  );

  mq_jones u_jones (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .abort           (abort),
    .last_read       (last_read),
    .cor_strobe      (cor_strobe),
    .posterior_valid (posterior_valid),
    .increment       (increment),
    .phase_angle     (phase_angle),
    .phase_word      (phase_word),
    .phase_change    (phase_change),
    .metric          (metric),
    .cordic_start    (cordic_start),
    .cordic_angle    (cordic_angle),
    .cordic_valid    (cordic_valid),
    .cordic_cosine   (cordic_cosine),
    .cordic_sine     (cordic_sine),
    .array_issue     (jones_issue),
    .array_a         (jones_a),
    .array_b         (jones_b),
    .product         (product),
    .issue           (issue),
    .cor_valid       (cor_valid),
    .cor_data        (cor_data),
    .ph_valid        (ph_valid),
    .ph_data         (ph_data),
    .post_valid      (post_valid),
    .post_entry      (post_entry),
    .latency_cycles  (latency_cycles),
    .update_count    (update_count),
    .phase           (phase),
    .dphase          (dphase),
    .quat            (quat)
  );

endmodule
