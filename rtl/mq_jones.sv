// Jones rotation and output unit

module mq_jones (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                frame_start,
  input  logic                abort,
  input  logic                last_read,
  input  logic                cor_strobe,
  input  logic                posterior_valid,
  input  logic [2:0][17:0]    increment,
  input  logic [19:0]         phase_angle,
  input  logic [15:0]         phase_word,
  input  logic [15:0]         phase_change,
  input  logic [15:0]         metric,
  output logic                cordic_start,
  output logic [19:0]         cordic_angle,
  input  logic                cordic_valid,
  input  logic signed [17:0]  cordic_cosine,
  input  logic signed [17:0]  cordic_sine,
  output logic                array_issue,
  output logic [3:0][17:0]    array_a,
  output logic [3:0][17:0]    array_b,
  input  logic [3:0][35:0]    product,
  output logic                issue,
  output logic                cor_valid,
  output logic [95:0]         cor_data,
  output logic                ph_valid,
  output logic [31:0]         ph_data,
  output logic                post_valid,
  output logic [127:0]        post_entry,
  output logic [7:0]          latency_cycles,
  output logic [31:0]         update_count,
  output logic [15:0]         phase,
  output logic [15:0]         dphase,
  output logic [63:0]         quat
);

  // Schedule, in cycles after posterior_valid. Each level issues two halves
  // of four products, A in cycle base and B in cycle base + 1.
  localparam int STEP_LAST_ANGLE = 3;
  localparam int STEP_FIRST_OUTPUT = 11;
  localparam int STEP_LEVEL = 12;
  localparam int LEVEL_SPACING = 5;
  localparam int STEP_DONE = 31;

  // Renormalisation, in cycles after frame_start
  localparam int RENORM_NORM_TAKE = 3;
  localparam int RENORM_SCALE_ISSUE = 4;
  localparam int RENORM_DONE = 7;

  localparam logic [17:0] ONE = 18'h10000;
  localparam logic [95:0] IDENTITY = {12'd0, 12'd1024, 48'd0, 12'd0, 12'd1024};

  // Sine lanes
  localparam logic [3:0] SINE_LANE = 4'b1010;

  logic [4:0]               step;
  logic                     running;
  logic [2:0]               renorm_step;
  logic                     renorming;
  logic signed [17:0]       quaternion [4];
  logic signed [17:0]       quaternion_issued [4];
  logic signed [17:0]       factor;
  logic signed [17:0]       hold_cosine [4];
  logic signed [17:0]       hold_sine [4];
  logic [95:0]              correction;
  logic                     pending;
  logic [7:0]               since_read;
  logic                     output_load;
  logic                     output_clock;
  logic                     hold_clock;
  logic                     rotation_clock;
  logic                     correction_clock;

  logic [1:0]               issue_level;
  logic                     issue_half;
  logic                     issuing;
  logic [1:0]               take_level;
  logic                     take_half;
  logic                     taking;
  logic signed [36:0]       lane_product [4];
  logic signed [36:0]       first_sum;
  logic signed [36:0]       second_sum;
  logic signed [36:0]       correction_part [4];
  logic signed [38:0]       norm;
  logic signed [15:0]       log_quaternion [4];

  // Saturate by checking the sign extension, which needs no carry chain
  function automatic logic signed [17:0] saturate18(input logic signed [38:0] value);
    if (value[38:17] != {22{value[38]}}) begin
      return value[38] ? -18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [38:0] value);
    if (value[38:11] != {28{value[38]}}) begin
      return value[38] ? 12'h800 : 12'h7ff;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [38:0] value);
    if (value[38:15] != {24{value[38]}}) begin
      return value[38] ? -16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  // Stored-rotation component per level, half and lane
  function automatic logic [1:0] operand(input logic [1:0] level, input logic half, input int lane);
    logic [7:0] row;
    case ({level, half})
      3'b000: row = {2'd0, 2'd1, 2'd1, 2'd0};
      3'b001: row = {2'd2, 2'd3, 2'd3, 2'd2};
      3'b010: row = {2'd0, 2'd2, 2'd2, 2'd0};
      3'b011: row = {2'd1, 2'd3, 2'd3, 2'd1};
      3'b100: row = {2'd0, 2'd3, 2'd3, 2'd0};
      3'b101: row = {2'd1, 2'd2, 2'd2, 2'd1};
      3'b110: row = {2'd0, 2'd1, 2'd1, 2'd0};
      3'b111: row = {2'd3, 2'd2, 2'd2, 2'd3};
    endcase
    return row[2 * (3 - lane) +: 2];
  endfunction

  function automatic logic signed [38:0] round_shift(input logic signed [38:0] value, input int amount);
    return (value + (39'sd1 <<< (amount - 1))) >>> amount;
  endfunction

  // Sequencers
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      step <= '0;
    end
    else if (posterior_valid) begin
      running <= 1'b1;
      step <= 5'd1;
    end
    else if (running) begin
      step <= step + 5'd1;
      if (step == 5'(STEP_DONE)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      renorming <= 1'b0;
      renorm_step <= '0;
    end
    else if (frame_start) begin
      renorming <= 1'b1;
      renorm_step <= 3'd1;
    end
    else if (renorming) begin
      renorm_step <= renorm_step + 3'd1;
      if (renorm_step == 3'(RENORM_DONE)) begin
        renorming <= 1'b0;
      end
    end
  end

  // Issue the three half-angles and the phase on consecutive cycles
  always_comb begin
    cordic_start = 1'b0;
    cordic_angle = phase_angle;
    if (posterior_valid) begin
      cordic_start = 1'b1;
      cordic_angle = {{2{increment[0][17]}}, increment[0]};
    end
    else if (running && step < 5'(STEP_LAST_ANGLE)) begin
      cordic_start = 1'b1;
      cordic_angle = 20'($signed(increment[step[1:0]]));
    end
    else if (running && step == 5'(STEP_LAST_ANGLE)) begin
      cordic_start = 1'b1;
    end
  end

  // Clock the holds while the four rotations arrive
  mq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (running && cordic_valid && step >= 5'(STEP_FIRST_OUTPUT) && step <= 5'(STEP_FIRST_OUTPUT + 3)),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  // Hold the four rotations until the array takes them
  always_ff @(posedge hold_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (running && cordic_valid && step == 5'(STEP_FIRST_OUTPUT + k)) begin
        hold_cosine[k] <= cordic_cosine;
        hold_sine[k] <= cordic_sine;
      end
    end
  end

  // Find the level and half issued and taken this cycle
  always_comb begin
    issuing = 1'b0;
    issue_level = 2'd0;
    issue_half = 1'b0;
    taking = 1'b0;
    take_level = 2'd0;
    take_half = 1'b0;
    for (int level = 0; level < 4; level++) begin
      for (int half = 0; half < 2; half++) begin
        if (running && step == 5'(STEP_LEVEL + LEVEL_SPACING * level + half)) begin
          issuing = 1'b1;
          issue_level = 2'(level);
          issue_half = 1'(half);
        end
        if (running && step == 5'(STEP_LEVEL + LEVEL_SPACING * level + half + 3)) begin
          taking = 1'b1;
          take_level = 2'(level);
          take_half = 1'(half);
        end
      end
    end
  end

  // Array operands: cosine or sine times one stored component
  always_comb begin
    array_issue = 1'b0;
    array_a = '0;
    array_b = '0;
    if (issuing) begin
      array_issue = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        array_a[lane] = SINE_LANE[lane] ? hold_sine[issue_level] : hold_cosine[issue_level];
        array_b[lane] = quaternion[operand(issue_level, issue_half, lane)];
      end
    end
    if (frame_start) begin
      array_issue = 1'b1;
      for (int i = 0; i < 4; i++) begin
        array_a[i] = quaternion[i];
        array_b[i] = quaternion[i];
      end
    end
    if (renorming && renorm_step == 3'(RENORM_SCALE_ISSUE)) begin
      array_issue = 1'b1;
      for (int i = 0; i < 4; i++) begin
        array_a[i] = quaternion[i];
        array_b[i] = factor;
      end
    end
  end

  // Combine the four products of one half, with the rounding offset in each sum
  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    assign lane_product[lane] = 37'($signed(product[lane]));
  end

  always_comb begin
    first_sum = lane_product[0] - lane_product[1] + 37'sd32768;
    second_sum = lane_product[2] + lane_product[3] + 37'sd32768;
    if (take_level == 2'd1 && take_half) begin
      first_sum = lane_product[0] + lane_product[1] + 37'sd32768;
      second_sum = lane_product[2] - lane_product[3] + 37'sd32768;
    end
    if (take_half) begin
      correction_part[0] = -lane_product[0] - lane_product[1] + 37'sd2097152;
      correction_part[1] = lane_product[3] - lane_product[2] + 37'sd2097152;
      correction_part[2] = lane_product[0] - lane_product[1] + 37'sd2097152;
      correction_part[3] = -lane_product[2] - lane_product[3] + 37'sd2097152;
    end
    else begin
      correction_part[0] = lane_product[0] - lane_product[1] + 37'sd2097152;
      correction_part[1] = -lane_product[2] - lane_product[3] + 37'sd2097152;
      correction_part[2] = lane_product[0] + lane_product[1] + 37'sd2097152;
      correction_part[3] = lane_product[2] - lane_product[3] + 37'sd2097152;
    end
    norm = 39'(lane_product[0]) + 39'(lane_product[1]) + 39'(lane_product[2]) + 39'(lane_product[3]);
  end

  // Clock the stored rotation at reset, abort, on each update take and in the renormalisation
  mq_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (rst | abort | (taking && take_level != 2'd3)
                  | (renorming && (renorm_step == 3'(RENORM_NORM_TAKE) || renorm_step == 3'(RENORM_DONE)))),
    .test_enable (scan_en),
    .gated_clk   (rotation_clock)
  );

  // Stored rotation: two components per half, and the renormalisation
  // An abort returns to the rotation of the last issued update.
  always_ff @(posedge rotation_clock) begin
    if (rst) begin
      quaternion[0] <= ONE;
      quaternion[1] <= '0;
      quaternion[2] <= '0;
      quaternion[3] <= '0;
    end
    else if (abort) begin
      for (int i = 0; i < 4; i++) begin
        quaternion[i] <= quaternion_issued[i];
      end
    end
    else if (taking && take_level != 2'd3) begin
      quaternion[operand(take_level, take_half, 0)] <= saturate18(39'(first_sum) >>> 16);
      quaternion[operand(take_level, take_half, 2)] <= saturate18(39'(second_sum) >>> 16);
    end
    else if (renorming && renorm_step == 3'(RENORM_DONE)) begin
      for (int i = 0; i < 4; i++) begin
        quaternion[i] <= saturate18(round_shift(39'(lane_product[i]), 16));
      end
    end
  end

  always_ff @(posedge rotation_clock) begin
    if (renorming && renorm_step == 3'(RENORM_NORM_TAKE)) begin
      factor <= saturate18(round_shift(39'sh300000000 - norm, 17));
    end
  end

  // Clock the correction in the two takes of the last level
  mq_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (taking && take_level == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (correction_clock)
  );

  // Form W = exp(-i phi) U^H, W11 and W22 from half A, W12 and W21 from half B
  always_ff @(posedge correction_clock) begin
    if (!take_half) begin
      correction[11:0] <= saturate12(39'(correction_part[0]) >>> 22);
      correction[23:12] <= saturate12(39'(correction_part[1]) >>> 22);
      correction[83:72] <= saturate12(39'(correction_part[2]) >>> 22);
      correction[95:84] <= saturate12(39'(correction_part[3]) >>> 22);
    end
    else begin
      correction[35:24] <= saturate12(39'(correction_part[0]) >>> 22);
      correction[47:36] <= saturate12(39'(correction_part[1]) >>> 22);
      correction[59:48] <= saturate12(39'(correction_part[2]) >>> 22);
      correction[71:60] <= saturate12(39'(correction_part[3]) >>> 22);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      pending <= 1'b0;
    end
    else if (running && step == 5'(STEP_DONE)) begin
      pending <= 1'b1;
    end
    else if (cor_strobe) begin
      pending <= 1'b0;
    end
  end

  // Count cycles from the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      since_read <= '0;
    end
    else if (last_read) begin
      since_read <= 8'd1;
    end
    else if (since_read != 8'hff) begin
      since_read <= since_read + 8'd1;
    end
  end

  // Port registers, loaded once per update
  assign output_load = cor_strobe & pending;
  assign issue = output_load;

  for (genvar i = 0; i < 4; i++) begin : g_log_quaternion
    assign log_quaternion[i] = saturate16(round_shift(39'(quaternion[i]), 2));
  end

  mq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      cor_data <= IDENTITY;
      ph_data <= '0;
      post_entry <= {80'd0, 16'h4000, 32'd0};
      update_count <= '0;
      latency_cycles <= '0;
      quaternion_issued[0] <= ONE;
      quaternion_issued[1] <= '0;
      quaternion_issued[2] <= '0;
      quaternion_issued[3] <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        quaternion_issued[i] <= quaternion[i];
      end
      cor_data <= correction;
      ph_data <= {phase_change, phase_word};
      post_entry <= {update_count[15:0], metric, log_quaternion[3], log_quaternion[2], log_quaternion[1],
                     log_quaternion[0], phase_change, phase_word};
      update_count <= update_count + 32'd1;
      latency_cycles <= since_read + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cor_valid <= 1'b0;
      ph_valid <= 1'b0;
      post_valid <= 1'b0;
    end
    else begin
      cor_valid <= output_load;
      ph_valid <= output_load;
      post_valid <= output_load;
    end
  end

  assign phase = post_entry[15:0];
  assign dphase = post_entry[31:16];
  assign quat = post_entry[95:32];

endmodule
