--- a/tb/flow_cache_tb.sv
+++ b/tb/flow_cache_tb.sv
@@ -349,6 +349,12 @@
   bit          valid_last[4];
   bit          valid_before[4];
 
+  // A descriptor with FIN or RST closes its record, which leaves at once with cause aging, so
+  // the flow's next descriptor misses.
+  longint      closes[4];                 // closing descriptors taken
+  longint      reopens[4];                // descriptors taken right after a closing one of their flow
+  bit          closed[4][logic [63:0]];
+
   function automatic bit earlier(logic [31:0] a, logic [31:0] b);
     return $signed(a - b) < 0;
   endfunction
@@ -370,6 +376,11 @@
     if (earlier(sent_last[fingerprint], stamp))
       sent_last[fingerprint] = stamp;
     sent_flags[fingerprint] |= descriptor[87:80];
+    if (closed[port].exists(fingerprint) && closed[port][fingerprint])
+      reopens[port]++;
+    closed[port][fingerprint] = descriptor[80] | descriptor[82];
+    if (closed[port][fingerprint])
+      closes[port]++;
     if (taken[port] == 0)
       first_taken[port] = cycle;
     last_taken[port] = cycle;
@@ -553,6 +564,9 @@
       taken[port] = 0;
       first_taken[port] = 0;
       last_taken[port] = 0;
+      closes[port] = 0;
+      reopens[port] = 0;
+      closed[port].delete();
     end
     // otherwise the counts read by the last closed accounts
     for (int slice = 0; slice < 4; slice++)
@@ -728,6 +742,11 @@
     return 8'h14;
   endfunction
 
+  // The same draw without FIN and RST, for flows that must stay on chip
+  function automatic logic [7:0] open_flags();
+    return tcp_flags() & ~8'h05;
+  endfunction
+
   // Most packets go to a hot set of flows, skewed toward its head, and a share to new flows.
   task automatic offer_mix(int port, int count, int hot, int new_pct, int gap);
     logic [63:0] flows[$];
@@ -955,7 +974,8 @@
       if (slice_delta(slice, BUFFER_OVERFLOWS) > slice_delta(slice, EVICT_SATURATION))
         complain($sformatf("slice %0d BUFFER_OVERFLOWS %0d exceed EVICT_SATURATION %0d", slice,
                            slice_delta(slice, BUFFER_OVERFLOWS), slice_delta(slice, EVICT_SATURATION)));
