module bank_unit
  import hie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // tracker requests and results
  input  logic        bank_req_valid,
  output logic        bank_req_ready,
  input  bank_req_t   bank_req,
  output logic        bank_rsp_valid,
  output bank_rsp_t   bank_rsp,

  // walk into the pool
  output logic        hop_valid,
  output hop_req_t    hop_req,
  input  logic        hop_ack,

  // probe candidate
  output logic        cand_valid,
  output probe_cand_t cand,
  input  logic        cand_ack,

  // spill engine
  input  logic        spill_valid,
  input  spill_req_t  spill_req,
  output spill_rsp_t  spill_rsp,

  // status
  output logic        clear_done,
  output logic [11:0] slots
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    ROW,
    POINTER,
    RETRY,
    HOLD,
    HOP,
    WRITE,
    SINGLE,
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

  function automatic logic reads_row(bank_op_t op);
    case (op)
      BOP_LOOKUP,
      BOP_INSERT,
      BOP_CLEAR_SLOT,
      BOP_SET_LINK: return 1'b1;
      default:      return 1'b0;
    endcase
  endfunction

  state_t      state;
  logic        from_spill;
  logic        last_spill;
  bucket_row_t row;
  logic [7:0]  match;
  logic [7:0]  skip;
  logic [2:0]  slot;
  ptr_t        pointer;
  logic [7:0]  clear_row;
  logic        spill_done;
  logic        spill_row_valid;
  logic        spill_ptr_valid;
  logic [2:0]  spill_slot;

  // an operation reads the request register in its first cycle and works from its
  // own copy after that, which frees the register as soon as the operation starts
  logic        req_valid;
  bank_req_t   req;
  logic        first;
  bank_req_t   work;
  bank_req_t   current;

  assign current = first ? req : work;

  // macros
  logic         bucket_ce;
  logic         bucket_we;
  logic [7:0]   bucket_addr;
  logic [127:0] bucket_wdata;
  logic [127:0] bucket_rdata;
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
    .clock_enable (bucket_ce),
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

  // signature compare on the row just read
  logic [7:0] sig_match;
  logic       hit_found;
  logic [2:0] hit_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sig_match[s] = read_row.occupancy[s] & ~current.skip[s] & (read_row.sig[s] == current.sig);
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

  // next match in the registered row
  logic       retry_found;
  logic [2:0] retry_slot;

  first_set #(.WIDTH(8)) u_retry (
    .bits  (match & ~skip),
    .found (retry_found),
    .index (retry_slot)
  );

  logic word_match;
  logic cand_free;

  assign word_match = read_pointer.key_words == current.key_words;
  assign cand_free = ~cand_valid | cand_ack;

  // tracker and spill engine take turns
  logic spill_pending;
  logic start_tracker;
  logic start_spill;
  logic spill_reads_row;

  assign spill_pending = spill_valid & ~spill_done;
  assign start_tracker = (state == IDLE) & req_valid & (~spill_pending | last_spill);
  assign start_spill = (state == IDLE) & spill_pending & (~req_valid | ~last_spill);

  always_comb begin
    case (spill_req.op)
      SOP_READ,
      SOP_WRITE_ROW,
      SOP_SET_LINK: spill_reads_row = 1'b1;
      default:      spill_reads_row = 1'b0;
    endcase
  end

  // while a tracker operation leaves the bucket macro idle, the row of a waiting request
  // is read at each edge. When the operation ends at that edge the waiting one goes
  // straight to ROW, so that lookups to one bank can follow each other every two cycles
  logic next_ready;
  logic early_read;

  assign next_ready = req_valid & ~spill_pending & reads_row(req.op);
  assign early_read = ~from_spill & next_ready & ((state == ROW) | (state == POINTER) | (state == RETRY));

  // row written back by a read-modify-write
  bucket_row_t new_row;

  always_comb begin
    new_row = row;
    if (from_spill) begin
      if (spill_req.op == SOP_WRITE_ROW) begin
        new_row = spill_req.row;
      end else begin
        new_row.link = spill_req.row.link;
      end
    end else begin
      case (current.op)
        BOP_INSERT: begin
          new_row.sig[slot] = current.sig;
          new_row.occupancy[slot] = 1'b1;
        end
        BOP_CLEAR_SLOT: begin
          new_row.occupancy[slot] = 1'b0;
        end
        default: begin
          new_row.link = current.link;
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

  // bucket macro
  always_comb begin
    bucket_we = (state == CLEAR) | (state == WRITE);
    bucket_wdata = (state == CLEAR) ? '0 : new_row;
    if (state == IDLE) begin
      bucket_ce = start_tracker ? reads_row(req.op) : (start_spill & spill_reads_row);
      bucket_addr = start_tracker ? req.bucket : spill_req.bucket;
    end else if (state == CLEAR) begin
      bucket_ce = 1'b1;
      bucket_addr = clear_row;
    end else if (state == WRITE) begin
      bucket_ce = 1'b1;
      bucket_addr = from_spill ? spill_req.bucket : current.bucket;
    end else begin
      bucket_ce = early_read;
      bucket_addr = req.bucket;
    end
  end

  // pointer macro; in ROW the slot and enable come straight from the compare
  logic row_lookup;
  logic pointer_ce_other;

  assign row_lookup = (state == ROW) & ~from_spill & (current.op == BOP_LOOKUP);

  always_comb begin
    pointer_ce_other = 1'b0;
    pointer_we = 1'b0;
    pointer_bucket = from_spill ? spill_req.bucket : current.bucket;
    pointer_slot = slot;
    pointer_wdata = current.ptr;
    if (start_spill) begin
      pointer_ce_other = (spill_req.op == SOP_READ) | (spill_req.op == SOP_WRITE_PTR);
      pointer_we = spill_req.op == SOP_WRITE_PTR;
      pointer_bucket = spill_req.bucket;
      pointer_slot = (spill_req.op == SOP_READ) ? 3'd0 : spill_req.slot;
      pointer_wdata = spill_req.ptr;
    end else if (state == RETRY) begin
      pointer_ce_other = retry_found;
      pointer_slot = retry_slot;
    end else if (state == WRITE) begin
      pointer_ce_other = ~from_spill & (current.op == BOP_INSERT);
      pointer_we = 1'b1;
    end else if (state == SINGLE) begin
      pointer_ce_other = current.op == BOP_WRITE_PTR;
      pointer_we = 1'b1;
      pointer_slot = current.slot;
    end else if (state == READ) begin
      pointer_ce_other = slot != 3'd7;
      pointer_slot = slot + 3'd1;
    end
  end

  assign pointer_ce = pointer_ce_other | (row_lookup & hit_found);
  assign pointer_addr = {pointer_bucket, row_lookup ? hit_slot : pointer_slot};

  // The pointer clock runs in ROW for every lookup. hit_found comes late from the
  // bucket read and is kept off the gate, whose clock arrives before the macro pin's.
  assign pointer_clock_enable = pointer_ce_other | row_lookup;

  // result and hop templates
  bank_rsp_t rsp_base;
  hop_req_t  hop_base;

  always_comb begin
    rsp_base = '0;
    rsp_base.entry = current.entry;
    rsp_base.loc.bucket = current.bucket;
    rsp_base.slot = slot;
    rsp_base.next_skip = skip;
    rsp_base.link = row.link;
    hop_base.op = current.op;
    hop_base.entry = current.entry;
    hop_base.bucket = row.link;
    hop_base.prev.is_pool = 1'b0;
    hop_base.prev.bucket = current.bucket;
    hop_base.sig = current.sig;
    hop_base.key_words = current.key_words;
    hop_base.ptr = current.ptr;
  end

  // end of a tracker operation
  logic ending;

  always_comb begin
    case (state)
      ROW:     ending = ~from_spill & (read_row.link == 8'd0) & ((current.op == BOP_LOOKUP) ? ~hit_found : ((current.op == BOP_INSERT) & ~free_found));
      POINTER: ending = word_match & cand_free;
      RETRY:   ending = ~retry_found & (row.link == 8'd0);
      default: ending = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    bank_rsp_valid <= 1'b0;
    spill_done <= 1'b0;
    spill_row_valid <= 1'b0;
    spill_ptr_valid <= 1'b0;
    first <= 1'b0;
    work <= current;
    count_valid <= 1'b0;
    delta_valid <= count_valid;

    delta <= $signed({1'b0, count_ones(count_after)}) - $signed({1'b0, count_ones(count_before)});
    if (delta_valid) begin
      slots <= slots + {{7{delta[4]}}, delta};
    end

    if (bank_req_valid & bank_req_ready) begin
      req <= bank_req;
      req_valid <= 1'b1;
      bank_req_ready <= 1'b0;
    end

    if (cand_ack) begin
      cand_valid <= 1'b0;
    end

    if (hop_ack) begin
      hop_valid <= 1'b0;
    end

    case (state)
      CLEAR: begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          state <= IDLE;
          clear_done <= 1'b1;
          bank_req_ready <= 1'b1;
        end
      end

      IDLE: begin
        if (start_tracker) begin
          from_spill <= 1'b0;
          last_spill <= 1'b0;
          first <= 1'b1;
          req_valid <= 1'b0;
          bank_req_ready <= 1'b1;
          state <= reads_row(req.op) ? ROW : SINGLE;
        end else if (start_spill) begin
          from_spill <= 1'b1;
          last_spill <= 1'b1;
          slot <= '0;
          if (spill_req.op == SOP_READ) begin
            state <= READ;
          end else if (spill_reads_row) begin
            state <= ROW;
          end else begin
            spill_done <= 1'b1;
          end
        end
      end

      ROW: begin
        row <= read_row;
        skip <= current.skip;
        match <= sig_match;
        if (from_spill) begin
          state <= WRITE;
        end else if (current.op == BOP_LOOKUP) begin
          slot <= hit_slot;
          if (hit_found) begin
            state <= POINTER;
          end else if (read_row.link != 8'd0) begin
            hop_valid <= 1'b1;
            hop_req <= hop_base;
            hop_req.bucket <= read_row.link;
            state <= HOP;
          end else begin
            bank_rsp_valid <= 1'b1;
            bank_rsp <= rsp_base;
            bank_rsp.kind <= BRS_MISS;
            bank_rsp.slot <= '0;
            bank_rsp.next_skip <= current.skip;
            bank_rsp.link <= '0;
          end
        end else if (current.op == BOP_INSERT) begin
          slot <= free_slot;
          if (free_found) begin
            state <= WRITE;
          end else if (read_row.link != 8'd0) begin
            hop_valid <= 1'b1;
            hop_req <= hop_base;
            hop_req.bucket <= read_row.link;
            state <= HOP;
          end else begin
            bank_rsp_valid <= 1'b1;
            bank_rsp <= rsp_base;
            bank_rsp.kind <= BRS_TAIL_FULL;
            bank_rsp.slot <= '0;
            bank_rsp.next_skip <= '0;
            bank_rsp.link <= '0;
          end
        end else begin
          slot <= current.slot;
          state <= WRITE;
        end
      end

      // the word count decides only the valid bits, to keep it off the wide enables
      POINTER: begin
        pointer <= read_pointer;
        bank_rsp <= rsp_base;
        bank_rsp.kind <= BRS_CAND;
        bank_rsp.next_skip <= skip | (8'd1 << slot);
        bank_rsp.ptr <= read_pointer;
        if (cand_free) begin
          cand.entry <= current.entry;
          cand.ptr <= read_pointer;
        end
        if (!word_match) begin
          skip <= skip | (8'd1 << slot);
          state <= RETRY;
        end else if (cand_free) begin
          cand_valid <= 1'b1;
          bank_rsp_valid <= 1'b1;
        end else begin
          state <= HOLD;
        end
      end

      RETRY: begin
        slot <= retry_slot;
        if (retry_found) begin
          state <= POINTER;
        end else if (row.link != 8'd0) begin
          hop_valid <= 1'b1;
          hop_req <= hop_base;
          state <= HOP;
        end else begin
          bank_rsp_valid <= 1'b1;
          bank_rsp <= rsp_base;
          bank_rsp.kind <= BRS_MISS;
          bank_rsp.slot <= '0;
        end
      end

      HOLD: begin
        if (cand_free) begin
          cand_valid <= 1'b1;
          cand.entry <= current.entry;
          cand.ptr <= pointer;
          bank_rsp_valid <= 1'b1;
          bank_rsp <= rsp_base;
          bank_rsp.kind <= BRS_CAND;
          bank_rsp.next_skip <= skip | (8'd1 << slot);
          bank_rsp.ptr <= pointer;
          state <= IDLE;
        end
      end

      HOP: begin
        if (hop_ack) begin
          state <= IDLE;
        end
      end

      WRITE: begin
        count_valid <= 1'b1;
        count_after <= new_row.occupancy;
        count_before <= row.occupancy;
        state <= IDLE;
        if (from_spill) begin
          spill_done <= 1'b1;
        end else begin
          bank_rsp_valid <= 1'b1;
          bank_rsp <= rsp_base;
          bank_rsp.link <= new_row.link;
          bank_rsp.next_skip <= '0;
          if (current.op == BOP_INSERT) begin
            bank_rsp.kind <= BRS_INSERTED;
            bank_rsp.ptr <= current.ptr;
          end else begin
            bank_rsp.kind <= BRS_DONE;
            bank_rsp.emptied <= new_row.occupancy == 8'd0;
          end
        end
      end

      // pointer write, and nothing for pool operations
      SINGLE: begin
        bank_rsp_valid <= 1'b1;
        bank_rsp <= rsp_base;
        bank_rsp.kind <= BRS_DONE;
        bank_rsp.slot <= current.slot;
        bank_rsp.next_skip <= '0;
        bank_rsp.ptr <= current.ptr;
        bank_rsp.link <= '0;
        state <= IDLE;
      end

      READ: begin
        if (slot == 3'd0) begin
          row <= read_row;
          spill_row_valid <= 1'b1;
        end
        pointer <= read_pointer;
        spill_ptr_valid <= 1'b1;
        spill_slot <= slot;
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          spill_done <= 1'b1;
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (ending) begin
      if (next_ready) begin
        first <= 1'b1;
        req_valid <= 1'b0;
        bank_req_ready <= 1'b1;
        state <= ROW;
      end else begin
        state <= IDLE;
      end
    end

    if (!rst_n) begin
      state <= CLEAR;
      clear_row <= '0;
      clear_done <= 1'b0;
      req_valid <= 1'b0;
      bank_req_ready <= 1'b0;
      first <= 1'b0;
      from_spill <= 1'b0;
      last_spill <= 1'b0;
      bank_rsp_valid <= 1'b0;
      hop_valid <= 1'b0;
      cand_valid <= 1'b0;
      spill_done <= 1'b0;
      count_valid <= 1'b0;
      delta_valid <= 1'b0;
      spill_row_valid <= 1'b0;
      spill_ptr_valid <= 1'b0;
      slots <= '0;
    end
  end

  assign spill_rsp.done = spill_done;
  assign spill_rsp.ok = 1'b0;
  assign spill_rsp.bucket = '0;
  assign spill_rsp.row_valid = spill_row_valid;
  assign spill_rsp.row = row;
  assign spill_rsp.ptr_valid = spill_ptr_valid;
  assign spill_rsp.slot = spill_slot;
  assign spill_rsp.ptr = pointer;

endmodule
