module hash_crc64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [6:0]   length,
  input  logic [63:0]  seed,
  output logic         hash_valid,
  output logic [63:0]  hash
);

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  // bit-serial reference, byte 0 first and bit 7 of each byte first
  function automatic logic [63:0] serial_crc(logic [63:0] crc, logic [127:0] data);
    logic [63:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 16; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = value[63] ^ data[8 * i + b];
        value = {value[62:0], 1'b0} ^ (POLY & {64{feedback}});
      end
    end
    return value;
  endfunction

  // each result bit is the parity of a fixed set of {crc, data} bits, found
  // from the serial form at elaboration; synthesis then builds one balanced
  // XOR tree a bit, where the serial loop left a 128-stage chain
  function automatic logic [63:0][191:0] tap_sets();
    logic [63:0][191:0] sets;
    logic [191:0]       unit;
    logic [63:0]        column;
    for (int k = 0; k < 192; k++) begin
      unit = 192'd1 << k;
      column = serial_crc(unit[191:128], unit[127:0]);
      for (int j = 0; j < 64; j++) begin
        sets[j][k] = column[j];
      end
    end
    return sets;
  endfunction

  localparam logic [63:0][191:0] TAPS = tap_sets();

  logic [63:0] state;
  logic [63:0] start;
  logic [63:0] updated;

  assign start = beat_first ? seed ^ {1'b0, length, 56'd0} : state;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      updated[j] = ^({start, beat_data} & TAPS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      state <= updated;
    end
    if (beat_valid && beat_last) begin
      hash <= updated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= beat_valid && beat_last;
    end
  end

endmodule
