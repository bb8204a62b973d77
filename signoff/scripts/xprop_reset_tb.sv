`timescale 1ns/1fs

module xprop_reset_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         sns_clk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         sns_rst_n;

  logic         cmd_valid;
  logic         cmd_first;
  logic         cmd_last;
  logic [47:0]  cmd_hdr;
  logic [127:0] cmd_data;
  logic         rsp_ready;
  logic         prb_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic [5:0]   rec_id;
  logic [29:0]  rec_addr;
  logic [6:0]   rec_len;
  logic         rec_last;
  logic         spl_ready;
  logic         fil_valid;
  logic         fil_first;
  logic         fil_last;
  logic [127:0] fil_data;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [2:0]   ahb_burst;
  logic [3:0]   ahb_prot;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic [264:0] tbus_in;
  logic         scan_en;
  logic [39:0]  scan_in;

  wire          cmd_ready;
  wire          rsp_valid;
  wire  [63:0]  rsp_data;
  wire          prb_valid;
  wire  [63:0]  prb_data;
  wire          rec_ready;
  wire          spl_valid;
  wire          spl_first;
  wire          spl_last;
  wire  [127:0] spl_data;
  wire          fil_ready;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire          ahb_irq;
  wire  [264:0] tbus_out;
  wire  [39:0]  scan_out;

  hie dut (.*);

  // control outputs by the resets they need
  wire [7:0] core_controls = {cmd_ready, rsp_valid, prb_valid, rec_ready, spl_valid, spl_first, spl_last, fil_ready};
  wire [1:0] bus_controls = {ahb_readyout, ahb_resp};

  string core_names[8] = '{"cmd_ready", "rsp_valid", "prb_valid", "rec_ready", "spl_valid", "spl_first", "spl_last", "fil_ready"};
  string bus_names[2] = '{"ahb_readyout", "ahb_resp"};

  bit core_judged;
  bit bus_judged;
  int core_checks;
  int bus_checks;
  int irq_checks;
  int unknowns;
  int unknown_count[string];
  string first_unknown[string];
  string phase = "power-up";
  real clk_period;
  real hclk_period;
  real sns_period;
  string periods;

  // a clock without its period plusarg stops the run
  function automatic real period_of(string port);
    real value;
    if (!$value$plusargs({"period_", port, "_ns=%f"}, value) || value <= 0.0)
      $fatal(1, "no period for %s: +period_%s_ns is missing or not positive", port, port);
    return value;
  endfunction

  // the first unknown sample of each output is an error, the rest are counted
  task automatic unknown(string name, logic value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $sformatf("%0.1f ns, %s", $realtime, phase);
      $error("%0.1f ns, %s: %s is %b", $realtime, phase, name, value);
    end
    unknown_count[name]++;
  endtask

  // transfers, to show that the run exercised the ports
  int transfers[string];

  always @(posedge clk) begin
    transfers["cmd"] += cmd_valid && cmd_ready === 1'b1;
    transfers["rsp"] += rsp_valid === 1'b1 && rsp_ready;
    transfers["prb"] += prb_valid === 1'b1 && prb_ready;
    transfers["rec"] += rec_valid && rec_ready === 1'b1;
    transfers["spl"] += spl_valid === 1'b1 && spl_ready;
    transfers["fil"] += fil_valid && fil_ready === 1'b1;
  end

  always @(posedge hclk)
    transfers["ahb"] += ahb_sel && ahb_trans[1] && ahb_ready;

  always @(posedge clk) begin
    if (core_judged) begin
      core_checks++;
      for (int i = 0; i < 8; i++)
        if ($isunknown(core_controls[7 - i]))
          unknown(core_names[i], core_controls[7 - i]);
    end
  end

  always @(posedge hclk) begin
    if (bus_judged) begin
      bus_checks++;
      for (int i = 0; i < 2; i++)
        if ($isunknown(bus_controls[1 - i]))
          unknown(bus_names[i], bus_controls[1 - i]);
    end
    if (bus_judged && core_judged) begin
      irq_checks++;
      if ($isunknown(ahb_irq))
        unknown("ahb_irq", ahb_irq);
    end
  end

  // random traffic on every port, always 0 or 1
  always @(negedge clk) begin
    cmd_valid <= $urandom_range(3) == 0;
    cmd_first <= $urandom_range(3) == 0;
    cmd_last <= $urandom_range(1);
    cmd_hdr <= {$urandom, $urandom};
    cmd_data <= {$urandom, $urandom, $urandom, $urandom};
    rsp_ready <= $urandom_range(1);
    prb_ready <= $urandom_range(1);
    rec_valid <= $urandom_range(7) == 0;
    rec_data <= {$urandom, $urandom, $urandom, $urandom};
    rec_id <= $urandom;
    rec_addr <= $urandom;
    rec_len <= $urandom;
    rec_last <= $urandom_range(1);
    spl_ready <= $urandom_range(1);
    fil_valid <= $urandom_range(3) == 0;
    fil_first <= $urandom_range(7) == 0;
    fil_last <= $urandom_range(3) == 0;
    fil_data <= {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 265; i += 32)
      tbus_in[i +: 32] <= $urandom;
    scan_in <= {$urandom, $urandom};
  end

  // AHB transfers, mostly to mapped registers; the bus is ready whenever the
  // slave is not stretching a transfer
  always @(negedge hclk) begin
    ahb_sel <= $urandom_range(3) != 0;
    ahb_trans <= $urandom_range(3) == 0 ? 2'b00 : 2'b10;
    ahb_write <= $urandom_range(1);
    ahb_addr <= $urandom_range(7) == 0 ? 12'($urandom) : 12'($urandom_range(18) * 4);
    ahb_size <= $urandom_range(15) == 0 ? 3'($urandom) : 3'd2;
    ahb_burst <= $urandom;
    ahb_prot <= $urandom;
    ahb_wdata <= $urandom_range(3) == 0 ? 32'd1 : $urandom;
  end

  always_comb ahb_ready = ahb_readyout !== 1'b0;

  // a reset pulse of eight periods of its own clock
  task automatic pulse(input int which);
    case (which)
      0: begin
        phase = "rst_n alone";
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
      end
      1: begin
        phase = "hresetn alone";
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        hresetn = 1'b1;
      end
      default: begin
        phase = "sns_rst_n alone";
        sns_rst_n = 1'b0;
        repeat (8) @(posedge sns_clk);
        sns_rst_n = 1'b1;
      end
    endcase
  endtask

  initial begin : main
    int first;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    clk_period = period_of("clk");
    hclk_period = period_of("hclk");
    sns_period = period_of("sns_clk");
    periods = $sformatf("clk %g ns, hclk %g ns, sns_clk %g ns", clk_period, hclk_period, sns_period);

    // clocks with unrelated phases
    fork
      begin
        #(0.3 * clk_period);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(0.2925 * hclk_period);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(0.1855 * sns_period);
        forever #(sns_period / 2.0) sns_clk = ~sns_clk;
      end
    join_none

    scan_en = 1'b0;
    {cmd_valid, cmd_first, cmd_last, cmd_hdr, cmd_data, rsp_ready, prb_ready, spl_ready} = '0;
    {rec_valid, rec_data, rec_id, rec_addr, rec_len, rec_last} = '0;
    {fil_valid, fil_first, fil_last, fil_data, tbus_in, scan_in} = '0;
    {ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_burst, ahb_prot, ahb_wdata} = '0;

    // power-up: every register and memory unknown, all three resets asserted,
    // each domain judged from the fourth edge of its clock
    rst_n = 1'b0;
    hresetn = 1'b0;
    sns_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        bus_judged = 1'b1;
      end
    join
    repeat (8) @(posedge sns_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge sns_clk);
    sns_rst_n = 1'b1;
    phase = "traffic";
    #3000;

    // each reset alone in mid-traffic, the others held released
    for (int i = 0; i < 3; i++) begin
      pulse((first + i) % 3);
      phase = "traffic";
      #3000;
    end

    foreach (transfers[port])
      $display("transfers on %s: %0d", port, transfers[port]);
    if (core_checks == 0 || bus_checks == 0 || irq_checks == 0)
      $error("nothing was judged at %s: %0d, %0d and %0d samples", periods, core_checks, bus_checks, irq_checks);
    else if (unknowns == 0)
      $display("XPROP PASS at %s: %0d clk, %0d hclk and %0d ahb_irq samples, no control output unknown",
               periods, core_checks, bus_checks, irq_checks);
    else begin
      foreach (unknown_count[name])
        $display("unknown %s: %0d samples, first at %s", name, unknown_count[name], first_unknown[name]);
      $display("XPROP FAIL at %s: %0d unknown control output samples of %0d clk, %0d hclk and %0d ahb_irq samples",
               periods, unknowns, core_checks, bus_checks, irq_checks);
    end
    $finish;
  end

endmodule
