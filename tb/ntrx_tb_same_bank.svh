// Writes whose new head shares a bank with the head they read, included into the test sequences.

  // ------------------------------------------------------------------
  // SAME-BANK PROMOTION
  // ------------------------------------------------------------------
  // A new write goes to the bank opposite its list's tail, and to the tail's own bank only
  // when the other free list is empty. Then a list's head and its next entry share a bank.
  // The run fills TTAG bank 1 with writes that wait without buffers on the odd connections (ring
  // 1 gets no buffer until the end), so that every later write of connection 20 takes bank 0.
  // Each round sends on connection 20 the write H1 and, once H1 is granted, the capsules of
  // the writes H2 and A and the H2CData PDU that completes H1, in that order on the stream,
  // with set gaps before A's capsule and before the PDU. A capsule reaches the grant pipeline
  // some cycles later than an H2CData header behind it, so in some rounds H2 is appended to H1
  // two cycles ahead of the PDU's lookup, the lookup promotes H2 (its entry written just
  // ahead), and A enters three cycles behind the lookup: A reads the head H1 on its way and
  // decides on the new head H2, in H1's bank, whose entry it rewrites with A's TTAG as tail.
  // The round checks on the ports that H1, H2 and A got TTAGs of bank 0, that the connection's
  // R2Ts and its records are H1's, H2's and A's in that order with their own lengths, and the
  // reference model checks every entry, R2T and record.
  //
  // The rounds take the gap pairs 0 to 5 for both gaps, then the three in one transfer with
  // pads of 0 to 28 bytes in steps of four; +bank_first and +bank_rounds pick a part of that
  // list. On the probe bench the run counts the cycles in which a write in stage C takes a new
  // head from the write stage over an entry of the same bank that it read, and fails unless
  // some round made one, since the run is there to make it happen.
  localparam int BANK_CONN = 20;
  localparam int BANK_H1_BYTES = 8;
  localparam int BANK_H2_BYTES = 37;
  localparam int BANK_A_BYTES = 16;

  bit     bank_watch;
  int     bank_tag_of [int];           // TTAG of each CCCID of connection 20 on sq_
  int     bank_tail [256];             // bank of each connection's newest write on sq_, -1 none
  int     bank_used [2];               // TTAGs of each bank held by writes on sq_

  always @(posedge clk) begin
    if (bank_watch && !finished && phase == PH_RUN) bank_sq_edge();
  end

  function automatic void bank_sq_edge();
    if (sq_valid === 1'b1 && sq_ready === 1'b1 && sq_kind === 2'd0 && sq_data[1:0] == 2'b01
        && sq_data[287:256] != 0) begin
      bank_tail[sq_conn] = sq_tag[0];
      bank_used[sq_tag[0]]++;
      if (sq_conn == BANK_CONN) bank_tag_of[sq_data[31:16]] = sq_tag;
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1 && cpl_data[20] && cpl_data[19:17] != ST_ENDED) begin
      bank_used[cpl_data[8]]--;
    end
  endfunction

  function automatic int bank_records();
    int count;
    count = 0;
    foreach (watch_log[i]) begin
      if (watch_log[i].substr(0, 2) != "R2T") count++;
    end
    return count;
  endfunction

  function automatic string r2ts_of_watch();
    string list [$];
    foreach (watch_log[i]) begin
      if (watch_log[i].substr(0, 2) == "R2T") list.push_back(watch_log[i]);
    end
    return words(list);
  endfunction

  task automatic bank_wait_entries(string name);
    longint stop;
    wait_stream();
    stop = cycle + CASE_STALL;
    while (model.sq_expect.size() > 0 && cycle < stop) wait_cycles(1);
    if (model.sq_expect.size() > 0) fail($sformatf("%s: %0d write entries not taken on sq_", name, model.sq_expect.size()));
  endtask

  // Fills bank o (1) until it holds no free TTAG while bank b (0) keeps at least
  // BANK_FREE_LEFT. A write goes on every odd connection first. Pairs of writes on connections
  // whose newest write is in bank o then take one TTAG of each bank and leave the tail where it
  // was. Single writes on connections whose newest write is in bank b then take one TTAG of
  // bank o each, until bank o is empty.
  localparam int BANK_FREE_LEFT = 8;

  task automatic bank_fill(output int b);
    int o;
    int pairs;
    int singles;
    int ends_o [$];
    int ends_b [$];
    for (int c = 1; c < 256; c += 2) void'(stim.send_write(c, 16));
    bank_wait_entries("first filler writes");
    o = 1;
    b = 0;
    for (int c = 1; c < 256; c += 2) begin
      if (bank_tail[c] == o) ends_o.push_back(c);
      else if (bank_tail[c] == b) ends_b.push_back(c);
    end
    singles = BANK_FREE_LEFT + 4 + (bank_used[b] > bank_used[o] ? bank_used[b] - bank_used[o] : 0);
    if (ends_o.size() == 0 || ends_b.size() < singles) begin
      fail($sformatf("same bank: filler writes end in bank %0d on %0d and in bank %0d on %0d connections",
                     o, ends_o.size(), b, ends_b.size()));
      return;
    end
    pairs = 256 - bank_used[o] - singles;
    for (int i = 0; i < pairs; i++) begin
      void'(stim.send_write(ends_o[i % ends_o.size()], 16));
      void'(stim.send_write(ends_o[i % ends_o.size()], 16));
    end
    bank_wait_entries("filler pairs");
    foreach (ends_b[i]) begin
      if (bank_used[o] >= 256) break;
      void'(stim.send_write(ends_b[i], 16));
      bank_wait_entries("filler writes into bank o");
    end
    $display("bench: same bank: bank %0d holds %0d TTAGs and bank %0d holds %0d after %0d filler pairs", o,
             bank_used[o], b, bank_used[b], pairs);
    if (bank_used[o] != 256 || bank_used[b] > 256 - BANK_FREE_LEFT) begin
      fail($sformatf("same bank: filler writes left %0d TTAGs of bank %0d and %0d of bank %0d free", 256 - bank_used[o],
                     o, 256 - bank_used[b], b));
    end
  endtask

  // One round: H1 granted, then H2's capsule, A's capsule after g2 idle cycles and H1's last
  // PDU after g1 more. With pack set the three come in one transfer, and H1's PDU has a pad of
  // g1 bytes.
  task automatic bank_round(int b, int g1, int g2, bit pack);
    string name;
    bit [127:0] r;
    ntrx_transfer t;
    ntrx_transfer pdu;
    ntrx_transfer a_capsule;
    int h1;
    int h2;
    int a;
    int ttag1;
    int takes;
    longint stop;
    string expected;
