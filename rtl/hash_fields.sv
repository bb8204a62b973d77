module hash_fields
  import hie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [63:0]           hash,
  input  logic                  done_valid,
  input  logic                  done_open,
  input  logic                  done_address,
  input  logic [ENTRY_BITS-1:0] done_entry,
  input  logic                  done_bad,
  input  logic [4:0]            done_words,
  input  logic [ADDR_BITS-1:0]  done_expect,

  input  logic [5:0]            bank_offset,
  input  logic [5:0]            bucket_offset,
  input  logic [5:0]            sig_offset,
  input  logic                  range_spilled,
  input  logic [10:0]           spilled_mask,
  input  logic [10:0]           spilled_value,

  output logic                  fields_valid,
  output logic                  fields_open,
  output logic                  fields_address,
  output logic [ENTRY_BITS-1:0] fields_entry,
  output logic                  fields_bad,
  output logic                  fields_spilled,
  output logic [2:0]            fields_bank,
  output logic [7:0]            fields_bucket,
  output logic [SIG_BITS-1:0]   fields_sig,
  output logic [4:0]            fields_words,
  output logic [ADDR_BITS-1:0]  fields_expect
);

  logic [2:0]            bank;
  logic [7:0]            bucket;
  logic [SIG_BITS-1:0]   sig;
  logic                  spilled;

  // each field counts upward from its offset and wraps from bit 63 to bit 0
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bank[i] = hash[6'(bank_offset + 6'(i))];
    end
    for (int i = 0; i < 8; i++) begin
      bucket[i] = hash[6'(bucket_offset + 6'(i))];
    end
    for (int i = 0; i < SIG_BITS; i++) begin
      sig[i] = hash[6'(sig_offset + 6'(i))];
    end
  end

  assign spilled = range_spilled & ((({bank, bucket} ^ spilled_value) & spilled_mask) == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
      fields_address <= 1'b0;
    end else begin
      fields_valid <= done_valid;
      fields_address <= done_address;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid | done_address) begin
      fields_entry <= done_entry;
      fields_bad <= done_bad;
    end
    if (done_valid) begin
      fields_open <= done_open;
      fields_spilled <= spilled & ~done_bad;
      fields_bank <= bank;
      fields_bucket <= bucket;
      fields_sig <= sig;
      fields_words <= done_words;
    end
    if (done_address) begin
      fields_expect <= done_expect;
    end
  end

endmodule
