--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -56,6 +56,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4B48_4945;
 
   logic        write;
+  logic        hash_write_refused;
   logic [7:0]  irq_status;
   logic [7:0]  irq_enable;
   logic [7:0]  irq_events;
@@ -72,6 +73,11 @@
 
   assign write = reg_req && reg_write;
 
+  // the hash fields stay fixed under stored keys, and a write to them then
+  // answers ERROR
+  assign hash_write_refused = reg_write && enable
+      && (reg_addr == HASH_SEED_LO || reg_addr == HASH_SEED_HI || reg_addr == HASH_FIELDS);
+
   // configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -238,7 +244,7 @@
       reg_rdata <= '0;
     end else begin
       reg_ack <= reg_req;
-      reg_error <= reg_req && reg_addr > ERRORS;
+      reg_error <= reg_req && (reg_addr > ERRORS || hash_write_refused);
       if (reg_req) begin
         reg_rdata <= read_value;
       end
