module hie_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hie_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic sns_rst_n = 1'b0;
  real clk_period = 1.0;
  longint clk_period_fs = 1000000;

  // ports
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic [47:0] cmd_hdr = '0;
  logic cmd_first = 1'b0;
  logic cmd_last = 1'b0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [63:0] rsp_data;
  logic prb_valid;
  logic prb_ready = 1'b0;
  logic [63:0] prb_data;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [127:0] rec_data = '0;
  logic [5:0] rec_id = '0;
  logic [29:0] rec_addr = '0;
  logic [6:0] rec_len = '0;
  logic rec_last = 1'b0;
  logic spl_valid;
  logic spl_ready = 1'b0;
  logic [127:0] spl_data;
  logic spl_first;
  logic spl_last;
  logic fil_valid = 1'b0;
  logic fil_ready;
  logic [127:0] fil_data = '0;
  logic fil_first = 1'b0;
  logic fil_last = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic ahb_irq;
  logic [264:0] tbus_in = '0;
  logic [264:0] tbus_out;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  hie dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .sns_clk(sns_clk),
    .sns_rst_n(sns_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_hdr(cmd_hdr),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .prb_valid(prb_valid),
    .prb_ready(prb_ready),
    .prb_data(prb_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_id(rec_id),
    .rec_addr(rec_addr),
    .rec_len(rec_len),
    .rec_last(rec_last),
    .spl_valid(spl_valid),
    .spl_ready(spl_ready),
    .spl_data(spl_data),
    .spl_first(spl_first),
    .spl_last(spl_last),
    .fil_valid(fil_valid),
    .fil_ready(fil_ready),
    .fil_data(fil_data),
    .fil_first(fil_first),
    .fil_last(fil_last),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_irq(ahb_irq),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  class rng_c;
    logic [63:0] state [STREAMS];

    function new(int seed);
      for (int stream = 0; stream < STREAMS; stream++) begin
        state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ (64'(stream + 1) * 64'h0000_0001_0000_01B3);
        repeat (4)
          void'(next(stream));
      end
    endfunction

    function logic [31:0] next(int stream);
      logic [63:0] x;
      x = state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state[stream] = x;
      return x[63:32] ^ x[31:0];
    endfunction

    function logic [63:0] next64(int stream);
      return {next(stream), next(stream)};
    endfunction

    function logic [127:0] next128(int stream);
      return {next(stream), next(stream), next(stream), next(stream)};
    endfunction

    function int range(int stream, int low, int high);
      return low + int'(next(stream) % 32'(high - low + 1));
    endfunction

    function bit chance(int stream, int percent);
      return int'(next(stream) % 32'd100) < percent;
    endfunction
  endclass

  rng_c rng;

  function automatic logic [31:0] rnd(int stream);
    return rng.next(stream);
  endfunction

  function automatic logic [63:0] rnd64(int stream);
    return rng.next64(stream);
  endfunction

  function automatic int urange(int stream, int low, int high);
    return rng.range(stream, low, high);
  endfunction

  function automatic bit chance(int stream, int percent);
    return rng.chance(stream, percent);
  endfunction

  function automatic logic [127:0] rnd128(int stream);
    return rng.next128(stream);
  endfunction

  // verdict
  int errors = 0;
  longint cyc = 0;
  longint fail_at = -1;
  bit keep_going = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (fail_at < 0)
      fail_at = cyc + 40;
  endfunction

  task automatic bench_fail_now();
    $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
    $fatal(1, "bench failed");
  endtask

  // traffic shape
  int cmd_gap_pct = 0;
  int rsp_ready_pct = 100;
  int prb_ready_pct = 100;
  int spl_ready_pct = 100;
  int rec_gap_pct = 0;
  int fil_gap_pct = 0;
  int flash_delay_min = 0;
  int flash_delay_max = 0;
  bit flash_random_order = 0;
  bit flash_hold = 0;
  int flash_credits = 0;
  bit ready_toggle = 0;
  bit fill_hold = 0;
  bit fill_flush = 0;
  int send_depth = 4;

  task automatic shape_fast();
    cmd_gap_pct = 0;
    rsp_ready_pct = 100;
    prb_ready_pct = 100;
    spl_ready_pct = 100;
    rec_gap_pct = 0;
    fil_gap_pct = 0;
    flash_delay_min = 0;
    flash_delay_max = 0;
    flash_random_order = 0;
    ready_toggle = 0;
    send_depth = 8;
  endtask

  task automatic shape_random(int stream);
    cmd_gap_pct = urange(stream, 0, 60);
    rsp_ready_pct = urange(stream, 30, 100);
    prb_ready_pct = urange(stream, 30, 100);
    spl_ready_pct = urange(stream, 30, 100);
    rec_gap_pct = urange(stream, 0, 60);
    fil_gap_pct = urange(stream, 0, 60);
    flash_delay_min = urange(stream, 0, 10);
    flash_delay_max = flash_delay_min + urange(stream, 0, 60);
    flash_random_order = chance(stream, 70);
    ready_toggle = chance(stream, 20);
    send_depth = urange(stream, 1, 8);
  endtask

  // commands and record returns
  class cmd_c;
    int serial;
    int tag = -1;
    int op;
    int length;
    int length_field;
    logic [1023:0] key;
    int size_class;
    logic [29:0] address;
    logic [29:0] expected;
    int relocate_mode;
    int bank_bucket = -1;
    int sig;
    int words;
    bit bad;
    bit looked_up;
    bit junk;
    bit deferred;
    int beat_count;
    bit drop_last;
    bit hold;
    int hold_at = -1;
    logic [177:0] beats [$];
    int exp_status;
    logic [38:0] exp_ptr;
    logic [37:0] exp_probes [$];
    bit want_corrupt;
    int corrupt_index = -1;
    int probes_seen;
    int probes_open;
    int probe_id = -1;
    bit all_sent;
    bit responded;
    int status_seen = -1;
    int found_node = -1;
    longint first_cycle = -1;
    longint last_cycle = -1;
    longint key_cycle = -1;
    longint probe_cycle = -1;
    longint return_cycle = -1;
    longint rsp_cycle = -1;
    longint shown_cycle = -1;
    bit has_check;
    int check_status;
    logic [38:0] check_ptr;

    function string text();
      return $sformatf("tag %0d serial %0d op %0d length %0d bucket %0d expects %s ptr %h, probes %0d of %0d, sent %0d",
                       tag, serial, op, length, bank_bucket, status_name(exp_status), exp_ptr,
                       probes_seen, exp_probes.size(), all_sent);
    endfunction
  endclass

  class ret_c;
    int id;
    logic [29:0] address;
    int length;
    logic [1023:0] data;
    int beats;
    cmd_c owner;
    bit stale;
    bit pre_reset;
    bit corrupt;
    longint ready_at;
  endclass

  class model_c;
    rng_c rng;
    logic [63:0] cfg_seed;
    logic [23:0] cfg_fields;
    logic [7:0] occupied [NODES];
    logic [13:0] signatures [NODES][8];
    logic [38:0] pointers [NODES][8];
    int links [NODES];
    int free_nodes [$];
    int reserved_nodes;
    int slot_count;
    bit range_spilled;
    logic [10:0] range_mask;
    logic [10:0] range_value;
    logic [129:0] image_buffer [$];
    logic [1023:0] flash_key [int];
    int flash_length [int];
    int address_home [int];
    int next_address_value;
    bit solve_failed;
    bit walk_loops;

    function new(rng_c source);
      rng = source;
      cfg_seed = '0;
      cfg_fields = FIELDS_RESET;
      next_address_value = 32'h0080_0000;
      clear();
    endfunction

    function void clear();
      for (int node = 0; node < NODES; node++) begin
        occupied[node] = '0;
        links[node] = -1;
      end
      free_nodes.delete();
      for (int node = BANK_BUCKETS; node < NODES; node++)
        free_nodes.push_back(node);
      reserved_nodes = 0;
      slot_count = 0;
      range_spilled = 0;
    endfunction

    function int pool_used();
      return POOL_BUCKETS - free_nodes.size();
    endfunction

    function bit spilled_bucket(int bank_bucket);
      return range_spilled && in_range(bank_bucket, range_mask, range_value);
    endfunction

    function bit flash_matches(logic [29:0] address, cmd_c c);
      int key_address;
      key_address = int'(address);
      if (!flash_length.exists(key_address))
        return 0;
      return flash_length[key_address] == c.length && keys_equal(flash_key[key_address], c.key, c.length);
    endfunction

    // the probes a lookup must issue, in chain order, up to the stored key;
    // the walk stops where it would make more than POOL_HOPS hops inside the pool
    function bit lookup(cmd_c c, output int found_node, output int found_slot);
      int node;
      int hops;
      node = c.bank_bucket;
      found_node = -1;
      found_slot = -1;
      hops = 0;
      walk_loops = 0;
      c.exp_probes.delete();
      while (node >= 0) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (occupied[node][slot] && signatures[node][slot] == 14'(c.sig) && int'(pointers[node][slot][34:30]) == c.words) begin
            c.exp_probes.push_back(pointers[node][slot][37:0]);
            if (flash_matches(pointers[node][slot][29:0], c)) begin
              if (c.want_corrupt && c.corrupt_index < 0) begin
                c.corrupt_index = c.exp_probes.size() - 1;
                continue;
              end
              found_node = node;
              found_slot = slot;
              return 1;
            end
          end
        end
        if (node >= BANK_BUCKETS && links[node] >= 0) begin
          if (hops == POOL_HOPS) begin
            walk_loops = 1;
            return 0;
          end
          hops++;
        end
        node = links[node];
      end
      return 0;
    endfunction

    // first free slot along the chain, else a pool bucket appended
    function bit insert(int home, int sig, logic [38:0] pointer);
      int node;
      int last;
      node = home;
      last = home;
      while (node >= 0) begin
        for (int slot = 0; slot < 8; slot++)
          if (!occupied[node][slot]) begin
            occupied[node][slot] = 1'b1;
            signatures[node][slot] = 14'(sig);
            pointers[node][slot] = pointer;
            slot_count++;
            return 1;
          end
        last = node;
        node = links[node];
      end
      if (free_nodes.size() - reserved_nodes <= 0)
        return 0;
      node = free_nodes.pop_front();
      links[last] = node;
      links[node] = -1;
      occupied[node] = 8'h01;
      signatures[node][0] = 14'(sig);
      pointers[node][0] = pointer;
      slot_count++;
      return 1;
    endfunction

    function void unlink(int home, int node);
      int previous;
      previous = home;
      while (links[previous] != node)
        previous = links[previous];
      links[previous] = links[node];
      links[node] = -1;
      free_nodes.push_back(node);
    endfunction

    // status, pointer and probes of a command, and its change to the index
    function void evaluate(cmd_c c, bit ignore_spill);
      int node;
      int slot;
      bit found;
      logic [38:0] new_ptr;
      c.exp_probes.delete();
      c.exp_ptr = '0;
      if (c.bad) begin
        c.exp_status = ST_BAD_LENGTH;
        if (c.looked_up && !spilled_bucket(c.bank_bucket)) begin
          found = lookup(c, node, slot);
          c.found_node = node;
          if (found && c.relocate_mode == 1)
            c.expected = pointers[node][slot][29:0];
        end
        return;
      end
      if (!ignore_spill && spilled_bucket(c.bank_bucket)) begin
        c.exp_status = ST_SPILLED;
        return;
      end
      found = lookup(c, node, slot);
      c.found_node = node;
      if (walk_loops) begin
        c.exp_status = ST_CHAIN_ERROR;
        return;
      end
      new_ptr = make_ptr(c.size_class, c.length, c.address);
      case (c.op)
        OP_GET: begin
          c.exp_status = found ? ST_HIT : ST_MISS;
          if (found)
            c.exp_ptr = pointers[node][slot];
        end
        OP_PUT: begin
          if (found) begin
            c.exp_status = ST_UPDATED;
            c.exp_ptr = pointers[node][slot];
            pointers[node][slot] = new_ptr;
          end else if (insert(c.bank_bucket, c.sig, new_ptr)) begin
            c.exp_status = ST_INSERTED;
            c.exp_ptr = new_ptr;
          end else begin
            c.exp_status = ST_FULL;
          end
        end
        OP_DELETE: begin
          if (found) begin
            c.exp_status = ST_DELETED;
            c.exp_ptr = pointers[node][slot];
            occupied[node][slot] = 1'b0;
            slot_count--;
            if (node >= BANK_BUCKETS && occupied[node] == 8'h00)
              unlink(c.bank_bucket, node);
          end else begin
            c.exp_status = ST_MISS;
          end
        end
        default: begin
          if (found) begin
            c.exp_ptr = pointers[node][slot];
            if (c.relocate_mode == 1)
              c.expected = pointers[node][slot][29:0];
            else if (c.relocate_mode == 2)
              c.expected = pointers[node][slot][29:0] ^ 30'(rng.range(S_TEST, 1, 255));
            if (pointers[node][slot][29:0] == c.expected) begin
              c.exp_status = ST_RELOCATED;
              pointers[node][slot] = new_ptr;
            end else begin
              c.exp_status = ST_STALE;
            end
          end else begin
            c.exp_status = ST_MISS;
            if (c.relocate_mode != 0)
              c.expected = 30'(rng.next(S_TEST));
          end
        end
      endcase
    endfunction

    // image beats {last, first, data} of one bank bucket and its chain; a
    // bucket met a second time in a loop was emptied at the first, and ends it
    function void image(int home);
      int node;
      bit seen [int];
      logic [127:0] beat [4];
      logic [38:0] pointer [8];
      logic [111:0] sigs;
      node = home;
      while (node >= 0) begin
        if (seen.exists(node)) begin
          image_buffer.push_back({1'b0, 1'b0, 128'd0});
          image_buffer.push_back({1'b0, 1'b0, 11'(home), 117'd0});
          image_buffer.push_back({1'b0, 1'b0, 128'd0});
          image_buffer.push_back({1'b1, 1'b0, 128'd0});
          break;
        end
        seen[node] = 1;
        sigs = '0;
        for (int slot = 0; slot < 8; slot++) begin
          pointer[slot] = occupied[node][slot] ? pointers[node][slot] : '0;
          if (occupied[node][slot])
            sigs[14 * slot +: 14] = signatures[node][slot];
        end
        beat[0] = {(links[node] >= 0) ? 8'd1 : 8'd0, occupied[node], sigs};
        beat[1] = {11'(home), pointer[2], pointer[1], pointer[0]};
        beat[2] = {11'd0, pointer[5], pointer[4], pointer[3]};
        beat[3] = {50'd0, pointer[7], pointer[6]};
        for (int index = 0; index < 4; index++)
          image_buffer.push_back({index == 3 && links[node] < 0, index == 0 && node == home, beat[index]});
        node = links[node];
      end
    endfunction

    // images of the range into image_buffer, then the range emptied
    function void spill(logic [10:0] mask, logic [10:0] value, output int pool, output int images);
      int node;
      int next;
      bit seen [int];
      image_buffer.delete();
      pool = 0;
      images = 0;
      for (int home = 0; home < BANK_BUCKETS; home++) begin
        if (!in_range(home, mask, value))
          continue;
        image(home);
        images++;
        for (int slot = 0; slot < 8; slot++)
          if (occupied[home][slot])
            slot_count--;
        occupied[home] = '0;
        node = links[home];
        links[home] = -1;
        while (node >= 0) begin
          pool++;
          if (seen.exists(node))
            break;
          seen[node] = 1;
          for (int slot = 0; slot < 8; slot++)
            if (occupied[node][slot])
              slot_count--;
          occupied[node] = '0;
          next = links[node];
          links[node] = -1;
          free_nodes.push_back(node);
          node = next;
        end
      end
    endfunction

    // a failed fill leaves the range as the spill left it
    function void abandon_fill();
      int pool;
      int images;
      spill(range_mask, range_value, pool, images);
      image_buffer.delete();
      reserved_nodes = 0;
    endfunction

    // a whole fill; 0 when an image is out of order or needs more pool
    // buckets than are reserved
    function bit fill(logic [129:0] beats [$]);
      int index;
      int home;
      int node;
      int previous;
      int reserved;
      int chain_nodes [$];
      logic [127:0] beat [4];
      bit more;
      reserved = reserved_nodes;
      index = 0;
      for (int expected_home = 0; expected_home < BANK_BUCKETS; expected_home++) begin
        if (!in_range(expected_home, range_mask, range_value))
          continue;
        chain_nodes.delete();
        more = 1;
        home = -1;
        while (more) begin
          if (index + 4 > beats.size()) begin
            abandon_fill();
            return 0;
          end
          for (int part = 0; part < 4; part++)
            beat[part] = beats[index + part][127:0];
          index += 4;
          if (home < 0)
            home = int'(beat[1][127:117]);
          more = beat[0][127:120] != 0;
          chain_nodes.push_back(index - 4);
        end
        if (home != expected_home || chain_nodes.size() - 1 > reserved) begin
          abandon_fill();
          return 0;
        end
        previous = -1;
        foreach (chain_nodes[position]) begin
          for (int part = 0; part < 4; part++)
            beat[part] = beats[chain_nodes[position] + part][127:0];
          if (position == 0) begin
            node = home;
          end else begin
            node = free_nodes.pop_front();
            reserved--;
            links[previous] = node;
          end
          links[node] = -1;
          occupied[node] = beat[0][119:112];
          for (int slot = 0; slot < 8; slot++) begin
            signatures[node][slot] = beat[0][14 * slot +: 14];
            if (occupied[node][slot])
              slot_count++;
          end
          pointers[node][0] = beat[1][38:0];
          pointers[node][1] = beat[1][77:39];
          pointers[node][2] = beat[1][116:78];
          pointers[node][3] = beat[2][38:0];
          pointers[node][4] = beat[2][77:39];
          pointers[node][5] = beat[2][116:78];
          pointers[node][6] = beat[3][38:0];
          pointers[node][7] = beat[3][77:39];
          previous = node;
        end
      end
      reserved_nodes = 0;
      range_spilled = 0;
      return 1;
    endfunction

    // keys and commands
    function void place(cmd_c c);
      logic [63:0] hash_value;
      hash_value = key_hash(cfg_seed, c.length, c.key);
      c.bank_bucket = field_bank(hash_value, cfg_fields) * 256 + field_bucket(hash_value, cfg_fields);
      c.sig = field_sig(hash_value, cfg_fields);
      c.words = (c.length - 1) / 4;
    endfunction

    function int home_of(logic [1023:0] key, int length);
      logic [63:0] hash_value;
      hash_value = key_hash(cfg_seed, length, key);
      return field_bank(hash_value, cfg_fields) * 256 + field_bucket(hash_value, cfg_fields);
    endfunction

    function int sig_of(logic [1023:0] key, int length);
      return field_sig(key_hash(cfg_seed, length, key), cfg_fields);
    endfunction

    function logic [1023:0] random_key(int length);
      logic [1023:0] key;
      for (int word = 0; word < 32; word++)
        key[32 * word +: 32] = rng.next(S_KEY);
      return clip_key(key, length);
    endfunction

    function bit sig_used(int home, int sig);
      int node;
      node = home;
      while (node >= 0) begin
        for (int slot = 0; slot < 8; slot++)
          if (occupied[node][slot] && signatures[node][slot] == 14'(sig))
            return 1;
        node = links[node];
      end
      return 0;
    endfunction

    function int next_address();
      next_address_value += rng.range(S_KEY, 1, 9);
      return next_address_value;
    endfunction

    function void store_record(logic [29:0] address, logic [1023:0] key, int length, int home);
      flash_key[int'(address)] = key;
      flash_length[int'(address)] = length;
      address_home[int'(address)] = home;
    endfunction

    function cmd_c make_cmd(int op, logic [1023:0] key, int length);
      cmd_c c;
      c = new;
      c.op = op;
      c.length = length;
      c.length_field = length - 1;
      c.key = clip_key(key, length);
      c.size_class = rng.range(S_TEST, 0, 7);
      c.expected = 30'(rng.next(S_TEST));
      place(c);
      if (op == OP_PUT || op == OP_RELOCATE) begin
        c.address = 30'(next_address());
        store_record(c.address, c.key, length, c.bank_bucket);
      end else begin
        c.address = 30'(rng.next(S_TEST));
      end
      return c;
    endfunction

    function logic [47:0] garbage_header();
      return {2'(rng.next(S_CMD)), 6'd63, 8'(rng.next(S_CMD)), rng.next(S_CMD)};
    endfunction

    function void build_beats(cmd_c c);
      int count;
      int data_beats;
      logic [127:0] data;
      logic [47:0] header;
      data_beats = key_beats(c.length);
      count = (c.beat_count > 0) ? c.beat_count : data_beats + (c.op == OP_RELOCATE);
      header = {2'(c.op), 6'(c.tag), 7'(c.length_field), 3'(c.size_class), c.address};
      c.beats.delete();
      for (int index = 0; index < count; index++) begin
        if (index < data_beats) begin
          data = c.key[128 * index +: 128];
          for (int byte_index = 0; byte_index < 16; byte_index++)
            if (16 * index + byte_index >= c.length)
              data[8 * byte_index +: 8] = 8'(rng.next(S_CMD));
        end else if (c.op == OP_RELOCATE && (index == data_beats || c.looked_up)) begin
          data = {98'(rng.next128(S_CMD)), c.expected};
        end else begin
          data = rng.next128(S_CMD);
        end
        c.beats.push_back({index == 0, index == count - 1 && !c.drop_last,
                           index == 0 ? header : garbage_header(), data});
      end
    endfunction

    // chain queries
    function int chain_node(int home, int position);
      int node;
      node = home;
      for (int step = 0; step < position && node >= 0; step++)
        node = links[node];
      return node;
    endfunction

    function int chain_length(int home);
      int node;
      int count;
      node = home;
      count = 0;
      while (node >= 0) begin
        count++;
        node = links[node];
      end
      return count;
    endfunction

    function bit chain_has_free(int home);
      int node;
      node = home;
      while (node >= 0) begin
        if (occupied[node] != 8'hFF)
          return 1;
        node = links[node];
      end
      return 0;
    endfunction

    function bit bucket_empty(int home);
      return occupied[home] == 8'h00 && links[home] < 0;
    endfunction

    function int free_bucket_outside(logic [10:0] mask, logic [10:0] value);
      int home;
      home = rng.range(S_TEST, 0, BANK_BUCKETS - 1);
      while (!bucket_empty(home) || (mask != 0 && in_range(home, mask, value)))
        home = rng.range(S_TEST, 0, BANK_BUCKETS - 1);
      return home;
    endfunction

    function bit needs_pool(cmd_c c);
      int node;
      int slot;
      if (c.op != OP_PUT || c.bad || spilled_bucket(c.bank_bucket))
        return 0;
      if (lookup(c, node, slot))
        return 0;
      return !chain_has_free(c.bank_bucket);
    endfunction

    function logic [1023:0] key_in(int length, int bank_bucket, int sig);
      logic [1023:0] key;
      for (int attempt = 0; attempt < 8; attempt++) begin
        key = random_key(length);
        if (solve_key(cfg_seed, cfg_fields, length, bank_bucket, sig, rng.next64(S_KEY), key))
          return key;
      end
      solve_failed = 1;
      return key;
    endfunction
    function logic [1023:0] lone_key(int length, int bank_bucket);
      int sig;
      sig = rng.range(S_KEY, 0, 16383);
      while (sig_used(bank_bucket, sig))
        sig = rng.range(S_KEY, 0, 16383);
      return key_in(length, bank_bucket, sig);
    endfunction
  endclass

  model_c model;

  // a key of the given bank bucket (and signature, when sig >= 0)
  function automatic logic [1023:0] key_in(int length, int bank_bucket, int sig);
    logic [1023:0] key;
    key = model.key_in(length, bank_bucket, sig);
    if (model.solve_failed)
      fail($sformatf("bench cannot solve a key of %0d bytes for bank bucket %0d", length, bank_bucket));
    model.solve_failed = 0;
    return key;
  endfunction

  // a key of the bucket whose signature no stored slot of the chain has
  function automatic logic [1023:0] lone_key(int length, int bank_bucket);
    logic [1023:0] key;
    key = model.lone_key(length, bank_bucket);
    if (model.solve_failed)
      fail($sformatf("bench cannot solve a key of %0d bytes for bank bucket %0d", length, bank_bucket));
    model.solve_failed = 0;
    return key;
  endfunction

  // the loop of the looping_chain run, made by tb/chain_fault_tb.sv
  int loop_home = -1;
  bit loop_wanted = 0;
  bit loop_made = 0;

  cmd_c inflight [$];
  cmd_c by_tag [64];
  cmd_c send_q [$];
  int free_tags [$];
  int serial_counter = 0;
  int beat_index = 0;

  ret_c flash_pending [$];
  ret_c current_return;
  int return_beat_index = 0;
  bit probe_busy [64];

  // An id is in flight from the edge that takes its probe to the edge that
  // takes the last beat of a return with the same id and address. A core
  // reset empties the set.
  bit id_in_flight [64];
  logic [29:0] id_address [64];
  int reuse_count = 0;
  int taken_across_reset = 0;
  bit long_returns = 0;
  bit hold_stale_returns = 0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  // expected register counts
  int stale_done = 0;
  int bad_done = 0;

  // returns held for reused probe ids do not count until they are let go
  function automatic bit flash_busy();
    if (current_return != null)
      return 1;
    foreach (flash_pending[index])
      if (flash_pending[index].ready_at != NEVER)
        return 1;
    return 0;
  endfunction

  // response, probe, record and spill monitors
  logic [129:0] spill_capture [$];
  logic [129:0] fill_q [$];
  bit spill_expect = 0;
  bit fill_window = 0;
  bit fill_refuse_expect = 0;
  int fill_taken = 0;
  bit enable_requested = 0;
  longint enable_drop_cycle = 0;

  function automatic void on_response();
    int tag;
    int status;
    cmd_c c;
    tag = int'(rsp_data[63:58]);
    status = int'(rsp_data[57:54]);
    c = by_tag[tag];
    if (c == null) begin
      fail($sformatf("response with tag %0d that no command in flight carries: %h", tag, rsp_data));
      return;
    end
    if (!c.all_sent)
      fail($sformatf("response before the last beat of its command was sent: %s", c.text()));
    if (rsp_data[51:39] != 0)
      fail($sformatf("response reserved bits not zero: %h", rsp_data));
    if (int'(rsp_data[53:52]) != c.op)
      fail($sformatf("response opcode %0d for %s", rsp_data[53:52], c.text()));
    foreach (inflight[index]) begin
      if (inflight[index] == c)
        break;
      if (!c.bad && !inflight[index].bad && inflight[index].bank_bucket == c.bank_bucket)
        fail($sformatf("response of %s overtook the older command of its bank bucket: %s",
                       c.text(), inflight[index].text()));
    end
    if (c.deferred) begin
      if (status == ST_SPILLED) begin
        c.exp_status = ST_SPILLED;
        c.exp_ptr = '0;
      end else begin
        model.evaluate(c, 1);
        if (c.exp_probes.size() != 0)
          fail($sformatf("bench: deferred command needs probes: %s", c.text()));
      end
    end
    if (status != c.exp_status || rsp_data[38:0] !== c.exp_ptr)
      fail($sformatf("response %s pointer %h, expected %s", status_name(status), rsp_data[38:0], c.text()));
    if (c.probes_seen != c.exp_probes.size() || c.probes_open != 0)
      fail($sformatf("response with probes missing or unanswered: %s, open %0d", c.text(), c.probes_open));
    if (c.has_check && (c.check_status != c.exp_status || c.check_ptr !== c.exp_ptr))
      fail($sformatf("bench model disagrees with the vector file: %s, file %s %h", c.text(),
                     status_name(c.check_status), c.check_ptr));
    if (status == ST_BAD_LENGTH && bad_done < 16'hFFFF)
      bad_done++;
    c.responded = 1;
    c.status_seen = status;
    c.rsp_cycle = cyc;
    foreach (inflight[index])
      if (inflight[index] == c) begin
        inflight.delete(index);
        break;
      end
    by_tag[tag] = null;
    free_tags.push_back(tag);
  endfunction

  function automatic void on_probe();
    int id;
    int home;
    logic [29:0] address;
    cmd_c owner;
    ret_c r;
    id = int'(prb_data[43:38]);
    address = prb_data[29:0];
    if (prb_data[63:44] != 0)
      fail($sformatf("probe reserved bits not zero: %h", prb_data));
    if (!model.address_home.exists(int'(address))) begin
      fail($sformatf("probe of record address %h that was never stored", address));
      return;
    end
    home = model.address_home[int'(address)];
    owner = null;
    foreach (inflight[index])
      if (inflight[index].bank_bucket == home && (!inflight[index].bad || inflight[index].looked_up) &&
          !inflight[index].deferred &&
          inflight[index].probes_seen < inflight[index].exp_probes.size()) begin
        owner = inflight[index];
        break;
      end
    if (owner == null) begin
      fail($sformatf("probe %h that no command in flight expects (bucket %0d)", prb_data, home));
      return;
    end
    if (owner.exp_probes[owner.probes_seen] !== prb_data[37:0])
      fail($sformatf("probe %h, expected %h for %s", prb_data[37:0], owner.exp_probes[owner.probes_seen],
                     owner.text()));
    if (probe_busy[id])
      fail($sformatf("probe id %0d reused before its record was returned", id));
    if (owner.probe_id >= 0 && owner.probe_id != id)
      fail($sformatf("probes of one command carry ids %0d and %0d", owner.probe_id, id));
    owner.probe_id = id;
    if (owner.probe_cycle < 0)
      owner.probe_cycle = cyc;
    r = new;
    r.id = id;
    r.address = address;
    r.owner = owner;
    r.corrupt = owner.corrupt_index == owner.probes_seen;
    r.ready_at = cyc + urange(S_REC, flash_delay_min, flash_delay_max);
    owner.probes_seen++;
    owner.probes_open++;
    probe_busy[id] = 1;
    foreach (flash_pending[index])
      if (flash_pending[index].pre_reset && flash_pending[index].id == id && flash_pending[index].ready_at == NEVER) begin
        flash_pending[index].ready_at = cyc;
        reuse_count++;
        if (r.ready_at < cyc + 6)
          r.ready_at = cyc + 6;
      end
    flash_pending.push_back(r);
  endfunction

  // a return that no probe waits for
  function automatic void inject_stale(int kind);
    ret_c r;
    r = new;
    r.stale = 1;
    r.length = urange(S_REC, 1, 128);
    r.data = model.random_key(128);
    r.id = urange(S_REC, 0, 63);
    r.address = 30'h2000_0000 | 30'(rnd(S_REC));
    if (kind == 1 || kind == 2) begin
      foreach (flash_pending[index])
        if (!flash_pending[index].stale && !flash_pending[index].pre_reset) begin
          if (kind == 1) begin
            r.id = flash_pending[index].id;
          end else begin
            r.address = flash_pending[index].address;
            r.id = (flash_pending[index].id + urange(S_REC, 1, 63)) % 64;
            while (probe_busy[r.id])
              r.id = (r.id + 1) % 64;
          end
          break;
        end
    end
    r.beats = key_beats(r.length);
    r.ready_at = cyc;
    flash_pending.push_back(r);
  endfunction

  // A return from before a core reset that meets a waiting probe of the same
  // id and address is that probe's record, and the probe's own return, still
  // in flash, is the one to be drained.
  function automatic bit take_for_live_probe(ret_c old);
    if (!old.pre_reset || old.stale || !probe_busy[old.id])
      return 0;
    foreach (flash_pending[index])
      if (!flash_pending[index].stale && !flash_pending[index].pre_reset &&
          flash_pending[index].id == old.id && flash_pending[index].address == old.address) begin
        flash_pending[index].pre_reset = 1;
        flash_pending[index].owner.probes_open--;
        probe_busy[old.id] = 0;
        taken_across_reset++;
        return 1;
      end
    return 0;
  endfunction

  function automatic void on_record_beat();
    return_beat_index++;
    if (return_beat_index == current_return.beats) begin
      if (current_return.stale || current_return.pre_reset) begin
        if (!take_for_live_probe(current_return) && stale_done < 16'hFFFF)
          stale_done++;
      end else begin
        probe_busy[current_return.id] = 0;
        current_return.owner.probes_open--;
        current_return.owner.return_cycle = cyc;
      end
      current_return = null;
      return_beat_index = 0;
    end
  endfunction

  function automatic void start_return();
    int pick;
    pick = -1;
    foreach (flash_pending[index])
      if (flash_pending[index].ready_at <= cyc) begin
        if (pick < 0 || (!flash_random_order && flash_pending[index].ready_at < flash_pending[pick].ready_at))
          pick = index;
        else if (flash_random_order && chance(S_REC, 40))
          pick = index;
      end
    if (pick < 0)
      return;
    current_return = flash_pending[pick];
    flash_pending.delete(pick);
    return_beat_index = 0;
    if (!current_return.stale && current_return.beats == 0) begin
      current_return.length = model.flash_length[int'(current_return.address)];
      current_return.data = model.flash_key[int'(current_return.address)];
      current_return.beats = key_beats(current_return.length);
      if (current_return.corrupt)
        current_return.beats = long_returns ? 16 + urange(S_REC, 1, 3) :
                               (current_return.beats == 1 || chance(S_REC, 50)) ? current_return.beats + 1 :
                               current_return.beats - 1;
    end
  endfunction

  function automatic logic [127:0] return_beat();
    logic [127:0] data;
    data = current_return.data[128 * (return_beat_index % 8) +: 128];
    for (int byte_index = 0; byte_index < 16; byte_index++)
      if (16 * return_beat_index + byte_index >= current_return.length)
        data[8 * byte_index +: 8] = 8'(rnd(S_REC));
    return data;
  endfunction

  function automatic void on_spill_beat();
    if (!spill_expect)
      fail($sformatf("spill beat with no spill running: %h", spl_data));
    spill_capture.push_back({spl_last, spl_first, spl_data});
  endfunction

  function automatic void on_fill_beat();
    if (!fill_window || fill_refuse_expect)
      fail("fill beat taken with no fill accepted");
    if (fill_q.size() != 0)
      void'(fill_q.pop_front());
    fill_taken++;
  endfunction

  function automatic void on_cmd_beat();
    cmd_c c;
    if (send_q.size() == 0) begin
      fail("bench: command beat taken with nothing to send");
      return;
    end
    c = send_q[0];
    if (beat_index == 0)
      c.first_cycle = cyc;
    beat_index++;
    if (beat_index == key_beats(c.length))
      c.key_cycle = cyc;
    if (beat_index == c.beats.size()) begin
      c.last_cycle = cyc;
      c.all_sent = 1;
      void'(send_q.pop_front());
      beat_index = 0;
    end
  endfunction

  // core reset
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit reset_seen = 0;
  longint first_ready_cycle = -1;
  longint release_cycle = 0;
  longint rec_ready_cycle = -1;

  function automatic void core_reset_drop();
    cmd_c cut;
    foreach (inflight[index]) begin
      by_tag[inflight[index].tag] = null;
      free_tags.push_back(inflight[index].tag);
    end
    inflight.delete();
    if (send_q.size() != 0) begin
      if (beat_index > 0) begin
        cut = send_q[0];
        cut.junk = 1;
        send_q.delete();
        send_q.push_back(cut);
      end else begin
        send_q.delete();
        cmd_valid <= 1'b0;
      end
    end
    foreach (flash_pending[index]) begin
      flash_pending[index].pre_reset = 1;
      if (!flash_pending[index].stale)
        flash_pending[index].ready_at = hold_stale_returns ? NEVER : cyc + urange(S_REC, 300, 600);
    end
    if (current_return != null)
      current_return.pre_reset = 1;
    for (int id = 0; id < 64; id++) begin
      probe_busy[id] = 0;
      id_in_flight[id] = 0;
    end
    model.clear();
    model.cfg_seed = '0;
    model.cfg_fields = FIELDS_RESET;
    enable_requested = 0;
    stale_done = 0;
    bad_done = 0;
    spill_expect = 0;
    fill_window = 0;
    fill_refuse_expect = 0;
    first_ready_cycle = -1;
    rec_ready_cycle = -1;
  endfunction

  function automatic void release_pre_reset();
    foreach (flash_pending[index])
      if (flash_pending[index].pre_reset && flash_pending[index].ready_at == NEVER)
        flash_pending[index].ready_at = cyc;
  endfunction

  function automatic void watch_probe_ids(bit prb_fire, bit rec_fire);
    int id;
    if (rec_fire && rec_last === 1'b1 && id_in_flight[rec_id] && id_address[rec_id] == rec_addr)
      id_in_flight[rec_id] = 0;
    if (prb_fire) begin
      id = int'(prb_data[43:38]);
      if (id_in_flight[id])
        fail($sformatf("probe id %0d taken by flash (record %h) while its probe of record %h is in flight", id,
                       prb_data[29:0], id_address[id]));
      id_in_flight[id] = 1;
      id_address[id] = prb_data[29:0];
    end
  endfunction

  // clk agent
  logic [264:0] tbus_seen [2];
  int tbus_edges = 0;
  bit prev_rsp_stall = 0;
  bit prev_prb_stall = 0;
  bit prev_spl_stall = 0;
  logic [63:0] prev_rsp_data;
  logic [63:0] prev_prb_data;
  logic [129:0] prev_spl;
  bit toggle_phase = 0;

  function automatic logic ready_draw(int stream, int percent);
    if (ready_toggle)
      return toggle_phase ^ (stream == S_PRB);
    return chance(stream, percent);
  endfunction

  always @(posedge clk) begin : agent
    bit cmd_fire;
    bit rsp_fire;
    bit prb_fire;
    bit rec_fire;
    bit spl_fire;
    bit fil_fire;
    bit quiet;
    bit hold_ok;
    bit rsp_new;
    bit cmd_held;

    cyc++;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        release_cycle = cyc;
      core_high_edges++;
      core_low_edges = 0;
    end
    // The domain is in reset from the fourth edge after rst_n falls at the
    // latest, and clears its buckets for 256 edges after it rises; nothing
    // may move in between. Outputs are judged only once a reset has acted.
    if (core_low_edges >= 4)
      reset_seen = 1;
    quiet = (core_low_edges >= 4) || (reset_seen && core_low_edges == 0 && core_high_edges <= 256);
    hold_ok = reset_seen && core_low_edges == 0 && core_high_edges > 257;

    cmd_fire = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    rsp_fire = rsp_valid === 1'b1 && rsp_ready === 1'b1;
    prb_fire = prb_valid === 1'b1 && prb_ready === 1'b1;
    rec_fire = rec_valid === 1'b1 && rec_ready === 1'b1;
    spl_fire = spl_valid === 1'b1 && spl_ready === 1'b1;
    fil_fire = fil_valid === 1'b1 && fil_ready === 1'b1;

    if (reset_seen) begin
      if ($isunknown({cmd_ready, rsp_valid, prb_valid, rec_ready, spl_valid, fil_ready}))
        fail("control output unknown after reset");
      if ((rsp_valid === 1'b1 && $isunknown(rsp_data)) || (prb_valid === 1'b1 && $isunknown(prb_data)) ||
          (spl_valid === 1'b1 && $isunknown({spl_data, spl_first, spl_last})))
        fail("data output unknown while valid");
      if (quiet) begin
        if (cmd_ready !== 1'b0 || rec_ready !== 1'b0 || fil_ready !== 1'b0)
          fail($sformatf("ready high during core reset or bucket clear (%0d edges after release)", core_high_edges));
        if (rsp_valid !== 1'b0 || prb_valid !== 1'b0 || spl_valid !== 1'b0)
          fail("valid high during core reset or bucket clear");
      end
      // a reset may withdraw a waiting word, but never change it under a high valid
      if (prev_rsp_stall && rsp_valid === 1'b1 && rsp_data !== prev_rsp_data)
        fail("response changed while its valid stayed high");
      if (prev_prb_stall && prb_valid === 1'b1 && prb_data !== prev_prb_data)
        fail("probe changed while its valid stayed high");
      if (prev_spl_stall && spl_valid === 1'b1 && {spl_last, spl_first, spl_data} !== prev_spl)
        fail("spill beat changed while its valid stayed high");
      if (hold_ok) begin
        if (prev_rsp_stall && (rsp_valid !== 1'b1 || rsp_data !== prev_rsp_data))
          fail("response withdrawn or changed before it was taken");
        if (prev_prb_stall && (prb_valid !== 1'b1 || prb_data !== prev_prb_data))
          fail("probe withdrawn or changed before it was taken");
        if (prev_spl_stall && (spl_valid !== 1'b1 || {spl_last, spl_first, spl_data} !== prev_spl))
          fail("spill beat withdrawn or changed before it was taken");
        if (cmd_ready === 1'b1 && !enable_requested && cyc > enable_drop_cycle)
          fail("cmd_ready high while CTRL.ENABLE is 0");
        if (fil_ready === 1'b1 && !fill_window)
          fail("fil_ready high with no fill started");
        if (fil_ready === 1'b1 && !enable_requested && cyc > enable_drop_cycle)
          fail("fil_ready high while CTRL.ENABLE is 0");
        if (fil_ready === 1'b1 && fill_refuse_expect)
          fail("fil_ready high for a refused fill");
      end
    end
    rsp_new = rsp_valid === 1'b1 && !prev_rsp_stall;
    prev_rsp_stall = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
    prev_prb_stall = prb_valid === 1'b1 && prb_ready !== 1'b1;
    prev_spl_stall = spl_valid === 1'b1 && spl_ready !== 1'b1;
    prev_rsp_data = rsp_data;
    prev_prb_data = prb_data;
    prev_spl = {spl_last, spl_first, spl_data};

    // monitors
    if (reset_seen && !quiet) begin
      watch_probe_ids(prb_fire, rec_fire);
      if (rsp_new && by_tag[rsp_data[63:58]] != null)
        if (by_tag[rsp_data[63:58]].shown_cycle < 0)
          by_tag[rsp_data[63:58]].shown_cycle = cyc;
      if (rec_fire && current_return != null)
        on_record_beat();
      if (prb_fire)
        on_probe();
      if (rsp_fire)
        on_response();
      if (spl_fire)
        on_spill_beat();
      if (fil_fire)
        on_fill_beat();
      if (cmd_fire)
        on_cmd_beat();
    end else if (reset_seen && (cmd_fire || rsp_fire || prb_fire || rec_fire || spl_fire || fil_fire)) begin
      fail("transfer during core reset or bucket clear");
    end
    if (core_low_edges == 3)
      core_reset_drop();
    if (reset_seen && core_low_edges == 0 && first_ready_cycle < 0 && cmd_ready === 1'b1)
      first_ready_cycle = cyc;
    if (reset_seen && core_low_edges == 0 && rec_ready_cycle < 0 && rec_ready === 1'b1)
      rec_ready_cycle = cyc;

    // command driver
    cmd_held = 0;
    if (send_q.size() != 0)
      cmd_held = send_q[0].hold && send_q[0].hold_at == beat_index;
    if (cmd_valid !== 1'b1 || cmd_fire) begin
      if (send_q.size() != 0 && !cmd_held && !chance(S_CMD, cmd_gap_pct)) begin
        {cmd_first, cmd_last, cmd_hdr, cmd_data} <= send_q[0].beats[beat_index];
        cmd_valid <= 1'b1;
      end else begin
        cmd_valid <= 1'b0;
        {cmd_first, cmd_last, cmd_hdr, cmd_data} <= {chance(S_CMD, 50), chance(S_CMD, 50), model.garbage_header(), rnd128(S_CMD)};
      end
    end

    // record return driver
    if (rec_valid !== 1'b1 || rec_fire) begin
      if (current_return == null && (!flash_hold || flash_credits > 0)) begin
        start_return();
        if (current_return != null && flash_hold)
          flash_credits--;
      end
      if (current_return != null && !chance(S_REC, rec_gap_pct)) begin
        rec_valid <= 1'b1;
        rec_data <= return_beat();
        rec_id <= 6'(current_return.id);
        rec_addr <= current_return.address;
        rec_len <= 7'(current_return.length - 1);
        rec_last <= return_beat_index == current_return.beats - 1;
      end else begin
        rec_valid <= 1'b0;
        rec_data <= rnd128(S_REC);
        rec_id <= 6'(rnd(S_REC));
        rec_addr <= 30'(rnd(S_REC));
        rec_len <= 7'(rnd(S_REC));
        rec_last <= chance(S_REC, 50);
      end
    end

    // fill driver; a flush withdraws the beat of a fill that was refused
    if (fill_flush) begin
      fill_q.delete();
      fil_valid <= 1'b0;
      fill_flush = 0;
    end else if (fil_valid !== 1'b1 || fil_fire) begin
      if (fill_q.size() != 0 && !fill_hold && !chance(S_FIL, fil_gap_pct)) begin
        fil_valid <= 1'b1;
        {fil_last, fil_first, fil_data} <= fill_q[0];
      end else begin
        fil_valid <= 1'b0;
        {fil_last, fil_first, fil_data} <= {chance(S_FIL, 50), chance(S_FIL, 50), rnd128(S_FIL)};
      end
    end

    // sink readies
    toggle_phase = !toggle_phase;
    rsp_ready <= ready_draw(S_RSP, rsp_ready_pct);
    prb_ready <= ready_draw(S_PRB, prb_ready_pct);
    spl_ready <= ready_draw(S_SPL, spl_ready_pct);

    // through-bus
    if (tbus_edges >= 3 && tbus_out !== tbus_seen[1])
      fail("tbus_out is not tbus_in delayed by two clk edges");
    tbus_seen[1] = tbus_seen[0];
    tbus_seen[0] = tbus_in;
    if (tbus_edges < 3)
      tbus_edges++;
    for (int word = 0; word < 9; word++)
      tbus_in[32 * word +: 32] <= (word == 8) ? 32'(rnd(S_BUS) & 32'h1FF) : rnd(S_BUS);
    scan_in <= {4'(rnd(S_BUS)), rnd(S_BUS)};

    if (fail_at >= 0 && cyc >= fail_at && !keep_going)
      bench_fail_now();
  end

  // ahb master
  logic ahb_dphase = 1'b0;
  logic other_ready = 1'b1;
  int ahb_low_edges = 0;
  int ahb_high_edges = 0;
  bit ahb_reset_seen = 0;
  int ahb_waits_last = 0;
  assign ahb_ready = ahb_dphase ? ahb_readyout : other_ready;

  always @(posedge hclk) begin : ahb_agent
    if (hresetn !== 1'b1) begin
      ahb_low_edges++;
      ahb_high_edges = 0;
    end else begin
      ahb_high_edges++;
      ahb_low_edges = 0;
    end
    if (ahb_low_edges >= 4)
      ahb_reset_seen = 1;
    if (ahb_reset_seen) begin
      if ($isunknown({ahb_readyout, ahb_resp, ahb_irq}))
        fail("AHB output unknown after reset");
      if (ahb_low_edges >= 4 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail("AHB slave not idle (readyout high, OKAY) during its reset");
    end
  end

  class ahb_request_c;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [31:0] rdata;
    int resp;
    bit done;
    bit raw;
    logic raw_sel;
    logic [1:0] raw_trans;
    bit raw_stall;
    bit follows;
    int waits;
  endclass

  ahb_request_c ahb_requests [$];
  ahb_request_c ahb_current;
  ahb_request_c ahb_next;
  int ahb_state = 0;
  int ahb_step = 0;
  bit ahb_error_first = 0;

  // The next request goes on the bus at the last edge of an AHB reset, so
  // that its address phase is sampled at the first edge after the release.
  bit ahb_early = 0;

  // Called at the edge that takes the current address phase. A request
  // marked to follow drives its own address phase during this data phase.
  task automatic ahb_data_phase();
    if (ahb_requests.size() != 0 && ahb_requests[0].follows) begin
      ahb_next = ahb_requests.pop_front();
      ahb_next.rdata = 'x;
      ahb_next.resp = AHB_DROPPED;
      ahb_sel <= 1'b1;
      ahb_trans <= 2'b10;
      ahb_addr <= ahb_next.address;
      ahb_write <= ahb_next.write;
      ahb_size <= ahb_next.size;
      ahb_burst <= 3'(rnd(S_AHB));
      ahb_prot <= 4'(rnd(S_AHB));
    end else begin
      ahb_sel <= chance(S_AHB, 30);
      ahb_trans <= 2'b00;
      ahb_addr <= 12'(rnd(S_AHB));
      ahb_write <= chance(S_AHB, 50);
    end
    ahb_wdata <= ahb_current.wdata;
    ahb_dphase <= 1'b1;
    ahb_step = 0;
    ahb_error_first = 0;
    ahb_state = 2;
  endtask

  // one request at a time, or two back to back; a request made between two
  // rising edges goes on the bus after the first of them and is sampled at
  // the second
  always @(posedge hclk) begin : ahb_master
    if (hresetn !== 1'b1 && ahb_early && ahb_requests.size() != 0) begin
      ahb_early = 0;
      ahb_current = ahb_requests.pop_front();
      ahb_current.rdata = 'x;
      ahb_current.resp = AHB_DROPPED;
      ahb_sel <= 1'b1;
      ahb_trans <= 2'b10;
      ahb_addr <= ahb_current.address;
      ahb_write <= ahb_current.write;
      ahb_size <= ahb_current.size;
      ahb_dphase <= 1'b0;
      other_ready <= 1'b1;
      ahb_step = 0;
      ahb_state = 1;
    end else if (hresetn !== 1'b1) begin
      if (ahb_current != null) begin
        ahb_current.resp = AHB_DROPPED;
        ahb_current.done = 1;
        ahb_current = null;
      end
      if (ahb_next != null) begin
        ahb_next.resp = AHB_DROPPED;
        ahb_next.done = 1;
        ahb_next = null;
      end
      ahb_state = 0;
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
      ahb_dphase <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      case (ahb_state)
        0: begin
          if (ahb_requests.size() != 0) begin
            ahb_current = ahb_requests.pop_front();
            if (ahb_current.follows)
              fail($sformatf("bench: the access to %h meant to follow another went alone", ahb_current.address));
            ahb_current.rdata = 'x;
            ahb_current.resp = AHB_DROPPED;
            ahb_addr <= ahb_current.address;
            ahb_write <= ahb_current.write;
            ahb_size <= ahb_current.size;
            ahb_burst <= 3'(rnd(S_AHB));
            ahb_prot <= 4'(rnd(S_AHB));
            ahb_wdata <= rnd(S_AHB);
            ahb_step = 0;
            if (ahb_current.raw) begin
              ahb_sel <= ahb_current.raw_sel;
              ahb_trans <= ahb_current.raw_trans;
              other_ready <= !ahb_current.raw_stall;
              ahb_state = 3;
            end else begin
              ahb_sel <= 1'b1;
              ahb_trans <= 2'b10;
              ahb_state = 1;
            end
          end
        end
        1: begin
          if (ahb_ready === 1'b1)
            ahb_data_phase();
        end
        2: begin
          if (ahb_readyout === 1'b1) begin
            ahb_current.rdata = ahb_rdata;
            ahb_current.resp = (ahb_resp === 1'b1) ? AHB_ERROR : AHB_OKAY;
            if (ahb_current.resp == AHB_ERROR && !ahb_error_first)
              fail($sformatf("ERROR response at %h without its first cycle", ahb_current.address));
            if (ahb_current.resp == AHB_OKAY && ahb_error_first)
              fail($sformatf("first ERROR cycle at %h ended as OKAY", ahb_current.address));
            if (ahb_current.resp == AHB_OKAY && !ahb_current.write && $isunknown(ahb_current.rdata))
              fail($sformatf("read data unknown at %h", ahb_current.address));
            ahb_waits_last = ahb_step;
            ahb_current.waits = ahb_step;
            ahb_current.done = 1;
            if (ahb_next != null) begin
              ahb_current = ahb_next;
              ahb_next = null;
              ahb_data_phase();
            end else begin
              ahb_sel <= 1'b0;
              ahb_trans <= 2'b00;
              ahb_dphase <= 1'b0;
              ahb_current = null;
              ahb_state = 0;
            end
          end else begin
            if (ahb_error_first)
              fail($sformatf("ERROR response at %h longer than two cycles", ahb_current.address));
            ahb_error_first = ahb_resp === 1'b1;
            ahb_step++;
            if (ahb_step > 400) begin
              fail($sformatf("AHB access to %h never completed", ahb_current.address));
              bench_fail_now();
            end
          end
        end
        default: begin
          ahb_step++;
          if (ahb_current.raw_stall && ahb_step == 3) begin
            ahb_sel <= 1'b0;
            ahb_trans <= 2'b00;
            other_ready <= 1'b1;
          end
          if (ahb_step == (ahb_current.raw_stall ? 4 : 1)) begin
            ahb_sel <= 1'b0;
            ahb_trans <= 2'b00;
            ahb_wdata <= ahb_current.wdata;
          end
          if (ahb_step == (ahb_current.raw_stall ? 20 : 17)) begin
            if (ahb_readyout !== 1'b1)
              fail("AHB slave busy after a cycle that was not a transfer");
            ahb_current.done = 1;
            ahb_current = null;
            ahb_state = 0;
          end
        end
      endcase
    end
  end

  // sensor clock edges
  int sns_edges = 0;
  int sns_low_edges = 0;

  always @(posedge sns_clk) begin
    sns_edges++;
    if (sns_rst_n !== 1'b1)
      sns_low_edges++;
    else
      sns_low_edges = 0;
  end

  // last spill
  logic [129:0] saved_images [$];
  int saved_pool = 0;
  int saved_count = 0;

  // key sets
  class key_c;
    logic [1023:0] key;
    int length;
  endclass

  key_c catalogue [$];
  int hot_buckets [4];
  bit avoid_active = 0;
  logic [10:0] avoid_mask = '0;
  logic [10:0] avoid_value = '0;

  class key_set_c;
    key_c keys [$];
  endclass

  bit background_stop = 0;
  bit window_open = 0;
  bit window_sigs [int];

  // vectors from the reference model
  localparam int CRC_RECORDS = 64;
  localparam int COMMAND_RECORDS = 256;
  localparam int SPILL_RECORDS = 64;
  logic [1215:0] crc_file [CRC_RECORDS];
  logic [1215:0] command_file [COMMAND_RECORDS];
  logic [159:0] spill_file [SPILL_RECORDS];

  class test_c;

    int after_reset_writes = 0;
    int after_reset_refused = 0;
    int release_answers [2];
    int bridge_answers [2];
    int release_waits [$];

    // command issue
    task automatic issue(cmd_c c);
      while (free_tags.size() == 0 || send_q.size() >= send_depth)
        @(posedge clk);
      c.tag = free_tags.pop_front();
      c.serial = serial_counter++;
      if (!c.deferred)
        model.evaluate(c, 0);
      model.build_beats(c);
      inflight.push_back(c);
      by_tag[c.tag] = c;
      send_q.push_back(c);
    endtask

    task automatic issue_junk(int count);
      cmd_c c;
      c = new;
      c.junk = 1;
      for (int index = 0; index < count; index++)
        c.beats.push_back({1'b0, chance(S_CMD, 50), model.garbage_header(), rnd128(S_CMD)});
      while (send_q.size() >= send_depth)
        @(posedge clk);
      send_q.push_back(c);
    endtask

    task automatic do_cmd(int op, logic [1023:0] key, int length, output cmd_c c);
      c = model.make_cmd(op, key, length);
      issue(c);
    endtask

    task automatic get(logic [1023:0] key, int length);
      cmd_c c;
      do_cmd(OP_GET, key, length, c);
    endtask

    task automatic put(logic [1023:0] key, int length);
      cmd_c c;
      do_cmd(OP_PUT, key, length, c);
    endtask

    task automatic delete_key(logic [1023:0] key, int length);
      cmd_c c;
      do_cmd(OP_DELETE, key, length, c);
    endtask

    task automatic relocate(logic [1023:0] key, int length, int mode);
      cmd_c c;
      c = model.make_cmd(OP_RELOCATE, key, length);
      c.relocate_mode = mode;
      issue(c);
    endtask

    task automatic wait_idle(int limit = 30000);
      longint start;
      start = cyc;
      while (send_q.size() != 0 || inflight.size() != 0 || flash_busy()) begin
        @(posedge clk);
        if (cyc - start > limit) begin
          fail($sformatf("timeout: %0d commands still in flight after %0d cycles", inflight.size(), limit));
          if (inflight.size() != 0)
            fail($sformatf("oldest waiting command: %s", inflight[0].text()));
          bench_fail_now();
        end
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp);
      ahb_request_c request;
      request = new;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = size;
      ahb_requests.push_back(request);
      while (!request.done)
        @(posedge hclk);
      rdata = request.rdata;
      resp = request.resp;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      int resp;
      ahb_access(1, address, data, 3'd2, unused, resp);
      if (resp != AHB_OKAY)
        fail($sformatf("write of %h to %h answered %0d", data, address, resp));
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      int resp;
      ahb_access(0, address, '0, 3'd2, data, resp);
      if (resp != AHB_OKAY)
        fail($sformatf("read of %h answered %0d", address, resp));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    task automatic write_expect(logic [11:0] address, logic [31:0] data, int expected, string what);
      logic [31:0] unused;
      int resp;
      ahb_access(1, address, data, 3'd2, unused, resp);
      if (resp != expected)
        fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, resp, expected));
    endtask

    // two writes, the address phase of the second in the data phase of the
    // first; returns when the first has completed
    task automatic write_pair(logic [11:0] first_address, logic [31:0] first_data,
                              logic [11:0] second_address, logic [31:0] second_data,
                              output ahb_request_c first, output ahb_request_c second);
      first = new;
      first.write = 1;
      first.address = first_address;
      first.wdata = first_data;
      first.size = 3'd2;
      second = new;
      second.write = 1;
      second.address = second_address;
      second.wdata = second_data;
      second.size = 3'd2;
      second.follows = 1;
      ahb_requests.push_back(first);
      ahb_requests.push_back(second);
      while (!first.done)
        @(posedge hclk);
    endtask

    // The sensor model counts its rising edges from 0 in code[11:6], as the
    // testbench does in sns_edges, so the age of every valid code is known.
    task automatic read_code(output logic [31:0] data);
      int age;
      reg_read(R_SENSOR_CODE, data);
      if (data[30:12] != 0)
        fail($sformatf("SENSOR_CODE reserved bits set: %h", data));
      if (data[31]) begin
        age = (sns_edges - 1 - int'(data[11:6])) % 64;
        if (age < 0)
          age += 64;
        if (age > 9)
          fail($sformatf("SENSOR_CODE count %0d is %0d sensor periods old", data[11:6], age));
      end
    endtask

    // register level steps
    task automatic wait_irq(int bit_index, int limit_cycles, output logic [31:0] status);
      longint start;
      start = cyc;
      reg_read(R_IRQ_STATUS, status);
      while (!status[bit_index]) begin
        if (cyc - start > limit_cycles) begin
          fail($sformatf("IRQ_STATUS bit %0d not set within %0d cycles (reads %h)", bit_index, limit_cycles, status));
          bench_fail_now();
        end
        repeat (4) @(posedge hclk);
        reg_read(R_IRQ_STATUS, status);
      end
    endtask

    task automatic clear_irq(logic [31:0] bits);
      reg_write(R_IRQ_STATUS, bits);
    endtask

    task automatic configure(logic [63:0] seed, logic [23:0] fields);
      reg_write(R_SEED_LO, seed[31:0]);
      reg_write(R_SEED_HI, seed[63:32]);
      reg_write(R_HASH_FIELDS, {8'd0, fields});
      model.cfg_seed = seed;
      model.cfg_fields = fields;
      reg_expect(R_SEED_LO, '1, seed[31:0], "seed low");
      reg_expect(R_SEED_HI, '1, seed[63:32], "seed high");
      reg_expect(R_HASH_FIELDS, '1, {8'd0, fields & 24'h3F3F3F}, "hash fields");
    endtask

    task automatic enable();
      enable_requested = 1;
      reg_write(R_CTRL, 32'h1);
      wait_enabled();
    endtask

    task automatic wait_enabled();
      longint start;
      start = cyc;
      while (cmd_ready !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 2000) begin
          fail("cmd_ready did not rise after CTRL.ENABLE");
          bench_fail_now();
        end
      end
    endtask

    task automatic wait_clear();
      logic [31:0] status;
      longint start;
      start = cyc;
      status = '0;
      while (!status[0]) begin
        if (cyc - start > 3000) begin
          fail("STATUS clear done never set");
          bench_fail_now();
        end
        repeat (8) @(posedge hclk);
        reg_read(R_STATUS, status);
      end
    endtask

    task automatic power_up(logic [63:0] seed, logic [23:0] fields, bit do_enable = 1);
      rst_n = 1'b0;
      hresetn = 1'b0;
      sns_rst_n = 1'b0;
      fork
        begin
          repeat (16) @(posedge clk);
          #(0.37 * clk_period);
          rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge hclk);
          #1.3;
          hresetn = 1'b1;
        end
        begin
          repeat (4) @(posedge sns_clk);
          #7.1;
          sns_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge hclk);
      wait_clear();
      configure(seed, fields);
      if (do_enable)
        enable();
    endtask

    // hash settings written in the transfer right after the one that sets or
    // clears CTRL.ENABLE
    task automatic enable_then_write(logic [11:0] address, logic [31:0] data);
      ahb_request_c first;
      ahb_request_c second;
      logic [31:0] previous;
      reg_read(address, previous);
      enable_requested = 1;
      write_pair(R_CTRL, 32'h1, address, data, first, second);
      while (!second.done)
        @(posedge hclk);
      if (first.resp != AHB_OKAY)
        fail($sformatf("CTRL.ENABLE set with a write that answered %0d", first.resp));
      if (second.resp != AHB_ERROR)
        fail($sformatf("write of %h to %h right after CTRL.ENABLE was set answered %0d, expected ERROR",
                       data, address, second.resp));
      reg_expect(address, '1, previous, "hash setting written right after CTRL.ENABLE was set");
      wait_enabled();
    endtask

    task automatic disable_then_write(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
      ahb_request_c first;
      ahb_request_c second;
      write_pair(R_CTRL, 32'h0, address, data, first, second);
      enable_requested = 0;
      enable_drop_cycle = cyc + 8;
      while (!second.done)
        @(posedge hclk);
      if (first.resp != AHB_OKAY)
        fail($sformatf("CTRL.ENABLE cleared with a write that answered %0d", first.resp));
      if (second.resp != AHB_OKAY)
        fail($sformatf("write of %h to %h right after CTRL.ENABLE was cleared answered %0d, expected OKAY",
                       data, address, second.resp));
      reg_expect(address, '1, data & mask, "hash setting written right after CTRL.ENABLE was cleared");
    endtask

    // The first access after a core reset may reach the bridge before its core
    // side has seen the request line low, and then answers ERROR. The write is
    // repeated until it answers OKAY, which it can do only if CTRL.ENABLE came
    // out of the reset at 0. The three hash settings take turns.
    task automatic write_after_core_reset();
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] unused;
      int resp;
      int tries;
      case (after_reset_writes % 3)
        0: address = R_SEED_LO;
        1: address = R_SEED_HI;
        default: address = R_HASH_FIELDS;
      endcase
      data = rnd(S_TEST);
      if (address == R_HASH_FIELDS)
        data &= 32'h003F_3F3F;
      after_reset_writes++;
      tries = 0;
      resp = AHB_ERROR;
      while (resp == AHB_ERROR && tries < 8) begin
        ahb_access(1, address, data, 3'd2, unused, resp);
        tries++;
      end
      if (resp != AHB_OKAY)
        fail($sformatf("write of %h to %h after the core reset answered %0d after %0d tries", data, address, resp, tries));
      if (tries > 1)
        after_reset_refused++;
      reg_expect(address, '1, data, "hash setting written in the first cycle after the core reset");
    endtask

    // core_reset_pulse releases rst_n (low_cycles + 0.53) clk periods after the
    // clk edge that starts it. The write is queued 3.95 ns, just under one hclk
    // period, before the release, so that its address phase is sampled at the
    // first hclk edge after it. A short pulse at a short period is started
    // some clk edges later, so that the write is never due before the edge
    // that both branches wait for.
    task automatic core_reset_then_write(int low_cycles);
      int lead;
      lead = 0;
      while ((lead + low_cycles + 0.53) * clk_period < 3.95)
        lead++;
      fork
        begin
          repeat (lead) @(posedge clk);
          core_reset_pulse(low_cycles);
        end
        begin
          @(posedge clk);
          #((lead + low_cycles + 0.53) * clk_period - 3.95);
          write_after_core_reset();
        end
      join
    endtask

    task automatic check_counts(string what);
      logic [31:0] data;
      reg_read(R_OCCUPANCY, data);
      if (int'(data[14:0]) != model.slot_count || int'(data[23:16]) != model.pool_used())
        fail($sformatf("%s: OCCUPANCY reads %0d slots and %0d pool buckets, expected %0d and %0d", what,
                       data[14:0], data[23:16], model.slot_count, model.pool_used()));
      if (data[31:24] != 0 || data[15] != 0)
        fail($sformatf("%s: OCCUPANCY reserved bits set: %h", what, data));
      reg_read(R_ERRORS, data);
      if (int'(data[15:0]) != stale_done || int'(data[31:16]) != bad_done)
        fail($sformatf("%s: ERRORS reads %0d stale and %0d bad length, expected %0d and %0d", what,
                       data[15:0], data[31:16], stale_done, bad_done));
    endtask

    function automatic bit range_busy(logic [10:0] mask, logic [10:0] value);
      foreach (inflight[index])
        if (!inflight[index].bad && in_range(inflight[index].bank_bucket, mask, value))
          return 1;
      return 0;
    endfunction

    task automatic wait_range_idle(logic [10:0] mask, logic [10:0] value);
      longint start;
      start = cyc;
      while (range_busy(mask, value) || send_q.size() != 0) begin
        @(posedge clk);
        if (cyc - start > 30000) begin
          fail("commands of the spill range never completed");
          bench_fail_now();
        end
      end
    endtask

    function automatic void compare_images(logic [129:0] expected [$], logic [129:0] seen [$], string what);
      if (expected.size() != seen.size())
        fail($sformatf("%s: %0d image beats, expected %0d", what, seen.size(), expected.size()));
      foreach (expected[index]) begin
        if (index >= seen.size())
          break;
        if (seen[index] !== expected[index]) begin
          fail($sformatf("%s: beat %0d is %h (first %0d last %0d), expected %h (first %0d last %0d)", what, index,
                         seen[index][127:0], seen[index][128], seen[index][129], expected[index][127:0],
                         expected[index][128], expected[index][129]));
          break;
        end
      end
    endfunction

    // marks the range in the model once the command is certainly taken
    task automatic spill_start(logic [10:0] mask, logic [10:0] value);
      spill_capture.delete();
      spill_expect = 1;
      reg_write(R_SPILL_RANGE, {5'd0, value, 5'd0, mask});
      reg_write(R_SPILL_CMD, 32'h1);
      model.range_spilled = 1;
      model.range_mask = mask;
      model.range_value = value;
    endtask

    task automatic spill_finish(string what);
      logic [31:0] status;
      int pool;
      int images;
      wait_irq(IRQ_SPILL_DONE, 40000, status);
      wait_range_idle(model.range_mask, model.range_value);
      model.spill(model.range_mask, model.range_value, pool, images);
      compare_images(model.image_buffer, spill_capture, what);
      saved_images = spill_capture;
      saved_pool = pool;
      saved_count = images;
      reg_expect(R_SPILL_RESULT, 32'h0FFF_FFFF, {4'd0, 12'(images), 8'd0, 8'(pool)}, what);
      reg_expect(R_STATUS, 32'hF, 32'h3, {what, " status after spill"});
      clear_irq(32'h1 << IRQ_SPILL_DONE);
      spill_expect = 0;
    endtask

    task automatic spill(logic [10:0] mask, logic [10:0] value, string what);
      spill_start(mask, value);
      spill_finish(what);
    endtask

    function automatic void queue_fill(logic [129:0] images [$], int junk);
      for (int index = 0; index < junk; index++)
        fill_q.push_back({chance(S_FIL, 30), 1'b0, rnd128(S_FIL)});
      foreach (images[index])
        fill_q.push_back({images[index][129], index == 0, images[index][127:0]});
    endfunction

    task automatic fill_start(int count);
      fill_window = 1;
      fill_taken = 0;
      reg_write(R_SPILL_CMD, {16'd0, 8'(count), 8'h02});
      model.reserved_nodes = count;
    endtask

    task automatic fill_finish(logic [129:0] images [$], string what);
      logic [31:0] status;
      wait_irq(IRQ_FILL_DONE, 40000, status);
      if (status[IRQ_FILL_ERROR] || status[IRQ_FILL_REFUSED])
        fail($sformatf("%s: fill ended with IRQ_STATUS %h", what, status));
      if (!model.fill(images))
        fail($sformatf("bench: %s images do not fill the model", what));
      reg_expect(R_STATUS, 32'hF, 32'h1, {what, " status after fill"});
      clear_irq(32'h1 << IRQ_FILL_DONE);
      wait_cycles(20);
      fill_window = 0;
    endtask

    task automatic fill(logic [129:0] images [$], int count, int junk, string what);
      queue_fill(images, junk);
      fill_start(count);
      fill_finish(images, what);
    endtask

    function automatic key_c new_entry(logic [1023:0] key, int length);
      key_c entry;
      entry = new;
      entry.key = key;
      entry.length = length;
      return entry;
    endfunction

    function automatic int random_length(int stream);
      case (urange(stream, 0, 9))
        0, 1, 2, 3: return urange(stream, 4, 16);
        4, 5, 6: return urange(stream, 17, 32);
        7, 8: return urange(stream, 33, 96);
        default: return urange(stream, 97, 128);
      endcase
    endfunction

    function automatic bit avoided(logic [1023:0] key, int length);
      return avoid_active && in_range(model.home_of(key, length), avoid_mask, avoid_value);
    endfunction

    // a stored key, a new key, or a new key that looks like a stored one
    task automatic pick_key(output logic [1023:0] key, output int length);
      key_c entry;
      if (catalogue.size() != 0 && chance(S_MIX, 70)) begin
        entry = catalogue[urange(S_MIX, 0, catalogue.size() - 1)];
        key = entry.key;
        length = entry.length;
      end else begin
        length = random_length(S_MIX);
        if (chance(S_MIX, 25))
          key = key_in(length, hot_buckets[urange(S_MIX, 0, 3)], -1);
        else
          key = model.random_key(length);
        if (chance(S_MIX, 10) && catalogue.size() != 0) begin
          entry = catalogue[urange(S_MIX, 0, catalogue.size() - 1)];
          length = entry.length;
          key = key_in(length, model.home_of(entry.key, length), model.sig_of(entry.key, length));
        end
      end
    endtask

    task automatic random_command(bit allow_bad);
      int choice;
      int length;
      logic [1023:0] key;
      cmd_c c;
      choice = urange(S_MIX, 0, 99);
      if (allow_bad && !model.range_spilled && !avoid_active && choice < 3) begin
        bad_command(urange(S_MIX, 0, 8));
        return;
      end
      if (choice < 5 && allow_bad) begin
        inject_stale(urange(S_MIX, 0, 2));
        return;
      end
      pick_key(key, length);
      while (avoided(key, length))
        pick_key(key, length);
      choice = urange(S_MIX, 0, 99);
      if (choice < 45) begin
        c = model.make_cmd(OP_GET, key, length);
        c.want_corrupt = allow_bad && chance(S_MIX, 3);
        issue(c);
      end else if (choice < 75) begin
        put(key, length);
        catalogue.push_back(new_entry(key, length));
      end else if (choice < 88) begin
        delete_key(key, length);
      end else begin
        relocate(key, length, chance(S_MIX, 70) ? 1 : 2);
      end
    endtask

    // malformed commands
    task automatic bad_command(int kind);
      cmd_c c;
      cmd_c follower;
      int length;
      length = urange(S_MIX, 4, 128);
      c = model.make_cmd(OP_GET, model.random_key(length), length);
      c.bad = 1;
      case (kind)
        0: begin
          c.length_field = urange(S_MIX, 0, 2);
          c.beat_count = 1;
        end
        1: begin
          c.length_field = urange(S_MIX, 0, 2);
          c.beat_count = urange(S_MIX, 2, 3);
        end
        2: begin
          length = urange(S_MIX, 17, 128);
          c = model.make_cmd(OP_PUT, model.random_key(length), length);
          c.bad = 1;
          c.beat_count = key_beats(length) - 1;
        end
        3: c.beat_count = key_beats(length) + urange(S_MIX, 1, 2);
        4: begin
          c = model.make_cmd(OP_RELOCATE, model.random_key(length), length);
          c.bad = 1;
          c.beat_count = key_beats(length);
        end
        5: begin
          c = model.make_cmd(OP_RELOCATE, model.random_key(length), length);
          c.bad = 1;
          c.beat_count = key_beats(length) + 2;
        end
        6: begin
          length = urange(S_MIX, 33, 128);
          c = model.make_cmd(OP_DELETE, model.random_key(length), length);
          c.bad = 1;
          c.beat_count = urange(S_MIX, 1, key_beats(length) - 1);
          c.drop_last = 1;
        end
        7: begin
          c = null;
          issue_junk(urange(S_MIX, 1, 4));
        end
        default: begin
          length = 128;
          c = model.make_cmd(OP_GET, model.random_key(length), length);
          c.bad = 1;
          c.beat_count = urange(S_MIX, 9, 10);
        end
      endcase
      if (c != null) begin
        issue(c);
        if (c.drop_last) begin
          length = random_length(S_MIX);
          follower = model.make_cmd(OP_GET, model.random_key(length), length);
          issue(follower);
        end
      end
    endtask

    // deletes every key held in one node of the model
    task automatic delete_node_keys(int node);
      int address;
      for (int slot = 0; slot < 8; slot++)
        if (model.occupied[node][slot]) begin
          address = int'(model.pointers[node][slot][29:0]);
          delete_key(model.flash_key[address], model.flash_length[address]);
        end
    endtask

    // gets of every key stored in a bank bucket and its chain
    task automatic get_chain(int home);
      int node;
      int address;
      int addresses [$];
      node = home;
      while (node >= 0) begin
        for (int slot = 0; slot < 8; slot++)
          if (model.occupied[node][slot])
            addresses.push_back(int'(model.pointers[node][slot][29:0]));
        node = model.links[node];
      end
      foreach (addresses[index]) begin
        address = addresses[index];
        get(model.flash_key[address], model.flash_length[address]);
      end
    endtask

    // a put that may meet an empty pool waits until nothing is in flight,
    // because the engine may order pool allocations of other buckets freely
    task automatic issue_put(logic [1023:0] key, int length);
      cmd_c c;
      c = model.make_cmd(OP_PUT, key, length);
      if (model.needs_pool(c) && model.free_nodes.size() - model.reserved_nodes <= 0)
        wait_idle();
      issue(c);
    endtask

    task automatic wait_done(cmd_c c, int limit, string what);
      longint start;
      start = cyc;
      while (!c.responded) begin
        @(posedge clk);
        if (cyc - start > limit) begin
          fail($sformatf("%s: no response within %0d cycles: %s", what, limit, c.text()));
          bench_fail_now();
        end
      end
    endtask

    task automatic expect_irq_line(logic level, int limit_hclk, string what);
      int count;
      count = 0;
      while (ahb_irq !== level) begin
        @(posedge hclk);
        count++;
        if (count > limit_hclk) begin
          fail($sformatf("%s: ahb_irq not %0d within %0d hclk cycles", what, level, limit_hclk));
          return;
        end
      end
    endtask

    task automatic flush_fill();
      fill_flush = 1;
      while (fill_flush)
        @(posedge clk);
    endtask

    task automatic measure_stream(key_set_c set, int beats, output real cycles_per_cmd, output real bytes_per_cycle);
      cmd_c stream [$];
      longint done [$];
      real accept_slope;
      real response_slope;
      real mean_index;
      real index_spread;
      int order [$];
      int bytes;
      int total;
      int warm;
      int window;
      key_c entry;
      cmd_c c;
      warm = 48;
      window = (beats <= 2) ? 480 : 192;
      total = warm + window + 16;
      mean_index = real'(window - 1) / 2.0;
      index_spread = 0.0;
      for (int index = 0; index < window; index++)
        index_spread += (real'(index) - mean_index) * (real'(index) - mean_index);
      foreach (set.keys[index])
        order.push_back(index);
      order.shuffle();
      for (int index = 0; index < total; index++) begin
        entry = set.keys[order[index % order.size()]];
        c = model.make_cmd(OP_GET, entry.key, entry.length);
        issue(c);
        stream.push_back(c);
      end
      wait_idle();
      foreach (stream[index]) begin
        if (stream[index].exp_status != ST_HIT)
          fail("bench: workload key is not stored");
        done.push_back(stream[index].rsp_cycle);
      end
      done.sort();
      accept_slope = 0.0;
      response_slope = 0.0;
      for (int index = warm; index < warm + window; index++) begin
        accept_slope += (real'(index - warm) - mean_index) * real'(stream[index].first_cycle);
        response_slope += (real'(index - warm) - mean_index) * real'(done[index]);
      end
      accept_slope = accept_slope / index_spread;
      response_slope = response_slope / index_spread;
      cycles_per_cmd = (accept_slope > response_slope) ? accept_slope : response_slope;
      bytes = 0;
      for (int index = warm; index < warm + window; index++)
        bytes += stream[index].length;
      bytes_per_cycle = real'(bytes) / (cycles_per_cmd * real'(window));
      $display("stream of %0d-beat keys: %0.3f cycles a command taken, %0.3f answered, %0.3f bytes a cycle",
               beats, accept_slope, response_slope, bytes_per_cycle);
    endtask

    task automatic isolated_command(int op, logic [1023:0] key, int length, int mode, output cmd_c c);
      wait_idle();
      wait_cycles(4);
      c = model.make_cmd(op, key, length);
      c.relocate_mode = mode;
      issue(c);
      wait_idle();
    endtask

    task automatic isolated_get(logic [1023:0] key, int length, output cmd_c c);
      isolated_command(OP_GET, key, length, 0, c);
    endtask

    // cycles from the edge that takes the last key beat to the edge that
    // takes the probe; a relocate's address beat must follow at once
    function automatic int hit_latency(cmd_c c, string what);
      if (c.found_node != c.bank_bucket || c.exp_probes.size() != 1 || c.probe_cycle < 0) begin
        fail($sformatf("bench: %s is no first-bucket match with one probe: %s", what, c.text()));
        return 0;
      end
      if (c.op == OP_RELOCATE && c.last_cycle != c.key_cycle + 1)
        fail($sformatf("bench: %s took its address beat %0d cycles after the last key beat", what,
                       c.last_cycle - c.key_cycle));
      return int'(c.probe_cycle - c.key_cycle);
    endfunction

    task automatic run_workload();
      key_set_c sets [$];
      key_set_c set_item;
      key_c entry;
      cmd_c c;
      real cycles_per_cmd;
      real bytes_per_cycle;
      real short_worst;
      real long_worst;
      int hit_worst;
      int latency;
      int hop_worst;
      int hop_latency [5];
      int hop_home;
      int length;
      logic [1023:0] key;
      logic [1023:0] targets [5];
      realtime mix_start;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      shape_fast();

      // stored keys of 1 to 8 beats
      set_item = new;
      sets.push_back(set_item);
      for (int beats = 1; beats <= 8; beats++) begin
        set_item = new;
        sets.push_back(set_item);
        for (int index = 0; index < ((beats <= 2) ? 128 : 64); index++) begin
          length = (beats == 1) ? urange(S_TEST, 4, 16) : (beats == 2) ? urange(S_TEST, 17, 32) : 16 * beats;
          key = model.random_key(length);
          put(key, length);
          sets[beats].keys.push_back(new_entry(key, length));
        end
      end
      wait_idle();

      // sustained all-hit streams
      short_worst = 0.0;
      long_worst = 1.0e9;
      for (int beats = 1; beats <= 8; beats++) begin
        measure_stream(sets[beats], beats, cycles_per_cmd, bytes_per_cycle);
        if (beats <= 2 && cycles_per_cmd > short_worst)
          short_worst = cycles_per_cmd;
        if (beats >= 3 && bytes_per_cycle < long_worst)
          long_worst = bytes_per_cycle;
      end

      // first-bucket hit latency
      hit_worst = 0;
      for (int beats = 1; beats <= 8; beats++) begin
        int taken;
        taken = 0;
        foreach (sets[beats].keys[index]) begin
          entry = sets[beats].keys[index];
          isolated_get(entry.key, entry.length, c);
          if (c.found_node != c.bank_bucket || c.exp_probes.size() != 1)
            continue;
          latency = hit_latency(c, "get");
          $display("hit latency, %0d-beat key in bank %0d: %0d cycles", beats, c.bank_bucket / 256, latency);
          if (latency > hit_worst)
            hit_worst = latency;
          isolated_command(OP_RELOCATE, entry.key, entry.length, 1, c);
          latency = hit_latency(c, "relocate");
          $display("hit latency, %0d-beat relocate in bank %0d: %0d cycles", beats, c.bank_bucket / 256, latency);
          if (latency > hit_worst)
            hit_worst = latency;
          if (++taken == 2)
            break;
        end
        if (taken == 0)
          fail($sformatf("bench: no first-bucket key of %0d beats for the latency measurement", beats));
      end

      // overflow hops
      hop_home = model.free_bucket_outside('0, '0);
      for (int hop = 0; hop <= 4; hop++)
        for (int slot = 0; slot < 8; slot++) begin
          key = lone_key(8, hop_home);
          if (slot == 0)
            targets[hop] = key;
          put(key, 8);
        end
      wait_idle();
      for (int hop = 0; hop <= 4; hop++) begin
        isolated_get(targets[hop], 8, c);
        if (c.found_node != model.chain_node(hop_home, hop) || c.exp_probes.size() != 1)
          fail($sformatf("bench: hop target %0d found in node %0d with %0d probes, hop node %0d", hop, c.found_node,
                         c.exp_probes.size(), model.chain_node(hop_home, hop)));
        hop_latency[hop] = int'(c.probe_cycle - c.last_cycle);
        $display("lookup latency with the key after %0d overflow hops: %0d cycles", hop, hop_latency[hop]);
      end
      hop_worst = 0;
      for (int hop = 1; hop <= 4; hop++)
        if (hop_latency[hop] - hop_latency[hop - 1] > hop_worst)
          hop_worst = hop_latency[hop] - hop_latency[hop - 1];

      $display("FIGURE short_key_cycles_per_cmd %0.3f", short_worst);
      $display("FIGURE long_key_bytes_per_cycle %0.3f", long_worst);
      $display("FIGURE hit_latency_cycles %0d", hit_worst);
      $display("FIGURE hop_latency_cycles %0d", hop_worst);

      // sustained mix for power
      for (int index = 0; index < 4; index++)
        hot_buckets[index] = urange(S_TEST, 0, BANK_BUCKETS - 1);
      for (int beats = 1; beats <= 8; beats++)
        foreach (sets[beats].keys[index])
          catalogue.push_back(sets[beats].keys[index]);
      cmd_gap_pct = 10;
      rsp_ready_pct = 95;
      prb_ready_pct = 95;
      rec_gap_pct = 5;
      flash_delay_min = 2;
      flash_delay_max = 24;
      flash_random_order = 1;
      send_depth = 8;
      mix_start = $realtime;
      for (int index = 0; index < 1500; index++)
        random_command(0);
      wait_idle();
      $display("FIGURE mix_start_ns %0d", int'(mix_start));
      $display("FIGURE mix_end_ns %0d", int'($realtime));
      check_counts("after the workload");
    endtask

    // core reset alone
    task automatic core_reset_pulse(int low_cycles);
      @(posedge clk);
      #(0.41 * clk_period);
      rst_n = 1'b0;
      repeat (low_cycles) @(posedge clk);
      #(0.53 * clk_period);
      rst_n = 1'b1;
    endtask

    task automatic wait_probe(cmd_c c, int limit, string what);
      longint start;
      start = cyc;
      while (c.probes_seen == 0) begin
        @(posedge clk);
        if (cyc - start > limit) begin
          fail($sformatf("%s: no probe within %0d cycles: %s", what, limit, c.text()));
          bench_fail_now();
        end
      end
    endtask

    task automatic restart_core(logic [63:0] seed, int low_cycles);
      core_reset_then_write(low_cycles);
      wait_clear();
      configure(seed, FIELDS_RESET);
      enable();
    endtask

    function automatic int home_with(logic [1023:0] key, int length, logic [63:0] seed, logic [23:0] fields);
      logic [63:0] hash_value;
      hash_value = key_hash(seed, length, key);
      return field_bank(hash_value, fields) * 256 + field_bucket(hash_value, fields);
    endfunction

    // core register read met by a core reset
    task automatic reset_under_access(logic [63:0] seed);
      logic [31:0] data;
      int resp;
      for (int delay = 0; delay < 12; delay += 3) begin
        wait_idle();
        fork
          ahb_access(0, R_ID, '0, 3'd2, data, resp);
          begin
            wait_cycles(delay);
            core_reset_pulse(5);
          end
        join
        if (resp != AHB_ERROR && (resp != AHB_OKAY || data !== ID_VALUE))
          fail($sformatf("ID read met by a core reset %0d cycles in answered %0d with %h", delay, resp, data));
        wait_clear();
        configure(seed, FIELDS_RESET);
        enable();
      end
    endtask

    // same probe id and address across a core reset
    task automatic same_probe_across_reset(logic [63:0] seed);
      cmd_c earlier;
      cmd_c again;
      cmd_c c;
      logic [1023:0] key;
      logic [29:0] address;
      int length;
      int id;
      int waiting;

      wait_idle();
      length = 40;
      key = model.random_key(length);
      put(key, length);
      wait_idle();
      prb_ready_pct = 100;
      rec_gap_pct = 0;
      flash_delay_min = 400;
      flash_delay_max = 400;
      hold_stale_returns = 1;
      taken_across_reset = 0;
      earlier = model.make_cmd(OP_GET, key, length);
      issue(earlier);
      wait_probe(earlier, 400, "get before the core reset");
      id = earlier.probe_id;
      address = earlier.exp_probes[0][29:0];
      restart_core(seed, 5);

      // same key at the same record address, then the same get
      c = model.make_cmd(OP_PUT, key, length);
      c.address = address;
      issue(c);
      wait_idle();
      flash_delay_min = 300;
      flash_delay_max = 300;
      again = model.make_cmd(OP_GET, key, length);
      issue(again);
      wait_done(again, 2000, "get under the probe id of a return from before the core reset");
      if (again.probe_id != id || again.exp_probes[0][29:0] != address)
        fail($sformatf("bench: the get after the core reset probed %h under id %0d, not %h under id %0d",
                       again.exp_probes[0][29:0], again.probe_id, address, id));
      waiting = 0;
      foreach (flash_pending[index])
        if (flash_pending[index].id == id && flash_pending[index].address == address)
          waiting++;
      if (taken_across_reset != 1 || waiting != 1)
        fail("the get after the core reset did not take the older return of its probe id and address");
      release_pre_reset();
      hold_stale_returns = 0;
      while (flash_pending.size() != 0 || current_return != null)
        @(posedge clk);
      wait_cycles(20);
      reg_expect(R_ERRORS, 32'hFFFF, 32'h1, "ERRORS.STALE once both returns of one probe id and address are in");
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_STALE, 32'h1 << IRQ_STALE, "IRQ_STATUS.STALE after the second return");
      check_counts("after the returns of one probe id and address");
      clear_irq(32'h1 << IRQ_STALE);
    endtask

    // A return from before a core reset arrives while the probe of the same
    // id and record waits at the port, not yet taken by flash, and a get of
    // another key follows. The bench stops only after the scenario, so that
    // every symptom is printed.
    task automatic return_before_probe_left(logic [63:0] seed);
      cmd_c earlier;
      cmd_c first;
      cmd_c second;
      cmd_c c;
      logic [1023:0] key;
      logic [1023:0] other_key;
      logic [29:0] address;
      longint start;
      int length;
      int id;
      bit held_back;
      bit stop_on_error;

      wait_idle();
      length = 24;
      key = model.random_key(length);
      put(key, length);
      wait_idle();
      prb_ready_pct = 100;
      rec_gap_pct = 0;
      flash_delay_min = 400;
      flash_delay_max = 400;
      hold_stale_returns = 1;
      earlier = model.make_cmd(OP_GET, key, length);
      issue(earlier);
      wait_probe(earlier, 400, "get before the core reset");
      id = earlier.probe_id;
      address = earlier.exp_probes[0][29:0];
      restart_core(seed, 5);

      // the same key at the same record address, and a key of another bucket
      c = model.make_cmd(OP_PUT, key, length);
      c.address = address;
      issue(c);
      other_key = model.random_key(length);
      while (model.home_of(other_key, length) == model.home_of(key, length))
        other_key = model.random_key(length);
      put(other_key, length);
      wait_idle();

      // the get's probe waits at the port while the old return comes in
      flash_delay_min = 4;
      flash_delay_max = 4;
      prb_ready_pct = 0;
      wait_cycles(2);
      first = model.make_cmd(OP_GET, key, length);
      issue(first);
      start = cyc;
      while (prb_valid !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 200) begin
          fail("bench: the get after the core reset offered no probe");
          bench_fail_now();
        end
      end
      if (int'(prb_data[43:38]) != id || prb_data[29:0] != address) begin
        fail($sformatf("bench: the get after the core reset offers %h under id %0d, not %h under id %0d",
                       prb_data[29:0], prb_data[43:38], address, id));
        bench_fail_now();
      end
      stop_on_error = !keep_going;
      keep_going = 1;
      wait_cycles(4);
      release_pre_reset();
      held_back = 1;
      while (held_back) begin
        @(posedge clk);
        held_back = current_return != null;
        foreach (flash_pending[index])
          if (flash_pending[index].pre_reset)
            held_back = 1;
      end
      start = cyc;
      while (!first.responded && cyc - start < 40)
        @(posedge clk);
      second = model.make_cmd(OP_GET, other_key, length);
      issue(second);
      wait_cycles(16);
      prb_ready_pct = 100;
      hold_stale_returns = 0;
      wait_idle();
      wait_cycles(20);
      keep_going = !stop_on_error;
      check_counts("after a return from before the core reset met a probe at the port");
      clear_irq(32'h1 << IRQ_STALE);
    endtask

    // A core register write met by a core reset of width clk periods that
    // falls delay ns after the write's address phase. The write must leave
    // every core register as the reset left it when it is answered ERROR.
    // Answered OKAY, it may have landed before the reset, unless refused says
    // that its request reaches the core side during the reset. Kind 0 writes
    // CTRL = 1, 1 THRESHOLD and 2 SPILL_CMD.SPILL with SPILL_RANGE at its
    // reset value, the whole index.
    task automatic write_across_core_reset(int kind, real delay, int width, bit refused = 0);
      ahb_request_c request;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] value;
      bit restart;
      string what;
      string answer;

      case (kind)
        0: begin
          address = R_CTRL;
          data = 32'h1;
        end
        1: begin
          address = R_THRESHOLD;
          data = 32'(urange(S_TEST, 1, 32'h7FFE));
        end
        default: begin
          address = R_SPILL_CMD;
          data = 32'h1;
        end
      endcase
      what = $sformatf("write of %h to %h with rst_n low for %0d clk periods from %0.3f ns after its address phase",
                       data, address, width, delay);

      // a write that lands before the reset may act until the reset does
      enable_requested = kind == 0;
      spill_expect = kind == 2;
      spl_ready_pct = 0;
      @(posedge hclk);
      #0.5;
      request = ahb_queue(1, address, data);
      @(posedge hclk);
      #(4.0 + delay);
      rst_n = 1'b0;
      #(width * clk_period);
      rst_n = 1'b1;
      while (!request.done)
        @(posedge hclk);
      if (request.resp == AHB_OKAY && kind == 0)
        enable_requested = 1;
      bridge_answers[request.resp]++;
      answer = (request.resp == AHB_OKAY) ? "okay" : "error response";
      $display("%s: %s", what, answer);
      if (refused && request.resp != AHB_ERROR)
        fail($sformatf("%s answered %0d, but its request found the core in reset", what, request.resp));
      wait_clear();

      // the registers the write could have changed, then the rest
      restart = 0;
      reg_read(R_CTRL, value);
      if (value[0] && (request.resp == AHB_ERROR || kind != 0))
        fail($sformatf("%s answered with %s: CTRL reads %h after the core reset", what, answer, value));
      restart |= value[0];
      reg_read(R_THRESHOLD, value);
      if (value != 32'h7FFF && (request.resp == AHB_ERROR || kind != 1 || value != data))
        fail($sformatf("%s answered with %s: THRESHOLD reads %h after the core reset", what, answer, value));
      reg_read(R_STATUS, value);
      if (value[3:0] != 4'h1 && (request.resp == AHB_ERROR || kind != 2))
        fail($sformatf("%s answered with %s: STATUS reads %h after the core reset", what, answer, value));
      restart |= value[3:0] != 4'h1;
      reg_expect(R_SPILL_RANGE, '1, 32'h0, what);
      if (restart) begin
        core_reset_pulse(5);
        wait_clear();
      end
      spl_ready_pct = 100;
      reg_write(R_THRESHOLD, 32'h7FFF);
    endtask

    task automatic write_reset_sweep(int steps);
      bridge_answers = '{0, 0};
      for (int width = 3; width <= 4; width++)
        for (int kind = 0; kind < 3; kind++)
          for (int step = 0; step < steps; step++)
            write_across_core_reset(kind, clk_period * (-1.0 + 7.0 * real'(step) / real'(steps)), width);

      // The request reaches the core side about 10 ns after the address
      // phase, and rst_n stays low until more than 40 ns after it, so each
      // write must answer ERROR and leave every register as the reset did.
      for (int kind = 0; kind < 3; kind++)
        write_across_core_reset(kind, -3.0, 48, 1);
      $display("core register writes met by a core reset: %0d OKAY, %0d ERROR", bridge_answers[0], bridge_answers[1]);
    endtask

    task automatic run_write_reset();
      logic [63:0] seed;
      seed = rnd64(S_TEST);
      power_up(seed, FIELDS_RESET, 0);
      write_reset_sweep(10);
      configure(seed, FIELDS_RESET);
      enable();
      for (int index = 0; index < 16; index++)
        put(model.random_key(20), 20);
      wait_idle();
      check_counts("after the writes met by core resets");
    endtask

    task automatic run_probe_ids();
      logic [63:0] seed;
      seed = rnd64(S_TEST);
      power_up(seed, FIELDS_RESET);
      return_before_probe_left(seed);
    endtask

    // core reset while a response and a probe wait at their ports
    task automatic reset_with_words_waiting(logic [63:0] seed);
      key_c stored [$];
      logic [1023:0] key;
      longint start;
      int length;

      wait_idle();
      flash_delay_min = 0;
      flash_delay_max = 4;
      for (int index = 0; index < 6; index++) begin
        length = random_length(S_TEST);
        key = model.random_key(length);
        put(key, length);
        stored.push_back(new_entry(key, length));
      end
      wait_idle();
      rsp_ready_pct = 0;
      get(model.random_key(12), 12);
      start = cyc;
      while (rsp_valid !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 2000) begin
          fail("bench: no response waiting");
          bench_fail_now();
        end
      end
      prb_ready_pct = 0;
      foreach (stored[index])
        get(stored[index].key, stored[index].length);
      while (prb_valid !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 2000) begin
          fail("bench: no response and probe waiting together");
          bench_fail_now();
        end
      end
      wait_cycles(6);
      restart_core(seed, 4);
      rsp_ready_pct = 100;
      prb_ready_pct = 100;

      // nothing of the dropped commands may follow
      wait_cycles(300);
      foreach (stored[index]) begin
        put(stored[index].key, stored[index].length);
        get(stored[index].key, stored[index].length);
      end
      wait_idle();
      check_counts("after a core reset with a response and a probe waiting");
    endtask

    // command held through a core reset until CTRL.ENABLE
    task automatic reset_before_enable(logic [63:0] seed);
      cmd_c held;
      logic [63:0] restored;
      logic [23:0] fields;
      logic [1023:0] key;

      wait_idle();
      restored = rnd64(S_TEST);
      fields = 24'h05_2B3D;
      fork
        core_reset_then_write(6);
        begin
          @(posedge rst_n);
          model.cfg_seed = restored;
          model.cfg_fields = fields;
          key = model.random_key(20);
          while (model.home_of(key, 20) == home_with(key, 20, '0, FIELDS_RESET))
            key = model.random_key(20);
          held = model.make_cmd(OP_PUT, key, 20);
          issue(held);
        end
      join
      wait_clear();
      configure(restored, fields);
      wait_cycles(40);
      if (first_ready_cycle >= 0 || held.first_cycle >= 0)
        fail("command taken after the core reset before CTRL.ENABLE was set");
      enable();
      wait_done(held, 2000, "command held through the core reset");
      write_expect(R_SEED_LO, ~restored[31:0], AHB_ERROR, "seed low while enabled after the core reset");
      write_expect(R_SEED_HI, ~restored[63:32], AHB_ERROR, "seed high while enabled after the core reset");
      write_expect(R_HASH_FIELDS, {8'd0, FIELDS_RESET}, AHB_ERROR, "HASH_FIELDS while enabled after the core reset");
      reg_expect(R_SEED_LO, '1, restored[31:0], "seed low written while enabled after the core reset");
      reg_expect(R_SEED_HI, '1, restored[63:32], "seed high written while enabled after the core reset");
      reg_expect(R_HASH_FIELDS, '1, {8'd0, fields}, "HASH_FIELDS written while enabled after the core reset");
      get(key, 20);
      for (int index = 0; index < 8; index++) begin
        key = model.random_key(24);
        put(key, 24);
        get(key, 24);
      end
      wait_idle();
      check_counts("after commands held through the core reset");
    endtask

    // core reset with a started fill's first beat waiting at the port
    task automatic reset_before_fill_beat(logic [63:0] seed);
      key_c old_keys [$];
      key_c new_keys [$];
      logic [10:0] mask;
      logic [10:0] value;
      logic [1023:0] key;
      longint start;
      int length;

      wait_idle();
      mask = 11'h7FE;
      value = 11'(urange(S_TEST, 0, 2047)) & mask;
      for (int index = 0; index < 14; index++) begin
        length = random_length(S_TEST);
        key = key_in(length, int'(value) + ((index < 10) ? 0 : 1), -1);
        put(key, length);
        old_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(mask, value, "spill before the fill cut ahead of its first beat");
      reg_write(R_CTRL, 32'h0);
      enable_requested = 0;
      enable_drop_cycle = cyc + 8;
      fil_gap_pct = 0;
      queue_fill(saved_images, 0);
      fill_start(saved_pool);
      start = cyc;
      while (fil_valid !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 200) begin
          fail("bench: the first fill beat was never presented");
          bench_fail_now();
        end
      end
      wait_cycles(60);
      reg_expect(R_STATUS, 32'hF, 32'hB, "STATUS with a fill started while CTRL.ENABLE is 0");
      if (fill_taken != 0)
        fail("fill beat taken while CTRL.ENABLE is 0");
      core_reset_pulse(5);
      flush_fill();
      wait_clear();
      configure(seed, FIELDS_RESET);
      enable();
      foreach (old_keys[index])
        get(old_keys[index].key, old_keys[index].length);
      wait_idle();
      check_counts("after the core reset ahead of the first fill beat");

      // new spill and fill of the range
      for (int index = 0; index < 12; index++) begin
        length = random_length(S_TEST);
        key = key_in(length, int'(value) + index % 2, -1);
        put(key, length);
        new_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(mask, value, "spill after the cancelled fill");
      fil_gap_pct = 20;
      fill(saved_images, saved_pool, 0, "fill after the cancelled fill");
      foreach (new_keys[index])
        get(new_keys[index].key, new_keys[index].length);
      foreach (old_keys[index])
        get(old_keys[index].key, old_keys[index].length);
      wait_idle();
      check_counts("after the fill that followed the cancelled one");
    endtask

    task automatic run_reset_core();
      key_c entry;
      cmd_c c;
      cmd_c first_after;
      logic [31:0] data;
      int resp;
      int length;
      int home;
      logic [1023:0] key;
      logic [10:0] mask;
      logic [10:0] value;
      logic [63:0] seed;
      key_c range_keys [$];
      key_c cut_keys [$];

      seed = rnd64(S_TEST);
      power_up(seed, FIELDS_RESET);
      cmd_gap_pct = 20;
      rsp_ready_pct = 80;
      prb_ready_pct = 80;
      rec_gap_pct = 20;
      flash_delay_min = 150;
      flash_delay_max = 300;
      flash_random_order = 1;
      for (int index = 0; index < 48; index++) begin
        length = random_length(S_TEST);
        key = model.random_key(length);
        put(key, length);
        catalogue.push_back(new_entry(key, length));
      end
      wait_idle();

      // cut in the middle of an 8-beat command with probes outstanding
      for (int index = 0; index < 24; index++) begin
        entry = catalogue[index];
        get(entry.key, entry.length);
      end
      c = model.make_cmd(OP_GET, model.random_key(128), 128);
      cmd_gap_pct = 60;
      issue(c);
      while (!(send_q.size() != 0 && send_q[0] == c && beat_index >= 3))
        @(posedge clk);
      if (flash_pending.size() == 0)
        fail("bench: no probe outstanding when the core reset starts");
      hold_stale_returns = 1;
      #(0.41 * clk_period);
      rst_n = 1'b0;
      repeat (6) @(posedge clk);
      ahb_access(0, R_ID, '0, 3'd2, data, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("core register read during core reset answered %0d, expected ERROR", resp));
      ahb_access(1, R_THRESHOLD, 32'h0055, 3'd2, data, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("core register write during core reset answered %0d, expected ERROR", resp));
      ahb_access(0, R_SENSOR_TRIM, '0, 3'd2, data, resp);
      if (resp != AHB_OKAY || data[5:0] != 6'h20)
        fail($sformatf("sensor register read during core reset answered %0d with %h", resp, data));
      @(posedge clk);
      #(0.53 * clk_period);
      rst_n = 1'b1;
      cmd_gap_pct = 0;

      // clear, then the tail of the cut command in the first ready cycle
      repeat (3) @(posedge hclk);
      reg_read(R_STATUS, data);
      if (cyc - release_cycle < 250 && data[0] !== 1'b0)
        fail("STATUS clear done set during the bucket clear");
      reg_expect(R_THRESHOLD, '1, 32'h7FFF, "THRESHOLD after a write during the core reset");
      configure(seed ^ 64'h5A5A, FIELDS_RESET);
      first_after = model.make_cmd(OP_GET, model.random_key(24), 24);
      issue(first_after);
      enable();
      if (first_ready_cycle - release_cycle < 256)
        fail($sformatf("cmd_ready rose %0d cycles after the core reset", first_ready_cycle - release_cycle));
      wait_done(first_after, 2000, "first command after the core reset");

      // new probes reuse ids of returns held from before the reset
      catalogue.delete();
      for (int index = 0; index < 64; index++) begin
        length = random_length(S_TEST);
        key = model.random_key(length);
        put(key, length);
        catalogue.push_back(new_entry(key, length));
      end
      flash_delay_min = 20;
      flash_delay_max = 60;
      foreach (catalogue[index])
        get(catalogue[index].key, catalogue[index].length);
      wait_idle();
      release_pre_reset();
      hold_stale_returns = 0;
      while (flash_pending.size() != 0 || current_return != null)
        @(posedge clk);
      wait_cycles(20);
      if (reuse_count == 0)
        fail("bench: no probe id of a held record return was reused after the core reset");
      $display("record returns from before the core reset: %0d drained, %0d met a reused id", stale_done, reuse_count);
      check_counts("after the core reset in mid-command");
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_STALE, 32'h1 << IRQ_STALE, "stale returns after the core reset");

      // a real command in the first ready cycle, enable late
      for (int index = 0; index < 8; index++)
        get(catalogue[index].key, catalogue[index].length);
      wait_idle();
      core_reset_then_write(5);
      configure(seed, FIELDS_RESET);
      first_after = model.make_cmd(OP_PUT, model.random_key(40), 40);
      issue(first_after);
      while (cyc - release_cycle < 420)
        @(posedge clk);
      if (rec_ready_cycle < 0 || rec_ready_cycle - release_cycle > 320)
        fail($sformatf("rec_ready not raised after the bucket clear (rose at %0d)", rec_ready_cycle - release_cycle));
      if (first_ready_cycle >= 0)
        fail("cmd_ready rose before CTRL.ENABLE was set");
      enable();
      wait_done(first_after, 2000, "command in the first cycle after the core reset");
      if (first_after.first_cycle != first_ready_cycle)
        fail("the first beat offered after the core reset was not taken in the first ready cycle");
      get(first_after.key, first_after.length);
      wait_idle();
      check_counts("after the core reset while idle");

      // cut in the middle of a fill
      mask = 11'h7FC;
      value = 11'(urange(S_TEST, 0, 2047)) & mask;
      for (int index = 0; index < 22; index++) begin
        home = int'(value) + ((index < 12) ? 0 : urange(S_TEST, 1, 3));
        length = random_length(S_TEST);
        key = key_in(length, home, -1);
        put(key, length);
        cut_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(mask, value, "spill before the fill cut by the core reset");
      fil_gap_pct = 50;
      queue_fill(saved_images, 0);
      fill_start(saved_pool);
      while (fill_taken < 6)
        @(posedge clk);
      #(0.41 * clk_period);
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #(0.53 * clk_period);
      rst_n = 1'b1;
      wait_clear();
      configure(seed, FIELDS_RESET);
      enable();

      // nothing of the cut fill is left, and its tail waits at the port
      if (fil_valid !== 1'b1 || fill_q.size() == 0)
        fail("bench: the tail of the cut fill is not held at the port");
      foreach (cut_keys[index])
        get(cut_keys[index].key, cut_keys[index].length);
      wait_idle();
      check_counts("after the core reset in mid-fill");
      for (int index = 0; index < 12; index++) begin
        home = int'(value) + urange(S_TEST, 0, 3);
        length = random_length(S_TEST);
        key = key_in(length, home, -1);
        put(key, length);
        range_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(mask, value, "spill after the core reset");
      fil_gap_pct = 20;
      fill(saved_images, saved_pool, 0, "fill behind the tail of the cut fill");
      foreach (range_keys[index])
        get(range_keys[index].key, range_keys[index].length);
      foreach (cut_keys[index])
        get(cut_keys[index].key, cut_keys[index].length);
      wait_idle();
      check_counts("after the fill following the core reset");

      same_probe_across_reset(seed);
      reset_with_words_waiting(seed);
      reset_before_enable(seed);
      reset_before_fill_beat(seed);
      reset_under_access(seed);
      return_before_probe_left(seed);
      wait_idle();
      write_reset_sweep(10);
      $display("hash settings written in the first cycle after a core reset: %0d, %0d of them answered ERROR first",
               after_reset_writes, after_reset_refused);
    endtask

    task automatic background_traffic();
      while (!background_stop)
        random_command(0);
    endtask

    // the next access is sampled at the fourth rising edge after the pin
    // rises, the first edge at which a two-flop synchronizer has surely let go
    task automatic ahb_reset_pulse();
      #1.1;
      hresetn = 1'b0;
      repeat (5) @(posedge hclk);
      #0.9;
      hresetn = 1'b1;
      repeat (2) @(posedge hclk);
      #1.0;
    endtask

    task automatic run_reset_side();
      logic [31:0] data;
      logic [31:0] first_code;
      logic [31:0] later_code;
      int first_edges;
      int later_edges;
      int drift;
      int resp;
      int waited;
      key_c entry;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      for (int index = 0; index < 4; index++)
        hot_buckets[index] = urange(S_TEST, 0, BANK_BUCKETS - 1);
      cmd_gap_pct = 30;
      rsp_ready_pct = 80;
      prb_ready_pct = 80;
      flash_delay_min = 2;
      flash_delay_max = 30;
      flash_random_order = 1;
      background_stop = 0;
      fork
        background_traffic();
      join_none

      // AHB reset with a core read in flight, then a read in the first cycle
      reg_write(R_THRESHOLD, 32'h1234);
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_STALE);
      inject_stale(0);
      expect_irq_line(1'b1, 400, "stale interrupt before the AHB reset");
      fork
        ahb_access(0, R_OCCUPANCY, '0, 3'd2, data, resp);
        begin
          repeat (3) @(posedge hclk);
          ahb_reset_pulse();
        end
      join
      if (resp != AHB_DROPPED)
        fail("bench: the read meant to be cut by the AHB reset completed first");
      reg_expect(R_THRESHOLD, '1, 32'h1234, "first read after the AHB reset");
      expect_irq_line(1'b1, 8, "interrupt after the AHB reset");
      reg_expect(R_CTRL, '1, 32'h1, "CTRL kept through the AHB reset");
      reg_expect(R_SEED_LO, '1, model.cfg_seed[31:0], "seed kept through the AHB reset");
      reg_expect(R_IRQ_ENABLE, '1, 32'h1 << IRQ_STALE, "IRQ_ENABLE kept through the AHB reset");

      // a write in flight
      fork
        ahb_access(1, R_THRESHOLD, 32'h0777, 3'd2, data, resp);
        begin
          repeat (2) @(posedge hclk);
          ahb_reset_pulse();
        end
      join
      reg_read(R_THRESHOLD, data);
      if (data != 32'h1234 && data != 32'h0777)
        fail($sformatf("THRESHOLD reads %h after a write cut by the AHB reset", data));
      reg_expect(R_ID, '1, ID_VALUE, "ID after a write cut by the AHB reset");
      repeat (2) @(posedge hclk);
      ahb_reset_pulse();
      reg_expect(R_SENSOR_TRIM, '1, 32'h20, "sensor register in the first cycle after the AHB reset");
      if (ahb_waits_last != 0)
        fail("sensor register read after the AHB reset took wait states");
      repeat (2) @(posedge hclk);
      ahb_reset_pulse();
      reg_write(R_IRQ_ENABLE, 32'h7F);
      reg_expect(R_IRQ_ENABLE, '1, 32'h7F, "write in the first cycle after the AHB reset");
      clear_irq(32'h7F);

      // hash settings across the AHB reset, which keeps CTRL.ENABLE
      fork
        ahb_access(1, R_SEED_HI, ~model.cfg_seed[63:32], 3'd2, data, resp);
        begin
          repeat (2) @(posedge hclk);
          ahb_reset_pulse();
        end
      join
      reg_expect(R_SEED_HI, '1, model.cfg_seed[63:32], "seed high after a write cut by the AHB reset");
      repeat (2) @(posedge hclk);
      ahb_reset_pulse();
      write_expect(R_HASH_FIELDS, {8'd0, ~model.cfg_fields}, AHB_ERROR, "HASH_FIELDS in the first cycle after the AHB reset");
      reg_expect(R_HASH_FIELDS, '1, {8'd0, model.cfg_fields & 24'h3F3F3F}, "HASH_FIELDS after a write refused after the AHB reset");
      reg_write(R_IRQ_ENABLE, 32'h0);
      reg_write(R_THRESHOLD, 32'h7FFF);

      // sensor reset
      reg_write(R_SENSOR_TRIM, 32'h15);
      waited = sns_edges;
      read_code(data);
      while (!(data[31] && data[5:0] == 6'h15) && sns_edges - waited <= 20)
        read_code(data);
      if (!(data[31] && data[5:0] == 6'h15))
        fail($sformatf("SENSOR_CODE shows %h, trim 15 not reached in 20 sensor periods", data));
      first_code = data;
      first_edges = sns_edges;
      repeat (10) @(posedge sns_clk);
      read_code(later_code);
      later_edges = sns_edges;
      drift = (int'(later_code[11:6]) - int'(first_code[11:6]) - (later_edges - first_edges)) % 64;
      if (drift < 0)
        drift += 64;
      if (drift > 8 && drift < 56)
        fail($sformatf("SENSOR_CODE count moved %0d against %0d sensor periods", int'(later_code[11:6]) - int'(first_code[11:6]),
                       later_edges - first_edges));
      if (later_code[30:12] != 0)
        fail($sformatf("SENSOR_CODE reserved bits set: %h", later_code));

      @(posedge sns_clk);
      #6.3;
      sns_rst_n = 1'b0;
      while (sns_low_edges < 3)
        @(posedge sns_clk);
      repeat (6) @(posedge hclk);
      ahb_access(0, R_SENSOR_CODE, '0, 3'd2, data, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("SENSOR_CODE read during the sensor reset answered %0d, expected ERROR", resp));
      ahb_access(1, R_SENSOR_TRIM, 32'h3F, 3'd2, data, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("SENSOR_TRIM write during the sensor reset answered %0d, expected ERROR", resp));
      repeat (2) @(posedge sns_clk);
      #8.9;
      sns_rst_n = 1'b1;
      repeat (3) @(posedge sns_clk);
      reg_read(R_SENSOR_TRIM, data);
      if (data[5:0] !== 6'h20)
        fail($sformatf("SENSOR_TRIM reads %h after the sensor reset, expected 20", data));
      waited = sns_edges;
      read_code(data);
      while (!data[31] && sns_edges - waited <= 12)
        read_code(data);
      if (!data[31])
        fail("no valid SENSOR_CODE within 12 sensor periods of the sensor reset");
      else if (data[5:0] !== 6'h20)
        fail($sformatf("first code after the sensor reset shows trim %h, expected 20", data[5:0]));
      reg_write(R_SENSOR_TRIM, 32'h2A);
      waited = sns_edges;
      read_code(data);
      while (!(data[31] && data[5:0] == 6'h2A) && sns_edges - waited <= 20)
        read_code(data);
      if (!(data[31] && data[5:0] == 6'h2A))
        fail("trim 2A not seen in SENSOR_CODE within 20 sensor periods");

      background_stop = 1;
      wait_cycles(50);
      wait_idle();
      check_counts("after the AHB and sensor resets");

      // accesses in the first edges after each reset ends
      release_sweep();
    endtask

    function automatic bit row_empty(int row);
      for (int bank = 0; bank < 8; bank++)
        if (!model.bucket_empty(bank * 256 + row))
          return 0;
      return 1;
    endfunction

    // one bucket row in every bank
    task automatic every_bank();
      key_c lone [$];
      key_c alike [$];
      int words [$];
      int row;
      int twin;
      int home;
      int node;
      int address;
      int ready_before;
      int sig;
      int length;
      logic [1023:0] key;

      row = urange(S_TEST, 0, 255);
      while (!row_empty(row))
        row = urange(S_TEST, 0, 255);
      twin = urange(S_TEST, 0, 255);
      while (twin == row || !row_empty(twin))
        twin = urange(S_TEST, 0, 255);
      for (int bank = 0; bank < 8; bank++) begin
        home = bank * 256 + row;
        for (int slot = 0; slot < 8; slot++) begin
          length = urange(S_TEST, 4, 40);
          key = lone_key(length, home);
          put(key, length);
          lone.push_back(new_entry(key, length));
        end
        home = bank * 256 + twin;
        sig = urange(S_KEY, 0, 16383);
        words.delete();
        for (int count = 0; count < 8; count++)
          words.push_back(count);
        words.shuffle();
        foreach (words[slot]) begin
          length = (words[slot] == 0) ? 4 : 4 * words[slot] + urange(S_TEST, 1, 4);
          key = key_in(length, home, sig);
          put(key, length);
          alike.push_back(new_entry(key, length));
        end
      end
      wait_idle();
      lone.shuffle();
      foreach (lone[index])
        get(lone[index].key, lone[index].length);
      alike.shuffle();
      foreach (alike[index]) begin
        get(alike[index].key, alike[index].length);
        key = key_in(alike[index].length, model.home_of(alike[index].key, alike[index].length),
                     model.sig_of(alike[index].key, alike[index].length));
        get(key, alike[index].length);
      end
      wait_idle();
      check_counts("with a full bucket in every bank");

      // nine puts into each full bucket, the first and the ninth appending
      for (int bank = 0; bank < 8; bank++)
        for (int count = 0; count < 9; count++) begin
          length = urange(S_TEST, 4, 40);
          put(lone_key(length, bank * 256 + row), length);
        end
      wait_idle();
      check_counts("after nine puts into each full bucket");

      // pool lookups behind a stalled probe port
      ready_before = prb_ready_pct;
      prb_ready_pct = 0;
      for (int bank = 0; bank < 8; bank++) begin
        node = model.chain_node(bank * 256 + row, 1);
        address = int'(model.pointers[node][0][29:0]);
        get(model.flash_key[address], model.flash_length[address]);
      end
      wait_cycles(200);
      prb_ready_pct = ready_before;
      wait_idle();
      for (int bank = 0; bank < 8; bank++) begin
        if (model.chain_length(bank * 256 + row) != 3)
          fail("bench: nine puts did not make a chain of two pool buckets");
        get_chain(bank * 256 + row);
      end
      wait_idle();
      spill(11'h0FF, 11'(row), "image of one bucket row of every bank");
      fill(saved_images, saved_pool, 0, "fill of one bucket row of every bank");
      for (int bank = 0; bank < 8; bank++)
        get_chain(bank * 256 + row);
      wait_idle();
      check_counts("after the bucket row of every bank");
    endtask

    // tail pool bucket emptied while other chains allocate
    task automatic tail_unlink_race();
      int home;
      int others [4];
      key_c tail;
      key_c added [$];
      logic [1023:0] key;
      int length;

      flash_delay_min = 0;
      flash_delay_max = 0;
      rec_gap_pct = 0;
      prb_ready_pct = 100;
      rsp_ready_pct = 100;
      for (int round = 0; round < 8; round++) begin
        home = model.free_bucket_outside('0, '0);
        for (int count = 0; count < 9; count++) begin
          length = urange(S_TEST, 4, 40);
          key = lone_key(length, home);
          put(key, length);
          tail = new_entry(key, length);
        end
        foreach (others[index]) begin
          others[index] = model.free_bucket_outside('0, '0);
          for (int count = 0; count < 8; count++) begin
            length = urange(S_TEST, 4, 40);
            put(lone_key(length, others[index]), length);
          end
        end
        wait_idle();
        delete_key(tail.key, tail.length);
        wait_cycles(4 * round);
        added.delete();
        foreach (others[index]) begin
          length = urange(S_TEST, 4, 40);
          key = lone_key(length, others[index]);
          put(key, length);
          added.push_back(new_entry(key, length));
        end
        wait_idle();
        check_counts($sformatf("after the tail unlink of round %0d", round));
        if (model.chain_length(home) != 1)
          fail("bench: the emptied tail is still in the model chain");
        foreach (added[index])
          get(key_in(added[index].length, home, model.sig_of(added[index].key, added[index].length)),
              added[index].length);
        get_chain(home);
        foreach (others[index])
          get_chain(others[index]);
        wait_idle();
      end
    endtask

    // older command of a bucket retiring on the newer one's compare
    // A response that enters an empty port retires its command at the edge that
    // loads it, and a command is compared three edges after its last beat.
    task automatic retire_on_compare();
      cmd_c first;
      cmd_c second;
      key_c pair [3];
      int base;
      int offset;
      int exact;
      logic [1023:0] key;

      shape_fast();
      send_depth = 4;
      base = model.free_bucket_outside('0, '0);
      key = lone_key(8, base);
      put(key, 8);
      pair[0] = new_entry(key, 8);
      pair[1] = new_entry(lone_key(8, base), 8);
      pair[2] = new_entry(lone_key(24, base), 24);
      wait_idle();
      exact = 0;
      for (int round = 0; round < 2; round++)
        for (int gap = 0; gap < 16; gap++) begin
          wait_idle();
          wait_cycles(4);
          first = model.make_cmd(OP_GET, pair[1 - round].key, pair[1 - round].length);
          issue(first);
          while (!first.all_sent)
            @(posedge clk);
          wait_cycles(gap);
          second = model.make_cmd((gap % 3 == 0) ? OP_PUT : OP_GET, pair[1 + gap % 2].key, pair[1 + gap % 2].length);
          issue(second);
          wait_done(first, 600, "older command retiring on the compare cycle");
          wait_done(second, 600, "newer command compared on the retire cycle");
          offset = int'(first.shown_cycle - 1 - second.last_cycle);
          if (offset == 3)
            exact++;
          if (second.op == OP_PUT) begin
            delete_key(pair[1 + gap % 2].key, pair[1 + gap % 2].length);
            wait_idle();
          end
        end
      $display("older command retired in the compare cycle of the newer one in %0d pairs", exact);
      if (exact == 0)
        fail("bench: no pair retired the older command in the compare cycle of the newer one");
    endtask

    // relocate arriving after a newer put of its key
    task automatic late_relocate();
      cmd_c first;
      cmd_c mover;
      logic [1023:0] key;
      int length;

      for (int round = 0; round < 6; round++) begin
        length = urange(S_TEST, 4, 128);
        key = model.random_key(length);
        first = model.make_cmd(OP_PUT, key, length);
        issue(first);
        if (round % 2 == 0)
          wait_idle();
        put(key, length);
        mover = model.make_cmd(OP_RELOCATE, key, length);
        mover.expected = first.address;
        issue(mover);
        if (mover.exp_status != ST_STALE)
          fail("bench: a relocate behind a newer put is not expected stale");
        get(key, length);
      end
      wait_idle();
    endtask

    // chains, false matches, same-bucket traffic
    task automatic run_chains();
      key_c chain [$];
      key_c others [$];
      key_c entry;
      cmd_c first;
      cmd_c second;
      logic [1023:0] key;
      int home;
      int length;
      int base;
      int sig;

      power_up(rnd64(S_TEST), 24'h10_283E);
      cmd_gap_pct = 10;
      rsp_ready_pct = 85;
      prb_ready_pct = 85;
      rec_gap_pct = 15;
      flash_delay_min = 0;
      flash_delay_max = 30;
      flash_random_order = 1;

      // one bank bucket with four pool buckets and look-alike keys
      home = model.free_bucket_outside('0, '0);
      for (int index = 0; index < 35; index++) begin
        if (index == 9 || index == 17 || index == 26) begin
          base = index - 8;
          length = chain[base].length;
          key = key_in(length, home, model.sig_of(chain[base].key, length));
        end else if (index == 12 || index == 30) begin
          base = index - 8;
          length = (chain[base].length % 4 != 0) ? chain[base].length + 1 : chain[base].length - 1;
          key = key_in(length, home, model.sig_of(chain[base].key, chain[base].length));
        end else if (index == 20) begin
          length = chain[3].length + 4;
          key = key_in(length, home, model.sig_of(chain[3].key, chain[3].length));
        end else begin
          length = urange(S_TEST, 5, 64);
          if (length % 4 == 0)
            length++;
          key = key_in(length, home, -1);
        end
        put(key, length);
        chain.push_back(new_entry(key, length));
      end
      wait_idle();
      if (model.chain_length(home) != 5)
        fail("bench: the chain has not four pool buckets");
      check_counts("after building a chain");
      chain.shuffle();
      foreach (chain[index])
        get(chain[index].key, chain[index].length);
      for (int index = 0; index < 10; index++) begin
        entry = chain[urange(S_TEST, 0, chain.size() - 1)];
        key = key_in(entry.length, home, model.sig_of(entry.key, entry.length));
        get(key, entry.length);
      end
      wait_idle();

      // one signature with every word count in a bucket, then more in the pool
      base = model.free_bucket_outside('0, '0);
      sig = urange(S_KEY, 0, 16383);
      others.delete();
      for (int index = 0; index < 18; index++) begin
        length = (index < 8) ? 4 * index + urange(S_TEST, 1, 4) : urange(S_TEST, 4, 32);
        if (length < 4)
          length = 4;
        key = key_in(length, base, sig);
        put(key, length);
        others.push_back(new_entry(key, length));
      end
      wait_idle();
      others.shuffle();
      foreach (others[index]) begin
        get(others[index].key, others[index].length);
        get(key_in(others[index].length, base, sig), others[index].length);
      end
      wait_idle();
      others.delete();

      // same key and same bucket back to back
      for (int round = 0; round < 6; round++) begin
        entry = chain[round];
        put(entry.key, entry.length);
        get(chain[round + 10].key, chain[round + 10].length);
        get(entry.key, entry.length);
        relocate(entry.key, entry.length, 1);
        get(entry.key, entry.length);
        delete_key(entry.key, entry.length);
        get(chain[round + 20].key, chain[round + 20].length);
        get(entry.key, entry.length);
        relocate(entry.key, entry.length, 1);
        put(entry.key, entry.length);
        relocate(entry.key, entry.length, 2);
      end
      wait_idle();

      // an older command of the bucket retiring as a newer one is compared
      base = model.free_bucket_outside('0, '0);
      key = key_in(8, base, -1);
      put(key, 8);
      others.push_back(new_entry(key, 8));
      others.push_back(new_entry(key_in(8, base, -1), 8));
      others.push_back(new_entry(key_in(20, base, -1), 20));
      wait_idle();
      cmd_gap_pct = 0;
      for (int gap = 0; gap < 24; gap++) begin
        first = model.make_cmd(OP_GET, others[gap % 2].key, others[gap % 2].length);
        issue(first);
        while (!first.all_sent)
          @(posedge clk);
        wait_cycles(gap / 2);
        second = model.make_cmd((gap % 3 == 0) ? OP_PUT : OP_GET, others[(gap / 2) % 3].key, others[(gap / 2) % 3].length);
        issue(second);
        wait_done(first, 600, "same-bucket pair, older command");
        wait_done(second, 600, "same-bucket pair, newer command");
      end
      for (int hold = 0; hold < 14; hold++) begin
        rsp_ready_pct = 0;
        first = model.make_cmd(OP_GET, others[hold % 3].key, others[hold % 3].length);
        second = model.make_cmd(OP_GET, others[(hold + 1) % 3].key, others[(hold + 1) % 3].length);
        issue(first);
        issue(second);
        while (!second.all_sent)
          @(posedge clk);
        wait_cycles(hold);
        rsp_ready_pct = 100;
        wait_done(first, 600, "same-bucket pair behind a stalled response");
        wait_done(second, 600, "same-bucket pair behind a stalled response");
      end
      cmd_gap_pct = 10;
      rsp_ready_pct = 85;

      // deletes that empty pool buckets
      base = model.free_bucket_outside('0, '0);
      for (int index = 0; index < 27; index++) begin
        length = urange(S_TEST, 4, 48);
        put(key_in(length, base, -1), length);
      end
      wait_idle();
      check_counts("after a chain of three pool buckets");
      delete_node_keys(model.chain_node(base, 1));
      wait_idle();
      if (model.chain_length(base) != 3)
        fail("bench: the emptied pool bucket is still in the model chain");
      check_counts("after emptying the middle pool bucket");
      get_chain(base);
      for (int index = 0; index < 6; index++) begin
        length = urange(S_TEST, 4, 48);
        put(key_in(length, base, -1), length);
      end
      wait_idle();
      check_counts("after refilling the chain");
      delete_node_keys(model.chain_node(base, 3));
      wait_idle();
      check_counts("after emptying the tail pool bucket");
      spill(11'h7FF, 11'(base), "image of a chain with unlinked buckets");
      fill(saved_images, saved_pool, 0, "fill of the chain");
      get_chain(base);
      get_chain(home);
      wait_idle();

      // relocate with the right and a stale expected address
      for (int index = 0; index < 8; index++) begin
        entry = chain[urange(S_TEST, 0, chain.size() - 1)];
        relocate(entry.key, entry.length, (index % 2) ? 2 : 1);
        get(entry.key, entry.length);
      end
      relocate(model.random_key(30), 30, 1);
      wait_idle();
      late_relocate();
      every_bank();
      tail_unlink_race();
      retire_on_compare();
      check_counts("after the chain run");
    endtask

    task automatic window_stream(logic [10:0] mask, logic [10:0] value, ref cmd_c window_cmds [$]);
      cmd_c c;
      int home;
      int sig;
      logic [1023:0] key;
      while (window_open) begin
        home = urange(S_TEST, 0, BANK_BUCKETS - 1);
        while (!in_range(home, mask, value))
          home = urange(S_TEST, 0, BANK_BUCKETS - 1);
        sig = urange(S_KEY, 0, 16383);
        while (model.sig_used(home, sig) || window_sigs.exists(home * 16384 + sig))
          sig = urange(S_KEY, 0, 16383);
        window_sigs[home * 16384 + sig] = 1;
        key = key_in(8, home, sig);
        c = model.make_cmd(OP_PUT, key, 8);
        c.deferred = 1;
        issue(c);
        window_cmds.push_back(c);
        catalogue.push_back(new_entry(key, 8));
      end
    endtask

    // split masks with keys sharing bank buckets
    task automatic shared_bucket_ranges();
      key_c spilled_keys [$];
      key_c other_keys [$];
      logic [10:0] mask;
      logic [10:0] value;
      logic [1023:0] key;
      cmd_c c;
      int homes [$];
      int home;
      int length;

      for (int round = 0; round < 2; round++) begin
        mask = (round == 0) ? 11'h505 : 11'h0F3;
        value = 11'(urange(S_TEST, 0, 2047)) & mask;
        spilled_keys.delete();
        other_keys.delete();
        homes.delete();
        for (int count = 0; count < 3; count++) begin
          home = urange(S_TEST, 0, 2047);
          while (!in_range(home, mask, value))
            home = urange(S_TEST, 0, 2047);
          homes.push_back(home);
          homes.push_back(int'(11'(home) ^ (mask & ~(mask - 11'd1))));
        end
        foreach (homes[index])
          for (int count = 0; count < 11; count++) begin
            length = random_length(S_TEST);
            key = key_in(length, homes[index], -1);
            put(key, length);
            if (in_range(homes[index], mask, value))
              spilled_keys.push_back(new_entry(key, length));
            else
              other_keys.push_back(new_entry(key, length));
          end
        wait_idle();
        spill(mask, value, $sformatf("spill of a range with mask %h", mask));
        foreach (spilled_keys[index]) begin
          c = model.make_cmd(OP_GET, spilled_keys[index].key, spilled_keys[index].length);
          issue(c);
          if (c.exp_status != ST_SPILLED)
            fail("bench: a key of a spilled bucket is not expected spilled");
        end
        foreach (other_keys[index])
          get(other_keys[index].key, other_keys[index].length);
        wait_idle();
        fill(saved_images, saved_pool, urange(S_TEST, 0, 2), $sformatf("fill of a range with mask %h", mask));
        foreach (spilled_keys[index])
          get(spilled_keys[index].key, spilled_keys[index].length);
        foreach (other_keys[index])
          get(other_keys[index].key, other_keys[index].length);
        wait_idle();
        check_counts($sformatf("after the range with mask %h", mask));
      end
    endtask

    // Every round starts on an hclk edge a whole number of clk periods after
    // the first round's, so that both clocks stand at the same phase and the
    // spill command crosses to clk over the same edges. Only then does the
    // mark fall on the same cycle in every round. At 1.0 ns every hclk edge
    // qualifies, at 0.9375 ns every fifteenth.
    longint sweep_start_fs = -1;

    task automatic hclk_edge_at_sweep_phase();
      longint now_fs;
      for (int edges = 0; edges < 64; edges++) begin
        @(posedge hclk);
        now_fs = longint'($realtime * 1.0e6);
        if (sweep_start_fs < 0)
          sweep_start_fs = now_fs;
        if ((now_fs - sweep_start_fs) % clk_period_fs == 0)
          return;
      end
      fail($sformatf("bench: no hclk edge within 64 at the phase of the first mark sweep round (clk period %0d fs)",
                     clk_period_fs));
      bench_fail_now();
    endtask

    // The stream starts a cycle later in each round and checks a range every
    // cycle until the tracker is full. Single puts, alone in their range, are
    // then checked on the cycles around the last check before the mark.
    task automatic mark_sweep();
      cmd_c window_cmds [$];
      cmd_c single;
      logic [10:0] mask;
      logic [10:0] value;
      longint edge_zero;
      int normal;
      int spilled;
      int served_check;
      int spilled_check;
      int mark_check;
      int check;
      int lead;
      int home;
      bit seen_spilled;
      bit met_mark;
      bit met_next;

      mask = 11'h7E0;
      value = 11'(urange(S_TEST, 0, 2047)) & mask;
      rsp_ready_pct = 100;
      prb_ready_pct = 100;
      spl_ready_pct = 100;
      mark_check = -1;
      for (int round = 0; round < 4; round++) begin
        wait_idle();
        window_cmds.delete();
        window_sigs.delete();
        cmd_gap_pct = 0;
        reg_write(R_SPILL_RANGE, {5'd0, value, 5'd0, mask});
        hclk_edge_at_sweep_phase();
        edge_zero = cyc;
        fork
          begin
            wait_cycles(round);
            window_open = 1;
            window_stream(mask, value, window_cmds);
          end
          begin
            wait_cycles(8);
            spill_capture.delete();
            spill_expect = 1;
            reg_write(R_SPILL_CMD, 32'h1);
            model.range_spilled = 1;
            model.range_mask = mask;
            model.range_value = value;
            wait_cycles(10);
            window_open = 0;
          end
        join
        spill_finish($sformatf("spill of mark sweep round %0d", round));
        seen_spilled = 0;
        normal = 0;
        spilled = 0;
        served_check = -1;
        spilled_check = -1;
        foreach (window_cmds[index]) begin
          if (window_cmds[index].status_seen == ST_SPILLED) begin
            if (!seen_spilled)
              spilled_check = int'(window_cmds[index].last_cycle - edge_zero) + 2;
            seen_spilled = 1;
            spilled++;
          end else begin
            normal++;
            served_check = int'(window_cmds[index].last_cycle - edge_zero) + 2;
            if (seen_spilled)
              fail($sformatf("command %0d of the mark sweep served after a younger one was answered spilled",
                             window_cmds[index].serial));
          end
        end
        $display("mark sweep round %0d: %0d served, %0d spilled, last check before the mark at %0d, next at %0d",
                 round, normal, spilled, served_check, spilled_check);
        if (normal == 0 || spilled == 0)
          fail("bench: the mark sweep window did not straddle the mark");
        else if (spilled_check - served_check != 1)
          fail("bench: the range checks of the mark sweep were not one cycle apart at the mark");
        if (mark_check < 0)
          mark_check = served_check;
        else if (served_check != mark_check)
          fail($sformatf("bench: the last check before the mark was at %0d in mark sweep round %0d and at %0d in round 0",
                         served_check, round, mark_check));
        fill(saved_images, saved_pool, 0, $sformatf("fill of mark sweep round %0d", round));
      end

      // single puts alone in a one-bucket range
      home = model.free_bucket_outside('0, '0);
      lead = -1;
      met_mark = 0;
      met_next = 0;
      for (int round = 0; round < 6; round++) begin
        wait_idle();
        reg_write(R_SPILL_RANGE, {5'd0, 11'(home), 5'd0, 11'h7FF});
        hclk_edge_at_sweep_phase();
        edge_zero = cyc;
        fork
          begin
            wait_cycles((round == 0) ? 0 : mark_check - lead + round - 2);
            single = model.make_cmd(OP_PUT, lone_key(8, home), 8);
            single.deferred = 1;
            issue(single);
          end
          begin
            wait_cycles(8);
            spill_capture.delete();
            spill_expect = 1;
            reg_write(R_SPILL_CMD, 32'h1);
            model.range_spilled = 1;
            model.range_mask = 11'h7FF;
            model.range_value = 11'(home);
          end
        join
        spill_finish($sformatf("spill of single put round %0d", round));
        check = int'(single.last_cycle - edge_zero) + 2;
        if (round == 0)
          lead = check;
        $display("single put checked at %0d, mark after %0d: %s", check, mark_check, status_name(single.status_seen));
        if ((single.status_seen == ST_SPILLED) != (check > mark_check))
          fail($sformatf("single put checked at %0d answered %s, against the mark after %0d", check,
                         status_name(single.status_seen), mark_check));
        met_mark |= check == mark_check;
        met_next |= check == mark_check + 1;
        fill(saved_images, saved_pool, 0, $sformatf("fill of single put round %0d", round));
      end
      if (!met_mark || !met_next)
        fail("bench: no single put was checked in the cycles on both sides of the mark");
      cmd_gap_pct = 10;
      check_counts("after the mark sweep");
    endtask

    task automatic run_spill();
      key_c range_keys [$];
      key_c entry;
      cmd_c window_cmds [$];
      cmd_c c;
      logic [1023:0] key;
      logic [10:0] mask;
      logic [10:0] value;
      logic [31:0] data;
      logic [129:0] images [$];
      int length;
      int home;
      int normal;
      int spilled;
      bit seen_spilled;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      cmd_gap_pct = 10;
      rsp_ready_pct = 85;
      prb_ready_pct = 85;
      spl_ready_pct = 60;
      rec_gap_pct = 10;
      fil_gap_pct = 30;
      flash_delay_min = 0;
      flash_delay_max = 20;
      flash_random_order = 1;

      mask = 11'h7F8;
      value = 11'(urange(S_TEST, 0, 2047)) & mask;
      for (int index = 0; index < 38; index++) begin
        home = int'(value) + ((index < 14) ? 1 : (index < 34) ? 3 : (index < 37) ? 4 : 6);
        length = random_length(S_TEST);
        put(key_in(length, home, -1), length);
      end
      for (int index = 0; index < 100; index++) begin
        length = random_length(S_TEST);
        key = model.random_key(length);
        if (in_range(model.home_of(key, length), 11'h700, value & 11'h700))
          continue;
        put(key, length);
        catalogue.push_back(new_entry(key, length));
      end
      wait_idle();
      check_counts("before the spills");

      for (int round = 0; round < 4; round++) begin
        if (round == 2)
          mask = 11'h700;
        window_cmds.delete();
        window_sigs.delete();

        // commands stream into the range while it is marked
        cmd_gap_pct = 0;
        window_open = 1;
        fork
          window_stream(mask, value, window_cmds);
          begin
            wait_cycles(10 + 7 * round);
            spill_start(mask, value);
            wait_cycles(40);
            window_open = 0;
          end
        join
        for (int index = 0; index < 6; index++) begin
          c = model.make_cmd(OP_GET, window_cmds[index].key, 8);
          issue(c);
          if (c.exp_status != ST_SPILLED)
            fail("bench: command after the mark not expected spilled");
        end
        cmd_gap_pct = 10;
        spill_finish($sformatf("spill round %0d", round));

        seen_spilled = 0;
        normal = 0;
        spilled = 0;
        foreach (window_cmds[index]) begin
          if (window_cmds[index].status_seen == ST_SPILLED) begin
            seen_spilled = 1;
            spilled++;
          end else begin
            normal++;
            if (seen_spilled)
              fail($sformatf("command %0d of the spill window served after a younger one was answered spilled",
                             window_cmds[index].serial));
          end
        end
        $display("spill round %0d: %0d window commands served, %0d answered spilled", round, normal, spilled);
        if (normal == 0 || spilled == 0)
          fail("bench: the spill window did not straddle the mark");

        // a second spill while one is spilled
        reg_write(R_SPILL_CMD, 32'h1);
        wait_irq(IRQ_CMD_ERROR, 2000, data);
        clear_irq(32'h1 << IRQ_CMD_ERROR);
        reg_expect(R_SPILL_RESULT, 32'h0FFF_FFFF, {4'd0, 12'(saved_count), 8'd0, 8'(saved_pool)},
                   "SPILL_RESULT after a refused spill");

        // fill, with commands to the range held while it runs
        images = saved_images;
        fill_hold = 1;
        queue_fill(images, (round % 2) ? urange(S_TEST, 1, 5) : 0);
        fill_start(saved_pool);
        reg_expect(R_STATUS, 32'hF, 32'hB, "STATUS during a fill");
        for (int index = 0; index < 6; index++) begin
          c = model.make_cmd(OP_GET, window_cmds[index].key, 8);
          issue(c);
        end
        wait_idle();
        fill_hold = 0;
        fill_finish(images, $sformatf("fill round %0d", round));
        foreach (catalogue[index])
          if (in_range(model.home_of(catalogue[index].key, catalogue[index].length), mask, value))
            get(catalogue[index].key, catalogue[index].length);
        for (int index = 0; index < 8; index++)
          get_chain(int'(value) + index);
        wait_idle();
        check_counts($sformatf("after spill and fill round %0d", round));
        mask = 11'h7F8;
      end

      // fill with no range spilled
      fill_window = 1;
      fill_refuse_expect = 1;
      reg_write(R_SPILL_CMD, {16'd0, 8'd1, 8'h02});
      wait_irq(IRQ_CMD_ERROR, 2000, data);
      clear_irq(32'h1 << IRQ_CMD_ERROR);
      wait_cycles(50);
      fill_window = 0;
      fill_refuse_expect = 0;

      // fill that needs more pool buckets than it reserved
      home = model.free_bucket_outside('0, '0);
      for (int index = 0; index < 11; index++) begin
        length = random_length(S_TEST);
        key = key_in(length, home, -1);
        put(key, length);
        range_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(11'h7FF, 11'(home), "spill of a one-bucket range");
      queue_fill(saved_images, 0);
      fill_start(0);
      wait_irq(IRQ_FILL_ERROR, 4000, data);
      clear_irq(32'h1 << IRQ_FILL_ERROR);
      flush_fill();
      fill_window = 0;
      model.reserved_nodes = 0;
      reg_expect(R_STATUS, 32'hE, 32'h2, "STATUS after a fill error");
      get(range_keys[0].key, range_keys[0].length);
      wait_idle();

      // a spill command while the fill runs
      fill_hold = 1;
      queue_fill(saved_images, 0);
      fill_start(saved_pool);
      reg_write(R_SPILL_CMD, 32'h1);
      wait_irq(IRQ_CMD_ERROR, 2000, data);
      clear_irq(32'h1 << IRQ_CMD_ERROR);
      reg_expect(R_STATUS, 32'hF, 32'hB, "STATUS after a spill command during a fill");
      fill_hold = 0;
      fill_finish(saved_images, "fill after the fill error");
      foreach (range_keys[index])
        get(range_keys[index].key, range_keys[index].length);
      wait_idle();

      shared_bucket_ranges();
      mark_sweep();
      check_counts("after the spill run");
    endtask

    // pool exhaustion
    task automatic run_pool();
      int targets [$];
      int addresses [$];
      int node;
      key_c range_keys [$];
      logic [1023:0] key;
      logic [10:0] mask;
      logic [10:0] value;
      logic [31:0] data;
      cmd_c c;
      int length;
      int home;
      int full_home;
      int round;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      cmd_gap_pct = 5;
      rsp_ready_pct = 90;
      prb_ready_pct = 90;
      rec_gap_pct = 5;
      flash_delay_min = 0;
      flash_delay_max = 12;
      flash_random_order = 1;
      send_depth = 8;
      mask = 11'h7FC;
      value = 11'(urange(S_TEST, 0, 2047)) & mask;

      // threshold interrupt
      reg_write(R_THRESHOLD, 32'd200);
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_THRESHOLD);
      while (model.slot_count < 199) begin
        length = urange(S_TEST, 4, 16);
        key = model.random_key(length);
        if (!in_range(model.home_of(key, length), mask, value))
          put(key, length);
      end
      wait_idle();
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_THRESHOLD, 32'h0, "THRESHOLD below the limit");
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high below the threshold");
      put(key_in(8, model.free_bucket_outside(mask, value), -1), 8);
      wait_idle();
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_THRESHOLD, 32'h1 << IRQ_THRESHOLD, "THRESHOLD at the limit");
      expect_irq_line(1'b1, 12, "threshold interrupt");
      clear_irq(32'h1 << IRQ_THRESHOLD);
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_THRESHOLD, 32'h1 << IRQ_THRESHOLD, "THRESHOLD while still at the limit");
      reg_write(R_THRESHOLD, 32'h7FFF);
      clear_irq(32'h1 << IRQ_THRESHOLD);
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_THRESHOLD, 32'h0, "THRESHOLD cleared");
      expect_irq_line(1'b0, 12, "threshold interrupt cleared");
      reg_write(R_IRQ_ENABLE, 32'h0);

      // a range with eight pool buckets, spilled
      for (int index = 0; index < 96; index++) begin
        home = int'(value) + index / 24;
        length = urange(S_TEST, 4, 16);
        key = key_in(length, home, -1);
        put(key, length);
        range_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      check_counts("with the range built");
      spill(mask, value, "spill of the range held for the refused fill");
      if (saved_pool < 8)
        fail($sformatf("bench: the range holds only %0d pool buckets", saved_pool));

      // every pool bucket taken
      for (int index = 0; index < 40; index++)
        targets.push_back(model.free_bucket_outside(mask, value));
      round = 0;
      while (model.free_nodes.size() - model.reserved_nodes > 0) begin
        foreach (targets[index]) begin
          length = urange(S_TEST, 4, 16);
          issue_put(key_in(length, targets[index], -1), length);
          if (model.free_nodes.size() - model.reserved_nodes == 0)
            break;
        end
        round++;
      end
      wait_idle();
      check_counts("with the pool exhausted");
      full_home = -1;
      foreach (targets[index])
        if (!model.chain_has_free(targets[index])) begin
          full_home = targets[index];
          break;
        end
      if (full_home < 0)
        fail("bench: no full chain after exhausting the pool");
      c = model.make_cmd(OP_PUT, key_in(9, full_home, -1), 9);
      wait_idle();
      issue(c);
      if (c.exp_status != ST_FULL)
        fail("bench: put into a full chain not expected full");
      put(key_in(7, model.free_bucket_outside(mask, value), -1), 7);
      wait_idle();

      // fill refused while the pool is short
      queue_fill(saved_images, 0);
      fill_window = 1;
      fill_refuse_expect = 1;
      reg_write(R_SPILL_CMD, {16'd0, 8'(saved_pool), 8'h02});
      wait_irq(IRQ_FILL_REFUSED, 3000, data);
      wait_cycles(300);
      if (fill_taken != 0)
        fail("beats taken by a refused fill");
      reg_expect(R_STATUS, 32'hE, 32'h2, "STATUS after a refused fill");
      clear_irq(32'h1 << IRQ_FILL_REFUSED);
      flush_fill();
      fill_window = 0;
      fill_refuse_expect = 0;
      get(range_keys[0].key, range_keys[0].length);
      wait_idle();

      // free enough, then a fill whose reservation puts cannot take
      for (int index = 0; index <= saved_pool; index++)
        delete_node_keys(model.chain_node(targets[index], 1));
      wait_idle();
      check_counts("after freeing pool buckets");
      fill_hold = 1;
      queue_fill(saved_images, 0);
      fill_start(saved_pool);
      for (int index = 0; index < 3; index++) begin
        full_home = -1;
        foreach (targets[position])
          if (!model.chain_has_free(targets[position])) begin
            full_home = targets[position];
            break;
          end
        length = urange(S_TEST, 4, 16);
        issue_put(key_in(length, full_home, -1), length);
      end
      wait_idle();
      fill_hold = 0;
      fill_finish(saved_images, "fill after freeing pool buckets");
      foreach (range_keys[index])
        get(range_keys[index].key, range_keys[index].length);
      wait_idle();
      check_counts("after the fill");

      // an emptied pool bucket is taken again
      delete_node_keys(model.chain_node(targets[5], 1));
      wait_idle();
      for (int index = 0; index < 2; index++) begin
        full_home = -1;
        foreach (targets[position])
          if (!model.chain_has_free(targets[position])) begin
            full_home = targets[position];
            break;
          end
        length = urange(S_TEST, 4, 16);
        issue_put(key_in(length, full_home, -1), length);
      end
      wait_idle();
      check_counts("after reusing a freed pool bucket");

      // pool buckets emptied by deletes are taken again up to the whole pool
      for (int index = 0; index < 12; index++) begin
        addresses.delete();
        for (int position = 1; position < model.chain_length(targets[index]); position++) begin
          node = model.chain_node(targets[index], position);
          for (int slot = 0; slot < 8; slot++)
            if (model.occupied[node][slot])
              addresses.push_back(int'(model.pointers[node][slot][29:0]));
        end
        foreach (addresses[position])
          delete_key(model.flash_key[addresses[position]], model.flash_length[addresses[position]]);
      end
      wait_idle();
      check_counts("after emptying the pool buckets of twelve chains");
      $display("%0d pool buckets free after the deletes", POOL_BUCKETS - model.pool_used());
      if (model.pool_used() > POOL_BUCKETS - 40)
        fail("bench: the deletes freed fewer than 40 pool buckets");
      while (model.free_nodes.size() > 0)
        foreach (targets[index]) begin
          length = urange(S_TEST, 4, 16);
          issue_put(key_in(length, targets[index], -1), length);
          if (model.free_nodes.size() == 0)
            break;
        end
      wait_idle();
      check_counts("with the pool taken again after the deletes");
      reg_expect(R_OCCUPANCY, 32'h00FF_0000, 32'h00FF_0000, "OCCUPANCY with every pool bucket taken again");
      full_home = targets[0];
      while (model.chain_has_free(full_home))
        put(key_in(10, full_home, -1), 10);
      c = model.make_cmd(OP_PUT, key_in(10, full_home, -1), 10);
      issue(c);
      if (c.exp_status != ST_FULL)
        fail("bench: a put into a full chain with the pool taken is not expected full");
      wait_idle();
    endtask

    // Fill errors after the fill has linked pool buckets, each followed by the
    // same fill again. The reservation is one bucket short in even rounds, and
    // the last beat lacks fil_last in odd ones.
    task automatic fill_error_retry();
      key_c range_keys [$];
      logic [129:0] images [$];
      logic [31:0] data;
      logic [1023:0] key;
      int home;
      int length;
      int count;

      home = model.free_bucket_outside('0, '0) & ~1;
      while (!model.bucket_empty(home) || !model.bucket_empty(home + 1))
        home = model.free_bucket_outside('0, '0) & ~1;
      for (int index = 0; index < 29; index++) begin
        length = urange(S_TEST, 4, 40);
        key = key_in(length, home + (index >= 19), -1);
        put(key, length);
        range_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      check_counts("fill_error_retry: with the range built");
      spill(11'h7FE, 11'(home), "fill_error_retry: spill of two chains");
      if (saved_pool != 3)
        fail($sformatf("bench: fill_error_retry spilled %0d pool buckets, expected 3", saved_pool));

      for (int round = 0; round < 6; round++) begin
        images = saved_images;
        count = saved_pool;
        if (round % 2 == 0)
          count--;
        else
          images[images.size() - 1][129] = 1'b0;
        queue_fill(images, 0);
        fill_start(count);
        wait_irq(IRQ_FILL_ERROR, 4000, data);
        if (data[IRQ_FILL_DONE])
          fail($sformatf("fill_error_retry round %0d: FILL_DONE set with FILL_ERROR", round));
        clear_irq(32'h1 << IRQ_FILL_ERROR);
        flush_fill();
        fill_window = 0;
        if (round % 2 == 0) begin
          if (model.fill(images))
            fail("bench: the model filled a chain beyond its reservation");
        end else begin
          model.abandon_fill();
        end
        reg_expect(R_STATUS, 32'hE, 32'h2, $sformatf("fill_error_retry round %0d: STATUS after the fill error", round));
        check_counts($sformatf("fill_error_retry round %0d: after the fill error", round));
        get(range_keys[round].key, range_keys[round].length);
        wait_idle();
      end
      fill(saved_images, saved_pool, 0, "fill_error_retry: fill after six fill errors");
      foreach (range_keys[index])
        get(range_keys[index].key, range_keys[index].length);
      wait_idle();
      check_counts("fill_error_retry: after the fill");
    endtask

    // malformed commands and stale returns
    task automatic run_errors();
      key_c range_keys [$];
      logic [1023:0] key;
      logic [31:0] data;
      logic [129:0] images [$];
      cmd_c c;
      int length;
      int home;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      cmd_gap_pct = 10;
      rsp_ready_pct = 85;
      prb_ready_pct = 85;
      rec_gap_pct = 10;
      flash_delay_min = 0;
      flash_delay_max = 20;
      flash_random_order = 1;
      for (int index = 0; index < 60; index++) begin
        length = random_length(S_TEST);
        key = model.random_key(length);
        put(key, length);
        catalogue.push_back(new_entry(key, length));
      end
      wait_idle();

      // bad lengths, each followed by a good command
      for (int kind = 0; kind <= 8; kind++)
        for (int count = 0; count < 3; count++) begin
          bad_command(kind);
          get(catalogue[urange(S_TEST, 0, 59)].key, catalogue[urange(S_TEST, 0, 59)].length);
          c = model.make_cmd(OP_GET, catalogue[count].key, catalogue[count].length);
          issue(c);
        end
      wait_idle();
      check_counts("after malformed commands");

      // more beats than the longest key has
      for (int count = 0; count < 2; count++) begin
        c = model.make_cmd(OP_GET, model.random_key(128), 128);
        c.bad = 1;
        c.beat_count = count ? 24 : 17;
        issue(c);
      end

      // stale and unexpected record returns
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_STALE);
      flash_delay_min = 30;
      flash_delay_max = 80;
      for (int index = 0; index < 30; index++) begin
        get(catalogue[index].key, catalogue[index].length);
        if (index % 3 == 2)
          inject_stale(index % 9 / 3);
      end
      wait_idle();
      check_counts("after stale returns");
      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_STALE, 32'h1 << IRQ_STALE, "IRQ_STATUS.STALE");
      expect_irq_line(1'b1, 12, "stale interrupt");
      clear_irq(32'h1 << IRQ_STALE);
      reg_expect(R_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after clearing STALE");
      expect_irq_line(1'b0, 12, "stale interrupt cleared");

      // returns whose beat count disagrees with their length
      flash_delay_min = 0;
      flash_delay_max = 10;
      for (int index = 30; index < 42; index++) begin
        c = model.make_cmd(OP_GET, catalogue[index].key, catalogue[index].length);
        c.want_corrupt = 1;
        issue(c);
        get(catalogue[index].key, catalogue[index].length);
      end
      wait_idle();
      long_returns = 1;
      for (int index = 42; index < 45; index++) begin
        c = model.make_cmd(OP_GET, catalogue[index].key, catalogue[index].length);
        c.want_corrupt = 1;
        issue(c);
      end
      wait_idle();
      long_returns = 0;
      check_counts("after malformed returns");
      reg_write(R_ERRORS, rnd(S_TEST));
      stale_done = 0;
      bad_done = 0;
      check_counts("after clearing ERRORS");

      // a fill out of order, then the right one
      home = model.free_bucket_outside('0, '0) & ~1;
      while (!model.bucket_empty(home) || !model.bucket_empty(home + 1))
        home = model.free_bucket_outside('0, '0) & ~1;
      for (int index = 0; index < 6; index++) begin
        length = random_length(S_TEST);
        key = key_in(length, home + index % 2, -1);
        put(key, length);
        range_keys.push_back(new_entry(key, length));
      end
      wait_idle();
      spill(11'h7FE, 11'(home), "spill of a two-bucket range");
      images.delete();
      for (int index = 4; index < 8; index++)
        images.push_back(saved_images[index]);
      for (int index = 0; index < 4; index++)
        images.push_back(saved_images[index]);
      queue_fill(images, 0);
      fill_start(saved_pool);
      wait_irq(IRQ_FILL_ERROR, 4000, data);
      clear_irq(32'h1 << IRQ_FILL_ERROR);
      flush_fill();
      if (model.fill(images))
        fail("bench: the model filled an image out of order");
      reg_expect(R_STATUS, 32'hE, 32'h2, "STATUS after a fill out of order");
      get(range_keys[0].key, range_keys[0].length);
      wait_idle();
      fill(saved_images, saved_pool, 0, "fill after a fill error");
      foreach (range_keys[index])
        get(range_keys[index].key, range_keys[index].length);
      wait_idle();
      fill_error_retry();
      check_counts("after the error run");
    endtask

    // random traffic on every stream
    task automatic run_random(int seed);
      logic [23:0] field_choices [4];
      logic [10:0] mask;
      logic [10:0] value;
      field_choices[0] = FIELDS_RESET;
      field_choices[1] = 24'h10_283E;
      field_choices[2] = 24'h38_1814;
      field_choices[3] = 24'h05_2B3D;
      power_up(rnd64(S_TEST), field_choices[seed % 4]);
      for (int index = 0; index < 4; index++)
        hot_buckets[index] = urange(S_TEST, 0, BANK_BUCKETS - 1);
      for (int phase = 0; phase < 6; phase++) begin
        shape_random(S_TEST);
        $display("phase %0d: cmd gaps %0d%%, ready rsp %0d%% prb %0d%% spl %0d%%, record gaps %0d%%, delays %0d to %0d, toggling %0d",
                 phase, cmd_gap_pct, rsp_ready_pct, prb_ready_pct, spl_ready_pct, rec_gap_pct, flash_delay_min,
                 flash_delay_max, ready_toggle);
        for (int index = 0; index < 260; index++)
          random_command(1);
        if (phase == 2 || phase == 4) begin
          mask = (phase == 2) ? 11'h7FF : 11'h7FE;
          value = 11'(hot_buckets[phase / 2]) & mask;
          avoid_mask = mask;
          avoid_value = value;
          avoid_active = 1;
          wait_range_idle(mask, value);
          spill(mask, value, $sformatf("spill in random phase %0d", phase));
          fill(saved_images, saved_pool, urange(S_TEST, 0, 3), $sformatf("fill in random phase %0d", phase));
          avoid_active = 0;
        end
      end
      wait_idle();
      check_counts("after random traffic");
    endtask

    // Relocates of stored keys whose closing beat is held until their record
    // was compared, so that the entry waits for its close with the match in
    // hand. Kind 0 matches, 1 is stale, 2 closes with one beat too many and 3
    // is cut by the next command's first beat. Every beat after the key of a
    // bad one carries the stored address, and so does the first beat that
    // cuts it, except where that beat is a get of the same key, so that a
    // close taken as good would move the pointer.
    task automatic held_relocates();
      key_c stored [$];
      logic [1023:0] key;
      cmd_c c;
      cmd_c follower;
      cmd_c closer;
      logic [1023:0] cutter_key;
      longint start;
      longint close_cycle;
      int length;
      int kind;

      shape_fast();
      for (int index = 0; index < 12; index++) begin
        length = (index < 4) ? urange(S_TEST, 4, 16) : urange(S_TEST, 17, 128);
        key = lone_key(length, model.free_bucket_outside('0, '0));
        put(key, length);
        stored.push_back(new_entry(key, length));
      end
      wait_idle();

      foreach (stored[index]) begin
        kind = index % 4;
        length = stored[index].length;
        wait_cycles(4);
        c = model.make_cmd(OP_RELOCATE, stored[index].key, length);
        c.relocate_mode = (kind == 1) ? 2 : 1;
        c.hold = 1;
        c.hold_at = key_beats(length);
        closer = c;
        follower = null;
        if (kind == 2) begin
          c.bad = 1;
          c.looked_up = 1;
          c.beat_count = key_beats(length) + 2;
          c.hold_at = key_beats(length) + 1;
        end else if (kind == 3) begin
          c.bad = 1;
          c.looked_up = 1;
          c.beat_count = key_beats(length);
          c.drop_last = 1;
          c.hold = 0;
        end
        issue(c);
        if (kind == 3) begin
          if (index == 3) begin
            follower = model.make_cmd(OP_GET, stored[index].key, length);
          end else begin
            cutter_key = model.random_key(4);
            cutter_key[29:0] = c.expected;
            follower = model.make_cmd(OP_GET, cutter_key, 4);
            follower.bad = 1;
            follower.length_field = urange(S_TEST, 0, 2);
            follower.beat_count = 1;
          end
          follower.hold = 1;
          follower.hold_at = 0;
          closer = follower;
          issue(follower);
        end

        // release the close once the record is back and compared
        start = cyc;
        while (c.return_cycle < 0 && cyc - start < 2000)
          @(posedge clk);
        if (c.return_cycle < 0)
          fail($sformatf("relocate with its close held: no record return within 2000 cycles: %s", c.text()));
        wait_cycles(urange(S_TEST, 20, 60));
        closer.hold = 0;
        wait_idle();

        close_cycle = (kind == 3) ? follower.first_cycle : c.last_cycle;
        $display("relocate %0d, %0d-beat key: probe %0d cycles after the last key beat, close %0d cycles after it, answered %s",
                 kind, key_beats(length), c.probe_cycle - c.key_cycle, close_cycle - c.key_cycle,
                 status_name(c.status_seen));
        if (c.found_node != c.bank_bucket || c.exp_probes.size() != 1)
          fail($sformatf("bench: relocate with its close held is no first-bucket match: %s", c.text()));
        if (c.return_cycle < 0 || c.return_cycle + 16 > close_cycle)
          fail($sformatf("bench: close of a relocate came %0d cycles after its record return, not 16 or more",
                         close_cycle - c.return_cycle));
        if (c.probe_cycle < 0 || c.probe_cycle - c.key_cycle > 8)
          fail($sformatf("relocate with its close held: probe %0d cycles after the last key beat, limit 8",
                         c.probe_cycle - c.key_cycle));
        if (c.shown_cycle <= close_cycle)
          fail($sformatf("relocate answered %0d cycles after the beat that closes it, before or with that beat",
                         c.shown_cycle - close_cycle));

        // the stored pointer as the relocate left it
        if (kind != 3 || index != 3)
          get(stored[index].key, length);
      end
      wait_idle();
    endtask

    // 128-byte keys while the tracker is nearly full
    task automatic run_tracker();
      key_c long_keys [$];
      key_c short_keys [$];
      logic [1023:0] key;
      int length;
      int quiet_cycles;
      int held;
      int probing;
      int home;
      bit held_homes [int];

      power_up(rnd64(S_TEST), FIELDS_RESET);
      shape_fast();
      for (int index = 0; index < 32; index++) begin
        key = model.random_key(128);
        put(key, 128);
        long_keys.push_back(new_entry(key, 128));
      end
      for (int index = 0; index < 80; index++) begin
        length = urange(S_TEST, 4, 32);
        key = model.random_key(length);
        put(key, length);
        short_keys.push_back(new_entry(key, length));
      end
      wait_idle();

      // fill the tracker with lookups of their own bank buckets waiting for their records
      flash_hold = 1;
      send_depth = 2;
      quiet_cycles = 0;
      for (int index = 0; index < 80 && free_tags.size() > 14; index++) begin
        home = model.home_of(short_keys[index].key, short_keys[index].length);
        if (held_homes.exists(home))
          continue;
        held_homes[home] = 1;
        get(short_keys[index].key, short_keys[index].length);
        quiet_cycles = 0;
        while (quiet_cycles < 40 && send_q.size() != 0) begin
          @(posedge clk);
          quiet_cycles = (cmd_ready === 1'b1) ? 0 : quiet_cycles + 1;
        end
        if (quiet_cycles >= 40)
          break;
      end
      held = inflight.size() - send_q.size();
      probing = 0;
      foreach (inflight[index])
        if (inflight[index].probes_seen != 0)
          probing++;
      $display("tracker held %0d commands, %0d of them with a probe out, when cmd_ready stayed low", held, probing);
      if (quiet_cycles < 40)
        fail("bench: tags ran out before the tracker refused a command");
      if (probing < 32)
        fail($sformatf("only %0d commands held a probe at once, where the tracker has 32 entries", probing));

      // long keys enter one by one as entries free
      prb_ready_pct = 50;
      fork
        for (int index = 0; index < 12; index++) begin
          if (index % 3 == 2) begin
            key = model.random_key(128);
            put(key, 128);
          end else begin
            get(long_keys[index].key, 128);
          end
        end
        for (int release_index = 0; release_index < 60; release_index++) begin
          flash_credits++;
          wait_cycles(18);
        end
      join
      flash_hold = 0;
      wait_idle();
      for (int index = 0; index < 40; index++) begin
        if (index % 2)
          get(long_keys[index % 32].key, 128);
        else
          get(short_keys[index].key, short_keys[index].length);
      end
      wait_idle();
      held_relocates();
      check_counts("after the tracker run");
    endtask

    // register map
    task automatic ahb_ignored(logic sel, logic [1:0] trans, logic stall, logic [11:0] address, logic [31:0] data);
      ahb_request_c request;
      request = new;
      request.raw = 1;
      request.raw_sel = sel;
      request.raw_trans = trans;
      request.raw_stall = stall;
      request.write = 1;
      request.address = address;
      request.wdata = data;
      request.size = 3'd2;
      ahb_requests.push_back(request);
      while (!request.done)
        @(posedge hclk);
    endtask

    task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      logic [31:0] data;
      int resp;
      ahb_access(write, address, rnd(S_AHB), size, data, resp);
      if (resp != AHB_ERROR)
        fail($sformatf("%s at %h size %0d answered OKAY, expected ERROR", what, address, size));
    endtask

    task automatic run_registers();
      logic [11:0] rw_address [8];
      logic [31:0] rw_mask [8];
      logic [11:0] ro_address [5];
      logic [31:0] previous_value [5];
      logic [31:0] data;
      logic [31:0] pattern;
      logic [63:0] seed;
      logic [11:0] unmapped [8];
      cmd_c c;
      int resp;
      longint start;

      power_up(rnd64(S_TEST), FIELDS_RESET, 0);

      // reset values
      reg_expect(R_ID, '1, ID_VALUE, "ID");
      reg_expect(R_CTRL, '1, 32'h0, "CTRL reset");
      reg_expect(R_STATUS, '1, 32'h1, "STATUS after the clear");
      reg_expect(R_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS reset");
      reg_expect(R_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE reset");
      reg_expect(R_SPILL_RANGE, '1, 32'h0, "SPILL_RANGE reset");
      reg_expect(R_SPILL_RESULT, '1, 32'h0, "SPILL_RESULT reset");
      reg_expect(R_OCCUPANCY, '1, 32'h0, "OCCUPANCY reset");
      reg_expect(R_THRESHOLD, '1, 32'h7FFF, "THRESHOLD reset");
      reg_expect(R_ERRORS, '1, 32'h0, "ERRORS reset");
      reg_expect(R_SENSOR_TRIM, '1, 32'h20, "SENSOR_TRIM reset");
      start = sns_edges;
      read_code(data);
      while (!data[31] && sns_edges - start <= 12)
        read_code(data);
      if (data[31] !== 1'b1 || data[5:0] !== 6'h20)
        fail($sformatf("SENSOR_CODE %h after power-up, expected a valid code with trim 20", data));
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high after reset");

      // read and write masks
      rw_address[0] = R_IRQ_ENABLE;
      rw_mask[0] = 32'hFF;
      rw_address[1] = R_SEED_LO;
      rw_mask[1] = 32'hFFFF_FFFF;
      rw_address[2] = R_SEED_HI;
      rw_mask[2] = 32'hFFFF_FFFF;
      rw_address[3] = R_HASH_FIELDS;
      rw_mask[3] = 32'h003F_3F3F;
      rw_address[4] = R_SPILL_RANGE;
      rw_mask[4] = 32'h07FF_07FF;
      rw_address[5] = R_THRESHOLD;
      rw_mask[5] = 32'h7FFF;
      rw_address[6] = R_SENSOR_TRIM;
      rw_mask[6] = 32'h3F;
      rw_address[7] = R_CTRL;
      rw_mask[7] = 32'h1;
      for (int index = 0; index < 7; index++)
        for (int round = 0; round < 3; round++) begin
          pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : rnd(S_TEST);
          reg_write(rw_address[index], pattern);
          reg_expect(rw_address[index], '1, pattern & rw_mask[index], "read back");
        end
      reg_write(R_IRQ_ENABLE, 32'h0);
      reg_write(R_THRESHOLD, 32'h7FFF);
      reg_write(R_SENSOR_TRIM, 32'h20);
      reg_write(R_SPILL_RANGE, 32'h0);
      clear_irq(32'h7F);
      reg_expect(R_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after THRESHOLD went back to 7fff");

      // read-only registers ignore writes
      ro_address[0] = R_ID;
      ro_address[1] = R_STATUS;
      ro_address[2] = R_SPILL_RESULT;
      ro_address[3] = R_OCCUPANCY;
      ro_address[4] = R_SENSOR_CODE;
      for (int index = 0; index < 5; index++) begin
        reg_read(ro_address[index], previous_value[index]);
        ahb_access(1, ro_address[index], 32'hFFFF_FFFF, 3'd2, data, resp);
      end
      for (int index = 0; index < 4; index++)
        reg_expect(ro_address[index], '1, previous_value[index], "read-only register after a write");
      reg_expect(R_SENSOR_CODE, 32'h7FFF_F000, 32'h0, "SENSOR_CODE reserved bits");

      // error responses have no effect
      unmapped[0] = 12'h038;
      unmapped[1] = 12'h03C;
      unmapped[2] = 12'h048;
      unmapped[3] = 12'h04C;
      unmapped[4] = 12'h080;
      unmapped[5] = 12'h100;
      unmapped[6] = 12'h7FC;
      unmapped[7] = 12'hFFC;
      for (int index = 0; index < 8; index++) begin
        expect_error(0, unmapped[index], 3'd2, "read of an unmapped address");
        expect_error(1, unmapped[index], 3'd2, "write of an unmapped address");
      end
      reg_write(R_THRESHOLD, 32'h0123);
      expect_error(1, R_THRESHOLD, 3'd0, "byte write");
      expect_error(1, R_THRESHOLD, 3'd1, "halfword write");
      expect_error(1, R_THRESHOLD + 12'd1, 3'd2, "misaligned write");
      expect_error(1, R_THRESHOLD + 12'd2, 3'd2, "misaligned write");
      expect_error(0, R_THRESHOLD + 12'd3, 3'd2, "misaligned read");
      expect_error(0, R_ID, 3'd3, "doubleword read");
      expect_error(1, R_SENSOR_TRIM, 3'd0, "byte write of a sensor register");
      expect_error(1, R_SENSOR_TRIM + 12'd2, 3'd2, "misaligned write of a sensor register");
      reg_expect(R_THRESHOLD, '1, 32'h0123, "THRESHOLD after refused writes");
      reg_expect(R_SENSOR_TRIM, '1, 32'h20, "SENSOR_TRIM after refused writes");

      // cycles that are no transfer
      ahb_ignored(1'b1, 2'b00, 1'b0, R_THRESHOLD, 32'h0456);
      ahb_ignored(1'b1, 2'b01, 1'b0, R_THRESHOLD, 32'h0456);
      ahb_ignored(1'b0, 2'b10, 1'b0, R_THRESHOLD, 32'h0456);
      ahb_ignored(1'b1, 2'b10, 1'b1, R_THRESHOLD, 32'h0456);
      reg_expect(R_THRESHOLD, '1, 32'h0123, "THRESHOLD after cycles that are no transfer");
      reg_write(R_THRESHOLD, 32'h7FFF);

      // sensor registers answer with no wait state
      reg_read(R_SENSOR_TRIM, data);
      if (ahb_waits_last != 0)
        fail($sformatf("sensor register read took %0d wait states", ahb_waits_last));
      reg_write(R_SENSOR_TRIM, 32'h0B);
      start = sns_edges;
      read_code(data);
      while (!(data[31] && data[5:0] == 6'h0B) && sns_edges - start <= 20)
        read_code(data);
      if (!(data[31] && data[5:0] == 6'h0B))
        fail($sformatf("SENSOR_CODE %h does not show the trim written 20 sensor periods earlier", data));

      // each hash setting right after CTRL.ENABLE is set, then right after it
      // is cleared
      for (int index = 1; index < 4; index++) begin
        enable_then_write(rw_address[index], rnd(S_TEST));
        disable_then_write(rw_address[index], rnd(S_TEST), rw_mask[index]);
      end

      // hash settings locked while enabled
      seed = rnd64(S_TEST);
      configure(seed, 24'h05_2B3D);
      enable();
      write_expect(R_SEED_LO, ~seed[31:0], AHB_ERROR, "seed low while enabled");
      write_expect(R_SEED_HI, ~seed[63:32], AHB_ERROR, "seed high while enabled");
      write_expect(R_HASH_FIELDS, 32'h0000_0B00, AHB_ERROR, "HASH_FIELDS while enabled");
      reg_expect(R_SEED_LO, '1, seed[31:0], "seed low written while enabled");
      reg_expect(R_SEED_HI, '1, seed[63:32], "seed high written while enabled");
      reg_expect(R_HASH_FIELDS, '1, 32'h05_2B3D, "HASH_FIELDS written while enabled");
      reg_write(R_IRQ_ENABLE, 32'hA5);
      reg_expect(R_IRQ_ENABLE, '1, 32'hA5, "IRQ_ENABLE written while enabled");
      reg_write(R_IRQ_ENABLE, 32'h0);
      reg_write(R_SPILL_RANGE, 32'h0123_0456);
      reg_expect(R_SPILL_RANGE, '1, 32'h0123_0456, "SPILL_RANGE written while enabled");
      for (int index = 0; index < 40; index++) begin
        data = 32'(random_length(S_TEST));
        put(key_in(int'(data), urange(S_TEST, 0, 7) * 256 + 17, -1), int'(data));
      end
      wait_idle();
      spill(11'h0FF, 11'd17, "image of bucket 17 of every bank");
      fill(saved_images, saved_pool, 0, "fill of bucket 17 of every bank");

      // enable gates commands
      reg_write(R_CTRL, 32'h0);
      enable_requested = 0;
      enable_drop_cycle = cyc + 8;
      wait_cycles(10);
      c = model.make_cmd(OP_GET, model.random_key(12), 12);
      issue(c);
      wait_cycles(120);
      if (c.first_cycle >= 0)
        fail("command taken while CTRL.ENABLE is 0");
      configure(~seed, FIELDS_RESET);
      enable();
      wait_done(c, 1000, "command held while disabled");
      for (int index = 0; index < 20; index++)
        put(model.random_key(20), 20);
      wait_idle();

      // interrupt status and enables
      fill_window = 1;
      fill_refuse_expect = 1;
      reg_write(R_SPILL_CMD, {16'd0, 8'd2, 8'h02});
      wait_irq(IRQ_CMD_ERROR, 2000, data);
      fill_window = 0;
      fill_refuse_expect = 0;
      inject_stale(0);
      wait_irq(IRQ_STALE, 2000, data);
      stale_done = 1;
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high with IRQ_ENABLE 0");
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_CMD_ERROR);
      expect_irq_line(1'b1, 12, "CMD_ERROR interrupt");
      clear_irq(32'h1 << IRQ_CMD_ERROR);
      reg_expect(R_IRQ_STATUS, 32'h7F, 32'h1 << IRQ_STALE, "IRQ_STATUS after clearing CMD_ERROR");
      expect_irq_line(1'b0, 12, "CMD_ERROR interrupt cleared");
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_STALE);
      expect_irq_line(1'b1, 12, "STALE interrupt");
      reg_write(R_IRQ_ENABLE, 32'h0);
      expect_irq_line(1'b0, 12, "STALE interrupt masked");
      clear_irq(32'h7F);
      reg_expect(R_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS cleared");

      // error counts and their clear
      bad_command(0);
      bad_command(3);
      wait_idle();
      check_counts("ERRORS counts");
      reg_write(R_ERRORS, 32'h0);
      stale_done = 0;
      bad_done = 0;
      check_counts("ERRORS after a write");
    endtask

    task automatic run_vectors();
      logic [1215:0] record;
      logic [63:0] hash_value;
      logic [129:0] expected_images [$];
      cmd_c c;
      int length;
      int checked;
      int count;

      for (int index = 0; index < CRC_RECORDS; index++)
        crc_file[index] = '1;
      for (int index = 0; index < COMMAND_RECORDS; index++)
        command_file[index] = '1;
      for (int index = 0; index < SPILL_RECORDS; index++)
        spill_file[index] = '1;
      $readmemh("tests/cases/crc_vectors.hex", crc_file);
      $readmemh("tests/cases/commands.hex", command_file);
      $readmemh("tests/cases/spill.hex", spill_file);

      // hash against the reference model
      checked = 0;
      for (int index = 0; index < CRC_RECORDS; index++) begin
        record = crc_file[index];
        if (record[1159:1152] == 8'hFF)
          break;
        length = int'(record[1159:1152]) + 1;
        hash_value = key_hash(record[1087:1024], length, record[1023:0]);
        if (hash_value !== record[1151:1088])
          fail($sformatf("hash vector %0d: bench %h, reference %h", index, hash_value, record[1151:1088]));
        if (field_bank(hash_value, record[1183:1160]) != int'(record[1191:1184]) ||
            field_bucket(hash_value, record[1183:1160]) != int'(record[1199:1192]) ||
            field_sig(hash_value, record[1183:1160]) != int'(record[1215:1200]))
          fail($sformatf("field vector %0d differs from the reference", index));
        checked++;
      end
      if (checked < 40)
        fail($sformatf("only %0d hash vectors read", checked));
      $display("%0d hash vectors agree with the reference model", checked);

      // command sequence with expected responses
      record = command_file[0];
      if (record[1103:1100] != 4'hE) begin
        fail("command vectors do not start with their settings");
        return;
      end
      power_up(record[63:0], record[87:64]);
      cmd_gap_pct = 10;
      rsp_ready_pct = 80;
      prb_ready_pct = 80;
      rec_gap_pct = 10;
      flash_delay_min = 0;
      flash_delay_max = 25;
      flash_random_order = 1;
      count = 0;
      for (int index = 1; index < COMMAND_RECORDS; index++) begin
        record = command_file[index];
        if (record[1103:1100] == 4'hF)
          break;
        length = int'(record[1095:1088]) + 1;
        c = new;
        c.op = int'(record[1101:1100]);
        c.length = length;
        c.length_field = length - 1;
        c.key = clip_key(record[1023:0], length);
        c.size_class = int'(record[1098:1096]);
        c.address = record[1053:1024];
        c.expected = record[1085:1056];
        model.place(c);
        if (c.op == OP_PUT || c.op == OP_RELOCATE)
          model.store_record(c.address, c.key, length, c.bank_bucket);
        c.has_check = 1;
        c.check_status = int'(record[1107:1104]);
        c.check_ptr = record[1146:1108];
        issue(c);
        count++;
      end
      wait_idle();
      $display("%0d commands of the reference sequence answered", count);
      if (count < 50)
        fail("command vectors too short");

      // spill image from the reference model
      record = '0;
      record[159:0] = spill_file[0];
      count = int'(record[47:32]);
      for (int index = 1; index <= count && index < SPILL_RECORDS; index++)
        expected_images.push_back(spill_file[index][129:0]);
      spill(record[10:0], record[26:16], "spill of the reference sequence");
      compare_images(expected_images, saved_images, "spill against the reference image");
      if (saved_pool != int'(record[63:48]) || saved_count != int'(record[79:64]))
        fail("spill counts differ from the reference");
      fill(saved_images, saved_pool, 0, "fill of the reference image");
      wait_idle();
      check_counts("after the reference vectors");
    endtask

    // A pool bucket of a chain links back to the chain's first pool bucket, as a
    // flipped link bit can make it. No port can make a loop, because a fill links
    // the pool buckets that it takes itself, so tb/chain_fault_tb.sv writes the
    // link in the pool macro when asked.
    task automatic run_looping_chain();
      key_c chain [$];
      key_c absent [$];
      cmd_c c;
      logic [1023:0] key;
      longint start;
      int home;
      int length;
      int tail;
      int first;

      power_up(rnd64(S_TEST), FIELDS_RESET);
      cmd_gap_pct = 10;
      rsp_ready_pct = 85;
      prb_ready_pct = 85;
      rec_gap_pct = 10;
      flash_delay_min = 0;
      flash_delay_max = 10;
      flash_random_order = 1;
      reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_CHAIN_ERROR);

      // a bank bucket with three pool buckets
      home = model.free_bucket_outside('0, '0);
      for (int index = 0; index < 27; index++) begin
        length = urange(S_TEST, 4, 40);
        key = lone_key(length, home);
        put(key, length);
        chain.push_back(new_entry(key, length));
      end
      wait_idle();
      if (model.chain_length(home) != 4)
        fail("bench: the chain has not three pool buckets");
      check_counts("looping_chain: with the chain built");

      // a key of a signature of its own, and a false match of a key in the
      // second pool bucket, which is probed again on every lap
      length = urange(S_TEST, 4, 40);
      absent.push_back(new_entry(lone_key(length, home), length));
      key = key_in(chain[20].length, home, model.sig_of(chain[20].key, chain[20].length));
      absent.push_back(new_entry(key, chain[20].length));

      loop_home = home;
      loop_wanted = 1;
      start = cyc;
      while (!loop_made) begin
        @(posedge clk);
        if (cyc - start > 100) begin
          fail("looping_chain: no loop was made in the pool macro; the step needs tb/chain_fault_tb.sv");
          bench_fail_now();
        end
      end
      tail = model.chain_node(home, 3);
      first = model.chain_node(home, 1);
      model.links[tail] = first;

      // each walk round the loop ends, and the bucket serves the next command
      for (int round = 0; round < 2; round++) begin
        foreach (absent[index]) begin
          c = model.make_cmd((index == 0) ? OP_PUT : OP_GET, absent[index].key, absent[index].length);
          issue(c);
          if (c.exp_status != ST_CHAIN_ERROR)
            fail("bench: a walk round the loop is not expected to end in chain error");
          wait_done(c, 8000, "looping_chain: walk round the loop");
          $display("looping_chain: %s answered %s %0d cycles after its last beat, %0d probes",
                   (c.op == OP_PUT) ? "put" : "get", status_name(c.status_seen), c.rsp_cycle - c.last_cycle,
                   c.probes_seen);
        end
        foreach (chain[index])
          if (index % 3 == round)
            get(chain[index].key, chain[index].length);
      end
      put(chain[2].key, chain[2].length);
      put(chain[12].key, chain[12].length);
      get(chain[12].key, chain[12].length);
      wait_idle();
      reg_expect(R_IRQ_STATUS, 32'hFF, 32'h1 << IRQ_CHAIN_ERROR, "looping_chain: IRQ_STATUS after the walks");
      expect_irq_line(1'b1, 12, "chain error interrupt");
      clear_irq(32'h1 << IRQ_CHAIN_ERROR);
      reg_expect(R_IRQ_STATUS, 32'hFF, 32'h0, "looping_chain: IRQ_STATUS after its clear");
      expect_irq_line(1'b0, 12, "chain error interrupt cleared");
      check_counts("looping_chain: after the walks");

      // a spill of the bucket ends at the loop, and the fill rebuilds the chain
      spill(11'h7FF, 11'(home), "looping_chain: spill of the looping chain");
      if (saved_pool != 4)
        fail($sformatf("bench: the looping chain spilled %0d pool buckets, expected 4", saved_pool));
      fill(saved_images, saved_pool, 0, "looping_chain: fill of the looping chain");
      foreach (chain[index])
        get(chain[index].key, chain[index].length);
      foreach (absent[index])
        get(absent[index].key, absent[index].length);
      wait_idle();
      check_counts("looping_chain: after the spill and fill");
    endtask

    // first-bucket hits of every opcode, the engine idle
    task automatic run_relocate_latency();
      key_c stored [$];
      logic [1023:0] key;
      string names [4];
      cmd_c c;
      int length;
      int latency;
      int worst [4];

      power_up(rnd64(S_TEST), FIELDS_RESET);
      shape_fast();
      for (int beats = 1; beats <= 8; beats++)
        for (int index = 0; index < 2; index++) begin
          length = (beats == 1) ? urange(S_TEST, 4, 16) : 16 * beats - urange(S_TEST, 0, 15);
          key = model.random_key(length);
          put(key, length);
          stored.push_back(new_entry(key, length));
        end
      wait_idle();

      names = '{"get", "put", "delete", "relocate"};
      worst = '{0, 0, 0, 0};
      foreach (stored[index]) begin
        for (int step = 0; step < 5; step++) begin
          case (step)
            0: isolated_command(OP_GET, stored[index].key, stored[index].length, 0, c);
            1: isolated_command(OP_PUT, stored[index].key, stored[index].length, 0, c);
            2: isolated_command(OP_RELOCATE, stored[index].key, stored[index].length, 1, c);
            3: isolated_command(OP_RELOCATE, stored[index].key, stored[index].length, 2, c);
            default: isolated_command(OP_DELETE, stored[index].key, stored[index].length, 0, c);
          endcase
          latency = hit_latency(c, names[c.op]);
          $display("%s answered %s, %0d-beat key in bank %0d: probe %0d cycles after the last key beat",
                   names[c.op], status_name(c.status_seen), key_beats(c.length), c.bank_bucket / 256, latency);
          if (latency > 8)
            fail($sformatf("%s of a first-bucket key: probe %0d cycles after the last key beat, limit 8",
                           names[c.op], latency));
          if (latency > worst[c.op])
            worst[c.op] = latency;
        end
      end
      $display("first-bucket probe latency: get %0d, put %0d, delete %0d, relocate %0d cycles",
               worst[OP_GET], worst[OP_PUT], worst[OP_DELETE], worst[OP_RELOCATE]);
      check_counts("after the latency run");
    endtask

    function automatic ahb_request_c ahb_queue(bit write, logic [11:0] address, logic [31:0] wdata);
      ahb_request_c request;
      request = new;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = 3'd2;
      ahb_requests.push_back(request);
      return request;
    endfunction

    // kind 0 writes THRESHOLD, 1 reads it, 2 writes SENSOR_TRIM; the address
    // phase is sampled at the given rising edge after hresetn rises
    task automatic ahb_release_access(int kind, int edge_number, real phase);
      ahb_request_c request;
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      int waits;
      string what;

      address = (kind == 2) ? R_SENSOR_TRIM : R_THRESHOLD;
      mask = (kind == 2) ? 32'h3F : 32'h7FFF;
      old_value = 32'(urange(S_TEST, 1, int'(mask) - 1));
      new_value = old_value ^ 32'(urange(S_TEST, 1, int'(mask) >> 1));
      reg_write(address, old_value);
      what = (kind == 1) ? "read of" : "write to";
      what = $sformatf("%s %h at rising edge %0d after hresetn rose (%0.1f ns into the cycle)", what, address,
                       edge_number, phase);

      // hresetn low for four edges
      @(posedge hclk);
      #0.9;
      hresetn = 1'b0;
      repeat (3) @(posedge hclk);
      #0.5;
      if (edge_number == 1) begin
        request = ahb_queue(kind != 1, address, new_value);
        ahb_early = 1;
      end
      @(posedge hclk);
      #(phase);
      hresetn = 1'b1;
      if (edge_number > 1) begin
        repeat (edge_number - 2) @(posedge hclk);
        #0.5;
        request = ahb_queue(kind != 1, address, new_value);
      end
      while (!request.done)
        @(posedge hclk);
      if (request.resp == AHB_DROPPED) begin
        fail($sformatf("bench: %s was dropped", what));
        return;
      end
      waits = request.waits;
      release_answers[request.resp]++;
      release_waits.push_back(waits);

      if (kind == 1) begin
        if (request.resp == AHB_OKAY && request.rdata !== old_value)
          fail($sformatf("%s answered OKAY with %h, the register holds %h", what, request.rdata, old_value));
      end else begin
        reg_read(address, data);
        if (request.resp == AHB_OKAY && data !== new_value)
          fail($sformatf("%s answered OKAY after %0d wait states but was lost: reads %h, written %h", what,
                         waits, data, new_value));
        if (request.resp == AHB_ERROR && data !== old_value)
          fail($sformatf("%s answered ERROR but took effect: reads %h, held %h", what, data, old_value));
      end
    endtask

    // SENSOR_TRIM written at the given rising edge of hclk after sns_rst_n rises
    task automatic sensor_release_access(int edge_number);
      ahb_request_c request;
      logic [31:0] new_value;
      logic [31:0] data;
      int waited;
      int tries;
      int resp;
      string what;

      new_value = 32'(urange(S_TEST, 0, 63));
      while (new_value == 32'h20)
        new_value = 32'(urange(S_TEST, 0, 63));
      what = $sformatf("write of %h to SENSOR_TRIM at rising edge %0d of hclk after sns_rst_n rose", new_value,
                       edge_number);

      @(posedge sns_clk);
      #6.3;
      sns_rst_n = 1'b0;
      while (sns_low_edges < 4)
        @(posedge sns_clk);
      @(posedge hclk);
      #0.5;
      if (edge_number == 1)
        request = ahb_queue(1, R_SENSOR_TRIM, new_value);
      @(posedge hclk);
      #1.7;
      sns_rst_n = 1'b1;
      if (edge_number > 1) begin
        repeat (edge_number - 2) @(posedge hclk);
        #0.5;
        request = ahb_queue(1, R_SENSOR_TRIM, new_value);
      end
      while (!request.done)
        @(posedge hclk);
      release_answers[request.resp]++;

      // reads answer ERROR too until the sensor domain has left its reset
      tries = 0;
      resp = AHB_ERROR;
      while (resp == AHB_ERROR && tries < 40) begin
        ahb_access(0, R_SENSOR_TRIM, '0, 3'd2, data, resp);
        tries++;
      end
      if (resp != AHB_OKAY)
        fail($sformatf("SENSOR_TRIM read answered %0d 40 times after the sensor reset", resp));
      if (request.resp == AHB_ERROR) begin
        if (data[5:0] !== 6'h20)
          fail($sformatf("%s answered ERROR but took effect: reads %h", what, data));
        return;
      end
      if (data[5:0] !== new_value[5:0])
        fail($sformatf("%s answered OKAY but was lost: reads %h", what, data));
      waited = sns_edges;
      read_code(data);
      while (!(data[31] && data[5:0] == new_value[5:0]) && sns_edges - waited <= 20)
        read_code(data);
      if (!(data[31] && data[5:0] == new_value[5:0]))
        fail($sformatf("%s answered OKAY, but SENSOR_CODE shows %h after 20 sensor periods", what, data));
    endtask

    task automatic release_sweep();
      real phases [3];

      phases = '{0.4, 1.9, 3.5};
      release_answers = '{0, 0};
      release_waits.delete();
      for (int kind = 0; kind < 3; kind++)
        foreach (phases[index])
          for (int edge_number = 1; edge_number <= 6; edge_number++)
            ahb_release_access(kind, edge_number, phases[index]);
      $display("accesses in the first hclk edges after the AHB reset: %0d OKAY, %0d ERROR, up to %0d wait states",
               release_answers[0], release_answers[1], release_waits.max()[0]);

      release_answers = '{0, 0};
      for (int edge_number = 1; edge_number <= 24; edge_number += 2)
        sensor_release_access(edge_number);
      $display("SENSOR_TRIM writes in the first hclk edges after the sensor reset: %0d OKAY, %0d ERROR",
               release_answers[0], release_answers[1]);
      reg_write(R_THRESHOLD, 32'h7FFF);
      reg_write(R_SENSOR_TRIM, 32'h20);
    endtask

    task automatic run_ahb_release();
      power_up(rnd64(S_TEST), FIELDS_RESET);
      release_sweep();
      for (int index = 0; index < 16; index++)
        put(model.random_key(urange(S_TEST, 4, 64)), 20);
      wait_idle();
      check_counts("after the AHB and sensor resets");
    endtask

    task automatic run_test(int seed);
      case (test_name)
        "workload": run_workload();
        "reset_core": run_reset_core();
        "reset_side": run_reset_side();
        "chains": run_chains();
        "spill": run_spill();
        "pool": run_pool();
        "errors": run_errors();
        "random": run_random(seed);
        "tracker": run_tracker();
        "registers": run_registers();
        "vectors": run_vectors();
        "looping_chain": run_looping_chain();
        "relocate_latency": run_relocate_latency();
        "ahb_release": run_ahb_release();
        "probe_ids": run_probe_ids();
        "write_reset": run_write_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

  test_c tests;

  initial begin : main
    int seed;
    for (int tag = 0; tag < 63; tag++)
      free_tags.push_back(tag);
    for (int id = 0; id < 64; id++) begin
      probe_busy[id] = 0;
      id_in_flight[id] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk_period_fs = longint'(clk_period * 1.0e6);
    keep_going = $test$plusargs("keep_going");
    rng = new(seed);
    model = new(rng);
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);

    // clocks with unrelated phases
    // clk toggles on the whole picosecond at or below each exact edge, because
    // a plain delay of half of 0.9375 ns is rounded to 469 ps on every toggle
    // and the clock would run at 0.938 ns
    fork
      begin
        longint toggle;
        longint toggle_ps;
        longint previous_ps;
        toggle = 0;
        previous_ps = 0;
        forever begin
          toggle++;
          toggle_ps = clk_period_fs * (3 + 5 * toggle) / 10000;
          #((toggle_ps - previous_ps) / 1000.0);
          previous_ps = toggle_ps;
          clk = ~clk;
        end
      end
      begin
        #1.17;
        forever #2.0 hclk = ~hclk;
      end
      begin
        #3.71;
        forever #10.0 sns_clk = ~sns_clk;
      end
    join_none

    tests = new;
    tests.run_test(seed);
    if (errors != 0)
      bench_fail_now();
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 150;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not end within %0d us", limit_us));
    $display("commands in flight %0d, queued %0d, record returns waiting %0d, one being sent %0d",
             inflight.size(), send_q.size(), flash_pending.size(), current_return != null);
    if (inflight.size() != 0)
      fail($sformatf("oldest waiting command: %s", inflight[0].text()));
    bench_fail_now();
  end

endmodule
