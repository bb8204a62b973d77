module csr_block (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [5:2]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             enable,
  output logic [63:0]      hash_seed,
  output logic [5:0]       bank_offset,
  output logic [5:0]       bucket_offset,
  output logic [5:0]       sig_offset,
  output logic [10:0]      range_mask,
  output logic [10:0]      range_value,
  output logic             spill_start,
  output logic             fill_start,
  output logic [7:0]       fill_count,
  output logic [14:0]      threshold,
  input  logic             clear_done,
  input  logic             range_spilled,
  input  logic             spill_running,
  input  logic             fill_running,
  input  logic             ev_spill_done,
  input  logic             ev_fill_done,
  input  logic             ev_fill_refused,
  input  logic             ev_fill_error,
  input  logic             ev_cmd_error,
  input  logic             ev_stale,
  input  logic             ev_chain_error,
  input  logic             ev_bad_length,
  input  logic [7:0]       spill_buckets,
  input  logic [11:0]      spill_images,
  input  logic [8:0][11:0] unit_slots,
  input  logic [7:0]       pool_used,
  output logic             irq
);

  localparam logic [3:0] ID           = 4'h0;
  localparam logic [3:0] CTRL         = 4'h1;
  localparam logic [3:0] STATUS       = 4'h2;
  localparam logic [3:0] IRQ_STATUS   = 4'h3;
  localparam logic [3:0] IRQ_ENABLE   = 4'h4;
  localparam logic [3:0] HASH_SEED_LO = 4'h5;
  localparam logic [3:0] HASH_SEED_HI = 4'h6;
  localparam logic [3:0] HASH_FIELDS  = 4'h7;
  localparam logic [3:0] SPILL_RANGE  = 4'h8;
  localparam logic [3:0] SPILL_CMD    = 4'h9;
  localparam logic [3:0] SPILL_RESULT = 4'hA;
  localparam logic [3:0] OCCUPANCY    = 4'hB;
  localparam logic [3:0] THRESHOLD    = 4'hC;
  localparam logic [3:0] ERRORS       = 4'hD;

  localparam logic [31:0] ID_VALUE = 32'h4B48_4945;

  logic        write;
  logic        hash_write_refused;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_events;
  logic [7:0]  result_buckets;
  logic [11:0] result_images;
  logic [15:0] stale_count;
  logic [15:0] bad_length_count;
  logic [12:0] pair_sum [4];
  logic [11:0] last_slots;
  logic [14:0] slots_used;
  logic [7:0]  pool_buckets;
  logic        threshold_reached;
  logic [31:0] read_value;

  assign write = reg_req && reg_write;

  // the hash fields stay fixed under stored keys, and a write to them then
  // answers ERROR
  assign hash_write_refused = reg_write && enable
      && (reg_addr == HASH_SEED_LO || reg_addr == HASH_SEED_HI || reg_addr == HASH_FIELDS);

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= '0;
      hash_seed <= '0;
      bank_offset <= 6'd0;
      bucket_offset <= 6'd11;
      sig_offset <= 6'd32;
      range_mask <= '0;
      range_value <= '0;
      threshold <= 15'h7FFF;
    end else if (write) begin
      case (reg_addr)
        CTRL: begin
          enable <= reg_wdata[0];
        end
        IRQ_ENABLE: begin
          irq_enable <= reg_wdata[7:0];
        end
        HASH_SEED_LO: begin
          if (!enable) begin
            hash_seed[31:0] <= reg_wdata;
          end
        end
        HASH_SEED_HI: begin
          if (!enable) begin
            hash_seed[63:32] <= reg_wdata;
          end
        end
        HASH_FIELDS: begin
          if (!enable) begin
            bank_offset <= reg_wdata[5:0];
            bucket_offset <= reg_wdata[13:8];
            sig_offset <= reg_wdata[21:16];
          end
        end
        SPILL_RANGE: begin
          range_mask <= reg_wdata[10:0];
          range_value <= reg_wdata[26:16];
        end
        THRESHOLD: begin
          threshold <= reg_wdata[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  // spill and fill commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_start <= 1'b0;
      fill_start <= 1'b0;
    end else begin
      spill_start <= write && reg_addr == SPILL_CMD && reg_wdata[0];
      fill_start <= write && reg_addr == SPILL_CMD && reg_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (write && reg_addr == SPILL_CMD) begin
      fill_count <= reg_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_buckets <= '0;
      result_images <= '0;
    end else if (ev_spill_done) begin
      result_buckets <= spill_buckets;
      result_images <= spill_images;
    end
  end

  // occupancy sum, two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] <= '0;
      end
      last_slots <= '0;
      slots_used <= '0;
      pool_buckets <= '0;
      threshold_reached <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] <= 13'(unit_slots[2 * i]) + 13'(unit_slots[2 * i + 1]);
      end
      last_slots <= unit_slots[8];
      slots_used <= 15'(pair_sum[0]) + 15'(pair_sum[1]) + 15'(pair_sum[2]) + 15'(pair_sum[3]) + 15'(last_slots);
      pool_buckets <= pool_used;
      threshold_reached <= slots_used >= threshold;
    end
  end

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {ev_chain_error, threshold_reached, ev_stale, ev_cmd_error, ev_fill_error, ev_fill_refused, ev_fill_done, ev_spill_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (write && reg_addr == IRQ_STATUS) begin
      irq_status <= (irq_status & ~reg_wdata[7:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // error counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      bad_length_count <= '0;
    end else if (write && reg_addr == ERRORS) begin
      stale_count <= 16'(ev_stale);
      bad_length_count <= 16'(ev_bad_length);
    end else begin
      if (ev_stale && stale_count != 16'hFFFF) begin
        stale_count <= stale_count + 16'd1;
      end
      if (ev_bad_length && bad_length_count != 16'hFFFF) begin
        bad_length_count <= bad_length_count + 16'd1;
      end
    end
  end

  // read data and acknowledge
  always_comb begin
    case (reg_addr)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {31'd0, enable};
      STATUS: read_value = {28'd0, fill_running, spill_running, range_spilled, clear_done};
      IRQ_STATUS: read_value = {24'd0, irq_status};
      IRQ_ENABLE: read_value = {24'd0, irq_enable};
      HASH_SEED_LO: read_value = hash_seed[31:0];
      HASH_SEED_HI: read_value = hash_seed[63:32];
      HASH_FIELDS: read_value = {10'd0, sig_offset, 2'd0, bucket_offset, 2'd0, bank_offset};
      SPILL_RANGE: read_value = {5'd0, range_value, 5'd0, range_mask};
      SPILL_RESULT: read_value = {4'd0, result_images, 8'd0, result_buckets};
      OCCUPANCY: read_value = {8'd0, pool_buckets, 1'b0, slots_used};
      THRESHOLD: read_value = {17'd0, threshold};
      ERRORS: read_value = {bad_length_count, stale_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_error <= reg_req && (reg_addr > ERRORS || hash_write_refused);
      if (reg_req) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
