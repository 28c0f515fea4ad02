--- a/rtl/pce.sv
+++ b/rtl/pce.sv
@@ -107,6 +107,8 @@
   logic                    event_poison;
   logic                    event_axi_error;
   logic                    event_abort;
+  logic                    drain_taken;
+  logic                    drain_taken_err;
 
   // ingress to directory
   logic [15:0]             lookup_stripe;
@@ -282,6 +284,19 @@
     .ft_out_data (ft_out_data)
   );
 
+  // drained stripes, taken at the drain edge
+  // drn_ready arrives late in the cycle, so the last beat is registered beside the drain port and counted in
+  // the ring node one cycle later
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      drain_taken <= 1'b0;
+      drain_taken_err <= 1'b0;
+    end else begin
+      drain_taken <= drn_valid && drn_ready && drn_last;
+      drain_taken_err <= drn_err;
+    end
+  end
+
   // register ring
   pce_ring_node u_ring_node (
     .ring_clk          (ring_clk),
@@ -310,7 +325,9 @@
     .event_reject      (event_reject),
     .event_poison      (event_poison),
     .event_axi_error   (event_axi_error),
-    .event_abort       (event_abort)
+    .event_abort       (event_abort),
+    .drain_taken       (drain_taken),
+    .drain_taken_err   (drain_taken_err)
   );
 
   // ingress
--- a/rtl/pce_ring_node.sv
+++ b/rtl/pce_ring_node.sv
@@ -28,7 +28,9 @@
   input logic event_reject,
   input logic event_poison,
   input logic event_axi_error,
-  input logic event_abort
+  input logic event_abort,
+  input logic drain_taken,
+  input logic drain_taken_err
 );
 
   localparam logic [1:0] KIND_READ = 2'b01;
@@ -49,6 +51,7 @@
   localparam logic [11:0] ADDRESS_DRAM_BASE_HI = 12'h006;
   localparam logic [11:0] ADDRESS_ABORT = 12'h007;
   localparam logic [11:0] ADDRESS_ENTRY_VALID = 12'h008;
+  localparam logic [11:0] ADDRESS_DRAIN_COUNT = 12'h009;
   localparam logic [6:0] BLOCK_DRAIN_SEQ = 7'h01;
   localparam logic [6:0] BLOCK_ENTRY_STRIPE = 7'h02;
 
@@ -73,7 +76,7 @@
   } core_phase_t;
 
   function automatic logic register_exists(input logic [11:0] address);
-    return address <= ADDRESS_ENTRY_VALID || address[11:5] == BLOCK_DRAIN_SEQ || address[11:5] == BLOCK_ENTRY_STRIPE;
+    return address <= ADDRESS_DRAIN_COUNT || address[11:5] == BLOCK_DRAIN_SEQ || address[11:5] == BLOCK_ENTRY_STRIPE;
   endfunction
 
   // handshake between the domains
@@ -424,10 +427,12 @@
   logic write_done;
   logic write_base;
   logic write_count;
+  logic write_drain_count;
 
   assign write_done = access_done && access_write;
   assign write_base = write_done && (access_address == ADDRESS_DRAM_BASE_LO || access_address == ADDRESS_DRAM_BASE_HI);
   assign write_count = write_done && access_address == ADDRESS_ERR_COUNT;
+  assign write_drain_count = write_done && access_address == ADDRESS_DRAIN_COUNT;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -489,6 +494,27 @@
       err_count <= err_count + 16'h1;
   end
 
+  // drained stripes, and those of them drained with the error flag
+  // the registers take clk itself with their enable as data, so that the change adds no clock gate. A stripe
+  // counted in the same cycle as a clear is the first of the new count
+  logic [15:0] drain_count;
+  logic [15:0] drain_err_count;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      drain_count <= '0;
+      drain_err_count <= '0;
+    end else if (write_drain_count) begin
+      drain_count <= {15'h0, drain_taken};
+      drain_err_count <= {15'h0, drain_taken && drain_taken_err};
+    end else if (drain_taken) begin
+      if (drain_count != 16'hffff)
+        drain_count <= drain_count + 16'h1;
+      if (drain_taken_err && drain_err_count != 16'hffff)
+        drain_err_count <= drain_err_count + 16'h1;
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -502,6 +528,7 @@
       ADDRESS_DRAM_BASE_LO: read_value = {dram_base[14:0], 17'h0};
       ADDRESS_DRAM_BASE_HI: read_value = {24'h0, dram_base[22:15]};
       ADDRESS_ENTRY_VALID: read_value = entry_valid;
+      ADDRESS_DRAIN_COUNT: read_value = {drain_err_count, drain_count};
       default: begin
         if (access_address[11:5] == BLOCK_DRAIN_SEQ)
           read_value = {17'h0, drain_seq_read};