`ifdef NTRX_SKID_PROBE
    takes = same_bank_takes;
`endif
    name = pack ? $sformatf("same bank, packed with a pad of %0d", g1)
                : $sformatf("same bank, gaps %0d and %0d", g1, g2);
    for (int k = 0; k < 3; k++) stim.post_buffer(0, 4096);
    watch_conn = BANK_CONN;
    watch_log.delete();
    h1 = stim.new_cccid();
    h2 = stim.new_cccid();
    a = stim.new_cccid();
    stim.raw_queue.push_back(capsule_of(BANK_CONN, 8'h01, h1, BANK_H1_BYTES, 0));
    wait_r2t(r);
    if (r[31:16] != h1) fail($sformatf("%s: first R2T for CCCID %0d, expected %0d", name, r[31:16], h1));
    ttag1 = r[47:32];

    t = capsule_of(BANK_CONN, 8'h01, h2, BANK_H2_BYTES, 0);
    pdu = new(BANK_CONN);
    pdu.add_h2cdata(h1, ttag1, 0, BANK_H1_BYTES, command_seed(BANK_CONN, h1), 0, 0, 1, pack ? g1 : 0, no_fix(), 1);
    a_capsule = capsule_of(BANK_CONN, 8'h01, a, BANK_A_BYTES, 0);
    if (pack) begin
      // The pad of H1's PDU moves its header by whole bytes.
      t.append(a_capsule);
      t.append(pdu);
      stim.raw_queue.push_back(t);
    end else begin
      a_capsule.gap_before = g2;
      pdu.gap_before = g1;
      stim.raw_queue.push_back(t);
      stim.raw_queue.push_back(a_capsule);
      stim.raw_queue.push_back(pdu);
    end
    wait_r2t(r);
    if (r[31:16] != h2) fail($sformatf("%s: second R2T for CCCID %0d, expected %0d", name, r[31:16], h2));
    t = new(BANK_CONN);
    t.add_h2cdata(h2, r[47:32], 0, BANK_H2_BYTES, command_seed(BANK_CONN, h2), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    wait_r2t(r);
    if (r[31:16] != a) fail($sformatf("%s: third R2T for CCCID %0d, expected %0d", name, r[31:16], a));
    t = new(BANK_CONN);
    t.add_h2cdata(a, r[47:32], 0, BANK_A_BYTES, command_seed(BANK_CONN, a), 0, 0, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    stop = cycle + CASE_STALL;
    while (bank_records() < 3 && cycle < stop) wait_cycles(1);

    if (!bank_tag_of.exists(h2) || !bank_tag_of.exists(a)) begin
      fail($sformatf("%s: no sq entry of CCCID %0d or %0d", name, h2, a));
    end else if (ttag1 % 2 != b || bank_tag_of[h2] % 2 != b || bank_tag_of[a] % 2 != b) begin
      fail($sformatf("%s: TTAGs %0d, %0d and %0d are not all of bank %0d", name, ttag1, bank_tag_of[h2],
                     bank_tag_of[a], b));
    end
    expected = words('{r2t_word(0, h1, 0, BANK_H1_BYTES), r2t_word(0, h2, 0, BANK_H2_BYTES),
                       r2t_word(0, a, 0, BANK_A_BYTES)});
    if (r2ts_of_watch() != expected) begin
      fail($sformatf("%s: conn %0d sent R2Ts \"%s\", expected \"%s\"", name, BANK_CONN, r2ts_of_watch(), expected));
    end
    expected = words('{record_word(ST_PLACED, h1, 1, 0), record_word(ST_PLACED, h2, 1, 0),
                       record_word(ST_PLACED, a, 1, 0)});
    if (records_of_watch() != expected) begin
      fail($sformatf("%s: conn %0d recorded \"%s\", expected \"%s\"", name, BANK_CONN, records_of_watch(), expected));
    end
`ifdef NTRX_SKID_PROBE
    $display("bench: %s: %0d takes over an entry of the same bank", name, same_bank_takes - takes);
`endif
    watch_conn = -1;
  endtask

  task automatic test_same_bank();
    int b;
    int first;
    int rounds;
    int pairs [$][3];
    max_cycles = 200000;
    power_on();
    foreach (bank_tail[c]) bank_tail[c] = -1;
    bank_used = '{0, 0};
    bank_tag_of.delete();
    bank_watch = 1;
    stim.config_conn(BANK_CONN, 15, 0, 0);
    for (int c = 1; c < 256; c += 2) stim.config_conn(c, 15, 0, 0);
    stim.config_send();
    peer_manual[BANK_CONN] = 1;
    wait_stream();
    bank_fill(b);
    for (int g1 = 0; g1 < 6; g1++) begin
      for (int g2 = 0; g2 < 6; g2++) pairs.push_back('{g1, g2, 0});
    end
    for (int p = 0; p < 32; p += 4) pairs.push_back('{p, 0, 1});
    if (!$value$plusargs("bank_first=%d", first) || first < 0) first = 0;
    if (!$value$plusargs("bank_rounds=%d", rounds) || first + rounds > pairs.size()) rounds = pairs.size() - first;
    for (int i = first; i < first + rounds && model.errors == 0; i++) begin
      bank_round(b, pairs[i][0], pairs[i][1], pairs[i][2]);
    end
    peer_manual[BANK_CONN] = 0;
    stim.peer_pdu_min = 16;
    stim.peer_pdu_max = 64;
    stim.auto_posts(1, 512, 64, 64);
    wait_idle(60000);
    bank_watch = 0;
`ifdef NTRX_SKID_PROBE
    $display("bench: same bank: %0d writes took a new head over an entry of its bank that they read", same_bank_takes);
    if (same_bank_takes == 0) begin
      fail("same bank: no write took a new head over an entry of its bank that it read, the case must happen");
    end
`endif
  endtask
