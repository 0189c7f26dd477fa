// Lockstep of the current and part-one RTL on the bench

`timescale 1ns/1ps

module lockstep_top;

  mesquite_tb bench ();

  // Part-one copy on the inputs of the bench's design
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tdo;
  logic [23:0]  scan_out;

  p1_mesquite reference (
    .clk           (bench.dut.clk),
    .rst_n         (bench.dut.rst_n),
    .hclk          (bench.dut.hclk),
    .hresetn       (bench.dut.hresetn),
    .tck           (bench.dut.tck),
    .trst_n        (bench.dut.trst_n),
    .sym_valid     (bench.dut.sym_valid),
    .sym_data      (bench.dut.sym_data),
    .cor_valid     (cor_valid),
    .cor_data      (cor_data),
    .ph_valid      (ph_valid),
    .ph_data       (ph_data),
    .ahb_hsel      (bench.dut.ahb_hsel),
    .ahb_hwrite    (bench.dut.ahb_hwrite),
    .ahb_hmastlock (bench.dut.ahb_hmastlock),
    .ahb_hready    (bench.dut.ahb_hready),
    .ahb_haddr     (bench.dut.ahb_haddr),
    .ahb_htrans    (bench.dut.ahb_htrans),
    .ahb_hsize     (bench.dut.ahb_hsize),
    .ahb_hburst    (bench.dut.ahb_hburst),
    .ahb_hprot     (bench.dut.ahb_hprot),
    .ahb_hwdata    (bench.dut.ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (bench.dut.tap_tms),
    .tap_tdi       (bench.dut.tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (bench.dut.scan_en),
    .scan_in       (bench.dut.scan_in),
    .scan_out      (scan_out)
  );

  lockstep_compare compare (
    .clk       (bench.dut.clk),
    .hclk      (bench.dut.hclk),
    .tck       (bench.dut.tck),
    .rst_n     (bench.dut.rst_n),
    .hresetn   (bench.dut.hresetn),
    .trst_n    (bench.dut.trst_n),
    .current   ({bench.dut.cor_valid, bench.dut.cor_data, bench.dut.ph_valid, bench.dut.ph_data, bench.dut.ahb_hrdata,
                 bench.dut.ahb_hreadyout, bench.dut.ahb_hresp, bench.dut.tap_tdo, bench.dut.scan_out}),
    .reference ({cor_valid, cor_data, ph_valid, ph_data, ahb_hrdata,
                 ahb_hreadyout, ahb_hresp, tap_tdo, scan_out})
  );

endmodule
