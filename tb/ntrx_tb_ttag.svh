// TTAG reuse against records held at cpl_, included into the test sequences.

  // ------------------------------------------------------------------
  // TTAGS HELD BY RECORDS
  // ------------------------------------------------------------------
  // A write entry of kind 0 holds its TTAG on the ports until a final record with that TTAG
  // has been taken. A record may be taken before its entry, so the count can go below zero.
  bit    ttag_watch;
  int    ttag_open [TTAG_COUNT];
  string ttag_holder [TTAG_COUNT];
  int    ttag_reuses;

  always @(posedge clk) begin
    if (ttag_watch && !finished && phase == PH_RUN) ttag_edge();
  end

  function automatic void ttag_edge();
    int ttag;
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1 && cpl_data[20] && cpl_data[19:17] != ST_ENDED) begin
      ttag_open[cpl_data[16:8]]--;
    end
    if (sq_valid === 1'b1 && sq_ready === 1'b1 && sq_kind === 2'd0 && sq_data[1:0] == 2'b01
        && sq_data[287:256] != 0) begin
      ttag = sq_tag;
      if (ttag_open[ttag] > 0) begin
        ttag_reuses++;
        fail($sformatf("sq entry conn %0d CCCID %0d kind 0 TTAG %0d while the final record of %s is not taken",
                       sq_conn, sq_data[31:16], ttag, ttag_holder[ttag]));
      end
      ttag_open[ttag]++;
      ttag_holder[ttag] = $sformatf("conn %0d CCCID %0d", sq_conn, sq_data[31:16]);
    end
  endfunction

  task automatic wait_record_offer(string name);
    longint stop;
    stop = cycle + CASE_STALL;
    while (cpl_valid !== 1'b1 && cycle < stop) wait_cycles(1);
    if (cpl_valid !== 1'b1) fail($sformatf("%s: no record offered on cpl_", name));
  endtask

  // A write of 100 bytes on connection 4 some cycles after a record waits at cpl_, and its
  // entry taken on sq_ while cpl_ready is still low.
  task automatic write_behind_record(string name, int unsigned gap);
    int taken;
    longint stop;
    taken = records_taken;
    wait_record_offer(name);
    wait_cycles(gap);
    void'(stim.send_write(4, 100));
    wait_stream();
    stop = cycle + CASE_STALL;
    while (model.sq_expect.size() > 0 && cycle < stop) wait_cycles(1);
    if (model.sq_expect.size() > 0) fail($sformatf("%s: entry of the write on conn 4 not taken", name));
    wait_cycles(20);
    if (records_taken != taken) fail($sformatf("%s: %0d records taken with cpl_ready low", name, records_taken - taken));
  endtask

  // Lets the records go and gives connection 4's write its buffer.
  task automatic records_go(string name);
    cpl_ready_pct = 100;
    stim.post_buffer(0, 4096);
    wait_idle(20000);
  endtask

  // Each round holds cpl_ready low behind the final record of a granted write, a status-2
  // record of the close walk, and the status-2 record of a write on the closed connection.
  task automatic test_ttag_record_held();
    int rounds;
    max_cycles = 60000;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    power_on();
    foreach (ttag_open[i]) ttag_open[i] = 0;
    ttag_reuses = 0;
    ttag_watch = 1;
    stim.config_conn(2, 15, 0, 0);
    stim.config_conn(4, 15, 0, 0);
    stim.config_send();
    wait_stream();

    for (int round = 0; round < rounds; round++) begin
      stim.post_buffer(0, 4096);
      cpl_ready_pct = 0;
      void'(stim.send_write(2, 100));
      write_behind_record("granted write", $urandom_range(60, 5));
      records_go("granted write");

      cpl_ready_pct = 0;
      void'(stim.send_write(2, 100));
      wait_stream();
      wait_cycles(20);
      stim.config_conn(2, 0, 0, 0);
      stim.config_send();
      write_behind_record("close walk", $urandom_range(60, 5));
      records_go("close walk");

      cpl_ready_pct = 0;
      void'(stim.send_write(2, 100));
      write_behind_record("closed connection", $urandom_range(60, 5));
      records_go("closed connection");

      stim.config_conn(2, 15, 0, 0);
      stim.config_send();
      wait_stream();
    end
    ttag_watch = 0;
    $display("bench: %0d rounds, %0d write entries with a TTAG whose final record was not taken", rounds,
             ttag_reuses);
  endtask
