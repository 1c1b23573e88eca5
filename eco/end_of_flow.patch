--- a/rtl/slice_update.sv
+++ b/rtl/slice_update.sv
@@ -224,6 +224,7 @@
   logic [127:0] hit_record;
   logic [127:0] chosen_record;
   logic         saturated;
+  logic         closing;                             // the descriptor carries FIN or RST
   (* keep *) logic close_record;                    // a net of its own, for the late change's term
 
   assign fresh_record = {s3_flags, 4'd0, s3_length, 12'd1, s3_stamp, s3_stamp,
@@ -252,7 +253,8 @@
   assign new_record = hit_any ? hit_record : fresh_record;
 
   // Conditions that evict a record right after its update
-  assign close_record = saturated;
+  assign closing = s3_flags[0] | s3_flags[2];
+  assign close_record = saturated | closing;
 
   // EVICTIONS
   logic        need_slot;
@@ -348,7 +350,7 @@
 
   always_comb begin
     if (s3_desc)
-      cause = capacity ? CAUSE_CAPACITY : CAUSE_SATURATION;
+      cause = closing ? CAUSE_AGING : capacity ? CAUSE_CAPACITY : CAUSE_SATURATION;
     else
       cause = s3_flush ? CAUSE_FLUSH : CAUSE_AGING;
   end
@@ -411,8 +413,8 @@
       event_hit <= s3_valid & s3_desc & hit_any;
       event_miss <= s3_valid & s3_desc & !hit_any;
       event_capacity <= evicting & s3_desc & capacity;
-      event_aging <= evicting & !s3_desc & !s3_flush;
-      event_saturation <= evicting & s3_desc & leave;
+      event_aging <= evicting & (s3_desc ? closing : !s3_flush);
+      event_saturation <= evicting & s3_desc & leave & !closing;
       event_flush <= evicting & !s3_desc & s3_flush;
       event_overflow <= s3_valid & overflow;
     end
