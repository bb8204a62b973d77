module ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [5:2]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:2]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        waiting;
  logic        request;
  logic        hold_write;
  logic [5:2]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;

  logic        busy;
  logic        request_sync;
  logic        serve;
  logic        ack;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // hclk side
  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (host_req) begin
      hold_write <= host_write;
      hold_addr <= host_addr;
      hold_wdata <= host_wdata;
    end
  end

  // a new request waits until the acknowledge of the last one has fallen,
  // which after hresetn can take some cycles
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (request) begin
        if (ack_sync) begin
          request <= 1'b0;
          host_done <= 1'b1;
          host_error <= answer_error;
        end
      end else if (host_req || waiting) begin
        if (ack_sync) begin
          waiting <= 1'b1;
        end else begin
          waiting <= 1'b0;
          request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (request && ack_sync) begin
      host_rdata <= answer_rdata;
    end
  end

  // clk side
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign serve = rst_n && request_sync && !busy && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= serve;
      if (serve) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // The acknowledge is kept out of the core reset, so that this side answers a
  // request that meets the core in reset with ERROR and the hclk side only
  // follows. The falling request clears it, which hresetn brings about at
  // power-up.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack <= 1'b0;
    end else if (!rst_n || (busy && reg_ack)) begin
      ack <= 1'b1;
    end
  end

  // held request fields are stable while request_sync is high
  always_ff @(posedge clk) begin
    if (serve) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // the answer is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n && !ack) begin
      answer_error <= 1'b1;
    end else if (busy && reg_ack) begin
      answer_error <= reg_error;
      answer_rdata <= reg_rdata;
    end
  end

endmodule
