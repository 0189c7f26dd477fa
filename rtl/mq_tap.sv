// Test access port

module mq_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [11:0] mbist_status,
  input  logic        mbist_start_ack,
  output logic        mbist_start_request,
  output logic        test_mode
);

  localparam logic [31:0] IDCODE_VALUE = 32'h54D5101F;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;

  // Follow TMS through the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_IDCODE;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Capture and shift the selected data register
  // BYPASS uses bit 0 alone, the MBIST status the low 12 bits.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= '0;
    else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_MBIST:  dr_shift <= {20'd0, mbist_status};
        default:   dr_shift <= '0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST:  dr_shift <= {20'd0, tdi, dr_shift[11:1]};
        default:   dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
    end
    else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
    end
    else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= ir_shift == IR_SCAN;
    end
  end

  // Request an MBIST run
  // The request stays up until the core has seen it, so a TAP reset can never fake a start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start_request <= 1'b0;
    else if (mbist_start_request && mbist_start_ack)
      mbist_start_request <= 1'b0;
    else if (state == UPDATE_IR && ir_shift == IR_MBIST && !mbist_start_ack)
      mbist_start_request <= 1'b1;
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
