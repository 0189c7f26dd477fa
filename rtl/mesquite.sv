// Mesquite-PPT top level

module mesquite #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         sym_valid,
  input  logic [255:0] sym_data,
  output logic         cor_valid,
  output logic [95:0]  cor_data,
  output logic         ph_valid,
  output logic [31:0]  ph_data,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam logic [7:0] MAX_APPLY_DELAY = 8'(256 / LANES + 95);
  localparam logic [7:0] DEFAULT_APPLY_DELAY = 8'd40;
  localparam logic [15:0] DEFAULT_Q_ANGLE = 16'd1024;
  localparam logic [15:0] DEFAULT_Q_PHASE = 16'd4096;
  localparam logic [15:0] DEFAULT_R_MEAS = 16'd4096;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'hFFFF;
  localparam logic [7:0] DEFAULT_POST_COUNT = 8'd16;

  // Resets
  logic         test_mode;
  logic         core_reset;
  logic         fabric_running_core;
  logic         core_link_reset;
  logic         core_reset_fabric;
  logic         fabric_link_reset;

  // Configuration
  logic         config_request;
  logic         config_request_core;
  logic [82:0]  config_data;
  logic         config_ack;
  logic         config_ack_fabric;
  logic         cfg_load;
  logic         config_loaded;
  logic         load_window;
  logic         track_enable;
  logic         qam16;
  logic         log_arm;
  logic [7:0]   apply_delay;
  logic [15:0]  q_angle;
  logic [15:0]  q_phase;
  logic [15:0]  r_meas;
  logic [15:0]  threshold;
  logic [7:0]   post_count;

  // Status and log reads
  logic         status_request;
  logic         status_request_fabric;
  logic [171:0] status_data;
  logic         status_ack;
  logic         status_ack_core;
  logic         log_request;
  logic         log_request_core;
  logic [9:0]   log_address;
  logic         log_ack;
  logic         log_ack_fabric;
  logic [31:0]  log_data;
  logic         log_error;
  logic         log_read_request;
  logic [7:0]   log_read_address;
  logic         log_read_grant;
  logic [127:0] log_rdata;

  // Frame and filter
  logic         tracking;
  logic         waiting;
  logic         frame_start;
  logic         cor_strobe;
  logic         last_read;
  logic         stat_valid;
  logic signed [25:0] stat_a;
  logic signed [25:0] stat_s1;
  logic signed [25:0] stat_s2;
  logic signed [25:0] stat_s3;
  logic signed [25:0] stat_g1;
  logic signed [25:0] stat_g2;
  logic signed [25:0] stat_g3;
  logic signed [25:0] stat_g4;
  logic signed [25:0] stat_err;
  logic [1:0]   stat_lag;
  logic         post_valid;
  logic [127:0] post_entry;
  logic [7:0]   latency_cycles;
  logic [31:0]  update_count;
  logic [15:0]  phase;
  logic [15:0]  dphase;
  logic [63:0]  quat;
  logic         triggered;
  logic         frozen;
  logic [7:0]   trigger_entry;
  logic [15:0]  entries;

  // Test
  logic         mbist_start_request;
  logic         mbist_start_core;
  logic         mbist_start_ack;
  logic         mbist_running;
  logic         mbist_running_fabric;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic [11:0]  mbist_status;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [255:0] window_rdata;

  // Synchronize the core reset
  mq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  // Carry each domain's reset to the other
  // Both ends of every handshake are held in reset while either domain is.
  mq_sync u_fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (hresetn),
    .out (fabric_running_core)
  );

  assign core_link_reset = core_reset || !fabric_running_core;

  mq_sync u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .in  (core_reset),
    .out (core_reset_fabric)
  );

  assign fabric_link_reset = !hresetn || core_reset_fabric;

  // Synchronize the handshake toggles
  mq_sync #(.USE_RESET(1'b1)) u_config_request_sync (
    .clk (clk),
    .rst (core_link_reset),
    .in  (config_request),
    .out (config_request_core)
  );

  mq_sync #(.USE_RESET(1'b1)) u_config_ack_sync (
    .clk (hclk),
    .rst (fabric_link_reset),
    .in  (config_ack),
    .out (config_ack_fabric)
  );

  mq_sync #(.USE_RESET(1'b1)) u_status_request_sync (
    .clk (hclk),
    .rst (fabric_link_reset),
    .in  (status_request),
    .out (status_request_fabric)
  );

  mq_sync #(.USE_RESET(1'b1)) u_status_ack_sync (
    .clk (clk),
    .rst (core_link_reset),
    .in  (status_ack),
    .out (status_ack_core)
  );

  mq_sync #(.USE_RESET(1'b1)) u_log_request_sync (
    .clk (clk),
    .rst (core_link_reset),
    .in  (log_request),
    .out (log_request_core)
  );

  mq_sync #(.USE_RESET(1'b1)) u_log_ack_sync (
    .clk (hclk),
    .rst (fabric_link_reset),
    .in  (log_ack),
    .out (log_ack_fabric)
  );

  // Synchronize the MBIST signals
  mq_sync #(.USE_RESET(1'b1)) u_mbist_running_sync (
    .clk (hclk),
    .rst (fabric_link_reset),
    .in  (mbist_running),
    .out (mbist_running_fabric)
  );

  // Keep the start request's synchronizer out of the core reset, so that a request held across a reset stays seen
  mq_sync u_mbist_start_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (mbist_start_request),
    .out (mbist_start_core)
  );

  mq_sync u_mbist_start_ack_sync (
    .clk (tck),
    .rst (1'b0),
    .in  (mbist_start_core),
    .out (mbist_start_ack)
  );

  mq_sync #(.WIDTH(12)) u_mbist_status_sync (
    .clk (tck),
    .rst (1'b0),
    .in  ({mbist_done, mbist_running, mbist_fail}),
    .out (mbist_status)
  );

  // Front end
  mq_front #(.LANES(LANES)) u_front (
    .clk          (clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .track_enable (track_enable),
    .qam16        (qam16),
    .apply_delay  (apply_delay),
    .cfg_load     (cfg_load),
    .load_window  (load_window),
    .cor_valid    (cor_valid),
    .mbist_active (mbist_running),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   ({32{bist_data}}),
    .bist_rdata   (window_rdata),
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

  // Tracking filter
  mq_track u_track (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .abort          (mbist_running),
    .cor_strobe     (cor_strobe),
    .last_read      (last_read),
    .stat_valid     (stat_valid),
    .stat_a         (stat_a),
    .stat_s1        (stat_s1),
    .stat_s2        (stat_s2),
    .stat_s3        (stat_s3),
    .stat_g1        (stat_g1),
    .stat_g2        (stat_g2),
    .stat_g3        (stat_g3),
    .stat_g4        (stat_g4),
    .stat_err       (stat_err),
    .stat_lag       (stat_lag),
    .q_angle        (q_angle),
    .q_phase        (q_phase),
    .r_meas         (r_meas),
    .cor_valid      (cor_valid),
    .cor_data       (cor_data),
    .ph_valid       (ph_valid),
    .ph_data        (ph_data),
    .post_valid     (post_valid),
    .post_entry     (post_entry),
    .latency_cycles (latency_cycles),
    .update_count   (update_count),
    .phase          (phase),
    .dphase         (dphase),
    .quat           (quat)
  );

  // Core ends of the crossings
  mq_core_regs #(
    .MAX_APPLY_DELAY     (MAX_APPLY_DELAY),
    .DEFAULT_APPLY_DELAY (DEFAULT_APPLY_DELAY),
    .DEFAULT_Q_ANGLE     (DEFAULT_Q_ANGLE),
    .DEFAULT_Q_PHASE     (DEFAULT_Q_PHASE),
    .DEFAULT_R_MEAS      (DEFAULT_R_MEAS),
    .DEFAULT_THRESHOLD   (DEFAULT_THRESHOLD),
    .DEFAULT_POST_COUNT  (DEFAULT_POST_COUNT)
  ) u_core_regs (
    .clk              (clk),
    .rst              (core_reset),
    .link_rst         (core_link_reset),
    .scan_en          (scan_en),
    .config_request   (config_request_core),
    .config_data      (config_data),
    .config_ack       (config_ack),
    .load_window      (load_window),
    .cfg_load         (cfg_load),
    .config_loaded    (config_loaded),
    .track_enable     (track_enable),
    .qam16            (qam16),
    .log_arm          (log_arm),
    .apply_delay      (apply_delay),
    .q_angle          (q_angle),
    .q_phase          (q_phase),
    .r_meas           (r_meas),
    .threshold        (threshold),
    .post_count       (post_count),
    .tracking         (tracking),
    .waiting          (waiting),
    .latency_cycles   (latency_cycles),
    .update_count     (update_count),
    .phase            (phase),
    .dphase           (dphase),
    .quat             (quat),
    .triggered        (triggered),
    .frozen           (frozen),
    .trigger_entry    (trigger_entry),
    .entries          (entries),
    .status_request   (status_request),
    .status_ack       (status_ack_core),
    .status_data      (status_data),
    .log_request      (log_request_core),
    .log_address      (log_address),
    .log_ack          (log_ack),
    .log_data         (log_data),
    .log_error        (log_error),
    .log_read_request (log_read_request),
    .log_read_address (log_read_address),
    .log_read_grant   (log_read_grant),
    .log_rdata        (log_rdata),
    .mbist_active     (mbist_running)
  );

  // Posterior log
  mq_log u_log (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .post_valid    (post_valid),
    .post_entry    (post_entry),
    .log_arm       (log_arm),
    .threshold     (threshold),
    .post_count    (post_count),
    .config_loaded (config_loaded),
    .read_request  (log_read_request),
    .read_address  (log_read_address),
    .read_grant    (log_read_grant),
    .ram_rdata     (log_rdata),
    .triggered     (triggered),
    .frozen        (frozen),
    .trigger_entry (trigger_entry),
    .entries       (entries),
    .bist_mode     (mbist_running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    ({64{bist_data}})
  );

  // Memory BIST
  mq_mbist u_mbist (
    .clk           (clk),
    .rst           (core_reset),
    .start_request (mbist_start_core),
    .window_rdata  (window_rdata),
    .log_rdata     (log_rdata),
    .running       (mbist_running),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data)
  );

  // Fabric registers
  mq_ahb_regs #(
    .LANES               (LANES),
    .MAX_APPLY_DELAY     (MAX_APPLY_DELAY),
    .DEFAULT_APPLY_DELAY (DEFAULT_APPLY_DELAY),
    .DEFAULT_Q_ANGLE     (DEFAULT_Q_ANGLE),
    .DEFAULT_Q_PHASE     (DEFAULT_Q_PHASE),
    .DEFAULT_R_MEAS      (DEFAULT_R_MEAS),
    .DEFAULT_THRESHOLD   (DEFAULT_THRESHOLD),
    .DEFAULT_POST_COUNT  (DEFAULT_POST_COUNT)
  ) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .link_rst       (fabric_link_reset),
    .scan_en        (scan_en),
    .core_reset     (core_reset_fabric),
    .mbist_active   (mbist_running_fabric),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hwdata         (ahb_hwdata),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack_fabric),
    .status_request (status_request_fabric),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .log_request    (log_request),
    .log_address    (log_address),
    .log_ack        (log_ack_fabric),
    .log_data       (log_data),
    .log_error      (log_error)
  );

  // Test access port
  mq_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tap_tms),
    .tdi                 (tap_tdi),
    .tdo                 (tap_tdo),
    .mbist_status        (mbist_status),
    .mbist_start_ack     (mbist_start_ack),
    .mbist_start_request (mbist_start_request),
    .test_mode           (test_mode)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
