// Lockstep of the current and part-one RTL under random bus and TAP traffic

`timescale 1ns/1ps

module lockstep_random;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CLK_DRIVE = 0.15;
  localparam real HCLK_DRIVE = 0.7;
  localparam real TCK_DRIVE = 1.3;
  localparam real GRID = 0.005;

  // Register map
  localparam logic [12:0] REG_CONTROL = 13'h004;
  localparam logic [12:0] REG_APPLY_DELAY = 13'h008;
  localparam logic [12:0] REG_NOISE_Q = 13'h00C;
  localparam logic [12:0] REG_NOISE_R = 13'h010;
  localparam logic [12:0] REG_TRIGGER = 13'h014;
  localparam logic [12:0] REG_LOG = 13'h1000;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // Inputs shared by both copies
  logic         sym_valid;
  logic [255:0] sym_data;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  // Outputs of the current copy
  logic         cor_valid;
  logic [95:0]  cor_data;
  logic         ph_valid;
  logic [31:0]  ph_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tdo;
  logic [23:0]  scan_out;

  // Outputs of the part-one copy
  logic         reference_cor_valid;
  logic [95:0]  reference_cor_data;
  logic         reference_ph_valid;
  logic [31:0]  reference_ph_data;
  logic [31:0]  reference_ahb_hrdata;
  logic         reference_ahb_hreadyout;
  logic         reference_ahb_hresp;
  logic         reference_tap_tdo;
  logic [23:0]  reference_scan_out;

  mesquite dut (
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
    .ahb_hready    (ahb_hready),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  p1_mesquite reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .cor_valid     (reference_cor_valid),
    .cor_data      (reference_cor_data),
    .ph_valid      (reference_ph_valid),
    .ph_data       (reference_ph_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hresp     (reference_ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (reference_tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  tb_equalizer equalizer (
    .clk       (clk),
    .cor_valid (cor_valid),
    .cor_data  (cor_data),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  lockstep_compare #(.NAME("random")) compare (
    .clk       (clk),
    .hclk      (hclk),
    .tck       (tck),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .trst_n    (trst_n),
    .current   ({cor_valid, cor_data, ph_valid, ph_data, ahb_hrdata,
                 ahb_hreadyout, ahb_hresp, tap_tdo, scan_out}),
    .reference ({reference_cor_valid, reference_cor_data, reference_ph_valid, reference_ph_data, reference_ahb_hrdata,
                 reference_ahb_hreadyout, reference_ahb_hresp, reference_tap_tdo, reference_scan_out})
  );

  // Generate the clocks with the bench's unrelated phases
  initial begin
    #0.37;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.13;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.71;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Seeded generator, so that a run repeats in any simulator
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
  int seed = 1;
  real duration = 40000.0;
  string cases = "tests/cases";
  bit running = 1'b0;

  function automatic int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return next() % limit;
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Counters for progress
  int ahb_writes = 0;
  int ahb_reads = 0;
  int ahb_errors = 0;
  int ahb_other = 0;
  int tap_operations = 0;
  int mbist_selections = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int tap_resets = 0;
  int corrections = 0;

  always @(posedge clk)
    if (cor_valid === 1'b1)
      corrections++;

  // Drive the scan inputs randomly, which the functional copies ignore
  always @(posedge clk) begin
    #(CLK_DRIVE);
    if (running)
      scan_in = 24'(next());
  end

  // AHB-Lite bus with a second slave, whose data phases insert random wait states
  logic data_mine = 1'b0;
  logic data_transfer = 1'b0;
  logic data_write = 1'b0;
  logic other_ready = 1'b1;
  int   other_waits = 0;

  assign ahb_hready = data_mine ? ahb_hreadyout : other_ready;

  // Writes that configure tracking before the random traffic
  logic [12:0] directed_address [$];
  logic [31:0] directed_data [$];

  // Registers that exist, then any word below 0x080, the log, and any address
  logic [12:0] registers [14] = '{13'h000, 13'h004, 13'h008, 13'h00C, 13'h010, 13'h014, 13'h018,
                                  13'h020, 13'h024, 13'h028, 13'h02C, 13'h030, 13'h034, 13'h040};

  function automatic logic [12:0] random_address();
    int pick;
    pick = below(100);
    if (pick < 45)
      return registers[below(14)];
    else if (pick < 55)
      return 13'(4 * below(32));
    else if (pick < 90)
      return REG_LOG + 13'(4 * below(1024));
    return 13'(next());
  endfunction

  function automatic logic [31:0] random_wdata(input logic [12:0] address);
    logic [31:0] value;
    value = next();
    if (address == REG_CONTROL)
      value[0] = chance(85);
    else if (address == REG_APPLY_DELAY && chance(80))
      value = below(256);
    return value;
  endfunction

  // Put the next address phase on the bus
  task automatic next_address_phase();
    int pick;
    if (!running || hresetn !== 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      return;
    end
    if (directed_address.size() > 0) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = directed_address.pop_front();
      ahb_hsize = 3'd2;
      return;
    end
    pick = below(100);
    ahb_hburst = 3'(next());
    ahb_hprot = 4'(next());
    ahb_hmastlock = chance(10);
    ahb_haddr = random_address();
    ahb_hsize = chance(85) ? 3'd2 : 3'(next());
    ahb_hwrite = chance(45);
    if (pick < 25) begin
      ahb_hsel = chance(50);
      ahb_htrans = chance(70) ? 2'b00 : 2'b01;
    end
    else begin
      ahb_hsel = chance(85);
      ahb_htrans = chance(80) ? 2'b10 : 2'b11;
    end
  endtask

  initial begin
    logic accepted;
    logic response;
    forever begin
      @(posedge hclk);
      accepted = ahb_hready;
      response = ahb_hresp;

      // Count the data phase that ends at this edge
      if (accepted && data_mine && data_transfer) begin
        if (response)
          ahb_errors++;
        else if (data_write)
          ahb_writes++;
        else
          ahb_reads++;
      end
      #(HCLK_DRIVE);

      if (hresetn !== 1'b1) begin
        data_mine = 1'b0;
        data_transfer = 1'b0;
        other_waits = 0;
        other_ready = 1'b1;
        next_address_phase();
      end
      else if (accepted) begin
        // Move the address phase to the data phase
        data_mine = ahb_hsel;
        data_transfer = ahb_hsel && ahb_htrans[1];
        data_write = ahb_hwrite;
        if (!ahb_hsel && ahb_htrans[1]) begin
          ahb_other++;
          other_waits = chance(50) ? 0 : below(4);
        end
        else
          other_waits = 0;
        other_ready = other_waits == 0;
        if (ahb_htrans[1] && ahb_hwrite)
          ahb_hwdata = directed_data.size() > 0 && ahb_hsel ? directed_data.pop_front() : random_wdata(ahb_haddr);
        next_address_phase();
      end
      else if (!data_mine) begin
        other_waits--;
        other_ready = other_waits <= 0;
      end
    end
  end

  // TAP traffic from a random mix of walks, instructions and data shifts
  task automatic tap_cycle(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    #(TCK_DRIVE);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
  endtask

  task automatic tap_to_idle();
    repeat (5)
      tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_shift(input bit instruction, input int length);
    tap_cycle(1'b1, 1'b0);
    if (instruction)
      tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, 1'(next()));
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_cycle(i == 3, code[i]);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  initial begin
    int pick;
    logic [3:0] code;
    wait (running);
    forever begin
      pick = below(100);
      tap_operations++;
      if (pick < 35) begin
        repeat (1 + below(32))
          tap_cycle(chance(30), 1'(next()));
      end
      else if (pick < 60) begin
        if (chance(50))
          tap_to_idle();
        pick = below(100);
        code = pick < 20 ? IR_IDCODE : pick < 35 ? IR_BYPASS : pick < 45 ? IR_SCAN : pick < 75 ? IR_MBIST : 4'(next());
        if (code == IR_MBIST)
          mbist_selections++;
        tap_instruction(code);
      end
      else if (pick < 95) begin
        if (chance(50))
          tap_to_idle();
        tap_shift(1'b0, 1 + below(48));
      end
      else begin
        @(negedge tck);
        #(GRID * below(4000));
        trst_n = 1'b0;
        #(5.0 + GRID * below(8000));
        trst_n = 1'b1;
        tap_resets++;
      end
    end
  end

  // Switch the symbol stream between the case, random beats and silence
  initial begin
    int pick;
    wait (running);
    forever begin
      #(5000.0 + GRID * below(2000000));
      pick = below(100);
      equalizer.stop();
      if (pick < 60) begin
        equalizer.loop_stream = 1'b1;
        equalizer.start_request = 1'b1;
      end
      else if (pick < 90)
        equalizer.garbage = 1'b1;
    end
  end

  // Reset the core or the fabric now and then
  initial begin
    wait (running);
    forever begin
      #(4000.0 + GRID * below(2000000));
      if (chance(50)) begin
        rst_n = 1'b0;
        #(5.0 + GRID * below(10000));
        rst_n = 1'b1;
        equalizer.reset_correction();
        core_resets++;
      end
      else begin
        @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b0;
        repeat (1 + below(6))
          @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
        fabric_resets++;
      end
    end
  end

  task automatic progress(input string text);
    $display("[%10.1f ns] random: %s", $realtime, text);
  endtask

  task automatic report();
    progress($sformatf("AHB %0d writes, %0d reads, %0d ERROR, %0d to the other slave; TAP %0d operations, %0d MBIST selections; resets core %0d, fabric %0d, TAP %0d; %0d corrections",
                       ahb_writes, ahb_reads, ahb_errors, ahb_other, tap_operations, mbist_selections,
                       core_resets, fabric_resets, tap_resets, corrections));
  endtask

  // Power on, configure tracking from the workload case, then run the random traffic
  initial begin
    logic [31:0] params [16];
    int count;
    realtime stop_time;
    if ($value$plusargs("seed=%d", seed))
      state = state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'($value$plusargs("random_ns=%f", duration));
    void'($value$plusargs("cases=%s", cases));
    progress($sformatf("seed %0d, %0.0f ns of traffic", seed, duration));
    repeat (4)
      void'(next());

    $readmemh({cases, "/workload/l4/params.hex"}, params);
    equalizer.load({cases, "/workload/l4/stream.hex"}, count);
    if (count == 0 || params[0] !== 32'd4) begin
      $display("LOCKSTEP FAIL: random: case workload/l4 is missing or not for 4 lanes");
      $finish;
    end
    equalizer.apply_delay = params[1][7:0];

    #60.0;
    trst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    repeat (4)
      @(posedge hclk);

    directed_address = '{REG_APPLY_DELAY, REG_NOISE_Q, REG_NOISE_R, REG_TRIGGER, REG_CONTROL};
    directed_data = '{params[1], params[3], params[4], params[5], params[2]};
    running = 1'b1;
    progress("configured from the workload case, traffic starts");
    while (directed_address.size() > 0)
      @(posedge hclk);
    equalizer.loop_stream = 1'b1;
    equalizer.start_request = 1'b1;

    stop_time = $realtime + duration;
    while ($realtime + 10000.0 < stop_time) begin
      #10000.0;
      report();
    end
    #(stop_time - $realtime);
    report();
    if (ahb_writes == 0 || ahb_reads == 0 || tap_operations == 0 || corrections == 0)
      $display("LOCKSTEP FAIL: random: the traffic missed a kind (writes %0d, reads %0d, TAP %0d, corrections %0d)",
               ahb_writes, ahb_reads, tap_operations, corrections);
    $finish;
  end

endmodule
