/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module ahb_tb;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] A_HASH_SEED_LO = 12'h014;
  localparam logic [11:0] A_HASH_SEED_HI = 12'h018;
  localparam logic [11:0] A_HASH_FIELDS  = 12'h01C;
  localparam logic [11:0] A_SPILL_RANGE  = 12'h020;
  localparam logic [11:0] A_SPILL_CMD    = 12'h024;
  localparam logic [11:0] A_SPILL_RESULT = 12'h028;
  localparam logic [11:0] A_OCCUPANCY    = 12'h02C;
  localparam logic [11:0] A_THRESHOLD    = 12'h030;
  localparam logic [11:0] A_ERRORS       = 12'h034;
  localparam logic [11:0] A_SENSOR_CODE  = 12'h040;
  localparam logic [11:0] A_SENSOR_TRIM  = 12'h044;

  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // clocks and reset pins
  logic clk;
  logic hclk;
  logic sns_clk;
  logic rst_n_pin;
  logic hresetn_pin;
  logic sns_rst_n_pin;
  logic core_rst_n;
  logic ahb_rst_sync;
  logic ahb_rst_late;
  logic late_release;
  logic ahb_rst_n;
  logic sensor_domain_rst_n;

  // AHB
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        ahb_irq;

  // between the units
  logic        host_req;
  logic        host_write;
  logic [5:2]  host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [5:2]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq;
  logic        trim_write;
  logic [11:0] sensor_code;
  logic        sensor_code_valid;
  logic [5:0]  sensor_trim;
  logic        sensor_rst_n;
  logic [11:0] code_pins;
  logic [5:0]  trim_pins;

  // csr_block configuration outputs
  logic             enable;
  logic [63:0]      hash_seed;
  logic [5:0]       bank_offset;
  logic [5:0]       bucket_offset;
  logic [5:0]       sig_offset;
  logic [10:0]      range_mask;
  logic [10:0]      range_value;
  logic             spill_start;
  logic             fill_start;
  logic [7:0]       fill_count;
  logic [14:0]      threshold;

  // csr_block status inputs, driven on clk
  logic             clear_done;
  logic             range_spilled;
  logic             spill_running;
  logic             fill_running;
  logic             ev_spill_done;
  logic             ev_fill_done;
  logic             ev_fill_refused;
  logic             ev_fill_error;
  logic             ev_cmd_error;
  logic             ev_stale;
  logic             ev_chain_error;
  logic             ev_bad_length;
  logic [7:0]       spill_buckets;
  logic [11:0]      spill_images;
  logic [8:0][11:0] unit_slots;
  logic [7:0]       pool_used;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_pin),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn_pin),
    .rst_out_n (ahb_rst_sync)
  );

  // late_release stands for a first synchronizer flop that resolves to the
  // old level, so the AHB domain leaves reset on the third edge
  always @(posedge hclk) begin
    ahb_rst_late <= ahb_rst_sync;
  end

  assign ahb_rst_n = ahb_rst_sync && (ahb_rst_late || !late_release);

  reset_sync u_sensor_reset (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n_pin),
    .rst_out_n (sensor_domain_rst_n)
  );

  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hrst_n            (ahb_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_burst         (ahb_burst),
    .ahb_prot          (ahb_prot),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_irq           (ahb_irq),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .core_irq          (irq),
    .trim_write        (trim_write),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_trim       (sensor_trim),
    .sensor_rst_n      (sensor_rst_n)
  );

  ahb_bridge u_ahb_bridge (
    .hclk       (hclk),
    .hrst_n     (ahb_rst_n),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  csr_block u_csr_block (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .enable          (enable),
    .hash_seed       (hash_seed),
    .bank_offset     (bank_offset),
    .bucket_offset   (bucket_offset),
    .sig_offset      (sig_offset),
    .range_mask      (range_mask),
    .range_value     (range_value),
    .spill_start     (spill_start),
    .fill_start      (fill_start),
    .fill_count      (fill_count),
    .threshold       (threshold),
    .clear_done      (clear_done),
    .range_spilled   (range_spilled),
    .spill_running   (spill_running),
    .fill_running    (fill_running),
    .ev_spill_done   (ev_spill_done),
    .ev_fill_done    (ev_fill_done),
    .ev_fill_refused (ev_fill_refused),
    .ev_fill_error   (ev_fill_error),
    .ev_cmd_error    (ev_cmd_error),
    .ev_stale        (ev_stale),
    .ev_chain_error  (ev_chain_error),
    .ev_bad_length   (ev_bad_length),
    .spill_buckets   (spill_buckets),
    .spill_images    (spill_images),
    .unit_slots      (unit_slots),
    .pool_used       (pool_used),
    .irq             (irq)
  );

  sensor_if u_sensor_if (
    .sns_clk           (sns_clk),
    .sns_rst_n         (sensor_domain_rst_n),
    .code_in           (code_pins),
    .trim_out          (trim_pins),
    .hclk              (hclk),
    .trim_write        (trim_write),
    .trim_wdata        (ahb_wdata[5:0]),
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

  // random numbers that do not depend on the simulator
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

  // clocks, asynchronous to each other with phases and slight offsets set by the seed
  real hclk_half;
  real sns_half;
  real hclk_phase;
  real sns_phase;

  // clk runs at +period_ns (1.0 ns unless given) and toggles on the whole
  // picosecond at or below each exact edge, so that a period such as
  // 0.9375 ns keeps its mean
  initial begin
    real period;
    longint period_fs;
    longint toggle;
    longint toggle_ps;
    longint previous_ps;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    period_fs = longint'(period * 1.0e6);
    $display("ahb_tb: clk period %0.4f ns", period);
    clk = 1'b0;
    toggle = 0;
    previous_ps = 0;
    forever begin
      toggle++;
      toggle_ps = period_fs * toggle / 2000;
      #((toggle_ps - previous_ps) / 1000.0);
      previous_ps = toggle_ps;
      clk = !clk;
    end
  end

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

  // AHB master: one address phase and one data phase at a time, AHB-Lite pipelining
  typedef struct {
    logic        ours;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          idle;
    logic [31:0] rdata;
    logic        resp;
    int          wait_states;
    logic        complete;
  } transfer_t;

  transfer_t transfers [$];
  logic      data_ours;
  logic      other_ready;
  logic      master_abort;
  int        data_index;

  assign ahb_ready = data_ours ? ahb_readyout : other_ready;

  function automatic transfer_t make_transfer(logic [11:0] addr, logic write, logic [31:0] wdata);
    transfer_t t;
    t.ours = 1'b1;
    t.addr = addr;
    t.write = write;
    t.size = 3'd2;
    t.wdata = wdata;
    t.idle = 0;
    t.rdata = 'x;
    t.resp = 1'bx;
    t.wait_states = 0;
    t.complete = 1'b0;
    return t;
  endfunction

  task automatic drive_idle();
    ahb_sel <= random32() % 4 == 0;
    ahb_trans <= random32() % 3 == 0 ? 2'b01 : 2'b00;
    ahb_addr <= 12'(random32());
    ahb_write <= 1'(random32());
    ahb_size <= 3'(random32());
    ahb_burst <= 3'(random32());
    ahb_prot <= 4'(random32());
  endtask

  task automatic drive_address(transfer_t t);
    ahb_sel <= t.ours;
    ahb_trans <= random32() % 4 == 0 ? 2'b11 : 2'b10;
    ahb_addr <= t.addr;
    ahb_write <= t.write;
    ahb_size <= t.size;
    ahb_burst <= 3'(random32());
    ahb_prot <= 4'(random32());
  endtask

  realtime last_hclk_edge;

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
  end

  // runs the queued transfers; when called just after a rising edge of hclk
  // the first address phase is sampled on the next one
  task automatic run_transfers();
    int address_index;
    int next;
    int idle_left;
    logic ready_seen;
    logic [31:0] rdata_seen;
    logic resp_seen;
    if ($realtime - last_hclk_edge > 0.5) begin
      @(posedge hclk);
      #0.2;
    end
    next = 0;
    address_index = -1;
    data_index = -1;
    idle_left = transfers.size() > 0 ? transfers[0].idle : 0;
    while (!master_abort) begin
      if (address_index < 0 && idle_left == 0 && next < transfers.size()) begin
        address_index = next;
        next++;
        idle_left = next < transfers.size() ? transfers[next].idle : 0;
      end
      if (address_index >= 0) begin
        drive_address(transfers[address_index]);
      end else begin
        drive_idle();
        if (idle_left > 0) begin
          idle_left--;
        end
      end
      if (data_index >= 0 && transfers[data_index].write) begin
        ahb_wdata <= transfers[data_index].wdata;
      end
      data_ours <= data_index >= 0 && transfers[data_index].ours;
      other_ready <= data_index < 0 || random32() % 3 == 0;
      if (data_index < 0 && address_index < 0 && next >= transfers.size()) begin
        break;
      end
      @(negedge hclk);
      ready_seen = ahb_ready;
      rdata_seen = ahb_rdata;
      resp_seen = ahb_resp;
      @(posedge hclk);
      #0.2;
      if (master_abort) begin
        break;
      end
      if (ready_seen) begin
        if (data_index >= 0) begin
          transfers[data_index].rdata = rdata_seen;
          transfers[data_index].resp = resp_seen;
          transfers[data_index].complete = 1'b1;
        end
        data_index = address_index;
        address_index = -1;
      end else if (data_index >= 0) begin
        transfers[data_index].wait_states++;
      end
    end
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    data_ours <= 1'b0;
    other_ready <= 1'b1;
    data_index = -1;
  endtask

  task automatic single(logic [11:0] addr, logic write, logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    transfers.delete();
    transfers.push_back(make_transfer(addr, write, wdata));
    run_transfers();
    rdata = transfers[0].rdata;
    resp = transfers[0].resp;
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    single(addr, 1'b1, wdata, rdata, resp);
    check($sformatf("write %h response", addr), 32'(resp), 32'(OKAY));
  endtask

  task automatic write_error(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    single(addr, 1'b1, wdata, rdata, resp);
    check($sformatf("write %h response", addr), 32'(resp), 32'(ERROR));
  endtask

  // a write of CTRL and a second write in the next address phase
  task automatic write_after_ctrl(logic [31:0] ctrl, logic [11:0] addr, logic [31:0] wdata);
    transfers.delete();
    transfers.push_back(make_transfer(A_CTRL, 1'b1, ctrl));
    transfers.push_back(make_transfer(addr, 1'b1, wdata));
    run_transfers();
    check("CTRL write response", 32'(transfers[0].resp), 32'(OKAY));
    check($sformatf("write %h after CTRL %h response", addr, ctrl), 32'(transfers[1].resp), 32'(ctrl[0] ? ERROR : OKAY));
    model_write(1, ctrl);
    model_write(int'(addr[5:2]), wdata);
    read_expect(addr, model[addr[5:2]]);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want);
    logic [31:0] rdata;
    logic        resp;
    single(addr, 1'b0, 32'd0, rdata, resp);
    check($sformatf("read %h response", addr), 32'(resp), 32'(OKAY));
    check($sformatf("read %h data", addr), rdata, want);
  endtask

  task automatic access_error(logic [11:0] addr, logic write, logic [2:0] size);
    transfer_t t;
    transfers.delete();
    t = make_transfer(addr, write, random32());
    t.size = size;
    transfers.push_back(t);
    run_transfers();
    check($sformatf("access %h size %0d write %0d response", addr, size, write), 32'(transfers[0].resp), 32'(ERROR));
  endtask

  // protocol monitor: the slave is ready and OKAY outside its own data phases,
  // and every ERROR takes two cycles
  logic monitor_on;
  logic last_first_error;
  logic last_readyout;
  logic last_resp;

  always @(negedge hclk) begin
    if (monitor_on && ahb_rst_n && hresetn_pin) begin
      if (!data_ours) begin
        check_true("slave not ready outside its data phase", ahb_readyout && !ahb_resp);
      end
      if (last_first_error) begin
        check_true("second cycle of ERROR", ahb_readyout && ahb_resp);
      end
      if (ahb_readyout && ahb_resp) begin
        check_true("ERROR without a first cycle", last_resp && !last_readyout);
      end
      last_first_error = ahb_resp && !ahb_readyout;
      last_readyout = ahb_readyout;
      last_resp = ahb_resp;
    end else begin
      last_first_error = 1'b0;
      last_readyout = 1'b1;
      last_resp = 1'b0;
    end
  end

  // core side stimulus and pulse counters
  int spill_starts;
  int fill_starts;
  logic [7:0] last_fill_count;

  realtime spill_time;

  always @(posedge clk) begin
    if (spill_start) begin
      spill_starts++;
      spill_time = $realtime;
    end
    if (fill_start) begin
      fill_starts++;
      last_fill_count = fill_count;
    end
  end

  // writes that reach csr_block out of reset, and the last core reset edge
  int      core_writes [16];
  realtime core_write_time [16];
  realtime core_reset_time;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_reset_time = $realtime;
    end else if (reg_req && reg_write) begin
      core_writes[reg_addr]++;
      core_write_time[reg_addr] = $realtime;
    end
  end

  task automatic pulse_event(ref logic event_line, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      event_line = 1'b1;
      @(posedge clk);
      #0.1;
      event_line = 1'b0;
      repeat (random_range(0, 2)) @(posedge clk);
    end
  endtask

  // register model of the core space
  logic [31:0] model [16];

  task automatic model_reset();
    for (int i = 0; i < 16; i++) begin
      model[i] = 32'd0;
    end
    model[0] = 32'h4B48_4945;
    model[7] = 32'h0020_0B00;
    model[12] = 32'h0000_7FFF;
  endtask

  function automatic logic [31:0] writable_mask(int word);
    case (word)
      1: return 32'h0000_0001;
      4: return 32'h0000_00FF;
      5: return 32'hFFFF_FFFF;
      6: return 32'hFFFF_FFFF;
      7: return 32'h003F_3F3F;
      8: return 32'h07FF_07FF;
      12: return 32'h0000_7FFF;
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write(int word, logic [31:0] data);
    if (writable_mask(word) != 0 && !((word >= 5 && word <= 7) && model[1][0])) begin
      model[word] = data & writable_mask(word);
    end
  endtask

  // resets
  task automatic wait_ahb_out_of_reset();
    while (ahb_rst_n !== 1'b1) begin
      @(posedge hclk);
      #0.2;
    end
  endtask

  // waits until a core access answers OKAY, and returns the data
  task automatic read_until_okay(logic [11:0] addr, output logic [31:0] rdata, output int errors);
    logic resp;
    errors = 0;
    for (int i = 0; i < 200; i++) begin
      single(addr, 1'b0, 32'd0, rdata, resp);
      if (resp == OKAY) begin
        return;
      end
      errors++;
    end
    failures++;
    $error("%0t read %h never answered OKAY", $realtime, addr);
  endtask

  task automatic write_distinct_values();
    logic [31:0] value;
    // SEED_LO, SEED_HI, HASH_FIELDS, SPILL_RANGE, THRESHOLD, IRQ_ENABLE, all different
    value = random32();
    write_ok(A_HASH_SEED_LO, value);
    model_write(5, value);
    write_ok(A_HASH_SEED_HI, ~value);
    model_write(6, ~value);
    value = 32'd0;
    value[5:0] = 6'(random32());
    value[13:8] = 6'(random32());
    value[21:16] = 6'(random32());
    write_ok(A_HASH_FIELDS, value);
    model_write(7, value);
    write_ok(A_SPILL_RANGE, random32() | 32'h0000_0400);
    model_write(8, transfers[0].wdata);
    write_ok(A_THRESHOLD, 32'(random_range(1000, 30000)));
    model_write(12, transfers[0].wdata);
    write_ok(A_IRQ_ENABLE, 32'(random_range(1, 255)));
    model_write(4, transfers[0].wdata);
  endtask

  int readable_words [8] = '{0, 4, 5, 6, 7, 8, 12, 1};

  // phases of the test
  task automatic test_reset_values();
    logic [31:0] rdata;
    int          errors;
    // the first core access may still find the core in reset
    read_until_okay(A_ID, rdata, errors);
    check("ID", rdata, 32'h4B48_4945);
    read_expect(A_CTRL, 32'd0);
    read_expect(A_STATUS, 32'd0);
    read_expect(A_IRQ_STATUS, 32'd0);
    read_expect(A_IRQ_ENABLE, 32'd0);
    read_expect(A_HASH_SEED_LO, 32'd0);
    read_expect(A_HASH_SEED_HI, 32'd0);
    read_expect(A_HASH_FIELDS, 32'h0020_0B00);
    read_expect(A_SPILL_RANGE, 32'd0);
    read_expect(A_SPILL_CMD, 32'd0);
    read_expect(A_SPILL_RESULT, 32'd0);
    read_expect(A_OCCUPANCY, 32'd0);
    read_expect(A_THRESHOLD, 32'h0000_7FFF);
    read_expect(A_ERRORS, 32'd0);
    read_expect(A_SENSOR_TRIM, 32'h0000_0020);
    check("enable output", 32'(enable), 32'd0);
    check("seed output low", hash_seed[31:0], 32'd0);
    check("offsets", 32'({bank_offset, bucket_offset, sig_offset}), 32'({6'd0, 6'd11, 6'd32}));
    check("threshold output", 32'(threshold), 32'h7FFF);
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int round = 0; round < 40; round++) begin
      int word;
      word = readable_words[random_range(0, 6)];
      value = random32();
      write_ok(12'(4 * word), value);
      model_write(word, value);
      read_expect(12'(4 * word), model[word]);
    end
    check_true("seed output", hash_seed === {model[6], model[5]});
    check("fields output", {10'd0, sig_offset, 2'd0, bucket_offset, 2'd0, bank_offset}, model[7]);
    check("range output", {5'd0, range_value, 5'd0, range_mask}, model[8]);
    check("threshold output", 32'(threshold), model[12]);

    // read-only registers ignore writes
    write_ok(A_ID, 32'hFFFF_FFFF);
    write_ok(A_STATUS, 32'hFFFF_FFFF);
    write_ok(A_SPILL_RESULT, 32'hFFFF_FFFF);
    write_ok(A_OCCUPANCY, 32'hFFFF_FFFF);
    write_ok(A_SENSOR_CODE, 32'hFFFF_FFFF);
    read_expect(A_ID, 32'h4B48_4945);
    read_expect(A_SPILL_RESULT, 32'd0);

    // hash settings are locked while ENABLE is 1
    write_ok(A_CTRL, 32'hFFFF_FFFF);
    model_write(1, 32'hFFFF_FFFF);
    read_expect(A_CTRL, 32'd1);
    check("enable output", 32'(enable), 32'd1);
    write_error(A_HASH_SEED_LO, ~model[5]);
    write_error(A_HASH_SEED_HI, ~model[6]);
    write_error(A_HASH_FIELDS, ~model[7]);
    read_expect(A_HASH_SEED_LO, model[5]);
    read_expect(A_HASH_SEED_HI, model[6]);
    read_expect(A_HASH_FIELDS, model[7]);
    write_ok(A_THRESHOLD, 32'h1234);
    model_write(12, 32'h1234);
    read_expect(A_THRESHOLD, 32'h1234);
    write_ok(A_CTRL, 32'd0);
    model_write(1, 32'd0);
    write_ok(A_HASH_SEED_LO, 32'hA5A5_0001);
    model_write(5, 32'hA5A5_0001);
    read_expect(A_HASH_SEED_LO, 32'hA5A5_0001);

    // each hash setting right after CTRL.ENABLE is set and right after it is cleared
    for (int word = 5; word <= 7; word++) begin
      write_after_ctrl(32'd1, 12'(4 * word), random32());
      write_after_ctrl(32'd0, 12'(4 * word), random32());
    end
    check_true("seed output after the writes behind CTRL", hash_seed === {model[6], model[5]});
    check("fields output after the writes behind CTRL", {10'd0, sig_offset, 2'd0, bucket_offset, 2'd0, bank_offset}, model[7]);
  endtask

  task automatic test_pipelined();
    transfer_t t;
    logic [31:0] trim_value;
    // back to back: a core write, reads of it and of the sensor, another slave's
    // transfers in between, and a trim write followed at once by its read
    for (int round = 0; round < 30; round++) begin
      transfers.delete();
      trim_value = 32'(random32() % 64);
      t = make_transfer(A_THRESHOLD, 1'b1, 32'(random_range(1, 32767)));
      transfers.push_back(t);
      t = make_transfer(A_THRESHOLD, 1'b0, 32'd0);
      transfers.push_back(t);
      t = make_transfer(12'(random32()), 1'b0, 32'd0);
      t.write = 1'(random32());
      t.wdata = random32();
      t.ours = 1'b0;
      transfers.push_back(t);
      t = make_transfer(A_SENSOR_TRIM, 1'b1, trim_value | (random32() & 32'hFFFF_FFC0));
      transfers.push_back(t);
      t = make_transfer(A_SENSOR_TRIM, 1'b0, 32'd0);
      transfers.push_back(t);
      t = make_transfer(A_SENSOR_CODE, 1'b0, 32'd0);
      t.idle = random_range(0, 2);
      transfers.push_back(t);
      t = make_transfer(12'h03C, 1'b0, 32'd0);
      transfers.push_back(t);
      t = make_transfer(A_IRQ_ENABLE, 1'b0, 32'd0);
      transfers.push_back(t);
      run_transfers();
      model_write(12, transfers[0].wdata);
      check("pipelined core write", 32'(transfers[0].resp), 32'(OKAY));
      check("pipelined core read", transfers[1].rdata, model[12]);
      check("trim write", 32'(transfers[3].resp), 32'(OKAY));
      check("trim write wait states", 32'(transfers[3].wait_states), 32'd0);
      check("trim read after write", transfers[4].rdata, trim_value);
      check("trim read wait states", 32'(transfers[4].wait_states), 32'd0);
      check("code read", 32'(transfers[5].resp), 32'(OKAY));
      check("code read wait states", 32'(transfers[5].wait_states), 32'd0);
      check("unmapped core word", 32'(transfers[6].resp), 32'(ERROR));
      check("read after an error", transfers[7].rdata, model[4]);
      for (int i = 0; i < transfers.size(); i++) begin
        check_true("transfer complete", transfers[i].complete);
      end
    end
  endtask

  task automatic test_errors();
    logic [31:0] previous;
    previous = model[12];
    access_error(12'h030, 1'b1, 3'd0);
    access_error(12'h030, 1'b1, 3'd1);
    access_error(12'h030, 1'b1, 3'd3);
    access_error(12'h031, 1'b1, 3'd2);
    access_error(12'h032, 1'b0, 3'd2);
    access_error(12'h038, 1'b0, 3'd2);
    access_error(12'h038, 1'b1, 3'd2);
    access_error(12'h03C, 1'b1, 3'd2);
    access_error(12'h048, 1'b0, 3'd2);
    access_error(12'h04C, 1'b1, 3'd2);
    access_error(12'h080, 1'b0, 3'd2);
    access_error(12'h100, 1'b1, 3'd2);
    access_error(12'h830, 1'b1, 3'd2);
    access_error(12'hFFC, 1'b0, 3'd2);
    access_error(12'h044, 1'b1, 3'd1);
    access_error(12'h042, 1'b0, 3'd2);
    read_expect(A_THRESHOLD, previous);
    read_expect(A_SENSOR_TRIM, 32'(sensor_trim));
  endtask

  task automatic test_commands_and_events();
    logic [31:0] rdata;
    int          stale;
    int          bad;
    int          total;

    // SPILL_CMD
    spill_starts = 0;
    fill_starts = 0;
    write_ok(A_SPILL_CMD, 32'h0000_0001);
    write_ok(A_SPILL_CMD, 32'h0000_3702);
    write_ok(A_SPILL_CMD, 32'h0000_0000);
    repeat (4) @(posedge clk);
    check("spill starts", 32'(spill_starts), 32'd1);
    check("fill starts", 32'(fill_starts), 32'd1);
    check("fill count", 32'(last_fill_count), 32'h37);
    read_expect(A_SPILL_CMD, 32'd0);

    // STATUS
    {fill_running, spill_running, range_spilled, clear_done} = 4'b1010;
    read_expect(A_STATUS, 32'hA);
    {fill_running, spill_running, range_spilled, clear_done} = 4'b0101;
    read_expect(A_STATUS, 32'h5);

    // SPILL_RESULT is taken with ev_spill_done
    spill_buckets = 8'hC3;
    spill_images = 12'hABC;
    pulse_event(ev_spill_done, 1);
    spill_buckets = 8'h11;
    spill_images = 12'h222;
    read_expect(A_SPILL_RESULT, 32'h0ABC_00C3);

    // interrupt status, enable and the AHB interrupt
    write_ok(A_IRQ_ENABLE, 32'd0);
    model_write(4, 32'd0);
    write_ok(A_IRQ_STATUS, 32'hFF);
    read_expect(A_IRQ_STATUS, 32'd0);
    pulse_event(ev_fill_done, 1);
    pulse_event(ev_fill_refused, 1);
    pulse_event(ev_fill_error, 1);
    pulse_event(ev_cmd_error, 1);
    pulse_event(ev_chain_error, 1);
    read_expect(A_IRQ_STATUS, 32'h9E);
    repeat (8) @(posedge hclk);
    check("irq while disabled", 32'(ahb_irq), 32'd0);
    write_ok(A_IRQ_ENABLE, 32'h04);
    model_write(4, 32'h04);
    repeat (8) @(posedge hclk);
    check("irq enabled", 32'(ahb_irq), 32'd1);
    write_ok(A_IRQ_STATUS, 32'h04);
    read_expect(A_IRQ_STATUS, 32'h9A);
    repeat (8) @(posedge hclk);
    check("irq after clear", 32'(ahb_irq), 32'd0);
    write_ok(A_IRQ_ENABLE, 32'h80);
    model_write(4, 32'h80);
    repeat (8) @(posedge hclk);
    check("chain error irq", 32'(ahb_irq), 32'd1);
    write_ok(A_IRQ_STATUS, 32'h80);
    read_expect(A_IRQ_STATUS, 32'h1A);
    repeat (8) @(posedge hclk);
    check("irq after the chain error clear", 32'(ahb_irq), 32'd0);
    write_ok(A_IRQ_STATUS, 32'hFF);
    read_expect(A_IRQ_STATUS, 32'h00);

    // an event in the cycle of a clear survives it
    fork
      write_ok(A_IRQ_STATUS, 32'h01);
      begin
        @(posedge reg_req);
        #0.1;
        ev_spill_done = 1'b1;
        @(posedge clk);
        #0.1;
        ev_spill_done = 1'b0;
      end
    join
    read_expect(A_IRQ_STATUS, 32'h01);
    write_ok(A_IRQ_STATUS, 32'h01);
    read_expect(A_IRQ_STATUS, 32'h00);

    // error counters count, clear on any write and saturate
    stale = random_range(1, 40);
    bad = random_range(1, 40);
    fork
      pulse_event(ev_stale, stale);
      pulse_event(ev_bad_length, bad);
    join
    read_expect(A_ERRORS, {16'(bad), 16'(stale)});
    read_expect(A_IRQ_STATUS, 32'h20);
    write_ok(A_ERRORS, 32'd0);
    read_expect(A_ERRORS, 32'd0);
    @(posedge clk);
    #0.1;
    ev_stale = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1;
    ev_stale = 1'b0;
    read_expect(A_ERRORS, 32'h0000_FFFF);
    write_ok(A_ERRORS, 32'h1234_5678);
    read_expect(A_ERRORS, 32'd0);
    write_ok(A_IRQ_STATUS, 32'hFF);

    // occupancy and the threshold bit
    total = 0;
    for (int i = 0; i < 9; i++) begin
      unit_slots[i] = 12'(random_range(0, i == 8 ? 2040 : 2048));
      total += int'(unit_slots[i]);
    end
    pool_used = 8'(random_range(0, 255));
    read_expect(A_OCCUPANCY, {8'd0, pool_used, 1'b0, 15'(total)});
    write_ok(A_THRESHOLD, 32'(total + 1));
    model_write(12, 32'(total + 1));
    write_ok(A_IRQ_STATUS, 32'hFF);
    read_expect(A_IRQ_STATUS, 32'h00);
    write_ok(A_THRESHOLD, 32'(total));
    model_write(12, 32'(total));
    read_expect(A_IRQ_STATUS, 32'h40);
    write_ok(A_IRQ_STATUS, 32'h40);
    read_expect(A_IRQ_STATUS, 32'h40);
    write_ok(A_THRESHOLD, 32'h7FFF);
    model_write(12, 32'h7FFF);
    write_ok(A_IRQ_STATUS, 32'h40);
    read_expect(A_IRQ_STATUS, 32'h00);
    unit_slots = '0;
    pool_used = 8'd0;
    read_until_okay(A_OCCUPANCY, rdata, stale);
    check("occupancy cleared", rdata, 32'd0);
  endtask

  task automatic test_sensor();
    logic [31:0] rdata;
    logic        resp;
    int          polls;
    logic [31:0] first_code;
    // the code mirror follows the trim through the sensor
    write_ok(A_SENSOR_TRIM, 32'h0000_0015);
    read_expect(A_SENSOR_TRIM, 32'h15);
    polls = 0;
    do begin
      single(A_SENSOR_CODE, 1'b0, 32'd0, rdata, resp);
      polls++;
      repeat (4) @(posedge hclk);
    end while ((rdata[31] !== 1'b1 || rdata[5:0] !== 6'h15) && polls < 200);
    check("code follows trim", {rdata[31], 25'd0, rdata[5:0]}, 32'h8000_0015);
    first_code = rdata;
    repeat (40) @(posedge sns_clk);
    single(A_SENSOR_CODE, 1'b0, 32'd0, rdata, resp);
    check_true("code count moves", rdata[11:6] != first_code[11:6]);
    check("trim pins", 32'(trim_pins), 32'h15);
  endtask

  logic [31:0] last_read;

  // hresetn alone in the middle of core accesses
  task automatic test_ahb_reset();
    transfer_t t;
    logic [31:0] rdata;
    logic        resp;
    int          word;
    int          other;
    int          delay;
    int          results [3];
    int          phases [4];
    for (int round = 0; round < 60; round++) begin
      write_distinct_values();
      word = readable_words[random_range(0, 6)];
      do begin
        other = readable_words[random_range(0, 6)];
      end while (other == word || model[other] == model[word]);
      transfers.delete();
      t = make_transfer(12'(4 * word), 1'b0, 32'd0);
      t.write = 1'(random32());
      t.wdata = random32();
      transfers.push_back(t);
      delay = random_range(0, 14);
      master_abort = 1'b0;
      fork
        run_transfers();
        begin
          repeat (delay) @(posedge hclk);
          #0.3;
          master_abort = 1'b1;
          hresetn_pin = 1'b0;
          phases[{u_ahb_bridge.request, u_ahb_bridge.ack}]++;
          repeat (random_range(3, 6)) @(posedge hclk);
          #0.3;
          hresetn_pin = 1'b1;
        end
      join
      master_abort = 1'b0;
      if (transfers[0].complete) begin
        results[0]++;
      end else begin
        results[1]++;
      end

      // the first cycle the slave is out of reset carries a read of another register
      wait_ahb_out_of_reset();
      single(12'(4 * other), 1'b0, 32'd0, rdata, resp);
      check("read after hresetn response", 32'(resp), 32'(OKAY));
      check("read after hresetn data", rdata, model[other]);

      // an interrupted write may or may not have landed
      if (t.write && writable_mask(word) != 0) begin
        read_expect_either(12'(4 * word), model[word], t.wdata & writable_mask(word));
        model[word] = last_read;
      end else begin
        read_expect(12'(4 * word), model[word]);
      end
    end
    // ahb_irq is reset with the slave and then follows the core again
    write_ok(A_IRQ_ENABLE, 32'h01);
    model_write(4, 32'h01);
    pulse_event(ev_spill_done, 1);
    repeat (8) @(posedge hclk);
    check("irq before hresetn", 32'(ahb_irq), 32'd1);
    #0.3;
    hresetn_pin = 1'b0;
    repeat (4) @(posedge hclk);
    #0.3;
    check("irq in hresetn", 32'(ahb_irq), 32'd0);
    hresetn_pin = 1'b1;
    wait_ahb_out_of_reset();
    repeat (2) @(posedge hclk);
    #0.3;
    check("irq after hresetn", 32'(ahb_irq), 32'd1);
    write_ok(A_IRQ_STATUS, 32'hFF);
    read_expect(A_IRQ_STATUS, 32'h00);

    $display("hresetn rounds: %0d interrupted accesses completed, %0d cut", results[0], results[1]);
    $display("hresetn hit: %0d idle, %0d request, %0d request and acknowledge, %0d acknowledge", phases[0], phases[2], phases[3], phases[1]);
  endtask

  task automatic read_expect_either(logic [11:0] addr, logic [31:0] one, logic [31:0] two);
    logic [31:0] rdata;
    logic        resp;
    single(addr, 1'b0, 32'd0, rdata, resp);
    check($sformatf("read %h response", addr), 32'(resp), 32'(OKAY));
    check_true($sformatf("read %h is %h, neither %h nor %h", addr, rdata, one, two), rdata === one || rdata === two);
    last_read = rdata;
  endtask

  // rst_n alone in the middle of core accesses
  task automatic test_core_reset();
    transfer_t t;
    logic [31:0] rdata;
    logic        resp;
    int          word;
    int          other;
    int          cycles;
    int          errors;
    int          outcomes [3];
    int          phases [4];
    for (int round = 0; round < 60; round++) begin
      model_reset();
      write_distinct_values();
      word = readable_words[random_range(0, 6)];
      other = word == 12 ? 4 : 12;
      transfers.delete();
      t = make_transfer(12'(4 * word), 1'b0, 32'd0);
      t.write = 1'(random32());
      t.wdata = random32();
      transfers.push_back(t);
      cycles = round % 3 == 0 ? 3 : random_range(3, 40);
      fork
        run_transfers();
        begin
          repeat (random_range(0, 36)) @(posedge clk);
          #0.1;
          rst_n_pin = 1'b0;
          phases[{u_ahb_bridge.request_sync, u_ahb_bridge.busy || u_ahb_bridge.ack}]++;
          repeat (cycles) @(posedge clk);
          #0.1;
          rst_n_pin = 1'b1;
        end
      join
      // a read cut by the reset answers ERROR, its data, or the reset value
      if (transfers[0].resp == ERROR) begin
        outcomes[0]++;
      end else if (!t.write) begin
        check_true($sformatf("read %h across rst_n gave %h", t.addr, transfers[0].rdata),
                   transfers[0].rdata === model[word] || transfers[0].rdata === (word == 12 ? 32'h7FFF : word == 7 ? 32'h0020_0B00 : 32'd0));
        outcomes[1]++;
      end else begin
        outcomes[2]++;
      end
      while (core_rst_n !== 1'b1 || rst_n_pin !== 1'b1) begin
        @(posedge hclk);
        #0.2;
      end
      model_reset();

      // the first access after the core leaves reset is an ordinary one
      single(12'(4 * other), 1'b0, 32'd0, rdata, resp);
      check("first read after rst_n response", 32'(resp), 32'(OKAY));
      check("first read after rst_n", rdata, model[other]);
      // a write that answered OKAY may have landed after the reset
      read_until_okay(12'(4 * word), rdata, errors);
      if (t.write && transfers[0].resp == OKAY && writable_mask(word) != 0) begin
        check_true($sformatf("register %h after rst_n is %h", t.addr, rdata),
                   rdata === model[word] || rdata === (t.wdata & writable_mask(word)));
        model[word] = rdata;
      end else begin
        check("register after rst_n", rdata, model[word]);
      end
      read_expect(12'(4 * other), model[other]);
    end
    $display("rst_n rounds: %0d ERROR, %0d read data, %0d write OKAY", outcomes[0], outcomes[1], outcomes[2]);
    $display("rst_n hit: %0d idle, %0d request seen, %0d request served, %0d finishing", phases[0], phases[2], phases[3], phases[1]);

    // every access inside a long core reset answers ERROR
    rst_n_pin = 1'b0;
    repeat (40) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      single(12'(4 * readable_words[i]), 1'(i % 2), random32(), rdata, resp);
      check("access during rst_n", 32'(resp), 32'(ERROR));
    end
    rst_n_pin = 1'b1;
    read_until_okay(A_THRESHOLD, rdata, errors);
    check("threshold after rst_n", rdata, 32'h7FFF);
    model_reset();
  endtask

  // transfers whose address phase comes in the first edges after hresetn
  // rises, while the slave's synchronized reset is still low
  int starts_in_reset;

  always @(posedge hclk) begin
    if (ahb_sel && ahb_ready && ahb_trans[1] && ahb_rst_n === 1'b0) begin
      starts_in_reset++;
    end
  end

  task automatic test_first_edges();
    transfer_t   t;
    logic [31:0] value;
    logic [5:0]  trim_value;
    real         release_delay;
    int          starts_before;
    int          kind;
    int          served [3];
    for (int round = 0; round < 60; round++) begin
      int edge_number;
      edge_number = round % 3 + 1;
      kind = (round / 6) % 5;
      late_release = 1'(round / 3 % 2);
      value = 32'(random_range(1, 32766));
      trim_value = 6'(random32());

      @(posedge hclk);
      #0.3;
      hresetn_pin = 1'b0;
      repeat (4) @(posedge hclk);
      #0.2;
      release_delay = real'(random_range(0, 35)) / 10.0;
      starts_before = starts_in_reset;

      transfers.delete();
      case (kind)
        0: begin
          transfers.push_back(make_transfer(A_THRESHOLD, 1'b1, value));
          transfers.push_back(make_transfer(A_THRESHOLD, 1'b0, 32'd0));
        end
        1: begin
          transfers.push_back(make_transfer(A_IRQ_ENABLE, 1'b0, 32'd0));
          transfers.push_back(make_transfer(A_SPILL_RANGE, 1'b1, value));
        end
        2: begin
          transfers.push_back(make_transfer(A_SENSOR_TRIM, 1'b1, 32'(trim_value)));
          transfers.push_back(make_transfer(A_SENSOR_TRIM, 1'b0, 32'd0));
        end
        3: begin
          transfers.push_back(make_transfer(A_SENSOR_CODE, 1'b0, 32'd0));
          transfers.push_back(make_transfer(A_THRESHOLD, 1'b1, value));
        end
        default: begin
          t = make_transfer(A_THRESHOLD, 1'b1, value);
          t.size = 3'd1;
          transfers.push_back(t);
          transfers.push_back(make_transfer(A_IRQ_ENABLE, 1'b0, 32'd0));
        end
      endcase
      fork
        begin
          #(release_delay);
          hresetn_pin = 1'b1;
        end
        begin
          if (edge_number > 1) begin
            repeat (edge_number - 1) @(posedge hclk);
            #0.2;
          end
          run_transfers();
        end
      join
      check($sformatf("address phase at edge %0d after hresetn, late release %0d, taken in reset", edge_number, late_release),
            32'(starts_in_reset > starts_before), 32'(edge_number < 3 || late_release));
      late_release = 1'b0;
      if (ahb_rst_n !== 1'b1) begin
        failures++;
        $error("%0t the slave is still in reset after its first transfers", $realtime);
      end
      served[edge_number - 1]++;
      for (int i = 0; i < transfers.size(); i++) begin
        check_true($sformatf("transfer %0d at edge %0d after hresetn complete", i, edge_number), transfers[i].complete);
      end

      case (kind)
        0: begin
          check($sformatf("write at edge %0d after hresetn response", edge_number), 32'(transfers[0].resp), 32'(OKAY));
          check($sformatf("read at edge %0d after hresetn response", edge_number), 32'(transfers[1].resp), 32'(OKAY));
          model_write(12, value);
          check($sformatf("read at edge %0d after hresetn data", edge_number), transfers[1].rdata, model[12]);
          read_expect(A_THRESHOLD, model[12]);
        end
        1: begin
          check($sformatf("read at edge %0d after hresetn response", edge_number), 32'(transfers[0].resp), 32'(OKAY));
          check($sformatf("read at edge %0d after hresetn data", edge_number), transfers[0].rdata, model[4]);
          check("write behind it response", 32'(transfers[1].resp), 32'(OKAY));
          model_write(8, value);
          read_expect(A_SPILL_RANGE, model[8]);
        end
        2: begin
          check($sformatf("trim write at edge %0d after hresetn response", edge_number), 32'(transfers[0].resp), 32'(OKAY));
          check("trim read behind it", transfers[1].rdata, 32'(trim_value));
          read_expect(A_SENSOR_TRIM, 32'(trim_value));
        end
        3: begin
          check($sformatf("code read at edge %0d after hresetn response", edge_number), 32'(transfers[0].resp), 32'(OKAY));
          check($sformatf("code read at edge %0d after hresetn data", edge_number),
                {transfers[0].rdata[31], transfers[0].rdata[30:12]}, {1'b1, 19'd0});
          check("write behind it response", 32'(transfers[1].resp), 32'(OKAY));
          model_write(12, value);
          read_expect(A_THRESHOLD, model[12]);
        end
        default: begin
          check($sformatf("halfword write at edge %0d after hresetn response", edge_number), 32'(transfers[0].resp), 32'(ERROR));
          check("read behind it response", 32'(transfers[1].resp), 32'(OKAY));
          check("read behind it data", transfers[1].rdata, model[4]);
          read_expect(A_THRESHOLD, model[12]);
        end
      endcase
    end
    $display("first edges after hresetn: %0d, %0d and %0d rounds at edges 1, 2 and 3", served[0], served[1], served[2]);
  endtask

  // a core register write against a short rst_n pulse near it: one that
  // answers ERROR leaves no trace after the reset, and one that answers OKAY
  // reached the core exactly once
  task automatic test_core_reset_write();
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic        resp;
    logic        answer;
    int          word;
    int          errors;
    int          writes_before;
    int          starts_before;
    int          delay_ps;
    int          cycles;
    int          outcomes [3];
    for (int round = 0; round < 144; round++) begin
      case (round % 3)
        0: begin
          addr = A_CTRL;
          wdata = 32'd1;
          reset_value = 32'd0;
        end
        1: begin
          addr = A_THRESHOLD;
          wdata = 32'(random_range(1, 32766));
          reset_value = 32'h7FFF;
        end
        default: begin
          addr = A_SPILL_CMD;
          wdata = 32'd1;
          reset_value = 32'd0;
        end
      endcase
      word = int'(addr[5:2]);
      delay_ps = (round / 3) % 24 * 250;
      cycles = round / 72 == 0 ? 3 : 4;
      writes_before = core_writes[word];
      starts_before = spill_starts;

      transfers.delete();
      transfers.push_back(make_transfer(addr, 1'b1, wdata));
      fork
        run_transfers();
        begin
          @(posedge hclk);
          #(real'(delay_ps) / 1000.0);
          @(posedge clk);
          #0.1;
          rst_n_pin = 1'b0;
          repeat (cycles) @(posedge clk);
          #0.1;
          rst_n_pin = 1'b1;
        end
      join
      answer = transfers[0].resp;
      check_true($sformatf("round %0d: write complete", round), transfers[0].complete);
      while (core_rst_n !== 1'b1 || rst_n_pin !== 1'b1) begin
        @(posedge hclk);
        #0.2;
      end
      repeat (20) @(posedge clk);

      read_until_okay(addr, rdata, errors);
      if (answer == ERROR) begin
        outcomes[0]++;
        check($sformatf("round %0d: writes of %h after the reset that answered ERROR", round, addr),
              32'(core_writes[word] > writes_before && core_write_time[word] > core_reset_time), 32'd0);
        check($sformatf("round %0d: %h after a write answered ERROR", round, addr), rdata, reset_value);
        check($sformatf("round %0d: spills after a write answered ERROR", round),
              32'(spill_starts > starts_before && spill_time > core_reset_time), 32'd0);
      end else begin
        check($sformatf("round %0d: writes of %h answered OKAY", round, addr), 32'(core_writes[word] - writes_before), 32'd1);
        if (core_write_time[word] > core_reset_time) begin
          outcomes[2]++;
          if (addr == A_SPILL_CMD) begin
            check($sformatf("round %0d: spills after a write answered OKAY behind the reset", round),
                  32'(spill_starts - starts_before), 32'd1);
          end else begin
            check($sformatf("round %0d: %h after a write answered OKAY behind the reset", round, addr), rdata, wdata);
          end
        end else begin
          outcomes[1]++;
          check($sformatf("round %0d: %h after a write answered OKAY before the reset", round, addr), rdata, reset_value);
        end
      end
      if (addr != A_CTRL) begin
        read_expect(A_CTRL, 32'd0);
      end
      check("enable output", 32'(enable), addr == A_CTRL ? rdata : 32'd0);

      // back to the reset state
      write_ok(A_CTRL, 32'd0);
      write_ok(A_THRESHOLD, 32'h7FFF);
      write_ok(A_SPILL_CMD, 32'd0);
      repeat (4) @(posedge clk);
    end
    model_reset();
    $display("rst_n against a write: %0d ERROR, %0d OKAY before the reset, %0d OKAY after it", outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // sns_rst_n alone
  task automatic test_sensor_reset();
    logic [31:0] rdata;
    logic        resp;
    int          polls;
    realtime     released;
    for (int round = 0; round < 6; round++) begin
      write_ok(A_SENSOR_TRIM, 32'(random_range(0, 31)));
      if (round % 2 == 1) begin
        repeat (random_range(0, 40)) @(posedge hclk);
      end
      @(posedge sns_clk);
      #0.3;
      sns_rst_n_pin = 1'b0;
      repeat (random_range(3, 6)) @(posedge sns_clk);
      while (sensor_rst_n !== 1'b0) begin
        @(posedge hclk);
      end
      #0.3;
      single(A_SENSOR_CODE, 1'b0, 32'd0, rdata, resp);
      check("code read during sns_rst_n", 32'(resp), 32'(ERROR));
      single(A_SENSOR_TRIM, 1'b1, 32'h3F, rdata, resp);
      check("trim write during sns_rst_n", 32'(resp), 32'(ERROR));
      read_expect(A_THRESHOLD, model[12]);
      sns_rst_n_pin = 1'b1;
      released = $realtime;

      // first cycle out of reset: the mirror is not valid yet
      while (sensor_rst_n !== 1'b1) begin
        @(posedge hclk);
        #0.2;
      end
      read_expect(A_SENSOR_CODE, 32'd0);
      read_expect(A_SENSOR_TRIM, 32'h20);
      check("trim pins after sns_rst_n", 32'(trim_pins), 32'h20);
      polls = 0;
      do begin
        single(A_SENSOR_CODE, 1'b0, 32'd0, rdata, resp);
        polls++;
      end while (rdata[31] !== 1'b1 && polls < 100);
      check("code after sns_rst_n", {rdata[31], 25'd0, rdata[5:0]}, 32'h8000_0020);
      // two sensor edges to leave reset, four to the first code, two hclk edges
      check_true($sformatf("first code %0t after sns_rst_n", $realtime - released), $realtime - released < 8.0 * 2.0 * sns_half);
    end
  endtask

  int seed_argument;

  initial begin
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    random_state = 32'h2545_F491 ^ (32'(seed_argument) * 32'h9E37_79B9);
    hclk_half = 2.0 + real'(random_range(-3, 3)) / 1000.0;
    sns_half = 10.0 + real'(random_range(-11, 11)) / 1000.0;
    hclk_phase = real'(random_range(0, 3999)) / 1000.0;
    sns_phase = real'(random_range(0, 19999)) / 1000.0;
    checks = 0;
    failures = 0;
    monitor_on = 1'b1;
    master_abort = 1'b0;
    late_release = 1'b0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = '0;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = '0;
    ahb_prot = '0;
    ahb_wdata = '0;
    {clear_done, range_spilled, spill_running, fill_running} = '0;
    {ev_spill_done, ev_fill_done, ev_fill_refused, ev_fill_error, ev_cmd_error, ev_stale, ev_chain_error, ev_bad_length} = '0;
    spill_buckets = '0;
    spill_images = '0;
    unit_slots = '0;
    pool_used = '0;
    spill_starts = 0;
    fill_starts = 0;
    model_reset();

    // resets released one after another; the first access goes out in the first
    // cycle that the slave is out of reset
    rst_n_pin = 1'b0;
    hresetn_pin = 1'b0;
    sns_rst_n_pin = 1'b0;
    #(real'(random_range(100, 300)));
    sns_rst_n_pin = 1'b1;
    #(real'(random_range(0, 50)));
    hresetn_pin = 1'b1;
    #(real'(random_range(0, 50)));
    rst_n_pin = 1'b1;
    wait_ahb_out_of_reset();

    test_reset_values();
    test_read_write();
    test_pipelined();
    test_errors();
    test_commands_and_events();
    test_sensor();
    test_ahb_reset();
    test_core_reset();
    test_first_edges();
    test_core_reset_write();
    test_sensor_reset();
    write_distinct_values();
    test_pipelined();

    $display("ahb_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
