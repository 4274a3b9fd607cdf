diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,12 +15,17 @@
 BENCH_FILES  := tb/ntrx_ref_model.sv tb/ntrx_tb_stimulus.sv tb/ntrx_tb.sv
 BENCH_BIN    := $(BENCH_DIR)/obj/Vntrx_tb
 
+# The probe bench adds the monitor of the tracker's request skid (NTRX_SKID_PROBE). It names
+# signals inside the engine, which netlists lack, so the sign-off never builds it.
+BENCH_PROBE     := $(BENCH_DIR)/probe
+BENCH_PROBE_BIN := $(BENCH_PROBE)/obj/Vntrx_tb
+
 # RUNS
 # One line of plusargs for each run. The resets run starts from random flop and memory contents.
 # The sign-off takes the first twelve, as listed in the design description. The extra runs
 # go beyond its limit of twelve runs and are checked by make bench-extra.
 BENCH_SIGNOFF := workload rate_data rate_control latency errors cut_data resets backpressure small_split config bist bist_fault
-BENCH_EXTRA   := close_stall
+BENCH_EXTRA   := close_stall budget_wait budget_wait_r2t budget_faulty
 BENCH_RUNS    := $(BENCH_SIGNOFF) $(BENCH_EXTRA)
 BENCH_ARGS_workload     := +test=workload
 BENCH_ARGS_rate_data    := +test=rate_data
@@ -37,34 +42,51 @@
 # The close case with slow write responses from the all-ones start, which stalled the engine
 # until passes in the request skid were counted and let go ahead (review case S3).
 BENCH_ARGS_close_stall  := +test=rate_control +close_latency=120 +verilator+seed+1 +verilator+rand+reset+1
+# BUDGET writes in the request skid while close markers go round behind held write responses.
+# Its checks look inside the engine, so it runs on the probe bench.
+BENCH_ARGS_budget_wait  := +test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8
+BENCH_BIN_budget_wait   := $(BENCH_PROBE_BIN)
+# The same with four R2Ts held in the queue for 250 cycles after the closes, so that R2T room
+# comes and goes as the markers pass the stages, and r2t_ready in one cycle of two after that.
+BENCH_ARGS_budget_wait_r2t := +test=budget_wait +closes=96 +close_latency=100 +budget_pairs=8 \
+  +r2t_writes=4 +r2t_hold=250 +r2t_every=2
+BENCH_BIN_budget_wait_r2t  := $(BENCH_PROBE_BIN)
+# The same with two H2CData headers for no grant behind the last BUDGET write of each round,
+# which close their connections and add markers that go round (the placement model's case of
+# failing lookups).
+BENCH_ARGS_budget_faulty := +test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8 +faulty_headers=2
+BENCH_BIN_budget_faulty  := $(BENCH_PROBE_BIN)
 
 .PHONY: bench bench-build bench-one bench-files bench-clean bench-bad-inputs
 
 bench-build: $(BENCH_BIN)
 
 .PHONY: bench-extra
-bench-extra: $(BENCH_BIN)
+bench-extra: $(BENCH_BIN) $(BENCH_PROBE_BIN)
 	@mkdir -p $(BENCH_DIR)/logs
 	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/wall_ms
 	$(foreach run,$(BENCH_EXTRA),$(call bench_run,$(run)))
 	@if [ -f $(BENCH_DIR)/logs/failed ]; then echo "failed: $$(cat $(BENCH_DIR)/logs/failed | tr '\n' ' ')"; exit 1; fi
 
-# One build of the bench into folder $(1) from the RTL files $(2)
+# One build of the bench into folder $(1) from the RTL files $(2), with defines $(3)
 define bench_verilate
 	@mkdir -p $(1)
 	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
-	  -Itb --top-module ntrx_tb -Mdir $(1)/obj $(2) $(BENCH_MODELS) $(BENCH_FILES) \
+	  -Itb --top-module ntrx_tb $(3) -Mdir $(1)/obj $(2) $(BENCH_MODELS) $(BENCH_FILES) \
 	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
 endef
 
 $(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/ntrx_tb_tests.svh
 	$(call bench_verilate,$(BENCH_DIR),$(BENCH_RTL))
 
+$(BENCH_PROBE_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/ntrx_tb_tests.svh
+	$(call bench_verilate,$(BENCH_PROBE),$(BENCH_RTL),-DNTRX_SKID_PROBE)
+
 # A run passes only on a last line of BENCH PASS, whatever its exit code. The simulator's own
 # closing report, whose lines begin with "- ", is not read.
 define bench_run
 	@start=$$(date +%s%N); \
-	$(BENCH_BIN) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
+	$(or $(BENCH_BIN_$(1)),$(BENCH_BIN)) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
 	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
 	echo $$ms >> $(BENCH_DIR)/logs/wall_ms; \
 	if [ "$$(grep -v "^- " $(BENCH_DIR)/logs/$(1).log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$(1).log; then \
@@ -77,16 +99,16 @@
 
 endef
 
-bench: $(BENCH_BIN)
+bench: $(BENCH_BIN) $(BENCH_PROBE_BIN)
 	@mkdir -p $(BENCH_DIR)/logs
 	@rm -f $(BENCH_DIR)/logs/failed $(BENCH_DIR)/logs/wall_ms
 	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run)))
 	@awk '{ total += $$1 } END { printf "all runs       %6d ms\n", total }' $(BENCH_DIR)/logs/wall_ms
 	@if [ -f $(BENCH_DIR)/logs/failed ]; then echo "failed: $$(cat $(BENCH_DIR)/logs/failed | tr '\n' ' ')"; exit 1; fi
 
-bench-one: $(BENCH_BIN)
+bench-one: $(or $(BENCH_BIN_$(TEST)),$(BENCH_BIN))
 	@mkdir -p $(BENCH_DIR)/logs
-	$(BENCH_BIN) $(or $(BENCH_ARGS_$(TEST)),+test=$(TEST)) $(if $(SEED),+seed=$(SEED)) $(ARGS) \
+	$(or $(BENCH_BIN_$(TEST)),$(BENCH_BIN)) $(or $(BENCH_ARGS_$(TEST)),+test=$(TEST)) $(if $(SEED),+seed=$(SEED)) $(ARGS) \
 	  +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$(TEST).log | tail -n 30
 
 bench-files:
