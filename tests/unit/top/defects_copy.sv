// One design copy with its bus and TAP drivers

`timescale 1ns/1ps

module defects_copy #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         sym_valid,
  input  logic [255:0] sym_data
);

  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hmastlock;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic [23:0]  scan_out;

  mesquite #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .cor_valid     (cor_valid),
    .cor_data      (cor_data),
    .ph_valid      (ph_valid),
    .ph_data       (ph_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  tb_ahb_master master (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  tb_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Record every update at the port
  int          updates = 0;
  int          phase_mismatches = 0;
  realtime     update_time [$];
  logic [95:0] update_cor [$];
  logic [31:0] update_phase [$];

  always @(posedge clk) begin
    if (ph_valid !== cor_valid)
      phase_mismatches++;
    if (cor_valid === 1'b1) begin
      update_time.push_back($realtime);
      update_cor.push_back(cor_data);
      update_phase.push_back(ph_data);
      updates++;
    end
  end

  // Run the queued transfers and note the hclk edge that starts them
  // With no wait states, transfer i is sampled at burst_start + (i + 2) hclk periods.
  realtime burst_start = 0.0;

  task automatic run_burst();
    fork
      master.execute();
      begin
        @(posedge hclk);
        burst_start = $realtime;
      end
    join
  endtask

  task automatic read_burst(input logic [12:0] address, input int count);
    master.clear();
    for (int i = 0; i < count; i++)
      master.push(1'b0, address, 32'h0);
    run_burst();
  endtask

endmodule
