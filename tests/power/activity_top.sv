// Workload activity wrapper

`timescale 1ns/1ps

module activity_top;

  mesquite_tb bench ();

  // Open the window once every reset is released, and keep it open to the end of the run
  logic window = 1'b0;

  always @(posedge bench.clk) begin
    if (!bench.dut.core_reset && bench.hresetn === 1'b1 && bench.trst_n === 1'b1)
      window <= 1'b1;
  end

  // Count the enables of each macro
  for (genvar i = 0; i < 8; i++) begin : g_window_ram
    activity_macro_count #(.NAME($sformatf("u_front.g_ram[%0d].u_ram.u_macro", i))) u_count (
      .clk       (bench.dut.clk),
      .window    (window),
      .ce        (bench.dut.u_front.g_ram[i].u_ram.u_macro.ce_in),
      .we        (bench.dut.u_front.g_ram[i].u_ram.u_macro.we_in),
      .bist_mode (bench.dut.u_front.g_ram[i].u_ram.bist_mode)
    );
  end

  activity_macro_count #(.NAME("u_log.u_ram_low.u_macro")) u_log_low_count (
    .clk       (bench.dut.clk),
    .window    (window),
    .ce        (bench.dut.u_log.u_ram_low.u_macro.ce_in),
    .we        (bench.dut.u_log.u_ram_low.u_macro.we_in),
    .bist_mode (bench.dut.u_log.u_ram_low.bist_mode)
  );

  activity_macro_count #(.NAME("u_log.u_ram_high.u_macro")) u_log_high_count (
    .clk       (bench.dut.clk),
    .window    (window),
    .ce        (bench.dut.u_log.u_ram_high.u_macro.ce_in),
    .we        (bench.dut.u_log.u_ram_high.u_macro.we_in),
    .bist_mode (bench.dut.u_log.u_ram_high.bist_mode)
  );

  // Watch the registers
  activity_monitor monitor (
    .window (window)
  );

endmodule

module activity_macro_count #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic window,
  input logic ce,
  input logic we,
  input logic bist_mode
);

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint tests = 0;

  // Sample a quarter period ahead of each rising edge, when the port has settled
  always @(negedge clk) begin
    #(activity_top.bench.clk_period / 4.0);
    if (window) begin
      cycles++;
      if (ce && bist_mode)
        tests++;
      else if (ce && we)
        writes++;
      else if (ce)
        reads++;
    end
  end

  // Append one line per macro to the file named on the command line
  final begin
    string name;
    int handle;
    if ($value$plusargs("activity_macros=%s", name)) begin
      handle = $fopen(name, "a");
      if (handle != 0) begin
        $fwrite(handle, "macro %s %0d %0d %0d %0d\n", NAME, cycles, reads, writes, tests);
        $fclose(handle);
      end
    end
  end

endmodule
