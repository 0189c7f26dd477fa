// AHB-Lite registers

module mq_ahb_regs #(
  parameter int          LANES = 8,
  parameter logic [7:0]  MAX_APPLY_DELAY = 8'd127,
  parameter logic [7:0]  DEFAULT_APPLY_DELAY = 8'd16,
  parameter logic [15:0] DEFAULT_Q_ANGLE = 16'd0,
  parameter logic [15:0] DEFAULT_Q_PHASE = 16'd0,
  parameter logic [15:0] DEFAULT_R_MEAS = 16'd0,
  parameter logic [15:0] DEFAULT_THRESHOLD = 16'hFFFF,
  parameter logic [7:0]  DEFAULT_POST_COUNT = 8'd16
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         link_rst,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         mbist_active,
  input  logic         hsel,
  input  logic [12:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         config_request,
  output logic [82:0]  config_data,
  input  logic         config_ack,
  input  logic         status_request,
  input  logic [171:0] status_data,
  output logic         status_ack,
  output logic         log_request,
  output logic [9:0]   log_address,
  input  logic         log_ack,
  input  logic [31:0]  log_data,
  input  logic         log_error
);

  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h51, 8'h05, 8'(LANES)};

  localparam logic [4:0] WORD_ID = 5'h00;
  localparam logic [4:0] WORD_CONTROL = 5'h01;
  localparam logic [4:0] WORD_APPLY_DELAY = 5'h02;
  localparam logic [4:0] WORD_NOISE_Q = 5'h03;
  localparam logic [4:0] WORD_NOISE_R = 5'h04;
  localparam logic [4:0] WORD_TRIGGER = 5'h05;
  localparam logic [4:0] WORD_CONFIG_STATUS = 5'h06;
  localparam logic [4:0] WORD_STATUS = 5'h08;
  localparam logic [4:0] WORD_LATENCY = 5'h09;
  localparam logic [4:0] WORD_UPDATES = 5'h0A;
  localparam logic [4:0] WORD_PHASE = 5'h0B;
  localparam logic [4:0] WORD_QUAT01 = 5'h0C;
  localparam logic [4:0] WORD_QUAT23 = 5'h0D;
  localparam logic [4:0] WORD_LOG_STATUS = 5'h10;

  localparam logic [2:0] DATA_IDLE = 3'd0;
  localparam logic [2:0] DATA_READ = 3'd1;
  localparam logic [2:0] DATA_WRITE = 3'd2;
  localparam logic [2:0] DATA_ERROR_FIRST = 3'd3;
  localparam logic [2:0] DATA_ERROR_SECOND = 3'd4;
  localparam logic [2:0] DATA_LOG_WAIT = 3'd5;
  localparam logic [2:0] DATA_LOG_DONE = 3'd6;

  logic [2:0]   data_state;
  logic [2:0]   next_transfer;
  logic [4:0]   data_word;
  logic         accept;
  logic         register_hit;
  logic         access_error;
  logic         config_write;
  logic         software_clk;
  logic [2:0]   control;
  logic [7:0]   apply_delay;
  logic [31:0]  noise_q;
  logic [15:0]  noise_r;
  logic [23:0]  trigger;
  logic [7:0]   apply_delay_write;
  logic         config_busy;
  logic         config_wanted;
  logic         config_start;
  logic         crossing_clk;
  logic         status_pending;
  logic         status_clk;
  logic [171:0] status;
  logic [171:0] snapshot;
  logic         config_pending;
  logic         mbist_shown;
  logic [31:0]  log_word;
  logic [31:0]  register_value;

  // Decode the address phase
  assign accept = hsel && hready && htrans[1];

  always_comb begin
    case (haddr[11:2])
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006: register_hit = 1'b1;
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h010: register_hit = 1'b1;
      default: register_hit = 1'b0;
    endcase
  end

  // Reject what the map does not hold
  // A log read while the core is in reset or under MBIST is refused here, before it crosses.
  always_comb begin
    if (hsize != 3'b010)
      access_error = 1'b1;
    else if (haddr[12])
      access_error = hwrite || core_reset || mbist_active;
    else
      access_error = !register_hit;
  end

  always_comb begin
    if (!accept)
      next_transfer = DATA_IDLE;
    else if (access_error)
      next_transfer = DATA_ERROR_FIRST;
    else if (haddr[12])
      next_transfer = DATA_LOG_WAIT;
    else if (hwrite)
      next_transfer = DATA_WRITE;
    else
      next_transfer = DATA_READ;
  end

  // Step the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn)
      data_state <= DATA_IDLE;
    else begin
      case (data_state)
        DATA_ERROR_FIRST: data_state <= DATA_ERROR_SECOND;
        DATA_LOG_WAIT: begin
          if (core_reset)
            data_state <= DATA_ERROR_FIRST;
          else if (log_request == log_ack)
            data_state <= log_error ? DATA_ERROR_FIRST : DATA_LOG_DONE;
        end
        default: data_state <= next_transfer;
      endcase
    end
  end

  // Reset the word select, because it drives ahb_hrdata before the first transfer
  always_ff @(posedge hclk) begin
    if (!hresetn)
      data_word <= '0;
    else if (accept)
      data_word <= haddr[6:2];
  end

  assign hreadyout = data_state != DATA_ERROR_FIRST && data_state != DATA_LOG_WAIT;
  assign hresp = data_state == DATA_ERROR_FIRST || data_state == DATA_ERROR_SECOND;

  // Write the software registers
  assign config_write = data_state == DATA_WRITE && (data_word == WORD_CONTROL || data_word == WORD_APPLY_DELAY || data_word == WORD_NOISE_Q || data_word == WORD_NOISE_R || data_word == WORD_TRIGGER);
  assign apply_delay_write = hwdata[7:0] > MAX_APPLY_DELAY ? MAX_APPLY_DELAY : hwdata[7:0];

  mq_clock_gate u_software_gate (
    .clk         (hclk),
    .enable      (config_write || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (software_clk)
  );

  always_ff @(posedge software_clk) begin
    if (!hresetn) begin
      control <= 3'b000;
      apply_delay <= DEFAULT_APPLY_DELAY;
      noise_q <= {DEFAULT_Q_PHASE, DEFAULT_Q_ANGLE};
      noise_r <= DEFAULT_R_MEAS;
      trigger <= {DEFAULT_POST_COUNT, DEFAULT_THRESHOLD};
    end
    else if (config_write) begin
      if (data_word == WORD_CONTROL)
        control <= hwdata[2:0];
      if (data_word == WORD_APPLY_DELAY)
        apply_delay <= apply_delay_write;
      if (data_word == WORD_NOISE_Q)
        noise_q <= hwdata;
      if (data_word == WORD_NOISE_R)
        noise_r <= hwdata[15:0];
      if (data_word == WORD_TRIGGER)
        trigger <= hwdata[23:0];
    end
  end

  // Send the configuration across
  // A write during a transfer leaves the wish set, so one more transfer follows the acknowledge.
  assign config_busy = config_request != config_ack;
  assign config_start = config_wanted && !config_busy;

  always_ff @(posedge hclk) begin
    if (link_rst) begin
      config_request <= 1'b0;
      config_wanted <= 1'b1;
    end
    else begin
      if (config_start)
        config_request <= !config_request;
      config_wanted <= (config_wanted && !config_start) || config_write;
    end
  end

  mq_clock_gate u_crossing_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    config_data <= {trigger, noise_r, noise_q, apply_delay, control};
  end

  // Copy each status snapshot
  assign status_pending = status_request != status_ack;

  always_ff @(posedge hclk) begin
    if (link_rst)
      status_ack <= 1'b0;
    else if (status_pending)
      status_ack <= status_request;
  end

  mq_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_pending || link_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (link_rst)
      status <= '0;
    else
      status <= status_data;
  end

  // Send a log read across
  always_ff @(posedge hclk) begin
    if (link_rst)
      log_request <= 1'b0;
    else if (next_transfer == DATA_LOG_WAIT && data_state != DATA_LOG_WAIT && data_state != DATA_ERROR_FIRST)
      log_request <= !log_request;
  end

  always_ff @(posedge hclk) begin
    if (accept && haddr[12])
      log_address <= haddr[11:2];
  end

  always_ff @(posedge hclk) begin
    if (data_state == DATA_LOG_WAIT && log_request == log_ack)
      log_word <= log_data;
  end

  // Read the reset values of the crossings from the first cycle of a core reset
  // The core clears its ends of the handshakes before this side sees its reset, and the registers here clear an edge later.
  // A fabric reset needs no mask, since no transfer is taken while hresetn is low and the registers it clears read their reset values in the first two cycles after it.
  assign snapshot = core_reset ? '0 : status;
  assign config_pending = config_busy || config_wanted || core_reset;
  assign mbist_shown = mbist_active && !core_reset;

  // Select the read data
  always_comb begin
    case (data_word)
      WORD_ID:            register_value = ID_VALUE;
      WORD_CONTROL:       register_value = {29'd0, control};
      WORD_APPLY_DELAY:   register_value = {24'd0, apply_delay};
      WORD_NOISE_Q:       register_value = noise_q;
      WORD_NOISE_R:       register_value = {16'd0, noise_r};
      WORD_TRIGGER:       register_value = {8'd0, trigger};
      WORD_CONFIG_STATUS: register_value = {16'd0, snapshot[7:0], 7'd0, config_pending};
      WORD_STATUS:        register_value = {28'd0, snapshot[9], core_reset, mbist_shown, snapshot[8]};
      WORD_LATENCY:       register_value = {24'd0, snapshot[17:10]};
      WORD_UPDATES:       register_value = snapshot[49:18];
      WORD_PHASE:         register_value = snapshot[81:50];
      WORD_QUAT01:        register_value = snapshot[113:82];
      WORD_QUAT23:        register_value = snapshot[145:114];
      WORD_LOG_STATUS:    register_value = {snapshot[171:156], snapshot[155:148], 6'd0, snapshot[147], snapshot[146]};
      default:            register_value = '0;
    endcase
  end

  assign hrdata = data_state == DATA_LOG_DONE ? log_word : register_value;

  // Check the stored delay limit
  always_ff @(posedge hclk) begin
    if (hresetn)
      assert (apply_delay <= MAX_APPLY_DELAY);
  end

endmodule
