// Four-state reset bench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime HCLK_PERIOD = 5.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime DRIVE = 0.5;
  localparam realtime TAP_RESET_START = 2.0;
  localparam int REPORT_LIMIT = 12;
  localparam int OUTPUTS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         sym_valid = 1'b0;
  logic [255:0] sym_data = '0;
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  mesquite dut (.*);

  // Clocks, free-running from time zero
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Findings, in total and per output
  int     samples = 0;
  int     unknown = 0;
  int     output_samples [OUTPUTS];
  int     output_unknown [OUTPUTS];
  string  output_name [OUTPUTS];
  int     mismatches = 0;
  logic   core_checked = 1'b0;
  logic   fabric_checked = 1'b0;
  logic   shifting = 1'b0;
  realtime run_ns = 2000.0;

  // Expected identity of the revision, from the caller
  logic [31:0] idcode;
  logic [7:0]  id_version;

  initial begin
    if (!$value$plusargs("idcode=%h", idcode) || !$value$plusargs("id_version=%h", id_version)) begin
      $display("RESET XCHECK FAIL: no +idcode or +id_version given");
      $finish;
    end
    $display("expecting IDCODE %h and ID version %h", idcode, id_version);
  end

  // Name the outputs in the order of their indices below
  initial
    output_name = '{"cor_valid", "ph_valid", "cor_data", "ph_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "tap_tdo"};

  task automatic sample(input int index, input logic [95:0] value, input int width);
    logic [95:0] mask;
    mask = (96'd1 << width) - 96'd1;
    samples++;
    output_samples[index]++;
    if ($isunknown(value & mask)) begin
      unknown++;
      output_unknown[index]++;
      if (unknown <= REPORT_LIMIT)
        $display("  unknown: %s = %h at %0.3f ns", output_name[index], value & mask, $realtime);
    end
  endtask

  // Sample the core outputs mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, {95'd0, cor_valid}, 1);
      sample(1, {95'd0, ph_valid}, 1);
      sample(2, cor_data, 96);
      sample(3, {64'd0, ph_data}, 32);
    end
  end

  // Sample the fabric outputs mid-cycle
  always @(negedge hclk) begin
    if (fabric_checked) begin
      sample(4, {95'd0, ahb_hreadyout}, 1);
      sample(5, {95'd0, ahb_hresp}, 1);
      sample(6, {64'd0, ahb_hrdata}, 32);
    end
  end

  // Sample TDO where the TAP shifts
  always @(posedge tck) begin
    if (shifting)
      sample(7, {95'd0, tap_tdo}, 1);
  end

  // Drive one TCK cycle and return TDO at its rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    #(DRIVE);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Shift a TAP register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input logic instruction, input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      shifting = 1'b1;
      tap_cycle(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    shifting = 1'b0;
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
  endtask

  // Hold the core reset for 20 ns
  initial begin
    #20.0;
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);
    @(negedge clk);
    core_checked = 1'b1;
  end

  // Hold the fabric reset for four hclk edges, in step with hclk
  initial begin
    repeat (4)
      @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    $display("hresetn released at %0.3f ns", $realtime);
    @(negedge hclk);
    fabric_checked = 1'b1;
  end

  // Assert the TAP reset for 20 ns, then read IDCODE and BYPASS
  // trst_n starts high and falls after time zero, because the TAP's
  // asynchronous reset acts only on an edge in simulation.
  initial begin
    logic [31:0] captured;
    logic        bit_out;
    #(TAP_RESET_START);
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    $display("trst_n released at %0.3f ns", $realtime);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_shift(1'b1, 4, 32'h1, captured);
    $display("TAP instruction capture %b", captured[3:0]);
    if (captured[3:0] !== 4'b0001)
      mismatches++;
    tap_shift(1'b0, 32, 32'h0, captured);
    $display("TAP IDCODE %h", captured);
    if (captured !== idcode)
      mismatches++;
    tap_shift(1'b1, 4, 32'hF, captured);
    tap_shift(1'b0, 8, 32'hA5, captured);
    $display("TAP BYPASS out %b", captured[7:0]);
    if (captured[7:0] !== 8'h4A)
      mismatches++;
  end

  // Read every register while the domains settle
  initial begin
    logic [31:0] data;
    wait (fabric_checked);
    repeat (8)
      @(posedge hclk);
    for (int offset = 0; offset <= 'h40; offset += 4) begin
      ahb_read(13'(offset), data);
      $display("AHB read 0x%03h = %h", 12'(offset), data);
      if (offset == 0 && data[31:8] !== {16'h4D51, id_version})
        mismatches++;
    end
  end

  // Report and finish
  initial begin
    if ($value$plusargs("run_ns=%f", run_ns))
      $display("running %0.1f ns", run_ns);
    for (int step = 1; step <= 4; step++) begin
      #(run_ns / 4);
      $display("%0.1f ns: %0d samples, %0d unknown", $realtime, samples, unknown);
    end
    for (int i = 0; i < OUTPUTS; i++)
      $display("output %s: %0d samples, %0d unknown", output_name[i], output_samples[i], output_unknown[i]);
    $display("checked %0d outputs: %0d samples, %0d unknown, %0d value mismatches", OUTPUTS, samples, unknown, mismatches);
    if (unknown == 0 && mismatches == 0 && samples > 0)
      $display("RESET XCHECK PASS: %0d output samples after reset, 0 unknown", samples);
    else
      $display("RESET XCHECK FAIL: %0d of %0d output samples unknown, %0d value mismatches", unknown, samples, mismatches);
    $finish;
  end

endmodule
