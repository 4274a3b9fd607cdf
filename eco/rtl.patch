diff -ruN a/rtl/ntrx_protocol.sv b/rtl/ntrx_protocol.sv
--- a/rtl/ntrx_protocol.sv
+++ b/rtl/ntrx_protocol.sv
@@ -116,6 +116,7 @@
   logic [1:0]       skid_passes;
   logic [1:0]       skid_count;
   logic             pass_room;
+  logic             pass_room_two;
   logic             sched_room_write;
   logic             sched_room_two;
   logic             clear_valid;
@@ -257,6 +258,7 @@
     .sched_room        (sched_room),
     .sched_room_pass   (sched_room_pass),
     .pass_room         (pass_room),
+    .pass_room_two     (pass_room_two),
     .sreq_pass         (sreq_pass),
     .sched_room_write  (sched_room_write),
     .sched_room_two    (sched_room_two),
@@ -330,6 +332,7 @@
     .sched_room        (sched_room),
     .sched_room_pass   (sched_room_pass),
     .pass_room         (pass_room),
+    .pass_room_two     (pass_room_two),
     .sreq_pass         (sreq_pass),
     .sched_room_write  (sched_room_write),
     .sched_room_two    (sched_room_two),
diff -ruN a/rtl/ntrx_r2t_scheduler.sv b/rtl/ntrx_r2t_scheduler.sv
--- a/rtl/ntrx_r2t_scheduler.sv
+++ b/rtl/ntrx_r2t_scheduler.sv
@@ -29,6 +29,7 @@
   output logic                  sched_room,
   output logic                  sched_room_pass,
   output logic                  pass_room,
+  output logic                  pass_room_two,
   output logic                  sched_room_write,
   output logic                  sched_room_two,
   output logic                  clear_valid,
@@ -895,6 +896,7 @@
   assign sched_room_write = sched_room & buffers_quiet;
   assign clear_room = 4'(record_count) + 4'(clears_out) <= 4'd2;
   assign pass_room      = pass_load < 5'(PASS_DEPTH);
+  assign pass_room_two  = pass_load + 5'd1 < 5'(PASS_DEPTH);
   assign sched_room_two = !init_active & r2t_ahead + 5'd1 < 5'(R2T_DEPTH) & pass_load + 5'd1 < 5'(PASS_DEPTH)
                           & buffers_open;
 
diff -ruN a/rtl/ntrx_solicit_tracker.sv b/rtl/ntrx_solicit_tracker.sv
--- a/rtl/ntrx_solicit_tracker.sv
+++ b/rtl/ntrx_solicit_tracker.sv
@@ -59,6 +59,7 @@
   input  logic              sched_room,
   input  logic              sched_room_pass,
   input  logic              pass_room,
+  input  logic              pass_room_two,
   input  logic              sched_room_write,
   input  logic              sched_room_two,
   input  logic              clear_valid,
@@ -208,6 +209,7 @@
   logic             skid_write;
   logic             skid_room;
   logic             skid_load;
+  logic             skid_offer;     // a request is offered with pass_room, entered or not
   logic             skid_move;
   logic             skid_holds_write;
   logic             skid_holds_config;
@@ -233,6 +235,11 @@
   logic             write_in_flight;
   logic [1:0]       skid_held;
   logic             skid_pick;
+  logic             skid_overtaken; // a pass has gone ahead of the request at skid_read
+  logic             room_seen;      // pass queue room as last seen with the other rooms there
+  logic             entry_room;     // pass queue room for a fatal error or BUDGET write
+  logic             perr_first;     // a fatal error is offered and has pass_room
+  logic             config_first;   // a BUDGET write is offered and has pass_room
   logic [7:0]       config_conn;
   logic             config_held;
   logic [7:0]       config_conn_next;
@@ -395,23 +402,39 @@
   assign config_take      = cfg_budget_valid & !skid_holds_config & !writes_open;
   // A request that is not a pass enters only while the pass queue has room for it
   // (pass_room), and a pass from the scheduler then takes the place that they leave.
