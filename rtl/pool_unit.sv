module pool_unit
  import hie_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // tracker requests and results
  input  logic            pool_req_valid,
  output logic            pool_req_ready,
  input  bank_req_t       pool_req,
  output logic            pool_rsp_valid,
  output bank_rsp_t       pool_rsp,

  // walks from the banks
  input  logic [7:0]      hop_valid,
  input  hop_req_t [7:0]  hop_req,
  output logic [7:0]      hop_ack,

  // probe candidate
  output logic            cand_valid,
  output probe_cand_t     cand,
  input  logic            cand_ack,

  // spill engine
  input  logic            spill_valid,
  input  spill_req_t      spill_req,
  output spill_rsp_t      spill_rsp,

  // status
  output logic            clear_done,
  output logic [11:0]     slots,
  output logic [7:0]      pool_used
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    ROW,
    POINTER,
    RETRY,
    HOLD,
    WRITE,
    SINGLE,
    ALLOC,
    READ
  } state_t;

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  state_t      state;
  logic [7:0]  clear_row;

  // tracker request register
  logic        req_valid;
  bank_req_t   req;

  // running request, read from its source in the first cycle and held after
  logic        first;
  logic [9:0]  source;
  logic        from_spill;
  logic [7:0]  bucket;
  bank_op_t    saved_op;
  logic [5:0]  saved_entry;
  bucket_loc_t saved_prev;
  logic [13:0] saved_sig;
  logic [4:0]  saved_key_words;
  logic [7:0]  saved_skip;
  logic [2:0]  saved_slot;
  ptr_t        saved_ptr;
  logic [7:0]  saved_link;

  bank_op_t    op;
  logic [5:0]  entry;
  bucket_loc_t prev;
  logic [13:0] sig;
  logic [4:0]  key_words;
  logic [7:0]  skip;
  logic [2:0]  slot;
  ptr_t        new_ptr;
  logic [7:0]  new_link;

  // registered row and pointer
  bucket_row_t row;
  logic [7:0]  match;
  ptr_t        pointer;

  // free map; bit 0 is never set
  logic [255:0] free_map;
  logic [7:0]   free_count;
  logic [7:0]   reserved;
  logic [7:0]   next_free;
  logic         next_free_valid;
  logic         bucket_used;

  logic         spill_done;
  logic         spill_ok;
  logic [7:0]   spill_bucket;
  logic         spill_row_valid;
  logic         spill_ptr_valid;
  logic [2:0]   spill_slot;

  // macros
  logic         bucket_ce;
  logic         bucket_we;
  logic [7:0]   bucket_addr;
  logic [127:0] bucket_wdata;
  logic [127:0] bucket_rdata;
  logic         bucket_clock_enable;
  logic         pointer_clock_enable;
  logic         pointer_ce;
  logic         pointer_we;
  logic [10:0]  pointer_addr;
  logic [38:0]  pointer_wdata;
  logic [38:0]  pointer_rdata;
  logic [7:0]   pointer_bucket;
  logic [2:0]   pointer_slot;

  sram_256x128 u_bucket (
    .clk          (clk),
    .clock_enable (bucket_clock_enable),
    .scan_en      (scan_en),
    .ce           (bucket_ce),
    .we           (bucket_we),
    .addr         (bucket_addr),
    .wdata        (bucket_wdata),
    .rdata        (bucket_rdata)
  );

  sram_2048x39 u_pointer (
    .clk          (clk),
    .clock_enable (pointer_clock_enable),
    .scan_en      (scan_en),
    .ce           (pointer_ce),
    .we           (pointer_we),
    .addr         (pointer_addr),
    .wdata        (pointer_wdata),
    .rdata        (pointer_rdata)
  );

  bucket_row_t read_row;
  ptr_t        read_pointer;

  assign read_row = bucket_row_t'(bucket_rdata);
  assign read_pointer = ptr_t'(pointer_rdata);

  // arbitration among hops (0 to 7), the tracker (8) and the spill engine (9)
  logic            spill_pending;
  logic [9:0]      request;
  logic [9:0][7:0] request_bucket;
  logic            start;
  logic [9:0]      grant;
  logic [7:0]      start_bucket;
  logic            idle;

  assign idle = state == IDLE;
  assign spill_pending = spill_valid & ~spill_done;
  assign request = {spill_pending, req_valid, hop_valid & ~hop_ack};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request_bucket[b] = hop_req[b].bucket;
    end
    request_bucket[8] = req.bucket;
    request_bucket[9] = spill_req.bucket;
  end

  // the arbiter picks the start bucket itself, so that a hop reaches the macro at edge 6
  round_robin #(.COUNT(10), .DATA(8)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .data    (request_bucket),
    .advance (idle),
    .found   (start),
    .grant   (grant),
    .picked  (start_bucket)
  );

  logic tracker_reads_row;

  always_comb begin
    case (req.op)
      BOP_LOOKUP,
      BOP_INSERT,
      BOP_CLEAR_SLOT,
      BOP_SET_LINK,
      BOP_FREE: tracker_reads_row = 1'b1;
      default:  tracker_reads_row = 1'b0;
    endcase
  end

  // the rest of the request is read from its source in the first cycle, while the hop
  // and the tracker register still hold it. This keeps the wide mux off the edge 6 path
  hop_req_t chosen_hop;

  always_comb begin
    chosen_hop = '0;
    for (int b = 0; b < 8; b++) begin
      chosen_hop = chosen_hop | (hop_req[b] & {$bits(hop_req_t){source[b]}});
    end
    op = saved_op;
    entry = saved_entry;
    prev = saved_prev;
    sig = saved_sig;
    key_words = saved_key_words;
    skip = saved_skip;
    slot = saved_slot;
    new_ptr = saved_ptr;
    new_link = saved_link;
    if (first) begin
      if (source[8]) begin
        op = req.op;
        entry = req.entry;
        prev = '0;
        sig = req.sig;
        key_words = req.key_words;
        skip = req.skip;
        slot = req.slot;
        new_ptr = req.ptr;
        new_link = req.link;
      end else if (source[9]) begin
        op = BOP_LOOKUP;
        entry = '0;
        prev = '0;
        sig = '0;
        key_words = '0;
        skip = '0;
        slot = (spill_req.op == SOP_READ) ? 3'd0 : spill_req.slot;
        new_ptr = spill_req.ptr;
        new_link = '0;
      end else begin
        op = chosen_hop.op;
        entry = chosen_hop.entry;
        prev = chosen_hop.prev;
        sig = chosen_hop.sig;
        key_words = chosen_hop.key_words;
        skip = '0;
        slot = '0;
        new_ptr = chosen_hop.ptr;
        new_link = '0;
      end
    end
  end

  // compare on the row just read
  logic [7:0] sig_match;
  logic       hit_found;
  logic [2:0] hit_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sig_match[s] = read_row.occupancy[s] & ~skip[s] & (read_row.sig[s] == sig);
    end
  end

  first_set #(.WIDTH(8)) u_hit (
    .bits  (sig_match),
    .found (hit_found),
    .index (hit_slot)
  );

  logic       free_found;
  logic [2:0] free_slot;

  first_set #(.WIDTH(8)) u_free (
    .bits  (~read_row.occupancy),
    .found (free_found),
    .index (free_slot)
  );

  logic       retry_found;
  logic [2:0] retry_slot;

  first_set #(.WIDTH(8)) u_retry (
    .bits  (match & ~skip),
    .found (retry_found),
    .index (retry_slot)
  );

  logic word_match;
  logic cand_free;

  assign word_match = read_pointer.key_words == key_words;
  assign cand_free = ~cand_valid | cand_ack;

  // walk to the next bucket of the chain
  logic walk_op;
  logic hop_limit;
  logic row_lookup;
  logic row_walks;
  logic retry_walks;

  assign walk_op = ~from_spill & ((op == BOP_LOOKUP) | (op == BOP_INSERT));

  // A walk counts its hops from pool bucket to pool bucket in new_link. No chain
  // of 255 pool buckets needs 255 hops, so a walk that gets there is in a loop.
  assign hop_limit = &new_link;
  assign row_lookup = (state == ROW) & ~from_spill & (op == BOP_LOOKUP);
  assign row_walks = walk_op & (read_row.link != 8'd0) & ~((op == BOP_LOOKUP) ? hit_found : free_found);
  assign retry_walks = ~retry_found & (row.link != 8'd0);

  // first free bucket, one cycle behind the map
  logic       free_any;
  logic [7:0] free_first;

  first_set #(.WIDTH(256)) u_next_free (
    .bits  (free_map),
    .found (free_any),
    .index (free_first)
  );

  // allocation, with room flags registered a cycle early. They still hold in ALLOC
  // because the counts never change at a start edge
  logic        alloc_ok;
  bucket_row_t alloc_row;
  logic [8:0]  unreserved;
  logic        room_for_put;
  logic        room_for_fill;

  assign unreserved = {1'b0, free_count} - {1'b0, reserved};

  always_comb begin
    alloc_row = '0;
    if (from_spill) begin
      alloc_ok = next_free_valid & room_for_fill;
      alloc_row.occupancy = spill_req.row.occupancy;
      alloc_row.sig = spill_req.row.sig;
    end else begin
      alloc_ok = next_free_valid & room_for_put;
      alloc_row.occupancy = 8'd1;
      alloc_row.sig[0] = sig;
    end
  end

  // row written back by a read-modify-write
  bucket_row_t new_row;
  logic        freeing;

  assign freeing = from_spill ? (spill_req.op == SOP_FREE) : (op == BOP_FREE);

  always_comb begin
    new_row = row;
    if (freeing) begin
      new_row = '0;
    end else if (from_spill) begin
      if (spill_req.op == SOP_WRITE_ROW) begin
        new_row = spill_req.row;
      end else begin
        new_row.link = spill_req.row.link;
      end
    end else begin
      case (op)
        BOP_INSERT: begin
          new_row.sig[slot] = sig;
          new_row.occupancy[slot] = 1'b1;
        end
        BOP_CLEAR_SLOT: begin
          new_row.occupancy[slot] = 1'b0;
        end
        default: begin
          new_row.link = new_link;
        end
      endcase
    end
  end

  // slot count in three steps
  logic              count_valid;
  logic [7:0]        count_after;
  logic [7:0]        count_before;
  logic              delta_valid;
  logic signed [4:0] delta;

  // bucket macro; in ROW the next address comes straight from the link
  logic       busy_ce;
  logic [7:0] busy_addr;

  always_comb begin
    busy_ce = 1'b0;
    bucket_we = 1'b0;
    busy_addr = bucket;
    bucket_wdata = new_row;
    if (state == CLEAR) begin
      busy_ce = 1'b1;
      bucket_we = 1'b1;
      busy_addr = clear_row;
      bucket_wdata = '0;
    end else if (state == ROW) begin
      busy_ce = row_walks;
      busy_addr = read_row.link;
    end else if (state == RETRY) begin
      busy_ce = retry_walks;
      busy_addr = row.link;
    end else if (state == WRITE) begin
      busy_ce = 1'b1;
      bucket_we = 1'b1;
    end else if (state == ALLOC) begin
      busy_ce = alloc_ok;
      bucket_we = 1'b1;
      busy_addr = next_free;
      bucket_wdata = alloc_row;
    end
  end

  // a start reads its row whether it needs it or not, which keeps the grant off the enable
  assign bucket_ce = idle ? start : busy_ce;
  assign bucket_addr = idle ? start_bucket : busy_addr;

  // A walk keeps the clock on in ROW whether it hops or not, because the hop decision
  // comes late from the row just read.
  assign bucket_clock_enable = idle ? start : ((state == ROW) ? walk_op : busy_ce);

  // pointer macro
  logic pointer_ce_other;

  always_comb begin
    pointer_ce_other = 1'b0;
    pointer_we = 1'b0;
    pointer_bucket = bucket;
    pointer_slot = slot;
    pointer_wdata = new_ptr;
    if (idle) begin
      pointer_ce_other = grant[9] & (spill_req.op == SOP_READ);
      pointer_bucket = spill_req.bucket;
      pointer_slot = 3'd0;
    end else if (state == RETRY) begin
      pointer_ce_other = retry_found;
      pointer_slot = retry_slot;
    end else if (state == WRITE) begin
      pointer_ce_other = ~from_spill & (op == BOP_INSERT);
      pointer_we = 1'b1;
    end else if (state == SINGLE) begin
      pointer_ce_other = from_spill ? (spill_req.op == SOP_WRITE_PTR) : (op == BOP_WRITE_PTR);
      pointer_we = 1'b1;
    end else if (state == ALLOC) begin
      pointer_ce_other = alloc_ok & ~from_spill;
      pointer_we = 1'b1;
      pointer_bucket = next_free;
      pointer_slot = 3'd0;
    end else if (state == READ) begin
      pointer_ce_other = slot != 3'd7;
      pointer_slot = slot + 3'd1;
    end
  end

  assign pointer_ce = pointer_ce_other | (row_lookup & hit_found);
  assign pointer_addr = {pointer_bucket, row_lookup ? hit_slot : pointer_slot};

  // gated on the lookup state alone, as in the banks
  assign pointer_clock_enable = pointer_ce_other | row_lookup;

  // result template
  bank_rsp_t rsp_base;

  always_comb begin
    rsp_base = '0;
    rsp_base.entry = entry;
    rsp_base.loc.is_pool = 1'b1;
    rsp_base.loc.bucket = bucket;
    rsp_base.prev = prev;
    rsp_base.slot = slot;
    rsp_base.next_skip = skip;
    rsp_base.link = row.link;
  end

  always_ff @(posedge clk) begin
    pool_rsp_valid <= 1'b0;
    hop_ack <= '0;
    first <= 1'b0;
    spill_done <= 1'b0;
    spill_row_valid <= 1'b0;
    spill_ptr_valid <= 1'b0;
    count_valid <= 1'b0;
    delta_valid <= count_valid;
    next_free <= free_first;
    next_free_valid <= free_any;
    room_for_put <= unreserved != 9'd0;
    room_for_fill <= reserved != 8'd0;

    saved_op <= op;
    saved_entry <= entry;
    saved_prev <= prev;
    saved_sig <= sig;
    saved_key_words <= key_words;
    saved_skip <= skip;
    saved_slot <= slot;
    saved_ptr <= new_ptr;
    saved_link <= new_link;

    delta <= $signed({1'b0, count_ones(count_after)}) - $signed({1'b0, count_ones(count_before)});
    if (delta_valid) begin
      slots <= slots + {{7{delta[4]}}, delta};
    end

    if (pool_req_valid & pool_req_ready) begin
      req <= pool_req;
      req_valid <= 1'b1;
      pool_req_ready <= 1'b0;
    end

    if (cand_ack) begin
      cand_valid <= 1'b0;
    end

    case (state)
      CLEAR: begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          state <= IDLE;
          clear_done <= 1'b1;
          pool_req_ready <= 1'b1;
        end
      end

      IDLE: begin
        bucket <= start_bucket;
        source <= grant;
        from_spill <= grant[9];
        first <= start;
        if (grant[8]) begin
          req_valid <= 1'b0;
          pool_req_ready <= 1'b1;
          if (tracker_reads_row) begin
            state <= ROW;
          end else if (req.op == BOP_ALLOC) begin
            state <= ALLOC;
          end else begin
            state <= SINGLE;
          end
        end else if (grant[9]) begin
          case (spill_req.op)
            SOP_READ: begin
              state <= READ;
            end
            SOP_WRITE_ROW,
            SOP_SET_LINK,
            SOP_FREE: begin
              state <= ROW;
            end
            SOP_ALLOC: begin
              state <= ALLOC;
            end
            default: begin
              state <= SINGLE;
            end
          endcase
        end else if (start) begin
          hop_ack <= grant[7:0];
          state <= ROW;
        end
      end

      ROW: begin
        row <= read_row;
        match <= sig_match;
        bucket_used <= (bucket != 8'd0) & ~free_map[bucket];
        if (from_spill) begin
          state <= WRITE;
        end else if ((op == BOP_LOOKUP) | (op == BOP_INSERT)) begin
          saved_slot <= (op == BOP_LOOKUP) ? hit_slot : free_slot;
          if ((op == BOP_LOOKUP) ? hit_found : free_found) begin
            state <= (op == BOP_LOOKUP) ? POINTER : WRITE;
          end else if ((read_row.link != 8'd0) & hop_limit) begin
            pool_rsp_valid <= 1'b1;
            pool_rsp <= rsp_base;
            pool_rsp.kind <= BRS_LOOP;
            state <= IDLE;
          end else if (read_row.link != 8'd0) begin
            // the next row was read at this edge
            bucket <= read_row.link;
            saved_prev.is_pool <= 1'b1;
            saved_prev.bucket <= bucket;
            saved_skip <= '0;
            saved_link <= new_link + 8'd1;
          end else begin
            pool_rsp_valid <= 1'b1;
            pool_rsp <= rsp_base;
            pool_rsp.kind <= (op == BOP_LOOKUP) ? BRS_MISS : BRS_TAIL_FULL;
            pool_rsp.slot <= '0;
            pool_rsp.next_skip <= (op == BOP_LOOKUP) ? skip : 8'd0;
            pool_rsp.link <= '0;
            state <= IDLE;
          end
        end else begin
          state <= WRITE;
        end
      end

      // the word count decides only the valid bits, to keep it off the wide enables
      POINTER: begin
        pointer <= read_pointer;
        pool_rsp <= rsp_base;
        pool_rsp.kind <= BRS_CAND;
        pool_rsp.next_skip <= skip | (8'd1 << slot);
        pool_rsp.ptr <= read_pointer;
        pool_rsp.link <= new_link;
        if (cand_free) begin
          cand.entry <= entry;
          cand.ptr <= read_pointer;
        end
        if (!word_match) begin
          saved_skip <= skip | (8'd1 << slot);
          state <= RETRY;
        end else if (cand_free) begin
          cand_valid <= 1'b1;
          pool_rsp_valid <= 1'b1;
          state <= IDLE;
        end else begin
          state <= HOLD;
        end
      end

      RETRY: begin
        saved_slot <= retry_slot;
        if (retry_found) begin
          state <= POINTER;
        end else if ((row.link != 8'd0) & hop_limit) begin
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.kind <= BRS_LOOP;
          state <= IDLE;
        end else if (row.link != 8'd0) begin
          bucket <= row.link;
          saved_prev.is_pool <= 1'b1;
          saved_prev.bucket <= bucket;
          saved_skip <= '0;
          saved_link <= new_link + 8'd1;
          state <= ROW;
        end else begin
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.kind <= BRS_MISS;
          pool_rsp.slot <= '0;
          state <= IDLE;
        end
      end

      HOLD: begin
        if (cand_free) begin
          cand_valid <= 1'b1;
          cand.entry <= entry;
          cand.ptr <= pointer;
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.kind <= BRS_CAND;
          pool_rsp.next_skip <= skip | (8'd1 << slot);
          pool_rsp.ptr <= pointer;
          pool_rsp.link <= new_link;
          state <= IDLE;
        end
      end

      WRITE: begin
        count_valid <= 1'b1;
        count_after <= new_row.occupancy;
        count_before <= row.occupancy;
        state <= IDLE;
        if (freeing & bucket_used) begin
          free_map[bucket] <= 1'b1;
          free_count <= free_count + 8'd1;
        end
        if (from_spill) begin
          spill_done <= 1'b1;
        end else begin
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.link <= new_row.link;
          pool_rsp.next_skip <= '0;
          if (op == BOP_INSERT) begin
            pool_rsp.kind <= BRS_INSERTED;
            pool_rsp.ptr <= new_ptr;
          end else begin
            pool_rsp.kind <= BRS_DONE;
            pool_rsp.emptied <= new_row.occupancy == 8'd0;
          end
        end
      end

      // pointer writes and reservations
      SINGLE: begin
        state <= IDLE;
        if (from_spill) begin
          spill_done <= 1'b1;
          if (spill_req.op == SOP_RESERVE) begin
            spill_ok <= unreserved >= {1'b0, spill_req.bucket};
            if (unreserved >= {1'b0, spill_req.bucket}) begin
              reserved <= reserved + spill_req.bucket;
            end
          end else if (spill_req.op == SOP_RELEASE) begin
            spill_ok <= 1'b1;
            reserved <= '0;
          end
        end else begin
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.kind <= BRS_DONE;
          pool_rsp.next_skip <= '0;
          pool_rsp.ptr <= new_ptr;
          pool_rsp.link <= '0;
        end
      end

      ALLOC: begin
        state <= IDLE;
        if (alloc_ok) begin
          free_map[next_free] <= 1'b0;
          free_count <= free_count - 8'd1;
          count_valid <= 1'b1;
          count_after <= alloc_row.occupancy;
          count_before <= '0;
          if (from_spill) begin
            reserved <= reserved - 8'd1;
          end
        end
        if (from_spill) begin
          spill_done <= 1'b1;
          spill_ok <= alloc_ok;
          spill_bucket <= next_free;
        end else begin
          pool_rsp_valid <= 1'b1;
          pool_rsp <= rsp_base;
          pool_rsp.next_skip <= '0;
          pool_rsp.link <= '0;
          pool_rsp.slot <= '0;
          if (alloc_ok) begin
            pool_rsp.kind <= BRS_INSERTED;
            pool_rsp.loc.bucket <= next_free;
            pool_rsp.ptr <= new_ptr;
          end else begin
            pool_rsp.kind <= BRS_NO_POOL;
            pool_rsp.loc.bucket <= '0;
          end
        end
      end

      // the row and the first pointer were read at the start edge
      READ: begin
        if (slot == 3'd0) begin
          row <= read_row;
          spill_row_valid <= 1'b1;
        end
        pointer <= read_pointer;
        spill_ptr_valid <= 1'b1;
        spill_slot <= slot;
        saved_slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          spill_done <= 1'b1;
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (!rst_n) begin
      state <= CLEAR;
      clear_row <= '0;
      clear_done <= 1'b0;
      req_valid <= 1'b0;
      pool_req_ready <= 1'b0;
      first <= 1'b0;
      from_spill <= 1'b0;
      pool_rsp_valid <= 1'b0;
      hop_ack <= '0;
      cand_valid <= 1'b0;
      spill_done <= 1'b0;
      spill_ok <= 1'b0;
      spill_row_valid <= 1'b0;
      spill_ptr_valid <= 1'b0;
      count_valid <= 1'b0;
      delta_valid <= 1'b0;
      slots <= '0;
      free_map <= {{255{1'b1}}, 1'b0};
      free_count <= 8'd255;
      reserved <= '0;
    end
  end

  assign pool_used = ~free_count;

  assign spill_rsp.done = spill_done;
  assign spill_rsp.ok = spill_ok;
  assign spill_rsp.bucket = spill_bucket;
  assign spill_rsp.row_valid = spill_row_valid;
  assign spill_rsp.row = row;
  assign spill_rsp.ptr_valid = spill_ptr_valid;
  assign spill_rsp.slot = spill_slot;
  assign spill_rsp.ptr = pointer;

endmodule
