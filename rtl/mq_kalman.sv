// Kalman engine

module mq_kalman (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic               abort,
  input  logic               commit,
  input  logic               stat_valid,
  input  logic signed [25:0] stat_a,
  input  logic signed [25:0] stat_s1,
  input  logic signed [25:0] stat_s2,
  input  logic signed [25:0] stat_s3,
  input  logic signed [25:0] stat_g1,
  input  logic signed [25:0] stat_g2,
  input  logic signed [25:0] stat_g3,
  input  logic signed [25:0] stat_g4,
  input  logic [1:0]         stat_lag,
  input  logic [15:0]        q_angle,
  input  logic [15:0]        q_phase,
  input  logic [15:0]        r_meas,
  output logic               recip_start,
  output logic [31:0]        recip_value,
  input  logic [4:0]         recip_exponent,
  input  logic [16:0]        recip_mantissa,
  output logic               array_issue,
  output logic [3:0][17:0]   array_a,
  output logic [3:0][17:0]   array_b,
  input  logic [3:0][35:0]   product,
  output logic               posterior_valid,
  output logic [2:0][17:0]   increment,
  output logic [19:0]        phase_angle,
  output logic [15:0]        phase_word,
  output logic [15:0]        phase_change,
  output logic [15:0]        metric
);

  // Schedule, in cycles after stat_valid
  localparam int STEP_NORMALIZE = 1;
  localparam int STEP_CROSS_ISSUE = 2;
  localparam int STEP_CROSS_TAKE = 5;
  localparam int STEP_SCALE_ISSUE = 6;
  localparam int STEP_SCALE_TAKE = 9;
  localparam int STEP_MEASURE_ISSUE = 10;
  localparam int STEP_ANGLE_RECIP = 11;
  localparam int STEP_PHASE_RECIP = 12;
  localparam int STEP_MEASURE_TAKE = 13;
  localparam int STEP_ANGLE_GAIN_ISSUE = 17;
  localparam int STEP_PHASE_GAIN_ISSUE = 18;
  localparam int STEP_ANGLE_GAIN_TAKE = 20;
  localparam int STEP_ANGLE_UPDATE_ISSUE = 21;
  localparam int STEP_PHASE_UPDATE_ISSUE = 22;
  localparam int STEP_ANGLE_UPDATE_TAKE = 24;
  localparam int STEP_PHASE_UPDATE_TAKE = 25;
  localparam int STEP_POSTERIOR = 26;

  localparam logic signed [31:0] P0_ANGLE = 32'sh4000_0000;
  localparam logic signed [31:0] P0_PHASE = 32'sh4000_0000;
  localparam logic [17:0] FOUR_OVER_PI = 18'd83443;
  localparam logic [30:0] NOISE_FLOOR = 31'h0001_0000;
  localparam logic [30:0] NOISE_CEILING = 31'h4000_0000;

  logic [4:0]                step;
  logic                      running;
  logic [31:0]               floored_a;
  logic [3:0]                shift_a;
  logic signed [24:0]        gradient_half [4];
  logic signed [24:0]        stokes_half [3];
  logic [4:0]                noise_shift;
  logic [1:0]                lag;
  logic signed [17:0]        gradient [4];
  logic signed [17:0]        stokes [3];
  logic signed [19:0]        lag_sum [4];
  logic signed [17:0]        cross_term;
  logic [30:0]               noise;
  logic signed [17:0]        reciprocal_turn;
  logic signed [17:0]        gradient_free;
  logic signed [17:0]        measured [4];
  logic signed [31:0]        variance_angle;
  logic signed [31:0]        variance_phase;
  logic signed [31:0]        variance_angle_issued;
  logic signed [31:0]        variance_phase_issued;
  logic [31:0]               total_angle;
  logic [31:0]               total_phase;
  logic [3:0]                shift_angle;
  logic [3:0]                shift_phase;
  logic signed [17:0]        scaled_angle;
  logic signed [17:0]        scaled_phase;
  logic signed [17:0]        gain_angle;
  logic signed [17:0]        gain_phase;
  logic signed [36:0]        half_delta;
  logic signed [31:0]        variance_selected;
  logic signed [35:0]        delta_product;
  logic [3:0]                delta_shift;
  logic signed [31:0]        variance_corrected;
  logic signed [17:0]        state [4];
  logic signed [17:0]        history_new [4];
  logic signed [17:0]        history_old [4];
  logic [19:0]               phi;
  logic [19:0]               phi_next;
  logic [19:0]               phi_issued;
  logic [18:0]               absolute_sum;
  logic                      history_clock;
  logic                      statistics_clock;
  logic                      normalized_clock;
  logic                      scale_clock;
  logic                      measurement_clock;
  logic                      innovation_clock;
  logic                      gain_clock;
  logic                      posterior_clock;
  logic                      variance_clock;
  logic                      phase_clock;
  logic signed [35:0]        lane_product [4];

  function automatic logic at(input logic [4:0] now, input int target);
    return now == 5'(target);
  endfunction

  // Saturate by checking the sign extension, which needs no carry chain
  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value[47:17] != {31{value[47]}}) begin
      return value[47] ? -18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [47:0] value);
    if (value[47:31] != {17{value[47]}}) begin
      return value[47] ? -32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return value[31:0];
  endfunction

  // Finish rounding a statistic already shifted by one less than its shift
  function automatic logic signed [17:0] normalize(input logic signed [24:0] halved);
    logic signed [24:0] rounded;
    rounded = (halved + 25'sd1) >>> 1;
    if (rounded[24:17] != {8{rounded[24]}}) begin
      return rounded[24] ? -18'sh20000 : 18'sh1ffff;
    end
    return rounded[17:0];
  endfunction

  // Round half up, for a fixed shift of one or more
  function automatic logic signed [47:0] round_product(input logic signed [35:0] value, input int amount);
    logic signed [47:0] halved;
    halved = 48'(value) >>> (amount - 1);
    return (halved + 48'sd1) >>> 1;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    assign lane_product[lane] = $signed(product[lane]);
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      step <= '0;
    end
    else if (stat_valid) begin
      running <= 1'b1;
      step <= 5'd1;
    end
    else if (running) begin
      step <= step + 5'd1;
      if (at(step, STEP_POSTERIOR)) begin
        running <= 1'b0;
      end
    end
  end

  // Hold a at or above 2**18, the least that a window can give
  assign floored_a = (stat_a[25] || stat_a[24:18] == 7'd0) ? 32'h0004_0000 : 32'(stat_a);

  // Find the exponent of a, less 16
  always_comb begin
    shift_a = 4'd2;
    for (int k = 19; k < 25; k++) begin
      if (floored_a[k]) begin
        shift_a = 4'(k - 16);
      end
    end
  end

  // Clock the statistics input on its strobe
  mq_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (stat_valid),
    .test_enable (scan_en),
    .gated_clk   (statistics_clock)
  );

  // Take the statistics shifted by one less than the exponent, then round
  always_ff @(posedge statistics_clock) begin
    gradient_half[0] <= 25'(stat_g1 >>> (shift_a - 4'd1));
    gradient_half[1] <= 25'(stat_g2 >>> (shift_a - 4'd1));
    gradient_half[2] <= 25'(stat_g3 >>> (shift_a - 4'd1));
    gradient_half[3] <= 25'(stat_g4 >>> (shift_a - 4'd1));
    stokes_half[0] <= 25'(stat_s1 >>> (shift_a - 4'd1));
    stokes_half[1] <= 25'(stat_s2 >>> (shift_a - 4'd1));
    stokes_half[2] <= 25'(stat_s3 >>> (shift_a - 4'd1));
    noise_shift <= {1'b0, shift_a} + 5'd2;
    lag <= stat_lag;
  end

  // Clock the normalized statistics in the normalize step
  mq_clock_gate u_normalized_gate (
    .clk         (clk),
    .enable      (running && at(step, STEP_NORMALIZE)),
    .test_enable (scan_en),
    .gated_clk   (normalized_clock)
  );

  always_ff @(posedge normalized_clock) begin
    for (int k = 0; k < 4; k++) begin
      gradient[k] <= normalize(gradient_half[k]);
    end
    for (int k = 0; k < 3; k++) begin
      stokes[k] <= normalize(stokes_half[k]);
    end
  end

  // Sum the last one or two increments
  always_ff @(posedge normalized_clock) begin
    for (int k = 0; k < 4; k++) begin
      lag_sum[k] <= ((lag != 2'd0) ? 20'(history_new[k]) : 20'sd0) + (lag[1] ? 20'(history_old[k]) : 20'sd0);
    end
  end

  // Clock the gains and scaled variances in each of their five steps
  // Each register keeps its own step condition, because the gate opens in the steps of all of them.
  mq_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (running && (at(step, STEP_CROSS_TAKE) || at(step, STEP_ANGLE_RECIP + 1) || at(step, STEP_PHASE_RECIP + 1)
                              || at(step, STEP_ANGLE_GAIN_TAKE) || at(step, STEP_ANGLE_GAIN_TAKE + 1))),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  // Correlate the phase row
  always_ff @(posedge gain_clock) begin
    if (running && at(step, STEP_CROSS_TAKE)) begin
      cross_term <= saturate18(round_product(36'(48'(lane_product[0]) + 48'(lane_product[1])
                                                 + 48'(lane_product[2])), 17));
    end
  end

  // Clock the scale results as the array returns them
  mq_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (running && at(step, STEP_SCALE_TAKE)),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  // Take the noise, the reciprocal in turns and the decorrelated phase gradient
  always_ff @(posedge scale_clock) begin
    logic [35:0] scaled;
    scaled = 36'(((product[0] >> (noise_shift - 5'd1)) + 36'd1) >> 1);
    if (scaled[35:16] == 20'd0) begin
      noise <= NOISE_FLOOR;
    end
    else if (scaled[35:31] != 5'd0 || (scaled[30] && scaled[29:0] != 30'd0)) begin
      noise <= NOISE_CEILING;
    end
    else begin
      noise <= scaled[30:0];
    end
    reciprocal_turn <= saturate18(round_product(lane_product[1], 16));
    gradient_free <= saturate18((48'($signed({30'(gradient[3]), 1'b0, 14'h3fff})) - 48'(lane_product[2])) >>> 15);
  end

  // Clock the pseudo-measurements as the array returns them
  mq_clock_gate u_measurement_gate (
    .clk         (clk),
    .enable      (running && at(step, STEP_MEASURE_TAKE)),
    .test_enable (scan_en),
    .gated_clk   (measurement_clock)
  );

  // Form the pseudo-measurements less the lag term
  // The constant 2**14 under the lag sum is the rounding offset.
  always_ff @(posedge measurement_clock) begin
    for (int k = 0; k < 4; k++) begin
      measured[k] <= saturate18((48'(lane_product[k]) + 48'($signed({28'(-lag_sum[k]), 1'b1, 14'd0}))) >>> 15);
    end
  end

  // Clock the innovation variances in the measurement issue step
  mq_clock_gate u_innovation_gate (
    .clk         (clk),
    .enable      (running && at(step, STEP_MEASURE_ISSUE)),
    .test_enable (scan_en),
    .gated_clk   (innovation_clock)
  );

  // Innovation variances to the reciprocal unit
  always_ff @(posedge innovation_clock) begin
    total_angle <= (variance_angle[31] ? 32'd0 : 32'(variance_angle)) + 32'(noise);
    total_phase <= (variance_phase[31] ? 32'd0 : 32'(variance_phase)) + 32'(noise);
  end

  always_comb begin
    recip_start = stat_valid;
    recip_value = floored_a;
    if (running && at(step, STEP_ANGLE_RECIP)) begin
      recip_start = 1'b1;
      recip_value = total_angle;
    end
    if (running && at(step, STEP_PHASE_RECIP)) begin
      recip_start = 1'b1;
      recip_value = total_phase;
    end
  end

  // Share one normalizer and one corrector, as the phase runs a cycle behind the angle
  assign variance_selected = (at(step, STEP_PHASE_RECIP + 1) || at(step, STEP_PHASE_UPDATE_TAKE + 1)) ?
                             variance_phase : variance_angle;

  // Normalize each variance to the exponent of its innovation variance
  always_ff @(posedge gain_clock) begin
    if (running && at(step, STEP_ANGLE_RECIP + 1)) begin
      shift_angle <= 4'(recip_exponent - 5'd16);
      scaled_angle <= saturate18(48'(variance_selected >>> (recip_exponent - 5'd16)));
    end
    if (running && at(step, STEP_PHASE_RECIP + 1)) begin
      shift_phase <= 4'(recip_exponent - 5'd16);
      scaled_phase <= saturate18(48'(variance_selected >>> (recip_exponent - 5'd16)));
    end
  end

  // Gains with 17 fraction bits
  always_ff @(posedge gain_clock) begin
    if (running && at(step, STEP_ANGLE_GAIN_TAKE)) begin
      gain_angle <= saturate18(round_product(lane_product[0], 15));
    end
    if (running && at(step, STEP_ANGLE_GAIN_TAKE + 1)) begin
      gain_phase <= saturate18(round_product(lane_product[0], 15));
    end
  end

  // Posterior states, and the variance correction with one more bit
  assign delta_product = at(step, STEP_PHASE_UPDATE_TAKE) ? lane_product[1] : lane_product[3];
  assign delta_shift = at(step, STEP_PHASE_UPDATE_TAKE) ? shift_phase : shift_angle;

  // Clock the posterior states in the two update take steps
  mq_clock_gate u_posterior_gate (
    .clk         (clk),
    .enable      (running && (at(step, STEP_ANGLE_UPDATE_TAKE) || at(step, STEP_PHASE_UPDATE_TAKE))),
    .test_enable (scan_en),
    .gated_clk   (posterior_clock)
  );

  always_ff @(posedge posterior_clock) begin
    if (running && at(step, STEP_ANGLE_UPDATE_TAKE)) begin
      for (int k = 0; k < 3; k++) begin
        state[k] <= saturate18(round_product(lane_product[k], 17));
      end
    end
    if (running && at(step, STEP_PHASE_UPDATE_TAKE)) begin
      state[3] <= saturate18(round_product(lane_product[0], 17));
    end
    half_delta <= 37'((48'(delta_product) <<< 1) >>> (5'd17 - {1'b0, delta_shift}));
  end

  // Predict at frame start, then correct
  // Taking (2P - h) >>> 1 with h = 2 delta >>> shift rounds the correction in the subtractor.
  assign variance_corrected = saturate32(((48'(variance_selected) <<< 1) - 48'(half_delta)) >>> 1);

  // Clock the variances at reset, abort, frame start and the two corrections
  mq_clock_gate u_variance_gate (
    .clk         (clk),
    .enable      (rst | abort | frame_start
                  | (running && (at(step, STEP_ANGLE_UPDATE_TAKE + 1) || at(step, STEP_PHASE_UPDATE_TAKE + 1)))),
    .test_enable (scan_en),
    .gated_clk   (variance_clock)
  );

  // Return to the variances of the last issued update on an abort
  always_ff @(posedge variance_clock) begin
    if (rst) begin
      variance_angle <= P0_ANGLE;
      variance_phase <= P0_PHASE;
    end
    else if (abort) begin
      variance_angle <= variance_angle_issued;
      variance_phase <= variance_phase_issued;
    end
    else if (frame_start) begin
      variance_angle <= saturate32(48'(variance_angle) + 48'({q_angle, 10'd0}));
      variance_phase <= saturate32(48'(variance_phase) + 48'({q_phase, 10'd0}));
    end
    else begin
      if (running && at(step, STEP_ANGLE_UPDATE_TAKE + 1)) begin
        variance_angle <= variance_corrected;
      end
      if (running && at(step, STEP_PHASE_UPDATE_TAKE + 1)) begin
        variance_phase <= variance_corrected;
      end
    end
  end

  // Array operands
  always_comb begin
    array_issue = 1'b0;
    array_a = '0;
    array_b = '0;
    if (running && at(step, STEP_CROSS_ISSUE)) begin
      array_issue = 1'b1;
      for (int k = 0; k < 3; k++) begin
        array_a[k] = stokes[k];
        array_b[k] = gradient[k];
      end
    end
    if (running && at(step, STEP_SCALE_ISSUE)) begin
      array_issue = 1'b1;
      array_a[0] = {2'd0, r_meas};
      array_b[0] = {1'b0, recip_mantissa};
      array_a[1] = {1'b0, recip_mantissa};
      array_b[1] = FOUR_OVER_PI;
      array_a[2] = cross_term;
      array_b[2] = {1'b0, recip_mantissa};
    end
    if (running && at(step, STEP_MEASURE_ISSUE)) begin
      array_issue = 1'b1;
      for (int k = 0; k < 3; k++) begin
        array_a[k] = gradient[k];
        array_b[k] = reciprocal_turn;
      end
      array_a[3] = gradient_free;
      array_b[3] = reciprocal_turn;
    end
    if (running && at(step, STEP_ANGLE_GAIN_ISSUE)) begin
      array_issue = 1'b1;
      array_a[0] = scaled_angle;
      array_b[0] = {1'b0, recip_mantissa};
    end
    if (running && at(step, STEP_PHASE_GAIN_ISSUE)) begin
      array_issue = 1'b1;
      array_a[0] = scaled_phase;
      array_b[0] = {1'b0, recip_mantissa};
    end
    if (running && at(step, STEP_ANGLE_UPDATE_ISSUE)) begin
      array_issue = 1'b1;
      for (int k = 0; k < 3; k++) begin
        array_a[k] = gain_angle;
        array_b[k] = measured[k];
      end
      array_a[3] = gain_angle;
      array_b[3] = scaled_angle;
    end
    if (running && at(step, STEP_PHASE_UPDATE_ISSUE)) begin
      array_issue = 1'b1;
      array_a[0] = gain_phase;
      array_b[0] = measured[3];
      array_a[1] = gain_phase;
      array_b[1] = scaled_phase;
    end
  end

  // Posterior: increments to the history, phase, transient metric
  assign posterior_valid = running && at(step, STEP_POSTERIOR);
  assign phi_next = phi + {{2{state[3][17]}}, state[3]};
  assign absolute_sum = 19'(18'(state[0][17] ? -state[0] : state[0])) + 19'(18'(state[1][17] ? -state[1] : state[1]))
                        + 19'(18'(state[2][17] ? -state[2] : state[2]));

  // Clock the history and the issued copies as each update is issued
  // The lag counts issued corrections, and the posterior state holds until the next update's take steps.
  mq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        history_new[k] <= '0;
        history_old[k] <= '0;
      end
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        history_new[k] <= state[k];
        history_old[k] <= history_new[k];
      end
    end
  end

  // Clock the phase outputs at reset, abort and on the posterior
  mq_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (posterior_valid | rst | abort),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    if (rst) begin
      phi <= '0;
      phase_word <= '0;
      phase_change <= '0;
      metric <= '0;
    end
    else if (abort) begin
      phi <= phi_issued;
    end
    else begin
      phi <= phi_next;
      phase_word <= phi_next[19:4];
      phase_change <= phi_next[19:4] - phi[19:4];
      metric <= 16'(absolute_sum >> 4);
    end
  end

  // Copy the variances and the phase of each update as it is issued
  always_ff @(posedge history_clock) begin
    if (rst) begin
      variance_angle_issued <= P0_ANGLE;
      variance_phase_issued <= P0_PHASE;
      phi_issued <= '0;
    end
    else begin
      variance_angle_issued <= variance_angle;
      variance_phase_issued <= variance_phase;
      phi_issued <= phi;
    end
  end

  assign phase_angle = phi;

  for (genvar k = 0; k < 3; k++) begin : g_increment
    assign increment[k] = state[k];
  end

endmodule
