/* verilator lint_off ZERODLY */

module hash_crc64_tb;

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [6:0]   length;
  logic [63:0]  seed;
  logic         hash_valid;
  logic [63:0]  hash;

  int unsigned  random_state;
  int           checks;
  int           failures;
  logic [63:0]  expected [$];
  logic [63:0]  held;
  logic         held_known;

  hash_crc64 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .length     (length),
    .seed       (seed),
    .hash_valid (hash_valid),
    .hash       (hash)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // one draw a statement, so that every simulator draws in the same order
  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  // bytewise reference: each byte enters at the top, msb first
  function automatic logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    logic [63:0] value;
    value = crc ^ {data, 56'd0};
    for (int b = 0; b < 8; b++) begin
      value = value[63] ? {value[62:0], 1'b0} ^ POLY : {value[62:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [63:0] crc_key(logic [63:0] key_seed, logic [6:0] key_length, logic [7:0] bytes [128]);
    logic [63:0] value;
    int          beats;
    value = key_seed ^ {1'b0, key_length, 56'd0};
    beats = (int'(key_length) + 16) / 16;
    for (int i = 0; i < 16 * beats; i++) begin
      value = crc_byte(value, i <= int'(key_length) ? bytes[i] : 8'd0);
    end
    return value;
  endfunction

  task automatic check(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: got %h, want %h", what, got, want);
    end
  endtask

  // hash_valid is one cycle long and hash holds until the next one
  always @(posedge clk) begin
    if (rst_n && hash_valid) begin
      if (expected.size() == 0) begin
        failures++;
        $error("hash_valid with no key outstanding");
      end else begin
        check("hash", hash, expected.pop_front());
      end
      held = hash;
      held_known = 1'b1;
    end else if (rst_n && held_known) begin
      check("held hash", hash, held);
    end
  end

  // inputs change on the falling edge, so every simulator sees them alike
  task automatic send_key(logic [63:0] key_seed, logic [6:0] key_length, logic [7:0] bytes [128], int gap_percent);
    int beats;
    beats = (int'(key_length) + 16) / 16;
    expected.push_back(crc_key(key_seed, key_length, bytes));
    for (int beat = 0; beat < beats; beat++) begin
      while (int'(random32() % 100) < gap_percent) begin
        @(negedge clk);
        beat_valid = 1'b0;
        beat_first = random32() % 2 == 0;
        beat_last = random32() % 2 == 0;
        beat_data[127:64] = random64();
        beat_data[63:0] = random64();
        length = 7'(random32());
        seed = random64();
      end
      @(negedge clk);
      beat_valid = 1'b1;
      beat_first = beat == 0;
      beat_last = beat == beats - 1;
      for (int i = 0; i < 16; i++) begin
        beat_data[8 * i +: 8] = 16 * beat + i <= int'(key_length) ? bytes[16 * beat + i] : 8'd0;
      end
      if (beat == 0) begin
        length = key_length;
        seed = key_seed;
      end else begin
        length = 7'(random32());
        seed = random64();
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  logic [7:0] bytes [128];
  logic [63:0] reference;
  logic [63:0] key_seed;
  logic [6:0]  key_length;
  int          seed_argument;
  string       check_text = "123456789";

  initial begin
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed_argument;
    checks = 0;
    failures = 0;
    held_known = 1'b0;
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    length = '0;
    seed = '0;

    // the reference itself: CRC-64/ECMA-182 of "123456789" is 6C40DF5F0B497347
    reference = 64'd0;
    for (int i = 0; i < check_text.len(); i++) begin
      reference = crc_byte(reference, check_text[i]);
    end
    check("reference check value", reference, 64'h6C40_DF5F_0B49_7347);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // known answers
    for (int i = 0; i < 128; i++) begin
      bytes[i] = 8'd0;
    end
    for (int i = 0; i < 9; i++) begin
      bytes[i] = 8'h31 + 8'(i);
    end
    check("known answer one, reference", crc_key(64'h0123_4567_89AB_CDEF, 7'd8, bytes), 64'h4738_6759_70D1_969D);
    send_key(64'h0123_4567_89AB_CDEF, 7'd8, bytes, 0);
    for (int i = 0; i < 32; i++) begin
      bytes[i] = 8'(i);
    end
    check("known answer two, reference", crc_key(64'd0, 7'd31, bytes), 64'hEB7C_450B_BC3A_6C4F);
    send_key(64'd0, 7'd31, bytes, 0);

    // random keys of 4 to 128 bytes, back to back and with gaps
    for (int key = 0; key < 3000; key++) begin
      for (int i = 0; i < 128; i++) begin
        bytes[i] = 8'(random32());
      end
      key_seed = random64();
      key_length = 7'(3 + random32() % 125);
      send_key(key_seed, key_length, bytes, key < 1500 ? 0 : 30);
    end
    repeat (4) @(posedge clk);

    check("keys left without a hash", 64'(expected.size()), 64'd0);
    $display("hash_crc64_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
