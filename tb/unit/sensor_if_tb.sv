/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module sensor_if_tb;

  logic        hclk;
  logic        sns_clk;
  logic        sns_rst_n_pin;
  logic        sensor_domain_rst_n;
  logic [11:0] code_pins;
  logic [5:0]  trim_pins;
  logic        trim_write;
  logic [5:0]  trim_wdata;
  logic [11:0] sensor_code;
  logic        sensor_code_valid;
  logic [5:0]  sensor_trim;
  logic        sensor_rst_n;

  reset_sync u_sensor_reset (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n_pin),
    .rst_out_n (sensor_domain_rst_n)
  );

  sensor_if dut (
    .sns_clk           (sns_clk),
    .sns_rst_n         (sensor_domain_rst_n),
    .code_in           (code_pins),
    .trim_out          (trim_pins),
    .hclk              (hclk),
    .trim_write        (trim_write),
    .trim_wdata        (trim_wdata),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_trim       (sensor_trim),
    .sensor_rst_n      (sensor_rst_n)
  );

  thermal_sensor u_sensor (
    .clk  (sns_clk),
    .trim (trim_pins),
    .code (code_pins)
  );

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  int checks;
  int failures;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%0t %s: got %h, want %h", $realtime, what, got, want);
    end
  endtask

  task automatic check_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $error("%0t %s", $realtime, what);
    end
  endtask

  real hclk_half;
  real sns_half;
  real hclk_phase;
  real sns_phase;

  initial begin
    hclk = 1'b0;
    #(hclk_phase);
    forever begin
      #(hclk_half) hclk = !hclk;
    end
  end

  initial begin
    sns_clk = 1'b0;
    #(sns_phase);
    forever begin
      #(sns_half) sns_clk = !sns_clk;
    end
  end

  // every code the sensor puts out, with the time of its clock edge; the
  // count in bits 11:6 makes codes within 64 periods unique
  realtime code_time [4096];
  realtime domain_released;

  always @(posedge sns_clk) begin
    #0.5;
    code_time[code_pins] = $realtime - 0.5;
  end

  always @(posedge sensor_domain_rst_n) begin
    domain_released = $realtime;
  end

  // the mirror only ever holds a code taken at most eight periods earlier, and
  // after sns_rst_n only one taken after the reset
  realtime oldest;
  logic    checking = 1'b0;

  always @(posedge hclk) begin
    if (checking && sensor_rst_n === 1'b1 && sensor_code_valid === 1'b1) begin
      checks++;
      if ($realtime - code_time[sensor_code] > 16.0 * sns_half) begin
        failures++;
        $error("%0t code %h is %0t old", $realtime, sensor_code, $realtime - code_time[sensor_code]);
      end
      if (code_time[sensor_code] < domain_released) begin
        failures++;
        $error("%0t code %h was taken before sns_rst_n ended", $realtime, sensor_code);
      end
      if ($realtime - code_time[sensor_code] > oldest) begin
        oldest = $realtime - code_time[sensor_code];
      end
    end
  end

  // the trim pins only take written values, or 0x20 from the reset
  logic [63:0] written;

  always @(trim_pins) begin
    if (checking && sensor_domain_rst_n === 1'b1) begin
      check_true($sformatf("trim pins took %h, never written", trim_pins), written[trim_pins]);
    end
  end

  task automatic write_trim(logic [5:0] value);
    trim_write <= 1'b1;
    trim_wdata <= value;
    written[value] = 1'b1;
    @(posedge hclk);
    #0.2;
    trim_write <= 1'b0;
    trim_wdata <= 6'(random32());
    check("trim readback", 32'(sensor_trim), 32'(value));
  endtask

  // time from the write edge until the pins show the value
  task automatic measure(logic [5:0] value, realtime written_at, output realtime latency);
    while (trim_pins !== value && $realtime - written_at < 40.0 * sns_half) begin
      @(posedge sns_clk);
      #0.1;
    end
    latency = $realtime - 0.1 - written_at;
    check("trim reaches the pins", 32'(trim_pins), 32'(value));
  endtask

  int          seed_argument;
  realtime     latency;
  realtime     worst_single;
  realtime     worst_follow;
  realtime     written_at;
  logic [5:0]  value;
  logic [5:0]  last_value;

  initial begin
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    random_state = 32'h7F4A_7C15 ^ (32'(seed_argument) * 32'h9E37_79B9);
    hclk_half = 2.0 + real'(random_range(-3, 3)) / 1000.0;
    sns_half = 10.0 + real'(random_range(-11, 11)) / 1000.0;
    hclk_phase = real'(random_range(0, 3999)) / 1000.0;
    sns_phase = real'(random_range(0, 19999)) / 1000.0;
    checks = 0;
    failures = 0;
    oldest = 0.0;
    worst_single = 0.0;
    worst_follow = 0.0;
    written = '0;
    written[6'h20] = 1'b1;
    domain_released = 0.0;
    checking = 1'b0;
    trim_write = 1'b0;
    trim_wdata = 6'd0;
    for (int i = 0; i < 4096; i++) begin
      code_time[i] = -1.0e9;
    end

    // nothing is judged until the reset has acted
    sns_rst_n_pin = 1'b0;
    #(real'(random_range(100, 200)));
    sns_rst_n_pin = 1'b1;
    checking = 1'b1;
    while (sensor_rst_n !== 1'b1) begin
      @(posedge hclk);
      #0.2;
    end
    check("trim after reset", 32'(sensor_trim), 32'h20);
    check("trim pins after reset", 32'(trim_pins), 32'h20);
    check("code not valid after reset", 32'(sensor_code_valid), 32'd0);

    // single writes, far apart
    for (int round = 0; round < 200; round++) begin
      repeat (random_range(0, 3)) @(posedge hclk);
      #0.2;
      value = 6'(random32());
      written_at = $realtime - 0.2 + 2.0 * hclk_half;
      write_trim(value);
      measure(value, written_at, latency);
      if (latency > worst_single) begin
        worst_single = latency;
      end
      repeat (random_range(30, 40)) @(posedge hclk);
      #0.2;
    end
    check_true($sformatf("single write took %0t", worst_single), worst_single <= 8.0 * 2.0 * sns_half);

    // a write that follows another closely waits for it; the last value wins
    for (int round = 0; round < 200; round++) begin
      write_trim(6'(random32()));
      repeat (random_range(0, 12)) @(posedge hclk);
      #0.2;
      last_value = 6'(random32());
      written_at = $realtime - 0.2 + 2.0 * hclk_half;
      write_trim(last_value);
      measure(last_value, written_at, latency);
      if (latency > worst_follow) begin
        worst_follow = latency;
      end
      repeat (random_range(0, 40)) @(posedge hclk);
      #0.2;
    end

    // sns_rst_n alone, at any point of a transfer
    for (int round = 0; round < 100; round++) begin
      write_trim(6'(random32()));
      repeat (random_range(0, 20)) @(posedge hclk);
      #0.2;
      sns_rst_n_pin = 1'b0;
      repeat (random_range(3, 6)) @(posedge sns_clk);
      #0.2;
      check("trim pins in reset", 32'(trim_pins), 32'h20);
      sns_rst_n_pin = 1'b1;
      while (sensor_rst_n !== 1'b1) begin
        @(posedge hclk);
        #0.2;
      end
      check("trim readback after sns_rst_n", 32'(sensor_trim), 32'h20);
      check("code not valid after sns_rst_n", 32'(sensor_code_valid), 32'd0);

      // a write in the first cycle out of reset lands
      value = 6'(random32());
      written_at = $realtime - 0.2 + 2.0 * hclk_half;
      write_trim(value);
      measure(value, written_at, latency);
      while (sensor_code_valid !== 1'b1 && $realtime - domain_released < 40.0 * sns_half) begin
        @(posedge hclk);
      end
      check_true($sformatf("first code %0t after sns_rst_n", $realtime - domain_released), $realtime - domain_released <= 8.0 * 2.0 * sns_half);
    end

    $display("sensor_if_tb: worst single write %0.1f ns, worst following write %0.1f ns, oldest code %0.1f ns, sensor period %0.3f ns",
             worst_single, worst_follow, oldest, 2.0 * sns_half);
    $display("sensor_if_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog");
    $finish;
  end

endmodule
