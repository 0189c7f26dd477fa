// March C- memory BIST

module mq_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_request,
  input  logic [255:0] window_rdata,
  input  logic [127:0] log_rdata,
  output logic         running,
  output logic         done,
  output logic [9:0]   fail,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_previous;
  logic       start;
  logic       sequencing;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       descending;
  logic       two_ops;
  logic       op_write;
  logic       op_data;
  logic       address_last;
  logic       element_last;
  logic       check_issue;
  logic       expect_issue;
  logic       check_read;
  logic       expect_read;
  logic [1:0] drain;
  logic [9:0] mismatch;

  // Detect a new start request
  // The reset takes any request already up as seen, so a request held by a stopped TCK, or raised during the reset, starts nothing.
  always_ff @(posedge clk) begin
    if (rst)
      start_previous <= 1'b1;
    else
      start_previous <= start_request;
  end

  assign start = start_request && !start_previous && !running;

  // Decode the march element
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign op_write = element == 3'd0 || second_op;
  assign op_data = second_op ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign address_last = descending ? address == 8'd0 : address == 8'd255;
  assign element_last = address_last && (second_op || !two_ops);

  // Step through elements and addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end
    else if (start) begin
      sequencing <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end
    else if (sequencing) begin
      if (two_ops && !second_op)
        second_op <= 1'b1;
      else begin
        second_op <= 1'b0;
        if (element_last) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          if (element == LAST_ELEMENT)
            sequencing <= 1'b0;
        end
        else if (descending)
          address <= address - 8'd1;
        else
          address <= address + 8'd1;
      end
    end
  end

  // Register the macro port
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end
    else begin
      bist_ce <= sequencing;
      bist_we <= sequencing && op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_data;
  end

  // Align the expected word with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      check_issue <= 1'b0;
      check_read <= 1'b0;
    end
    else begin
      check_issue <= sequencing && !op_write;
      check_read <= check_issue;
    end
  end

  always_ff @(posedge clk) begin
    expect_issue <= op_data;
    expect_read <= expect_issue;
  end

  // Compare each macro against the background
  always_comb begin
    for (int m = 0; m < 8; m++)
      mismatch[m] = |(window_rdata[32*m +: 32] ^ {32{expect_read}});
    for (int m = 0; m < 2; m++)
      mismatch[8 + m] = |(log_rdata[64*m +: 64] ^ {64{expect_read}});
  end

  // Collect failures and finish
  // The run ends two cycles after the last operation, once its read has been compared.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      drain <= 2'd0;
    end
    else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
      drain <= 2'd0;
    end
    else if (running) begin
      if (check_read)
        fail <= fail | mismatch;
      if (!sequencing)
        drain <= drain + 2'd1;
      if (drain == 2'd2) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