-      if (slice_delta(slice, DROPS) > slice_delta(slice, EVICT_CAPACITY) + slice_delta(slice, EVICT_SATURATION))
+      if (longint'(slice_delta(slice, DROPS)) > longint'(slice_delta(slice, EVICT_CAPACITY))
+                                                  + longint'(slice_delta(slice, EVICT_SATURATION)) + closes[slice])
         complain($sformatf("slice %0d dropped %0d records, more than its descriptor-forced evictions", slice,
                            slice_delta(slice, DROPS)));
       if ((slice_delta(slice, DROPS) == 0) != (slice_delta(slice, DROPPED_PACKETS) == 0)
@@ -963,9 +983,14 @@
           || slice_delta(slice, DROPPED_BYTES) < 64 * slice_delta(slice, DROPPED_PACKETS))
         complain($sformatf("slice %0d DROPS %0d, DROPPED_PACKETS %0d, DROPPED_BYTES %0d disagree", slice,
                            slice_delta(slice, DROPS), slice_delta(slice, DROPPED_PACKETS), slice_delta(slice, DROPPED_BYTES)));
-      // no first-seen age reaches 2^15 ticks in a run, so only enabled aging evicts
-      if (!aging_used && slice_delta(slice, EVICT_AGING) != 0)
-        complain($sformatf("slice %0d aged %0d records with aging disabled", slice, slice_delta(slice, EVICT_AGING)));
+      // No first-seen age reaches 2^15 ticks in a run, so only enabled aging evicts, besides the
+      // records that closing descriptors evict.
+      if (!aging_used && longint'(slice_delta(slice, EVICT_AGING)) != closes[slice])
+        complain($sformatf("slice %0d aged %0d records with aging disabled and %0d closing descriptors", slice,
+                           slice_delta(slice, EVICT_AGING), closes[slice]));
+      if (aging_used && longint'(slice_delta(slice, EVICT_AGING)) < closes[slice])
+        complain($sformatf("slice %0d aged %0d records, fewer than its %0d closing descriptors", slice,
+                           slice_delta(slice, EVICT_AGING), closes[slice]));
       if ((slice_count[slice][LATE_WRITES] != 0) != (slice_count[slice][MAX_WRITE_LATENCY] > 6)
           || (slice_count[slice][DESCRIPTORS] != 0 && slice_count[slice][MAX_WRITE_LATENCY] == 0)
           || slice_count[slice][MAX_WRITE_LATENCY] > 15)
@@ -1313,7 +1338,7 @@
     // ahead is written. That result moves to an invalid way, so every write has latency 3.
     expect_slice(0, MAX_WRITE_LATENCY, 3, "MAX_WRITE_LATENCY");
     expect_slice(0, LATE_WRITES, 0, "LATE_WRITES");
-    expect_slice(3, MISSES, 4, "MISSES");
+    expect_slice(3, MISSES, 4 + reopens[3], "MISSES");
     expect_slice(3, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
     if (slice_delta(2, EVICT_CAPACITY) == 0)
       complain("six flows in one set made no capacity eviction");
@@ -1379,7 +1404,9 @@
     expect_slice(2, MISSES, 20, "MISSES");
     expect_slice(2, HITS, 14, "HITS");
     expect_slice(2, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
-    expect_slice(2, EVICT_FLUSH, 20, "EVICT_FLUSH");
+    // the six third descriptors carry FIN and close their records
+    expect_slice(2, EVICT_AGING, 6, "EVICT_AGING");
+    expect_slice(2, EVICT_FLUSH, 14, "EVICT_FLUSH");
 
     // Hits at line rate that return to three full sets at a time take their records from waiting buffer
     // entries of every way. A record missed there would be allocated a second time, at a capacity eviction.
@@ -1397,8 +1424,8 @@
     print_slice_counts();
     expect_slice(3, EVICT_CAPACITY, 0, "EVICT_CAPACITY");
     if (slice_delta(3, BUFFER_OVERFLOWS) == 0) begin
-      expect_slice(3, MISSES, 48, "MISSES");
-      expect_slice(3, HITS, 1200, "HITS");
+      expect_slice(3, MISSES, 48 + reopens[3], "MISSES");
+      expect_slice(3, HITS, 1200 - reopens[3], "HITS");
     end
   endtask
 
@@ -1511,6 +1538,7 @@
     longint      eligible;
     longint      checked;
     logic [31:0] value;
+    // Closed records would count as aging, so the scanner's evictions are judged on open flows.
     start_time_base(32'h0001_FFFE, 4096);
     start_up();
     set_table(40'h00_0000_0000, 20);
@@ -1532,13 +1560,13 @@
         equal[port][way] = flow(8'hC2, $urandom);
       end
       for (int way = 0; way < 4; way++) begin
-        push(port, older[port][way], packet_length(), tcp_flags());
-        push(port, equal[port][way], packet_length(), tcp_flags());
+        push(port, older[port][way], packet_length(), open_flags());
+        push(port, equal[port][way], packet_length(), open_flags());
       end
       for (int round = 0; round < 3; round++)
         for (int index = 0; index < 96; index++) begin
-          push(port, index < 64 ? quiet[port][index] : revived[port][index - 64], packet_length(), tcp_flags());
-          push(port, active[port][$urandom_range(63)], packet_length(), tcp_flags());
+          push(port, index < 64 ? quiet[port][index] : revived[port][index - 64], packet_length(), open_flags());
+          push(port, active[port][$urandom_range(63)], packet_length(), open_flags());
         end
       // active flows until the check, with the revived flows during the sweep
       for (longint packet = 0; packet < (checked - start) * 2 / 3; packet++) begin
@@ -1547,13 +1575,13 @@
         if (at_cycle == start + 2400) begin
           // one tick later: the oldest way goes, and among equal ages the first from way fingerprint 1:0
           for (int way = 1; way < 5; way++)
-            push(port, older[port][way], packet_length(), tcp_flags());
-          push(port, equal[port][4], packet_length(), tcp_flags());
+            push(port, older[port][way], packet_length(), open_flags());
+          push(port, equal[port][4], packet_length(), open_flags());
         end
         if (at_cycle > eligible && at_cycle < eligible + 3000 && $urandom_range(99) < 2)
-          push(port, revived[port][$urandom_range(31)], packet_length(), tcp_flags());
+          push(port, revived[port][$urandom_range(31)], packet_length(), open_flags());
         else
-          push(port, active[port][$urandom_range(63)], packet_length(), tcp_flags());
+          push(port, active[port][$urandom_range(63)], packet_length(), open_flags());
       end
     end
 
@@ -1619,6 +1647,8 @@
     logic [63:0] resident[4][$];
     logic [63:0] last_flow;
     logic [31:0] value;
+    // A closed record leaves before the sweep, and one that finds the eviction FIFO full is
+    // dropped, so every flow of this run stays open.
     start_time_base(32'hFFFF_FFFE, 2000);
     start_up();
     set_table(40'h10_0000_0000, 22);
@@ -1626,10 +1656,10 @@
       for (int set = 0; set < 256; set++)
         for (int way = 0; way < 4; way++) begin
           resident[port].push_back(flow(set, $urandom));
-          push(port, resident[port][$], 16'($urandom_range(600, 64)), tcp_flags());
+          push(port, resident[port][$], 16'($urandom_range(600, 64)), open_flags());
         end
       for (int packet = 0; packet < 300; packet++)
-        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), tcp_flags());
+        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), open_flags());
     end
     wait_sources();
     for (int slice = 0; slice < 4; slice++) begin
@@ -1647,7 +1677,7 @@
       complain($sformatf("STATUS %h just after a flush of a full cache", value));
     for (int port = 0; port < 2; port++)
       for (int packet = 0; packet < 600; packet++)
-        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), tcp_flags());
+        push(port, resident[port][$urandom_range(1023)], 16'($urandom_range(600, 64)), open_flags());
     wait_sources();
     wait_idle(40000);
 
@@ -2150,6 +2180,9 @@
     rst_n = 1'b0;
     repeat (6) @(posedge clk);
     new_epoch(1'b1);
+    // Closed records are drained at once, into the table at its reset address.
+    memory.table_base = '0;
+    memory.index_bits = 20;
     @(negedge clk);
     rst_n = 1'b1;
     edge_e = cycle + 1;
@@ -2998,7 +3031,8 @@
         push(port, fingerprint, 16'd64, 8'h02, 0, start + index + index / 2);
       end
 
-    // one new flow per port every 10 cycles, ports staggered
+    // one new flow per port every 10 cycles, ports staggered, none closed by its descriptor,
+    // since a closed record would add an eviction to the rated rate and free its way
     load_start = start + 80;
     for (int round = 0; round < LOAD_ROUNDS; round++)
       for (int port = 1; port < 4; port++) begin
@@ -3013,7 +3047,7 @@
         victim.push_back(resident[port][set].pop_front());
         due.push_back(at + WRITE_BOUND);
         resident[port][set].push_back(fingerprint);
-        push(port, fingerprint, packet_length(), tcp_flags(), 0, at);
+        push(port, fingerprint, packet_length(), open_flags(), 0, at);
       end
 
     // F saturates its record every 16 packets of 65,535 bytes, three times at line rate
--- a/tb/flow_slice_tb.sv
+++ b/tb/flow_slice_tb.sv
@@ -85,7 +85,7 @@
   // CASE FILE
   // A run takes one case or several joined by commas, back to back, each from its own reset.
   logic [137:0] vectors [WORDS * MAX_CYCLES];
-  string        case_dir = "tests/cases";
+  string        case_dir = "build/eco/tests/cases";
   string        case_list;
   string        case_names [$];
   string        case_name;
