package hie_pkg;

  // header and response fields
  typedef enum logic [1:0] {
    OP_GET      = 2'd0,
    OP_PUT      = 2'd1,
    OP_DELETE   = 2'd2,
    OP_RELOCATE = 2'd3
  } opcode_t;

  typedef enum logic [3:0] {
    ST_HIT       = 4'd0,
    ST_MISS      = 4'd1,
    ST_INSERTED  = 4'd2,
    ST_UPDATED   = 4'd3,
    ST_DELETED   = 4'd4,
    ST_RELOCATED = 4'd5,
    ST_FULL      = 4'd6,
    ST_SPILLED   = 4'd7,
    ST_BAD_LEN   = 4'd8,
    ST_STALE     = 4'd9,
    ST_CHAIN     = 4'd10
  } status_t;

  localparam int ENTRY_BITS = 6;
  localparam int SIG_BITS   = 14;
  localparam int PTR_BITS   = 39;
  localparam int ADDR_BITS  = 30;

  // pointer slot: valid, size class, key words minus one, record address
  typedef struct packed {
    logic                 valid;
    logic [2:0]           size_class;
    logic [4:0]           key_words;
    logic [ADDR_BITS-1:0] addr;
  } ptr_t;

  // bucket row: link, occupancy, eight signatures
  typedef struct packed {
    logic [7:0]            link;
    logic [7:0]            occupancy;
    logic [7:0][SIG_BITS-1:0] sig;
  } bucket_row_t;

  // place of a slot or bucket in a chain; pool bucket ids are 1 to 255
  typedef struct packed {
    logic       is_pool;
    logic [7:0] bucket;
  } bucket_loc_t;

  // tracker to bank_unit and pool_unit
  typedef enum logic [2:0] {
    BOP_LOOKUP     = 3'd0,  // next signature and word-count match from bucket, skipping 'skip'
    BOP_INSERT     = 3'd1,  // first free slot along the chain from bucket
    BOP_WRITE_PTR  = 3'd2,  // pointer of (bucket, slot) := ptr
    BOP_CLEAR_SLOT = 3'd3,  // occupancy bit of (bucket, slot) := 0
    BOP_SET_LINK   = 3'd4,  // link of bucket := link
    BOP_ALLOC      = 3'd5,  // pool only: take a free bucket, write slot 0 with sig and ptr, link 0
    BOP_FREE       = 3'd6   // pool only: return bucket to the free map
  } bank_op_t;

  typedef struct packed {
    bank_op_t              op;
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            bucket;   // bank bucket row, or pool bucket id at the pool
    logic [SIG_BITS-1:0]   sig;
    logic [4:0]            key_words;
    logic [7:0]            skip;
    logic [2:0]            slot;
    ptr_t                  ptr;
    logic [7:0]            link;     // also the hop count of a lookup resumed in the pool
  } bank_req_t;

  // bank_unit to pool_unit: a walk that leaves the bank bucket through its link
  typedef struct packed {
    bank_op_t              op;       // BOP_LOOKUP or BOP_INSERT
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            bucket;   // pool bucket id taken from the link
    bucket_loc_t           prev;     // the bank bucket that linked to it
    logic [SIG_BITS-1:0]   sig;
    logic [4:0]            key_words;
    ptr_t                  ptr;
  } hop_req_t;

  // bank_unit and pool_unit to tracker; the tracker takes one of each unit every cycle
  typedef enum logic [2:0] {
    BRS_CAND      = 3'd0,  // probe candidate issued for loc/slot; ptr is the stored pointer
    BRS_MISS      = 3'd1,  // chain ended with no further match
    BRS_INSERTED  = 3'd2,  // new slot written at loc/slot
    BRS_TAIL_FULL = 3'd3,  // chain has no free slot; loc is its tail
    BRS_DONE      = 3'd4,  // write finished; after CLEAR_SLOT, emptied and link tell about the bucket
    BRS_NO_POOL   = 3'd5,  // BOP_ALLOC found no unreserved free pool bucket
    BRS_LOOP      = 3'd6   // walk stopped at its hop limit, the chain loops
  } bank_rsp_kind_t;

  typedef struct packed {
    bank_rsp_kind_t        kind;
    logic [ENTRY_BITS-1:0] entry;
    bucket_loc_t           loc;
    bucket_loc_t           prev;     // predecessor of loc in the chain (for unlink)
    logic [2:0]            slot;
    logic [7:0]            next_skip;// slots of loc tried so far, this candidate included
    ptr_t                  ptr;
    logic [7:0]            link;     // link field of loc; with BRS_CAND from the pool, the walk's hop count
    logic                  emptied;  // CLEAR_SLOT left loc with no occupied slot
  } bank_rsp_t;

  // bank_unit and pool_unit to probe_port
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    ptr_t                  ptr;
  } probe_cand_t;

  function automatic logic [63:0] probe_word(probe_cand_t c);
    return {20'd0, c.entry, c.ptr.size_class, c.ptr.key_words, c.ptr.addr};
  endfunction

  function automatic logic [63:0] response_word(logic [5:0] tag, status_t status,
                                                opcode_t opcode, ptr_t ptr);
    return {tag, status, opcode, 13'd0, ptr};
  endfunction

  // spill_engine to bank_unit and pool_unit
  typedef enum logic [2:0] {
    SOP_READ      = 3'd0,  // bucket row, then its eight pointers in slot order
    SOP_WRITE_ROW = 3'd1,  // row of bucket := row
    SOP_WRITE_PTR = 3'd2,  // pointer of (bucket, slot) := ptr
    SOP_SET_LINK  = 3'd3,  // link of bucket := row.link
    SOP_ALLOC     = 3'd4,  // pool only: take a reserved free bucket and write row there, link 0
    SOP_FREE      = 3'd5,  // pool only: clear bucket and return it to the free map
    SOP_RESERVE   = 3'd6,  // pool only: reserve 'bucket' free buckets, refused when too few
    SOP_RELEASE   = 3'd7   // pool only: drop every reservation
  } spill_op_t;

  typedef struct packed {
    spill_op_t    op;
    logic [7:0]   bucket;    // bucket, or the count of SOP_RESERVE
    logic [2:0]   slot;
    bucket_row_t  row;
    ptr_t         ptr;
  } spill_req_t;

  // the request is held until done; a unit ignores it in the cycle done is high
  typedef struct packed {
    logic         done;      // one-cycle pulse, request finished
    logic         ok;        // with done: SOP_ALLOC or SOP_RESERVE granted
    logic [7:0]   bucket;    // with done: bucket taken by SOP_ALLOC
    logic         row_valid; // SOP_READ: row is the bucket row
    bucket_row_t  row;
    logic         ptr_valid; // SOP_READ: ptr is the pointer of slot
    logic [2:0]   slot;
    ptr_t         ptr;
  } spill_rsp_t;

endpackage
