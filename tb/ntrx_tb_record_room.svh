// Record queue room against writes on closed connections, included into the test sequences.

  // ------------------------------------------------------------------
  // RECORDS OF WRITES IN FLIGHT
  // ------------------------------------------------------------------
  // Two records of the closed conn 102 held at cpl_, then a granted write on conn 5 whose grant
  // done comes while writes on the closed conns 100, 101 and 103 pass the pipeline. Each round
  // moves the closed writes one step of +gap_step further behind the write on conn 5.
  task automatic test_record_room();
    int gap_min;
    int gap_max;
    int gap_step;
    max_cycles = 400000;
    if (!$value$plusargs("gap_min=%d", gap_min)) gap_min = 0;
    if (!$value$plusargs("gap_max=%d", gap_max)) gap_max = 60;
    if (!$value$plusargs("gap_step=%d", gap_step)) gap_step = 1;
    power_on();
    foreach (ttag_open[i]) ttag_open[i] = 0;
    ttag_reuses = 0;
    ttag_watch = 1;
    stim.config_conn(5, 15, 0, 0);
    stim.config_send();
    wait_stream();
    b_latency_min = 2;
    b_latency_max = 2;

    for (int gap = gap_min; gap <= gap_max; gap += gap_step) begin
      stim.post_buffer(0, 4096);
      stim.post_buffer(1, 4096);
      wait_cycles(20);
      cpl_ready_pct = 0;
      void'(stim.send_write(102, 64));
      void'(stim.send_write(102, 64));
      wait_stream();
      wait_cycles(30);

      void'(stim.send_write(5, 64));
      wait_cycles(gap);
      void'(stim.send_write(100, 64));
      void'(stim.send_write(101, 64));
      void'(stim.send_write(103, 64));
      wait_stream();
      wait_cycles(300);

      cpl_ready_pct = 100;
      wait_idle(20000);
    end
    ttag_watch = 0;
    $display("bench: record_room gaps %0d to %0d, %0d write entries with a TTAG whose final record was not taken",
             gap_min, gap_max, ttag_reuses);
  endtask

  // Writes over 16 connections with bursts of writes on the closed conns 100 and 101, closes
  // and reopens, and cpl_ready mostly low.
  task automatic test_record_stress();
    int rounds;
    int cpl_pct;
    max_cycles = 600000;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    if (!$value$plusargs("cpl_pct=%d", cpl_pct)) cpl_pct = 10;
    power_on();
    foreach (ttag_open[i]) ttag_open[i] = 0;
    ttag_reuses = 0;
    ttag_watch = 1;
    for (int c = 0; c < 16; c++) stim.config_conn(c, $urandom_range(15, 2), chance(30), chance(30));
    stim.config_send();
    wait_stream();
    b_latency_min = 1;
    b_latency_max = 64;
    peer_delay = 2;
    cpl_ready_pct = cpl_pct;

    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 3; k++) begin
        for (int c = 0; c < 16; c++) begin
          void'(stim.send_write(c, $urandom_range(600, 1)));
          if (chance(20) && !$test$plusargs("no_closed_writes")) begin
            void'(stim.send_write(100 + (c & 1), $urandom_range(64, 1)));
            void'(stim.send_write(100 + (c & 1), $urandom_range(64, 1)));
          end
          if (chance(10)) stim.send_other(c);
        end
      end
      stim.auto_posts(0, stim.auto_post[0] + 30, 512, 4096);
      stim.auto_posts(1, stim.auto_post[1] + 30, 512, 4096);

      // close and reopen
      if (chance(50)) begin
        int c;
        c = $urandom_range(15, 0);
        wait_cycles($urandom_range(200, 0));
        if (!$test$plusargs("no_close")) begin
          bit hd, dd;
          hd = stim.bench_hd[c];
          dd = stim.bench_dd[c];
          stim.config_conn(c, 0, hd, dd);
          stim.config_send();
          stim.config_conn(c, $urandom_range(15, 2), hd, dd);
          stim.config_send();
        end
      end
      wait_stream();

      if (chance(30)) begin
        cpl_ready_pct = 100;
        wait_cycles($urandom_range(300, 10));
        cpl_ready_pct = cpl_pct;
      end
    end

    cpl_ready_pct = 100;
    stim.auto_posts(0, stim.auto_post[0] + 200, 4096, 4096);
    stim.auto_posts(1, stim.auto_post[1] + 200, 4096, 4096);
    wait_idle(100000);
    ttag_watch = 0;
    $display("bench: record_stress %0d rounds, cpl_ready %0d%%, %0d TTAGs given twice", rounds, cpl_pct,
             ttag_reuses);
  endtask