-  assign perr_ready       = skid_room & perr_take & pass_room & !init_active;
-  assign cfg_budget_ready = skid_room & !perr_take & config_take & pass_room & !init_active;
+  // While the hold is low a lookup may take stage A in the same cycle, so a fatal error or
+  // BUDGET write then also leaves a place for that lookup (pass_room_two). Otherwise a lookup
+  // taken with it, and one taken in the cycle before, can fill the count to one above the pass
+  // queue; if both then fail their checks, their markers go round and keep it there, and
+  // passes go ahead of the request for as long as the placement unit waits for the host.
+  // A scheduler pass still gives way on pass_room alone, so for one cycle neither may enter,
+  // and the hold rises after it.
+  // The data, the connection flags and the BUDGET write's connection still follow the offer
+  // as they did without the lookup's place (skid_offer), and only the valid bit and the pass
+  // flag wait for the request to enter. Data written into the free place without a request
+  // is never read, since that place stays invalid. This keeps the room term off the skid's
+  // data inputs.
+  assign entry_room       = h2c_hold ? pass_room : pass_room_two;
+  assign perr_first       = skid_room & perr_take & pass_room & !init_active;
+  assign config_first     = skid_room & !perr_take & config_take & pass_room & !init_active;
+  assign perr_ready       = perr_first & entry_room;
+  assign cfg_budget_ready = config_first & entry_room;
   assign sreq_ready       = skid_room & !init_active
                             & (sreq_pass ? !((perr_take | config_take) & pass_room)
                                          : !perr_take & !config_take & pass_room)
                             & !(sreq_type == REQ_WRITE & (skid_holds_write | write_in_flight));
   assign skid_load        = perr_ready | cfg_budget_ready | sreq_ready & sreq_valid;
+  assign skid_offer       = perr_first | config_first | sreq_ready & sreq_valid;
 
   always_comb begin
     load_type = sreq_type;
     load_conn = sreq_conn;
     load_arg  = sreq_arg;
-    if (perr_ready) begin
+    if (perr_first) begin
       load_type = REQ_FATAL;
       load_conn = perr_conn;
       load_arg  = {30'd0, perr_code};
-    end else if (cfg_budget_ready) begin
+    end else if (config_first) begin
       load_type = REQ_CONFIG;
       load_conn = cfg_budget_conn;
       load_arg  = {30'd0, cfg_budget_value};
@@ -420,7 +443,9 @@
 
   always_ff @(posedge clk) begin
     if (skid_load) begin
-      skid_pass[skid_write] <= sreq_pass & !perr_ready & !cfg_budget_ready;
+      skid_pass[skid_write] <= sreq_pass & !perr_first & !config_first;
+    end
+    if (skid_offer) begin
       skid_type[skid_write] <= load_type;
       skid_conn[skid_write] <= load_conn;
       skid_arg[skid_write]  <= load_arg;
@@ -437,7 +462,7 @@
 
   always_comb begin
     for (int i = 0; i < 2; i++) begin
-      later_next[i] = (skid_load && skid_write == 1'(i)) ? in_b_to_u(load_conn) : in_b_to_u(skid_conn[i]);
+      later_next[i] = (skid_offer && skid_write == 1'(i)) ? in_b_to_u(load_conn) : in_b_to_u(skid_conn[i]);
     end
   end
 
@@ -449,10 +474,10 @@
   // Only one BUDGET write waits in the skid at a time. A non-zero one for a connection that is
   // closing, or that sits in stages B to W where a close may be decided, is held, and the
   // request behind it passes. The flag is worked out a cycle ahead, so the pick is from flops.
-  assign config_conn_next = cfg_budget_ready ? cfg_budget_conn : config_conn;
+  assign config_conn_next = config_first ? cfg_budget_conn : config_conn;
 
   always_ff @(posedge clk) begin
-    if (cfg_budget_ready) begin
+    if (config_first) begin
       config_conn <= cfg_budget_conn;
     end
     config_held <= closing[config_conn_next] | in_b_to_u(config_conn_next) | (w_valid & w_conn == config_conn_next);
@@ -467,8 +492,13 @@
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
@@ -533,6 +563,18 @@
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
