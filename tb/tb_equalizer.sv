// Equalizer emulation

module tb_equalizer (
  input  logic         clk,
  input  logic         cor_valid,
  input  logic [95:0]  cor_data,
  output logic         sym_valid,
  output logic [255:0] sym_data
);

  localparam int MAX_LINES = 16384;
  localparam realtime DRIVE = 0.15;
  localparam logic [95:0] IDENTITY = 96'd1024 | (96'd1024 << 72);

  // Raw stream, one line per cycle: valid digit, then the 256 raw bits
  logic [259:0] stream [MAX_LINES];
  int lines = 0;

  // Stream control
  bit     start_request = 1'b0;
  bit     streaming = 1'b0;
  bit     loop_stream = 1'b0;
  bit     garbage = 1'b0;
  bit     finished = 1'b0;
  int     line = 0;
  int     apply_delay = 40;
  int     hold_from = 0;
  int     hold_to = 0;
  longint cycle = 0;
  longint start_cycle = 0;
  longint beats = 0;
  int unsigned garbage_state = 32'h1234_5678;

  // Correction in force and those scheduled
  logic [95:0] current = IDENTITY;
  longint      pending_cycle [$];
  logic [95:0] pending_word [$];
  int          corrections = 0;

  initial begin
    sym_valid = 1'b0;
    sym_data = '0;
  end

  function automatic logic signed [11:0] entry(input logic [95:0] word, input int index);
    return word[12 * index +: 12];
  endfunction

  function automatic logic signed [7:0] round_part(input longint accumulator);
    longint value;
    value = (accumulator + 512) >>> 10;
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  // Apply W to every position of a raw beat
  function automatic logic [255:0] equalize(input logic [95:0] w, input logic [255:0] raw);
    logic [255:0] result;
    longint zxr, zxi, zyr, zyi;
    longint w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i;
    w11r = entry(w, 0);
    w11i = entry(w, 1);
    w12r = entry(w, 2);
    w12i = entry(w, 3);
    w21r = entry(w, 4);
    w21i = entry(w, 5);
    w22r = entry(w, 6);
    w22i = entry(w, 7);
    for (int p = 0; p < 8; p++) begin
      zxr = $signed(raw[32 * p +: 8]);
      zxi = $signed(raw[32 * p + 8 +: 8]);
      zyr = $signed(raw[32 * p + 16 +: 8]);
      zyi = $signed(raw[32 * p + 24 +: 8]);
      result[32 * p +: 8] = round_part(w11r * zxr - w11i * zxi + w12r * zyr - w12i * zyi);
      result[32 * p + 8 +: 8] = round_part(w11r * zxi + w11i * zxr + w12r * zyi + w12i * zyr);
      result[32 * p + 16 +: 8] = round_part(w21r * zxr - w21i * zxi + w22r * zyr - w22i * zyi);
      result[32 * p + 24 +: 8] = round_part(w21r * zxi + w21i * zxr + w22r * zyi + w22i * zyr);
    end
    return result;
  endfunction

  // Read the stream and count its lines
  task automatic load(input string path, output int count);
    foreach (stream[i])
      stream[i] = '1;
    $readmemh(path, stream);
    count = 0;
    while (count < MAX_LINES && stream[count][259:256] != 4'hF)
      count++;
    lines = count;
  endtask

  // Return to the identity correction
  task automatic reset_correction();
    current = IDENTITY;
    pending_cycle.delete();
    pending_word.delete();
  endtask

  task automatic stop();
    start_request = 1'b0;
    streaming = 1'b0;
    garbage = 1'b0;
  endtask

  function automatic logic [31:0] next_garbage();
    garbage_state = garbage_state ^ (garbage_state << 13);
    garbage_state = garbage_state ^ (garbage_state >> 17);
    garbage_state = garbage_state ^ (garbage_state << 5);
    return garbage_state;
  endfunction

  // Drive one beat per cycle just after the rising edge
  // Outputs registered at this edge are read first, so an apply delay of 0 takes effect in this cycle.
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(DRIVE);

      // Schedule a new correction
      if (cor_valid === 1'b1) begin
        pending_cycle.push_back(cycle + apply_delay);
        pending_word.push_back(cor_data);
        corrections++;
      end

      // Put scheduled corrections in force
      while (pending_cycle.size() > 0 && pending_cycle[0] <= cycle) begin
        current = pending_word[0];
        void'(pending_cycle.pop_front());
        void'(pending_word.pop_front());
      end

      // Start the stream
      if (start_request && !streaming) begin
        start_request = 1'b0;
        streaming = 1'b1;
        finished = 1'b0;
        line = 0;
        start_cycle = cycle;
      end

      // Drive the beat, with sym_valid held low over lines hold_from to hold_to - 1
      if (streaming) begin
        sym_valid = stream[line][256] && (line < hold_from || line >= hold_to);
        sym_data = equalize(current, stream[line][255:0]);
        beats += sym_valid;
        line++;
        if (line >= lines) begin
          line = 0;
          if (!loop_stream) begin
            streaming = 1'b0;
            finished = 1'b1;
          end
        end
      end
      else if (garbage) begin
        sym_valid = 1'b1;
        for (int k = 0; k < 8; k++)
          sym_data[32 * k +: 32] = next_garbage();
      end
      else begin
        sym_valid = 1'b0;
        sym_data = '0;
      end
    end
  end

endmodule
