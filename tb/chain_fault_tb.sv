module chain_fault_tb;

  hie_tb bench ();

  // link of a bank bucket row in its macro
  function automatic logic [7:0] bank_link(int home);
    logic [127:0] row;
    case (home / 256)
      0: row = bench.dut.g_bank[0].u_bank.u_bucket.u_macro.mem[home % 256];
      1: row = bench.dut.g_bank[1].u_bank.u_bucket.u_macro.mem[home % 256];
      2: row = bench.dut.g_bank[2].u_bank.u_bucket.u_macro.mem[home % 256];
      3: row = bench.dut.g_bank[3].u_bank.u_bucket.u_macro.mem[home % 256];
      4: row = bench.dut.g_bank[4].u_bank.u_bucket.u_macro.mem[home % 256];
      5: row = bench.dut.g_bank[5].u_bank.u_bucket.u_macro.mem[home % 256];
      6: row = bench.dut.g_bank[6].u_bank.u_bucket.u_macro.mem[home % 256];
      default: row = bench.dut.g_bank[7].u_bank.u_bucket.u_macro.mem[home % 256];
    endcase
    return row[127:120];
  endfunction

  // the tail pool bucket of the chain is made to link to the first one
  initial begin
    logic [127:0] row;
    logic [7:0] first;
    logic [7:0] node;

    wait (bench.loop_wanted);
    @(negedge bench.clk);
    first = bank_link(bench.loop_home);
    if (first == 8'd0) begin
      $display("chain fault: bank bucket %0d has no pool bucket", bench.loop_home);
    end else begin
      node = first;
      row = bench.dut.u_pool.u_bucket.u_macro.mem[node];
      while (row[127:120] != 8'd0) begin
        node = row[127:120];
        row = bench.dut.u_pool.u_bucket.u_macro.mem[node];
      end
      row[127:120] = first;
      bench.dut.u_pool.u_bucket.u_macro.mem[node] = row;
      $display("chain fault: pool bucket %0d of bank bucket %0d links to pool bucket %0d", node, bench.loop_home, first);
      bench.loop_made = 1;
    end
  end

endmodule
