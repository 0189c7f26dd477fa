// Window RAM wrapper

module mq_window_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        macro_clock;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  // Hand the port to MBIST while it runs
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  // Clock the macro only when it is enabled
  // The test enable is tied low because no macro is on a scan chain, so the macro gets edges in shift only when its chip enable is set, the only edges at which it acts.
  mq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clock),
    .ce_in   (macro_ce)
  );

endmodule
