--- a/rtl/ntrx_solicit_tracker.sv
+++ b/rtl/ntrx_solicit_tracker.sv
@@ -233,6 +233,8 @@
   logic             write_in_flight;
   logic [1:0]       skid_held;
   logic             skid_pick;
+  logic             skid_overtaken; // a pass has gone ahead of the request at skid_read
+  logic             room_seen;      // pass queue room as last seen with the other rooms there
   logic [7:0]       config_conn;
   logic             config_held;
   logic [7:0]       config_conn_next;
@@ -467,8 +469,13 @@
   // A pass goes ahead of an older request that is not one, as the scheduler offers passes
   // first. Passes need no room in the pass queue to enter, so they can always drain it, and
   // the request behind them then finds the room that they leave.
+  // Only one pass goes ahead of the older request while stage A has room for it. Without that
+  // room passes still go first, so that the pass queue keeps draining. The pick reads the pass
+  // queue's room from a flop, taken in the last cycle in which the rooms that passes need too
+  // were there, which keeps the room count off the pick's path and lets the older request in
+  // even while the R2T port takes one R2T every other cycle.
   assign skid_pick  = skid_held[skid_read] | skid_valid[!skid_read] & skid_pass[!skid_read] & !skid_pass[skid_read]
-                      ? !skid_read : skid_read;
+                      & !(skid_overtaken & room_seen) ? !skid_read : skid_read;
   assign head_valid = skid_valid[skid_pick] & !skid_held[skid_pick];
   assign head_type  = skid_type[skid_pick];
   assign head_conn  = skid_conn[skid_pick];
@@ -533,6 +540,18 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n || init_active) begin
+      skid_overtaken <= 1'b0;
+      room_seen      <= 1'b0;
+    end else begin
+      skid_overtaken <= skid_move & skid_pick != skid_read & skid_valid[skid_read] & !skid_pass[skid_read]
+                          & !skid_held[skid_read]
+                        | skid_overtaken & !(skid_move & skid_pick == skid_read);
+      room_seen      <= sched_room | room_seen & !sched_room_pass;
+    end
+  end
+
   // The fields follow the lookup valid alone, so only the valid and the read enables wait for
   // the arbiter's decision.
   assign a_valid = !init_active & h2c_lookup_valid | skid_move | clear_ready;
