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

  // 400 writes in pairs on each of conns connections from first in turn
  task automatic write_capsule_pairs(int first, int conns, output real spacing);
    int order [$];
    for (int i = 0; i < 400; i++) order.push_back(first + (i / 2) % conns);
    write_capsule_order(order, $sformatf("write capsules in pairs over %0d connections", conns), spacing);
  endtask

  // 400 writes over conns connections from first, each on the connection of the write before
  // half the time and on one drawn at random otherwise
  task automatic write_capsule_drawn(int first, int conns, output real spacing);
    int order [$];
    int conn;
    conn = first;
    for (int i = 0; i < 400; i++) begin
      if (i > 0 && stim.chance(50) == 0) conn = first + $urandom_range(conns - 1, 0);
      order.push_back(conn);
    end
    write_capsule_order(order, $sformatf("write capsules drawn over %0d connections", conns), spacing);
  endtask

  // The orders of the capsule goal, 400 writes each: rotating over 16 connections (64 to 79),
  // on one connection (80), in pairs over five connections (96 to 100) and drawn over six
  // (101 to 106). Each figure is printed and checked against 4.0 when check is set; the worst
  // is returned.
  task automatic write_capsule_rates(bit check, output real worst);
    real spacing [4];
    string names [4];
    names = '{"over 16 connections", "on one connection", "in pairs over five connections",
              "drawn over six connections"};
    max_cycles += 80000;
    write_capsule_spacing(64, 16, spacing[0]);
    write_capsule_spacing(80, 1, spacing[1]);
    write_capsule_pairs(96, 5, spacing[2]);
    write_capsule_drawn(101, 6, spacing[3]);
    worst = 0.0;
    for (int k = 0; k < 4; k++) begin
      $display("bench: write capsules %s, %0.3f cycles per capsule", names[k], spacing[k]);
      if (check && spacing[k] > 4.0005) begin
        fail($sformatf("write capsules %s: %0.3f cycles per capsule, over 4", names[k], spacing[k]));
      end
      if (spacing[k] > worst) worst = spacing[k];
    end
  endtask

  // Rounds of the four orders, +capsule_rounds of them (default_rounds if not given), the
  // random numbers of each seeded anew, from the run's seed up
  task automatic write_capsule_rounds(bit check, int default_rounds, output real worst);
    int rounds;
    real round_worst;
    if (!$value$plusargs("capsule_rounds=%d", rounds)) rounds = default_rounds;
    worst = 0.0;
    for (int k = seed; k < seed + rounds; k++) begin
      void'($urandom(k));
      write_capsule_rates(check, round_worst);
      $display("bench: write capsules, round of seed %0d, worst order %0.3f cycles per capsule", k, round_worst);
      if (round_worst > worst) worst = round_worst;
    end
  endtask

  // With +write_conns=N the writes also rotate over N connections from 110.
  task automatic test_write_capsules();
    real worst;
    real other;
    int conns;
    max_cycles = 30000;
    power_on();
    write_capsule_rounds(1, 1, worst);
    if ($value$plusargs("write_conns=%d", conns)) begin
      max_cycles += 30000;
      write_capsule_spacing(110, conns, other);
      if (other > 4.0005) fail($sformatf("write capsules over %0d connections: %0.3f cycles per capsule, over 4",
                                         conns, other));
    end
  endtask

  // ------------------------------------------------------------------
  // WRITE LINKS
  // ------------------------------------------------------------------
  // 400 write capsules over +link_conns connections from +link_first (6 from 96 by default),
  // each on the connection of the one before it half the time and on another one drawn at
  // random otherwise, or with +link_rotate one on each connection in turn. Every append to a
  // list of two or more writes the old tail's link: the command buffer joins it to the
  // entry's buffered write, or reads the entry and writes it back with the link (a fill). The
  // model checks every entry, TTAG and record. On the probe bench the run counts both kinds and
  // fails unless each happened, since the run is there to make them happen.
  task automatic test_write_links();
    int order [$];
    int conns;
    int first;
    int conn;
    real spacing;
    if (!$value$plusargs("link_conns=%d", conns)) conns = 6;
    if (!$value$plusargs("link_first=%d", first)) first = 96;
    max_cycles = 60000;
    power_on();
    conn = first;
    for (int i = 0; i < 400; i++) begin
      if ($test$plusargs("link_rotate")) begin
        conn = first + i % conns;
      end else if (i > 0 && stim.chance(50) == 0) begin
        conn = first + $urandom_range(conns - 1, 0);
      end
      order.push_back(conn);
    end
    write_capsule_order(order, $sformatf("write links on %0d connections", conns), spacing);
    $display("bench: write links, %0.3f cycles per capsule", spacing);
`ifdef NTRX_SKID_PROBE
    if (link_joins == 0 || link_fills_done == 0) begin
      fail($sformatf("write links: %0d joined a buffered write and %0d fills were written, each must happen",
                     link_joins, link_fills_done));
    end
`endif
  endtask
