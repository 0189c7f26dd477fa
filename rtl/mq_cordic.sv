// Rotation CORDIC

module mq_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [19:0]        angle,
  output logic               valid,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  // Arctangent of 2**-i in 2**-24 turn, rounded, entry i in bits 22*i and up
  localparam logic [395:0] ATAN = {
    22'd20,      22'd41,      22'd81,     22'd163,    22'd326,    22'd652,
    22'd1304,    22'd2608,    22'd5215,   22'd10430,  22'd20860,  22'd41718,
    22'd83416,   22'd166669,  22'd332050, 22'd654136, 22'd1238021, 22'd2097152
  };

  // Product of 1/sqrt(1 + 4**-i) over 18 iterations at 2**18
  localparam logic signed [19:0] GAIN = 20'sd159188;

  // Least significant bit of the angle after the first 2 * stages iterations
  function automatic logic angle_parity(int stages);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < 2 * stages; i++) begin
      parity = parity ^ ATAN[22 * i];
    end
    return parity;
  endfunction

  // First-stage x and y for each pair of turns (bit set for a positive residual)
  function automatic logic [19:0] start_x(logic [1:0] turn);
    logic signed [19:0] half;
    half = GAIN >>> 1;
    return (turn[0] == turn[1]) ? GAIN - half : GAIN + half;
  endfunction

  function automatic logic [19:0] start_y(logic [1:0] turn);
    logic signed [19:0] first;
    logic signed [19:0] half;
    first = turn[0] ? GAIN : -GAIN;
    half = GAIN >>> 1;
    return turn[1] ? first + half : first - half;
  endfunction

  logic [10:0]               stage_valid;
  logic [19:0]               offset_angle;
  logic [1:0]                quadrant_in;
  logic [18:0]               residual;
  logic [1:0]                quadrant [10];
  logic [1:0]                first_turn;
  logic [19:0]               x [10];
  logic [19:0]               y [10];
  logic [23:0]               z [9];
  logic [19:0]               residual_stored;
  logic signed [19:0]        round_x;
  logic signed [19:0]        round_y;
  logic signed [17:0]        out_x;
  logic signed [17:0]        out_y;
  logic                      stage_clock;

  // Track the eleven stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[9:0], start};
    end
  end

  assign valid = stage_valid[10];

  // Clock the stages while a rotation is in flight
  // Keep the valid of each stage as its load condition, because the gate opens for all stages at once.
  mq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (start | (|stage_valid[9:0])),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // Split off the nearest quarter turn
  always_comb begin
    offset_angle = angle + 20'h20000;
    quadrant_in = offset_angle[19:18];
    residual = angle[18:0] - {quadrant_in[0], 18'd0};
  end

  always_ff @(posedge stage_clock) begin
    if (start) begin
      quadrant[0] <= quadrant_in;
      residual_stored <= {residual[18], residual};
    end
  end

  // Start every rotation from the gain on the x axis
  assign x[0] = GAIN;
  assign y[0] = '0;
  assign z[0] = {residual_stored, 4'd0};

  // Rotate, two iterations a stage
  for (genvar s = 0; s < 9; s++) begin : g_stage
    logic [2:0][19:0] step_x;
    logic [2:0][19:0] step_y;
    logic [2:0][23:0] step_z;

    always_comb begin
      step_x[0] = x[s];
      step_y[0] = y[s];
      step_z[0] = z[s];
      for (int k = 0; k < 2; k++) begin
        if ($signed(step_z[k]) >= 0) begin
          step_x[k + 1] = $signed(step_x[k]) - ($signed(step_y[k]) >>> (2 * s + k));
          step_y[k + 1] = $signed(step_y[k]) + ($signed(step_x[k]) >>> (2 * s + k));
          step_z[k + 1] = step_z[k] - {2'd0, ATAN[22 * (2 * s + k) +: 22]};
        end
        else begin
          step_x[k + 1] = $signed(step_x[k]) + ($signed(step_y[k]) >>> (2 * s + k));
          step_y[k + 1] = $signed(step_y[k]) - ($signed(step_x[k]) >>> (2 * s + k));
          step_z[k + 1] = step_z[k] + {2'd0, ATAN[22 * (2 * s + k) +: 22]};
        end
      end
    end

    always_ff @(posedge stage_clock) begin
      if (stage_valid[s]) begin
        quadrant[s + 1] <= quadrant[s];
      end
    end

    // Keep only the two turns of the first stage, because its x and y take one of four fixed values
    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        if (stage_valid[s]) begin
          first_turn <= {$signed(step_z[1]) >= 0, $signed(step_z[0]) >= 0};
        end
      end

      assign x[1] = start_x(first_turn);
      assign y[1] = start_y(first_turn);
    end
    else begin : g_later
      always_ff @(posedge stage_clock) begin
        if (stage_valid[s]) begin
          x[s + 1] <= step_x[2];
          y[s + 1] <= step_y[2];
        end
      end
    end

    // Drop the angle's least significant bit, which is the known parity of the arctangents applied so far
    if (s < 8) begin : g_angle
      logic [22:0] angle_upper;

      always_ff @(posedge stage_clock) begin
        if (stage_valid[s]) begin
          angle_upper <= step_z[2][23:1];
        end
      end

      assign z[s + 1] = {angle_upper, angle_parity(s + 1)};
    end
  end

  // Round to 2**16 and place the quadrant
  always_comb begin
    round_x = ($signed(x[9]) + 20'sd2) >>> 2;
    round_y = ($signed(y[9]) + 20'sd2) >>> 2;
    out_x = round_x[17:0];
    out_y = round_y[17:0];
  end

  always_ff @(posedge stage_clock) begin
    if (stage_valid[9]) begin
      case (quadrant[9])
        2'd0: begin
          cosine <= out_x;
          sine <= out_y;
        end
        2'd1: begin
          cosine <= -out_y;
          sine <= out_x;
        end
        2'd2: begin
          cosine <= -out_x;
          sine <= -out_y;
        end
        default: begin
          cosine <= out_y;
          sine <= -out_x;
        end
      endcase
    end
  end

endmodule
