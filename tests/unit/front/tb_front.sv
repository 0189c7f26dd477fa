// Front end unit testbench

`timescale 1ns / 1ps

module tb_front;

  parameter int LANES = 8;

  logic               clk = 1'b0;
  logic               rst;
  logic               sym_valid;
  logic [255:0]       sym_data;
  logic               track_enable;
  logic               qam16;
  logic [7:0]         apply_delay;
  logic               cfg_load;
  logic               load_window;
  logic               cor_valid;
  logic               mbist_active;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [31:0]        bist_wdata;
  logic [255:0]       bist_rdata;
  logic               frame_start;
  logic               cor_strobe;
  logic               last_read;
  logic               stat_valid;
  logic signed [25:0] stat_a;
  logic signed [25:0] stat_s1;
  logic signed [25:0] stat_s2;
  logic signed [25:0] stat_s3;
  logic signed [25:0] stat_g1;
  logic signed [25:0] stat_g2;
  logic signed [25:0] stat_g3;
  logic signed [25:0] stat_g4;
  logic signed [25:0] stat_err;
  logic [1:0]         stat_lag;
  logic               tracking;
  logic               waiting;

  mq_front #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .track_enable (track_enable),
    .qam16        (qam16),
    .apply_delay  (apply_delay),
    .cfg_load     (cfg_load),
    .load_window  (load_window),
    .cor_valid    (cor_valid),
    .mbist_active (mbist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata),
    .frame_start  (frame_start),
    .cor_strobe   (cor_strobe),
    .last_read    (last_read),
    .stat_valid   (stat_valid),
    .stat_a       (stat_a),
    .stat_s1      (stat_s1),
    .stat_s2      (stat_s2),
    .stat_s3      (stat_s3),
    .stat_g1      (stat_g1),
    .stat_g2      (stat_g2),
    .stat_g3      (stat_g3),
    .stat_g4      (stat_g4),
    .stat_err     (stat_err),
    .stat_lag     (stat_lag),
    .tracking     (tracking),
    .waiting      (waiting)
  );

  always #1 clk = ~clk;

  // Stimulus of the current cycle
  logic       line_rst;
  logic       line_mbist;
  logic       line_valid;
  logic       line_request;
  logic       line_enable;
  logic       line_qam16;
  logic [7:0] line_delay;
  logic [255:0] line_data;

  // Configuration handshake and back end stand-ins
  logic       pending;
  logic       pending_enable;
  logic       pending_qam16;
  logic [7:0] pending_delay;

  always @(posedge clk) begin
    if (rst) begin
      track_enable <= 1'b0;
      qam16 <= 1'b0;
      apply_delay <= 8'd40;
      pending <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      cor_valid <= cor_strobe;
      if (cfg_load) begin
        track_enable <= pending_enable;
        qam16 <= pending_qam16;
        apply_delay <= pending_delay;
        pending <= 1'b0;
      end
    end
  end

  // Exercise the MBIST port with a write and a read-back in turn
  int          bist_step;
  logic        bist_check;
  int          bist_errors;

  function automatic logic [31:0] bist_pattern(input logic [7:0] address);
    return {address, 8'h3C, ~address, 8'h5A};
  endfunction

  int    stim_file;
  int    log_file;
  int    cycle;
  int    fields;
  string stim_path;
  string log_path;
  string ram_text;
  string stat_text;

  initial begin
    rst = 1'b1;
    mbist_active = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    cfg_load = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_wdata = '0;
    pending = 1'b0;
    bist_step = 0;
    bist_check = 1'b0;
    bist_errors = 0;
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("FAIL missing +stim or +log");
      $fatal(1);
    end
    stim_file = $fopen(stim_path, "r");
    log_file = $fopen(log_path, "w");
    if (stim_file == 0 || log_file == 0) begin
      $display("FAIL cannot open %s or %s", stim_path, log_path);
      $fatal(1);
    end
    cycle = 0;
    @(posedge clk);
    forever begin
      @(negedge clk);

      // Check the MBIST read of the previous cycle
      if (bist_check) begin
        for (int ram = 0; ram < 8; ram++) begin
          if (bist_rdata[32*ram +: 32] !== bist_pattern(bist_addr)) begin
            bist_errors++;
            $display("FAIL cycle %0d: MBIST read of RAM %0d at %0d gave %h", cycle, ram, bist_addr,
                     bist_rdata[32*ram +: 32]);
          end
        end
      end

      // Drive the cycle
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h\n", line_rst, line_mbist, line_valid,
                       line_request, line_enable, line_qam16, line_delay, line_data);
      if (fields != 8)
        break;
      rst = line_rst;
      mbist_active = line_mbist;
      sym_valid = line_valid;
      sym_data = line_data;
      if (line_request) begin
        pending = 1'b1;
        pending_enable = line_enable;
        pending_qam16 = line_qam16;
        pending_delay = line_delay;
      end
      bist_check = 1'b0;
      bist_ce = 1'b0;
      bist_we = 1'b0;
      if (!mbist_active)
        bist_step = 0;
      if (mbist_active) begin
        bist_ce = 1'b1;
        bist_we = !bist_step[0];
        bist_addr = 8'(bist_step >> 1);
        bist_check = bist_step[0];
        bist_wdata = bist_pattern(bist_addr);
        bist_step++;
      end
      #0.2;
      cfg_load = pending & load_window;
      #0.2;

      // Record the cycle
      ram_text = "";
      if (dut.write_enable)
        ram_text = $sformatf("w%0d", dut.write_address);
      if (dut.read_enable != 8'd0)
        ram_text = {ram_text, $sformatf("r%02h:%0d", dut.read_enable, dut.read_address)};
      stat_text = "";
      if (stat_valid)
        stat_text = $sformatf(" lag=%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", stat_lag, stat_a, stat_s1,
                              stat_s2, stat_s3, stat_g1, stat_g2, stat_g3, stat_g4, stat_err);
      $fdisplay(log_file, "%0d %b%b%b%b %b%b%b %s%s", cycle, frame_start, last_read, cor_strobe,
                stat_valid, load_window, tracking, waiting, ram_text, stat_text);
      cycle++;
    end
    $fclose(log_file);
    if (bist_errors != 0)
      $display("FAIL %0d MBIST read errors", bist_errors);
    $display("cycles %0d", cycle);
    $finish;
  end

endmodule
