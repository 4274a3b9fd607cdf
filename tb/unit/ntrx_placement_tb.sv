// Unit testbench of the placement unit against a host memory and an AXI4 slave model.
module ntrx_placement_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ntrx_pkg::*;

  parameter int WC_ENTRIES = 8;

  // Every grant's buffer sits in a 512 KB region of its own. The regions cross bit 63 after
  // the first 1024 grants.
  localparam longint REGION_SHIFT = 19;
  localparam longint REGION_ZERO  = 64'h7fff_ffff_e000_0000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // DEVICE UNDER TEST
  logic              por_n = 1'b0;
  logic              rst_n = 1'b0;
  logic [BIST_W-1:0] bist_ctrl = '0;
  logic [3:0]        bist_error;
  logic              adata_valid = 1'b0;
  logic              adata_ready;
  logic [255:0]      adata_data = '0;
  logic [5:0]        adata_bytes = '0;
  logic              adata_last = 1'b0;
  logic [7:0]        adata_conn = '0;
  logic              ddgst_valid = 1'b0;
  logic              ddgst_bad = 1'b0;
  logic              vrd_valid = 1'b0;
  logic              vrd_ready;
  logic              vrd_place = 1'b0;
  logic              vrd_has_data = 1'b0;
  logic [7:0]        vrd_conn = '0;
  logic [8:0]        vrd_ttag = '0;
  logic [15:0]       vrd_cccid = '0;
  logic [8:0]        vrd_slot = '0;
  logic [17:0]       vrd_offset = '0;
  logic [17:0]       vrd_length = '0;
  logic              vrd_grant_last = 1'b0;
  logic              vrd_cmd_last = 1'b0;
  logic              vrd_close = 1'b0;
  logic              slot_rd_valid;
  logic              slot_rd_ready = 1'b0;
  logic [8:0]        slot_rd_slot;
  logic              slot_rd_resp_valid = 1'b0;
  logic [63:0]       slot_rd_addr = '0;
  logic [8:0]        slot_rd_bufid = '0;
  logic [17:0]       slot_rd_r2to = '0;
  logic [17:0]       slot_rd_r2tl = '0;
  logic              gdone_valid;
  logic              gdone_ready = 1'b0;
  logic [7:0]        gdone_conn;
  logic [8:0]        gdone_ttag;
  logic [15:0]       gdone_cccid;
  logic [8:0]        gdone_slot;
  logic [8:0]        gdone_bufid;
  logic [17:0]       gdone_bytes;
  logic [2:0]        gdone_status;
  logic              gdone_cmd_last;
  logic              gdone_close;
  logic              host_awvalid;
  logic              host_awready = 1'b0;
  logic [3:0]        host_awid;
  logic [63:0]       host_awaddr;
  logic [7:0]        host_awlen;
  logic [2:0]        host_awsize;
  logic [1:0]        host_awburst;
  logic              host_wvalid;
  logic              host_wready = 1'b0;
  logic [255:0]      host_wdata;
  logic [31:0]       host_wstrb;
  logic              host_wlast;
  logic              host_bvalid = 1'b0;
  logic              host_bready;
  logic [3:0]        host_bid = '0;
  logic [1:0]        host_bresp = '0;

  ntrx_placement #(
    .WC_ENTRIES (WC_ENTRIES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .por_n              (por_n),
    .scan_en            (1'b0),
    .bist_ctrl          (bist_ctrl),
    .bist_error         (bist_error),
    .adata_valid        (adata_valid),
    .adata_ready        (adata_ready),
    .adata_data         (adata_data),
    .adata_bytes        (adata_bytes),
    .adata_last         (adata_last),
    .adata_conn         (adata_conn),
    .ddgst_valid        (ddgst_valid),
    .ddgst_bad          (ddgst_bad),
    .vrd_valid          (vrd_valid),
    .vrd_ready          (vrd_ready),
    .vrd_place          (vrd_place),
    .vrd_has_data       (vrd_has_data),
    .vrd_conn           (vrd_conn),
    .vrd_ttag           (vrd_ttag),
    .vrd_cccid          (vrd_cccid),
    .vrd_slot           (vrd_slot),
    .vrd_offset         (vrd_offset),
    .vrd_length         (vrd_length),
    .vrd_grant_last     (vrd_grant_last),
    .vrd_cmd_last       (vrd_cmd_last),
    .vrd_close          (vrd_close),
    .slot_rd_valid      (slot_rd_valid),
    .slot_rd_ready      (slot_rd_ready),
    .slot_rd_slot       (slot_rd_slot),
    .slot_rd_resp_valid (slot_rd_resp_valid),
    .slot_rd_addr       (slot_rd_addr),
    .slot_rd_bufid      (slot_rd_bufid),
    .slot_rd_r2to       (slot_rd_r2to),
    .slot_rd_r2tl       (slot_rd_r2tl),
    .gdone_valid        (gdone_valid),
    .gdone_ready        (gdone_ready),
    .gdone_conn         (gdone_conn),
    .gdone_ttag         (gdone_ttag),
    .gdone_cccid        (gdone_cccid),
    .gdone_slot         (gdone_slot),
    .gdone_bufid        (gdone_bufid),
    .gdone_bytes        (gdone_bytes),
    .gdone_status       (gdone_status),
    .gdone_cmd_last     (gdone_cmd_last),
    .gdone_close        (gdone_close),
    .host_awvalid       (host_awvalid),
    .host_awready       (host_awready),
    .host_awid          (host_awid),
    .host_awaddr        (host_awaddr),
    .host_awlen         (host_awlen),
    .host_awsize        (host_awsize),
    .host_awburst       (host_awburst),
    .host_wvalid        (host_wvalid),
    .host_wready        (host_wready),
    .host_wdata         (host_wdata),
    .host_wstrb         (host_wstrb),
    .host_wlast         (host_wlast),
    .host_bvalid        (host_bvalid),
    .host_bready        (host_bready),
    .host_bid           (host_bid),
    .host_bresp         (host_bresp)
  );

  // TRAFFIC
  // A grant owns one buffer, placed in a region of its own so that every host address
  // names the grant it belongs to. Its bytes sit in the data pool from pool onwards. Slots
  // are taken in turn and name their grant's buffer from its first verdict on.
  typedef struct {
    int     conn;
    int     ttag;
    int     cccid;
    int     slot;
    int     bufid;
    longint base;
    int     r2to;         // DATAO of the grant's first byte
    int     bytes;
    int     pool;
    bit     cmd_last;
    bit     host_error;   // the slave answers SLVERR inside this buffer
    bit     digest;       // a PDU of it failed its digest or was cut
    bit     any_data;     // a placed PDU of it moved data
    bit     complete;     // its last PDU was sent
    bit     old;          // sent before an engine reset
    bit     close;        // ended by a close marker
  } grant_t;

  typedef struct {
    int grant;            // -1 for a PDU that is not placed
    int conn;
    bit place;
    bit has_data;
    int offset;
    int length;
    int arrived;          // data bytes on the data channel
    bit bad;
    bit grant_last;
    bit cmd_last;
    int pool;
    bit close;            // close marker, cutting its grant when cmd_last is set
  } pdu_t;

  grant_t     grants[$];
  pdu_t       pdus[$];
  logic [7:0] pool[$];
  bit         pool_expected[$];
  byte        pool_writes[$];
  longint     pool_burst[$];
  int         expected_done[256][$];
  int         region_first = 0;
  longint     slot_base[512];
  int         slot_bufid[512];
  int         slot_r2to[512];
  int         slot_r2tl[512];

  // SCENARIO SETTINGS
  int  grant_min;
  int  grant_max;
  int  pdu_min;
  int  pdu_max;
  int  conn_count;
  int  stick_percent;        // chance that a PDU follows one of the same connection
  int  round_robin;          // rotate connections in order
  int  misalign;             // 0 aligned, 1 random lane, 2 random byte in the buffer
  int  drop_percent;
  int  bad_percent;
  int  cut_percent;
  int  phantom_percent;
  int  close_percent;        // chance of a close marker after a cut PDU or between grants
  int  host_error_percent;
  int  cmd_last_percent;
  int  data_percent;         // chance of offering a data beat in a cycle
  int  data_gap;             // idle cycles after each PDU's data
  int  verdict_percent;
  int  verdict_lead;         // PDUs the verdicts may run ahead of the data
  int  verdict_delay;        // when not negative, a verdict waits this long after its data starts
  int  slot_percent;
  int  slot_latency_min;
  int  slot_latency_max;
  int  digest_delay_max;
  int  gdone_percent;
  int  aw_percent;
  int  w_percent;
  int  b_latency_min;
  int  b_latency_max;

  task automatic default_settings();
    grant_min          = 1;
    grant_max          = 20000;
    pdu_min            = 1;
    pdu_max            = 4096;
    conn_count         = 6;
    stick_percent      = 50;
    round_robin        = 0;
    misalign           = 2;
    drop_percent       = 0;
    bad_percent        = 0;
    cut_percent        = 0;
    phantom_percent    = 0;
    close_percent      = 0;
    host_error_percent = 0;
    cmd_last_percent   = 50;
    data_percent       = 80;
    data_gap           = 0;
    verdict_percent    = 80;
    verdict_lead       = 3;
    verdict_delay      = -1;
    slot_percent       = 70;
    slot_latency_min   = 1;
    slot_latency_max   = 6;
    digest_delay_max   = 6;
    gdone_percent      = 70;
    aw_percent         = 80;
    w_percent          = 80;
    b_latency_min      = 1;
    b_latency_max      = 80;
  endtask

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int new_grant(input int conn);
    grant_t g;
    int     index;
    int     lane;
    index = grants.size();
    lane = 0;
    if (misalign == 1) begin
      lane = pick(1, 31);
    end else if (misalign == 2) begin
      lane = pick(0, 31);
    end
    g.conn       = conn;
    g.ttag       = pick(0, 511);
    g.cccid      = pick(0, 65535);
    g.slot       = index % 512;
    g.bufid      = pick(0, 511);
    g.base       = REGION_ZERO + (longint'(index) << REGION_SHIFT) + longint'(lane);
    g.bytes      = pick(grant_min, grant_max);
    g.r2to       = g.bytes < 262144 ? pick(0, 262144 - g.bytes) : 0;
    g.pool       = pool.size();
    g.cmd_last   = chance(cmd_last_percent);
    g.host_error = chance(host_error_percent);
    g.digest     = 1'b0;
    g.close      = 1'b0;
    g.any_data   = 1'b0;
    g.complete   = 1'b0;
    g.old        = 1'b0;
    for (int i = 0; i < g.bytes; i++) begin
      pool.push_back(8'($urandom));
      pool_expected.push_back(1'b0);
      pool_writes.push_back(8'd0);
      pool_burst.push_back(-1);
    end
    grants.push_back(g);
    return index;
  endfunction

  // A PDU that is not placed carries bytes of its own, which must never reach the host.
  task automatic add_drop();
    pdu_t p;
    p.grant      = -1;
    p.conn       = 255;
    p.place      = 1'b0;
    p.has_data   = 1'b1;
    p.offset     = pick(0, 1000);
    p.length     = pick(1, 700);
    p.arrived    = p.length;
    p.bad        = chance(50);
    p.grant_last = 1'b0;
    p.cmd_last   = 1'b0;
    p.pool       = pool.size();
    p.close      = 1'b0;
    for (int i = 0; i < p.length; i++) begin
      pool.push_back(8'($urandom));
      pool_expected.push_back(1'b0);
      pool_writes.push_back(8'd0);
      pool_burst.push_back(-1);
    end
    pdus.push_back(p);
  endtask

  // Grants of each connection follow each other. PDUs of different connections interleave,
  // and a cut PDU ends its grant there, as the engine's fatal error would.
  task automatic build(input int grant_total);
    int current[256];
    int next_offset[256];
    int started;
    int last_conn;
    int turn;
    bit busy;
    started = 0;
    last_conn = 0;
    turn = 0;
    for (int c = 0; c < 256; c++) begin
      current[c] = -1;
    end
    forever begin
      int   c;
      int   g;
      int   length;
      pdu_t p;
      busy = 1'b0;
      for (int i = 0; i < conn_count; i++) begin
        busy |= current[i] >= 0;
      end
      if (!busy && started == grant_total) begin
        break;
      end
      if (round_robin != 0) begin
        c = turn;
        turn = (turn + 1) % conn_count;
      end else if (chance(stick_percent) && current[last_conn] >= 0) begin
        c = last_conn;
      end else begin
        c = pick(0, conn_count - 1);
      end
      if (current[c] < 0) begin
        if (started == grant_total) begin
          continue;
        end
        // a close of a connection with no grant outstanding reads no slot
        if (chance(close_percent)) begin
          g = new_grant(c);
          grants[g].close    = 1'b1;
          grants[g].complete = 1'b1;
          add_marker(g, 1'b0);
        end
        current[c] = new_grant(c);
        next_offset[c] = 0;
        started++;
      end
      last_conn = c;
      if (chance(drop_percent)) begin
        add_drop();
      end
      g = current[c];
      length = pick(pdu_min, pdu_max);
      if (length > grants[g].bytes - next_offset[c]) begin
        length = grants[g].bytes - next_offset[c];
      end
      p.grant      = g;
      p.conn       = c;
      p.place      = 1'b1;
      p.has_data   = 1'b1;
      p.offset     = next_offset[c];
      p.length     = length;
      p.arrived    = length;
      p.bad        = chance(bad_percent);
      p.grant_last = next_offset[c] + length == grants[g].bytes;
      p.cmd_last   = grants[g].cmd_last;
      p.pool       = grants[g].pool + next_offset[c];
      p.close      = 1'b0;
      if (p.grant_last && chance(phantom_percent)) begin
        p.has_data = 1'b0;
        p.arrived  = 0;
      end else if (chance(cut_percent)) begin
        p.arrived = pick(1, length);
        p.bad     = 1'b1;
        if (p.arrived < length) begin
          p.grant_last = 1'b0;
        end
      end
      if (p.bad || !p.has_data) begin
        grants[g].digest = 1'b1;
      end
      if (p.has_data) begin
        grants[g].any_data = 1'b1;
      end
      for (int i = 0; i < p.arrived; i++) begin
        pool_expected[p.pool + i] = 1'b1;
      end
      pdus.push_back(p);
      next_offset[c] += length;
      if (p.grant_last) begin
        grants[g].complete = 1'b1;
        expected_done[c].push_back(g);
        current[c] = -1;
      end else if (p.arrived < p.length) begin
        current[c] = -1;
        if (chance(close_percent)) begin
          grants[g].close    = 1'b1;
          grants[g].complete = 1'b1;
          add_marker(g, 1'b1);
        end
      end
    end
  endtask

  // A close marker comes as a placed verdict without data that ends its grant. It passes once
  // every earlier burst has its response, and reads the slot of the grant it cut.
  task automatic add_marker(input int g, input bit cut);
    pdu_t m;
    m.grant      = g;
    m.conn       = grants[g].conn;
    m.place      = 1'b1;
    m.has_data   = 1'b0;
    m.offset     = 0;
    m.length     = 1;
    m.arrived    = 0;
    m.bad        = 1'b0;
    m.grant_last = 1'b1;
    m.cmd_last   = cut;
    m.pool       = grants[g].pool;
    m.close      = 1'b1;
    pdus.push_back(m);
    expected_done[m.conn].push_back(g);
  endtask

  // DATA CHANNEL
  int data_index = 0;
  int verdict_index = 0;
  int data_sent = 0;
  int data_idle = 0;
  int digest_due[$];
  bit digest_bad[$];
  longint digest_last_due = 0;
  longint data_beats = 0;
  longint data_stalls = 0;
  longint data_first = -1;
  longint data_last = 0;
  longint data_start[$];

  function automatic bit next_data_pdu();
    while (data_index < pdus.size() && !pdus[data_index].has_data) begin
      if (data_start.size() == data_index) begin
        data_start.push_back(cycle);
      end
      data_index++;
    end
    return data_index < pdus.size();
  endfunction

  task automatic offer_beat();
    pdu_t p;
    int   count;
    p = pdus[data_index];
    if (data_start.size() == data_index) begin
      data_start.push_back(cycle);
    end
    count = p.arrived - data_sent;
    if (count > 32) begin
      count = 32;
    end
    for (int i = 0; i < 32; i++) begin
      adata_data[8*i +: 8] <= (i < count) ? pool[p.pool + data_sent + i] : 8'($urandom);
    end
    adata_bytes <= 6'(count);
    adata_last  <= data_sent + count == p.arrived;
    adata_conn  <= 8'(p.conn);
    adata_valid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      adata_valid <= 1'b0;
      data_sent = 0;
      data_idle = 0;
    end else begin
      if (adata_valid && adata_ready) begin
        data_beats++;
        if (data_first < 0) begin
          data_first = cycle;
        end
        data_last = cycle;
        data_sent += int'(adata_bytes);
        if (adata_last) begin
          longint due;
          due = cycle + 1 + longint'(pick(0, digest_delay_max));
          if (due <= digest_last_due) begin
            due = digest_last_due + 1;
          end
          digest_last_due = due;
          digest_due.push_back(int'(due));
          digest_bad.push_back(pdus[data_index].bad);
          data_index++;
          data_sent = 0;
          data_idle = data_gap;
        end
        adata_valid <= 1'b0;
      end else if (adata_valid) begin
        data_stalls++;
      end
      if (!(adata_valid && !adata_ready)) begin
        if (data_idle > 0) begin
          data_idle--;
        end else if (next_data_pdu() && data_index < verdict_index + 8 + verdict_lead
                     && chance(data_percent)) begin
          offer_beat();
        end
      end
    end
  end

  always @(posedge clk) begin
    ddgst_valid <= 1'b0;
    if (!rst_n) begin
      digest_due.delete();
      digest_bad.delete();
    end else if (digest_due.size() > 0 && longint'(digest_due[0]) <= cycle) begin
      ddgst_valid <= 1'b1;
      ddgst_bad   <= digest_bad[0];
      void'(digest_due.pop_front());
      void'(digest_bad.pop_front());
    end
  end

  // VERDICTS

  task automatic offer_verdict(input pdu_t p);
    vrd_valid      <= 1'b1;
    vrd_place      <= p.place;
    vrd_has_data   <= p.has_data;
    vrd_conn       <= 8'(p.conn);
    vrd_offset     <= p.grant >= 0 ? 18'(grants[p.grant].r2to + p.offset) : 18'($urandom);
    vrd_length     <= 18'(p.length);
    vrd_grant_last <= p.grant_last;
    vrd_cmd_last   <= p.cmd_last & p.grant_last;
    vrd_close      <= p.close;
    if (p.close) begin
      vrd_offset <= 18'd0;
    end
    if (p.grant >= 0) begin
      slot_base[grants[p.grant].slot]  = grants[p.grant].base;
      slot_bufid[grants[p.grant].slot] = grants[p.grant].bufid;
      slot_r2to[grants[p.grant].slot]  = grants[p.grant].r2to;
      slot_r2tl[grants[p.grant].slot]  = grants[p.grant].bytes % 262144;
      vrd_ttag        <= 9'(grants[p.grant].ttag);
      vrd_cccid       <= 16'(grants[p.grant].cccid);
      vrd_slot        <= 9'(grants[p.grant].slot);
    end else begin
      vrd_ttag        <= 9'($urandom);
      vrd_cccid       <= 16'($urandom);
      vrd_slot        <= 9'($urandom);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
    end else begin
      if (vrd_valid && vrd_ready) begin
        verdict_index++;
        vrd_valid <= 1'b0;
      end
      if (!(vrd_valid && !vrd_ready) && verdict_index < pdus.size()
          && (verdict_delay < 0 ? verdict_index <= data_index + verdict_lead
              : verdict_index < data_start.size()
                && cycle >= data_start[verdict_index] + longint'(verdict_delay))
          && chance(verdict_percent)) begin
        offer_verdict(pdus[verdict_index]);
      end
    end
  end

  // SLOT READS
  int slot_due[$];
  int slot_asked[$];

  always @(posedge clk) begin
    slot_rd_resp_valid <= 1'b0;
    if (!rst_n) begin
      slot_rd_ready <= 1'b0;
      slot_due.delete();
      slot_asked.delete();
    end else begin
      if (slot_rd_valid && slot_rd_ready) begin
        longint due;
        due = cycle + longint'(pick(slot_latency_min, slot_latency_max));
        if (slot_due.size() > 0 && due <= longint'(slot_due[$])) begin
          due = longint'(slot_due[$]) + 1;
        end
        slot_due.push_back(int'(due));
        slot_asked.push_back(int'(slot_rd_slot));
      end
      if (slot_due.size() > 0 && longint'(slot_due[0]) <= cycle) begin
        slot_rd_resp_valid <= 1'b1;
        slot_rd_addr       <= slot_base[slot_asked[0]];
        slot_rd_bufid      <= 9'(slot_bufid[slot_asked[0]]);
        slot_rd_r2to       <= 18'(slot_r2to[slot_asked[0]]);
        slot_rd_r2tl       <= 18'(slot_r2tl[slot_asked[0]]);
        void'(slot_due.pop_front());
        void'(slot_asked.pop_front());
      end
      slot_rd_ready <= chance(slot_percent);
    end
  end

  // GRANT DONE
  longint burst_answered = 0;
  int     done_count = 0;
  int     closes_done = 0;

  task automatic check_done();
    int     g;
    int     status;
    grant_t r;
    if (expected_done[gdone_conn].size() == 0) begin
      fail($sformatf("grant done on connection %0d, none expected", gdone_conn));
      return;
    end
    g = expected_done[gdone_conn].pop_front();
    r = grants[g];
    status = (r.host_error && r.any_data) ? 3 : (r.digest ? 1 : 0);
    if (gdone_close != r.close) begin
      fail($sformatf("grant %0d done with close %0d", g, gdone_close));
    end
    if (r.close) begin
      // the status and, without a cut grant, the slot's fields are not used
      if (int'(gdone_ttag) != r.ttag || int'(gdone_cccid) != r.cccid || int'(gdone_slot) != r.slot
          || gdone_cmd_last && int'(gdone_bufid) != r.bufid) begin
        fail($sformatf("close marker %0d done with ttag %0d cccid %0d slot %0d bufid %0d, expected %0d %0d %0d %0d",
                       g, gdone_ttag, gdone_cccid, gdone_slot, gdone_bufid, r.ttag, r.cccid, r.slot, r.bufid));
      end
      for (int i = 0; i < r.bytes; i++) begin
        if (pool_expected[r.pool + i]
            && (pool_writes[r.pool + i] != 8'd1 || pool_burst[r.pool + i] >= burst_answered)) begin
          fail($sformatf("close marker %0d done before byte %0d was written and answered", g, i));
          break;
        end
      end
      done_count++;
      closes_done++;
      return;
    end
    if (int'(gdone_ttag) != r.ttag || int'(gdone_cccid) != r.cccid || int'(gdone_slot) != r.slot
        || int'(gdone_bufid) != r.bufid || int'(gdone_bytes) != (r.bytes % 262144)
        || gdone_cmd_last != r.cmd_last || int'(gdone_status) != status) begin
      fail($sformatf("grant %0d done with ttag %0d cccid %0d slot %0d bufid %0d bytes %0d last %0d status %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                     g, gdone_ttag, gdone_cccid, gdone_slot, gdone_bufid, gdone_bytes,
                     gdone_cmd_last, gdone_status, r.ttag, r.cccid, r.slot, r.bufid, r.bytes,
                     r.cmd_last, status));
    end
    for (int i = 0; i < r.bytes; i++) begin
      if (pool_expected[r.pool + i]
          && (pool_writes[r.pool + i] != 8'd1 || pool_burst[r.pool + i] >= burst_answered)) begin
        fail($sformatf("grant %0d done before byte %0d was written and answered", g, i));
        break;
      end
    end
    done_count++;
  endtask

  always @(posedge clk) begin
    if (rst_n && gdone_valid && gdone_ready) begin
      check_done();
    end
    gdone_ready <= chance(gdone_percent);
  end

  // AXI4 SLAVE AND HOST MEMORY
  // Beats may come before their address. Each burst is answered after its last beat and
  // its address have both arrived, in order, after b_latency cycles.
  typedef struct {
    longint address;
    int     length;
    bit     old;              // on offer or taken before the engine reset
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    bit           zero_due;   // sent during a drain, so its strobes must be empty
  } beat_t;

  burst_t bursts[$];
  beat_t  beats[$];
  int     beat_in_burst = 0;
  longint burst_number = 0;
  int     answer_due[$];
  bit     answer_error[$];
  longint host_beats = 0;
  longint host_first = -1;
  longint host_last = 0;
  longint reset_cycle = -1;
  bit     offer_at_reset = 1'b0;
  int     old_bursts = 0;
  bit     aw_old_pending = 1'b0;

  function automatic int region_of(input longint address);
    return int'((address - REGION_ZERO) >> REGION_SHIFT);
  endfunction

  task automatic write_beat(input longint address, input beat_t b);
    int g;
    for (int i = 0; i < 32; i++) begin
      longint a;
      longint index;
      if (!b.strobe[i]) begin
        continue;
      end
      a = address + longint'(i);
      g = region_of(a);
      if (g < 0 || g >= grants.size()) begin
        fail($sformatf("write outside every buffer at %h", a));
        continue;
      end
      index = a - grants[g].base;
      if (index < 0 || index >= longint'(grants[g].bytes)) begin
        fail($sformatf("write outside grant %0d at %h", g, a));
        continue;
      end
      index += longint'(grants[g].pool);
      if (!pool_expected[index]) begin
        fail($sformatf("write of a byte not placed, grant %0d offset %0d", g, a - grants[g].base));
      end else if (pool_writes[index] != 8'd0) begin
        fail($sformatf("byte written twice, grant %0d offset %0d", g, a - grants[g].base));
      end else if (b.data[8*i +: 8] !== pool[index]) begin
        fail($sformatf("wrong data, grant %0d offset %0d lane %0d got %h want %h base %h", g, a - grants[g].base, i, b.data[8*i +: 8], pool[index], grants[g].base));
      end
      pool_writes[index]++;
      pool_burst[index] = burst_number;
    end
  endtask

  task automatic match_beats();
    while (beats.size() > 0 && bursts.size() > 0) begin
      beat_t  b;
      burst_t h;
      b = beats.pop_front();
      h = bursts[0];
      if (b.zero_due && h.old && b.strobe != 32'd0) begin
        fail("a beat owed from before the reset has strobes");
      end
      write_beat(h.address + longint'(32 * beat_in_burst), b);
      if (b.last != (beat_in_burst == h.length)) begin
        fail($sformatf("wlast %0d on beat %0d of a burst of %0d", b.last, beat_in_burst, h.length + 1));
      end
      if (beat_in_burst == h.length) begin
        int g;
        g = region_of(h.address);
        answer_due.push_back(int'(cycle + longint'(pick(b_latency_min, b_latency_max))));
        answer_error.push_back(g >= 0 && g < grants.size() && grants[g].host_error);
        if (h.old) begin
          old_bursts--;
        end
        void'(bursts.pop_front());
        beat_in_burst = 0;
        burst_number++;
      end else begin
        beat_in_burst++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!por_n) begin
      host_awready <= 1'b0;
      host_wready  <= 1'b0;
      host_bvalid  <= 1'b0;
    end else begin
      // first cycle of an engine reset
      if (!rst_n && reset_cycle < 0) begin
        reset_cycle = cycle;
        offer_at_reset = host_wvalid;
        for (int i = 0; i < bursts.size(); i++) begin
          if (!bursts[i].old) begin
            bursts[i].old = 1'b1;
            old_bursts++;
          end
        end
        aw_old_pending = host_awvalid;
      end
      if (host_awvalid && host_awready) begin
        burst_t h;
        h.address = longint'(host_awaddr);
        h.length  = int'(host_awlen);
        h.old     = aw_old_pending;
        if (aw_old_pending) begin
          old_bursts++;
          aw_old_pending = 1'b0;
        end else if (old_bursts > 0) begin
          fail("a new burst starts before the drain ends");
        end
        bursts.push_back(h);
      end
      if (host_wvalid && host_wready) begin
        beat_t b;
        b.data     = host_wdata;
        b.strobe   = host_wstrb;
        b.last     = host_wlast;
        b.zero_due = reset_cycle >= 0 && !offer_at_reset;
        offer_at_reset = 1'b0;
        beats.push_back(b);
        host_beats++;
        if (host_first < 0) begin
          host_first = cycle;
        end
        host_last = cycle;
      end
      match_beats();
      if (host_bvalid && host_bready) begin
        host_bvalid <= 1'b0;
        burst_answered++;
      end
      if (!(host_bvalid && !host_bready) && answer_due.size() > 0
          && longint'(answer_due[0]) <= cycle) begin
        host_bvalid <= 1'b1;
        host_bresp  <= answer_error[0] ? 2'b10 : 2'b00;
        void'(answer_due.pop_front());
        void'(answer_error.pop_front());
      end
      host_awready <= chance(aw_percent);
      host_wready  <= chance(w_percent);
    end
  end

  // AXI RULES
  // An offered transfer stays unchanged until taken, across rst_n as well.
  logic         aw_held = 1'b0;
  logic [63:0]  aw_held_addr;
  logic [7:0]   aw_held_len;
  logic         w_held = 1'b0;
  logic [255:0] w_held_data;
  logic [31:0]  w_held_strb;
  logic         w_held_last;
  logic         por_seen = 1'b0;

  always @(posedge clk) begin
    por_seen <= por_n;
    if (por_n && por_seen) begin
      if (aw_held && (!host_awvalid || host_awaddr != aw_held_addr || host_awlen != aw_held_len)) begin
        fail("burst address withdrawn or changed while on offer");
      end
      if (w_held && (!host_wvalid || host_wdata != w_held_data || host_wstrb != w_held_strb
                     || host_wlast != w_held_last)) begin
        fail("beat withdrawn or changed while on offer");
      end
      if (host_awvalid) begin
        if (host_awid != 4'd0 || host_awsize != 3'd5 || host_awburst != 2'b01 || host_awlen > 8'd15
            || host_awaddr[4:0] != 5'd0
            || ({1'b0, host_awaddr[11:0]} + 13'd32 * (13'(host_awlen) + 13'd1)) > 13'd4096) begin
          fail($sformatf("illegal burst at %h, length %0d", host_awaddr, host_awlen));
        end
      end
      if (!host_bready) begin
        fail("bready low outside power-on reset");
      end
    end
    aw_held      <= por_n && host_awvalid && !host_awready;
    aw_held_addr <= host_awaddr;
    aw_held_len  <= host_awlen;
    w_held       <= por_n && host_wvalid && !host_wready;
    w_held_data  <= host_wdata;
    w_held_strb  <= host_wstrb;
    w_held_last  <= host_wlast;
  end

  // SEQUENCE
  task automatic power_on();
    por_n = 1'b0;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    reset_cycle = -1;
  endtask

  // Drivers stop at the reset, so every grant sent so far may be cut anywhere. Their bytes
  // may still be written, once and right, and their records are lost.
  task automatic engine_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    for (int g = 0; g < grants.size(); g++) begin
      grants[g].old = 1'b1;
    end
    for (int c = 0; c < 256; c++) begin
      expected_done[c].delete();
    end
    data_index = pdus.size();
    verdict_index = pdus.size();
    while (data_start.size() < pdus.size()) begin
      data_start.push_back(0);
    end
    repeat (length - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_scenario();
    region_first = grants.size();
  endtask

  task automatic wait_for(input int which, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if ((which == 0 && host_awvalid) || (which == 1 && host_wvalid)
          || (which == 2 && host_wvalid && !host_wlast)) begin
        break;
      end
    end
  endtask

  task automatic wait_quiet(input longint limit);
    longint start;
    bit     pending;
    start = cycle;
    forever begin
      @(negedge clk);
      pending = verdict_index < pdus.size() || data_index < pdus.size() && next_data_pdu()
              || bursts.size() > 0 || beats.size() > 0 || answer_due.size() > 0 || host_bvalid;
      for (int c = 0; c < 256; c++) begin
        pending |= expected_done[c].size() > 0;
      end
      if (!pending) begin
        repeat (200) @(negedge clk);
        if (dut.u_former.tag_valid != '0) begin
          fail("combining entries still held after the time-out");
        end
        break;
      end
      if (cycle - start > limit) begin
        fail("traffic did not finish");
        break;
      end
    end
  endtask

  task automatic check_pool();
    for (int g = region_first; g < grants.size(); g++) begin
      if (grants[g].old) begin
        continue;
      end
      for (int i = 0; i < grants[g].bytes; i++) begin
        if (pool_expected[grants[g].pool + i] && pool_writes[grants[g].pool + i] != 8'd1) begin
          fail($sformatf("grant %0d byte %0d written %0d times", g, i, pool_writes[grants[g].pool + i]));
          break;
        end
      end
    end
  endtask

  task automatic report_rate(input string name);
    real host_rate;
    real data_rate;
    host_rate = real'(host_beats) / real'(host_last - host_first + 1);
    data_rate = real'(data_beats) / real'(data_last - data_first + 1);
    $display("%s: host_beats_per_cycle %0.4f data_beats_per_cycle %0.4f data_stall_cycles %0d host_beats %0d cycles %0d",
             name, host_rate, data_rate, data_stalls, host_beats, host_last - host_first + 1);
  endtask

  task automatic clear_rate();
    host_beats  = 0;
    host_first  = -1;
    data_beats  = 0;
    data_first  = -1;
    data_stalls = 0;
  endtask

  // SCENARIOS
  task automatic run_random(input string name, input int grant_total);
    start_scenario();
    build(grant_total);
    wait_quiet(2000000);
    check_pool();
    $display("%s: %0d PDUs, %0d grants done, %0d errors so far", name, pdus.size(), done_count, errors);
  endtask

  // The data of a PDU follows its header at once, and its verdict comes some cycles after
  // the header, as the engine's grant check takes them.
  task automatic rate_settings(input int lane, input int grant_bytes, input int pdu_bytes,
                               input int gap);
    default_settings();
    grant_min       = grant_bytes;
    grant_max       = grant_bytes;
    pdu_min         = pdu_bytes;
    pdu_max         = pdu_bytes;
    conn_count      = 8;
    round_robin     = 1;
    misalign        = lane;
    data_percent    = 100;
    data_gap        = gap;
    verdict_percent = 100;
    verdict_delay   = 6;
    slot_percent    = 100;
    slot_latency_min = 4;
    slot_latency_max = 4;
    digest_delay_max = 2;
    gdone_percent   = 100;
    aw_percent      = 100;
    w_percent       = 100;
    b_latency_min   = 64;
    b_latency_max   = 64;
  endtask

  task automatic run_rate(input string name, input int lane, input int grant_bytes,
                          input int pdu_bytes, input int gap, input int conns = 8);
    rate_settings(lane, grant_bytes, pdu_bytes, gap);
    conn_count = conns;
    start_scenario();
    clear_rate();
    build(160 * 4096 / grant_bytes);
    wait_quiet(200000);
    check_pool();
    report_rate(name);
  endtask

  // Engine resets land in chosen phases of the host bursts: an address on offer, a beat on
  // offer, the middle of a burst, and quiet. Each is held for the minimum length.
  task automatic run_resets();
    default_settings();
    b_latency_min = 20;
    b_latency_max = 120;
    for (int phase = 0; phase < 8; phase++) begin
      start_scenario();
      build(12);
      repeat (pick(300, 900)) @(negedge clk);
      case (phase % 4)
        0: begin
          aw_percent = 0;
          repeat (pick(5, 40)) @(negedge clk);
          wait_for(0, 5000);
        end
        1: begin
          w_percent = 0;
          repeat (pick(5, 40)) @(negedge clk);
          wait_for(1, 5000);
        end
        2: begin
          wait_for(2, 5000);
        end
        default: begin
        end
      endcase
      engine_reset(16 + (phase / 4) * pick(0, 20));
      aw_percent = 80;
      start_scenario();
      build(15);
      // With a beat still held on offer, new traffic must not open a burst ahead of it.
      if (phase % 4 == 1) begin
        repeat (pick(30, 80)) @(negedge clk);
      end
      w_percent = 80;
      wait_quiet(2000000);
      check_pool();
      if (old_bursts != 0) begin
        fail("bursts from before the reset left open");
      end
      reset_cycle = -1;
      $display("reset phase %0d: %0d grants done, %0d errors so far", phase, done_count, errors);
    end
  endtask

  // COVERAGE
  // Counts of the combining events, read inside the unit, so that a run shows what it reached.
  longint seen_merge = 0;
  longint seen_hold = 0;
  longint seen_timeout = 0;
  longint seen_start_flush = 0;
  longint seen_evict = 0;
  longint seen_tail = 0;
  longint seen_empty = 0;
  longint seen_phantom = 0;
  longint seen_yield = 0;
  longint seen_skid = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_merge       += longint'(dut.u_former.load_now & dut.u_former.merge);
      seen_hold        += longint'(dut.u_former.load_now & dut.u_former.next_hold);
      seen_timeout     += longint'(dut.u_former.issue_timeout);
      seen_start_flush += longint'(dut.u_former.issue_flush);
      seen_evict       += longint'(dut.u_former.load_now & dut.u_former.evict);
      seen_tail        += longint'(dut.u_former.issue_tail);
      seen_empty       += longint'(dut.u_former.issue_data & ~dut.u_former.data_read);
      seen_phantom     += longint'(dut.u_former.burst_phantom);
      seen_yield       += longint'(dut.u_former.token_valid & dut.u_former.token_read
                                   & dut.read_yield & dut.advance);
      seen_skid        += longint'(dut.u_rotate.skid_valid);
    end
  end

  task automatic report_coverage();
    $display("coverage: merges %0d holds %0d time-outs %0d start flushes %0d evictions %0d tails %0d empty beats %0d phantoms %0d read yields %0d skid cycles %0d",
             seen_merge, seen_hold, seen_timeout, seen_start_flush, seen_evict, seen_tail,
             seen_empty, seen_phantom, seen_yield, seen_skid);
  endtask

  string scenario;
  int    seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "all";
    end
    default_settings();
    power_on();

    if (scenario == "all" || scenario == "random") begin
      default_settings();
      run_random("random mixed", 120);
      default_settings();
      pdu_min  = 1;
      pdu_max  = 64;
      grant_max = 600;
      conn_count = 12;
      stick_percent = 20;
      run_random("random small", 300);
      default_settings();
      misalign = 0;
      run_random("random aligned", 60);
      default_settings();
      conn_count = 3;
      stick_percent = 0;
      aw_percent = 30;
      w_percent = 40;
      gdone_percent = 20;
      run_random("random slow host", 60);
      default_settings();
      conn_count = 4;
      w_percent = 12;
      drop_percent = 15;
      data_percent = 100;
      verdict_lead = 8;
      run_random("random stalled host, full staging", 40);
    end

    if (scenario == "all" || scenario == "large") begin
      default_settings();
      grant_min  = 262144;
      grant_max  = 262144;
      pdu_min    = 262144;
      pdu_max    = 262144;
      conn_count = 2;
      run_random("large, 256 KB PDUs", 3);
      default_settings();
      grant_min  = 200000;
      grant_max  = 262144;
      pdu_min    = 30000;
      pdu_max    = 70000;
      conn_count = 3;
      stick_percent = 0;
      run_random("large, long PDUs", 4);
    end

    if (scenario == "all" || scenario == "errors") begin
      default_settings();
      drop_percent       = 10;
      bad_percent        = 10;
      cut_percent        = 5;
      phantom_percent    = 10;
      close_percent      = 30;
      host_error_percent = 20;
      run_random("errors", 150);
      default_settings();
      pdu_min            = 1;
      pdu_max            = 48;
      grant_max          = 160;
      conn_count         = 4;
      drop_percent       = 15;
      cut_percent        = 10;
      phantom_percent    = 10;
      close_percent      = 30;
      host_error_percent = 30;
      run_random("errors small", 400);
      if (closes_done == 0) fail("no close marker was passed on");
      $display("close markers passed on: %0d", closes_done);
    end

    if (scenario == "all" || scenario == "resets") begin
      run_resets();
    end

    if (scenario == "all" || scenario == "rate") begin
      run_rate("rate 4 KB PDUs, aligned, 4 KB grants", 0, 4096, 4096, 1);
      run_rate("rate 4 KB PDUs, misaligned, 4 KB grants", 1, 4096, 4096, 1);
      run_rate("rate 4 KB PDUs, misaligned, 32 KB grants", 1, 32768, 4096, 1);
      run_rate("rate 4 KB PDUs, misaligned, 4 KB grants, no gap", 1, 4096, 4096, 0);
      run_rate("rate 256 B PDUs, aligned, 4 KB grants", 0, 4096, 256, 1);
      run_rate("rate 256 B PDUs, misaligned, 4 KB grants", 1, 4096, 256, 1);
      run_rate("rate 256 B PDUs, misaligned, 256 B grants", 1, 256, 256, 1);
      run_rate("rate 256 B PDUs, misaligned, 4 KB grants, 16 connections", 1, 4096, 256, 1, 16);
    end

    report_coverage();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
