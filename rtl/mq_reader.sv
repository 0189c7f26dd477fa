// Frame sequencer and window reader

module mq_reader #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  track_enable,
  input  logic                  cfg_load,
  input  logic                  mbist_active,
  input  logic                  window_ready,
  input  logic                  window_completing,
  input  logic [2:0]            window_slot,
  input  logic [1:0]            window_lag,
  input  logic [255:0]          ram_read_data,
  output logic                  frame_running,
  output logic [7:0]            frame_cycle,
  output logic                  frame_begin,
  output logic                  reading,
  output logic [7:0]            read_enable,
  output logic [7:0]            read_address,
  output logic [32*LANES-1:0]   lane_data,
  output logic                  accumulate_valid,
  output logic                  accumulate_first,
  output logic                  stat_load,
  output logic                  frame_start,
  output logic                  cor_strobe,
  output logic                  last_read,
  output logic                  stat_valid,
  output logic [1:0]            stat_lag,
  output logic                  load_window,
  output logic                  tracking,
  output logic                  waiting
);

  localparam int READ_CYCLES = 256 / LANES;
  localparam int FRAME_CYCLES = READ_CYCLES + 96;

  logic       abort;
  logic       frame_waiting;
  logic       last_cycle;
  logic [2:0] read_slot;

  // Start a frame once its window is complete and the previous frame has ended
  assign abort = rst | cfg_load | mbist_active;
  assign frame_begin = ~abort & window_completing & ~frame_running
                     | ~abort & frame_running & last_cycle & (window_ready | window_completing);

  // Step the frame
  always_ff @(posedge clk) begin
    if (abort) begin
      frame_running <= 1'b0;
      frame_waiting <= 1'b0;
    end else begin
      frame_running <= frame_begin | (frame_running & ~last_cycle);
      frame_waiting <= ~frame_begin & (frame_waiting | (frame_running & last_cycle));
    end
  end

  // Count frame cycles, holding in a wait
  always_ff @(posedge clk) begin
    if (frame_begin)
      frame_cycle <= 8'd0;
    else if (frame_running)
      frame_cycle <= frame_cycle + 8'd1;
  end

  // Take over the slot of the completed window
  always_ff @(posedge clk) begin
    if (frame_begin)
      read_slot <= window_slot;
  end

  // Decode frame events one cycle ahead
  always_ff @(posedge clk) begin
    if (abort) begin
      last_cycle <= 1'b0;
      reading <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      stat_load <= 1'b0;
      stat_valid <= 1'b0;
      last_read <= 1'b0;
      cor_strobe <= 1'b0;
    end else begin
      last_cycle <= frame_running & (frame_cycle == 8'(FRAME_CYCLES - 2));
      reading <= frame_begin | (reading & (frame_cycle != 8'(READ_CYCLES - 1)));
      accumulate_valid <= frame_running & (frame_cycle >= 8'd3) & (frame_cycle <= 8'(READ_CYCLES + 2));
      accumulate_first <= frame_running & (frame_cycle == 8'd3);
      stat_load <= frame_running & (frame_cycle == 8'(READ_CYCLES + 6));
      stat_valid <= frame_running & (frame_cycle == 8'(READ_CYCLES + 7));
      last_read <= frame_running & (frame_cycle == 8'(READ_CYCLES - 2));
      cor_strobe <= frame_running & (frame_cycle == 8'(FRAME_CYCLES - 3));
    end
  end

  // Mark frame cycle 0
  always_ff @(posedge clk) begin
    if (rst)
      frame_start <= 1'b0;
    else
      frame_start <= frame_begin;
  end

  // Hold the lag of the window being read
  always_ff @(posedge clk) begin
    if (rst)
      stat_lag <= 2'd0;
    else if (frame_start)
      stat_lag <= window_lag;
  end

  // Address the ring slot and map SRAMs to lanes
  generate
    if (LANES == 8) begin : g_eight
      assign read_enable = {8{reading}};
      assign read_address = {read_slot, frame_cycle[4:0]};
      assign lane_data = ram_read_data;
    end else begin : g_four
      assign read_enable = {{4{reading & frame_cycle[0]}}, {4{reading & ~frame_cycle[0]}}};
      assign read_address = {read_slot, frame_cycle[5:1]};

      logic upper_select;

      // Take SRAMs 4 to 7 in the cycle after an odd read
      always_ff @(posedge clk) begin
        upper_select <= reading & frame_cycle[0];
      end

      assign lane_data = upper_select ? ram_read_data[255:128] : ram_read_data[127:0];
    end
  endgenerate

  // Allow loads outside a frame and in its last cycle
  assign load_window = ~frame_running | last_cycle;

  // Drop tracking and waiting together in the first cycle of an MBIST run
  // The abort clears the wait only at the next edge, and a snapshot taken there must not show a wait without tracking.
  assign tracking = track_enable & ~mbist_active;
  assign waiting = frame_waiting & ~mbist_active;

endmodule
