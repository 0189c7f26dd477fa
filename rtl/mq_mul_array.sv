// Shared multiplier array

module mq_mul_array (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             kalman_issue,
  input  logic [3:0][17:0] kalman_a,
  input  logic [3:0][17:0] kalman_b,
  input  logic             jones_issue,
  input  logic [3:0][17:0] jones_a,
  input  logic [3:0][17:0] jones_b,
  output logic [3:0][35:0] product
);

  logic [1:0]       stage_valid;
  logic [3:0][17:0] operand_a;
  logic [3:0][17:0] operand_b;
  logic [3:0][26:0] partial_low;
  logic [3:0][26:0] partial_high;
  logic             operand_clock;
  logic             partial_clock;
  logic             product_clock;

  // Track issued operands
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[0], kalman_issue | jones_issue};
    end
  end

  // Clock the operands on an issue
  mq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (kalman_issue | jones_issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  // Register operands
  always_ff @(posedge operand_clock) begin
    if (jones_issue) begin
      operand_a <= jones_a;
      operand_b <= jones_b;
    end
    else begin
      operand_a <= kalman_a;
      operand_b <= kalman_b;
    end
  end

  // Clock the partial products one cycle after the operands
  mq_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  // Clock the products one cycle after the partial products
  mq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  // Form the two partial products, then add them
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge partial_clock) begin
      partial_low[lane] <= $signed(operand_a[lane]) * $signed({1'b0, operand_b[lane][8:0]});
      partial_high[lane] <= $signed(operand_a[lane]) * $signed(operand_b[lane][17:9]);
    end

    always_ff @(posedge product_clock) begin
      product[lane] <= {partial_high[lane], 9'd0} + {{9{partial_low[lane][26]}}, partial_low[lane]};
    end
  end

endmodule
