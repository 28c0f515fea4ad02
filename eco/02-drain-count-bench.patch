--- a/tb/pce_drain_monitor.sv
+++ b/tb/pce_drain_monitor.sv
@@ -172,6 +172,8 @@
           start_chunk();
         if (drn_ready) begin
           check_beat();
+          if (drn_last && core_state != DOMAIN_RESET)
+            scoreboard.stripe_drained(drn_err);
           beats_taken++;
           beat_index++;
           if (beat_index == BEATS)
--- a/tb/pce_model.sv
+++ b/tb/pce_model.sv
@@ -83,6 +83,9 @@
     bit [14:0] drain_seq [STREAMS];
     int reject_count;
     bit [3:0] flags;
+    int drain_count;
+    int drain_err_count;
+    bit [31:0] drain_count_held [$];
     int drained_chunks;
     int accepted_chunks;
     int rejected_chunks;
@@ -133,6 +136,7 @@
       foreach (drain_seq[s]) drain_seq[s] = '0;
       reject_count = 0;
       flags = '0;
+      clear_drain_count(0, 0);
     endfunction
 
     function void core_reset();
@@ -162,6 +166,40 @@
       reject_count = 0;
     endfunction
 
+    // drained-stripe count
+
+    function bit [31:0] drain_count_word();
+      return {16'(drain_err_count), 16'(drain_count)};
+    endfunction
+
+    function void clear_drain_count(bit taken, bit err);
+      drain_count = int'(taken);
+      drain_err_count = int'(taken && err);
+      drain_count_held.push_back(drain_count_word());
+    endfunction
+
+    function void stripe_drained(bit err);
+      if (drain_count < 16'hffff)
+        drain_count++;
+      if (err && drain_err_count < 16'hffff)
+        drain_err_count++;
+      drain_count_held.push_back(drain_count_word());
+    endfunction
+
+    // a read is served at some clk edge between its request and its response, so it may return any value that
+    // the register held in that time
+    function void drain_count_read_start();
+      drain_count_held.delete();
+      drain_count_held.push_back(drain_count_word());
+    endfunction
+
+    function bit drain_count_was_held(bit [31:0] value);
+      foreach (drain_count_held[i])
+        if (drain_count_held[i] == value)
+          return 1;
+      return 0;
+    endfunction
+
     function int free_entries();
       int count = 0;
       foreach (entries[e])
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDRESS_DRAM_BASE_HI = 12'h006;
   localparam logic [11:0] ADDRESS_ABORT = 12'h007;
   localparam logic [11:0] ADDRESS_ENTRY_VALID = 12'h008;
+  localparam logic [11:0] ADDRESS_DRAIN_COUNT = 12'h009;
   localparam logic [11:0] ADDRESS_DRAIN_SEQ = 12'h020;
   localparam logic [11:0] ADDRESS_ENTRY_STRIPE = 12'h040;
 
@@ -533,7 +534,14 @@
     end
     if (address == ADDRESS_ABORT)
       scoreboard.abort_requested(data[4:0]);
+    if (address == ADDRESS_DRAIN_COUNT)
+      scoreboard.drain_count_read_start();
     ring.write_register(address, data);
+    if (address == ADDRESS_DRAIN_COUNT) begin
+      if (scoreboard.drain_count_held.size() > 1)
+        scoreboard.error("stripes drained while a write cleared DRAIN_COUNT, so the bench cannot tell which count");
+      scoreboard.clear_drain_count(0, 0);
+    end
     if (address[11:5] == ADDRESS_DRAIN_SEQ[11:5])
       scoreboard.write_drain_seq(int'(address[4:0]), data[14:0]);
     if (address == ADDRESS_ERR_FLAGS)
@@ -550,6 +558,16 @@
       scoreboard.error($sformatf("register %h reads %h, expected %h", address, value, expected));
   endtask
 
+  // stripes may drain while the read is on its way
+  task automatic expect_drain_count();
+    logic [31:0] value;
+    scoreboard.drain_count_read_start();
+    ring.read_register(ADDRESS_DRAIN_COUNT, value);
+    if (!scoreboard.drain_count_was_held(value))
+      scoreboard.error($sformatf("register %h reads %h, expected %h", ADDRESS_DRAIN_COUNT, value,
+                                 scoreboard.drain_count_word()));
+  endtask
+
   // configuration, then ingress on
   task automatic boot(int streams [$], bit [14:0] first_seq [int], logic [39:0] base);
     foreach (streams[i])
@@ -584,6 +602,7 @@
     ring_expect(ADDRESS_STATUS, scoreboard.status_word(waiting), 32'h0000_033f);
     ring_expect(ADDRESS_ERR_FLAGS, {28'h0, scoreboard.flags});
     ring_expect(ADDRESS_ERR_COUNT, 32'(scoreboard.reject_count));
+    expect_drain_count();
     if (scoreboard.entry_map_known) begin
       ring_expect(ADDRESS_ENTRY_VALID, valid_bits);
       for (int e = 0; e < ENTRIES; e++)
@@ -710,6 +729,7 @@
       "ring":        run_ring();
       "ring_reset":  run_ring_reset();
       "feedthrough": run_feedthrough();
+      "drain_saturation": run_drain_saturation();
       default:       scoreboard.error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
@@ -737,6 +757,7 @@
       stripe++;
     end
     report_figure("hit_beats_per_kcycle", 1000);
+    expect_drain_count();
     wait_quiet();
     check_registers();
   endtask
@@ -1328,12 +1349,18 @@
       scoreboard.error("an AXI error response was never given");
     check_registers();
 
+    // the clean stripe and the three poisoned ones have drained, then a write of any data clears both halves
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0003_0004);
+    ring_write(ADDRESS_DRAIN_COUNT, 32'h8000_0001);
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0);
+
     // a clean stripe opened in entry 10 at a quiet moment drains without drn_err after an odd number of spills
     // of other entries
     if (scoreboard.entries[10] != null) begin
       filler_id = scoreboard.entries[10].id;
       ring_write(ADDRESS_ABORT, 32'd10);
       wait_drained(filler_id);
+      ring_expect(ADDRESS_DRAIN_COUNT, 32'h0001_0001);
     end
     for (int e = 0; e < 10; e++)
       if (scoreboard.entries[e] == null)
@@ -1544,6 +1571,14 @@
     boot_streams(0, 12, seqs, 40'h00_5552_0000);
     draining_id = stripe_id(0, 40);
     cut_id = stripe_id(1, 41);
+
+    // an aborted stripe is counted before the reset
+    ingress.push_chunk(stripe_id(13, 15'd5), 15'd5, 5'd0);
+    wait_ingress_idle();
+    wait_cycles(40);
+    ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(stripe_id(13, 15'd5))));
+    wait_drained(stripe_id(13, 15'd5));
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0001_0001);
     dram.rvalid_percent = 40;
     dram.latency = 600;
 
@@ -1583,6 +1618,11 @@
     dram.wready_percent = 100;
     read_after_core_reset(ADDRESS_STATUS, 32'h20, 32'h0000_033f);
 
+    // the chunk cut by the reset ends while the core is in reset, so it is not counted
+    if (drain.cut_chunks == 0)
+      scoreboard.error("the core reset cut no drain chunk");
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0);
+
     // the discard runs, software reloads the streams, and seq 43 closes first and waits for seq 42
     wait_ingress_idle();
     seqs[0] = 41;
@@ -1603,6 +1643,7 @@
     wait_drained(stripe_id(1, 43));
     wait_quiet();
     check_registers();
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0000_0003);
 
     // a short reset with nothing owed, and a ring access in the first ring cycle after it ends
     #0.3;
@@ -1610,10 +1651,18 @@
     wait_cycles(6);
     #0.3;
     rst_n = 1'b1;
-    read_after_core_reset(ADDRESS_ID, 32'h5043_4501);
+    read_after_core_reset(ADDRESS_DRAIN_COUNT, 32'h0);
     ring_expect(ADDRESS_CONTROL, 32'h0);
     ring_expect(ADDRESS_DRAIN_SEQ + 12'd1, 32'h0);
     ring_expect(ADDRESS_STATUS, 32'h20, 32'h0000_033f);
+
+    // another, with the ID read first
+    #0.3;
+    rst_n = 1'b0;
+    wait_cycles(6);
+    #0.3;
+    rst_n = 1'b1;
+    read_after_core_reset(ADDRESS_ID, 32'h5043_4501);
   endtask
 
   // link reset with reads outstanding and every port busy, then normal traffic
@@ -1670,8 +1719,8 @@
     logic [31:0] value;
     logic [7:0] first_tag;
     logic [7:0] second_tag;
-    logic [11:0] bad [5] = '{12'h009, 12'h01f, 12'h060, 12'h080, 12'hfff};
-    watchdog_cycles = 80000;
+    logic [11:0] bad [6] = '{12'h00a, 12'h010, 12'h01f, 12'h060, 12'h080, 12'hfff};
+    watchdog_cycles = 120000;
 
     // reset values, with no other ring traffic
     ring.check_latency = 1;
@@ -1683,6 +1732,7 @@
     ring_expect(ADDRESS_DRAM_BASE_LO, 32'h0);
     ring_expect(ADDRESS_DRAM_BASE_HI, 32'h0);
     ring_expect(ADDRESS_ENTRY_VALID, 32'h0);
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0);
     for (int s = 0; s < STREAMS; s++)
       ring_expect(ADDRESS_DRAIN_SEQ + 12'(s), 32'h0);
     for (int e = 0; e < ENTRIES; e++)
@@ -1750,6 +1800,11 @@
     ring_expect(ADDRESS_ERR_COUNT, 32'h0);
     check_registers();
 
+    // drained stripes against DRAIN_COUNT accesses, cycle by cycle
+    ring.traffic_percent = 0;
+    sweep_count_against_access(8, 9);
+    check_registers();
+
     // status 3 while the core is in reset, and the registers cleared after it
     ring.traffic_percent = 0;
     for (int s = 0; s < STREAMS; s++)
@@ -1820,6 +1875,109 @@
     end
   endtask
 
+  // The last beat of a stripe waits on the drain port while a DRAIN_COUNT access is sent, and is released offset
+  // cycles after the clk edge that follows the request's arrival at the node. taken_at is the edge at which the
+  // beat was taken, counted from that edge, and counted tells whether the access saw the stripe: the read value
+  // includes it, or the count left by the write does.
+  task automatic count_against_access(input bit write, input bit aborted, input int stream, input bit [14:0] seq,
+                                      input int offset, output int taken_at, output bit counted);
+    bit [15:0] id;
+    logic [7:0] tag;
+    longint start;
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [3:0] status;
+    int spent;
+    id = stripe_id(stream, seq);
+    drain.hold_at_beat = BEATS - 1;
+    if (aborted) begin
+      ingress.push_chunk(id, seq, 5'd0);
+      wait_ingress_idle();
+      wait_cycles(40);
+      ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(id)));
+    end else begin
+      push_stripe(stream, seq);
+    end
+    wait_drain_held(20000);
+    wait_cycles(8);
+    previous = scoreboard.drain_count_word();
+
+    tag = ring.queue_request(write ? 2'b10 : 2'b01, ADDRESS_DRAIN_COUNT, 32'hffff_ffff);
+    while (ring.requests[tag].sent < 0)
+      @(posedge clk);
+    start = drain.cycle;
+    repeat (offset)
+      @(posedge clk);
+    @(negedge clk);
+    drain.hold_at_beat = -1;
+    wait_drained(id);
+    taken_at = int'(drain.last_beat_cycle - start);
+    spent = 0;
+    while (!ring.requests[tag].done && spent < 400) begin
+      @(posedge ring_clk);
+      spent++;
+    end
+    status = ring.requests[tag].status;
+    value = ring.requests[tag].data;
+    ring.requests.delete(tag);
+    if (status != 4'h0)
+      scoreboard.error($sformatf("DRAIN_COUNT access against a drain returned status %0d", status));
+
+    if (write) begin
+      ring.read_register(ADDRESS_DRAIN_COUNT, value);
+      counted = value != 32'h0;
+      if (value != 32'h0 && value != {15'h0, aborted, 16'h0001})
+        scoreboard.error($sformatf("DRAIN_COUNT reads %h after a clear that met one drained stripe", value));
+      scoreboard.clear_drain_count(counted, aborted);
+    end else begin
+      counted = value != previous;
+      if (value != previous && value != scoreboard.drain_count_word())
+        scoreboard.error($sformatf("DRAIN_COUNT read against a drain returned %h, expected %h or %h", value, previous,
+                                   scoreboard.drain_count_word()));
+    end
+  endtask
+
+  // A read includes the stripes whose last beat is taken before some edge, and a clearing write served in the same
+  // way must keep exactly the stripes taken from that edge on. Reads find the edge and the writes are held to it.
+  // Aborted stripes drain with drn_err, and one clean stripe meets the write at the edge itself.
+  task automatic sweep_count_against_access(int stream, int clean_stream);
+    int taken_at;
+    bit counted;
+    int served = -1;
+    int served_offset = -1;
+    bit [14:0] seq = 15'd100;
+    for (int offset = 0; offset <= 9; offset++) begin
+      count_against_access(0, 1, stream, seq, offset, taken_at, counted);
+      seq++;
+      if (!counted && served < 0) begin
+        served = taken_at;
+        served_offset = offset;
+      end else if (counted && served >= 0) begin
+        scoreboard.error($sformatf("a DRAIN_COUNT read saw a stripe taken at cycle %0d, but not one taken at %0d",
+                                   taken_at, served));
+      end
+    end
+    if (served < 0 || served_offset == 0) begin
+      scoreboard.error("DRAIN_COUNT reads never crossed the stripes' last beats");
+      return;
+    end
+    $display("note: DRAIN_COUNT reads include stripes taken before cycle %0d after the request reaches the node",
+             served);
+
+    for (int offset = 0; offset <= 9; offset++) begin
+      count_against_access(1, 1, stream, seq, offset, taken_at, counted);
+      seq++;
+      if (counted != (taken_at >= served))
+        scoreboard.error($sformatf("a stripe taken at cycle %0d of a DRAIN_COUNT clear with its edge at %0d was %0s",
+                                   taken_at, served, counted ? "counted" : "lost"));
+    end
+
+    count_against_access(1, 0, clean_stream, scoreboard.drain_seq[clean_stream], served_offset, taken_at, counted);
+    if (taken_at != served || !counted)
+      scoreboard.error($sformatf("a clean stripe taken %0d cycles after a DRAIN_COUNT clear reached the node was %0s",
+                                 taken_at, counted ? "counted" : "lost"));
+  endtask
+
   // a request that the node samples at the given ring edge after ring_rst_n rises, with no other ring traffic
   task automatic access_after_ring_reset(int edge_number, logic [11:0] address, output logic [3:0] status,
                                          output logic [31:0] value);
@@ -1839,9 +1997,19 @@
     logic [3:0] status;
     logic [31:0] value;
     logic [7:0] tag;
+    bit [15:0] aborted_id;
     watchdog_cycles = 30000;
     boot_streams(0, 2, seqs, 40'h00_3000_0000);
     ring.traffic_percent = 40;
+
+    // an aborted stripe is counted before the ring resets, which leave the count
+    aborted_id = stripe_id(3, 15'd5);
+    ingress.push_chunk(aborted_id, 15'd5, 5'd0);
+    wait_ingress_idle();
+    wait_cycles(40);
+    ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(aborted_id)));
+    wait_drained(aborted_id);
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0001_0001);
     push_stripe(0, seqs[0]);
 
     // reset with a read in flight, and a read at the fourth edge after it, the first sure to be out of reset
@@ -1903,6 +2071,32 @@
     end
     wait_quiet();
     check_registers();
+
+    // an aborted stripe ends its drain while the ring is in reset, and a DRAIN_COUNT read in the first cycle after
+    // the reset sees it on top of the count from before
+    aborted_id = stripe_id(3, 15'd6);
+    ingress.push_chunk(aborted_id, 15'd6, 5'd0);
+    wait_ingress_idle();
+    wait_cycles(40);
+    drain.hold_at_beat = BEATS - 12;
+    ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(aborted_id)));
+    wait_drain_held();
+    #0.4;
+    ring_rst_n = 1'b0;
+    drain.hold_at_beat = -1;
+    repeat (5)
+      @(posedge ring_clk);
+    #0.4;
+    ring_rst_n = 1'b1;
+    if (!drain.ended_at.exists(aborted_id))
+      scoreboard.error("the aborted stripe did not end its drain within the ring reset");
+    scoreboard.drain_count_read_start();
+    access_after_ring_reset(4, ADDRESS_DRAIN_COUNT, status, value);
+    if (status != 4'h0 || value != scoreboard.drain_count_word() || value[15:0] < 16'd3)
+      scoreboard.error($sformatf("DRAIN_COUNT read right after a ring reset: status %0d data %h, expected %h", status,
+                                 value, scoreboard.drain_count_word()));
+    wait_quiet();
+    check_registers();
   endtask
 
   // the feed-through register alone in reset, while the core and the ring carry on
@@ -1943,4 +2137,57 @@
       scoreboard.error("too few feed-through words checked");
   endtask
 
+  // Both halves of DRAIN_COUNT saturate. One clean stripe puts [15:0] one ahead, then aborted stripes of one chunk
+  // drain with drn_err, eight at a time, so [15:0] stops at 0xffff one stripe before [31:16] does. The run takes
+  // about 17 million cycles, so it is kept out of the regular runs.
+  task automatic run_drain_saturation();
+    bit [14:0] seqs [int];
+    bit [15:0] batch [$];
+    int aborted = 0;
+    watchdog_cycles = 40000000;
+    seqs[0] = 15'd0;
+    boot_streams(0, 0, seqs, 40'h00_4000_0000);
+    push_stripe(0, 15'd0);
+    wait_drained(stripe_id(0, 15'd0));
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0000_0001);
+
+    while (aborted < 65537) begin
+      int size;
+      size = (aborted >= 65528) ? 1 : ((65528 - aborted < 8) ? 65528 - aborted : 8);
+      batch.delete();
+      for (int k = 0; k < size; k++) begin
+        bit [14:0] seq;
+        seq = 15'(1 + (aborted + k) / 31);
+        batch.push_back(stripe_id(1 + (aborted + k) % 31, seq));
+        ingress.push_chunk(batch[k], seq, 5'd0);
+      end
+      wait_ingress_idle();
+      wait_cycles(16);
+      foreach (batch[k])
+        ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(batch[k])));
+      foreach (batch[k])
+        wait_drained(batch[k]);
+      wait_cycles(20);
+      aborted += size;
+      if (aborted % 8192 == 0)
+        $display("note: %0d stripes aborted and drained", aborted);
+      if (aborted % 8192 == 0 || aborted >= 65528)
+        expect_drain_count();
+      if (aborted >= 65533)
+        ring_expect(ADDRESS_DRAIN_COUNT, {16'(aborted < 65535 ? aborted : 65535),
+                                          16'(aborted < 65534 ? aborted + 1 : 65535)});
+    end
+
+    // a clear after saturation starts both halves again
+    ring_write(ADDRESS_DRAIN_COUNT, 32'h0);
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0);
+    ingress.push_chunk(stripe_id(0, 15'd1), 15'd1, 5'd0);
+    wait_ingress_idle();
+    wait_cycles(16);
+    ring_write(ADDRESS_ABORT, 32'(scoreboard.entry_of(stripe_id(0, 15'd1))));
+    wait_drained(stripe_id(0, 15'd1));
+    ring_expect(ADDRESS_DRAIN_COUNT, 32'h0001_0001);
+    check_registers();
+  endtask
+
 endmodule
