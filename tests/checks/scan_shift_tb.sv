// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime DRIVE = 0.5;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int PORTS = 24;
  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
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

  // Shift clock, with hclk offset from clk by the pin skew
  // A positive skew delays hclk, a negative one delays clk.
  logic    shift_clock = 1'b0;
  realtime skew_ns = 0.0;
  realtime clk_delay = 0.0;
  realtime hclk_delay = 0.0;

  always @(shift_clock)
    clk <= #(clk_delay) shift_clock;

  always @(shift_clock)
    hclk <= #(hclk_delay) shift_clock;

  always #(TCK_PERIOD / 2) tck = ~tck;

  // Expected chains
  int   chains = 0;
  int   chain_name [PORTS];
  int   port [PORTS];
  int   length [PORTS];
  int   lockups [PORTS];
  int   inverted [PORTS];
  int   errors = 0;

  // Shift record per port
  logic [MAX_CYCLES-1:0] shifted_in [PORTS];
  logic [MAX_CYCLES-1:0] shifted_out [PORTS];

  // Drive one TCK cycle and return TDO at its rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    #(DRIVE);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Count mismatches of scan_out against scan_in delayed and inverted
  function automatic int mismatches(input int p, input int delay, input int invert, input int cycles);
    int count;
    count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (shifted_out[p][t] !== (shifted_in[p][t - delay] ^ invert[0]))
        count++;
    end
    return count;
  endfunction

  initial begin
    string       chain_file;
    int          file;
    int          name;
    int          index;
    int          flops;
    int          latches;
    int          parity;
    int          longest;
    int          cycles;
    int          seed;
    int          random_state;
    int          unknown;
    logic [3:0]  captured;
    logic [31:0] idcode;
    logic [31:0] idcode_read;
    logic        bit_out;
    int          found_delay;
    int          found_invert;

    if (!$value$plusargs("idcode=%h", idcode)) begin
      $display("SCAN SHIFT FAIL: no +idcode given");
      $finish;
    end

    // Read the expected chains: name, port, flops, lockup latches, inversion
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d %d %d\n", name, index, flops, latches, parity) == 5) begin
      chain_name[chains] = name;
      port[chains] = index;
      length[chains] = flops;
      lockups[chains] = latches;
      inverted[chains] = parity;
      if (flops > longest)
        longest = flops;
      chains++;
    end
    $fclose(file);
    cycles = 2 * longest + 64;
    if (chains == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d chains read, longest %0d flops", chains, longest);
      $finish;
    end
    if ($value$plusargs("skew_ns=%f", skew_ns)) begin
      if (skew_ns > 0)
        hclk_delay = skew_ns;
      else
        clk_delay = -skew_ns;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    random_state = seed;
    $display("%0d chains, longest %0d flops, %0d shift cycles of %0.1f ns, hclk %0.3f ns after clk",
             chains, longest, cycles, SHIFT_PERIOD, skew_ns);

    // Reset the TAP and read IDCODE before any scan clock runs
    #2.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    for (int i = 0; i < 5; i++)
      tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 31, 1'b0, bit_out);
      idcode_read[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    $display("IDCODE read %h, expected %h", idcode_read, idcode);
    if (idcode_read !== idcode) begin
      errors++;
      $display("  ERROR: IDCODE read %h, expected %h", idcode_read, idcode);
    end

    // Load SCAN
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, IR_SCAN[i], bit_out);
      captured[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    $display("SCAN loaded at %0.1f ns, instruction capture %b", $realtime, captured);
    if (captured !== IR_CAPTURE) begin
      errors++;
      $display("  ERROR: instruction capture %b, expected %b", captured, IR_CAPTURE);
    end

    // Shift a random pattern into every chain at 100 MHz
    // Strobe scan_out 60% into the cycle, where the constraints put the tester's strobe, because a chain that ends on hclk changes it through a lockup latch at the falling edge.
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int t = 0; t < cycles; t++) begin
      #(SHIFT_PERIOD / 10);
      for (int c = 0; c < chains; c++) begin
        shifted_out[c][t] = scan_out[port[c]];
        shifted_in[c][t] = $random(random_state) >>> 9;
        scan_in[port[c]] = shifted_in[c][t];
      end
      #(SHIFT_PERIOD / 2 - SHIFT_PERIOD / 10);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b0;
      if (t % 128 == 127) begin
        $display("%0d shift cycles at %0.1f ns", t + 1, $realtime);
        $fflush();
      end
    end

    // Check each chain's length and inversion at its scan_out
    for (int c = 0; c < chains; c++) begin
      unknown = 0;
      for (int t = length[c]; t < cycles; t++) begin
        if ($isunknown(shifted_out[c][t]))
          unknown++;
      end
      if (mismatches(c, length[c], inverted[c], cycles) == 0) begin
        $display("chain %0d at scan_out[%0d]: %0d flops, %0d lockups, inverted %0d: pass",
                 chain_name[c], port[c], length[c], lockups[c], inverted[c]);
      end
      else begin
        errors++;
        $display("chain %0d at scan_out[%0d]: %0d flops, %0d lockups, inverted %0d: fail",
                 chain_name[c], port[c], length[c], lockups[c], inverted[c]);
        found_delay = -1;
        found_invert = 0;
        for (int d = 0; d < cycles - 32 && found_delay < 0; d++) begin
          for (int i = 0; i < 2; i++) begin
            if (found_delay < 0 && mismatches(c, d, i, cycles) == 0) begin
              found_delay = d;
              found_invert = i;
            end
          end
        end
        if (found_delay < 0)
          $display("  ERROR: chain %0d at scan_out[%0d]: expected %0d flops, inverted %0d; no delay matches, %0d unknown samples",
                   chain_name[c], port[c], length[c], inverted[c], unknown);
        else
          $display("  ERROR: chain %0d at scan_out[%0d]: expected %0d flops, inverted %0d; measured %0d, inverted %0d",
                   chain_name[c], port[c], length[c], inverted[c], found_delay, found_invert);
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, hclk %0.3f ns after clk", chains, cycles, skew_ns);
    else
      $display("SCAN SHIFT FAIL: %0d errors in %0d chains", errors, chains);
    $finish;
  end

endmodule
