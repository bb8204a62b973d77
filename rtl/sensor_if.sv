module sensor_if (
  input  logic        sns_clk,
  input  logic        sns_rst_n,
  input  logic [11:0] code_in,
  output logic [5:0]  trim_out,
  input  logic        hclk,
  input  logic        trim_write,
  input  logic [5:0]  trim_wdata,
  output logic [11:0] sensor_code,
  output logic        sensor_code_valid,
  output logic [5:0]  sensor_trim,
  output logic        sensor_rst_n
);

  localparam logic [5:0] TRIM_RESET = 6'h20;

  logic [11:0] code_capture;
  logic [1:0]  code_period;
  logic [11:0] code_hold;
  logic        code_toggle;
  logic        trim_sync;
  logic        trim_seen;

  logic        code_sync;
  logic        code_seen;
  logic [5:0]  trim_hold;
  logic        trim_toggle;
  logic        trim_pending;
  logic        trim_ack_sync;
  logic        trim_idle;

  // sns_clk side; the code is valid 2.0 ns after the sensor clock rises and
  // is sampled on the following rising edge
  always_ff @(posedge sns_clk) begin
    code_capture <= code_in;
  end

  // every fourth code is held for hclk and announced by a toggle
  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      code_period <= 2'd0;
      code_toggle <= 1'b0;
    end else begin
      code_period <= code_period + 2'd1;
      if (code_period == 2'd3) begin
        code_toggle <= !code_toggle;
      end
    end
  end

  always_ff @(posedge sns_clk) begin
    if (code_period == 2'd3) begin
      code_hold <= code_capture;
    end
  end

  sync_2ff u_trim_sync (
    .clk (sns_clk),
    .d   (trim_toggle),
    .q   (trim_sync)
  );

  // in reset the toggle is followed without a load, so the trim stays at
  // its reset value until the next write
  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      trim_out <= TRIM_RESET;
      trim_seen <= trim_sync;
    end else if (trim_sync != trim_seen) begin
      trim_out <= trim_hold;
      trim_seen <= trim_sync;
    end
  end

  // hclk side
  sync_2ff u_reset_sync (
    .clk (hclk),
    .d   (sns_rst_n),
    .q   (sensor_rst_n)
  );

  sync_2ff u_code_sync (
    .clk (hclk),
    .d   (code_toggle),
    .q   (code_sync)
  );

  always_ff @(posedge hclk) begin
    code_seen <= code_sync;
  end

  always_ff @(posedge hclk) begin
    if (!sensor_rst_n) begin
      sensor_code <= '0;
      sensor_code_valid <= 1'b0;
    end else if (code_sync != code_seen) begin
      sensor_code <= code_hold;
      sensor_code_valid <= 1'b1;
    end
  end

  sync_2ff u_trim_ack_sync (
    .clk (hclk),
    .d   (trim_seen),
    .q   (trim_ack_sync)
  );

  // the held trim changes only after sns_clk has taken the last one, and a
  // write that comes meanwhile waits in sensor_trim and goes next; these
  // registers belong to the sensor domain and are reset by sns_rst_n alone
  assign trim_idle = trim_toggle == trim_ack_sync;

  always_ff @(posedge hclk) begin
    if (!sensor_rst_n) begin
      sensor_trim <= TRIM_RESET;
      trim_hold <= TRIM_RESET;
      trim_toggle <= 1'b0;
      trim_pending <= 1'b0;
    end else begin
      if (trim_write) begin
        sensor_trim <= trim_wdata;
      end
      if (trim_idle && (trim_write || trim_pending)) begin
        trim_hold <= trim_write ? trim_wdata : sensor_trim;
        trim_toggle <= !trim_toggle;
        trim_pending <= 1'b0;
      end else if (trim_write) begin
        trim_pending <= 1'b1;
      end
    end
  end

endmodule
