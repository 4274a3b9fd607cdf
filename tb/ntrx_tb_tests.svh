// Test sequences of the top-level testbench, included into its module.

  // ------------------------------------------------------------------
  // COMMON TRAFFIC
  // ------------------------------------------------------------------
  // Opens count connections from first with a random budget and digests, and queues writes
  // between length_min and length_max bytes mixed with other commands.
  task automatic traffic(int first, int count, int writes, int unsigned length_min, int unsigned length_max,
                         int unsigned buffer_min = 4096, int unsigned buffer_max = 16384);
    int need [2];
    need = '{0, 0};
    for (int i = 0; i < count; i++) begin
      int c;
      c = (first + i) % 256;
      stim.config_conn(c, $urandom_range(15, 4), chance(50), chance(50));
    end
    stim.config_send();
    for (int k = 0; k < writes; k++) begin
      for (int i = 0; i < count; i++) begin
        int c;
        int unsigned length;
        c = (first + i) % 256;
        length = $urandom_range(length_max, length_min);
        need[c & 1] += (length + buffer_min - 1) / buffer_min + 1;
        void'(stim.send_write(c, length));
        if (chance(25)) stim.send_other(c);
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (need[r] > 250) need[r] = 250;
      stim.auto_posts(r, stim.auto_post[r] + need[r], buffer_min, buffer_max);
    end
  endtask

  // Engine reset, then reopen and run a batch of traffic to its end.
  // Traffic is queued during the reset, so that a beat and a descriptor are on offer when the
  // ports open.
  // The first beat also opens and closes connection first + 6, whose close record must come
  // alone, and right behind it a write and a BUDGET of 0 close connection first + 7.
  task automatic recover_and_check(int first);
    ntrx_transfer t;
    desc_follow = 0;
    stim.post_buffer(first & 1, 4096);
    stim.config_conn(first + 6, 2, 0, 0);
    stim.config_conn(first + 6, 0, 0, 0);
    stim.config_conn(first + 7, 2, 0, 0);
    traffic(first, 6, 2, 100, 6000);
    t = new(first + 7);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 4096, $urandom), 0, no_fix());
    stim.raw_queue.push_back(t);
    t = new(0, 1);
    t.add_register(first + 7, 0);
    stim.raw_queue.push_back(t);
    stim.bench_budget[first + 7] = 0;
    wait_until_run();
    wait_cycles(4);
    desc_follow = 1;
    wait_idle(40000);
  endtask

  // ------------------------------------------------------------------
  // WORKLOAD
  // ------------------------------------------------------------------
  task automatic test_workload();
    real rate;
    int first;
    int last;
    max_cycles = 40000;
    power_on();
    b_latency_min = 64;
    b_latency_max = 64;
    stim.rx_pack_max = 1;
    stim.peer_pdu_min = 4096;
    stim.peer_pdu_max = 4096;
    for (int c = 0; c < 16; c++) stim.config_conn(c, 15, 1, 1);
    stim.config_register('h100, 1);
    stim.config_send();
    stim.auto_posts(0, 400, 4096, 4096);
    stim.auto_posts(1, 400, 4096, 4096);
    wait_stream();
    start_rx_measure();
    for (int c = 0; c < 16; c++) begin
      void'(stim.send_write(c, 20480));
      void'(stim.send_write(c, 20480));
    end
    wait_idle(60000);
    measure_rx = 0;

    first = measure_first_data;
    last = -1;
    foreach (rx_take_log[i]) begin
      if (rx_take_log[i]) last = i;
    end
    rate = rx_rate(100);
    $display("FIGURE virus_start_ns %0.1f", (real'(measure_start + first) - 0.5) * period_ns);
    $display("FIGURE virus_end_ns %0.1f", (real'(measure_start + last) - 0.5) * period_ns);
    $display("bench: virus window of %0d cycles, %0d beats", last - first + 1, rx_beats);
    $display("FIGURE rx_beats_per_cycle %0.3f", rate);
    if (rate < 0.9995) fail($sformatf("rx_beats_per_cycle %0.3f below 1.0 on 4 KB H2CData", rate));
  endtask

  // ------------------------------------------------------------------
  // RATES
  // ------------------------------------------------------------------
  task automatic rate_phase(int unsigned pdu_bytes, int max_r2tl, int unsigned buffer_bytes, int buffers,
                            output real rate);
    for (int c = 0; c < 16; c++) stim.config_conn(c, 15, c < 8, c < 8);
    stim.config_register('h100, max_r2tl);
    stim.config_send();
    stim.peer_pdu_min = pdu_bytes;
    stim.peer_pdu_max = pdu_bytes;
    stim.auto_posts(0, buffers, buffer_bytes, buffer_bytes);
    stim.auto_posts(1, buffers, buffer_bytes, buffer_bytes);
    wait_stream();
    start_rx_measure();
    for (int c = 0; c < 16; c++) void'(stim.send_write(c, 8192));
    wait_idle(30000);
    measure_rx = 0;
    rate = rx_rate(60);
  endtask

  // G10: H2CData headers in every beat on connections 4 to 7, 2,048 PDUs of 8 data bytes, while
  // connections 0 and 2 keep completing grants and sending write capsules. Their R2Ts and
  // records must keep leaving while the headers stream.
  task automatic lookups_every_cycle();
    int first_r2t [4];
    int r2ts [2];
    int records [2];
    int rounds;
    bit busy;
    longint start;
    stim.config_register('h100, 16);
    for (int c = 0; c < 8; c++) begin
      if (c >= 4 || c % 2 == 0) stim.config_conn(c, c < 4 ? 2 : 15, 0, 0);
      if (c >= 4) stim.peer_pdu_size[c] = 8;
    end
    stim.config_send();
    stim.peer_pdu_min = 512;
    stim.peer_pdu_max = 2048;
    stim.rx_pack_max = 16;
    for (int c = 4; c < 8; c++) begin
      first_r2t[c - 4] = conn_r2ts[c];
      stim.post_buffer(c & 1, 4096);
      void'(stim.send_write(c, 4096));
    end
    busy = 0;
    for (int k = 0; k < 2000 && !busy; k++) begin
      wait_cycles(1);
      busy = 1;
      for (int c = 4; c < 8; c++) busy &= conn_r2ts[c] > first_r2t[c - 4];
    end
    start = cycle;
    r2ts = '{conn_r2ts[0], conn_r2ts[2]};
    records = '{conn_records[0], conn_records[2]};
    rounds = 0;
    while (busy && rounds < 16) begin
      void'(stim.send_write(0, 2048));
      void'(stim.send_write(2, 2048));
      stim.post_buffer(0, 2048);
      stim.post_buffer(0, 2048);
      rounds++;
      wait_cycles(100);
      busy = 0;
      for (int c = 4; c < 8; c++) busy |= stim.pdu_queue[c].size() > 0;
    end
    while (busy) begin
      wait_cycles(1);
      busy = 0;
      for (int c = 4; c < 8; c++) busy |= stim.pdu_queue[c].size() > 0;
    end
    for (int k = 0; k < 2; k++) begin
      r2ts[k] = conn_r2ts[2 * k] - r2ts[k];
      records[k] = conn_records[2 * k] - records[k];
    end
    $display("bench: %0d cycles of 8-byte PDUs, conn 0 had %0d R2Ts and %0d records, conn 2 had %0d and %0d",
             cycle - start, r2ts[0], records[0], r2ts[1], records[1]);
    if (r2ts[0] < 4 || records[0] < 4 || r2ts[1] < 4 || records[1] < 4) begin
      fail("connections 0 and 2 stalled while headers of other connections came every beat");
    end
    wait_idle();
    for (int c = 4; c < 8; c++) stim.peer_pdu_size[c] = 0;
  endtask

  task automatic test_rate_data();
    real rate_small;
    real rate_large;
    max_cycles = 30000;
    power_on();
    b_latency_min = 64;
    b_latency_max = 64;
    stim.rx_pack_max = 4;
    stim.misalign_mode = 1;
    rate_phase(256, 1, 4096, 16, rate_small);
    stim.rx_pack_max = 2;
    rate_phase(4096, 2, 8192, 8, rate_large);
    $display("bench: rx beats per cycle %0.3f on 256-byte PDUs, %0.3f on 4 KB PDUs", rate_small, rate_large);
    $display("FIGURE rx_beats_per_cycle %0.3f", rate_small < rate_large ? rate_small : rate_large);
    if (rate_small < 0.9995) fail($sformatf("rx_beats_per_cycle %0.3f on 256-byte H2CData", rate_small));
    if (rate_large < 0.9995) fail($sformatf("rx_beats_per_cycle %0.3f on 4 KB H2CData", rate_large));
    lookups_every_cycle();
  endtask

  task automatic test_rate_control();
    real spacing;
    real mixed;
    real worst;
    int rounds;
    int unsigned bytes;
    max_cycles = 30000;
    power_on();

    // capsules, with and without HDGST, writes among them
    for (int c = 0; c < 64; c++) stim.config_conn(c, 15, c & 1, 0);
    stim.config_send();
    wait_stream();
    stim.rx_pack_max = 8;
    capsule_end_log.delete();
    measure_capsules = 1;
    for (int i = 0; i < 240; i++) begin
      if (i % 4 == 0) void'(stim.send_write(i % 64, 512));
      else void'(stim.send_command(i % 64, 8'h02, 4096));
    end
    wait_stream();
    measure_capsules = 0;
    mixed = mean_spacing(capsule_end_log);
    $display("bench: capsules with one write in four, %0.3f cycles per capsule", mixed);
    stim.auto_posts(0, 60, 512, 4096);
    wait_idle();

    // Write capsules alone in the four orders of the goal, in ten rounds seeded with 1 to 10
    // at the default seed. The figure is the worst of all.
    write_capsule_rounds(0, 10, worst);
    spacing = mixed > worst ? mixed : worst;
    $display("FIGURE cycles_per_capsule %0.3f", spacing);

    // The sign-off's goal judges the figure and run write_capsules fails on it, so this run
    // only prints it, and the checks that need every run to pass (gate-level runs, coverage,
    // mutants) can use this one whatever the figure.
    if (spacing > 4.0005) $display("bench: cycles_per_capsule %0.3f over its goal of 4.0", spacing);

    // R2Ts on even connections, all from ring 0, each answered at once by one PDU of two beats
    // while the posts go on, so that placement reads, posts and grants share the ring's macros
    if (!$value$plusargs("r2t_rounds=%d", rounds)) rounds = 1;
    if (!$value$plusargs("r2t_bytes=%d", bytes)) bytes = 40;
    for (int c = 0; c < 256; c += 2) stim.config_conn(c, 15, 0, 0);
    stim.config_send();
    for (int c = 0; c < 256; c += 2) void'(stim.send_write(c, bytes));
    wait_stream();
    while (model.sq_expect.size() > 0) @(negedge clk);
    r2t_take_log.delete();
    r2t_conn_log.delete();
    measure_r2t = 1;
    if (rounds > 1) begin
      r2t_rounds(rounds, bytes);
    end else begin
      for (int i = 0; i < 128; i++) stim.post_buffer(0, bytes);
      wait_idle();
    end
    measure_r2t = 0;
    if (r2t_take_log.size() != 128 * rounds) begin
      fail($sformatf("%0d R2Ts measured, expected %0d", r2t_take_log.size(), 128 * rounds));
    end
    spacing = mean_spacing(r2t_take_log);
    if (rounds > 1) begin
      r2t_window_rate();
      $display("bench: %0d R2Ts in all, %0.3f cycles per R2T", r2t_take_log.size(), spacing);
    end else begin
      $display("bench: burst of 128 R2Ts, %0.3f cycles per R2T", spacing);
    end

    // write lists behind BUDGET writes
    links_behind_budget_writes();

    // close markers behind held write responses
    closes_behind_held_responses();

    // sustained R2T rate, which gives the figure
    r2t_sustained_rates();
  endtask

  // LONG WINDOW OF THE R2T RATE
  // The R2T case kept going: each even connection sends its next write once the record of the
  // one before is taken, up to rounds writes a connection, while ring 0 takes posts of the same
  // length whenever desc_space allows.
  task automatic r2t_rounds(int rounds, int unsigned bytes);
    int sent [128];
    int ended [128];
    int left;
    longint stop;
    foreach (sent[i]) begin
      sent[i] = 1;
      ended[i] = conn_records[2 * i];
    end
    max_cycles += 2000 * rounds;
    stim.auto_posts(0, 128 * rounds, bytes, bytes);
    left = 128 * (rounds - 1);
    stop = cycle + 2000 * rounds;
    while (left > 0 && cycle < stop) begin
      wait_cycles(1);
      foreach (sent[i]) begin
        if (sent[i] < rounds && conn_records[2 * i] - ended[i] == sent[i]) begin
          void'(stim.send_write(2 * i, bytes));
          sent[i]++;
          left--;
        end
      end
    end
    if (left > 0) fail($sformatf("R2T rounds: %0d writes not sent after %0d cycles", left, 2000 * rounds));
    wait_idle();
  endtask

  // From the first R2T of round 2, the first connection to get its second grant, to the last
  // R2T, which ends the last round. R2Ts of round 1 that fall inside count as well.
  function automatic void r2t_window_rate();
    int seen [128];
    int first;
    int last;
    foreach (seen[i]) seen[i] = 0;
    first = -1;
    foreach (r2t_conn_log[k]) begin
      seen[r2t_conn_log[k] / 2]++;
      if (first < 0 && seen[r2t_conn_log[k] / 2] == 2) first = k;
    end
    last = r2t_take_log.size() - 1;
    if (first < 0 || last <= first) begin
      fail("R2T rounds: no window from round 2 on");
      return;
    end
    $display("bench: R2T rate from round 2 on: %0d R2Ts in cycles %0d to %0d, %0.3f cycles per R2T",
             last - first + 1, r2t_take_log[first], r2t_take_log[last],
             real'(r2t_take_log[last] - r2t_take_log[first]) / real'(last - first));
  endfunction

  // Write capsules on eight connections with an empty ring come back to back, so that their
  // lists grow to nine writes, and a configuration transfer of 24 BUDGET writes of other
  // connections follows every twelve capsules. The BUDGET writes reach the grant pipeline
  // while the writes ahead of them are still joining their lists. Every write must be granted,
  // in list order, once buffers come.
  task automatic links_behind_budget_writes();
    ntrx_transfer t;
    if (model.ring[1].size() != 0) fail("ring 1 holds posted buffers ahead of the write lists");
    for (int i = 0; i < 8; i++) stim.config_conn(1 + 2 * i, 15, 0, 0);
    stim.config_send();
    wait_stream();
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 12; i++) begin
        t = new(1 + 2 * ((12 * k + i) % 8));
        t.add_capsule(ntrx_transfer::make_entry(stim.write_opcode(), stim.new_cccid(), 512, $urandom), 0, no_fix());
        stim.raw_queue.push_back(t);
      end
      if (k >= 1) begin
        t = new(0, 1);
        for (int r = 0; r < 24; r++) t.add_register(2 * ((24 * k + r) % 128), 15);
        stim.raw_queue.push_back(t);
      end
    end
    wait_stream();
    stim.auto_posts(1, 72, 512, 4096);
    wait_idle();
  endtask

  // Close markers pile up behind a write whose responses take 100 cycles. In each of twelve
  // rounds, once the write's first burst is out, one configuration transfer closes 32 idle
  // connections, whose markers go round as passes until the responses come. Every close must
  // end with one close record, and the next round reopens the connections.
  task automatic closes_behind_held_responses();
    ntrx_transfer t;
    longint stop;
    int latency;
    // +close_latency=120 with the random start of seed 1 once stalled the engine (run close_stall)
    if (!$value$plusargs("close_latency=%d", latency)) latency = 100;
    b_latency_min = latency;
    b_latency_max = latency;
    for (int round = 0; round < 12; round++) begin
      if (round > 0) begin
        for (int i = 0; i < 32; i++) stim.config_conn(2 * i, 15, 0, 0);
        stim.config_send();
        wait_stream();
      end
      stim.post_buffer(1, 4096);
      void'(stim.send_write(1, 4096));
      stop = cycle + 2000;
      while (b_queue_burst.size() == 0 && cycle < stop) @(negedge clk);
      if (b_queue_burst.size() == 0) fail("no write response held ahead of the closes");
      t = new(0, 1);
      for (int i = 0; i < 32; i++) begin
        t.add_register(2 * i, 0);
        stim.bench_budget[2 * i] = 0;
      end
      stim.raw_queue.push_back(t);
      wait_idle(20000);
    end
    b_latency_min = 4;
    b_latency_max = 40;
  endtask

  // ------------------------------------------------------------------
  // LATENCY
  // ------------------------------------------------------------------
  // The last PDU of a grant is sent with the next write queued behind it. Earlier PDUs of the
  // same grant go in the same transfer (moving the last header across beat boundaries) or in
  // transfers of their own. Read capsules just ahead of it contend for the grant pipeline.
  task automatic latency_case(int conn, bit hd, bit dd, int pieces, bit same_transfer, int prefix, int pad,
                              int unsigned first_length, int unsigned buffer_length);
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned r2to;
    int unsigned r2tl;
    int unsigned seed;
    int unsigned step;
    ntrx_transfer t;
    stim.config_conn(conn, 15, hd, dd);
    stim.config_send();
    peer_manual[conn] = 1;
    stim.post_buffer(conn & 1, buffer_length);
    stim.post_buffer(conn & 1, 4096);
    stim.post_buffer(conn & 1, 4096);
    cccid = stim.send_write(conn, first_length);
    void'(stim.send_write(conn, 2048));
    wait_r2t(r);
    wait_cycles(20);
    ttag = r[47:32];
    r2to = r[79:48];
    r2tl = r[111:80];
    seed = command_seed(conn, cccid);
    step = r2tl / pieces;
    t = new(conn);
    for (int k = 0; k < prefix; k++) t.add_capsule(ntrx_transfer::make_entry(8'h02, 16'hFFF0 + k, 512, $urandom), hd, no_fix());
    for (int p = 0; p < pieces - 1; p++) begin
      t.add_h2cdata(cccid, ttag, r2to + p * step, step, seed, hd, dd, 0, 0, no_fix());
      if (!same_transfer) begin
        stim.raw_queue.push_back(t);
        t = new(conn);
      end
    end
    if (!same_transfer) begin
      wait_stream();
      wait_cycles(20);
    end
    t.add_h2cdata(cccid, ttag, r2to + (pieces - 1) * step, r2tl - (pieces - 1) * step, seed, hd, dd, 1, pad, no_fix(), 1);
    stim.raw_queue.push_back(t);
    answer_until_idle();
    peer_manual[conn] = 0;
  endtask

  task automatic answer_until_idle();
    while (r2t_seen.size() > 0 || peer_queue.size() > 0 || model.outstanding_work() > 0 || !stream_idle()) begin
      if (r2t_seen.size() > 0) stim.peer_answer(r2t_seen.pop_front());
      wait_cycles(1);
      if (cycle > max_cycles - 100) break;
    end
    wait_idle();
  endtask

  // G7: a write capsule of the same connection just ahead of the PDU that completes the grant of
  // its only write, in the same transfer or gap cycles before it.
  task automatic capsule_ahead(int conn, int gap, bit same_transfer);
    bit [127:0] r;
    int cccid;
    int second;
    ntrx_transfer t;
    stim.config_conn(conn, 2, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    stim.post_buffer(conn & 1, 4096);
    stim.post_buffer(conn & 1, 4096);
    cccid = stim.send_write(conn, 2048);
    wait_r2t(r);
    wait_cycles(20);
    second = stim.new_cccid();
    t = new(conn);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, second, 2048, $urandom), 0, no_fix());
    if (!same_transfer) begin
      stim.raw_queue.push_back(t);
      t = new(conn);
      t.gap_before = gap;
    end
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(conn, cccid), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    wait_r2t(r);
    if (r[31:16] != second || r[79:48] != 0 || r[111:80] != 2048) begin
      fail($sformatf("conn %0d: R2T after a capsule %0d cycles ahead of the completing PDU has CCCID %0d R2TO %0d R2TL %0d",
                     conn, gap, r[31:16], r[79:48], r[111:80]));
    end
    r2t_seen.push_front(r);
    answer_until_idle();
    peer_manual[conn] = 0;
  endtask

  // Two write capsules of one connection back to back, whose list holds a granted head and one
  // more write, then the PDU that completes the head gap cycles later. The head's successor
  // must follow both links, or it skips a write.
  task automatic appends_behind_completion(int conn, int gap);
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    stim.config_conn(conn, 4, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    for (int k = 0; k < 4; k++) stim.post_buffer(conn & 1, 4096);
    cccid = stim.send_write(conn, 256);
    void'(stim.send_write(conn, 256));
    wait_r2t(r);
    wait_cycles(20);

    t = new(conn);
    for (int k = 0; k < 2; k++) begin
      t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 256, $urandom), 0, no_fix());
    end
    stim.raw_queue.push_back(t);
    t = new(conn);
    t.gap_before = gap;
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(conn, cccid), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    answer_until_idle();
    peer_manual[conn] = 0;
  endtask

  task automatic test_latency();
    int worst;
    max_cycles = 250000;
    power_on();
    b_latency_min = 64;
    b_latency_max = 64;
    stim.config_register('h100, 16);
    stim.config_send();
    latency_on = 1;
    short_pdu_sweep();
    latency_case(5, 1, 1, 1, 0, 0, 0, 2048, 4096);
    latency_case(6, 1, 0, 2, 1, 0, 0, 2000, 4096);
    latency_case(7, 1, 1, 3, 1, 0, 8, 3000, 4096);
    latency_case(8, 0, 0, 2, 1, 0, 0, 700, 4096);
    latency_case(9, 0, 1, 3, 1, 0, 4, 777, 4096);
    latency_case(10, 1, 1, 2, 0, 0, 0, 1000, 4096);
    latency_case(11, 1, 1, 1, 0, 0, 0, 6000, 4096);     // next grant of the same command
    latency_case(12, 1, 0, 2, 1, 0, 0, 8192, 4096);
    latency_case(13, 1, 1, 4, 1, 0, 0, 4096, 4096);
    latency_case(14, 0, 0, 5, 1, 0, 0, 160, 4096);
    latency_case(15, 1, 1, 1, 0, 1, 0, 2048, 4096);
    latency_case(16, 1, 1, 1, 0, 2, 0, 2048, 4096);
    capsule_ahead(20, 0, 1);
    for (int gap = 0; gap < 4; gap++) capsule_ahead(21 + gap, gap, 0);
    latency_on = 0;
    for (int gap = 0; gap < 16; gap++) appends_behind_completion(30 + gap, gap);
    latency_on = 1;
    fault_latency();
    latency_on = 0;
    worst = 0;
    foreach (latency_log[i]) begin
      if (latency_log[i] > worst) worst = latency_log[i];
    end
    $display("bench: %0d latencies held to the limit, %0d contended", latency_log.size(), latency_contended);
    if (latency_log.size() < 9) fail($sformatf("only %0d uncontended latencies measured", latency_log.size()));
    $display("FIGURE h2c_to_r2t_cycles %0d", worst);
    assert (worst <= 7) else fail($sformatf("h2c_to_r2t_cycles %0d over 7", worst));
  endtask

  // ------------------------------------------------------------------
  // ERRORS
  // ------------------------------------------------------------------
  int error_conn;

  task automatic open_manual(int conn, bit hd, bit dd);
    stim.config_conn(conn, 15, hd, dd);
    stim.config_send();
    peer_manual[conn] = 1;
    wait_stream();
  endtask

  // A write with its buffer, up to its R2T.
  task automatic grant_on(int conn, int unsigned length, output int cccid, output bit [127:0] r);
    cccid = stim.send_write(conn, length);
    stim.post_buffer(conn & 1, length);
    wait_r2t(r);
  endtask

  task automatic send_raw(ntrx_transfer t);
    stim.raw_queue.push_back(t);
    wait_idle(20000);
  endtask

  // An H2CData PDU for grant r with some fields changed.
  task automatic bad_h2cdata(int conn, bit hd, bit dd, pdu_fix_t fix, int datao_offset = 0, int extra = 0,
                             int ttag_override = -1);
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    open_manual(conn, hd, dd);
    grant_on(conn, 2048, cccid, r);
    t = new(conn);
    t.add_h2cdata(cccid, ttag_override >= 0 ? ttag_override : int'(r[47:32]), r[79:48] + datao_offset,
                  r[111:80] + extra, command_seed(conn, cccid), hd, dd, 1, 0, fix, 1);
    send_raw(t);
  endtask

  // G11: the PDU right behind the one that completes a grant, while a buffer and budget wait for
  // the next grant of the same write. Repeating the completing PDU fails DATAO against that next
  // grant, and a PDU at R2TO + R2TL is placed as its first PDU.
  task automatic pdu_behind_completion(int conn, bit repeat_pdu);
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned seed;
    ntrx_transfer t;
    open_manual(conn, 0, 0);
    stim.post_buffer(conn & 1, 4096);
    stim.post_buffer(conn & 1, 4096);
    cccid = stim.send_write(conn, 8192);
    wait_r2t(r);
    ttag = r[47:32];
    seed = command_seed(conn, cccid);
    t = new(conn);
    t.add_h2cdata(cccid, ttag, 0, 4088, seed, 0, 0, 0, 0, no_fix());
    stim.raw_queue.push_back(t);
    wait_stream();
    wait_cycles(20);
    t = new(conn);
    t.add_h2cdata(cccid, ttag, 4088, 8, seed, 0, 0, 1, 0, no_fix(), 1);
    if (repeat_pdu) t.add_h2cdata(cccid, ttag, 4088, 8, seed, 0, 0, 1, 0, no_fix());
    else t.add_h2cdata(cccid, ttag, 4096, 4096, seed, 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    wait_r2t(r);
    wait_idle(20000);
  endtask

  // G12: a close written just ahead of a PDU that matches the outstanding grant
  task automatic close_ahead_of_pdu(int conn);
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    open_manual(conn, 0, 0);
    grant_on(conn, 2048, cccid, r);
    stim.config_conn(conn, 0, 0, 0);
    stim.config_send();
    t = new(conn);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(conn, cccid), 0, 0, 1, 0, no_fix(), 1);
    send_raw(t);
  endtask

  // Closes that race headers of their own connection. A PDU of the grant goes just before the
  // BUDGET of 0 and the rest just after it, or the PDU that completes the grant goes just
  // before it. Then a DATAO error is followed in its transfer by one-beat PDUs and a write
  // capsule whose headers are already in the engine when the error closes the connection.
  task automatic close_races();
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned seed;
    ntrx_transfer t;
    for (int k = 0; k < 2; k++) begin
      int conn;
      conn = 144 + k;
      open_manual(conn, 0, 0);
      grant_on(conn, 2048, cccid, r);
      void'(stim.send_write(conn, 700));
      wait_stream();
      seed = command_seed(conn, cccid);
      t = new(conn);
      t.add_h2cdata(cccid, r[47:32], 0, k == 0 ? 1024 : 2048, seed, 0, 0, k == 1, 0, no_fix(), k == 1);
      stim.raw_queue.push_back(t);
      t = new(0, 1);
      t.add_register(conn, 0);
      stim.raw_queue.push_back(t);
      if (k == 0) begin
        t = new(conn);
        t.add_h2cdata(cccid, r[47:32], 1024, 1024, seed, 0, 0, 1, 0, no_fix());
        stim.raw_queue.push_back(t);
      end
      stim.bench_budget[conn] = 0;
      wait_idle(20000);

      // an R2T for the write behind may have been decided before the close, and is left unanswered
      r2t_seen.delete();
    end

    open_manual(146, 0, 0);
    grant_on(146, 2048, cccid, r);
    void'(stim.send_write(146, 900));
    wait_stream();
    ttag = r[47:32];
    seed = command_seed(146, cccid);
    t = new(146);
    t.add_h2cdata(cccid, ttag, 0, 8, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, 64, 8, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, 8, 8, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, 16, 8, seed, 0, 0, 0, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 512, $urandom), 0, no_fix());
    t.add_h2cdata(cccid, ttag, 24, 8, seed, 0, 0, 0, 0, no_fix());
    send_raw(t);
  endtask

  // Each connection keeps its own digest and host error state through a grant. Every
  // connection gets three 512-byte grants of two PDUs: the first with a bad data digest in its
  // first PDU, the second with an error response to its first burst, the third clean. The
  // connections of even bit parity run first and then the odd ones, so that no two
  // connections whose numbers differ in one bit are busy at once.
  task automatic error_state_sweep();
    int digest_before;
    int host_before;
    digest_before = model.count_status[ST_DDGST];
    host_before = model.count_status[ST_HOST];
    for (int parity = 0; parity < 2; parity++) begin
      int count [2];
      count = '{0, 0};
      for (int c = 0; c < 256; c++) begin
        if ($countones(c) % 2 != parity) continue;
        stim.config_conn(c, 15, chance(50), 1);
        stim.peer_pdu_size[c] = 256;
        stim.peer_bad_ddgst[c] = 1;
        bresp_fail_r2to[c] = 512;
        count[c & 1]++;
      end
      stim.config_send();
      for (int c = 0; c < 256; c++) begin
        if ($countones(c) % 2 == parity) void'(stim.send_write(c, 1536));
      end
      stim.auto_posts(0, 3 * count[0], 512, 512);
      stim.auto_posts(1, 3 * count[1], 512, 512);
      wait_idle();
      for (int c = 0; c < 256; c++) begin
        if ($countones(c) % 2 != parity) continue;
        stim.config_conn(c, 0, 0, 0);
        stim.peer_pdu_size[c] = 0;
        bresp_fail_r2to[c] = -1;
      end
      stim.config_send();
      wait_stream();
    end
    if (model.count_status[ST_DDGST] - digest_before != 256 || model.count_status[ST_HOST] - host_before != 256) begin
      fail($sformatf("error sweep gave %0d digest and %0d host error records, expected 256 of each",
                     model.count_status[ST_DDGST] - digest_before, model.count_status[ST_HOST] - host_before));
    end
  endtask

  task automatic test_errors();
    ntrx_transfer t;
    pdu_fix_t fix;
    bit [127:0] r;
    int cccid;
    max_cycles = 100000;
    power_on();

    // per-connection error state, on empty rings
    error_state_sweep();

    // empty TTAG list: 512 writes wait without buffers, then one more
    for (int c = 0; c < 64; c++) stim.config_conn(c, 15, 0, 0);
    stim.config_conn(70, 15, 0, 0);
    stim.config_send();
    stim.rx_pack_max = 8;
    for (int i = 0; i < 512; i++) void'(stim.send_write(i % 64, 16 + i % 5));
    wait_stream();
    void'(stim.send_write(1, 64));
    void'(stim.send_write(70, 300 * 1024));
    void'(stim.send_write(70, 256 * 1024 + 1));
    wait_stream();
    while (model.sq_expect.size() > 0 && cycle < max_cycles - 100) @(negedge clk);
    if (model.count_untagged_full != 1 || model.count_untagged_long != 2) begin
      fail($sformatf("untagged writes: %0d for an empty list, %0d over 256 KB", model.count_untagged_full,
                     model.count_untagged_long));
    end
    stim.peer_pdu_min = 1;
    stim.peer_pdu_max = 12;
    stim.auto_posts(0, 256, 64, 64);
    stim.auto_posts(1, 256, 64, 64);
    wait_idle();
    void'(stim.send_write(3, 100));
    stim.post_buffer(1, 100);
    wait_idle();
    stim.rx_pack_max = 3;
    stim.peer_pdu_min = 256;
    stim.peer_pdu_max = 2048;

    // framing
    error_conn = 100;
    open_manual(error_conn, 0, 0);
    fix = no_fix();
    fix.hlen = 70;
    t = new(error_conn);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 1, 512, 1), 0, fix);
    send_raw(t);

    fix = no_fix();
    fix.plen = 20;
    bad_h2cdata(101, 0, 0, fix);
    fix = no_fix();
    fix.pdo = 8;
    bad_h2cdata(102, 1, 0, fix);
    fix = no_fix();
    fix.pdo = 200;
    open_manual(103, 0, 0);
    t = new(103);
    t.add_h2cdata(7, 9, 0, 100, 5, 0, 0, 1, 0, fix);
    send_raw(t);

    open_manual(104, 1, 0);
    fix = no_fix();
    fix.plen = 80;
    t = new(104);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 2, 512, 2), 1, fix);
    send_raw(t);

    // transfer cut inside a PDU whose header passed, and inside a common header
    open_manual(105, 1, 1);
    grant_on(105, 2048, cccid, r);
    t = new(105);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(105, cccid), 1, 1, 1, 0, no_fix());
    while (t.data.size() > 28 + 1000) void'(t.data.pop_back());
    send_raw(t);
    open_manual(106, 0, 0);
    t = new(106);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 3, 512, 3), 0, no_fix());
    t.add_raw(5, 7);
    send_raw(t);

    // transfer cut inside a capsule after its first beat, and in its second beat behind a read
    open_manual(134, 0, 0);
    t = new(134);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 12, 512, 12), 0, no_fix());
    while (t.data.size() > 40) void'(t.data.pop_back());
    send_raw(t);
    open_manual(135, 1, 0);
    t = new(135);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 13, 512, 13), 1, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h01, 14, 512, 14), 1, no_fix());
    while (t.data.size() > 76 + 60) void'(t.data.pop_back());
    send_raw(t);

    // PDU type
    open_manual(107, 0, 0);
    fix = no_fix();
    fix.pdu_type = 5;
    t = new(107);
    t.add_h2cdata(1, 2, 0, 64, 4, 0, 0, 1, 0, fix);
    send_raw(t);

    // header digests
    fix = no_fix();
    fix.bad_hdgst = 1;
    bad_h2cdata(108, 1, 1, fix);
    open_manual(109, 1, 0);
    t = new(109);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, 4, 512, 4), 1, fix);
    send_raw(t);

    // TTAG, with no grant and with a wrong one
    open_manual(110, 0, 0);
    t = new(110);
    t.add_h2cdata(5, 7, 0, 64, 6, 0, 0, 1, 0, no_fix());
    send_raw(t);
    bad_h2cdata(111, 0, 1, no_fix(), 0, 0, 'hABCD);

    // DATAO and DATAL
    bad_h2cdata(112, 1, 0, no_fix(), 32);
    fix = no_fix();
    fix.datal = 0;
    bad_h2cdata(113, 0, 0, fix);
    fix = no_fix();
    fix.datal = 2049;
    bad_h2cdata(114, 0, 1, fix);
    bad_h2cdata(115, 1, 1, no_fix(), 0, 32);

    // closed, twice
    peer_manual[116] = 1;
    for (int k = 0; k < 2; k++) begin
      t = new(116);
      t.add_h2cdata(11, 12, 0, 64, 7, 0, 0, 1, 0, no_fix());
      send_raw(t);
    end

    // digest flags
    open_manual(117, 0, 0);
    grant_on(117, 2048, cccid, r);
    t = new(117);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(117, cccid), 1, 0, 1, 0, no_fix());
    send_raw(t);
    open_manual(118, 0, 1);
    grant_on(118, 2048, cccid, r);
    t = new(118);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(118, cccid), 0, 0, 1, 0, no_fix());
    send_raw(t);
    open_manual(119, 1, 0);
    t = new(119);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 5, 512, 5), 0, no_fix());
    send_raw(t);

    // check order, two faults in one PDU
    open_manual(120, 0, 0);
    grant_on(120, 2048, cccid, r);
    t = new(120);
    t.add_h2cdata(cccid, 'h1FF ^ r[47:32], r[79:48], r[111:80], command_seed(120, cccid), 1, 0, 1, 0, no_fix());
    send_raw(t);
    fix = no_fix();
    fix.bad_hdgst = 1;
    bad_h2cdata(121, 1, 0, fix, 0, 0, 300);
    bad_h2cdata(122, 0, 0, no_fix(), 64, 0, 301);
    bad_h2cdata(123, 0, 0, no_fix(), 64, 64);
    peer_manual[124] = 1;
    t = new(124);
    t.add_h2cdata(13, 14, 0, 64, 8, 1, 1, 1, 0, no_fix());
    send_raw(t);

    // PDO between HLEN and HLEN + 4 with a header digest
    fix = no_fix();
    fix.pdo = 26;
    bad_h2cdata(133, 1, 0, fix);

    // an error in the PDU itself drops the rest of its transfer, and the connection stays closed
    open_manual(125, 0, 0);
    grant_on(125, 2048, cccid, r);
    t = new(125);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(125, cccid), 1, 0, 1, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 6, 512, 6), 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h01, 7, 512, 7), 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(125, cccid), 0, 0, 1, 0, no_fix());
    send_raw(t);
    stim.bench_budget[125] = 0;
    void'(stim.send_write(125, 4096));
    stim.send_other(125);
    wait_idle();
    t = new(125);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(125, cccid), 0, 0, 1, 0, no_fix());
    send_raw(t);
    open_manual(127, 0, 1);
    grant_on(127, 2048, cccid, r);
    fix = no_fix();
    fix.datal = r[111:80] - 4;
    t = new(127);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(127, cccid), 0, 1, 1, 0, fix);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 8, 512, 8), 0, no_fix());
    send_raw(t);

    // a one-beat H2CData that fails in itself drops the PDUs right behind it, whose headers
    // are already in the engine when the verdict comes
    for (int k = 0; k < 3; k++) begin
      int conn;
      conn = k < 2 ? 138 + k : 143;
      open_manual(conn, k == 1, 0);
      grant_on(conn, 2048, cccid, r);
      fix = no_fix();
      case (k)
        0: fix.datal = 4;
        1: fix.bad_hdgst = 1;
        default: fix.flags = 2;
      endcase
      t = new(conn);
      t.add_h2cdata(cccid, r[47:32], r[79:48], k == 1 ? 4 : 8, command_seed(conn, cccid), k == 1, 0, 0, 0, fix);
      t.add_capsule(ntrx_transfer::make_entry(8'h02, 15 + k, 512, 15 + k), k == 1, no_fix());
      t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(conn, cccid), k == 1, 0, 1, 0, no_fix());
      send_raw(t);
    end

    // after an error against the grant the transfer goes on, with code 7 for each later H2CData
    open_manual(126, 0, 0);
    grant_on(126, 2048, cccid, r);
    t = new(126);
    t.add_h2cdata(cccid, 'h1FF ^ r[47:32], r[79:48], 1024, command_seed(126, cccid), 0, 0, 0, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 9, 512, 9), 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h01, 10, 512, 10), 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48], 1024, command_seed(126, cccid), 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48] + 1024, 1024, command_seed(126, cccid), 0, 0, 1, 0, no_fix());
    send_raw(t);
    open_manual(128, 1, 1);
    grant_on(128, 2048, cccid, r);
    t = new(128);
    t.add_h2cdata(cccid, r[47:32], r[79:48] + 64, 1024, command_seed(128, cccid), 1, 1, 0, 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48], 1024, command_seed(128, cccid), 1, 1, 0, 0, no_fix());
    send_raw(t);
    open_manual(129, 0, 0);
    grant_on(129, 2048, cccid, r);
    t = new(129);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80] + 8, command_seed(129, cccid), 0, 0, 1, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h00, 11, 0, 11), 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48], 64, command_seed(129, cccid), 0, 0, 0, 0, no_fix());
    send_raw(t);

    // G11 and G12, then closes racing headers
    pdu_behind_completion(140, 1);
    pdu_behind_completion(141, 0);
    close_ahead_of_pdu(142);
    close_races();

    // reopened connections work again
    for (int c = 100; c <= 146; c++) peer_manual[c] = 0;
    traffic(100, 47, 1, 100, 5000, 256, 8192);
    wait_idle();

    // data digest errors and host write errors
    stim.config_conn(130, 15, 1, 1);
    stim.config_conn(131, 15, 0, 1);
    stim.config_send();
    stim.peer_bad_ddgst[130] = 1;
    stim.peer_bad_ddgst[131] = 3;
    stim.peer_pdu_min = 512;
    stim.peer_pdu_max = 1024;
    void'(stim.send_write(130, 6000));
    void'(stim.send_write(131, 9000));
    stim.auto_posts(0, stim.auto_post[0] + 4, 4096, 4096);
    stim.auto_posts(1, stim.auto_post[1] + 4, 4096, 4096);
    wait_idle();
    bresp_error_pct = 100;
    stim.peer_bad_ddgst[130] = 1;
    stim.config_conn(132, 15, 0, 0);
    stim.config_send();
    wait_stream();
    void'(stim.send_write(130, 3000));
    void'(stim.send_write(132, 3000));
    stim.auto_posts(0, stim.auto_post[0] + 2, 4096, 4096);
    wait_idle();
    bresp_error_pct = 0;
    void'(stim.send_write(130, 3000));
    wait_idle();
    if (model.count_status[ST_DDGST] < 2 || model.count_status[ST_HOST] < 2 || model.count_status[ST_CLOSED] < 1) begin
      fail($sformatf("records by status: %0d digest, %0d host, %0d closed", model.count_status[ST_DDGST],
                     model.count_status[ST_HOST], model.count_status[ST_CLOSED]));
    end
    for (int code = 1; code <= 8; code++) begin
      if (model.count_codes[code] == 0) fail($sformatf("no termination of code %0d was exercised", code));
    end
  endtask

  // ------------------------------------------------------------------
  // TRANSFERS CUT BEFORE THE DATA
  // ------------------------------------------------------------------
  // A transfer ends after an H2CData header that passed and before the first data byte: at
  // the data offset, at the data offset behind a header digest, and inside padding. The header
  // completes the grant, so its record must come with status 1 and the grant's R2TL, and no
  // host byte may be written.
  task automatic test_cut_data();
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    int kept [3] = '{24, 28, 34};
    max_cycles = 80000;
    power_on();
    for (int k = 0; k < 3; k++) begin
      int conn;
      conn = 10 + k;
      open_manual(conn, k > 0, 1);
      grant_on(conn, 2048, cccid, r);
      t = new(conn);
      t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(conn, cccid), k > 0, 1, 1, k == 2 ? 12 : 0,
                    no_fix());
      while (t.data.size() > kept[k]) void'(t.data.pop_back());
      stim.raw_queue.push_back(t);
      wait_idle(3000);
      peer_manual[conn] = 0;
    end

    // the connections work again once reopened
    traffic(10, 3, 2, 100, 5000);
    wait_idle();

    // grants cut by closes, from empty rings
    apply_reset(1, 0, 16);
    wait_until_run();
    b_latency_min = 64;
    b_latency_max = 64;
    closes_of_cut_grants();
  endtask

  // ------------------------------------------------------------------
  // CLOSE SEQUENCE
  // ------------------------------------------------------------------
  // Writes on eight connections of ring 1, each with a buffer of its own, so that the ring is
  // empty again once they end.
  task automatic ring1_traffic(int writes);
    for (int k = 0; k < writes; k++) begin
      void'(stim.send_write(201 + 2 * (k % 8), $urandom_range(2048, 100)));
      stim.post_buffer(1, 2048);
    end
  endtask

  // Each round opens 32 connections of ring 0 with BUDGET 1 and gives each a 20 KB write with a
  // 32 KB buffer, so that its grant must take the whole budget, and two short writes behind it.
  // The grant gets 256 bytes of data and is then cut by a BUDGET of 0, or in odd rounds by a
  // PDU with a wrong DATAO in the same transfer, while ring 1 carries other writes.
  task automatic close_round(int round);
    bit [127:0] r;
    int cccid [32];
    int closes;
    closes = model.count_closes;
    for (int k = 0; k < 32; k++) begin
      stim.config_conn(128 + 2 * k, 1, 0, 0);
      peer_manual[128 + 2 * k] = 1;
    end
    stim.config_send();
    ring1_traffic(16);
    for (int k = 0; k < 32; k++) begin
      cccid[k] = stim.send_write(128 + 2 * k, 20480);
      void'(stim.send_write(128 + 2 * k, 512));
      void'(stim.send_write(128 + 2 * k, 512));
      stim.post_buffer(0, 32768);
    end
    for (int n = 0; n < 32; n++) begin
      ntrx_transfer t;
      int conn;
      int k;
      wait_r2t(r, 4000);
      if (r == 0) break;
      conn = r[15:8];
      k = (conn - 128) / 2;
      if (r[111:80] != 16384) begin
        fail($sformatf("round %0d: conn %0d granted R2TL %0d with BUDGET 1, not the full 16 KB", round, conn, r[111:80]));
      end
      t = new(conn);
      t.add_h2cdata(cccid[k], r[47:32], 0, 256, command_seed(conn, cccid[k]), 0, 0, 0, 0, no_fix());
      if (round % 2 == 1) t.add_h2cdata(cccid[k], r[47:32], 512, 64, command_seed(conn, cccid[k]), 0, 0, 0, 0, no_fix());
      stim.raw_queue.push_back(t);
    end
    wait_stream();
    if (round % 2 == 0) begin
      for (int k = 0; k < 32; k++) stim.config_conn(128 + 2 * k, 0, 0, 0);
      stim.config_send();
    end else begin
      for (int k = 0; k < 32; k++) stim.bench_budget[128 + 2 * k] = 0;
    end
    wait_idle(20000);
    for (int k = 0; k < 32; k++) peer_manual[128 + 2 * k] = 0;
    if (model.count_closes - closes != 32) fail($sformatf("round %0d ended %0d closes, expected 32", round,
                                                          model.count_closes - closes));
  endtask

  // G2: a DATAO error in the second grant of a write, with another write queued. With BUDGET 4
  // the second grant comes before the first one's record, which must then leave ahead of the
  // status 2 records.
  task automatic cut_second_grant(int conn, int budget, int unsigned length);
    bit [127:0] r;
    int cccid;
    int unsigned seed;
    ntrx_transfer t;
    stim.config_conn(conn, budget, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    stim.post_buffer(conn & 1, length / 2);
    stim.post_buffer(conn & 1, length / 2);
    cccid = stim.send_write(conn, length);
    void'(stim.send_write(conn, 4096));
    seed = command_seed(conn, cccid);
    wait_r2t(r);
    stim.peer_answer(r);
    wait_r2t(r, 4000);
    if (r[31:16] != cccid || r[79:48] != length / 2) begin
      fail($sformatf("G2 on conn %0d: second R2T has CCCID %0d R2TO %0d", conn, r[31:16], r[79:48]));
    end
    t = new(conn);
    t.add_h2cdata(cccid, r[47:32], r[79:48], 256, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48] + 256 + 64, 1024, seed, 0, 0, 0, 0, no_fix());
    stim.raw_queue.push_back(t);
    stim.bench_budget[conn] = 0;
    wait_idle(20000);
    peer_manual[conn] = 0;
  endtask

  // Rounds of closes with grants cut and writes listed, more than the slots of ring 0 and the
  // TTAGs. Then a close with nothing outstanding, a fill of ring 0 that must take all 256
  // buffers, and 512 writes that must all get a TTAG before one more finds the list empty.
  task automatic closes_of_cut_grants();
    int records;
    int untagged;
    int taken;
    longint stop;
    for (int i = 0; i < 8; i++) stim.config_conn(201 + 2 * i, 15, 0, 0);
    stim.config_send();
    cut_second_grant(0, 2, 65536);
    cut_second_grant(2, 4, 8192);
    for (int round = 0; round < 9; round++) close_round(round);

    // reopened once more, each connection must be granted again
    for (int k = 0; k < 32; k++) stim.config_conn(128 + 2 * k, 1, 0, 0);
    stim.config_send();
    for (int k = 0; k < 32; k++) begin
      void'(stim.send_write(128 + 2 * k, 64));
      stim.post_buffer(0, 64);
    end
    wait_idle();

    // a close with nothing outstanding sends the close record alone, and a second BUDGET of 0
    // sends nothing
    stim.config_conn(6, 2, 0, 0);
    stim.config_send();
    wait_stream();
    records = conn_records[6];
    stim.config_conn(6, 0, 0, 0);
    stim.config_send();
    wait_idle();
    stim.config_conn(6, 0, 0, 0);
    stim.config_send();
    wait_idle();
    wait_cycles(100);
    if (conn_records[6] - records != 1) fail($sformatf("close of an idle connection sent %0d records",
                                                         conn_records[6] - records));

    // every slot of ring 0 is free again, so desc_space[0] stays high with 254 buffers posted
    desc_follow = 0;
    taken = posts_taken;
    for (int i = 0; i < RING_SLOTS - 2; i++) stim.post_buffer(0, 64);
    stop = cycle + RING_SLOTS + 40;
    while (posts_taken - taken < RING_SLOTS - 2 && cycle < stop) wait_cycles(1);
    wait_cycles(4);
    if (desc_space[0] !== 1'b1) fail("desc_space[0] low with 254 of the 256 slots of ring 0 posted");
    for (int i = 0; i < 2; i++) stim.post_buffer(0, 64);
    while (posts_taken - taken < RING_SLOTS && cycle < stop) wait_cycles(1);
    if (posts_taken - taken != RING_SLOTS) fail($sformatf("ring 0 took %0d of 256 buffers", posts_taken - taken));
    wait_cycles(4);
    if (desc_space[0] !== 1'b0) fail("desc_space[0] high with all 256 slots of ring 0 posted");
    desc_follow = 1;

    // every TTAG is free again: 512 writes wait on ring 1, then one more finds the list empty
    if (model.ring[1].size() != 0) fail("ring 1 holds posted buffers ahead of the TTAG burst");
    untagged = model.count_untagged_full;
    stim.rx_pack_max = 8;
    for (int i = 0; i < TTAG_COUNT; i++) void'(stim.send_write(201 + 2 * (i % 8), 64));
    wait_stream();
    while (model.sq_expect.size() > 0 && cycle < max_cycles - 100) wait_cycles(1);
    if (model.count_untagged_full != untagged) fail($sformatf("%0d of 512 writes found the TTAG list empty",
                                                             model.count_untagged_full - untagged));
    void'(stim.send_write(201, 64));
    wait_stream();
    while (model.sq_expect.size() > 0 && cycle < max_cycles - 100) wait_cycles(1);
    if (model.count_untagged_full != untagged + 1) fail("the 513th write got a TTAG");
    stim.rx_pack_max = 3;
    stim.auto_posts(1, TTAG_COUNT, 64, 64);
    wait_idle();
    for (int i = 0; i < RING_SLOTS; i++) void'(stim.send_write(128 + 2 * (i % 32), 64));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // RESETS
  // ------------------------------------------------------------------
  task automatic busy_traffic(int first);
    traffic(first, 8, 3, 2000, 12000);
    wait_cycles(150);
  endtask

  // G1: a ring is filled but for one slot by posted buffers that no write waits for. Writes on
  // two connections of the ring take the oldest two, one more post fills the ring, and the next
  // posts must wait for a record that frees a slot. A reset ends the case, so that the other
  // ring starts empty.
  task automatic slot_reuse(int ring);
    int taken;
    longint stop;
    desc_follow = 0;
    stim.config_conn(ring, 2, 0, 0);
    stim.config_conn(2 + ring, 2, 0, 0);
    stim.config_send();
    for (int i = 0; i < RING_SLOTS - 1; i++) stim.post_buffer(ring, 4096);
    stop = cycle + 2000;
    while ((stim.post_queue[ring].size() > 0 || desc_offering) && cycle < stop) wait_cycles(1);
    wait_cycles(10);
    if (model.ring_held[ring] != RING_SLOTS - 1) begin
      fail($sformatf("G1 set-up holds %0d slots of ring %0d", model.ring_held[ring], ring));
    end
    if (desc_space[ring] !== 1'b0) begin
      fail($sformatf("desc_space[%0d] high with 255 slots held", ring));
    end

    b_latency_min = 500;
    b_latency_max = 500;
    void'(stim.send_write(ring, 4096));
    void'(stim.send_write(2 + ring, 4096));
    wait_stream();
    wait_cycles(50);
    taken = posts_taken;
    stim.post_buffer(ring, 4096);
    stop = cycle + 2000;
    while (posts_taken == taken && cycle < stop) wait_cycles(1);
    for (int i = 0; i < 4; i++) stim.post_buffer(ring, 4096);
    wait_idle(10000);
    b_latency_min = 4;
    b_latency_max = 40;
    apply_reset(1, 0, 16);
  endtask

  // Ring 1 is filled from empty, the older half of its buffers is used by short writes, and
  // the ring is filled again. Of the next twelve buffers, those granted first, third and so on
  // stay held by open grants while the ones between them complete, so the only free slots are
  // those of every second buffer in the younger half of the first fill. The ring must take six
  // posts into them, four of them under desc_space. A reset ends the case.
  task automatic alternate_records();
    localparam int PAIRS = 6;
    bit [127:0] held_r2t [PAIRS];
    int held_conn;
    int freed_conn;
    int records;
    int fill;
    int taken;
    longint stop;
    desc_follow = 0;
    for (int k = 0; k < 16; k++) stim.config_conn(1 + 2 * k, 1, 0, 0);
    stim.config_send();

    // first fill, then its older half granted and recorded
    stop = cycle + 2000;
    while ((stim.post_queue[1].size() > 0 || desc_offering) && cycle < stop) wait_cycles(1);
    wait_cycles(4);
    fill = RING_SLOTS - model.ring_held[1];
    taken = posts_taken;
    for (int i = 0; i < fill; i++) stim.post_buffer(1, 4096);
    stop = cycle + RING_SLOTS + 2000;
    while (posts_taken - taken < fill && cycle < stop) wait_cycles(1);
    for (int i = 0; i < RING_SLOTS / 2; i++) void'(stim.send_write(1 + 2 * (i % 16), 64));
    wait_idle(20000);

    // second fill
    taken = posts_taken;
    for (int i = 0; i < RING_SLOTS / 2; i++) stim.post_buffer(1, 4096);
    stop = cycle + RING_SLOTS + 2000;
    while (posts_taken - taken < RING_SLOTS / 2 && cycle < stop) wait_cycles(1);
    wait_cycles(4);
    if (model.ring_held[1] != RING_SLOTS || desc_space[1] !== 1'b0) begin
      fail($sformatf("ring 1 fill holds %0d slots with desc_space[1] %b", model.ring_held[1], desc_space[1]));
    end

    // every second grant held open
    for (int k = 0; k < PAIRS; k++) begin
      held_conn = 1 + 4 * k;
      freed_conn = 3 + 4 * k;
      peer_manual[held_conn] = 1;
      void'(stim.send_write(held_conn, 64));
      wait_r2t(held_r2t[k], 4000);
      if (held_r2t[k][15:8] != held_conn) fail($sformatf("ring 1 grant %0d went to conn %0d", 2 * k, held_r2t[k][15:8]));
      records = conn_records[freed_conn];
      void'(stim.send_write(freed_conn, 64));
      stop = cycle + 4000;
      while (conn_records[freed_conn] == records && cycle < stop) wait_cycles(1);
      if (conn_records[freed_conn] == records) fail($sformatf("no record for conn %0d on ring 1", freed_conn));
    end
    wait_cycles(4);
    if (desc_space[1] !== 1'b1) fail($sformatf("desc_space[1] low with %0d slots of ring 1 held", model.ring_held[1]));

    // posts into the freed slots
    desc_follow = 1;
    taken = posts_taken;
    for (int i = 0; i < PAIRS - 2; i++) stim.post_buffer(1, 4096);
    stop = cycle + 200;
    while (posts_taken - taken < PAIRS - 2 && cycle < stop) wait_cycles(1);
    wait_cycles(4);
    desc_follow = 0;
    for (int i = 0; i < 2; i++) stim.post_buffer(1, 4096);
    while (posts_taken - taken < PAIRS && cycle < stop) wait_cycles(1);
    if (posts_taken - taken != PAIRS) begin
      fail($sformatf("ring 1 took %0d of %0d posts into its freed slots", posts_taken - taken, PAIRS));
    end
    wait_cycles(4);
    if (desc_space[1] !== 1'b0) fail("desc_space[1] high with every slot of ring 1 held again");

    // the open grants end, and the reset empties the ring
    for (int k = 0; k < PAIRS; k++) begin
      stim.peer_answer(held_r2t[k]);
      peer_manual[1 + 4 * k] = 0;
    end
    wait_idle(20000);
    desc_follow = 1;
    apply_reset(1, 0, 16);
  endtask

  // A close that waits for the responses of data that passed before it, ended by a reset. No
  // record of it may come.
  task automatic close_then_reset(int conn, bit engine, bit power);
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    b_latency_min = 200;
    b_latency_max = 200;
    stim.config_conn(conn, 2, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    cccid = stim.send_write(conn, 4096);
    void'(stim.send_write(conn, 512));
    stim.post_buffer(conn & 1, 4096);
    wait_r2t(r);
    t = new(conn);
    t.add_h2cdata(cccid, r[47:32], 0, 1024, command_seed(conn, cccid), 0, 0, 0, 0, no_fix());
    stim.raw_queue.push_back(t);
    wait_stream();
    stim.config_conn(conn, 0, 0, 0);
    stim.config_send();
    wait_stream();
    wait_cycles(30);
    if (model.conns[conn].closes.size() != 1) fail($sformatf("close of conn %0d ended before the reset", conn));
    peer_manual[conn] = 0;
    b_latency_min = 4;
    b_latency_max = 40;
    apply_reset(engine, power, 16);
  endtask

  // The host holds back every write response over three engine resets, each made once 32
  // bursts await their responses, so that 96 bursts from before the last reset are owed when
  // the responses come. All of them must be dropped, and the traffic after them must get its
  // records only once its own responses are in.
  task automatic responses_held_over_resets();
    longint stop;
    int held;
    b_latency_min = 1000000;
    b_latency_max = 1000000;
    stim.peer_pdu_min = 256;
    stim.peer_pdu_max = 1024;
    for (int round = 0; round < 3; round++) begin
      held = b_queue_burst.size();
      traffic(8 * round, 8, 2, 1000, 3000);
      stop = cycle + 8000;
      while (b_queue_burst.size() - held < 32 && cycle < stop) @(negedge clk);
      wait_cycles(50);
      $display("bench: %0d bursts await their responses before reset %0d of the held responses, %0d in all",
               b_queue_burst.size() - held, round + 1, b_queue_burst.size());
      if (b_queue_burst.size() - held < 32) fail($sformatf("only %0d bursts await their responses before reset %0d",
                                                            b_queue_burst.size() - held, round + 1));
      apply_reset(1, 0, 16);
      wait_until_run();
    end
    foreach (b_queue_due[i]) b_queue_due[i] = cycle;
    b_latency_min = 4;
    b_latency_max = 40;
    stim.peer_pdu_min = 256;
    stim.peer_pdu_max = 4096;
    recover_and_check(40);
  endtask

  task automatic test_resets();
    longint stop;
    max_cycles = 80000;
    rst_n = 0;
    por_n = 0;
    wait_cycles(16);
    rst_n = 1;
    por_n = 1;
    wait_until_run();
    slot_reuse(0);
    slot_reuse(1);
    alternate_records();
    recover_and_check(240);

    // rst_n in the middle of a receive transfer, with an access queued for the first cycle
    stim.peer_pdu_min = 8192;
    stim.peer_pdu_max = 16384;
    stim.rx_pack_max = 2;
    busy_traffic(0);
    stop = cycle + 4000;
    while (!(rx_current != null && rx_current.header_end.size() > 0 && rx_pos > 64
             && rx_pos + 256 < rx_current.data.size()) && cycle < stop) @(negedge clk);
    if (cycle >= stop) fail("no long receive transfer to reset into");
    apply_reset(1, 0, 16, 0, 1);
    stim.peer_pdu_min = 256;
    stim.peer_pdu_max = 4096;
    recover_and_check(20);

    // rst_n with an AW on offer
    busy_traffic(40);
    awready_hold = 1;
    stop = cycle + 4000;
    while (host_awvalid !== 1'b1 && cycle < stop) @(negedge clk);
    wait_cycles(3);
    apply_reset(1, 0, 16);
    wait_cycles(40);
    awready_hold = 0;
    recover_and_check(60);

    // rst_n with a W beat on offer
    busy_traffic(80);
    wready_hold = 1;
    stop = cycle + 4000;
    while (host_wvalid !== 1'b1 && cycle < stop) @(negedge clk);
    wait_cycles(2);
    apply_reset(1, 0, 16);
    wait_cycles(25);
    wready_hold = 0;
    recover_and_check(100);

    // rst_n in the middle of a burst, with the controller ports stalled
    busy_traffic(120);
    wready_pct = 50;
    stop = cycle + 4000;
    while (!(aw_open.size() > 0 && aw_open[0].done > 0 && aw_open[0].done + 2 < aw_open[0].beats) && cycle < stop) begin
      @(negedge clk);
    end
    cpl_ready_pct = 0;
    r2t_ready_pct = 0;
    sq_hold = 1;
    wait_cycles(4);
    apply_reset(1, 0, 16);
    cpl_ready_pct = 100;
    r2t_ready_pct = 100;
    sq_hold = 0;
    wready_pct = 100;
    recover_and_check(140);

    // por_n alone, then both together
    busy_traffic(160);
    apply_reset(0, 1, 16);
    recover_and_check(180);
    busy_traffic(200);
    apply_reset(1, 1, 16);
    recover_and_check(220);

    // closes under way at rst_n and at por_n
    close_then_reset(250, 1, 0);
    recover_and_check(10);
    close_then_reset(251, 0, 1);
    recover_and_check(30);

    // resets back to back, the second in initialization
    apply_reset(1, 0, 16);
    wait_cycles(30);
    apply_reset(1, 0, 16);
    recover_and_check(230);

    // host write responses held over three resets
    responses_held_over_resets();
    $display("bench: %0d resets, %0d receive and %0d descriptor accesses in the first open cycle", resets_done,
             first_access_rx, first_access_desc);
    if (resets_done < 12) fail($sformatf("only %0d resets were applied", resets_done));
    if (first_access_rx < 8 || first_access_desc < 8) fail("too few accesses in the first cycle after a reset");
  endtask

  // ------------------------------------------------------------------
  // BACKPRESSURE
  // ------------------------------------------------------------------
  // G8: two write capsules of an idle connection back to back, in one transfer or two, while
  // sq_ready is held low for 50 cycles
  task automatic two_appends(int conn, bit one_transfer, bit hold);
    ntrx_transfer t;
    stim.config_conn(conn, 2, 0, 0);
    stim.config_send();
    stim.post_buffer(conn & 1, 4096);
    stim.post_buffer(conn & 1, 4096);
    wait_stream();
    sq_hold = hold;
    t = new(conn);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 4096, $urandom), 0, no_fix());
    if (!one_transfer) begin
      stim.raw_queue.push_back(t);
      t = new(conn);
    end
    t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 3000, $urandom), 0, no_fix());
    stim.raw_queue.push_back(t);
    wait_cycles(50);
    sq_hold = 0;
    wait_idle();
  endtask

  task automatic test_backpressure();
    longint stop;
    int stalled;
    int taken;
    max_cycles = 60000;
    power_on();

    // records keep flowing while the controller takes no entry
    sq_hold = 1;
    for (int c = 0; c < 8; c++) stim.config_conn(c, 15, c & 1, c >> 2);
    stim.config_send();
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < 8; c++) void'(stim.send_write(c, $urandom_range(6000, 500)));
    end
    stim.auto_posts(0, 40, 4096, 8192);
    stim.auto_posts(1, 40, 4096, 8192);
    stop = cycle + 30000;
    while (model.outstanding_work() != model.sq_expect.size() && cycle < stop) @(negedge clk);
    if (model.outstanding_work() != model.sq_expect.size()) fail("records stalled while sq_ready was low");
    if (sq_taken != 0) fail("sq entries taken while sq_ready was low");
    wait_cycles(500);
    sq_hold = 0;
    wait_idle();

    // a full staging holds the stream, and nothing is lost
    stim.config_conn(20, 15, 0, 0);
    stim.config_send();
    wait_idle();
    sq_hold = 1;
    capsule_end_log.delete();
    measure_capsules = 1;
    for (int i = 0; i < 100; i++) void'(stim.send_command(20, 8'h02, 1024));
    stalled = 0;
    stop = cycle + 5000;
    while (stalled < 200 && cycle < stop) begin
      @(negedge clk);
      stalled = (rx_tvalid && rx_tready !== 1'b1) ? stalled + 1 : 0;
    end
    taken = capsule_end_log.size();
    $display("bench: %0d capsules taken with sq_ready low", taken);
    if (taken < 64) fail($sformatf("stream stopped after %0d capsules, before the 64-entry staging was full", taken));
    if (taken >= 100) fail("stream never waited for the full staging");
    measure_capsules = 0;
    sq_hold = 0;
    wait_idle();

    // G8
    two_appends(0, 1, 1);
    two_appends(2, 0, 1);
    two_appends(0, 1, 0);

    // random readiness on every port
    sq_ready_pct = 40;
    cpl_ready_pct = 30;
    r2t_ready_pct = 30;
    awready_pct = 40;
    wready_pct = 50;
    b_latency_min = 1;
    b_latency_max = 120;
    rx_gap_pct = 10;
    peer_delay = 30;
    traffic(30, 24, 3, 200, 9000);
    wait_idle();

    // a full staging of writes taken one entry at a time
    defaults();
    full_staging_of_writes();

    // short bursts of sq_ready timed against a write capsule
    ready_bursts_after_write();
  endtask

  // The controller takes a single entry from a staging full of writes each time the stream has
  // stalled for 40 cycles, so that one more write capsule comes in. Over 70 takes every place
  // of the 64-entry staging is refilled by a write while all the others hold writes.
  task automatic full_staging_of_writes();
    longint stop;
    int takes;
    for (int c = 0; c < 16; c++) stim.config_conn(64 + c, 15, 0, 0);
    stim.config_send();
    wait_stream();
    sq_allow = 0;
    for (int i = 0; i < 140; i++) void'(stim.send_write(64 + i % 16, 512));
    stim.auto_posts(0, 70, 512, 4096);
    stim.auto_posts(1, 70, 512, 4096);
    takes = 0;
    stop = cycle + 20000;
    while (!stream_idle() && cycle < stop) begin
      int stalled;
      stalled = 0;
      while (stalled < 40 && !stream_idle() && cycle < stop) begin
        wait_cycles(1);
        stalled = (rx_offering && rx_tready !== 1'b1) ? stalled + 1 : 0;
      end
      sq_allow = 1;
      while (sq_allow != 0 && cycle < stop) wait_cycles(1);
      takes++;
    end
    sq_allow = -1;
    $display("bench: %0d single takes from a full staging of writes", takes);
    if (takes < 70) fail($sformatf("only %0d single takes from a full staging of writes", takes));
    wait_idle();
  endtask

  // In each round the controller holds sq_ready low while two reads and two writes of one
  // connection are staged, then raises it for three cycles starting seven cycles after the last
  // beat of one more write capsule. The third ready meets an idle port, and sq_ready falls as
  // the next entry is offered, in the cycle where that last write's TTAG is decided. The
  // delay only places the fall there, and the specification allows sq_ready to move at any time.
  // The writes wait behind grants held open on three connections, so their TTAGs all differ,
  // and every entry must leave with its own.
  task automatic ready_bursts_after_write();
    bit [127:0] held [3];
    for (int i = 0; i < 3; i++) begin
      stim.config_conn(80 + 2 * i, 15, 0, 0);
      peer_manual[80 + 2 * i] = 1;
    end
    stim.config_send();
    for (int i = 0; i < 3; i++) begin
      stim.post_buffer(0, 64);
      void'(stim.send_write(80 + 2 * i, 64));
    end
    for (int i = 0; i < 3; i++) wait_r2t(held[i]);
    capsule_end_log.delete();
    measure_capsules = 1;
    for (int k = 0; k < 64; k++) begin
      ntrx_transfer t;
      int conn;
      longint stop;
      conn = 80 + 2 * (k % 3);
      sq_hold = 1;
      t = new(conn);
      t.add_capsule(ntrx_transfer::make_entry(8'h02, stim.new_cccid(), 4096, $urandom), 0, no_fix());
      t.add_capsule(ntrx_transfer::make_entry(8'h02, stim.new_cccid(), 4096, $urandom), 0, no_fix());
      t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 64, $urandom), 0, no_fix());
      t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 64, $urandom), 0, no_fix());
      stim.raw_queue.push_back(t);
      stop = cycle + 1000;
      while (capsule_end_log.size() < 5 * k + 4 && cycle < stop) wait_cycles(1);
      wait_cycles(40);
      t = new(conn);
      t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 64, $urandom), 0, no_fix());
      stim.raw_queue.push_back(t);
      while (capsule_end_log.size() < 5 * k + 5 && cycle < stop) wait_cycles(1);
      if (capsule_end_log.size() < 5 * k + 5) begin
        fail($sformatf("round %0d of the sq_ready bursts: capsules not taken", k));
        break;
      end
      sq_plan = '{1, 1, 1};
      sq_plan_start = capsule_end_log[5 * k + 4] + 7;
      wait_cycles(40);
      sq_hold = 0;
      while (model.sq_expect.size() > 0 && cycle < stop) wait_cycles(1);
    end
    measure_capsules = 0;
    sq_plan.delete();
    for (int i = 0; i < 3; i++) begin
      peer_manual[80 + 2 * i] = 0;
      stim.peer_answer(held[i]);
    end
    stim.auto_posts(0, 192, 64, 4096);
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // SMALL AND SPLIT PDUS
  // ------------------------------------------------------------------
  // G6: PDUs of one 64-byte grant with 8 data bytes each fill one beat apiece, so their headers
  // end in consecutive beats, at the start of the grant, at its end or all through it. The grant
  // before it, of the same command, gets an error response, which must not carry over into this
  // grant's record.
  task automatic pdus_a_beat_apart(int conn, int variant);
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned seed;
    int unsigned base;
    ntrx_transfer t;
    open_manual(conn, 0, 0);
    bresp_fail_r2to[conn] = 0;
    stim.post_buffer(conn & 1, 64);
    stim.post_buffer(conn & 1, 64);
    cccid = stim.send_write(conn, 128);
    wait_r2t(r);
    stim.peer_answer(r);
    wait_r2t(r);
    ttag = r[47:32];
    base = r[79:48];
    seed = command_seed(conn, cccid);
    t = new(conn);
    case (variant)
      0: begin
        t.add_h2cdata(cccid, ttag, base, 8, seed, 0, 0, 0, 0, no_fix());
        t.add_h2cdata(cccid, ttag, base + 8, 8, seed, 0, 0, 0, 0, no_fix());
        t.add_h2cdata(cccid, ttag, base + 16, 48, seed, 0, 0, 1, 0, no_fix(), 1);
      end
      1: begin
        t.add_h2cdata(cccid, ttag, base, 48, seed, 0, 0, 0, 0, no_fix());
        t.add_h2cdata(cccid, ttag, base + 48, 8, seed, 0, 0, 0, 0, no_fix());
        t.add_h2cdata(cccid, ttag, base + 56, 8, seed, 0, 0, 1, 0, no_fix(), 1);
      end
      default: begin
        for (int k = 0; k < 8; k++) begin
          t.add_h2cdata(cccid, ttag, base + 8 * k, 8, seed, 0, 0, k == 7, 0, no_fix(), k == 7);
        end
      end
    endcase
    send_raw(t);
    bresp_fail_r2to[conn] = -1;
    peer_manual[conn] = 0;
  endtask

  // A grant on a page-aligned buffer whose first burst gets SLVERR, answered in one transfer by
  // an 8-byte PDU that stays inside the first host beat, a PDU that ends in a partial beat and
  // a PDU that goes on in that beat. The error must reach the grant's record however the later
  // PDUs merge into the beats that the earlier ones left partial.
  task automatic error_before_merge(int conn, int unsigned middle, int unsigned last);
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned seed;
    int unsigned total;
    ntrx_transfer t;
    total = 8 + middle + last;
    open_manual(conn, 0, 0);
    stim.misalign_mode = 0;
    stim.post_buffer(conn & 1, total);
    stim.misalign_mode = 1;
    cccid = stim.send_write(conn, total);
    wait_r2t(r);
    ttag = r[47:32];
    seed = command_seed(conn, cccid);
    bresp_fail_r2to[conn] = 0;
    t = new(conn);
    t.add_h2cdata(cccid, ttag, 0, 8, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, 8, middle, seed, 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, 8 + middle, last, seed, 0, 0, 1, 0, no_fix(), 1);
    send_raw(t);
    bresp_fail_r2to[conn] = -1;
    peer_manual[conn] = 0;
  endtask

  task automatic test_small_split();
    ntrx_transfer t;
    max_cycles = 80000;
    power_on();

    // G6, then grants whose first burst fails with later PDUs merging into partial beats
    for (int variant = 0; variant < 3; variant++) pdus_a_beat_apart(41 + 2 * variant, variant);
    for (int k = 0; k < 8; k++) error_before_merge(55 + k, 100 + 80 * (k / 2), k % 2 == 0 ? 8 : 40);

    // control PDUs of 25 to 31 bytes, so that the capsule behind each starts in the last lanes
    // of a beat and its common header straddles into the next one
    stim.config_conn(50, 15, 0, 0);
    stim.config_send();
    for (int extra = 1; extra < 8; extra++) begin
      t = new(50);
      t.add_termreq($urandom, extra);
      t.add_capsule(ntrx_transfer::make_entry(8'h02, stim.new_cccid(), 4096, $urandom), 0, no_fix());
      t.add_capsule(ntrx_transfer::make_entry(8'h00, stim.new_cccid(), 0, $urandom), 0, no_fix());
      stim.raw_queue.push_back(t);
    end
    wait_idle();

    // 256 KB command, its last grant one byte long at R2TO 2^18 - 1
    stim.config_conn(40, 15, 1, 1);
    stim.config_register('h100, 0);
    stim.config_send();
    stim.peer_pdu_min = 8192;
    stim.peer_pdu_max = 65536;
    stim.post_buffer(0, 245759);
    stim.post_buffer(0, 16384);
    stim.post_buffer(0, 4096);
    void'(stim.send_write(40, 256 * 1024));
    wait_idle();

    // many small PDUs, packed and padded, on full rings posted at full rate
    stim.config_register('h100, 2);
    stim.config_send();
    desc_follow = 0;
    stim.misalign_mode = 1;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 290; i++) stim.post_buffer(r, $urandom_range(3, 0) == 0 ? $urandom_range(64, 1)
                                                                           : $urandom_range(16384, 1));
    end
    stim.peer_pdu_min = 1;
    stim.peer_pdu_max = 300;
    stim.peer_pad_pct = 20;
    stim.rx_pack_max = 6;
    rx_gap_pct = 15;
    stim.rx_random_order = 1;
    traffic(0, 24, 4, 1, 3000, 1, 16384);
    stim.auto_posts(0, 0, 1, 1);
    stim.auto_posts(1, 0, 1, 1);
    wait_idle();
    if ((model.ring_held_max[0] < RING_SLOTS && model.ring_held_max[1] < RING_SLOTS) || desc_blocked == 0) begin
      fail($sformatf("rings held at most %0d and %0d slots, posts blocked %0d cycles", model.ring_held_max[0],
                     model.ring_held_max[1], desc_blocked));
    end
  endtask

  // ------------------------------------------------------------------
  // CONFIGURATION
  // ------------------------------------------------------------------
  localparam int G3_BEATS = 8;    // beats past the receive skid before the hold reaches it

  // G4: BUDGET written below the units in use stops grants until the records bring them down
  task automatic budget_below_use();
    bit [127:0] r;
    int cccid;
    b_latency_min = 500;
    b_latency_max = 500;
    model.budget_strict = 1;
    stim.config_conn(0, 2, 0, 0);
    stim.config_send();
    peer_manual[0] = 1;
    for (int i = 0; i < 4; i++) stim.post_buffer(0, 16384);
    cccid = stim.send_write(0, 65536);
    wait_r2t(r);
    stim.peer_answer(r);
    wait_r2t(r);
    stim.config_conn(0, 1, 0, 0);
    stim.config_send();
    wait_stream();
    stim.peer_answer(r);
    for (int k = 0; k < 2; k++) begin
      wait_r2t(r, 4000);
      if (r == 0) break;
      if (r[111:80] != 16384) fail($sformatf("R2T after BUDGET 1 has R2TL %0d", r[111:80]));
      stim.peer_answer(r);
    end
    wait_idle();
    peer_manual[0] = 0;
    model.budget_strict = 0;
    b_latency_min = 64;
    b_latency_max = 64;
  endtask

  // G5: a write that finds ring 0 empty is granted once a buffer is posted
  task automatic grant_waits_for_buffer();
    bit [127:0] r;
    stim.config_conn(0, 2, 0, 0);
    stim.config_conn(2, 2, 0, 0);
    stim.config_send();
    if (model.ring[0].size() != 0) fail("ring 0 holds posted buffers ahead of G5");
    stim.post_buffer(0, 4096);
    void'(stim.send_write(2, 4096));
    wait_idle();
    peer_manual[0] = 1;
    void'(stim.send_write(0, 4096));
    wait_stream();
    wait_cycles(200);
    stim.post_buffer(0, 4096);
    wait_r2t(r, 300);
    stim.peer_answer(r);
    wait_idle();
    peer_manual[0] = 0;
  endtask

  // G9: connections 0 and 2 wait for budget, which records of one-beat grants return in
  // consecutive cycles, and then take the two posted buffers
  task automatic grants_a_cycle_apart();
    bit [127:0] r;
    bit [127:0] first [2];
    int cccid [2];
    ntrx_transfer t;
    model.budget_strict = 1;
    stim.config_conn(0, 1, 0, 0);
    stim.config_conn(2, 1, 0, 0);
    stim.config_send();
    peer_manual[0] = 1;
    peer_manual[2] = 1;
    stim.post_buffer(0, 8);
    stim.post_buffer(0, 8);
    cccid[0] = stim.send_write(0, 8);
    cccid[1] = stim.send_write(2, 8);
    void'(stim.send_write(0, 4096));
    void'(stim.send_write(2, 4096));
    for (int k = 0; k < 2; k++) begin
      wait_r2t(r);
      first[r[15:8] / 2] = r;
    end
    stim.post_buffer(0, 4096);
    stim.post_buffer(0, 4096);
    wait_cycles(50);
    if (r2t_seen.size() != 0) fail("R2T on connection 0 or 2 with its budget in use");
    for (int k = 0; k < 2; k++) begin
      t = new(2 * k);
      t.add_h2cdata(cccid[k], first[k][47:32], 0, 8, command_seed(2 * k, cccid[k]), 0, 0, 1, 0, no_fix(), 1);
      stim.raw_queue.push_back(t);
    end
    for (int k = 0; k < 2; k++) begin
      wait_r2t(r, 1000);
      stim.peer_answer(r);
    end
    wait_idle();
    peer_manual[0] = 0;
    peer_manual[2] = 0;
    model.budget_strict = 0;
  endtask

  // G3: a close and a reopen in one configuration transfer, just after the PDU that completes a
  // grant whose responses take 500 cycles. The reopen waits for the close record, and the
  // stream with it, so that of the write capsule and the eight read capsules behind it only the
  // beats already inside the front end may be taken before the grant's record. The new write
  // then has the whole budget.
  task automatic reopen_before_close_record();
    bit [127:0] r;
    int cccid;
    int second;
    int records;
    longint stop;
    ntrx_transfer t;
    b_latency_min = 500;
    b_latency_max = 500;
    model.budget_strict = 1;
    stim.config_conn(0, 2, 0, 0);
    stim.config_conn(4, 2, 0, 0);
    stim.config_send();
    peer_manual[0] = 1;
    stim.post_buffer(0, 4096);
    cccid = stim.send_write(0, 2048);
    wait_r2t(r);
    records = conn_records[0];
    t = new(0);
    t.add_h2cdata(cccid, r[47:32], 0, 2048, command_seed(0, cccid), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    t = new(0, 1);
    t.add_register(0, 0);
    t.add_register(0, 2);
    stim.raw_queue.push_back(t);
    second = stim.new_cccid();
    t = new(0);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, second, 32768, $urandom), 0, no_fix());
    stim.raw_queue.push_back(t);
    for (int i = 0; i < 8; i++) begin
      t = new(4);
      t.add_capsule(ntrx_transfer::make_entry(8'h02, stim.new_cccid(), 4096, $urandom), 0, no_fix());
      stim.raw_queue.push_back(t);
    end
    stop = cycle + 2000;
    while (conn_records[0] == records && cycle < stop) wait_cycles(1);
    $display("bench: G3 took %0d beats behind the reopen before the completed grant's record", rx_beats - rx_config_mark);
    if (rx_beats - rx_config_mark > G3_BEATS) begin
      fail($sformatf("G3: %0d beats taken behind the reopen before the completed grant's record", rx_beats - rx_config_mark));
    end
    stim.post_buffer(0, 32768);
    wait_r2t(r, 2000);
    if (r[31:16] != second || r[111:80] != 32768) begin
      fail($sformatf("G3: R2T after the reopen has CCCID %0d R2TL %0d, expected %0d and 32768", r[31:16], r[111:80],
                     second));
    end
    stim.peer_answer(r);
    wait_idle();
    peer_manual[0] = 0;
    model.budget_strict = 0;
    b_latency_min = 64;
    b_latency_max = 64;
  endtask

  // CLOSE CASES OF THE MESSAGE MODEL
  // A block of the model is 8 KB here: writes are 32 KB, buffers 16 KB and PDUs 8 KB, so that
  // with BUDGET 1 every write takes two grants and each grant the whole budget. Connection 0 is
  // watched, and every wait is bounded so that a hung engine fails the case.
  localparam int unsigned CASE_WRITE  = 32768;
  localparam int unsigned CASE_BUFFER = 16384;
  localparam int unsigned CASE_PDU    = 8192;
  localparam int CASE_STALL      = 3000;    // longest wait for a record, an R2T or an idle bench
  localparam int CASE_REOPEN_R2T = 64;      // capsule of a reopened connection to its first R2T
  localparam int CASE_RETURN_DUE = 100;     // a held budget return leaves by 64 cycles of age
  localparam int CASE_WITHHELD   = 1 << 30; // write response latency that outlasts any run

  function automatic string words(string list [$]);
    string text;
    text = "";
    foreach (list[i]) text = {text, i > 0 ? "; " : "", list[i]};
    return text;
  endfunction

  function automatic bit logged(string word);
    foreach (watch_log[i]) begin
      if (watch_log[i] == word) return 1;
    end
    return 0;
  endfunction

  task automatic wait_word(string name, string word, int limit = CASE_STALL);
    longint stop;
    stop = cycle + limit;
    while (!logged(word) && cycle < stop) wait_cycles(1);
    if (!logged(word)) begin
      fail($sformatf("%s: stalled, no \"%s\" on conn %0d within %0d cycles (so far: %s)", name, word, watch_conn,
                     limit, words(watch_log)));
    end
  endtask

  function automatic void check_log(string name, string expected [$]);
    if (words(watch_log) != words(expected)) begin
      fail($sformatf("%s: conn %0d sent \"%s\", expected \"%s\"", name, watch_conn, words(watch_log), words(expected)));
    end
  endfunction

  // Answers every R2T of the manual connections until the bench is idle
  task automatic answer_until_done(string name, int limit = CASE_STALL);
    longint stop;
    stop = cycle + limit;
    while ((r2t_seen.size() > 0 || !bench_idle()) && cycle < stop) begin
      if (r2t_seen.size() > 0) stim.peer_answer(r2t_seen.pop_front());
      wait_cycles(1);
    end
    if (!bench_idle()) begin
      fail($sformatf("%s: stalled, %0d items of work left after %0d cycles", name, model.outstanding_work(), limit));
    end
  endtask

  // Connections 0 and 1 open with BUDGET 1 and empty rings
  task automatic close_case_start(string name);
    if (model.ring[0].size() != 0 || model.ring[1].size() != 0) begin
      fail($sformatf("%s: rings hold %0d and %0d posted buffers at the start", name, model.ring[0].size(),
                     model.ring[1].size()));
    end
    stim.config_conn(0, 1, 0, 0);
    stim.config_conn(1, 1, 0, 0);
    stim.config_send();
    wait_stream();
    watch_conn = 0;
    watch_log.delete();
  endtask

  // The PDUs of grant r in one transfer
  function automatic ntrx_transfer grant_data(bit [127:0] r);
    ntrx_transfer t;
    int conn;
    int cccid;
    conn = r[15:8];
    cccid = r[31:16];
    t = new(conn);
    for (int unsigned offset = 0; offset < r[111:80]; offset += CASE_PDU) begin
      bit ends;
      ends = offset + CASE_PDU >= r[111:80];
      t.add_h2cdata(cccid, r[47:32], r[79:48] + offset, ends ? r[111:80] - offset : CASE_PDU,
                    command_seed(conn, cccid), 0, 0, ends, 0, no_fix(), ends);
    end
    return t;
  endfunction

  function automatic ntrx_transfer write_capsule(int conn, output int cccid);
    ntrx_transfer t;
    cccid = stim.new_cccid();
    t = new(conn);
    t.add_capsule(ntrx_transfer::make_entry(8'h01, cccid, CASE_WRITE, $urandom), 0, no_fix());
    return t;
  endfunction

  // BUDGET 0, or BUDGET 0 and BUDGET 1 in one configuration transfer. As a bad input,
  // +withhold_b=N withholds every host write response from the N-th of them on, which hangs
  // the engine.
  int close_transfers;

  function automatic ntrx_transfer close_transfer(int conn, bit reopen);
    ntrx_transfer t;
    int withhold;
    close_transfers++;
    if ($value$plusargs("withhold_b=%d", withhold) && close_transfers >= withhold) begin
      b_latency_min = CASE_WITHHELD;
      b_latency_max = CASE_WITHHELD;
    end
    t = new(0, 1);
    t.add_register(conn, 0);
    if (reopen) t.add_register(conn, 1);
    stim.bench_budget[conn] = reopen ? 1 : 0;
    return t;
  endfunction

  // Reopen behind the close: A's grant completes just ahead of a close and reopen, and its
  // record comes 200 cycles later, while the data of C's grant waits in the stream behind the
  // reopen. Then the same close and reopen of the idle connection.
  task automatic reopen_behind_close();
    string name;
    bit [127:0] r;
    bit [127:0] grant_a;
    bit [127:0] grant_c;
    int a;
    int b;
    int c;
    int d;
    int records;
    int r2ts;
    name = "reopen behind the close";
    b_latency_min = 200;
    b_latency_max = 200;
    close_case_start(name);
    records = conn_records[1];
    r2ts = conn_r2ts[1];
    a = stim.send_write(0, CASE_WRITE);
    c = stim.send_write(1, CASE_WRITE);
    stim.post_buffer(0, CASE_BUFFER);
    stim.post_buffer(1, CASE_BUFFER);
    for (int k = 0; k < 2; k++) begin
      wait_r2t(r);
      if (r[15:8] == 0) grant_a = r;
      else grant_c = r;
    end

    stim.raw_queue.push_back(grant_data(grant_a));
    stim.raw_queue.push_back(close_transfer(0, 1));
    stim.raw_queue.push_back(write_capsule(0, b));
    stim.raw_queue.push_back(grant_data(grant_c));
    stim.post_buffer(0, CASE_BUFFER);
    wait_word(name, "close");
    if (rx_beats - rx_config_mark > G3_BEATS) begin
      fail($sformatf("%s: %0d beats taken behind the reopen before the close record", name, rx_beats - rx_config_mark));
    end
    stim.post_buffer(0, CASE_BUFFER);
    stim.post_buffer(1, CASE_BUFFER);
    answer_until_done(name);
    check_log(name, '{r2t_word(0, a, 0, CASE_BUFFER), record_word(ST_PLACED, a, 0, 0), record_word(ST_CLOSED, a, 1, 0),
                      "close", r2t_word(0, b, 0, CASE_BUFFER), record_word(ST_PLACED, b, 0, 0),
                      r2t_word(0, b, CASE_BUFFER, CASE_BUFFER), record_word(ST_PLACED, b, 1, 0)});
    if (conn_r2ts[1] - r2ts != 2 || conn_records[1] - records != 2) begin
      fail($sformatf("%s: C on conn 1 got %0d R2Ts and %0d records, expected 2 of each", name, conn_r2ts[1] - r2ts,
                     conn_records[1] - records));
    end

    // idle connection
    b_latency_min = 64;
    b_latency_max = 64;
    watch_log.delete();
    stim.raw_queue.push_back(close_transfer(0, 1));
    stim.raw_queue.push_back(write_capsule(0, d));
    stim.post_buffer(0, CASE_BUFFER);
    stim.post_buffer(0, CASE_BUFFER);
    wait_word(name, "close", 1000);
    answer_until_done(name);
    check_log(name, '{"close", r2t_word(0, d, 0, CASE_BUFFER), record_word(ST_PLACED, d, 0, 0),
                      r2t_word(0, d, CASE_BUFFER, CASE_BUFFER), record_word(ST_PLACED, d, 1, 0)});
  endtask

  // Reopen during the close: A waits for a buffer when a close and a reopen come back to back,
  // and a buffer is posted as soon as they are taken. B must get it only after the close record.
  // A unit that an earlier grant on connection 0 returns may still wait in the engine's return
  // table, and A would then wait for budget instead. A's write is therefore sent only once such
  // a return has left, and the close only once A's sq entry is out, when A has found the ring
  // empty.
  task automatic reopen_during_close();
    string name;
    bit [127:0] r;
    int a;
    int b;
    longint mark;
    longint stop;
    name = "reopen during the close";
    close_case_start(name);
    wait_cycles(CASE_RETURN_DUE);
    a = stim.send_write(0, CASE_WRITE);
    wait_stream();
    stop = cycle + CASE_STALL;
    while (model.sq_expect.size() > 0 && cycle < stop) wait_cycles(1);
    if (model.sq_expect.size() > 0) fail($sformatf("%s: sq entry of A missing after %0d cycles", name, CASE_STALL));
    mark = rx_config_mark;
    stim.raw_queue.push_back(close_transfer(0, 1));
    stim.raw_queue.push_back(write_capsule(0, b));
    stop = cycle + 100;
    while (rx_config_mark == mark && cycle < stop) wait_cycles(1);
    stim.post_buffer(0, CASE_BUFFER);
    wait_word(name, r2t_word(0, b, 0, CASE_BUFFER));
    wait_r2t(r);
    stim.peer_answer(r);
    stim.post_buffer(0, CASE_BUFFER);
    answer_until_done(name);
    check_log(name, '{record_word(ST_CLOSED, a, 1, 0), "close", r2t_word(0, b, 0, CASE_BUFFER),
                      record_word(ST_PLACED, b, 0, 0), r2t_word(0, b, CASE_BUFFER, CASE_BUFFER),
                      record_word(ST_PLACED, b, 1, 0)});
  endtask

  // Budget return at the close: BUDGET 0 follows the PDUs that complete A's first grant by gap
  // idle cycles, close to its record. The unit that record returns must not reach the
  // connection once it is reopened, where it would stop grants or let a second one run.
  task automatic budget_return_at_close(int gap);
    string name;
    bit [127:0] r;
    ntrx_transfer t;
    int a;
    int again;
    longint start;
    name = $sformatf("budget return at the close, gap %0d", gap);
    b_latency_min = 4;
    b_latency_max = 4;
    close_case_start(name);
    stim.post_buffer(0, CASE_BUFFER);
    a = stim.send_write(0, CASE_WRITE);
    wait_r2t(r);
    stim.raw_queue.push_back(grant_data(r));
    t = close_transfer(0, 0);
    t.gap_before = gap;
    stim.raw_queue.push_back(t);
    wait_word(name, "close");
    check_log(name, '{r2t_word(0, a, 0, CASE_BUFFER), record_word(ST_PLACED, a, 0, 0), record_word(ST_CLOSED, a, 1, 0),
                      "close"});

    watch_log.delete();
    stim.config_conn(0, 1, 0, 0);
    stim.config_send();
    stim.raw_queue.push_back(write_capsule(0, again));
    stim.post_buffer(0, CASE_BUFFER);
    stim.post_buffer(0, CASE_BUFFER);
    wait_stream();
    start = cycle;
    wait_word(name, r2t_word(0, again, 0, CASE_BUFFER), CASE_REOPEN_R2T);
    if (logged(r2t_word(0, again, 0, CASE_BUFFER))) begin
      $display("bench: %s, first R2T after the reopen in %0d cycles", name, cycle - start);
    end
    answer_until_done(name);
    check_log(name, '{r2t_word(0, again, 0, CASE_BUFFER), record_word(ST_PLACED, again, 0, 0),
                      r2t_word(0, again, CASE_BUFFER, CASE_BUFFER), record_word(ST_PLACED, again, 1, 0)});
  endtask

  // Walk of two writes: a close with two writes listed and no grant. Then 512 writes must each
  // find a TTAG, which they do only if the walk freed both. They go to eight connections of
  // ring 1 in turn, because appends to one list come only every 13 cycles.
  // With +held_ttag a write of connection 17 takes a TTAG ahead of them and keeps it, as a
  // TTAG that the walk failed to free would, which is a bad input.
  task automatic walk_of_two_writes();
    string name;
    int a;
    int b;
    int untagged;
    longint stop;
    name = "walk of two writes";
    close_case_start(name);
    a = stim.send_write(0, CASE_WRITE);
    b = stim.send_write(0, CASE_WRITE);
    wait_stream();
    stim.raw_queue.push_back(close_transfer(0, 0));
    wait_word(name, "close");
    check_log(name, '{record_word(ST_CLOSED, a, 1, 0), record_word(ST_CLOSED, b, 1, 0), "close"});

    for (int k = 0; k < 8; k++) stim.config_conn(1 + 2 * k, 15, 0, 0);
    if ($test$plusargs("held_ttag")) stim.config_conn(17, 1, 0, 0);
    stim.config_send();
    wait_stream();
    if ($test$plusargs("held_ttag")) begin
      void'(stim.send_write(17, 64));
      wait_stream();
    end
    untagged = model.count_untagged_full;
    stim.rx_pack_max = 1;
    for (int i = 0; i < TTAG_COUNT; i++) void'(stim.send_write(1 + 2 * (i % 8), 64));
    wait_stream();
    stop = cycle + CASE_STALL;
    while (model.sq_expect.size() > 0 && cycle < stop) wait_cycles(1);
    if (model.count_untagged_full != untagged) begin
      fail($sformatf("%s: %0d of 512 writes found the TTAG list empty", name,
                     model.count_untagged_full - untagged));
    end
    stim.rx_pack_max = 3;

    // their closes end all 512
    for (int k = 0; k < 8; k++) stim.config_conn(1 + 2 * k, 0, 0, 0);
    stim.config_send();
    answer_until_done(name);
  endtask

  // Every case, or only the one whose task is named
  task automatic model_close_cases(string only = "");
    longint start;
    model.budget_strict = 1;
    for (int c = 0; c < 2; c++) begin
      peer_manual[c] = 1;
      stim.peer_pdu_size[c] = CASE_PDU;
    end
    start = cycle;
    if (only inside {"", "reopen_behind_close"}) begin
      reopen_behind_close();
      $display("bench: reopen behind the close took %0d cycles", cycle - start);
    end
    start = cycle;
    if (only inside {"", "reopen_during_close"}) begin
      reopen_during_close();
      $display("bench: reopen during the close took %0d cycles", cycle - start);
    end
    start = cycle;
    if (only inside {"", "budget_return_at_close"}) begin
      for (int gap = 0; gap <= 10; gap += 5) budget_return_at_close(gap);
      $display("bench: budget return at the close took %0d cycles", cycle - start);
    end
    start = cycle;
    if (only inside {"", "walk_of_two_writes"}) begin
      walk_of_two_writes();
      $display("bench: walk of two writes took %0d cycles", cycle - start);
    end
    for (int c = 0; c < 2; c++) begin
      peer_manual[c] = 0;
      stim.peer_pdu_size[c] = 0;
    end
    watch_conn = -1;
    model.budget_strict = 0;
    b_latency_min = 64;
    b_latency_max = 64;
  endtask

  // A buffer posted into an empty ring gives the next grant its own length, whatever the
  // buffer before it held. The write is longer than the buffer, so R2TL shows the length.
  task automatic buffer_after_empty_ring();
    bit [127:0] r;
    for (int ring = 0; ring < 2; ring++) begin
      int conn;
      conn = 10 + ring;
      if (model.ring[ring].size() != 0) begin
        fail($sformatf("ring %0d holds posted buffers ahead of the empty-ring case", ring));
      end
      stim.config_conn(conn, 15, 0, 0);
      stim.config_send();
      stim.post_buffer(ring, 16384);
      void'(stim.send_write(conn, 16384));
      wait_idle();
      peer_manual[conn] = 1;
      void'(stim.send_write(conn, 12000));
      wait_stream();
      wait_cycles(50);
      stim.post_buffer(ring, 3000);
      wait_r2t(r, 300);
      stim.peer_answer(r);
      stim.post_buffer(ring, 16384);
      wait_r2t(r, 300);
      stim.peer_answer(r);
      wait_idle();
      peer_manual[conn] = 0;
    end
  endtask

  // Records of one connection that come a few cycles apart must each give back their budget.
  // Twelve 64-byte grants end their data long before their write responses, so their records
  // come close together. A BUDGET of 1 afterwards grants again only if every unit came back.
  task automatic returns_add_up();
    b_latency_min = 300;
    b_latency_max = 300;
    stim.config_conn(9, 15, 0, 0);
    stim.config_send();
    for (int i = 0; i < 12; i++) stim.post_buffer(1, 64);
    void'(stim.send_write(9, 768));
    wait_idle();
    b_latency_min = 4;
    b_latency_max = 40;
    stim.config_conn(9, 1, 0, 0);
    stim.config_send();
    stim.post_buffer(1, 4096);
    void'(stim.send_write(9, 4096));
    wait_idle(3000);
  endtask

  // A connection must keep its digest enables through writes to connections that share its low
  // address bits. Each round opens connection 16 * k + 7 for every k, half of them with both
  // digests, and writes one of the other half last. The second round swaps the halves.
  task automatic digest_enables_kept();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 16; k++) begin
        int high;
        bit on;
        high = round == 0 ? k : 15 - k;
        on = (high + round) % 2 == 0;
        stim.config_conn(16 * high + 7, 15, on, on);
      end
      stim.config_send();
      for (int high = 0; high < 16; high++) void'(stim.send_write(16 * high + 7, 2048));
      stim.auto_posts(1, 16, 2048, 4096);
      wait_idle();
      for (int high = 0; high < 16; high++) stim.config_conn(16 * high + 7, 0, 0, 0);
      stim.config_send();
      wait_stream();
    end
  endtask

  task automatic test_config();
    bit [127:0] r;
    int cccid;
    ntrx_transfer t;
    int values [4] = '{1, 3, 0, 48};
    int unsigned lengths [4] = '{20000, 20000, 200000, 200000};
    int buffers [4] = '{5, 2, 1, 2};
    max_cycles = 80000;
    power_on();

    // G4, G5 and G9 with write responses after 64 cycles, then buffer lengths, budget returns
    // and digest enables
    b_latency_min = 64;
    b_latency_max = 64;
    budget_below_use();
    grant_waits_for_buffer();
    grants_a_cycle_apart();
    reopen_before_close_record();
    model_close_cases();
    buffer_after_empty_ring();
    returns_add_up();
    digest_enables_kept();

    // MAX_R2TL, exact buffer counts on ring 1; 0 stands for 256 KB, as does a buffer length of 0
    for (int k = 0; k < 4; k++) begin
      stim.config_register('h100, values[k]);
      stim.config_conn(25 + 2 * k, 15, k & 1, 0);
      stim.config_send();
      for (int i = 0; i < buffers[k]; i++) stim.post_buffer(1, 262144);
      void'(stim.send_write(25 + 2 * k, lengths[k]));
      wait_idle();
    end

    // grants wait for budget and resume on records
    b_latency_min = 150;
    b_latency_max = 200;
    model.budget_strict = 1;
    stim.config_register('h100, 16);
    stim.config_conn(20, 1, 0, 0);
    stim.config_conn(22, 2, 1, 0);
    stim.config_send();
    for (int i = 0; i < 8; i++) stim.post_buffer(0, 20480);
    void'(stim.send_write(20, 65536));
    void'(stim.send_write(22, 65536));
    wait_idle();
    model.budget_strict = 0;

    // a larger limit on an open connection with grants under way
    stim.config_conn(21, 1, 0, 1);
    stim.config_send();
    void'(stim.send_write(21, 131072));
    stim.auto_posts(1, 8, 65536, 65536);
    wait_cycles(400);
    stim.config_conn(21, 6, 0, 1);
    stim.config_send();
    wait_idle();
    b_latency_min = 4;
    b_latency_max = 40;

    // writes to unused addresses and groups not fully kept do nothing
    stim.config_register('h100, 12);
    stim.config_conn(51, 15, 0, 0);
    stim.config_send();
    stim.config_register('h101, 1);
    stim.config_register('h1FF, 1);
    stim.config_register('h8100, 1);
    stim.config_send();
    t = new(0, 1);
    t.add_register(52, 15);
    t.add_register(51, 0);
    while (t.data.size() > 12) void'(t.data.pop_back());
    stim.cfg_queue.push_back(t);
    t = new(0, 1);
    t.add_register('h100, 2);
    void'(t.data.pop_back());
    stim.cfg_queue.push_back(t);
    stim.bench_budget[52] = 15;
    wait_stream();
    void'(stim.send_write(51, 70000));
    void'(stim.send_write(52, 70000));
    stim.auto_posts(0, 4, 65536, 65536);
    stim.auto_posts(1, 4, 65536, 65536);
    wait_idle();

    // close, use while closed, reopen with digests
    stim.config_conn(60, 15, 0, 0);
    stim.config_send();
    peer_manual[60] = 1;
    grant_on(60, 1024, cccid, r);
    stim.peer_answer(r);
    wait_idle();
    stim.config_conn(60, 0, 0, 0);
    stim.config_send();
    void'(stim.send_write(60, 1000));
    stim.send_other(60);
    t = new(60);
    t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(60, cccid), 0, 0, 1, 0, no_fix());
    stim.queue_pdu(60, t);
    wait_idle();
    stim.config_conn(60, 15, 1, 1);
    stim.config_send();
    peer_manual[60] = 0;
    void'(stim.send_write(60, 5000));
    stim.auto_posts(0, 2, 8192, 8192);
    wait_idle();

    // a configuration write acts before the PDU behind it
    stim.config_conn(61, 15, 0, 0);
    stim.config_send();
    wait_stream();
    stim.config_conn(61, 15, 1, 0);
    stim.config_send();
    void'(stim.send_write(61, 3000));
    stim.auto_posts(1, 2, 8192, 8192);
    wait_idle();
    stim.config_conn(61, 15, 0, 1);
    stim.config_send();
    stim.send_other(61);
    void'(stim.send_write(61, 3000));
    wait_idle();

    // every pair of digest enables
    traffic(70, 8, 3, 100, 9000);
    wait_idle();
  endtask

  // G3 and the close cases of the message model without the rest of the config run, for the
  // bad inputs. +close_case names the task of a single case to run.
  task automatic test_close_cases();
    string only;
    max_cycles = 40000;
    if (!$value$plusargs("close_case=%s", only)) only = "";
    if (!(only inside {"", "reopen_before_close_record", "reopen_behind_close", "reopen_during_close",
                       "budget_return_at_close", "walk_of_two_writes"})) begin
      fail($sformatf("unknown close case %s", only));
      return;
    end
    power_on();
    b_latency_min = 64;
    b_latency_max = 64;
    if (only inside {"", "reopen_before_close_record"}) reopen_before_close_record();
    if (only != "reopen_before_close_record") model_close_cases(only);
  endtask

  // ------------------------------------------------------------------
  // BUDGET WRITES BEHIND MARKERS
  // ------------------------------------------------------------------
  // Each round holds the responses of a 4 KB write on connection 1 and then sends one
  // configuration transfer that closes the even connections below 2 * closes. Between the
  // closes of the first half, pairs of BUDGET writes go to one odd connection each, so that
  // the second of a pair is held while the first passes the stages. Single BUDGET writes to
  // further odd connections follow the closes. The close markers go round as passes while the
  // BUDGET writes wait in the request skid with the stream held, and the skid probe checks how
  // many passes go ahead of each. With +r2t_writes, writes on even connections from 2 * closes
  // wait for buffers that are posted with the closes, and their R2Ts stay queued while r2t_ready
  // is held low, so that R2T room comes and goes as the markers enter and leave the stages.
  // With +faulty_headers, that many H2CData headers for no grant follow the closes on the
  // highest odd connections, so that each closes its connection and adds a marker.
  task automatic test_budget_wait();
    ntrx_transfer t;
    longint stop;
    int latency;
    int closes;
    int rounds;
    int pairs;
    int singles;
    int pair;
    int conn;
    int r2t_writes;
    int r2t_hold;
    int r2t_every;
    int faulty;
    if (!$value$plusargs("close_latency=%d", latency)) latency = 60;
    if (!$value$plusargs("closes=%d", closes)) closes = 96;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    if (!$value$plusargs("budget_pairs=%d", pairs)) pairs = 8;
    if (!$value$plusargs("budget_writes=%d", singles)) singles = 32;
    if (!$value$plusargs("r2t_writes=%d", r2t_writes)) r2t_writes = 0;
    if (!$value$plusargs("r2t_hold=%d", r2t_hold)) r2t_hold = 250;
    if (!$value$plusargs("r2t_every=%d", r2t_every)) r2t_every = 2;
    if (!$value$plusargs("faulty_headers=%d", faulty)) faulty = 0;
    max_cycles = 6000 + rounds * (1500 + 12 * latency + (r2t_writes > 0 ? r2t_hold : 0));
    power_on();
    for (int c = 0; c < 2 * closes || c < 2 * (pairs + singles) + 4; c++) stim.config_conn(c, 15, 0, 0);
    for (int i = 0; i < r2t_writes; i++) stim.config_conn(2 * (closes + i), 15, 0, 0);
    stim.config_send();
    wait_stream();
    b_latency_min = latency;
    b_latency_max = latency;

    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        for (int i = 0; i < closes; i++) stim.config_conn(2 * i, 15, 0, 0);
        for (int i = 0; i < faulty; i++) stim.config_conn(2 * closes - 1 - 2 * i, 15, 0, 0);
        stim.config_send();
        wait_stream();
      end
      // writes that wait for buffers
      if (r2t_writes > 0) begin
        for (int i = 0; i < r2t_writes; i++) void'(stim.send_write(2 * (closes + i), 4096));
        stop = cycle + 2000;
        while (stim.pdu_waiting > 0 && cycle < stop) @(negedge clk);
      end

      stim.post_buffer(1, 4096);
      void'(stim.send_write(1, 4096));
      stop = cycle + 2000;
      while (b_queue_burst.size() == 0 && cycle < stop) @(negedge clk);
      if (b_queue_burst.size() == 0) fail("no write response held ahead of the closes");

      t = new(0, 1);
      pair = 0;
      for (int i = 0; i < closes; i++) begin
        t.add_register(2 * i, 0);
        stim.bench_budget[2 * i] = 0;
        if (pair < pairs && (i + 1) % (closes / (2 * pairs)) == 0) begin
          conn = 3 + 2 * pair;
          t.add_register(conn, 8 + (round + pair) % 8);
          t.add_register(conn, 15 - (round + pair) % 8);
          stim.bench_budget[conn] = 15 - (round + pair) % 8;
          pair++;
        end
      end
      for (int i = 0; i < singles; i++) begin
        conn = 3 + 2 * (pairs + i);
        t.add_register(conn, 8 + (round + i) % 8);
        stim.bench_budget[conn] = 8 + (round + i) % 8;
      end
      stim.raw_queue.push_back(t);

      // H2CData headers with no grant, right behind the last BUDGET write
      for (int i = 0; i < faulty; i++) begin
        ntrx_transfer bad;
        bad = new(2 * closes - 1 - 2 * i);
        bad.add_h2cdata(1, 1, 0, 8, 1, 0, 0, 1, 0, no_fix());
        stim.raw_queue.push_back(bad);
      end

      // R2Ts held behind the markers
      if (r2t_writes > 0) begin
        r2t_ready_pct = 0;
        for (int i = 0; i < r2t_writes; i++) stim.post_buffer(0, 4096);
        wait_cycles(r2t_hold);
        r2t_ready_every = r2t_every;
      end
      wait_idle(20000);
      r2t_ready_pct = 100;
      r2t_ready_every = 0;
    end
    b_latency_min = 4;
    b_latency_max = 40;
    if (model.count_terms < faulty * rounds) begin
      fail($sformatf("budget_wait: %0d terminations for %0d faulty headers", model.count_terms, faulty * rounds));
    end

    // A run in which no pass went ahead of a waiting request while stage A had room for it
    // leaves the bound unchecked.
`ifdef NTRX_SKID_PROBE
    if (skid_budget_waits == 0 || skid_waits_passed_room == 0) begin
      fail($sformatf("budget_wait: %0d waits of BUDGET writes and %0d with a pass ahead while stage A had room",
                     skid_budget_waits, skid_waits_passed_room));
    end
`else
    if ($test$plusargs("stimulus_only")) begin
      $display("budget_wait: function only, the skid probe is not built in, so the bound is not checked");
    end else begin
      fail("budget_wait: the skid probe is not built in (NTRX_SKID_PROBE), so the bound was not checked");
    end
`endif
  endtask

  // ------------------------------------------------------------------
  // MEMORY BIST
  // ------------------------------------------------------------------
  task automatic bist_pass(bit fault);
    check_bist_result = 1;
    expect_bist_fail = fault;
    apply_reset(1, 0, 16, 1);
    wait_until_run();
    check_bist_result = 0;
    if (bist_done !== 1'b1 || bist_fail !== fault) begin
      fail($sformatf("after BIST bist_done %b bist_fail %b", bist_done, bist_fail));
    end
  endtask

  // With a fault the stuck bit is planted in each of the twelve macros in turn, the one named
  // by +fault first, each check alone having to raise bist_fail. The stuck value alternates,
  // so that reads of both backgrounds see a fault.
  task automatic test_bist(bit with_fault);
    string first;
    string macros [$];
    string all_macros [12] = '{"u_payload_ram0.u_macro", "u_payload_ram1.u_macro", "u_payload_ram2.u_macro",
                               "u_payload_ram3.u_macro", "u_capsule.g_macro[0].u_ram.u_macro",
                               "u_capsule.g_macro[1].u_ram.u_macro", "u_rings.g_macro[0].u_ram.u_macro",
                               "u_rings.g_macro[1].u_ram.u_macro", "u_scheduler.g_command[0].u_ram.u_macro",
                               "u_scheduler.g_command[1].u_ram.u_macro", "u_tracker.g_grant[0].u_ram.u_macro",
                               "u_tracker.g_grant[1].u_ram.u_macro"};
    max_cycles = with_fault ? 80000 : 40000;
    power_on();
    traffic(0, 4, 1, 100, 3000);
    wait_idle();

    if (with_fault) begin
      if (!$value$plusargs("fault=%s", first)) first = "u_payload_ram2.u_macro";
      macros.push_back(first);
      foreach (all_macros[i]) begin
        if (all_macros[i] != first) macros.push_back(all_macros[i]);
      end
      foreach (macros[k]) begin
        ntrx_sram_fault::instance_suffix = macros[k];
        ntrx_sram_fault::word = 17 + 3 * k;
        ntrx_sram_fault::bit_index = (5 + 7 * k) % 64;
        ntrx_sram_fault::stuck_value = k % 2 == 0;
        $display("bench: BIST with bit %0d of word %0d stuck at %0d in %s", ntrx_sram_fault::bit_index,
                 ntrx_sram_fault::word, ntrx_sram_fault::stuck_value, macros[k]);
        bist_pass(1);
      end
      ntrx_sram_fault::clear();
      apply_reset(1, 0, 16);
      wait_until_run();
    end else begin
      bist_pass(0);
    end

    // traffic after BIST, with bist_en moving outside reset
    traffic(10, 8, 2, 100, 8000);
    wait_cycles(100);
    bist_en = 1;
    wait_cycles(200);
    bist_en = 0;
    wait_idle();
    apply_reset(1, 0, 16);
    recover_and_check(30);
  endtask

  `include "ntrx_tb_r2t_rate.svh"
  `include "ntrx_tb_ttag.svh"
  `include "ntrx_tb_pdu_faults.svh"
  `include "ntrx_tb_tracker_order.svh"
  `include "ntrx_tb_short_latency.svh"
  `include "ntrx_tb_staging.svh"
  `include "ntrx_tb_capsule_rate.svh"
  `include "ntrx_tb_record_room.svh"
  `include "ntrx_tb_same_bank.svh"
  task automatic run_test();
    case (test)
      "workload":     test_workload();
      "rate_data":    test_rate_data();
      "rate_control": test_rate_control();
      "latency":      test_latency();
      "errors":       test_errors();
      "cut_data":     test_cut_data();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "small_split":  test_small_split();
      "config":       test_config();
      "close_cases":  test_close_cases();
      "budget_wait":  test_budget_wait();
      "tracker_order": test_tracker_order();
      "short_pdu_latency": test_short_pdu_latency();
      "write_capsules": test_write_capsules();
      "write_links":  test_write_links();
      "bist":         test_bist(0);
      "bist_fault":   test_bist(1);
      "ttag_record_held": test_ttag_record_held();
      "closed_pdu_fault": test_closed_pdu_fault();
      "framing_latency":  test_framing_latency();
      "dropped_long": test_dropped_long();
      "wc4_rate":     test_wc4_rate();
      "record_room":  test_record_room();
      "record_stress": test_record_stress();
      "same_bank":    test_same_bank();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask
