module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        ahb_irq,
  output logic        host_req,
  output logic        host_write,
  output logic [5:2]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        core_irq,
  output logic        trim_write,
  input  logic [11:0] sensor_code,
  input  logic        sensor_code_valid,
  input  logic [5:0]  sensor_trim,
  input  logic        sensor_rst_n
);

  logic        write_data;
  logic        core_wait;
  logic        bus_start;
  logic [2:0]  reset_starts;
  logic        held;
  logic [11:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic        start;
  logic [11:0] address;
  logic        access_write;
  logic        word_access;
  logic        core_space;
  logic        code_address;
  logic        trim_address;
  logic        sensor_access;
  logic        irq_sync;
  logic [5:0]  trim_current;

  assign bus_start = ahb_sel && ahb_ready && ahb_trans[1];

  // A master released by the same hresetn may start while hrst_n is still
  // low. An address phase taken in the last three reset edges, which cover the
  // synchronizer's release, is held and served on the first edge out of reset,
  // with its data phase stretched. The same window bounds the stretch of a
  // transfer in a long reset and gives reset_starts a known value.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reset_starts <= {reset_starts[1:0], bus_start};
    end else begin
      reset_starts <= 3'd0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n && bus_start) begin
      held_addr <= ahb_addr;
      held_write <= ahb_write;
      held_size <= ahb_size;
    end
  end

  assign held = hrst_n && reset_starts != 3'd0;

  // address phase decode; sensor registers answer ERROR while the sensor
  // domain is in reset, as core registers do during a core reset
  assign start = held || bus_start;
  assign address = held ? held_addr : ahb_addr;
  assign access_write = held ? held_write : ahb_write;
  assign word_access = (held ? held_size : ahb_size) == 3'd2 && address[1:0] == 2'd0;
  assign core_space = address[11:6] == 6'd0;
  assign code_address = address[11:2] == 10'h010;
  assign trim_address = address[11:2] == 10'h011;
  assign sensor_access = (code_address || trim_address) && sensor_rst_n;

  // a data phase ends while ahb_readyout is high; ahb_resp high with
  // ahb_readyout low is the first cycle of an ERROR response
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_readyout <= !bus_start && reset_starts[1:0] == 2'd0;
      ahb_resp <= 1'b0;
      write_data <= 1'b0;
      core_wait <= 1'b0;
    end else if (write_data) begin
      write_data <= 1'b0;
      core_wait <= 1'b1;
    end else if (core_wait) begin
      if (host_done) begin
        core_wait <= 1'b0;
        ahb_readyout <= !host_error;
        ahb_resp <= host_error;
      end
    end else if (!ahb_readyout && !held) begin
      ahb_readyout <= 1'b1;
    end else begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      if (start) begin
        if (!word_access || !(core_space || sensor_access)) begin
          ahb_readyout <= 1'b0;
          ahb_resp <= 1'b1;
        end else if (core_space) begin
          ahb_readyout <= 1'b0;
          write_data <= access_write;
          core_wait <= !access_write;
        end
      end
    end
  end

  // core registers, writes wait one cycle for their data
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= (start && word_access && core_space && !access_write) || write_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      host_write <= access_write;
      host_addr <= address[5:2];
    end
    if (write_data) begin
      host_wdata <= ahb_wdata;
    end
  end

  // sensor registers answer at once
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      trim_write <= 1'b0;
    end else begin
      trim_write <= start && word_access && trim_address && sensor_rst_n && access_write;
    end
  end

  // a read that directly follows a write of the trim takes the new value
  assign trim_current = trim_write ? ahb_wdata[5:0] : sensor_trim;

  always_ff @(posedge hclk) begin
    if (start && word_access && sensor_access && !access_write) begin
      if (code_address) begin
        ahb_rdata <= {sensor_code_valid, 19'd0, sensor_code};
      end else begin
        ahb_rdata <= {26'd0, trim_current};
      end
    end else if (core_wait && host_done) begin
      ahb_rdata <= host_rdata;
    end
  end

  // interrupt
  sync_2ff u_irq_sync (
    .clk (hclk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_sync;
    end
  end

endmodule
