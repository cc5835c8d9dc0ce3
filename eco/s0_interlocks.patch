--- a/rtl/dumaguete_tracker.sv
+++ b/rtl/dumaguete_tracker.sv
@@ -586,11 +586,18 @@
   assign from_request      = locked ? lock_request : head_valid & head_known & !returns_waiting;
 
   // The two sources are decided apart, so that the effects of a request do
-  // not wait for the slot lookups of the returns
-  assign request_go = locked ? !(request_read & s4_collides)
-                             : (continuation ? continuation_ok : admission_ok);
-  assign return_go  = locked ? !(|(chosen & return_read) & s4_collides)
-                             : |(chosen & return_ok);
+  // not wait for the slot lookups of the returns. A second beat never
+  // stalls, since it reads the stripe buffers exactly when its first beat
+  // did, and a write-back of its beat in S4 would have held that first beat.
+  assign request_go = locked | (continuation ? continuation_ok : admission_ok);
+  assign return_go  = locked | |(chosen & return_ok);
+
+  always_ff @(posedge clk) begin
+    if (srst_n) begin
+      assert (!(locked & from_request & request_read & s4_collides));
+      assert (!(locked & from_return & |(chosen & return_read) & s4_collides));
+    end
+  end
 
   assign take_return       = from_return & return_go;
   assign take_request      = from_request & request_go;
@@ -695,16 +702,11 @@
   // The same decision as take_request on the head's last cycle, formed for
   // each beat apart so that the beat flop selects only at the end. It
   // reaches the stripe match of every slot in the ingress.
-  logic locked_read;
   logic locked_advance;
   logic open_line_advance;
   logic open_advance;
 
-  assign locked_read    = !lock_seed
-                        & !same_line(s1_acc, s1_slot, s1_beat, lock_slot, 1'b1)
-                        & !same_line(s2_acc, s2_slot, s2_beat, lock_slot, 1'b1)
-                        & !same_line(s3_acc, s3_slot, s3_beat, lock_slot, 1'b1);
-  assign locked_advance = lock_request & !(locked_read & s4_writes_back & s4_beat);
+  assign locked_advance = lock_request;
 
   if (BEATS == 1) begin : gen_one_beat_advance
     assign open_line_advance = continuation_ok;
