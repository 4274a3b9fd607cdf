  // ------------------------------------------------------------------
  // ORDER IN THE GRANT PIPELINE
  // ------------------------------------------------------------------
  // Records of the watched connection, without its R2Ts and terminations
  function automatic string records_of_watch();
    string list [$];
    foreach (watch_log[i]) begin
      if (watch_log[i].substr(0, 2) != "R2T" && watch_log[i].substr(0, 10) != "termination") begin
        list.push_back(watch_log[i]);
      end
    end
    return words(list);
  endfunction

  function automatic ntrx_transfer capsule_of(int conn, int opcode, int cccid, int unsigned length, int gap);
    ntrx_transfer t;
    t = new(conn);
    t.add_capsule(ntrx_transfer::make_entry(opcode, cccid, length, $urandom), 0, no_fix());
    t.gap_before = gap;
    return t;
  endfunction

  // Close walk behind a link write: H is granted and N listed behind it. A1 and A2 are
  // appended just ahead of the PDU that completes H's grant, so that A1's link write to N meets
  // that PDU's lookup, which promotes N. The close then walks N, A1 and A2.
  // +append_gap sets the idle cycles between H's R2T and A1's capsule, +second_gap those
  // between A1's and A2's capsules, and +data_gap those between A2's capsule and H's PDU.
  // With +one_buffer N finds no buffer, so the lookup promotes it without a grant.
  // With +evict, writes on four other connections come between N and A1. N's data then
  // completes it, and the next R2T must be A1's, from a third buffer, before the close walks
  // A1 and A2.
  task automatic close_walk_link();
    string name;
    string expected;
    bit [127:0] r;
    ntrx_transfer t;
    int conn;
    int h;
    int n;
    int a1;
    int a2;
    int n_buffer;
    int a1_buffer;
    int append_gap;
    int second_gap;
    int data_gap;
    bit one_buffer;
    bit evict;
    conn = 30;
    if (!$value$plusargs("append_gap=%d", append_gap)) append_gap = 8;
    if (!$value$plusargs("second_gap=%d", second_gap)) second_gap = 3;
    if (!$value$plusargs("data_gap=%d", data_gap)) data_gap = 5;
    one_buffer = $test$plusargs("one_buffer");
    evict = $test$plusargs("evict");
    name = $sformatf("close walk link, gaps %0d, %0d and %0d", append_gap, second_gap, data_gap);
    if (one_buffer) name = {name, ", one buffer"};
    if (evict) name = {name, ", evicted"};
    stim.config_conn(conn, 15, 0, 0);
    // odd connections, whose ring 1 has no buffer until the end
    if (evict) for (int k = 0; k < 4; k++) stim.config_conn(33 + 2 * k, 15, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    wait_stream();
    stim.post_buffer(0, 4096);
    if (!one_buffer) stim.post_buffer(0, 4096);
    n_buffer = one_buffer ? 0 : stim.post_queue[0][stim.post_queue[0].size() - 1].id;
    wait_cycles(20);
    watch_conn = conn;
    watch_log.delete();

    h = stim.new_cccid();
    n = stim.new_cccid();
    a1 = stim.new_cccid();
    a2 = stim.new_cccid();
    stim.raw_queue.push_back(capsule_of(conn, 8'h01, h, 37, 0));
    stim.raw_queue.push_back(capsule_of(conn, 8'h01, n, 8, 7));
    wait_r2t(r);
    if (r[31:16] != h) fail($sformatf("%s: first R2T for CCCID %0d, expected %0d", name, r[31:16], h));

    if (evict) for (int k = 0; k < 4; k++) stim.raw_queue.push_back(capsule_of(33 + 2 * k, 8'h01, stim.new_cccid(), 8, 0));
    stim.raw_queue.push_back(capsule_of(conn, 8'h81, a1, 1, append_gap));
    stim.raw_queue.push_back(capsule_of(conn, 8'h01, a2, 16, second_gap));
    t = new(conn);
    t.add_h2cdata(h, r[47:32], 0, 37, command_seed(conn, h), 0, 0, 1, 0, no_fix(), 1);
    t.gap_before = data_gap;
    stim.raw_queue.push_back(t);
    if (one_buffer) begin
      wait_stream();
    end else begin
      wait_r2t(r);
      if (r[31:16] != n) fail($sformatf("%s: second R2T for CCCID %0d, expected %0d", name, r[31:16], n));
    end

    if (evict && !one_buffer) begin
      stim.post_buffer(0, 4096);
      a1_buffer = stim.post_queue[0][stim.post_queue[0].size() - 1].id;
      t = new(conn);
      t.add_h2cdata(n, r[47:32], 0, 8, command_seed(conn, n), 0, 0, 1, 0, no_fix(), 1);
      stim.raw_queue.push_back(t);
      wait_r2t(r);
      if (r[31:16] != a1) fail($sformatf("%s: third R2T for CCCID %0d, expected %0d", name, r[31:16], a1));
    end

    wait_cycles(14);
    t = new(0, 1);
    t.add_register(conn, 0);
    stim.bench_budget[conn] = 0;
    stim.raw_queue.push_back(t);
    wait_word(name, "close");
    if (evict && !one_buffer) begin
      expected = words('{record_word(ST_PLACED, h, 1, 0), record_word(ST_PLACED, n, 1, 0),
                         record_word(ST_CLOSED, a1, 1, a1_buffer), record_word(ST_CLOSED, a2, 1, 0), "close"});
    end else begin
      expected = words('{record_word(ST_PLACED, h, 1, 0), record_word(ST_CLOSED, n, 1, n_buffer),
                         record_word(ST_CLOSED, a1, 1, 0), record_word(ST_CLOSED, a2, 1, 0), "close"});
    end
    if (records_of_watch() != expected) begin
      fail($sformatf("%s: conn %0d recorded \"%s\", expected \"%s\"", name, conn, records_of_watch(), expected));
    end
    if (evict) for (int k = 0; k < 4; k++) stim.post_buffer(1, 4096);
    wait_idle(5000);
    peer_manual[conn] = 0;
    watch_conn = -1;
  endtask

  // Fatal error behind a BUDGET write: with cpl_ready low, the records of writes on
  // connections 40 to 47 fill the record queue and the requests that wait for its room fill the
  // request skid. A reopen of connection 100 then waits at its port when a framing error of
  // that connection arrives behind it. The reopen must enter first, and the error then closes
  // the connection, so that a later H2CData PDU gets code 7.
  // +fill_cycles sets the cycles from cpl_ready low to the configuration transfer, and
  // +error_gap the idle cycles between that transfer and the faulty PDU.
  task automatic fatal_after_budget();
    string name;
    ntrx_transfer t;
    pdu_fix_t fix;
    int conn;
    int fill_cycles;
    int error_gap;
    longint stop;
    conn = 100;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles)) fill_cycles = 300;
    if (!$value$plusargs("error_gap=%d", error_gap)) error_gap = 0;
    name = $sformatf("fatal after budget, fill %0d, error gap %0d", fill_cycles, error_gap);
    for (int c = 40; c < 48; c++) stim.config_conn(c, 15, 0, 0);
    stim.config_send();
    wait_stream();

    cpl_ready_pct = 0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 40; c < 48; c++) void'(stim.send_write(c, 512));
    end
    for (int k = 0; k < 16; k++) begin
      stim.post_buffer(0, 4096);
      stim.post_buffer(1, 4096);
    end
    wait_cycles(fill_cycles);

    watch_conn = conn;
    watch_log.delete();
    t = new(0, 1);
    t.add_register(conn, 4);
    stim.bench_budget[conn] = 4;
    stim.raw_queue.push_back(t);
    fix = no_fix();
    fix.hlen = 25;
    t = new(conn);
    t.add_h2cdata(16'h1234, 0, 0, 8, 1, 0, 0, 1, 0, fix);
    t.gap_before = error_gap;
    stim.raw_queue.push_back(t);
    stop = cycle + 2000;
    while ((stim.raw_queue.size() > 0 || rx_current == t) && cycle < stop) wait_cycles(1);
    wait_cycles(300);
    if (watch_log.size() > 0) begin
      fail($sformatf("%s: the reopen did not wait for the record queue, conn %0d sent \"%s\" before cpl_ready rose",
                     name, conn, words(watch_log)));
    end
    cpl_ready_pct = 100;
    wait_cycles(500);

    t = new(conn);
    t.add_h2cdata(16'h4321, 9, 0, 4, 1, 0, 0, 1, 0, no_fix());
    stim.raw_queue.push_back(t);
    wait_idle(5000);
    check_log(name, '{r2t_word(1, 0, 0, 0, ERR_FRAMING), "close", r2t_word(1, 16'h4321, 0, 0, ERR_CLOSED)});
    watch_conn = -1;
  endtask

  // Fatal error behind a reopen: a close and a reopen of connection 101 come in one
  // configuration transfer while its completed grant waits 500 cycles for its write response,
  // and a framing error of that connection follows right behind. The reopen waits for the close,
  // and the error must still close the reopened connection after it.
  task automatic fatal_behind_reopen();
    string name;
    bit [127:0] r;
    ntrx_transfer t;
    pdu_fix_t fix;
    int conn;
    int cccid;
    name = "fatal behind reopen";
    conn = 101;
    b_latency_min = 500;
    b_latency_max = 500;
    stim.config_conn(conn, 1, 0, 0);
    stim.config_send();
    peer_manual[conn] = 1;
    wait_stream();
    stim.post_buffer(1, 4096);
    cccid = stim.send_write(conn, 2048);
    wait_r2t(r);
    watch_conn = conn;
    watch_log.delete();

    t = new(conn);
    t.add_h2cdata(cccid, r[47:32], 0, 2048, command_seed(conn, cccid), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    t = new(0, 1);
    t.add_register(conn, 0);
    t.add_register(conn, 2);
    stim.bench_budget[conn] = 2;
    stim.raw_queue.push_back(t);
    fix = no_fix();
    fix.hlen = 25;
    t = new(conn);
    t.add_h2cdata(16'h1234, 0, 0, 8, 1, 0, 0, 1, 0, fix);
    stim.raw_queue.push_back(t);
    wait_stream();
    wait_cycles(1000);
    b_latency_min = 4;
    b_latency_max = 40;

    t = new(conn);
    t.add_h2cdata(16'h4321, 9, 0, 4, 1, 0, 0, 1, 0, no_fix());
    stim.raw_queue.push_back(t);
    wait_idle(5000);
    check_log(name, '{record_word(ST_PLACED, cccid, 1, 0), "close", r2t_word(1, 0, 0, 0, ERR_FRAMING), "close",
                      r2t_word(1, 16'h4321, 0, 0, ERR_CLOSED)});
    peer_manual[conn] = 0;
    watch_conn = -1;
  endtask

  task automatic test_tracker_order();
    string only;
    max_cycles = 30000;
    if (!$value$plusargs("order_case=%s", only)) only = "";
    power_on();
    if (only inside {"", "close_walk_link"}) close_walk_link();
    if (only inside {"", "fatal_after_budget"}) fatal_after_budget();
    if (only inside {"", "fatal_behind_reopen"}) fatal_behind_reopen();
  endtask
