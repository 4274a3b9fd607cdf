// R2T rate over a window that holds the grants' own work, included into the testbench module.
`ifdef NTRX_R2T_WINDOW

  // The probe reads signals inside the design, which the sign-off's bench may not do and a
  // netlist does not have, so it is compiled only with +define+NTRX_R2T_WINDOW and runs only
  // with +r2t_window.
  `define NTRX_WINDOW_TRACKER  dut.u_protocol.u_tracker
  `define NTRX_WINDOW_SCHEDULE dut.u_protocol.u_scheduler
  `define NTRX_WINDOW_RINGS    dut.u_protocol.u_rings
  `define NTRX_WINDOW_VERDICTS dut.u_placement.u_verdicts

  localparam logic [2:0] WINDOW_REQ_H2C    = 3'd0;
  localparam logic [2:0] WINDOW_REQ_RETURN = 3'd3;
  localparam int         WINDOW_LIMIT      = 4000;   // cycles after the measurement

  // PROBE STATE
  // Every event is kept as the clock edge that ends its cycle, as the R2T log is.
  bit     window_on;
  bit     window_open;
  bit     window_closed;
  bit     window_measuring;
  longint window_edge;
  longint window_measure_end;
  longint window_first_r2t;
  longint window_last_r2t;
  longint window_last_lookup;
  longint window_last_read;
  longint window_last_return;
  int     window_r2ts;
  int     window_lookups;
  int     window_reads;
  int     window_reads_owed;
  int     window_records;
  int     window_returns;
  int     window_carried;
  int     window_returns_owed;
  bit     window_batch [int];        // grants of the batch by connection and TTAG
  int     window_owed [256];         // budget returns of the batch not yet in stage A
  bit     window_reads_due [$];      // verdicts that read their slot, in order, set for the batch

  function automatic int window_key(logic [7:0] conn, logic [8:0] ttag);
    return int'(conn) * 512 + int'(ttag);
  endfunction

  initial begin
    window_on = $test$plusargs("r2t_window");
    window_open = 0;
    window_closed = 0;
    window_measuring = 0;
    window_edge = 0;
    window_r2ts = 0;
    window_lookups = 0;
    window_reads = 0;
    window_reads_owed = 0;
    window_records = 0;
    window_returns = 0;
    window_carried = 0;
    window_returns_owed = 0;
    window_last_lookup = 0;
    window_last_read = 0;
    window_last_return = 0;
    foreach (window_owed[c]) window_owed[c] = 0;
  end

  always @(posedge clk) begin
    if (window_on && !window_closed) window_probe();
  end

  function automatic void window_probe();
    int key;
    window_edge++;
    if (rst_n !== 1'b1) begin
      window_reads_due.delete();
      window_reads_owed = 0;
      return;
    end

    // BATCH R2TS
    if (measure_r2t && r2t_valid === 1'b1 && r2t_ready === 1'b1 && r2t_data[7:0] == 8'd0) begin
      if (window_r2ts == 0) window_first_r2t = window_edge;
      window_last_r2t = window_edge;
      window_batch[window_key(r2t_data[15:8], r2t_data[40:32])] = 1;
      window_r2ts++;
      window_open = 1;
    end
    if (window_measuring && !measure_r2t) window_measure_end = window_edge;
    window_measuring = measure_r2t;

    // LOOKUPS
    // The parsed header reaches stage D three cycles after the lookup left stage A.
    if (`NTRX_WINDOW_TRACKER.h2c_valid === 1'b1
        && window_batch.exists(window_key(`NTRX_WINDOW_TRACKER.h2c_conn, `NTRX_WINDOW_TRACKER.h2c_ttag[8:0]))) begin
      window_lookups++;
      window_last_lookup = window_edge - 3;
    end

    // BUDGET RETURNS IN STAGE A
    // A return enters as a request of its own or rides on a lookup of its connection.
    if (`NTRX_WINDOW_TRACKER.b_valid === 1'b1 && window_owed[`NTRX_WINDOW_TRACKER.b_conn] > 0) begin
      if (`NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_RETURN
          || `NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_H2C && `NTRX_WINDOW_TRACKER.b_arg[3:0] != 4'd0) begin
        if (`NTRX_WINDOW_TRACKER.b_type == WINDOW_REQ_H2C) window_carried++;
        window_returns += window_owed[`NTRX_WINDOW_TRACKER.b_conn];
        window_returns_owed -= window_owed[`NTRX_WINDOW_TRACKER.b_conn];
        window_owed[`NTRX_WINDOW_TRACKER.b_conn] = 0;
        window_last_return = window_edge - 1;
      end
    end

    // PLACEMENT READS
    // Slot reads reach the ring macros in verdict order, one at a time.
    if (`NTRX_WINDOW_RINGS.request_go === 1'b1) begin
      if (window_reads_due.size() == 0) begin
        fail("r2t window: a placement read with no verdict before it");
      end else if (window_reads_due.pop_front()) begin
        window_reads++;
        window_reads_owed--;
        window_last_read = window_edge;
      end
    end
    if (`NTRX_WINDOW_VERDICTS.intake === 1'b1 && `NTRX_WINDOW_VERDICTS.incoming.address) begin
      key = window_key(`NTRX_WINDOW_VERDICTS.vrd_conn, `NTRX_WINDOW_VERDICTS.vrd_ttag);
      window_reads_due.push_back(window_batch.exists(key));
      if (window_batch.exists(key)) window_reads_owed++;
    end

    // GRANT RECORDS
    // The record ends a grant's lookups and reads and puts its budget into the return table.
    // Its TTAG is then free for later writes, so the grant leaves the batch.
    if (`NTRX_WINDOW_SCHEDULE.gdone_valid === 1'b1 && `NTRX_WINDOW_SCHEDULE.gdone_ready === 1'b1) begin
      key = window_key(`NTRX_WINDOW_SCHEDULE.gdone_conn, `NTRX_WINDOW_SCHEDULE.gdone_ttag);
      if (window_batch.exists(key)) begin
        window_batch.delete(key);
        window_records++;
        if (!`NTRX_WINDOW_SCHEDULE.gdone_close) begin
          window_owed[`NTRX_WINDOW_SCHEDULE.gdone_conn]++;
          window_returns_owed++;
        end
      end
    end

    // CLOSE
    if (window_open && !measure_r2t) begin
      if (window_records == window_r2ts && window_returns_owed == 0 && window_reads_owed == 0) begin
        window_report();
      end else if (window_edge - window_measure_end > WINDOW_LIMIT) begin
        fail($sformatf("r2t window: %0d of %0d records, %0d budget returns and %0d placement reads still owed %0d cycles after the measurement",
                       window_records, window_r2ts, window_returns_owed, window_reads_owed, WINDOW_LIMIT));
        window_closed = 1;
      end
    end
  endfunction

  // Cycles are printed on the testbench's count, taken from the R2T log.
  function automatic void window_report();
    longint shift;
    longint last;
    longint cycles;
    window_closed = 1;
    if (r2t_take_log.size() != window_r2ts || r2t_take_log[r2t_take_log.size() - 1] - r2t_take_log[0]
        != window_last_r2t - window_first_r2t) begin
      fail($sformatf("r2t window: %0d R2Ts over %0d cycles against %0d in the R2T log", window_r2ts,
                     window_last_r2t - window_first_r2t, r2t_take_log.size()));
      return;
    end
    shift = r2t_take_log[0] - window_first_r2t;
    last = window_last_r2t;
    if (window_last_lookup > last) last = window_last_lookup;
    if (window_last_read > last) last = window_last_read;
    if (window_last_return > last) last = window_last_return;
    cycles = last - window_first_r2t + 1;
    $display("r2t window: full window %0d cycles, %0.3f cycles per R2T (first R2T at %0d, last lookup at %0d, last placement read at %0d, last return at %0d), %0d R2Ts, %0d lookups, %0d placement reads, %0d budget returns (%0d on lookups)",
             cycles, real'(cycles) / real'(window_r2ts), window_first_r2t + shift, window_last_lookup + shift,
             window_last_read + shift, window_last_return + shift, window_r2ts, window_lookups, window_reads,
             window_returns, window_carried);
  endfunction

  `undef NTRX_WINDOW_TRACKER
  `undef NTRX_WINDOW_SCHEDULE
  `undef NTRX_WINDOW_RINGS
  `undef NTRX_WINDOW_VERDICTS
`endif
