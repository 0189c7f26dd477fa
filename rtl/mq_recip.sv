// Reciprocal unit

module mq_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] value,
  output logic [4:0]  exponent,
  output logic [16:0] mantissa
);

  typedef logic [2175:0] seed_table_t;

  // Seeds are 1/(1 + (k + 0.5)/128) at 2**16, rounded, seed k in bits 17*k and up
  function automatic seed_table_t seed_table();
    seed_table_t table_out;
    for (int k = 0; k < 128; k++) begin
      table_out[17 * k +: 17] = 17'((33554432 + 257 + 2 * k) / (514 + 4 * k));
    end
    return table_out;
  endfunction

  localparam seed_table_t SEED = seed_table();

  logic [4:0]         stage_valid;
  logic [31:0]        shift16;
  logic [31:0]        shift8;
  logic [31:0]        shift4;
  logic [31:0]        shift2;
  logic [31:0]        shift1;
  logic [4:0]         zeros;
  logic [31:0]        normal;
  logic [16:0]        divisor;
  logic [14:0]        seed_fraction;
  logic [14:0]        fraction_stage3;
  logic [14:0]        fraction_stage4;
  logic [14:0]        fraction_stage5;
  logic [16:0]        seed;
  logic [16:0]        seed_stage4;
  logic [16:0]        seed_stage5;
  logic [25:0]        estimate_low;
  logic [24:0]        estimate_high;
  logic signed [34:0] error_wide;
  logic signed [17:0] error_next;
  logic signed [17:0] error;
  logic signed [26:0] correction_low;
  logic signed [26:0] correction_high;
  logic signed [41:0] corrected;
  logic               stage_clock;

  // Track the six stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], start};
    end
  end

  // Clock the stages while a reciprocal is in flight
  // Keep the valid of each stage as its load condition, because the gate opens for all stages at once.
  mq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (start | (|stage_valid[4:0])),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // Count leading zeros by halving
  always_comb begin
    zeros[4] = (value[31:16] == 16'd0);
    shift16 = zeros[4] ? {value[15:0], 16'd0} : value;
    zeros[3] = (shift16[31:24] == 8'd0);
    shift8 = zeros[3] ? {shift16[23:0], 8'd0} : shift16;
    zeros[2] = (shift8[31:28] == 4'd0);
    shift4 = zeros[2] ? {shift8[27:0], 4'd0} : shift8;
    zeros[1] = (shift4[31:30] == 2'd0);
    shift2 = zeros[1] ? {shift4[29:0], 2'd0} : shift4;
    zeros[0] = !shift2[31];
    shift1 = zeros[0] ? {shift2[30:0], 1'b0} : shift2;
  end

  // Stage 1: normalize
  always_ff @(posedge stage_clock) begin
    if (start) begin
      exponent <= ~zeros;
      normal <= shift1;
    end
  end

  // Stage 2: look up the seed
  // Every seed lies between 0.5 and 1, so only its fraction bits are stored and bit 15 is restored as a constant.
  always_ff @(posedge stage_clock) begin
    if (stage_valid[0]) begin
      seed_fraction <= SEED[17 * normal[30:24] +: 15];
      divisor <= normal[31:15];
    end
  end

  assign seed = {2'b01, seed_fraction};

  // Stages 3 and 4: error 1 - m*r0, scaled by 2**24
  always_ff @(posedge stage_clock) begin
    if (stage_valid[1]) begin
      estimate_low <= divisor * seed[8:0];
      estimate_high <= divisor * seed[16:9];
      fraction_stage3 <= seed_fraction;
    end
  end

  always_comb begin
    error_wide = 35'sh100000000 - $signed({1'b0, estimate_high, 9'd0}) - $signed({9'd0, estimate_low});
    if (error_wide[34:25] != {10{error_wide[34]}}) begin
      error_next = error_wide[34] ? -18'sh20000 : 18'sh1ffff;
    end
    else begin
      error_next = error_wide[25:8];
    end
  end

  always_ff @(posedge stage_clock) begin
    if (stage_valid[2]) begin
      error <= error_next;
      fraction_stage4 <= fraction_stage3;
    end
  end

  // Stages 5 and 6: r0 + r0*error, rounded
  always_ff @(posedge stage_clock) begin
    if (stage_valid[3]) begin
      correction_low <= $signed({1'b0, seed_stage4}) * $signed({1'b0, error[8:0]});
      correction_high <= $signed({1'b0, seed_stage4}) * $signed(error[17:9]);
      fraction_stage5 <= fraction_stage4;
    end
  end

  assign seed_stage4 = {2'b01, fraction_stage4};
  assign seed_stage5 = {2'b01, fraction_stage5};

  assign corrected = $signed({1'b0, seed_stage5, 24'd8388608})
                     + 42'($signed({correction_high, 9'd0}))
                     + $signed({{15{correction_low[26]}}, correction_low});

  always_ff @(posedge stage_clock) begin
    if (stage_valid[4]) begin
      mantissa <= corrected[40:24];
    end
  end

endmodule
