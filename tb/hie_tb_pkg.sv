package hie_tb_pkg;

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  localparam int BANK_BUCKETS = 2048;
  localparam int POOL_BUCKETS = 255;
  localparam int NODES = BANK_BUCKETS + POOL_BUCKETS;
  localparam int POOL_HOPS = 255;

  localparam int S_TEST = 0;
  localparam int S_CMD = 1;
  localparam int S_RSP = 2;
  localparam int S_PRB = 3;
  localparam int S_REC = 4;
  localparam int S_SPL = 5;
  localparam int S_FIL = 6;
  localparam int S_KEY = 7;
  localparam int S_BUS = 8;
  localparam int S_AHB = 9;
  localparam int S_MIX = 10;
  localparam int STREAMS = 12;

  localparam int OP_GET = 0;
  localparam int OP_PUT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_RELOCATE = 3;

  localparam int ST_HIT = 0;
  localparam int ST_MISS = 1;
  localparam int ST_INSERTED = 2;
  localparam int ST_UPDATED = 3;
  localparam int ST_DELETED = 4;
  localparam int ST_RELOCATED = 5;
  localparam int ST_FULL = 6;
  localparam int ST_SPILLED = 7;
  localparam int ST_BAD_LENGTH = 8;
  localparam int ST_STALE = 9;
  localparam int ST_CHAIN_ERROR = 10;

  // register map
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_STATUS = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] R_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] R_SEED_LO = 12'h014;
  localparam logic [11:0] R_SEED_HI = 12'h018;
  localparam logic [11:0] R_HASH_FIELDS = 12'h01C;
  localparam logic [11:0] R_SPILL_RANGE = 12'h020;
  localparam logic [11:0] R_SPILL_CMD = 12'h024;
  localparam logic [11:0] R_SPILL_RESULT = 12'h028;
  localparam logic [11:0] R_OCCUPANCY = 12'h02C;
  localparam logic [11:0] R_THRESHOLD = 12'h030;
  localparam logic [11:0] R_ERRORS = 12'h034;
  localparam logic [11:0] R_SENSOR_CODE = 12'h040;
  localparam logic [11:0] R_SENSOR_TRIM = 12'h044;

  localparam int IRQ_SPILL_DONE = 0;
  localparam int IRQ_FILL_DONE = 1;
  localparam int IRQ_FILL_REFUSED = 2;
  localparam int IRQ_FILL_ERROR = 3;
  localparam int IRQ_CMD_ERROR = 4;
  localparam int IRQ_STALE = 5;
  localparam int IRQ_THRESHOLD = 6;
  localparam int IRQ_CHAIN_ERROR = 7;

  localparam logic [31:0] ID_VALUE = 32'h4B48_4945;
  localparam logic [23:0] FIELDS_RESET = 24'h20_0B00;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_DROPPED = -1;

  function automatic string status_name(int status);
    case (status)
      ST_HIT: return "hit";
      ST_MISS: return "miss";
      ST_INSERTED: return "inserted";
      ST_UPDATED: return "updated";
      ST_DELETED: return "deleted";
      ST_RELOCATED: return "relocated";
      ST_FULL: return "full";
      ST_SPILLED: return "spilled";
      ST_BAD_LENGTH: return "bad length";
      ST_STALE: return "stale";
      ST_CHAIN_ERROR: return "chain error";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // crc-64 and fields
  function automatic logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[63] ^ data[bit_index];
      crc = {crc[62:0], 1'b0};
      if (feedback)
        crc = crc ^ POLY;
    end
    return crc;
  endfunction

  function automatic logic [63:0] crc_zero_step(logic [63:0] crc);
    return crc[63] ? ({crc[62:0], 1'b0} ^ POLY) : {crc[62:0], 1'b0};
  endfunction

  function automatic int key_beats(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [63:0] key_hash(logic [63:0] seed, int length, logic [1023:0] key);
    logic [63:0] crc;
    crc = seed ^ (64'(length - 1) << 56);
    for (int index = 0; index < 16 * key_beats(length); index++)
      crc = crc_byte(crc, (index < length) ? key[8 * index +: 8] : 8'h00);
    return crc;
  endfunction

  function automatic int take_field(logic [63:0] value, int offset, int width);
    logic [127:0] twice;
    twice = {value, value};
    return int'((twice >> (offset % 64)) & ((128'd1 << width) - 1));
  endfunction

  function automatic int field_bank(logic [63:0] hash_value, logic [23:0] fields);
    return take_field(hash_value, int'(fields[5:0]), 3);
  endfunction

  function automatic int field_bucket(logic [63:0] hash_value, logic [23:0] fields);
    return take_field(hash_value, int'(fields[13:8]), 8);
  endfunction

  function automatic int field_sig(logic [63:0] hash_value, logic [23:0] fields);
    return take_field(hash_value, int'(fields[21:16]), 14);
  endfunction

  function automatic bit in_range(int bank_bucket, logic [10:0] mask, logic [10:0] value);
    return (11'(bank_bucket) & mask) == (value & mask);
  endfunction

  function automatic logic [38:0] make_ptr(int size_class, int length, logic [29:0] address);
    return {1'b1, 3'(size_class), 5'((length - 1) / 4), address};
  endfunction

  function automatic bit keys_equal(logic [1023:0] a, logic [1023:0] b, int length);
    for (int index = 0; index < length; index++)
      if (a[8 * index +: 8] !== b[8 * index +: 8])
        return 0;
    return 1;
  endfunction

  function automatic logic [1023:0] clip_key(logic [1023:0] key, int length);
    logic [1023:0] mask;
    mask = (length >= 128) ? '1 : ((1024'd1 << (8 * length)) - 1);
    return key & mask;
  endfunction

  // Solves the first eight key bytes over GF(2) so that the hash gets the
  // wanted bank bucket and, if sig >= 0, the wanted signature. The CRC is
  // affine in the key, so each free bit flips a fixed set of hash bits.
  function automatic bit solve_key(input logic [63:0] seed, input logic [23:0] fields,
                                   input int length, input int bank_bucket, input int sig,
                                   input logic [63:0] choice, inout logic [1023:0] key);
    logic [63:0] delta [64];
    logic [63:0] state;
    logic [63:0] base;
    logic [63:0] rows [25];
    bit rhs [25];
    int positions [25];
    bit levels [25];
    int count;
    int free_bits;
    int pivot_of [25];
    int rank;
    logic [63:0] solution;
    logic [63:0] hash_value;

    free_bits = (length >= 8) ? 64 : 8 * length;
    key = clip_key(key, length);
    base = key_hash(seed, length, key);

    state = POLY;
    for (int step = 0; step < 128 * key_beats(length) - free_bits; step++)
      state = crc_zero_step(state);
    for (int position = free_bits - 1; position >= 0; position--) begin
      delta[position] = state;
      state = crc_zero_step(state);
    end

    count = 0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      positions[count] = (int'(fields[5:0]) + bit_index) % 64;
      levels[count] = bank_bucket[8 + bit_index];
      count++;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      positions[count] = (int'(fields[13:8]) + bit_index) % 64;
      levels[count] = bank_bucket[bit_index];
      count++;
    end
    if (sig >= 0)
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        positions[count] = (int'(fields[21:16]) + bit_index) % 64;
        levels[count] = sig[bit_index];
        count++;
      end

    for (int row = 0; row < count; row++) begin
      rows[row] = '0;
      for (int position = 0; position < free_bits; position++)
        rows[row][position] = delta[position][positions[row]];
      rhs[row] = levels[row] ^ base[positions[row]];
    end

    // elimination to reduced row echelon form
    rank = 0;
    for (int column = 0; column < free_bits && rank < count; column++) begin
      int found;
      found = -1;
      for (int row = rank; row < count; row++)
        if (rows[row][column]) begin
          found = row;
          break;
        end
      if (found < 0)
        continue;
      begin
        logic [63:0] swap_row;
        bit swap_rhs;
        swap_row = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap_row;
        swap_rhs = rhs[found];
        rhs[found] = rhs[rank];
        rhs[rank] = swap_rhs;
      end
      for (int row = 0; row < count; row++)
        if (row != rank && rows[row][column]) begin
          rows[row] = rows[row] ^ rows[rank];
          rhs[row] = rhs[row] ^ rhs[rank];
        end
      pivot_of[rank] = column;
      rank++;
    end
    for (int row = rank; row < count; row++)
      if (rhs[row])
        return 0;

    solution = choice;
    if (free_bits < 64)
      solution = solution & ((64'd1 << free_bits) - 1);
    for (int row = 0; row < rank; row++)
      solution[pivot_of[row]] = 1'b0;
    for (int row = 0; row < rank; row++)
      solution[pivot_of[row]] = rhs[row] ^ (^(rows[row] & solution));

    for (int position = 0; position < free_bits; position++)
      if (solution[position])
        key[8 * (position / 8) + 7 - (position % 8)] = ~key[8 * (position / 8) + 7 - (position % 8)];

    hash_value = key_hash(seed, length, key);
    if (field_bank(hash_value, fields) * 256 + field_bucket(hash_value, fields) != bank_bucket % 2048)
      return 0;
    if (sig >= 0 && field_sig(hash_value, fields) != sig)
      return 0;
    return 1;
  endfunction

endpackage
