module sram_tb;

  logic         clk;
  logic         clock_enable;
  logic         scan_en;
  logic         ce;
  logic         we;
  logic [10:0]  addr;
  logic [255:0] wdata;
  logic [127:0] bucket_rdata;
  logic [38:0]  pointer_rdata;
  logic [255:0] key_rdata;

  sram_256x128 u_bucket (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .addr         (addr[7:0]),
    .wdata        (wdata[127:0]),
    .rdata        (bucket_rdata)
  );

  sram_2048x39 u_pointer (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata[38:0]),
    .rdata        (pointer_rdata)
  );

  sram_256x256 u_key (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .addr         (addr[7:0]),
    .wdata        (wdata),
    .rdata        (key_rdata)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  logic [127:0] bucket_model [256];
  logic [38:0]  pointer_model [2048];
  logic [255:0] key_model [256];
  logic         bucket_known [256];
  logic         pointer_known [2048];
  int           checks;
  int           failures;

  task automatic check(string what, logic [255:0] got, logic [255:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%0t %s: got %h, want %h", $realtime, what, got, want);
    end
  endtask

  // Inputs change on the falling edge, so every simulator sees them alike.
  // The clock enable is also raised at random in idle cycles, because a user
  // of the wrappers may hold it wider than ce.
  task automatic access(logic write, logic [10:0] where, logic [255:0] data);
    @(negedge clk);
    clock_enable = 1'b1;
    ce = 1'b1;
    we = write;
    addr = where;
    wdata = data;
    @(posedge clk);
    #0.1;
    clock_enable = 1'(random32());
    ce = 1'b0;
    we = 1'(random32());
    addr = 11'(random32());
    wdata = {8{random32()}};
    if (write) begin
      bucket_model[where[7:0]] = data[127:0];
      bucket_known[where[7:0]] = 1'b1;
      pointer_model[where] = data[38:0];
      pointer_known[where] = 1'b1;
      key_model[where[7:0]] = data;
    end else begin
      // read data is valid in the cycle after the read edge only
      if (pointer_known[where]) begin
        check("pointer read", 256'(pointer_rdata), 256'(pointer_model[where]));
      end
      if (bucket_known[where[7:0]]) begin
        check("bucket read", 256'(bucket_rdata), 256'(bucket_model[where[7:0]]));
        check("key read", key_rdata, key_model[where[7:0]]);
      end
    end
  endtask

  // a write with the clock enable low reaches a macro only through scan_en
  task automatic gated_write(logic test_enable, logic [10:0] where, logic [255:0] data);
    @(negedge clk);
    clock_enable = 1'b0;
    scan_en = test_enable;
    ce = 1'b1;
    we = 1'b1;
    addr = where;
    wdata = data;
    @(posedge clk);
    #0.1;
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    if (test_enable) begin
      bucket_model[where[7:0]] = data[127:0];
      pointer_model[where] = data[38:0];
      key_model[where[7:0]] = data;
    end
  endtask

  int          seed_argument;
  logic        write;
  logic [10:0] where;

  initial begin
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    random_state = 32'h1234_5677 ^ (32'(seed_argument) * 32'h9E37_79B9);
    checks = 0;
    failures = 0;
    for (int i = 0; i < 2048; i++) begin
      pointer_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      bucket_known[i] = 1'b0;
    end
    clock_enable = 1'b0;
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    repeat (2) @(posedge clk);

    // a write replaces the old word; it is not merged into it
    access(1'b1, 11'd5, {8{32'hFFFF_0000}});
    access(1'b1, 11'd5, {8{32'h0000_FFFF}});
    access(1'b0, 11'd5, '0);
    check("second write replaced the first", key_rdata, {8{32'h0000_FFFF}});

    // clock gate of every wrapper
    access(1'b1, 11'd9, {8{32'h1357_9BDF}});
    gated_write(1'b0, 11'd9, {8{32'h2468_ACE0}});
    access(1'b0, 11'd9, '0);
    gated_write(1'b1, 11'd9, {8{32'h0F1E_2D3C}});
    access(1'b0, 11'd9, '0);
    check("write through scan_en", key_rdata, {8{32'h0F1E_2D3C}});

    for (int i = 0; i < 20000; i++) begin
      write = random32() % 3 == 0;
      where = 11'(random32());
      if (random32() % 4 == 0) begin
        where = where % 8;
      end
      access(write, where, {8{random32()}});
      repeat (random32() % 2) @(posedge clk);
    end

    $display("sram_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
