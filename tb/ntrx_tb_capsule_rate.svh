// Write capsule rate of the top-level testbench, included into its module.

  // ------------------------------------------------------------------
  // WRITE CAPSULE RATE
  // ------------------------------------------------------------------
  // 400 write capsules of 72 bytes (opcode 0x01, 100 bytes), each in its own transfer and
  // offered back to back, on the connections of order in turn. No buffer is posted while
  // they come, so the writes queue on their lists, and they are granted and answered
  // afterwards. With +write_posts the buffers are posted ahead, so that grants and promotions
  // run beside the appends.
  // The staging lets the stream run ahead of the TTAG answers by up to 64 capsules, so the
  // spacing of the entries on sq_ is taken as well, and the larger of the two counts.
  task automatic write_capsule_order(int order [$], string name, output real spacing);
    longint entries [$];
    int need [2];
    bit open [256];
    int seen;
    bit posts_ahead;
    bit measuring;
    real at_sq;
    ntrx_transfer t;
    posts_ahead = $test$plusargs("write_posts");
    need = '{0, 0};
    foreach (open[c]) open[c] = 0;
    foreach (order[i]) begin
      if (!open[order[i]]) stim.config_conn(order[i], 15, 0, 0);
      open[order[i]] = 1;
      need[order[i] & 1]++;
    end
    stim.config_send();
    wait_stream();
    wait_cycles(4);
    if (posts_ahead) begin
      for (int r = 0; r < 2; r++) begin
        if (need[r] > 0) stim.auto_posts(r, need[r], 128, 4096);
      end
    end

    capsule_end_log.delete();
    measure_capsules = 1;
    seen = sq_taken;
    measuring = 1;
    fork
      while (measuring) begin
        @(negedge clk);
        if (sq_taken != seen) entries.push_back(cycle);
        seen = sq_taken;
      end
    join_none
    foreach (order[i]) begin
      t = new(order[i]);
      t.add_capsule(ntrx_transfer::make_entry(8'h01, stim.new_cccid(), 100, $urandom), 0, no_fix());
      stim.raw_queue.push_back(t);
    end
    wait_stream();
    measure_capsules = 0;
    while (model.sq_expect.size() > 0) @(negedge clk);
    measuring = 0;
    @(negedge clk);

    if (entries.size() != order.size()) begin
      fail($sformatf("%s: %0d entries on sq_, expected %0d", name, entries.size(), order.size()));
    end
    spacing = mean_spacing(capsule_end_log);
    at_sq = mean_spacing(entries);
    $display("bench: %s, %0.3f cycles apart on the stream, %0.3f on sq_", name, spacing, at_sq);
    if (at_sq > spacing) spacing = at_sq;
    for (int r = 0; r < 2; r++) begin
      if (need[r] > 0 && !posts_ahead) stim.auto_posts(r, need[r], 128, 4096);
    end
    wait_idle();
  endtask

  // 400 writes rotating over conns connections from first
  task automatic write_capsule_spacing(int first, int conns, output real spacing);
    int order [$];
    for (int i = 0; i < 400; i++) order.push_back(first + i % conns);
    write_capsule_order(order, $sformatf("write capsules on %0d connections", conns), spacing);
  endtask

  // The spread case on connections 64 to 79, then all on connection 80
  task automatic write_capsule_rates(output real spread, output real single);
    max_cycles += 60000;
    write_capsule_spacing(64, 16, spread);
    $display("bench: write capsules over 16 connections, %0.3f cycles per capsule", spread);
    write_capsule_spacing(80, 1, single);
    $display("bench: write capsules on one connection, %0.3f cycles per capsule", single);
  endtask

  // With +write_conns=N the writes also rotate over N connections from 96.
  task automatic test_write_capsules();
    real spread;
    real single;
    real other;
    int conns;
    max_cycles = 30000;
    power_on();
    write_capsule_rates(spread, single);
    if (spread > 4.0005) fail($sformatf("write capsules over 16 connections: %0.3f cycles per capsule, over 4", spread));
    if (single > 4.0005) fail($sformatf("write capsules on one connection: %0.3f cycles per capsule, over 4", single));
    if ($value$plusargs("write_conns=%d", conns)) begin
      max_cycles += 30000;
      write_capsule_spacing(96, conns, other);
      if (other > 4.0005) fail($sformatf("write capsules over %0d connections: %0.3f cycles per capsule, over 4",
                                         conns, other));
    end
  endtask

  // ------------------------------------------------------------------
  // WRITE LINKS
  // ------------------------------------------------------------------
  // 400 write capsules over +link_conns connections from 96 (6 by default), each on the
  // connection of the one before it half the time and on another one drawn at random
  // otherwise, or with +link_pairs two in a row on each connection in turn. Where the list
  // tail is not among the tracker's recent writes, an append leaves the link to a link pass,
  // and a write behind it on the same connection waits for that pass. The run reports the
  // rate, which depends on the order, and the model checks every entry, TTAG and record. On
  // the probe bench it counts the appends of each kind and fails if no write waited for the
  // link pass of the write ahead, since the run is there to make that happen.
  task automatic test_write_links();
    int order [$];
    int conns;
    int conn;
    real spacing;
    if (!$value$plusargs("link_conns=%d", conns)) conns = 6;
    max_cycles = 60000;
    power_on();
    conn = 96;
    for (int i = 0; i < 400; i++) begin
      if ($test$plusargs("link_pairs")) begin
        conn = 96 + (i / 2) % conns;
      end else if (i > 0 && stim.chance(50) == 0) begin
        conn = 96 + $urandom_range(conns - 1, 0);
      end
      order.push_back(conn);
    end
    write_capsule_order(order, $sformatf("write links on %0d connections", conns), spacing);
    $display("bench: write links, %0.3f cycles per capsule", spacing);
`ifdef NTRX_SKID_PROBE
    $display("bench: write links: %0d appends wrote the old tail's link, %0d link passes, %0d writes waited for one",
             link_direct, link_passes, link_waits);
    if (link_waits == 0) fail("write links: no write waited in the request skid for the link pass of the write ahead");
`endif
  endtask
