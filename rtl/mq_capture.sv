// Window capture

module mq_capture #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sym_valid,
  input  logic [255:0] sym_data,
  input  logic         track_enable,
  input  logic [7:0]   apply_delay,
  input  logic         cfg_load,
  input  logic         cor_valid,
  input  logic         mbist_active,
  input  logic         frame_running,
  input  logic [7:0]   frame_cycle,
  input  logic         frame_begin,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         window_ready,
  output logic         window_completing,
  output logic [2:0]   window_slot,
  output logic [1:0]   window_lag
);

  localparam int READ_CYCLES = 256 / LANES;
  localparam int FRAME_CYCLES = READ_CYCLES + 96;

  logic       beat_valid;
  logic       capture_open;
  logic [4:0] beat_count;
  logic [4:0] beat_index;
  logic [1:0] window_tag;
  logic       effect_pending;
  logic       effect_now;
  logic [7:0] effect_countdown;
  logic [1:0] corrections_in_force;
  logic [1:0] corrections_issued;
  logic       restart;
  logic       early_span;
  logic       span_hit;
  logic       open_next;
  logic       beat_clock;

  // Clock the beat register while the next cycle can write a beat
  // The enable predicts write_enable of the next cycle from the next state of capture_open, so that beat 0 of a window is registered in time.
  // It takes track_enable as it stands unless cfg_load is high, because the shadow register behind it changes only with cfg_load or a reset.
  // It leaves out sym_valid, because the gate's clock arrives about 200 ps before the registers' and the port's budget leaves too little for the path. Invalid beats of an open span are loaded and never written.
  mq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (~rst & (track_enable | cfg_load) & open_next),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    write_data <= sym_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= sym_valid;
  end

  // Count down to the effect point of the latest correction
  always_ff @(posedge clk) begin
    if (rst) begin
      effect_pending <= 1'b0;
      effect_now <= 1'b0;
    end else begin
      effect_pending <= cor_valid | (effect_pending & (effect_countdown != 8'd0));
      effect_now <= cor_valid ? (apply_delay == 8'd0) : (effect_pending & (effect_countdown == 8'd1));
    end
  end

  // Load the delay with each correction
  always_ff @(posedge clk) begin
    if (cor_valid)
      effect_countdown <= apply_delay;
    else if (effect_pending)
      effect_countdown <= effect_countdown - 8'd1;
  end

  // Count corrections issued and in force
  always_ff @(posedge clk) begin
    if (rst) begin
      corrections_in_force <= 2'd0;
      corrections_issued <= 2'd0;
    end else begin
      corrections_in_force <= corrections_in_force + {1'b0, effect_now};
      corrections_issued <= corrections_issued + {1'b0, cor_valid};
    end
  end

  // Open the span 32 write cycles before an effect point late in the frame, else at T-32
  // A late hit from frame cycle T-33 on finds the span already open, so no upper bound is decoded.
  assign early_span = effect_pending
                    & (effect_countdown == 8'd33)
                    & (frame_cycle >= 8'(FRAME_CYCLES - 64));
  assign span_hit = frame_running & (early_span | (frame_cycle == 8'(FRAME_CYCLES - 33)));

  // Write the beat at its place in the window
  assign restart = rst | cfg_load | mbist_active;
  assign beat_index = effect_now ? 5'd0 : beat_count;
  assign write_enable = beat_valid & capture_open & track_enable & ~mbist_active & ~rst;
  assign write_address = {window_slot, beat_index};
  assign window_completing = write_enable & (beat_index == 5'd31);

  // Predict capture_open after the edge
  assign open_next = restart | (~frame_begin & ~window_completing & (span_hit | capture_open));

  // Track the window state
  always_ff @(posedge clk) begin
    if (restart) begin
      capture_open <= 1'b1;
      window_ready <= 1'b0;
      beat_count <= 5'd0;
      window_slot <= 3'd0;
    end else if (frame_begin) begin
      capture_open <= 1'b0;
      window_ready <= 1'b0;
      beat_count <= 5'd0;
      window_slot <= window_slot + 3'd1;
    end else begin
      if (window_completing)
        capture_open <= 1'b0;
      else if (span_hit)
        capture_open <= 1'b1;
      if (window_completing)
        window_ready <= 1'b1;
      beat_count <= beat_index + {4'd0, write_enable};
    end
  end

  // Tag the window with the corrections in force at its first beat
  always_ff @(posedge clk) begin
    if (capture_open && beat_index == 5'd0)
      window_tag <= corrections_in_force + {1'b0, effect_now};
  end

  // Count the corrections issued since the tag
  assign window_lag = corrections_issued - window_tag;

endmodule
