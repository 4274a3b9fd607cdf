// Unit testbench of the front end, replaying generated streams against their expected results.
module ntrx_front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic         rst_n;
  logic         por_n;
  logic         ports_open;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic [8:0]   rx_tuser;
  logic         h2c_lookup_valid;
  logic [7:0]   h2c_lookup_conn;
  logic         h2c_hold;
  logic         h2c_valid;
  logic [7:0]   h2c_conn;
  logic [15:0]  h2c_cccid;
  logic [15:0]  h2c_ttag;
  logic [31:0]  h2c_datao;
  logic [31:0]  h2c_datal;
  logic         h2c_last_pdu;
  logic         h2c_has_data;
  logic [3:0]   h2c_err;
  logic         h2c_fault_valid;
  logic         h2c_fault_drop;
  logic         perr_valid;
  logic         perr_ready;
  logic [7:0]   perr_conn;
  logic [3:0]   perr_code;
  logic         cap_valid;
  logic         cap_ready;
  logic [511:0] cap_data;
  logic         cap_kind;
  logic [7:0]   cap_conn;
  logic         cfg_budget_valid;
  logic         cfg_budget_ready;
  logic [7:0]   cfg_budget_conn;
  logic [3:0]   cfg_budget_value;
  logic [5:0]   cfg_max_r2tl;
  logic         adata_valid;
  logic         adata_ready;
  logic [255:0] adata_data;
  logic [5:0]   adata_bytes;
  logic         adata_last;
  logic [7:0]   adata_conn;
  logic         ddgst_valid;
  logic         ddgst_bad;

  ntrx_front u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .por_n            (por_n),
    .ports_open       (ports_open),
    .scan_en          (1'b0),
    .rx_tvalid        (rx_tvalid),
    .rx_tready        (rx_tready),
    .rx_tdata         (rx_tdata),
    .rx_tkeep         (rx_tkeep),
    .rx_tlast         (rx_tlast),
    .rx_tuser         (rx_tuser),
    .h2c_lookup_valid (h2c_lookup_valid),
    .h2c_lookup_conn  (h2c_lookup_conn),
    .h2c_hold         (h2c_hold),
    .h2c_valid        (h2c_valid),
    .h2c_conn         (h2c_conn),
    .h2c_cccid        (h2c_cccid),
    .h2c_ttag         (h2c_ttag),
    .h2c_datao        (h2c_datao),
    .h2c_datal        (h2c_datal),
    .h2c_last_pdu     (h2c_last_pdu),
    .h2c_has_data     (h2c_has_data),
    .h2c_err          (h2c_err),
    .h2c_fault_valid  (h2c_fault_valid),
    .h2c_fault_drop   (h2c_fault_drop),
    .perr_valid       (perr_valid),
    .perr_ready       (perr_ready),
    .perr_conn        (perr_conn),
    .perr_code        (perr_code),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .cap_data         (cap_data),
    .cap_kind         (cap_kind),
    .cap_conn         (cap_conn),
    .cfg_budget_valid (cfg_budget_valid),
    .cfg_budget_ready (cfg_budget_ready),
    .cfg_budget_conn  (cfg_budget_conn),
    .cfg_budget_value (cfg_budget_value),
    .cfg_max_r2tl     (cfg_max_r2tl),
    .adata_valid      (adata_valid),
    .adata_ready      (adata_ready),
    .adata_data       (adata_data),
    .adata_bytes      (adata_bytes),
    .adata_last       (adata_last),
    .adata_conn       (adata_conn),
    .ddgst_valid      (ddgst_valid),
    .ddgst_bad        (ddgst_bad)
  );

  bit trace = 1'b0;
  int trace_from = -1;

  // TRACKER ANSWER
  // A header that fails in itself is answered two cycles after its event. Every connection is
  // open here, so the header's own fault always decides.
  logic [1:0] fault_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      fault_delay <= 2'b00;
    end else begin
      fault_delay <= {fault_delay[0], h2c_valid && (h2c_err == 4'd8 || h2c_err == 4'd3 || h2c_err == 4'd6)};
    end
  end

  assign h2c_fault_valid = fault_delay[1];
  assign h2c_fault_drop  = 1'b1;

  // EXPECTED RESULTS
  typedef struct {
    logic [7:0]  conn;
    logic [15:0] cccid;
    logic [15:0] ttag;
    logic [31:0] datao;
    logic [31:0] datal;
    logic        last_pdu;
    logic        has_data;
    logic [3:0]  err;
  } header_t;

  typedef struct {
    logic [7:0]   conn;
    logic [5:0]   bytes;
    logic         checked;
    logic         last;
    logic [255:0] data;
  } beat_t;

  header_t      headers[$];
  logic [11:0]  errors_expected[$];
  logic [521:0] capsules[$];
  logic [11:0]  budgets[$];
  beat_t        beats[$];
  logic         verdicts[$];
  int           max_r2tl_expected;

  // STIMULUS
  typedef struct {
    logic [7:0]   conn;
    logic         config_flag;
    int           length;
    int           first_beat;
    int           beat_count;
    int           reset_after;   // beats before an engine reset, or -1
  } transfer_t;

  transfer_t    transfers[$];
  logic [255:0] stream[$];

  task automatic read_files(input string prefix);
    int          file;
    int          conn;
    int          config_flag;
    int          length;
    int          count;
    int          value;
    string       tag;
    logic [255:0] beat;
    logic [511:0] entry;
    header_t     header;
    beat_t       data_beat;
    int          fields[8];
    int          reset_point;

    file = $fopen({prefix, ".stim"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.stim", prefix);
    end
    reset_point = -1;
    while ($fscanf(file, "%s %d %d %d %d", tag, conn, config_flag, length, count) == 5) begin
      if (tag == "R") begin
        reset_point = conn;
        continue;
      end
      transfers.push_back('{conn: 8'(conn), config_flag: config_flag[0], length: length,
                            first_beat: stream.size(), beat_count: count, reset_after: reset_point});
      reset_point = -1;
      for (int b = 0; b < count; b++) begin
        void'($fscanf(file, "%h", beat));
        stream.push_back(beat);
      end
    end
    $fclose(file);

    file = $fopen({prefix, ".expect"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.expect", prefix);
    end
    while ($fscanf(file, "%s", tag) == 1) begin
      case (tag)
        "H": begin
          for (int f = 0; f < 8; f++) begin
            void'($fscanf(file, "%d", fields[f]));
          end
          header.conn     = 8'(fields[0]);
          header.cccid    = 16'(fields[1]);
          header.ttag     = 16'(fields[2]);
          header.datao    = 32'(fields[3]);
          header.datal    = 32'(fields[4]);
          header.last_pdu = fields[5][0];
          header.has_data = fields[6][0];
          header.err      = 4'(fields[7]);
          headers.push_back(header);
        end
        "P": begin
          void'($fscanf(file, "%d %d", conn, value));
          errors_expected.push_back({8'(conn), 4'(value)});
        end
        "B": begin
          void'($fscanf(file, "%d %d", conn, value));
          budgets.push_back({8'(conn), 4'(value)});
        end
        "C": begin
          void'($fscanf(file, "%d %d %h", value, conn, entry));
          capsules.push_back({value[0], 8'(conn), entry, 1'b0});
        end
        "D": begin
          void'($fscanf(file, "%d %d", conn, count));
          for (int b = 0; b < count; b++) begin
            void'($fscanf(file, "%d %d %h", length, value, beat));
            data_beat.conn    = 8'(conn);
            data_beat.bytes   = 6'(length);
            data_beat.checked = value[0];
            data_beat.last    = (b == count - 1);
            data_beat.data    = beat;
            beats.push_back(data_beat);
          end
        end
        "V": begin
          void'($fscanf(file, "%d", value));
          verdicts.push_back(value[0]);
        end
        "M": begin
          void'($fscanf(file, "%d", max_r2tl_expected));
        end
        default: begin
          $fatal(1, "bad record %s", tag);
        end
      endcase
    end
    $fclose(file);
  endtask

  // SETTINGS
  int  gap_percent = 20;
  int  ready_percent = 75;
  int  hold_percent = 3;
  bit  rate_mode = 1'b0;
  int  seed = 1;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ENGINE RESET
  // rst_n alone, for the minimum length, while a transfer is open. Results are checked only
  // after it, and the beat on offer stays on offer through it.
  bit checking = 1'b1;

  task automatic engine_reset();
    rst_n      = 1'b0;
    ports_open = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    ports_open = 1'b1;
    checking   = 1'b1;
  endtask

  // RECEIVE DRIVER
  int  cycle;
  int  first_pdu_beat_cycle = -1;
  int  last_beat_cycle;
  int  pdu_beats;
  bit  stream_done = 1'b0;
  int  current_transfer;
  int  first_pdu_transfer = -1;

  task automatic drive_stream();
    transfer_t transfer;
    int        left;
    for (int t = 0; t < transfers.size(); t++) begin
      transfer = transfers[t];
      current_transfer = t;
      if (!transfer.config_flag && first_pdu_transfer < 0) begin
        first_pdu_transfer = t;
      end
      left = transfer.length;
      for (int b = 0; b < transfer.beat_count; b++) begin
        if (b == transfer.reset_after) begin
          engine_reset();
        end
        while (!rate_mode && chance(gap_percent)) begin
          rx_tvalid = 1'b0;
          @(negedge clk);
        end
        rx_tvalid = 1'b1;
        rx_tdata  = stream[transfer.first_beat+b];
        rx_tkeep  = (left >= 32) ? 32'hFFFFFFFF : (32'd1 << left) - 32'd1;
        rx_tlast  = (b == transfer.beat_count - 1);
        rx_tuser  = {transfer.config_flag, transfer.conn};
        while (!rx_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
        left -= 32;
      end
    end
    rx_tvalid = 1'b0;
    stream_done = 1'b1;
  endtask

  // READY AND HOLD DRIVERS
  // Readies change just after a rising edge and the monitors sample on the falling edge, so
  // both see the values that the next rising edge uses.
  int idle_cycles;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    // The first PDU transfer waits for the configuration writes ahead of it and is left out.
    if (rx_tvalid && rx_tready && !rx_tuser[8] && first_pdu_transfer >= 0 && current_transfer > first_pdu_transfer) begin
      if (first_pdu_beat_cycle < 0) begin
        first_pdu_beat_cycle <= cycle;
      end
      last_beat_cycle <= cycle;
      pdu_beats       <= pdu_beats + 1;
    end
    if ((rx_tvalid && rx_tready) || (adata_valid && adata_ready) || (cap_valid && cap_ready) || h2c_valid
        || (perr_valid && perr_ready) || (cfg_budget_valid && cfg_budget_ready) || !rx_tvalid) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > 2000) begin
      $fatal(1, "ntrx_front_tb FAILED: no progress for 2000 cycles at cycle %0d", cycle);
    end
  end

  always @(posedge clk) begin
    if (rate_mode) begin
      adata_ready      <= 1'b1;
      cap_ready        <= 1'b1;
      perr_ready       <= 1'b1;
      cfg_budget_ready <= 1'b1;
      h2c_hold         <= 1'b0;
    end else begin
      adata_ready      <= chance(ready_percent);
      cap_ready        <= chance(ready_percent);
      perr_ready       <= chance(ready_percent);
      cfg_budget_ready <= chance(ready_percent);
      h2c_hold         <= h2c_hold ? chance(60) : chance(hold_percent);
    end
  end

  // CHECKERS
  int errors;
  int lookups;
  int orphans;
  int capsule_count;
  int first_capsule_cycle;
  int last_capsule_cycle;
  logic [8:0] lookup_history [8];

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n && checking) begin

      // lookups and header events
      if (h2c_lookup_valid && h2c_hold) begin
        fail("lookup while hold is high");
      end
      if (lookup_history[(cycle + 5) % 8][8] && !h2c_valid) begin
        orphans++;
        if (trace) begin
          $display("%0d lookup without event, conn %0d", cycle, lookup_history[(cycle + 5) % 8][7:0]);
        end
      end
      lookup_history[cycle % 8] <= {h2c_lookup_valid, h2c_lookup_conn};
      if (h2c_lookup_valid) begin
        lookups++;
      end
      if (h2c_valid) begin
        if (!lookup_history[(cycle + 5) % 8][8] || lookup_history[(cycle + 5) % 8][7:0] != h2c_conn) begin
          fail($sformatf("header event for connection %0d without a lookup three cycles before", h2c_conn));
        end
        if (headers.size() == 0) begin
          fail("unexpected header event");
        end else begin
          // A header that fails framing carries no offset, length or LAST_PDU worth checking.
          if (h2c_conn !== headers[0].conn || h2c_cccid !== headers[0].cccid || h2c_ttag !== headers[0].ttag
              || headers[0].err != 4'd1 && (h2c_datao !== headers[0].datao || h2c_datal !== headers[0].datal
                                            || h2c_last_pdu !== headers[0].last_pdu)
              || h2c_has_data !== headers[0].has_data || h2c_err !== headers[0].err) begin
            fail($sformatf("header event conn %0d cccid %h ttag %h datao %0d datal %0d last %0b data %0b err %0d, expected conn %0d cccid %h ttag %h datao %0d datal %0d last %0b data %0b err %0d",
                           h2c_conn, h2c_cccid, h2c_ttag, h2c_datao, h2c_datal, h2c_last_pdu, h2c_has_data, h2c_err,
                           headers[0].conn, headers[0].cccid, headers[0].ttag, headers[0].datao, headers[0].datal,
                           headers[0].last_pdu, headers[0].has_data, headers[0].err));
          end
          void'(headers.pop_front());
        end
      end

      // fatal errors
      if (perr_valid && perr_ready) begin
        if (errors_expected.size() == 0) begin
          fail($sformatf("unexpected error conn %0d code %0d", perr_conn, perr_code));
        end else begin
          if ({perr_conn, perr_code} !== errors_expected[0]) begin
            fail($sformatf("error conn %0d code %0d, expected conn %0d code %0d", perr_conn, perr_code,
                           errors_expected[0][11:4], errors_expected[0][3:0]));
          end
          void'(errors_expected.pop_front());
        end
      end

      // capsules
      if (cap_valid && cap_ready) begin
        if (capsule_count == 0) begin
          first_capsule_cycle = cycle;
        end
        last_capsule_cycle = cycle;
        capsule_count++;
        if (capsules.size() == 0) begin
          fail("unexpected capsule");
        end else begin
          if ({cap_kind, cap_conn, cap_data} !== capsules[0][521:1]) begin
            fail($sformatf("capsule kind %0b conn %0d data %h, expected kind %0b conn %0d data %h",
                           cap_kind, cap_conn, cap_data, capsules[0][521], capsules[0][520:513], capsules[0][512:1]));
          end
          void'(capsules.pop_front());
        end
      end

      // budget writes
      if (cfg_budget_valid && cfg_budget_ready) begin
        if (budgets.size() == 0) begin
          fail("unexpected budget write");
        end else begin
          if ({cfg_budget_conn, cfg_budget_value} !== budgets[0]) begin
            fail($sformatf("budget conn %0d value %0d, expected conn %0d value %0d", cfg_budget_conn,
                           cfg_budget_value, budgets[0][11:4], budgets[0][3:0]));
          end
          void'(budgets.pop_front());
        end
      end

      // data channel
      if (adata_valid && adata_ready) begin
        if (beats.size() == 0) begin
          fail("unexpected data beat");
        end else begin
          if (adata_conn !== beats[0].conn || adata_bytes !== beats[0].bytes || adata_last !== beats[0].last) begin
            fail($sformatf("data beat conn %0d bytes %0d last %0b, expected conn %0d bytes %0d last %0b",
                           adata_conn, adata_bytes, adata_last, beats[0].conn, beats[0].bytes, beats[0].last));
          end else if (beats[0].checked) begin
            for (int lane = 0; lane < 32; lane++) begin
              if (lane < int'(adata_bytes) && adata_data[lane*8+:8] !== beats[0].data[lane*8+:8]) begin
                fail($sformatf("data beat lane %0d is %h, expected %h", lane, adata_data[lane*8+:8],
                               beats[0].data[lane*8+:8]));
                break;
              end
            end
          end
          void'(beats.pop_front());
        end
      end

      // data digest verdicts
      if (ddgst_valid) begin
        if (verdicts.size() == 0) begin
          fail("unexpected data digest verdict");
        end else begin
          if (ddgst_bad !== verdicts[0]) begin
            fail($sformatf("data digest bad %0b, expected %0b", ddgst_bad, verdicts[0]));
          end
          void'(verdicts.pop_front());
        end
      end
    end
  end

  // TRACE

  always @(negedge clk) begin
    if (trace && rst_n) begin
      if (rx_tvalid && !rx_tready) begin
        $display("%0d rx stall", cycle);
      end
      if (rx_tvalid && rx_tready) begin
        $display("%0d rx transfer %0d conn %0d config %0b last %0b keep %h", cycle, current_transfer, rx_tuser[7:0],
                 rx_tuser[8], rx_tlast, rx_tkeep);
      end
      if (u_front.hdr_valid && u_front.hdr_ready) begin
        $display("%0d hdr config %0b error %0b code %0d kind %0d first %0b last %0b bytes %0d transfer %0d data %h",
                 cycle, u_front.hdr_config, u_front.hdr_error, u_front.hdr_code, u_front.hdr_kind,
                 u_front.hdr_first, u_front.hdr_last, u_front.hdr_bytes, u_front.hdr_transfer, u_front.hdr_data[255:0]);
      end
      if (h2c_lookup_valid) begin
        $display("%0d lookup conn %0d", cycle, h2c_lookup_conn);
      end
      if (adata_valid && adata_ready) begin
        $display("%0d data conn %0d bytes %0d last %0b", cycle, adata_conn, adata_bytes, adata_last);
      end
      if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 40) begin
        $display("%0d state valid %0b take %0b fresh %0b fields %0b marks %0b kind %0d start %0d beat %0d avail %0d hb %0d hdone %0b pend %0d last_here %0b hdr %0b/%0b fault %0d drop %0b tail %0b",
                 cycle, u_front.u_aligner.in_valid, u_front.u_aligner.in_take, u_front.u_aligner.pdu_fresh,
                 u_front.u_aligner.pdu_fields, u_front.u_aligner.pdu_marks, u_front.u_aligner.pdu_kind,
                 u_front.u_aligner.pdu_start, u_front.u_aligner.pdu_near, u_front.u_aligner.pdu_avail,
                 u_front.u_aligner.header_beat, u_front.u_aligner.header_done, u_front.u_aligner.pending,
                 u_front.u_aligner.last_here, u_front.hdr_valid, u_front.hdr_ready, u_front.u_aligner.pdu_fault,
                 u_front.u_aligner.drop, u_front.u_aligner.tail_pending);
        $display("%0d       last %0b bytes %0d cut %0b run %0b done %0b sent %0b needed %0b due %0b wait %0b adata %0b/%0b hold %0b data_before %0b",
                 cycle, u_front.u_aligner.in_last, u_front.u_aligner.in_bytes, u_front.u_aligner.cut,
                 u_front.u_aligner.data_running, u_front.u_aligner.data_done, u_front.u_aligner.data_sent,
                 u_front.u_aligner.data_needed, u_front.u_aligner.data_due, u_front.u_aligner.wait_marks,
                 adata_valid, adata_ready, u_front.u_aligner.adata_hold, u_front.u_aligner.data_before);
        $display("%0d       tail cut %0b check %0b ok %0b send %0b ready %0b load %0b loadready %0b", cycle, u_front.u_aligner.tail_cut, u_front.u_aligner.tail_check, u_front.u_aligner.tail_digest_ok, u_front.u_aligner.tail_send, u_front.u_aligner.tail_ready, u_front.u_aligner.data_load, u_front.u_aligner.data_load_ready);
      end
      if (h2c_valid) begin
        $display("%0d event conn %0d err %0d data %0b", cycle, h2c_conn, h2c_err, h2c_has_data);
      end
      if (perr_valid && perr_ready) begin
        $display("%0d perr conn %0d code %0d", cycle, perr_conn, perr_code);
      end
      if (cap_valid && cap_ready) begin
        $display("%0d capsule kind %0d conn %0d", cycle, cap_kind, cap_conn);
      end
      if (u_front.verdict_valid) begin
        $display("%0d verdict fatal %0b transfer %0d", cycle, u_front.verdict_fatal, u_front.verdict_transfer);
      end
    end
  end

  // INTERNAL INVARIANTS
  // Registers that the aligner and the configuration keep beside their sources must match
  // what they stand for, once the first reset has set the state.
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else if (reset_done) begin
      if (u_front.u_aligner.phase_wait && u_front.u_aligner.pdu_near == 2'd3) begin
        fail("fields complete past the PDU's third beat");
      end
      if (u_front.u_aligner.field_lane !== (u_front.u_aligner.pdu_marks && u_front.u_aligner.last_here
                                            ? u_front.u_aligner.next_lane : u_front.u_aligner.pdu_start)) begin
        fail("field lane differs from its sources");
      end
      if (u_front.u_aligner.field_hot !== 32'd1 << u_front.u_aligner.field_lane) begin
        fail("one-hot field lane differs from the field lane");
      end
      if (u_front.u_aligner.start_room !== 6'd32 - 6'(u_front.u_aligner.pdu_start)) begin
        fail("start room differs from the start lane");
      end
      for (int k = 0; k < 4; k++) begin
        if (u_front.u_aligner.plen_for_lane[k] !== 5'(k + 1) - u_front.u_aligner.pdu_start) begin
          fail($sformatf("PLEN bits for lane %0d differ from the start lane", k));
        end
      end
      if (u_front.u_parser.consume && u_front.u_parser.is_pdu && u_front.hdr_first
          && {u_front.cfg_read_ddgst, u_front.cfg_read_hdgst} !== u_front.u_config.enables[u_front.hdr_conn]) begin
        fail("digest enables of the header differ from the configuration");
      end
    end
  end

  // HANDSHAKE STABILITY
  logic         held_cap;
  logic         held_perr;
  logic         held_budget;
  logic         held_data;
  logic [521:0] last_cap;
  logic [11:0]  last_perr;
  logic [11:0]  last_budget;
  logic [270:0] last_data;

  always @(negedge clk) begin
    if (!rst_n) begin
      held_cap    <= 1'b0;
      held_perr   <= 1'b0;
      held_budget <= 1'b0;
      held_data   <= 1'b0;
    end else begin
      if (held_cap && (!cap_valid || {cap_kind, cap_conn, cap_data} !== last_cap[521:1])) begin
        fail("capsule changed before it was taken");
      end
      if (held_perr && (!perr_valid || {perr_conn, perr_code} !== last_perr)) begin
        fail("error changed before it was taken");
      end
      if (held_budget && (!cfg_budget_valid || {cfg_budget_conn, cfg_budget_value} !== last_budget)) begin
        fail("budget write changed before it was taken");
      end
      if (held_data && (!adata_valid || {adata_conn, adata_bytes, adata_last, adata_data} !== last_data)) begin
        fail("data beat changed before it was taken");
      end
      held_cap    <= cap_valid && !cap_ready;
      held_perr   <= perr_valid && !perr_ready;
      held_budget <= cfg_budget_valid && !cfg_budget_ready;
      held_data   <= adata_valid && !adata_ready;
      last_cap    <= {cap_kind, cap_conn, cap_data, 1'b0};
      last_perr   <= {perr_conn, perr_code};
      last_budget <= {cfg_budget_conn, cfg_budget_value};
      last_data   <= {adata_conn, adata_bytes, adata_last, adata_data};
    end
  end

  // SEQUENCE
  initial begin
    string prefix;
    real   rate;
    real   min_rate;
    real   max_capsule_cycles;
    int    wait_cycles;

    if (!$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "no +prefix=PATH");
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("seed=%d", seed));
    rate_mode = $test$plusargs("rate");
    trace     = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    min_rate = 0.0;
    max_capsule_cycles = 0.0;
    void'($value$plusargs("min_rate=%f", min_rate));
    void'($value$plusargs("max_capsule_cycles=%f", max_capsule_cycles));
    void'($urandom(seed));
    read_files(prefix);
    checking = (transfers.size() == 0) || (transfers[0].reset_after < 0);

    cycle      = 0;
    por_n      = 1'b0;
    rst_n      = 1'b0;
    ports_open = 1'b0;
    rx_tvalid  = 1'b0;
    h2c_hold   = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lookup_history[i] = 9'd0;
    end
    repeat (16) @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    ports_open = 1'b1;

    drive_stream();

    wait_cycles = 0;
    while ((headers.size() != 0 || errors_expected.size() != 0 || capsules.size() != 0 || budgets.size() != 0
            || beats.size() != 0 || verdicts.size() != 0) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (20) @(negedge clk);

    if (headers.size() != 0 || errors_expected.size() != 0 || capsules.size() != 0 || budgets.size() != 0
        || beats.size() != 0 || verdicts.size() != 0) begin
      fail($sformatf("left over: %0d headers, %0d errors, %0d capsules, %0d budgets, %0d data beats, %0d verdicts",
                     headers.size(), errors_expected.size(), capsules.size(), budgets.size(), beats.size(),
                     verdicts.size()));
    end
    if (int'(cfg_max_r2tl) != max_r2tl_expected) begin
      fail($sformatf("MAX_R2TL %0d, expected %0d", cfg_max_r2tl, max_r2tl_expected));
    end

    $display("lookups %0d, lookups without a header event %0d", lookups, orphans);
    if (pdu_beats > 0) begin
      rate = real'(pdu_beats) / real'(last_beat_cycle - first_pdu_beat_cycle + 1);
      $display("receive beats %0d in %0d cycles: %0.4f beats per cycle", pdu_beats,
               last_beat_cycle - first_pdu_beat_cycle + 1, rate);
      if (rate < min_rate) begin
        fail($sformatf("rate %0.4f below %0.4f", rate, min_rate));
      end
    end
    if (capsule_count > 1) begin
      rate = real'(last_capsule_cycle - first_capsule_cycle) / real'(capsule_count - 1);
      $display("capsules %0d, %0.3f cycles per capsule", capsule_count, rate);
      if (max_capsule_cycles > 0.0 && rate > max_capsule_cycles) begin
        fail($sformatf("%0.3f cycles per capsule, above %0.3f", rate, max_capsule_cycles));
      end
    end
    if (errors != 0) begin
      $fatal(1, "ntrx_front_tb FAILED with %0d errors (%s)", errors, prefix);
    end
    $display("ntrx_front_tb PASSED (%s)", prefix);
    $finish;
  end

endmodule
