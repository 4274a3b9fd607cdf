// Write capsule rate of the top-level testbench, included into its module.

  // ------------------------------------------------------------------
  // WRITE CAPSULE RATE
  // ------------------------------------------------------------------
  // 400 write capsules of 72 bytes (opcode 0x01, 100 bytes), each in its own transfer and
  // offered back to back, rotate over conns connections from first. No buffer is posted while
  // they come, so the writes queue on their lists, and they are granted and answered
  // afterwards. With +write_posts the buffers are posted ahead, so that grants and promotions
  // run beside the appends.
  // The staging lets the stream run ahead of the TTAG answers by up to 64 capsules, so the
  // spacing of the entries on sq_ is taken as well, and the larger of the two counts.
  task automatic write_capsule_spacing(int first, int conns, output real spacing);
    longint entries [$];
    int need [2];
    int pack;
    int seen;
    bit posts_ahead;
    bit measuring;
    real at_sq;
    posts_ahead = $test$plusargs("write_posts");
    need = '{0, 0};
    for (int c = first; c < first + conns; c++) stim.config_conn(c, 15, 0, 0);
    stim.config_send();
    wait_stream();
    wait_cycles(4);
    pack = stim.rx_pack_max;
    stim.rx_pack_max = 1;
    for (int i = 0; i < 400; i++) need[(first + i % conns) & 1]++;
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
    for (int i = 0; i < 400; i++) void'(stim.send_command(first + i % conns, 8'h01, 100));
    wait_stream();
    measure_capsules = 0;
    while (model.sq_expect.size() > 0) @(negedge clk);
    measuring = 0;
    @(negedge clk);
    stim.rx_pack_max = pack;

    if (entries.size() != 400) fail($sformatf("write capsules: %0d entries on sq_, expected 400", entries.size()));
    spacing = mean_spacing(capsule_end_log);
    at_sq = mean_spacing(entries);
    $display("bench: write capsules on %0d connections, %0.3f cycles apart on the stream, %0.3f on sq_",
             conns, spacing, at_sq);
    if (at_sq > spacing) spacing = at_sq;
    for (int r = 0; r < 2; r++) begin
      if (need[r] > 0 && !posts_ahead) stim.auto_posts(r, need[r], 128, 4096);
    end
    wait_idle();
  endtask

  // The spread case on connections 64 to 79, then all on connection 80
  task automatic write_capsule_rates(output real spread, output real single);
    max_cycles += 60000;
    write_capsule_spacing(64, 16, spread);
    $display("bench: write capsules over 16 connections, %0.3f cycles per capsule", spread);
    write_capsule_spacing(80, 1, single);
    $display("bench: write capsules on one connection, %0.3f cycles per capsule", single);
  endtask

  task automatic test_write_capsules();
    real spread;
    real single;
    max_cycles = 30000;
    power_on();
    write_capsule_rates(spread, single);
    if (spread > 4.0005) fail($sformatf("write capsules over 16 connections: %0.3f cycles per capsule, over 4", spread));
    if (single > 4.0005) fail($sformatf("write capsules on one connection: %0.3f cycles per capsule, over 4", single));
  endtask
