  // ------------------------------------------------------------------
  // SHORT PDU LATENCY
  // ------------------------------------------------------------------
  // An H2CData PDU under 64 bytes completes a grant behind a longer PDU of the same grant in
  // its transfer. The longer PDU places the short one at the start lane, and keeps its own
  // header more than seven beats ahead, so that the case has the grant pipeline to itself.
  int short_cases;
  int short_over;
  int short_worst;
  string short_worst_layout;

  function automatic int unsigned short_lead_bytes(int lane, bit hd, bit dd);
    return 288 + lane - (hd ? 28 : 24) - (dd ? 4 : 0);
  endfunction

  function automatic string short_layout(int lane, int unsigned length, bit hd, bit dd, bit bad_datao);
    string outcome;
    outcome = bad_datao ? "DATAO one too high" : "completing";
    return $sformatf("lane %0d, %0d data bytes, HDGST %0d DDGST %0d, %s", lane, length, hd, dd, outcome);
  endfunction

  // Every case must give exactly one uncontended sample, or the sweep would miss its layout.
  function automatic void short_result(string layout, int samples, int contended);
    int delay;
    short_cases++;
    if (latency_contended != contended || latency_log.size() != samples + 1) begin
      fail($sformatf("short PDU at %s: no uncontended latency sample", layout));
      return;
    end
    delay = latency_log[latency_log.size() - 1];
    if (delay > 7) begin
      short_over++;
      if (short_over <= 8) $display("bench: short PDU at %s: %0d cycles, limit 7", layout, delay);
    end
    if (delay > short_worst) begin
      short_worst = delay;
      short_worst_layout = layout;
    end
  endfunction

  // One write on conn whose grants each take one posted buffer of a case's size, so the ring
  // must hold no other buffer. Each transfer ends the grant, and the next grant's R2T closes
  // the case. A 32-byte write behind it gives the last case its R2T.
  task automatic short_chain(int conn, bit hd, bit dd, int lanes [$], int lengths [$]);
    bit [127:0] r;
    int cccid;
    int ttag;
    int samples;
    int contended;
    int records;
    int unsigned seed;
    int unsigned sizes [$];
    int unsigned total;
    ntrx_transfer t;

    total = 0;
    foreach (lanes[i]) begin
      sizes.push_back(short_lead_bytes(lanes[i], hd, dd) + lengths[i]);
      total += sizes[i];
    end
    stim.config_conn(conn, 15, hd, dd);
    stim.config_send();
    peer_manual[conn] = 1;
    stim.post_buffer(conn & 1, sizes[0]);
    cccid = stim.send_write(conn, total);
    void'(stim.send_write(conn, 32));
    seed = command_seed(conn, cccid);
    wait_r2t(r);
    ttag = r[47:32];
    records = records_taken;

    foreach (sizes[i]) begin
      int unsigned lead;
      lead = short_lead_bytes(lanes[i], hd, dd);
      if (r[31:16] != cccid || r[111:80] != sizes[i]) begin
        fail($sformatf("short PDU chain on conn %0d: R2T for CCCID %0d R2TL %0d, expected %0d and %0d",
                       conn, r[31:16], r[111:80], cccid, sizes[i]));
        return;
      end
      stim.post_buffer(conn & 1, i + 1 < sizes.size() ? sizes[i + 1] : 4096);

      // the previous grant's record goes first
      for (int k = 0; k < 400 && records_taken < records + i; k++) wait_cycles(1);
      wait_cycles(4);

      samples = latency_log.size();
      contended = latency_contended;
      t = new(conn);
      t.add_h2cdata(cccid, ttag, r[79:48], lead, seed, hd, dd, 0, 0, no_fix());
      t.add_h2cdata(cccid, ttag, r[79:48] + lead, lengths[i], seed, hd, dd, 1, 0, no_fix(), 1);
      stim.raw_queue.push_back(t);
      wait_r2t(r);
      short_result(short_layout(lanes[i], lengths[i], hd, dd, 0), samples, contended);
    end
    r2t_seen.push_front(r);
    answer_until_idle();
    peer_manual[conn] = 0;
  endtask

  // The same layout with DATAO one too high in the short PDU, which ends in a termination of
  // code 5. The connection stays closed.
  task automatic short_termination(int conn, bit hd, bit dd, int lane, int unsigned length);
    bit [127:0] r;
    int cccid;
    int samples;
    int contended;
    int unsigned lead;
    int unsigned seed;
    ntrx_transfer t;

    lead = short_lead_bytes(lane, hd, dd);
    stim.config_conn(conn, 15, hd, dd);
    stim.config_send();
    peer_manual[conn] = 1;
    stim.post_buffer(conn & 1, lead + length);
    cccid = stim.send_write(conn, lead + length);
    seed = command_seed(conn, cccid);
    wait_r2t(r);
    wait_cycles(20);

    samples = latency_log.size();
    contended = latency_contended;
    t = new(conn);
    t.add_h2cdata(cccid, r[47:32], r[79:48], lead, seed, hd, dd, 0, 0, no_fix());
    t.add_h2cdata(cccid, r[47:32], r[79:48] + lead + 1, length, seed, hd, dd, 1, 0, no_fix(), 1);
    stim.raw_queue.push_back(t);
    answer_until_idle();
    short_result(short_layout(lane, length, hd, dd, 1), samples, contended);
    peer_manual[conn] = 0;
  endtask

  // The longest data that still ends in the beat of the last header byte, or within 4 bytes
  // after it.
  function automatic int short_end_length(int lane, bit hd, bit dd);
    int header_end;
    header_end = lane + (hd ? 28 : 24);
    return (header_end + 31) / 32 * 32 + 4 - header_end - (dd ? 4 : 0);
  endfunction

  // Start lanes 0 to 31 with every digest setting. Where at most 20 data lengths end near the
  // beat of the last header byte, all of them are taken with the next one. Where more do (the
  // header straddles into the next beat), lengths 1 to 8 are taken, which cover the PDUs that
  // end near their first beat, then the last two and one in between. Every lane also takes 63
  // and one length at random beyond that range, and one case of 1 to the last such length
  // ends in a termination.
  task automatic short_pdu_sweep();
    int saved_min;
    int saved_max;
    saved_min = b_latency_min;
    saved_max = b_latency_max;
    b_latency_min = 16;
    b_latency_max = 16;
    short_cases = 0;
    short_over = 0;
    short_worst = 0;
    short_worst_layout = "";

    for (int digests = 0; digests < 4; digests++) begin
      int lanes [$];
      int lengths [$];
      int choices [$];
      bit hd;
      bit dd;
      hd = digests[0];
      dd = digests[1];
      for (int lane = 0; lane < 32; lane++) begin
        int last;
        last = short_end_length(lane, hd, dd);
        choices.delete();
        for (int length = 1; length <= (last <= 20 ? last + 1 : 8); length++) choices.push_back(length);
        if (last > 20) begin
          choices.push_back($urandom_range(last - 1, 9));
          choices.push_back(last);
          choices.push_back(last + 1);
        end
        if (last + 2 < 63) choices.push_back($urandom_range(62, last + 2));
        choices.push_back(63);
        foreach (choices[i]) begin
          lanes.push_back(lane);
          lengths.push_back(choices[i]);
        end
      end
      short_chain(200 + digests, hd, dd, lanes, lengths);
      for (int lane = 0; lane < 32; lane++) begin
        int last;
        last = short_end_length(lane, hd, dd);
        short_termination(64 + digests * 32 + lane, hd, dd, lane, 1 + (lane + digests) % (last > 0 ? last : 1));
      end
    end

    // The chains' connections are closed and disarmed, so that a later case that opens one
    // of them again is not timed from a chain's last header.
    for (int conn = 200; conn < 204; conn++) stim.config_conn(conn, 0, 0, 0);
    stim.config_send();
    wait_idle();
    for (int conn = 200; conn < 204; conn++) latency_armed[conn] = 0;

    b_latency_min = saved_min;
    b_latency_max = saved_max;
    $display("bench: short PDU sweep, %0d cases, worst %0d cycles at %s, %0d over 7", short_cases, short_worst,
             short_worst_layout, short_over);
  endtask

  task automatic test_short_pdu_latency();
    max_cycles = 200000;
    power_on();
    latency_on = 1;
    short_pdu_sweep();
    latency_on = 0;
    if (short_over > 0) begin
      fail($sformatf("short PDU sweep: %0d of %0d cases over 7 cycles, worst %0d at %s", short_over, short_cases,
                     short_worst, short_worst_layout));
    end
  endtask
