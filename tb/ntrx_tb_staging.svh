// Payload staging cases of the top-level testbench, included into its module.

  // ------------------------------------------------------------------
  // DROPPED H2CDATA LONGER THAN THE STAGING
  // ------------------------------------------------------------------
  // Sends transfer t, whose H2CData PDU is dropped, and behind it a transfer of connection
  // other with one CapsuleCmd. Both transfers must be taken and the capsule must leave on sq_,
  // and then the engine must finish all its work (the close's records among it), each within
  // its limit. Entries still due on sq_ leave first, so that the next one is the capsule.
  task automatic dropped_then_capsule(string name, ntrx_transfer t, int other);
    ntrx_transfer capsule;
    longint start;
    longint first;
    longint beats;
    int taken;
    capsule = new(other);
    capsule.add_capsule(ntrx_transfer::make_entry(8'h02, stim.new_cccid(), 4096, $urandom), stim.bench_hd[other],
                        no_fix());
    beats = (t.data.size() + 31) / 32 + (capsule.data.size() + 31) / 32;
    while (model.sq_expect.size() > 0) wait_cycles(1);
    start = cycle;
    first = rx_beats;
    taken = sq_taken;
    stim.raw_queue.push_back(t);
    stim.raw_queue.push_back(capsule);
    while ((sq_taken == taken || rx_beats - first < beats) && cycle - start < 2 * beats + 400) wait_cycles(1);
    if (sq_taken == taken) begin
      fail($sformatf("%s: %0d of %0d rx beats taken in %0d cycles, capsule of conn %0d not on sq_", name,
                     rx_beats - first, beats, cycle - start, other));
    end else if (rx_beats - first < beats) begin
      fail($sformatf("%s: %0d of %0d rx beats taken in %0d cycles", name, rx_beats - first, beats, cycle - start));
    end else begin
      $display("bench: %s: %0d rx beats and the capsule of conn %0d through in %0d cycles", name, beats, other,
               cycle - start);
    end
    start = cycle;
    while (!bench_idle() && cycle - start < 2000) wait_cycles(1);
    if (!bench_idle()) begin
      fail($sformatf("%s: engine not idle %0d cycles after the capsule, %0d items left in the model, stream idle %b",
                     name, cycle - start, model.outstanding_work(), stream_idle()));
    end
    wait_idle(20000);
  endtask

  // +dropped_case=N runs case N alone (0 closed, 1 TTAG, 2 DATAO, 3 range, 4 cut grant).
  task automatic test_dropped_long();
    ntrx_transfer t;
    bit [127:0] r;
    int cccid;
    int only;
    if (!$value$plusargs("dropped_case=%d", only)) only = -1;
    max_cycles = 40000;
    power_on();

    // closed connection, 9,000 data bytes
    if (only < 0 || only == 0) begin
      peer_manual[5] = 1;
      t = new(5);
      t.add_h2cdata('h12, 3, 0, 9000, 1, 0, 0, 1, 0, no_fix());
      dropped_then_capsule("code 7, closed", t, 6);
    end

    // open connections, errors against the grant
    if (only < 0 || only == 1) begin
      open_manual(8, 0, 0);
      grant_on(8, 16384, cccid, r);
      t = new(8);
      t.add_h2cdata(cccid, 'h1FF ^ r[47:32], r[79:48], 8192, command_seed(8, cccid), 0, 0, 0, 0, no_fix());
      dropped_then_capsule("code 4, TTAG", t, 6);
    end
    if (only < 0 || only == 2) begin
      open_manual(9, 1, 1);
      grant_on(9, 16384, cccid, r);
      t = new(9);
      t.add_h2cdata(cccid, r[47:32], r[79:48] + 32, 10000, command_seed(9, cccid), 1, 1, 0, 0, no_fix());
      dropped_then_capsule("code 5, DATAO", t, 6);
    end
    if (only < 0 || only == 3) begin
      open_manual(10, 0, 0);
      grant_on(10, 4096, cccid, r);
      t = new(10);
      t.add_h2cdata(cccid, r[47:32], r[79:48], 8192, command_seed(10, cccid), 0, 0, 1, 0, no_fix());
      dropped_then_capsule("code 6, range", t, 6);
    end

    // data for an R2T that a close cut
    if (only < 0 || only == 4) begin
      open_manual(11, 0, 0);
      grant_on(11, 16384, cccid, r);
      stim.config_conn(11, 0, 0, 0);
      stim.config_send();
      wait_stream();
      t = new(11);
      t.add_h2cdata(cccid, r[47:32], r[79:48], r[111:80], command_seed(11, cccid), 0, 0, 1, 0, no_fix(), 1);
      dropped_then_capsule("code 7, cut grant", t, 6);
    end
  endtask

  // ------------------------------------------------------------------
  // RECEIVE RATE WITH FOUR COMBINING ENTRIES
  // ------------------------------------------------------------------
  // 24 connections take turns with one H2CData PDU of 256 to 300 data bytes a transfer, so
  // that nearly every PDU writes out a combining entry. The rate is judged over the first
  // 12,000 cycles, while all 24 still send.
  task automatic test_wc4_rate();
    real rate;
    max_cycles = 60000;
    power_on();
    b_latency_min = 20;
    b_latency_max = 64;
    stim.rx_pack_max = 1;
    stim.misalign_mode = 1;
    stim.peer_pdu_min = 256;
    stim.peer_pdu_max = 300;
    for (int c = 0; c < 24; c++) stim.config_conn(c, 15, chance(50), chance(50));
    stim.config_register('h100, 0);
    stim.config_send();
    stim.auto_posts(0, 12, 262144, 262144);
    stim.auto_posts(1, 12, 262144, 262144);
    wait_stream();
    start_rx_measure();
    for (int c = 0; c < 24; c++) void'(stim.send_write(c, 40000));
    wait_cycles(12000);
    measure_rx = 0;
    rate = rx_rate(60);
    $display("bench: rx beats per cycle %0.4f with four combining entries", rate);
    if (rate < 0.9995) fail($sformatf("rx_beats_per_cycle %0.4f on 256- to 300-byte H2CData over 24 connections", rate));
    wait_idle(60000);
  endtask
