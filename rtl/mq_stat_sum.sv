// Cross-lane sum and window accumulator of one statistic

module mq_stat_sum #(
  parameter int LANES = 8,
  parameter int IN_BITS = 10,
  parameter bit SIGNED = 1'b1
) (
  input  logic                   clk,
  input  logic                   accumulate_first,
  input  logic [LANES*IN_BITS-1:0] operands,
  output logic [IN_BITS+7:0]     total
);

  localparam int ROW_BITS = IN_BITS + $clog2(LANES);
  localparam int TOTAL_BITS = IN_BITS + 8;
  localparam int STEPS = LANES - 2;
  localparam int ROWS = LANES + 2 * STEPS;

  wire [ROW_BITS-1:0] row [ROWS];

  logic [TOTAL_BITS-1:0] start;

  // Offset signed terms by half their range, so that the rows stay unsigned
  for (genvar i = 0; i < LANES; i++) begin : g_offset
    wire [IN_BITS-1:0] value = operands[i*IN_BITS +: IN_BITS];

    assign row[i] = {{(ROW_BITS - IN_BITS){1'b0}}, value[IN_BITS-1] ^ SIGNED, value[IN_BITS-2:0]};
  end

  // Compress three rows into two, oldest rows first, which gives a tree of depth 4 at 8 lanes
  for (genvar j = 0; j < STEPS; j++) begin : g_compress
    wire [ROW_BITS-1:0] first = row[3*j];
    wire [ROW_BITS-1:0] second = row[3*j+1];
    wire [ROW_BITS-1:0] third = row[3*j+2];
    wire [ROW_BITS-1:0] majority = (first & second) | (first & third) | (second & third);

    assign row[LANES+2*j] = first ^ second ^ third;
    assign row[LANES+2*j+1] = {majority[ROW_BITS-2:0], 1'b0};
  end

  // Start a signed window at minus the offset of its 256 terms, which is the top bit alone
  assign start = accumulate_first ? {SIGNED, {(TOTAL_BITS - 1){1'b0}}} : total;

  // Accumulate the window on every edge of the clock, which the parent gates with the load enable
  always_ff @(posedge clk) begin
    total <= start + TOTAL_BITS'(row[ROWS-2]) + TOTAL_BITS'(row[ROWS-1]);
  end

endmodule