@@ -95,7 +117,24 @@
 	@echo $(BENCH_DIR)/files.f
 
 bench-clean:
-	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs
+	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs $(BENCH_PROBE) $(BENCH_WINDOW)
+
+# R2T RATE OVER THE GRANTS' OWN WORK
+# The window probe reads signals inside the engine, so it has a build of its own, and prints
+# the figure beside the sign-off's one for run rate_control.
+BENCH_WINDOW     := $(BENCH_DIR)/window
+BENCH_WINDOW_BIN := $(BENCH_WINDOW)/obj/Vntrx_tb
+
+$(BENCH_WINDOW_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/ntrx_tb_tests.svh tb/ntrx_r2t_window.svh
+	$(call bench_verilate,$(BENCH_WINDOW),$(BENCH_RTL),-DNTRX_R2T_WINDOW)
+
+.PHONY: bench-window
+bench-window: $(BENCH_WINDOW_BIN)
+	@mkdir -p $(BENCH_DIR)/logs
+	@$(BENCH_WINDOW_BIN) $(BENCH_ARGS_rate_control) +r2t_window +period_ns=$(BENCH_PERIOD) \
+	  > $(BENCH_DIR)/logs/window.log 2>&1; \
+	grep -E '^(FIGURE cycles_per_r2t|r2t window)' $(BENCH_DIR)/logs/window.log; \
+	test "$$(grep -v '^- ' $(BENCH_DIR)/logs/window.log | tail -n 1)" = "BENCH PASS"
 
 # BAD INPUTS
 # Each own check of the close cases must fail once on a bad input, as the first error of its run
diff -ruN a/tb/ntrx_r2t_window.svh b/tb/ntrx_r2t_window.svh
--- a/tb/ntrx_r2t_window.svh
+++ b/tb/ntrx_r2t_window.svh
@@ -0,0 +1,182 @@
+// R2T rate over a window that holds the grants' own work, included into the testbench module.
+`ifdef NTRX_R2T_WINDOW
+
+  // The probe reads signals inside the design, which the sign-off's bench may not do and a
+  // netlist does not have, so it is compiled only with +define+NTRX_R2T_WINDOW and runs only
+  // with +r2t_window.
+  `define NTRX_WINDOW_TRACKER  dut.u_protocol.u_tracker
+  `define NTRX_WINDOW_SCHEDULE dut.u_protocol.u_scheduler
+  `define NTRX_WINDOW_RINGS    dut.u_protocol.u_rings
+  `define NTRX_WINDOW_VERDICTS dut.u_placement.u_verdicts
+
+  localparam logic [2:0] WINDOW_REQ_H2C    = 3'd0;
+  localparam logic [2:0] WINDOW_REQ_RETURN = 3'd3;
+  localparam int         WINDOW_LIMIT      = 4000;   // cycles after the measurement
+
+  // PROBE STATE
+  // Every event is kept as the clock edge that ends its cycle, as the R2T log is.
+  bit     window_on;
+  bit     window_open;
+  bit     window_closed;
+  bit     window_measuring;
+  longint window_edge;
+  longint window_measure_end;
+  longint window_first_r2t;
+  longint window_last_r2t;
+  longint window_last_lookup;
+  longint window_last_read;
+  longint window_last_return;
+  int     window_r2ts;
+  int     window_lookups;
+  int     window_reads;
+  int     window_reads_owed;
+  int     window_records;
+  int     window_returns;
+  int     window_carried;
+  int     window_returns_owed;
+  bit     window_batch [int];        // grants of the batch by connection and TTAG
+  int     window_owed [256];         // budget returns of the batch not yet in stage A
+  bit     window_reads_due [$];      // verdicts that read their slot, in order, set for the batch
+
+  function automatic int window_key(logic [7:0] conn, logic [8:0] ttag);
+    return int'(conn) * 512 + int'(ttag);
+  endfunction
+
+  initial begin
+    window_on = $test$plusargs("r2t_window");
+    window_open = 0;
+    window_closed = 0;
+    window_measuring = 0;
+    window_edge = 0;
+    window_r2ts = 0;
+    window_lookups = 0;
+    window_reads = 0;
+    window_reads_owed = 0;
+    window_records = 0;
+    window_returns = 0;
+    window_carried = 0;
+    window_returns_owed = 0;
+    window_last_lookup = 0;
+    window_last_read = 0;
+    window_last_return = 0;
+    foreach (window_owed[c]) window_owed[c] = 0;
+  end
+
+  always @(posedge clk) begin
+    if (window_on && !window_closed) window_probe();
+  end
+
+  function automatic void window_probe();
+    int key;
+    window_edge++;
+    if (rst_n !== 1'b1) begin
+      window_reads_due.delete();
+      window_reads_owed = 0;
+      return;
+    end
+
+    // BATCH R2TS
+    if (measure_r2t && r2t_valid === 1'b1 && r2t_ready === 1'b1 && r2t_data[7:0] == 8'd0) begin
+      if (window_r2ts == 0) window_first_r2t = window_edge;
+      window_last_r2t = window_edge;
+      window_batch[window_key(r2t_data[15:8], r2t_data[40:32])] = 1;
+      window_r2ts++;
+      window_open = 1;
+    end
+    if (window_measuring && !measure_r2t) window_measure_end = window_edge;
+    window_measuring = measure_r2t;
+
+    // LOOKUPS
+    // The parsed header reaches stage D three cycles after the lookup left stage A.
+    if (`NTRX_WINDOW_TRACKER.h2c_valid === 1'b1
+        && window_batch.exists(window_key(`NTRX_WINDOW_TRACKER.h2c_conn, `NTRX_WINDOW_TRACKER.h2c_ttag[8:0]))) begin
+      window_lookups++;
+      window_last_lookup = window_edge - 3;
+    end
+
+    // BUDGET RETURNS IN STAGE A
+    // A return enters as a request of its own or rides on a lookup of its connection.
+    if (`NTRX_WINDOW_TRACKER.b_valid === 1'b1 && window_owed[`NTRX_WINDOW_TRACKER.b_conn] > 0) begin
+      if (`NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_RETURN
+          || `NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_H2C && `NTRX_WINDOW_TRACKER.b_arg[3:0] != 4'd0) begin
+        if (`NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_H2C) window_carried++;
+        window_returns += window_owed[`NTRX_WINDOW_TRACKER.b_conn];
+        window_returns_owed -= window_owed[`NTRX_WINDOW_TRACKER.b_conn];
+        window_owed[`NTRX_WINDOW_TRACKER.b_conn] = 0;
+        window_last_return = window_edge - 1;
+      end
+    end
+
+    // PLACEMENT READS
+    // Slot reads reach the ring macros in verdict order, one at a time.
+    if (`NTRX_WINDOW_RINGS.request_go === 1'b1) begin
+      if (window_reads_due.size() == 0) begin
+        fail("r2t window: a placement read with no verdict before it");
+      end else if (window_reads_due.pop_front()) begin
+        window_reads++;
+        window_reads_owed--;
+        window_last_read = window_edge;
+      end
+    end
+    if (`NTRX_WINDOW_VERDICTS.intake === 1'b1 && `NTRX_WINDOW_VERDICTS.incoming.address) begin
+      key = window_key(`NTRX_WINDOW_VERDICTS.vrd_conn, `NTRX_WINDOW_VERDICTS.vrd_ttag);
+      window_reads_due.push_back(window_batch.exists(key));
+      if (window_batch.exists(key)) window_reads_owed++;
+    end
+
+    // GRANT RECORDS
+    // The record ends a grant's lookups and reads and puts its budget into the return table.
+    // Its TTAG is then free for later writes, so the grant leaves the batch.
+    if (`NTRX_WINDOW_SCHEDULE.gdone_valid === 1'b1 && `NTRX_WINDOW_SCHEDULE.gdone_ready === 1'b1) begin
+      key = window_key(`NTRX_WINDOW_SCHEDULE.gdone_conn, `NTRX_WINDOW_SCHEDULE.gdone_ttag);
+      if (window_batch.exists(key)) begin
+        window_batch.delete(key);
+        window_records++;
+        if (!`NTRX_WINDOW_SCHEDULE.gdone_close) begin
+          window_owed[`NTRX_WINDOW_SCHEDULE.gdone_conn]++;
+          window_returns_owed++;
+        end
+      end
+    end
+
+    // CLOSE
+    if (window_open && !measure_r2t) begin
+      if (window_records == window_r2ts && window_returns_owed == 0 && window_reads_owed == 0) begin
+        window_report();
+      end else if (window_edge - window_measure_end > WINDOW_LIMIT) begin
+        fail($sformatf("r2t window: %0d of %0d records, %0d budget returns and %0d placement reads still owed %0d cycles after the measurement",
+                       window_records, window_r2ts, window_returns_owed, window_reads_owed, WINDOW_LIMIT));
+        window_closed = 1;
+      end
+    end
+  endfunction
+
+  // Cycles are printed on the testbench's count, taken from the R2T log.
+  function automatic void window_report();
+    longint shift;
+    longint last;
+    longint cycles;
+    window_closed = 1;
+    if (r2t_take_log.size() != window_r2ts || r2t_take_log[r2t_take_log.size() - 1] - r2t_take_log[0]
+        != window_last_r2t - window_first_r2t) begin
+      fail($sformatf("r2t window: %0d R2Ts over %0d cycles against %0d in the R2T log", window_r2ts,
+                     window_last_r2t - window_first_r2t, r2t_take_log.size()));
+      return;
+    end
+    shift = r2t_take_log[0] - window_first_r2t;
+    last = window_last_r2t;
+    if (window_last_lookup > last) last = window_last_lookup;
+    if (window_last_read > last) last = window_last_read;
+    if (window_last_return > last) last = window_last_return;
+    cycles = last - window_first_r2t + 1;
+    $display("r2t window: full window %0d cycles, %0.3f cycles per R2T (first R2T at %0d, last lookup at %0d, last placement read at %0d, last return at %0d), %0d R2Ts, %0d lookups, %0d placement reads, %0d budget returns (%0d on lookups)",
+             cycles, real'(cycles) / real'(window_r2ts), window_first_r2t + shift, window_last_lookup + shift,
+             window_last_read + shift, window_last_return + shift, window_r2ts, window_lookups, window_reads,
+             window_returns, window_carried);
+  endfunction
+
+  `undef NTRX_WINDOW_TRACKER
+  `undef NTRX_WINDOW_SCHEDULE
+  `undef NTRX_WINDOW_RINGS
+  `undef NTRX_WINDOW_VERDICTS
+`endif
diff -ruN a/tb/ntrx_tb.sv b/tb/ntrx_tb.sv
--- a/tb/ntrx_tb.sv
+++ b/tb/ntrx_tb.sv
@@ -161,6 +161,7 @@
   bit           sq_plan [$];
   int           cpl_ready_pct;
   int           r2t_ready_pct;
+  int           r2t_ready_every;         // r2t_ready in one cycle of this many, 0 to follow r2t_ready_pct
   bit           peer_manual [256];
   bit [127:0]   r2t_seen [$];
   int           peer_delay;
@@ -246,6 +247,9 @@
                rx_beats_dropped, rx_beats_in_reset, posts_lost);
     end
     if (desc_stalls > 0) $display("bench: posts under desc_space waited %0d cycles in all", desc_stalls);
+`ifdef NTRX_SKID_PROBE
+    skid_probe_summary();
+`endif
     if (model.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -868,6 +872,217 @@
     end
   endfunction
 
+`ifdef NTRX_SKID_PROBE
+  // ------------------------------------------------------------------
+  // SKID WAIT PROBE
+  // ------------------------------------------------------------------
+  // The only monitor that looks inside the engine. The sign-off also runs the bench on
+  // netlists, which lack these names, so it is built only into the probe bench of run
+  // budget_wait. A wait starts when the read place of the tracker's request skid holds a
+  // request that is neither a pass nor held, and ends when that request enters stage A. Stage
+  // A has room for it when sched_room is high now and was high in the last cycle in which
+  // sched_room_pass was (the pick reads the pass queue's room from that cycle):
+  // - at most SKID_PASSES_AHEAD passes go ahead of it while stage A has room for it,
+  // - it goes ahead of a waiting pass only after a pass has gone ahead of it,
+  // - a pass that stage A would take does not wait behind it while stage A has no room for it
+  //   now and had none at the last cycle in which sched_room_pass was high.
+  // A fatal error or BUDGET write also has its wait counted in the cycles of the bound of
+  // the specification (Request skid), from the cycle in which it is the oldest request in the
+  // skid that is not a pass, and it may wait at most +skid_bound of them.
+  `define SKID dut.u_protocol.u_tracker
+  localparam int SKID_PASSES_AHEAD = 1;
+  localparam int SKID_BOUND = 4;
+
+  bit     skid_waiting = 0;
+  int     skid_wait_type;
+  int     skid_wait_conn;
+  longint skid_wait_start;
+  int     skid_passes_room;              // passes ahead of the waiting request with sched_room high
+  int     skid_passes_all;
+  int     skid_waits = 0;
+  int     skid_budget_waits = 0;
+  int     skid_waits_passed = 0;
+  int     skid_waits_passed_room = 0;
+  int     skid_most_room = 0;
+  int     skid_most_all = 0;
+  longint skid_longest = 0;
+  int     skid_markers_round = 0;        // markers that found no verdict room and went round
+  bit     skid_room_last = 0;            // sched_room in the last cycle with sched_room_pass
+
+  int     skid_bound;
+  bit     bound_waiting = 0;
+  bit     bound_place;                   // skid place of the counted request
+  int     bound_type;
+  int     bound_conn;
+  longint bound_start;
+  int     bound_cycles;                  // counted cycles of the present wait
+  int     bound_waits = 0;
+  int     bound_most = 0;
+  int     bound_most_conn = -1;
+  longint bound_most_start = 0;
+
+  initial begin
+    if (!$value$plusargs("skid_bound=%d", skid_bound)) skid_bound = SKID_BOUND;
+  end
+
+  function automatic string skid_request_name(int kind);
+    case (kind)
+      1: return "fatal error";
+      2: return "BUDGET write";
+      3: return "budget return";
+      4: return "new write";
+      default: return $sformatf("request of type %0d", kind);
+    endcase
+  endfunction
+
+  always @(posedge clk) begin
+    if (model != null && !finished) skid_probe_edge();
+  end
+
+  function automatic void skid_probe_edge();
+    logic r;
+    bit   waiting;
+    bit   pass_behind;
+    bit   pass_free;
+    bit   room_before;
+    bit   room;
+    if (rst_n !== 1'b1 || `SKID.init_active !== 1'b0) begin
+      skid_waiting = 0;
+      skid_room_last = 0;
+      bound_waiting = 0;
+      return;
+    end
+    bound_edge();
+    room_before = skid_room_last;
+    if (`SKID.sched_room_pass) skid_room_last = `SKID.sched_room;
+    room = `SKID.sched_room && room_before;
+    if (`SKID.mark_u && !`SKID.mark_room) skid_markers_round++;
+
+    r = `SKID.skid_read;
+    waiting = `SKID.skid_valid[r] && !`SKID.skid_pass[r] && !`SKID.skid_held[r];
+    if (waiting && !skid_waiting) begin
+      skid_waiting = 1;
+      skid_wait_type = `SKID.skid_type[r];
+      skid_wait_conn = `SKID.skid_conn[r];
+      skid_wait_start = cycle;
+      skid_passes_room = 0;
+      skid_passes_all = 0;
+    end
+    if (!skid_waiting) return;
+
+    // pass left waiting without room
+    pass_behind = `SKID.skid_valid[!r] && `SKID.skid_pass[!r];
+    pass_free = `SKID.sched_room_pass && !`SKID.h2c_lookup_valid && !`SKID.clear_valid
+                && !(`SKID.b_valid && `SKID.b_conn == `SKID.skid_conn[!r]);
+    if (waiting && pass_behind && pass_free && !`SKID.sched_room && !room_before && !`SKID.skid_move) begin
+      fail($sformatf("skid wait: a pass on conn %0d waited behind the %s on conn %0d while stage A had no room for it",
+                     `SKID.skid_conn[!r], skid_request_name(skid_wait_type), skid_wait_conn));
+    end
+    if (!`SKID.skid_move) return;
+
+    // pass goes ahead
+    if (`SKID.skid_pick != r) begin
+      if (!waiting) return;
+      skid_passes_all++;
+      if (room) skid_passes_room++;
+      if (skid_passes_room == SKID_PASSES_AHEAD + 1) begin
+        fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d, %0d passes went ahead of it while stage A had room for it, limit %0d",
+                       skid_request_name(skid_wait_type), skid_wait_conn, skid_wait_start, skid_passes_room,
+                       SKID_PASSES_AHEAD));
+      end
+      return;
+    end
+
+    // waiting request enters
+    if (pass_behind && skid_passes_all == 0) begin
+      fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d went ahead of a pass before any pass went ahead of it",
+                     skid_request_name(skid_wait_type), skid_wait_conn, skid_wait_start));
+    end
+    skid_waiting = 0;
+    skid_waits++;
+    if (skid_wait_type == 2) skid_budget_waits++;
+    if (skid_passes_all > 0) skid_waits_passed++;
+    if (skid_passes_room > 0) skid_waits_passed_room++;
+    if (skid_passes_room > skid_most_room) skid_most_room = skid_passes_room;
+    if (skid_passes_all > skid_most_all) skid_most_all = skid_passes_all;
+    if (cycle - skid_wait_start > skid_longest) skid_longest = cycle - skid_wait_start;
+    if (trace && skid_passes_all > 0) begin
+      $display("TRACE %0d SKID %s conn %0d waited %0d cycles, %0d passes ahead, %0d with room", cycle,
+               skid_request_name(skid_wait_type), skid_wait_conn, cycle - skid_wait_start, skid_passes_all,
+               skid_passes_room);
+    end
+  endfunction
+
+  // COUNTED CYCLES
+  // A cycle counts while the request is in the skid and does not enter, sched_room_pass is
+  // high, no lookup takes stage A, and no close clear waits for stage A or is in stages B to W.
+  // A clear in W is seen as out_close_end, which U sets for exactly the clears.
+  // Cycles in which the request is held for its connection are left out, as that wait belongs
+  // to the close (the same hold keeps the rest of the probe from starting a wait).
+  function automatic bit clear_in_stage(logic valid, logic [2:0] kind, logic [33:0] arg);
+    return valid && kind == 3'd7 && arg[5];     // REQ_CLOSE with ARG_CLEAR
+  endfunction
+
+  function automatic bit clear_ahead();
+    return `SKID.clear_valid || `SKID.out_close_end
+        || clear_in_stage(`SKID.b_valid, `SKID.b_type, `SKID.b_arg)
+        || clear_in_stage(`SKID.c_valid, `SKID.c_type, `SKID.c_arg)
+        || clear_in_stage(`SKID.d_valid, `SKID.d_type, `SKID.d_arg)
+        || clear_in_stage(`SKID.u_valid, `SKID.u_type, 34'(`SKID.u_arg));
+  endfunction
+
+  function automatic void bound_edge();
+    logic r;
+    bit   p;
+    bit   enters;
+    r = `SKID.skid_read;
+    if (!bound_waiting) begin
+      if (`SKID.skid_valid[r] && !`SKID.skid_pass[r]) p = r;
+      else if (`SKID.skid_valid[!r] && !`SKID.skid_pass[!r]) p = !r;
+      else return;
+      if (!(`SKID.skid_type[p] inside {3'd1, 3'd2})) return;   // fatal error, BUDGET write
+      bound_waiting = 1;
+      bound_place = p;
+      bound_type = `SKID.skid_type[p];
+      bound_conn = `SKID.skid_conn[p];
+      bound_start = cycle;
+      bound_cycles = 0;
+    end
+    p = bound_place;
+    enters = `SKID.skid_move && `SKID.skid_pick == p;
+    if (!enters && !`SKID.skid_held[p] && `SKID.sched_room_pass && !`SKID.h2c_lookup_valid && !clear_ahead()) begin
+      bound_cycles++;
+      if (bound_cycles == skid_bound + 1) begin
+        fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d, over %0d counted cycles",
+                       skid_request_name(bound_type), bound_conn, bound_start, skid_bound));
+      end
+    end
+    if (!enters) return;
+    bound_waiting = 0;
+    bound_waits++;
+    if (bound_cycles > bound_most) begin
+      bound_most = bound_cycles;
+      bound_most_conn = bound_conn;
+      bound_most_start = bound_start;
+    end
+  endfunction
+
+  function automatic void skid_probe_summary();
+    $display("bench: skid waits %0d (%0d of BUDGET writes), %0d with a pass ahead, %0d of them with room",
+             skid_waits, skid_budget_waits, skid_waits_passed, skid_waits_passed_room);
+    $display("bench: skid waits at most %0d passes ahead with room and %0d in all, longest %0d cycles; %0d markers went round",
+             skid_most_room, skid_most_all, skid_longest, skid_markers_round);
+    if (bound_waiting && bound_cycles > bound_most) begin
+      bound_most = bound_cycles;
+      bound_most_conn = bound_conn;
+      bound_most_start = bound_start;
+    end
+    $display("bench: skid waits of fatal errors and BUDGET writes %0d, at most %0d counted cycles (conn %0d from cycle %0d), bound %0d",
+             bound_waits, bound_most, bound_most_conn, bound_most_start, skid_bound);
+  endfunction
+  `undef SKID
+`endif
+
   // ------------------------------------------------------------------
   // FALLING EDGE: DRIVERS
   // ------------------------------------------------------------------
@@ -883,6 +1098,7 @@
     if (cycle >= sq_plan_start && cycle - sq_plan_start < sq_plan.size()) sq_ready = sq_plan[cycle - sq_plan_start];
     cpl_ready = chance(cpl_ready_pct);
     r2t_ready = chance(r2t_ready_pct);
+    if (r2t_ready_every > 0) r2t_ready = cycle % r2t_ready_every == 0;
     if (por_n !== 1'b1) begin
       sq_ready = 0;
       cpl_ready = 0;
@@ -1108,6 +1324,7 @@
     sq_plan.delete();
     cpl_ready_pct = 100;
     r2t_ready_pct = 100;
+    r2t_ready_every = 0;
     stim.peer_pdu_min = 1024;
     stim.peer_pdu_max = 4096;
     stim.peer_pad_pct = 0;
@@ -1167,6 +1384,7 @@
   endtask
 
   `include "ntrx_tb_tests.svh"
+  `include "ntrx_r2t_window.svh"
 
   initial begin
     model = new();
diff -ruN a/tb/ntrx_tb_tests.svh b/tb/ntrx_tb_tests.svh
--- a/tb/ntrx_tb_tests.svh
+++ b/tb/ntrx_tb_tests.svh
@@ -2545,6 +2545,133 @@
   endtask
 
   // ------------------------------------------------------------------
+  // BUDGET WRITES BEHIND MARKERS
+  // ------------------------------------------------------------------
+  // Each round holds the responses of a 4 KB write on connection 1 and then sends one
+  // configuration transfer that closes the even connections below 2 * closes. Between the
+  // closes of the first half, pairs of BUDGET writes go to one odd connection each, so that
+  // the second of a pair is held while the first passes the stages. Single BUDGET writes to
+  // further odd connections follow the closes. The close markers go round as passes while the
+  // BUDGET writes wait in the request skid with the stream held, and the skid probe checks how
+  // many passes go ahead of each. With +r2t_writes, writes on even connections from 2 * closes
+  // wait for buffers that are posted with the closes, and their R2Ts stay queued while r2t_ready
+  // is held low, so that R2T room comes and goes as the markers enter and leave the stages.
+  // With +faulty_headers, that many H2CData headers for no grant follow the closes on the
+  // highest odd connections, so that each closes its connection and adds a marker.
+  task automatic test_budget_wait();
+    ntrx_transfer t;
+    longint stop;
+    int latency;
+    int closes;
+    int rounds;
+    int pairs;
+    int singles;
+    int pair;
+    int conn;
+    int r2t_writes;
+    int r2t_hold;
+    int r2t_every;
+    int faulty;
+    if (!$value$plusargs("close_latency=%d", latency)) latency = 60;
+    if (!$value$plusargs("closes=%d", closes)) closes = 96;
+    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
+    if (!$value$plusargs("budget_pairs=%d", pairs)) pairs = 8;
+    if (!$value$plusargs("budget_writes=%d", singles)) singles = 32;
+    if (!$value$plusargs("r2t_writes=%d", r2t_writes)) r2t_writes = 0;
+    if (!$value$plusargs("r2t_hold=%d", r2t_hold)) r2t_hold = 250;
+    if (!$value$plusargs("r2t_every=%d", r2t_every)) r2t_every = 2;
+    if (!$value$plusargs("faulty_headers=%d", faulty)) faulty = 0;
+    max_cycles = 6000 + rounds * (1500 + 12 * latency + (r2t_writes > 0 ? r2t_hold : 0));
+    power_on();
+    for (int c = 0; c < 2 * closes || c < 2 * (pairs + singles) + 4; c++) stim.config_conn(c, 15, 0, 0);
+    for (int i = 0; i < r2t_writes; i++) stim.config_conn(2 * (closes + i), 15, 0, 0);
+    stim.config_send();
+    wait_stream();
+    b_latency_min = latency;
+    b_latency_max = latency;
+
+    for (int round = 0; round < rounds; round++) begin
+      if (round > 0) begin
+        for (int i = 0; i < closes; i++) stim.config_conn(2 * i, 15, 0, 0);
+        for (int i = 0; i < faulty; i++) stim.config_conn(2 * closes - 1 - 2 * i, 15, 0, 0);
+        stim.config_send();
+        wait_stream();
+      end
+      // writes that wait for buffers
+      if (r2t_writes > 0) begin
+        for (int i = 0; i < r2t_writes; i++) void'(stim.send_write(2 * (closes + i), 4096));
+        stop = cycle + 2000;
+        while (stim.pdu_waiting > 0 && cycle < stop) @(negedge clk);
+      end
+
+      stim.post_buffer(1, 4096);
+      void'(stim.send_write(1, 4096));
+      stop = cycle + 2000;
+      while (b_queue_burst.size() == 0 && cycle < stop) @(negedge clk);
+      if (b_queue_burst.size() == 0) fail("no write response held ahead of the closes");
+
+      t = new(0, 1);
+      pair = 0;
+      for (int i = 0; i < closes; i++) begin
+        t.add_register(2 * i, 0);
+        stim.bench_budget[2 * i] = 0;
+        if (pair < pairs && (i + 1) % (closes / (2 * pairs)) == 0) begin
+          conn = 3 + 2 * pair;
+          t.add_register(conn, 8 + (round + pair) % 8);
+          t.add_register(conn, 15 - (round + pair) % 8);
+          stim.bench_budget[conn] = 15 - (round + pair) % 8;
+          pair++;
+        end
+      end
+      for (int i = 0; i < singles; i++) begin
+        conn = 3 + 2 * (pairs + i);
+        t.add_register(conn, 8 + (round + i) % 8);
+        stim.bench_budget[conn] = 8 + (round + i) % 8;
+      end
+      stim.raw_queue.push_back(t);
+
+      // H2CData headers with no grant, right behind the last BUDGET write
+      for (int i = 0; i < faulty; i++) begin
+        ntrx_transfer bad;
+        bad = new(2 * closes - 1 - 2 * i);
+        bad.add_h2cdata(1, 1, 0, 8, 1, 0, 0, 1, 0, no_fix());
+        stim.raw_queue.push_back(bad);
+      end
+
+      // R2Ts held behind the markers
+      if (r2t_writes > 0) begin
+        r2t_ready_pct = 0;
+        for (int i = 0; i < r2t_writes; i++) stim.post_buffer(0, 4096);
+        wait_cycles(r2t_hold);
+        r2t_ready_every = r2t_every;
+      end
+      wait_idle(20000);
+      r2t_ready_pct = 100;
+      r2t_ready_every = 0;
+    end
+    b_latency_min = 4;
+    b_latency_max = 40;
+    if (model.count_terms < faulty * rounds) begin
+      fail($sformatf("budget_wait: %0d terminations for %0d faulty headers", model.count_terms, faulty * rounds));
+    end
+
+    // A run in which no pass went ahead of a waiting request while stage A had room for it
+    // leaves the bound unchecked.
+`ifdef NTRX_SKID_PROBE
+    if (skid_budget_waits == 0 || skid_waits_passed_room == 0) begin
+      fail($sformatf("budget_wait: %0d waits of BUDGET writes and %0d with a pass ahead while stage A had room",
+                     skid_budget_waits, skid_waits_passed_room));
+    end
+`else
+    if ($test$plusargs("stimulus_only")) begin
+      $display("budget_wait: function only, the skid probe is not built in, so the bound is not checked");
+    end else begin
+      fail("budget_wait: the skid probe is not built in (NTRX_SKID_PROBE), so the bound was not checked");
+    end
+`endif
+  endtask
+
+  // ------------------------------------------------------------------
   // MEMORY BIST
   // ------------------------------------------------------------------
   task automatic bist_pass(bit fault);
@@ -2621,6 +2748,7 @@
       "small_split":  test_small_split();
       "config":       test_config();
       "close_cases":  test_close_cases();
+      "budget_wait":  test_budget_wait();
       "bist":         test_bist(0);
       "bist_fault":   test_bist(1);
       default: fail($sformatf("unknown test %s", test));
diff -ruN a/tests/cases/budget_wait.rst b/tests/cases/budget_wait.rst
--- a/tests/cases/budget_wait.rst
+++ b/tests/cases/budget_wait.rst
@@ -0,0 +1,312 @@
+BUDGET writes behind going-round markers
+========================================
+
+Run ``budget_wait`` holds BUDGET writes in the tracker's request skid while close markers go
+round as passes, and bounds how many passes go ahead of each waiting request. It answers row
+P4 of *Design review* and checks the pick of *Protocol part*, section Pass queue room.
+
+Stimulus
+--------
+
+The run opens connections 0 to 191 with BUDGET 15, and host write responses return after 60
+cycles. Each of eight rounds then does the following:
+
+- A 4 KB write on connection 1 is granted, and the round waits until the response of its
+  first burst is pending.
+- One configuration transfer closes the 96 even connections below 192. After every sixth
+  close, two BUDGET writes go to one odd connection (3, 5, up to 17), so that the second is
+  held while the first passes stages B to W.
+- 32 single BUDGET writes to connections 19 to 81 follow the closes.
+- The round waits until the engine is idle, and the next one reopens the closed
+  connections.
+
+The markers find the verdict queue full behind connection 1's payload and go round until the
+responses come back. The stream is held meanwhile, and the BUDGET writes wait in the skid
+between passes.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 20 50
+
+   * - plusarg
+     - value
+     - meaning
+   * - ``+closes``
+     - 96
+     - even connections closed in each round
+   * - ``+close_latency``
+     - 60
+     - cycles from a burst to its write response
+   * - ``+budget_pairs``
+     - 8
+     - odd connections that get two BUDGET writes between the closes
+   * - ``+budget_writes``
+     - 32
+     - single BUDGET writes after the closes
+   * - ``+rounds``
+     - 8
+     - rounds of closes
+
+Checks
+------
+
+A wait starts when the skid's read place holds a request that is neither a pass nor held,
+and ends when that request enters stage A. The skid probe fails the run when:
+
+- more than ``SKID_PASSES_AHEAD`` (1) passes go ahead of a waiting request while stage A has
+  room for it, that is while ``sched_room`` is high and was high in the last cycle with
+  ``sched_room_pass``,
+- a waiting request goes ahead of a pass in the other place before any pass has gone ahead
+  of it,
+- a pass that stage A would take waits behind the request while stage A has no room for it,
+- a fatal error or BUDGET write waits more than ``+skid_bound`` counted cycles (default 4:
+  the three counted cycles of *Melk-NTRX specification*, Request skid, and the cycle in which
+  a pass that went ahead holds stage B, which this count includes).
+
+The counted cycles follow the specification. The count starts in the first cycle in which
+the request is the oldest request in the skid that is not a pass, in either place, and a
+cycle counts when the request does not enter stage A, ``sched_room_pass`` is high, no lookup
+takes stage A (``h2c_lookup_valid``), and no close clear waits for stage A
+(``clear_valid``) or is in stages B to W. Stages B to U are read from their type and clear
+flag. Stage W keeps no type, so a clear there is seen as ``out_close_end``, which is set from
+exactly the clears in U. Two points are read more loosely than the text:
+
+- Cycles in which the request is held for its connection (``skid_held``) are not counted,
+  because that wait belongs to the close. The rest of the probe starts no wait for a held
+  request either.
+- Cycles in which a pass that went ahead holds stage B with the request's connection are
+  counted, although the specification puts that cycle on top of the bound.
+
+Budget returns and new writes are not counted, as the bound is not claimed for them. The
+summary prints the most counted cycles of any wait, with its connection and first cycle.
+
+The run also fails if no BUDGET write waited or no pass went ahead of a waiting request
+while stage A had room for it, because the bound was then not exercised. Every port check
+and the reference model apply as in the other runs.
+
+The probe reads signals inside the engine, which the netlists lack, so it is built only into
+the probe bench (``NTRX_SKID_PROBE``). ``make bench`` and ``make bench-extra`` run the budget
+runs on it. Without the probe a run fails, unless ``+stimulus_only`` says that it checks
+function only. The run then passes on the port checks and the reference model alone and
+prints that the bound is not checked. The ECO's sign-off runs the three budget runs that way
+on its extra bench, which the mutants are also simulated on.
+
+Results
+-------
+
+Seed 1 on the release 1.2 pick fails with four waits over the bound:
+
+.. code-block:: text
+
+  ERROR 1179500 cycle 1180: skid wait: BUDGET write on conn 120 waiting since cycle 1177, 2 passes went ahead of it while stage A had room for it, limit 1
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - seed 1
+     - release 1.2 pick
+     - bounded pick
+   * - waits (of BUDGET writes)
+     - 2,031 (2,016)
+     - 2,031 (2,016)
+   * - waits with a pass ahead, with room
+     - 125, 76
+     - 125, 76
+   * - most passes ahead with room, in all
+     - 2, 2
+     - 1, 2
+   * - longest wait
+     - 4 cycles
+     - 4 cycles
+   * - most counted cycles
+     - 1
+     - 1
+   * - markers that went round
+     - 324
+     - 324
+   * - result
+     - fail (4 waits over the bound)
+     - pass
+
+Seeds 1 to 8 fail on the release 1.2 pick with two to five waits over the bound and pass on
+the bounded pick.
+
+R2T room that comes and goes
+----------------------------
+
+Run ``budget_wait_r2t`` repeats the case with the R2T port stalled behind the markers. The
+stall makes the scheduler's R2T room (``r2t_ahead`` below 6) depend on the stages, because
+``r2t_ahead`` counts the queued R2Ts and every busy stage between B and U. With four R2Ts
+queued, the room is lost whenever a second stage is busy and comes back when a marker leaves.
+The release 1.2 pick then gives every cycle with room back to the pass in the other place, so
+the BUDGET write at ``skid_read`` waits for as long as the markers keep coming.
+
+Each round adds the following to the stimulus above:
+
+- Before connection 1's write, one 4 KB write goes to each of the even connections 192, 194,
+  196 and 198. Their buffers are not yet posted, so the writes wait on ring 0.
+- Together with the closes, four 4 KB buffers are posted on ring 0 and ``r2t_ready`` is held
+  low. The four R2Ts are granted and stay queued.
+- After ``+r2t_hold`` cycles ``r2t_ready`` is high in one cycle of ``+r2t_every``, and the
+  queue drains.
+
+Host write responses return after 100 cycles, so the markers are still going round when the
+R2Ts are queued. A longer hold or latency pushes close records past the 600-cycle limit of the
+reference model.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 20 50
+
+   * - plusarg
+     - value
+     - meaning
+   * - ``+close_latency``
+     - 100
+     - cycles from a burst to its write response
+   * - ``+r2t_writes``
+     - 4
+     - writes that wait for buffers, 0 for run ``budget_wait``
+   * - ``+r2t_hold``
+     - 250
+     - cycles ``r2t_ready`` is held low after the closes
+   * - ``+r2t_every``
+     - 2
+     - ``r2t_ready`` in one cycle of this many after the hold
+
+The skid probe judges the run with the checks above, and no check was added. Nothing checks
+that the R2T room really comes and goes in a given run: the guard above is met by the plain
+``budget_wait`` setup already, so a change that let the four R2Ts out before the hold would
+leave the run passing without testing the case. In the longest
+wait of seed 1 on the release 1.2 pick (cycles 7,404 to 7,472), four R2Ts stayed queued
+throughout, room came back after a cycle without it 16 times, and 14 passes went ahead of the
+BUDGET write while 12 markers went round.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - seed 1
+     - release 1.2 pick
+     - bounded pick
+   * - waits (of BUDGET writes)
+     - 2,128 (2,020)
+     - 2,127 (2,020)
+   * - waits with a pass ahead, with room
+     - 161, 105
+     - 170, 104
+   * - most passes ahead with room, in all
+     - 14, 14
+     - 1, 2
+   * - longest wait
+     - 68 cycles
+     - 5 cycles
+   * - most counted cycles
+     - 13
+     - 2
+   * - markers that went round
+     - 170
+     - 130
+   * - result
+     - fail (45 waits over the bound of passes, 8 over the counted cycles)
+     - pass
+
+The release 1.2 figures come from a run with ``+error_limit=1000``. At the default limit the
+run stops after ten errors at cycle 2,608, since the counted cycles add errors of their own.
+The first error is:
+
+.. code-block:: text
+
+  ERROR 912500 cycle 913: skid wait: BUDGET write on conn 6 waiting since cycle 908, 2 passes went ahead of it while stage A had room for it, limit 1
+
+Seeds 2 to 4 fail on the release 1.2 pick with 41 to 45 waits over the bound of passes and 8
+over the counted cycles, up to 14 passes ahead, 13 counted cycles and waits up to 68 cycles,
+and no other error. The bounded pick passes seeds 1 to 4 with at most one pass ahead with
+room, two counted cycles and waits of at most 5 cycles. The run takes under a second.
+
+Faulty headers behind a BUDGET write
+------------------------------------
+
+Run ``budget_faulty`` brings the placement model's case of failing lookups to the bench
+(*Melk-NTRX specification*, Request skid). In the model two lookups slip past the registered
+stream hold, in the cycle before a BUDGET write enters the skid and in the cycle in which it
+enters. Both fail their header checks, so each closes its connection and leaves a marker
+that goes round. The pass count then stays one above the pass queue, and with release 1.3
+passes go ahead of the BUDGET write for as long as the host holds the write responses.
+Release 1.4 lets a fatal error or BUDGET write enter the skid while the hold is low only if
+the pass queue also has a place for a lookup in the same cycle.
+
+Each round adds the following to the stimulus of run ``budget_wait``:
+
+- Right behind the configuration transfer with the closes and BUDGET writes, one transfer
+  goes to each of connections 191 and 189 with a single H2CData PDU (TTAG 1, 8 bytes).
+  Neither connection has a grant, so each header fails its check, the engine sends a
+  termination and the connection closes.
+- The next round reopens both connections with the others.
+
+The run fails if fewer terminations arrive than headers were sent (16 in eight rounds). The
+skid probe judges it with the checks above.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 20 50
+
+   * - plusarg
+     - value
+     - meaning
+   * - ``+faulty_headers``
+     - 2
+     - H2CData headers with no grant after the closes, 0 for the other runs
+
+.. list-table::
+   :header-rows: 1
+   :widths: 31 23 23 23
+
+   * - seed 1
+     - release 1.2
+     - release 1.3
+     - release 1.4
+   * - waits (of BUDGET writes)
+     - 2,045 (2,030)
+     - 2,045 (2,030)
+     - 2,045 (2,030)
+   * - most passes ahead with room, in all
+     - 2, 2
+     - 1, 1
+     - 1, 1
+   * - longest wait
+     - 4 cycles
+     - 3 cycles
+     - 3 cycles
+   * - most counted cycles
+     - 1
+     - 1
+     - 1
+   * - result
+     - fail (4 waits over the bound)
+     - pass
+     - pass
+
+The run does not reach the model's case. On release 1.2 it fails only through the part that
+it shares with run ``budget_wait``, with the same first error at cycle 1,180. Seeds 2 to 4
+give the same picture on all three. The run is kept as a regression case for faulty headers
+behind BUDGET writes while markers go round, and the case stays open as the specification
+says.
+
+The front end takes no lookup while a configuration write is pending (``config_busy``, which
+includes ``cfg_budget_valid``). A lookup can therefore never be taken in the cycle in which a
+BUDGET write enters the skid, nor in the cycle before it, when the write is still in the
+parser's slots. The headers behind the write are looked up once it has entered the skid and
+the hold has fallen again. In seed 1 the first header was looked up three cycles after the
+last BUDGET write of the round entered the skid. The markers had stopped going round by then,
+because the hold also stays high while the verdicts queued and the markers and lookups in the
+stages add up to five, which is the case while markers find no verdict room.
+
+Two variants were tried on release 1.3 and not kept: the headers placed
+between the closes, after one of 32 places spread over the configuration transfer, and a PDU
+with a framing error ahead of them, so that a fatal error waited as well. None reached the
+case (at most one counted cycle, no lookup in the cycle in which a BUDGET write or fatal error
+entered the skid). A fatal error is not held back like a BUDGET write, as the front end goes
+on taking H2CData headers while it waits, so the case may still arise with one. The bench has
+not shown it.
