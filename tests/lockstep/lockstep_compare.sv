// Lockstep output comparator

`timescale 1ns/1ps

module lockstep_compare #(
  parameter string NAME = "",
  parameter int    BITS = 189
) (
  input logic            clk,
  input logic            hclk,
  input logic            tck,
  input logic            rst_n,
  input logic            hresetn,
  input logic            trst_n,
  input logic [BITS-1:0] current,
  input logic [BITS-1:0] reference
);

  // Ports as packed into current and reference, first port at the top
  localparam int PORTS = 9;
  localparam int REPORT_LIMIT = 10;
  localparam realtime SETTLE = 0.001;
  string names [PORTS] = '{"cor_valid", "cor_data", "ph_valid", "ph_data", "ahb_hrdata",
                           "ahb_hreadyout", "ahb_hresp", "tap_tdo", "scan_out"};
  int    widths [PORTS] = '{1, 96, 1, 32, 32, 1, 1, 1, 24};

  string   test_name = "";
  bit      window = 1'b0;
  realtime window_start = 0.0;
  longint  samples = 0;
  longint  clk_cycles = 0;
  longint  hclk_cycles = 0;
  longint  tck_cycles = 0;
  longint  mismatches = 0;
  longint  port_mismatches [PORTS];
  longint  port_changes [PORTS];
  bit      port_differs [PORTS];
  int      reported = 0;
  logic [BITS-1:0] previous;

  initial begin
    test_name = NAME;
    if (test_name == "" && !$value$plusargs("test=%s", test_name))
      test_name = "workload";
    foreach (port_mismatches[i]) begin
      port_mismatches[i] = 0;
      port_changes[i] = 0;
      port_differs[i] = 1'b0;
    end
  end

  // Open the window after the first clk cycle with every reset released, and keep it open to the end
  always @(posedge clk) begin
    if (!window && rst_n === 1'b1 && hresetn === 1'b1 && trst_n === 1'b1) begin
      window <= 1'b1;
      window_start = $realtime;
      $display("[%10.1f ns] lockstep %s: every reset released, comparing from the next edge", $realtime, test_name);
    end
  end

  function automatic logic [BITS-1:0] field(input logic [BITS-1:0] value, input int port);
    int offset;
    offset = BITS;
    for (int i = 0; i <= port; i++)
      offset -= widths[i];
    return (value >> offset) & ({BITS{1'b1}} >> (BITS - widths[port]));
  endfunction

  // Compare every port once the edge has settled
  task automatic sample(input string edge_name);
    logic [BITS-1:0] now_current;
    logic [BITS-1:0] now_reference;
    #(SETTLE);
    if (!window)
      return;
    now_current = current;
    now_reference = reference;
    for (int port = 0; port < PORTS; port++) begin
      // Report where a port starts to differ, not every sample of the same difference
      if (field(now_current, port) !== field(now_reference, port)) begin
        mismatches++;
        port_mismatches[port]++;
        if (!port_differs[port] && reported < REPORT_LIMIT) begin
          reported++;
          $display("[%10.3f ns] LOCKSTEP MISMATCH %s after %s: current %0h, part one %0h",
                   $realtime, names[port], edge_name, field(now_current, port), field(now_reference, port));
        end
        port_differs[port] = 1'b1;
      end
      else
        port_differs[port] = 1'b0;
      if (samples > 0 && field(now_current, port) !== field(previous, port))
        port_changes[port]++;
    end
    previous = now_current;
    samples++;
  endtask

  always @(posedge clk) begin
    if (window)
      clk_cycles++;
    sample("clk rise");
  end

  always @(negedge clk)
    sample("clk fall");

  always @(posedge hclk) begin
    if (window)
      hclk_cycles++;
    sample("hclk rise");
  end

  always @(negedge hclk)
    sample("hclk fall");

  always @(posedge tck) begin
    if (window)
      tck_cycles++;
    sample("tck rise");
  end

  always @(negedge tck)
    sample("tck fall");

  // Report at the end of the run
  final begin
    $display("LOCKSTEP %s: window %0.1f to %0.1f ns, %0d clk, %0d hclk and %0d tck cycles, %0d samples of %0d ports, %0d port comparisons",
             test_name, window_start, $realtime, clk_cycles, hclk_cycles, tck_cycles, samples, PORTS, samples * PORTS);
    for (int port = 0; port < PORTS; port++) begin
      string note;
      note = port_changes[port] == 0 ? ", constant in this test" : "";
      $display("LOCKSTEP %s: port %s, %0d bits, %0d mismatches, %0d changes%s", test_name, names[port], widths[port],
               port_mismatches[port], port_changes[port], note);
    end
    if (samples == 0)
      $display("LOCKSTEP FAIL: %s compared no cycle", test_name);
    else if (mismatches > 0)
      $display("LOCKSTEP FAIL: %s: %0d mismatching port samples", test_name, mismatches);
    else
      $display("LOCKSTEP PASS: %s: %0d clk cycles, %0d ports compared", test_name, clk_cycles, PORTS);
  end

endmodule
