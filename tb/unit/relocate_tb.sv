module relocate_tb;

  localparam int OP_GET = 0;
  localparam int OP_PUT = 1;
  localparam int OP_RELOCATE = 3;

  localparam int ST_HIT = 0;
  localparam int ST_MISS = 1;
  localparam int ST_INSERTED = 2;
  localparam int ST_RELOCATED = 5;
  localparam int ST_BAD_LENGTH = 8;
  localparam int ST_STALE = 9;

  localparam int HIT_LIMIT = 8;
  localparam int LATE = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic sns_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2 hclk = ~hclk;
  always #10 sns_clk = ~sns_clk;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_first = 1'b0;
  logic         cmd_last = 1'b0;
  logic [47:0]  cmd_hdr = '0;
  logic [127:0] cmd_data = '0;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         prb_valid;
  logic [63:0]  prb_data;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [127:0] rec_data = '0;
  logic [5:0]   rec_id = '0;
  logic [29:0]  rec_addr = '0;
  logic [6:0]   rec_len = '0;
  logic         spl_valid;
  logic         spl_first;
  logic         spl_last;
  logic [127:0] spl_data;
  logic         fil_ready;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         ahb_irq;
  logic [264:0] tbus_out;
  logic [39:0]  scan_out;

  hie dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .sns_clk      (sns_clk),
    .sns_rst_n    (sns_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_first    (cmd_first),
    .cmd_last     (cmd_last),
    .cmd_hdr      (cmd_hdr),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b1),
    .rsp_data     (rsp_data),
    .prb_valid    (prb_valid),
    .prb_ready    (1'b1),
    .prb_data     (prb_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_id       (rec_id),
    .rec_addr     (rec_addr),
    .rec_len      (rec_len),
    .rec_last     (1'b1),
    .spl_valid    (spl_valid),
    .spl_ready    (1'b1),
    .spl_first    (spl_first),
    .spl_last     (spl_last),
    .spl_data     (spl_data),
    .fil_valid    (1'b0),
    .fil_ready    (fil_ready),
    .fil_first    (1'b0),
    .fil_last     (1'b0),
    .fil_data     ('0),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_irq      (ahb_irq),
    .tbus_in      ('0),
    .tbus_out     (tbus_out),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // core cycles, counted at each rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // probes and responses as they are taken
  int          probe_cycle [$];
  logic [29:0] probe_addr [$];
  logic [5:0]  probe_id [$];
  int          rsp_cycle [$];
  logic [63:0] rsp_word [$];

  always @(posedge clk) begin
    if (prb_valid) begin
      probe_cycle.push_back(cycle);
      probe_id.push_back(prb_data[43:38]);
      probe_addr.push_back(prb_data[29:0]);
    end
    if (rsp_valid) begin
      rsp_cycle.push_back(cycle);
      rsp_word.push_back(rsp_data);
    end
  end

  // flash: the key stored at each record address, returned two cycles after its probe
  logic [127:0] stored [logic [29:0]];
  int           returned = 0;
  bit           record_taken = 0;

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      record_taken <= 1;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (record_taken) begin
        rec_valid = 1'b0;
        record_taken = 0;
      end
      if (!rec_valid && returned < probe_cycle.size() && cycle >= probe_cycle[returned] + 2) begin
        rec_valid = 1'b1;
        rec_id = probe_id[returned];
        rec_addr = probe_addr[returned];
        rec_len = 7'd15;
        rec_data = stored.exists(probe_addr[returned]) ? stored[probe_addr[returned]] : '0;
        returned++;
      end
    end
  end

  // one beat, held from a falling edge until a rising edge takes it, so that
  // beats sent one after the other follow without a gap
  task automatic beat(bit first, bit last, logic [47:0] header, logic [127:0] data, output int taken);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_first = first;
    cmd_last = last;
    cmd_hdr = header;
    cmd_data = data;
    do begin
      @(posedge clk);
    end while (!cmd_ready);
    taken = cycle;
  endtask

  task automatic idle();
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  function automatic logic [47:0] header(int opcode, int tag, logic [29:0] address);
    return {2'(opcode), 6'(tag), 7'd15, 3'd1, address};
  endfunction

  function automatic logic [38:0] pointer(logic [29:0] address);
    return {1'b1, 3'd1, 5'd3, address};
  endfunction

  task automatic response(int tag, int status, logic [38:0] expected, output int at);
    int start;
    start = cycle;
    while (rsp_word.size() == 0 && cycle < start + 2000) begin
      @(posedge clk);
    end
    if (rsp_word.size() == 0) begin
      check(0, $sformatf("no response to tag %0d", tag));
      at = cycle;
      return;
    end
    at = rsp_cycle.pop_front();
    check(rsp_word[0][63:58] == 6'(tag), $sformatf("tag %0d answered for tag %0d", rsp_word[0][63:58], tag));
    check(rsp_word[0][57:54] == 4'(status),
          $sformatf("tag %0d answered status %0d, expected %0d", tag, rsp_word[0][57:54], status));
    check(rsp_word[0][38:0] == expected,
          $sformatf("tag %0d answered pointer %h, expected %h", tag, rsp_word[0][38:0], expected));
    void'(rsp_word.pop_front());
  endtask

  task automatic put(logic [127:0] key, logic [29:0] address, int tag);
    int taken;
    int at;
    beat(1, 1, header(OP_PUT, tag, address), key, taken);
    idle();
    response(tag, ST_INSERTED, pointer(address), at);
    stored[address] = key;
  endtask

  task automatic get(logic [127:0] key, int tag, int status, logic [38:0] expected, output int latency);
    int taken;
    int probes;
    int at;
    probes = probe_cycle.size();
    beat(1, 1, header(OP_GET, tag, '0), key, taken);
    idle();
    response(tag, status, expected, at);
    latency = (probe_cycle.size() > probes) ? probe_cycle[probes] - taken : -1;
  endtask

  // a relocate whose address beat comes late cycles after its key beat, and
  // may be followed by an extra beat that makes it bad length
  task automatic relocate(logic [127:0] key, logic [29:0] address, logic [29:0] expected, int tag,
                          int late, bit extra, int status, logic [38:0] answer, output int latency);
    int key_taken;
    int address_taken;
    int extra_taken;
    int probes;
    int at;
    probes = probe_cycle.size();
    beat(1, 0, header(OP_RELOCATE, tag, address), key, key_taken);
    if (late > 0) begin
      idle();
      repeat (late) @(posedge clk);
    end
    beat(0, !extra, '0, 128'(expected), address_taken);
    if (extra) begin
      beat(0, 1, '0, '0, extra_taken);
      address_taken = extra_taken;
    end
    idle();
    response(tag, status, answer, at);
    check(at > address_taken, $sformatf("tag %0d answered at cycle %0d, before its close at %0d",
                                        tag, at, address_taken));
    latency = (probe_cycle.size() > probes) ? probe_cycle[probes] - key_taken : -1;
  endtask

  task automatic ahb_write_word(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = address;
    @(posedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = data;
    do begin
      @(posedge hclk);
    end while (!ahb_readyout);
    check(ahb_resp == 1'b0, $sformatf("AHB write of %h answered ERROR", address));
  endtask

  logic [127:0] key;
  logic [127:0] absent;
  int           latency;
  int           taken;
  int           at;

  initial begin
    key = 128'h0f0e_0d0c_0b0a_0908_0706_0504_0302_0100;
    absent = 128'h1f1e_1d1c_1b1a_1918_1716_1514_1312_1110;

    #40;
    rst_n = 1'b1;
    hresetn = 1'b1;
    sns_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    ahb_write_word(12'h004, 32'd1);
    while (!cmd_ready) @(posedge clk);

    put(key, 30'h100, 1);
    get(key, 2, ST_HIT, pointer(30'h100), latency);
    $display("get: probe %0d cycles after the last key beat", latency);
    check(latency == HIT_LIMIT, "get latency");

    // address beat right after the key beat
    relocate(key, 30'h200, 30'h100, 3, 0, 0, ST_RELOCATED, pointer(30'h100), latency);
    stored[30'h200] = key;
    $display("relocate, address beat at once: probe %0d cycles after the last key beat", latency);
    check(latency >= 0 && latency <= HIT_LIMIT, "relocate latency with the address beat at once");

    // address beat late: the record returns and is compared before it arrives
    relocate(key, 30'h300, 30'h200, 4, LATE, 0, ST_RELOCATED, pointer(30'h200), latency);
    stored[30'h300] = key;
    $display("relocate, address beat %0d cycles late: probe %0d cycles after the last key beat", LATE, latency);
    check(latency >= 0 && latency <= HIT_LIMIT, "relocate latency with a late address beat");

    // the entry's expected address from the last relocate must not be used
    relocate(key, 30'h400, 30'h300, 5, LATE, 0, ST_RELOCATED, pointer(30'h300), latency);
    stored[30'h400] = key;
    relocate(key, 30'h500, 30'h300, 6, LATE, 0, ST_STALE, pointer(30'h400), latency);

    // a late miss is answered only after its address beat
    relocate(absent, 30'h600, 30'h100, 7, LATE, 0, ST_MISS, '0, latency);

    // bad close after the compare: no change
    relocate(key, 30'h700, 30'h400, 8, LATE, 1, ST_BAD_LENGTH, '0, latency);
    relocate(key, 30'h700, 30'h400, 9, 0, 1, ST_BAD_LENGTH, '0, latency);
    get(key, 10, ST_HIT, pointer(30'h400), latency);

    // a first beat in place of the address beat cuts the relocate
    beat(1, 0, header(OP_RELOCATE, 11, 30'h800), key, taken);
    idle();
    repeat (LATE) @(posedge clk);
    beat(1, 1, header(OP_GET, 12, '0), key, taken);
    idle();
    response(11, ST_BAD_LENGTH, '0, at);
    check(at > taken, "cut relocate answered before the cut");
    response(12, ST_HIT, pointer(30'h400), at);

    repeat (20) @(posedge clk);
    check(rsp_word.size() == 0, "response without a command");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("relocate_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("relocate_tb: watchdog");
    $finish;
  end

endmodule
