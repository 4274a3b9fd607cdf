  // ------------------------------------------------------------------
  // FAULTS OF THE PDU ITSELF
  // ------------------------------------------------------------------
  localparam int FAULT_SETTLE = 400;   // cycles from the last beat to the checks

  function automatic string terminations();
    string list [$];
    foreach (watch_log[i]) begin
      if (watch_log[i].substr(0, 10) == "termination") list.push_back(watch_log[i]);
    end
    return words(list);
  endfunction

  // Sends one transfer and checks the terminations of its connection and the count of entries
  // that leave on sq_.
  task automatic fault_case(string name, ntrx_transfer t, string expected [$], int entries);
    int taken;
    watch_conn = t.conn;
    watch_log.delete();
    for (int i = 0; i < FAULT_SETTLE && model.sq_expect.size() > 0; i++) wait_cycles(1);
    taken = sq_taken;
    stim.raw_queue.push_back(t);
    wait_stream();
    wait_cycles(FAULT_SETTLE);
    if (terminations() != words(expected)) begin
      fail($sformatf("%s: conn %0d sent \"%s\", expected \"%s\"", name, t.conn, terminations(), words(expected)));
    end
    if (sq_taken - taken != entries) begin
      fail($sformatf("%s: %0d entries left on sq_, expected %0d", name, sq_taken - taken, entries));
    end
    watch_conn = -1;
    wait_idle(2000);
  endtask

  function automatic string term_word(int cccid, int code);
    return r2t_word(1, cccid, 0, 0, code);
  endfunction

  task automatic test_closed_pdu_fault();
    ntrx_transfer t;
    pdu_fix_t fix;
    bit [127:0] r;
    int cccid;
    max_cycles = 30000;
    power_on();

    // closed since the reset, HDGST_EN 0: a header digest that is not enabled
    t = new(30);
    t.add_h2cdata('h50, 3, 0, 20, 1, 1, 0, 1, 0, no_fix());
    t.add_h2cdata('h51, 3, 20, 10, 1, 0, 0, 1, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'h52, 512, 1), 0, no_fix());
    fault_case("digest flag on a closed connection", t, '{term_word('h50, 7), term_word('h51, 7)}, 1);

    // closed with HDGST_EN 1: a wrong header digest
    stim.config_conn(31, 0, 1, 0);
    stim.config_send();
    wait_stream();
    fix = no_fix();
    fix.bad_hdgst = 1;
    t = new(31);
    t.add_h2cdata('h60, 3, 0, 20, 2, 1, 0, 1, 0, fix);
    t.add_h2cdata('h61, 3, 20, 10, 2, 1, 0, 1, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'h62, 512, 2), 1, no_fix());
    fault_case("header digest on a closed connection", t, '{term_word('h60, 7), term_word('h61, 7)}, 1);

    // closed: DATAL against PLEN
    fix = no_fix();
    fix.datal = 16;
    t = new(32);
    t.add_h2cdata('h70, 3, 0, 20, 3, 0, 0, 1, 0, fix);
    t.add_h2cdata('h71, 3, 20, 10, 3, 0, 0, 1, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'h72, 512, 3), 0, no_fix());
    fault_case("DATAL against PLEN on a closed connection", t, '{term_word('h70, 7), term_word('h71, 7)}, 1);

    // closing: a DATAO error closes the connection, and the digest flag behind it meets the close
    open_manual(33, 0, 0);
    grant_on(33, 2048, cccid, r);
    t = new(33);
    t.add_h2cdata(cccid, r[47:32], r[79:48] + 32, 64, command_seed(33, cccid), 0, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48], 64, command_seed(33, cccid), 1, 0, 0, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'h82, 512, 4), 0, no_fix());
    fault_case("digest flag on a closing connection", t, '{term_word(cccid, 5), term_word(cccid, 7)}, 1);

    // open: a wrong TTAG decides ahead of DATAL against PLEN, so the transfer goes on
    open_manual(34, 0, 0);
    grant_on(34, 2048, cccid, r);
    fix = no_fix();
    fix.datal = 60;
    t = new(34);
    t.add_h2cdata(cccid, 'h1FF ^ r[47:32], r[79:48], 64, command_seed(34, cccid), 0, 0, 0, 0, fix);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'h92, 512, 5), 0, no_fix());
    fault_case("TTAG ahead of DATAL against PLEN", t, '{term_word(cccid, 4)}, 1);

    // open: the digest flag stays fatal to the transfer
    open_manual(35, 0, 0);
    grant_on(35, 2048, cccid, r);
    t = new(35);
    t.add_h2cdata(cccid, r[47:32], r[79:48], 64, command_seed(35, cccid), 1, 0, 0, 0, no_fix());
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'hA2, 512, 6), 0, no_fix());
    fault_case("digest flag on an open connection", t, '{term_word(cccid, 8)}, 0);

    // closed: framing comes ahead of the closed check and drops the transfer
    fix = no_fix();
    fix.pdo = 16;
    t = new(36);
    t.add_h2cdata('hB0, 3, 0, 64, 7, 0, 0, 1, 0, fix);
    t.add_capsule(ntrx_transfer::make_entry(8'h02, 'hB2, 512, 7), 0, no_fix());
    fault_case("framing on a closed connection", t, '{term_word(0, 1)}, 0);
  endtask

  // ------------------------------------------------------------------
  // TERMINATION LATENCY
  // ------------------------------------------------------------------
  // The last PDU of a transfer fails one check, and its termination is timed like an R2T. A
  // PDU of the same grant goes ahead of it, so that the faulty header starts at the chosen lane
  // about ten beats later. Lane -1 sends the faulty PDU alone.
  typedef enum {FAULT_PDO, FAULT_HLEN, FAULT_PLEN, FAULT_PDO_PAST, FAULT_FLAGS, FAULT_HDGST, FAULT_TTAG,
                FAULT_DATAO, FAULT_RANGE, FAULT_DATAL, FAULT_CLOSED} fault_t;

  int    fault_cases;
  int    fault_worst;
  string fault_worst_case;

  task automatic fault_latency_case(int conn, fault_t fault, bit hd, int lane, int unsigned length);
    bit [127:0] r;
    int cccid;
    int ttag;
    int unsigned r2to;
    int unsigned first;
    int unsigned datao;
    int base_ttag;
    int timed;
    bit pdu_hd;
    pdu_fix_t fix;
    ntrx_transfer t;
    if (fault == FAULT_CLOSED) begin
      stim.config_conn(conn, 0, hd, 0);
      stim.config_send();
      wait_stream();
      wait_cycles(20);
      cccid = stim.new_cccid();
      ttag = 1;
      r2to = 0;
    end else begin
      open_manual(conn, hd, 0);
      grant_on(conn, 2048, cccid, r);
      wait_cycles(20);
      ttag = r[47:32];
      r2to = r[79:48];
    end
    base_ttag = ttag;
    first = lane < 0 ? 0 : 320 + ((lane - 24 - 4 * int'(hd)) % 32 + 32) % 32;
    datao = r2to + first;
    pdu_hd = hd;
    fix = no_fix();
    case (fault)
      FAULT_PDO:      fix.pdo = 16;
      FAULT_HLEN:     fix.hlen = 23;
      FAULT_PLEN:     fix.plen = 20;
      FAULT_PDO_PAST: fix.pdo = 255;
      FAULT_FLAGS:    pdu_hd = !hd;
      FAULT_HDGST:    fix.bad_hdgst = 1;
      FAULT_TTAG:     ttag ^= 'h1FF;
      FAULT_DATAO:    datao += 32;
      FAULT_RANGE:    length = 2048 - first + 32;
      FAULT_DATAL:    fix.datal = length - 4;
      default: ;
    endcase
    t = new(conn);
    if (lane >= 0) t.add_h2cdata(cccid, base_ttag, r2to, first, command_seed(conn, cccid), hd, 0, 0, 0, no_fix());
    t.add_h2cdata(cccid, ttag, datao, length, command_seed(conn, cccid), pdu_hd, 0, 1, 0, fix, 1);
    timed = latency_log.size();
    send_raw(t);
    fault_cases++;
    if (latency_log.size() == timed) begin
      fail($sformatf("conn %0d: %s at lane %0d, header digest %0d, %0d data bytes, was not timed", conn,
                     fault.name(), lane, hd, length));
    end else if (latency_log[timed] > fault_worst) begin
      fault_worst = latency_log[timed];
      fault_worst_case = $sformatf("%s at lane %0d, header digest %0d, %0d data bytes", fault.name(), lane, hd, length);
    end
  endtask

  // Every fault of an H2CData header that has a code of its own, with the bug's case first: a
  // lone PDU whose PDO lies inside the header. The framing faults run at every start lane, the
  // checks of codes 3 to 8 at a few.
  task automatic fault_latency();
    int conn;
    int lanes [$] = '{-1, 0, 5, 9, 20, 28, 31};
    conn = 160;
    fault_cases = 0;
    fault_worst = 0;
    fault_worst_case = "none";
    for (int length = 40; length <= 200; length += 80) fault_latency_case(conn++, FAULT_PDO, 0, -1, length);
    for (int hd = 0; hd < 2; hd++) begin
      for (int f = FAULT_PDO; f <= FAULT_PDO_PAST; f++) begin
        for (int lane = 0; lane < 32; lane++) begin
          fault_latency_case(conn, fault_t'(f), hd, lane, 40 + 5 * lane);
          conn = conn == 255 ? 160 : conn + 1;
        end
      end
      for (int f = FAULT_FLAGS; f <= FAULT_CLOSED; f++) begin
        if (f == FAULT_HDGST && hd == 0) continue;
        foreach (lanes[i]) begin
          fault_latency_case(conn, fault_t'(f), hd, lanes[i], 64);
          conn = conn == 255 ? 160 : conn + 1;
        end
      end
    end
    $display("bench: %0d faulty headers, worst termination %0d cycles after the last header beat (%s)", fault_cases,
             fault_worst, fault_worst_case);
  endtask

  task automatic test_framing_latency();
    max_cycles = 200000;
    power_on();
    b_latency_min = 64;
    b_latency_max = 64;
    stim.config_register('h100, 16);
    stim.config_send();
    latency_on = 1;
    fault_latency();
    latency_on = 0;
    if (latency_contended > 0) fail($sformatf("%0d faulty headers met contention", latency_contended));
    if (fault_worst > 7) begin
      fail($sformatf("termination %0d cycles after the last header beat, over 7 (%s)", fault_worst, fault_worst_case));
    end
  endtask
