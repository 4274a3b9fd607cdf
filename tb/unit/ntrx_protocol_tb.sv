// Unit bench of the protocol part, driving the front end, placement, poster and port sides.
module ntrx_protocol_tb;

  import ntrx_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int TTAG_COUNT   = 512;

  // CLOCK
  // Inputs change one step after the edge and outputs are read three steps after it, so the
  // bench sees each cycle's values as the engine does and every handshake is known before the
  // edge that completes it.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  int     cycle = 0;
  int     errors = 0;
  int     seed = 1;
  string  test_name = "all";

  // ENGINE PORTS
  logic              rst_n = 1'b0;
  logic              run_init = 1'b0;
  logic              init_busy;
  logic              ports_open = 1'b0;
  logic              scan_en = 1'b0;
  logic [BIST_W-1:0] bist_ctrl = '0;
  logic [7:0]        bist_error;
  logic              h2c_lookup_valid = 1'b0;
  logic [7:0]        h2c_lookup_conn = '0;
  logic              h2c_hold;
  logic              h2c_valid = 1'b0;
  logic [7:0]        h2c_conn = '0;
  logic [15:0]       h2c_cccid = '0;
  logic [15:0]       h2c_ttag = '0;
  logic [31:0]       h2c_datao = '0;
  logic [31:0]       h2c_datal = '0;
  logic              h2c_last_pdu = 1'b0;
  logic              h2c_has_data = 1'b0;
  logic [3:0]        h2c_err = '0;
  logic              h2c_fault_valid;
  logic              h2c_fault_drop;
  logic              perr_valid = 1'b0;
  logic              perr_ready;
  logic [7:0]        perr_conn = '0;
  logic [3:0]        perr_code = '0;
  logic              cap_valid = 1'b0;
  logic              cap_ready;
  logic [511:0]      cap_data = '0;
  logic              cap_kind = 1'b0;
  logic [7:0]        cap_conn = '0;
  logic              cfg_budget_valid = 1'b0;
  logic              cfg_budget_ready;
  logic [7:0]        cfg_budget_conn = '0;
  logic [3:0]        cfg_budget_value = '0;
  logic [5:0]        cfg_max_r2tl = 6'd16;
  logic              vrd_valid;
  logic              vrd_ready = 1'b0;
  logic              vrd_place;
  logic              vrd_has_data;
  logic [7:0]        vrd_conn;
  logic [8:0]        vrd_ttag;
  logic [15:0]       vrd_cccid;
  logic [8:0]        vrd_slot;
  logic [17:0]       vrd_offset;
  logic [17:0]       vrd_length;
  logic              vrd_grant_last;
  logic              vrd_cmd_last;
  logic              vrd_close;
  logic              slot_rd_valid = 1'b0;
  logic              slot_rd_ready;
  logic [8:0]        slot_rd_slot = '0;
  logic              slot_rd_resp_valid;
  logic [63:0]       slot_rd_addr;
  logic [8:0]        slot_rd_bufid;
  logic [17:0]       slot_rd_r2to;
  logic [17:0]       slot_rd_r2tl;
  logic              gdone_valid = 1'b0;
  logic              gdone_ready;
  logic [7:0]        gdone_conn = '0;
  logic [8:0]        gdone_ttag = '0;
  logic [15:0]       gdone_cccid = '0;
  logic [8:0]        gdone_slot = '0;
  logic [8:0]        gdone_bufid = '0;
  logic [17:0]       gdone_bytes = '0;
  logic [2:0]        gdone_status = '0;
  logic              gdone_cmd_last = 1'b0;
  logic              gdone_close = 1'b0;
  logic              sq_valid;
  logic              sq_ready = 1'b0;
  logic [511:0]      sq_data;
  logic [1:0]        sq_kind;
  logic [7:0]        sq_conn;
  logic [8:0]        sq_tag;
  logic              cpl_valid;
  logic              cpl_ready = 1'b0;
  logic [63:0]       cpl_data;
  logic              r2t_valid;
  logic              r2t_ready = 1'b0;
  logic [127:0]      r2t_data;
  logic              desc_valid = 1'b0;
  logic              desc_ready;
  logic [127:0]      desc_data = '0;
  logic [1:0]        desc_space;

  ntrx_protocol u_dut (.*);

  // ================================================================
  // REFERENCE STATE
  class command_c;
    int conn;
    int cccid;
    int length;
    int ttag = -1;
    int granted = 0;
  endclass

  class buffer_c;
    int      ring;
    int      bufid;
    int      length;
    longint  address;
  endclass

  class grant_c;
    command_c cmd;
    buffer_c  buffer;
    int conn;
    int ttag;
    int r2to;
    int r2tl;
    int units;
    int sent = 0;
    int placed = 0;
    int slot = -1;
    bit slot_checked = 0;
    int reads_pending = 0;
    longint issued_cycle;
    // a close marker on its way through placement
    bit     close = 0;
    grant_c cut;
    int     marker_cccid;
  endclass

  typedef class record_c;

  class conn_c;
    int       limit = 0;
    command_c pending[$];
    grant_c   outstanding;
    int       held_units = 0;
    int       terms_expected[$];
    // close: the list and the cut grant as the close found them, then the records expected
    bit        closing = 0;
    bit        marker_seen = 0;
    command_c  close_list[$];
    grant_c    cut;
    record_c   close_records[$];
    int        reopen_value = 0;
    longint    close_cycle;
  endclass

  conn_c    conns[256];
  buffer_c  posted[2][$];
  int       ttag_live[int];
  int       next_bufid = 0;
  int       records_expected = 0;

  // Figures
  int  r2t_count = 0;
  int  sq_count = 0;
  int  record_count = 0;
  int  term_count = 0;
  int  verdict_count = 0;
  int  slot_answers = 0;
  longint first_r2t_cycle = -1;
  longint last_r2t_cycle = -1;
  longint first_sq_cycle = -1;
  longint last_sq_cycle = -1;
  int     capsule_count = 0;
  longint first_capsule_cycle = -1;
  longint last_capsule_cycle = -1;

  // MEASUREMENTS
  int     untagged_count = 0;
  bit     measure_latency = 1'b0;
  longint latency_start[int];
  int     latency_worst = 0;
  int     latency_count = 0;
  longint first_valid_cycle = 0;
  bit     r2t_was_valid = 1'b0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  // ================================================================
  // HOST
  // Answers each R2T with PDUs of pdu_bytes, unless told to hold its answers. A share of
  // void_percent of the PDUs comes after a void lookup of the same connection.
  int  pdu_bytes = 4096;
  bit  host_answers = 1'b1;
  int  void_percent = 0;
  int  void_count = 0;
  grant_c host_grants[$];

  // ================================================================
  // POSTER
  buffer_c post_queue[$];
  bit      force_posts = 1'b0;

  // ================================================================
  // PLACEMENT
  // Takes verdicts, reads each grant's slot at its first verdict or at every one, and reports
  // the grant done some cycles after its last PDU once its reads are answered.
  int        vrd_ready_percent = 100;
  bit        slot_read_every = 1'b0;
  int        gdone_delay = 8;
  grant_c    slot_reads[$];
  grant_c    slot_waiting[$];
  grant_c    done_queue[$];
  longint    done_due[$];
  grant_c    gdone_grant;

  // ================================================================
  // FRONT END
  // Events leave in stream order. A lookup waits for a cycle without hold and its parsed
  // header follows three cycles later.
  typedef enum { EV_CAPSULE, EV_CONFIG, EV_H2C, EV_PERR, EV_GAP } event_kind_t;

  class event_c;
    event_kind_t kind;
    int          conn;
    bit [511:0]  data;
    bit          control;
    int          value;
    int          cccid;
    int          ttag;
    longint      datao;
    longint      datal;
    int          err;
    int          expect_code;
    grant_c      grant;
    command_c    cmd;
    bit          void_lookup;
    longint      cycle_marked = -1;
  endclass

  event_c front_queue[$];
  event_c header_pipe[3];
  event_c current_event;
  bit     event_busy = 1'b0;

  // Submission entries expected in order: kind -1 is a write whose TTAG is learned.
  class sq_expect_c;
    int         conn;
    bit [511:0] data;
    int         kind;
    int         tag;
    command_c   cmd;
    bit         closed;
  endclass

  sq_expect_c sq_queue[$];

  // Verdicts expected in header order.
  class verdict_c;
    int     conn;
    bit     place;
    longint datao;
    int     length;
    bit     grant_last;
    bit     cmd_last;
    grant_c grant;
  endclass

  verdict_c verdict_queue[$];

  // Records expected, matched in any order across connections.
  class record_c;
    bit [63:0] data;
    bit        closed_write;
    command_c  cmd;
    int        bufid;       // a close's record of a write, with its cut grant's buffer or 0
  endclass

  // Closes
  int     closes_ended = 0;
  int     walk_records = 0;
  longint close_taken_cycle[int];
  int     close_span_worst = 0;
  int     close_span_ttags = 0;

  record_c record_list[$];

  // ================================================================
  // SCENARIO HELPERS
  function automatic bit [511:0] make_entry(int opcode, int cccid, int length);
    bit [511:0] entry;
    for (int i = 0; i < 16; i++) begin
      entry[32*i +: 32] = $urandom;
    end
    entry[7:0]     = 8'(opcode);
    entry[31:16]   = 16'(cccid);
    entry[287:256] = 32'(length);
    return entry;
  endfunction

  task automatic send_config(int conn, int value);
    event_c e = new();
    e.kind  = EV_CONFIG;
    e.conn  = conn;
    e.value = value;
    front_queue.push_back(e);
  endtask

  task automatic send_capsule(int conn, bit [511:0] data, bit control);
    event_c e = new();
    e.kind    = EV_CAPSULE;
    e.conn    = conn;
    e.data    = data;
    e.control = control;
    front_queue.push_back(e);
  endtask

  task automatic send_write(int conn, int cccid, int length);
    send_capsule(conn, make_entry(8'h01, cccid, length), 1'b0);
  endtask

  task automatic send_perr(int conn, int code);
    event_c e = new();
    e.kind        = EV_PERR;
    e.conn        = conn;
    e.value       = code;
    e.expect_code = code;
    front_queue.push_back(e);
  endtask

  task automatic send_gap(int cycles);
    event_c e = new();
    e.kind  = EV_GAP;
    e.value = cycles;
    front_queue.push_back(e);
  endtask

  task automatic send_pdu(int conn, int cccid, int ttag, longint datao, longint datal, int err,
                          int expect_code, grant_c grant);
    event_c e = new();
    e.kind        = EV_H2C;
    e.conn        = conn;
    e.cccid       = cccid;
    e.ttag        = ttag;
    e.datao       = datao;
    e.datal       = datal;
    e.err         = err;
    e.expect_code = expect_code;
    e.grant       = grant;
    front_queue.push_back(e);
  endtask

  // A lookup whose header fails framing as it leaves the aligner has no event behind it.
  task automatic send_void(int conn);
    event_c e = new();
    e.kind        = EV_H2C;
    e.conn        = conn;
    e.void_lookup = 1'b1;
    front_queue.push_back(e);
  endtask

  task automatic post(int ring, int length);
    buffer_c b = new();
    b.ring    = ring;
    b.bufid   = next_bufid % 512;
    b.length  = length;
    b.address = (64'h1000_0000 + longint'(next_bufid) * 64'h4_0000) | 64'(ring);
    next_bufid++;
    post_queue.push_back(b);
  endtask

  task automatic answer(grant_c g);
    longint offset;
    longint length;
    offset = 0;
    while (offset < g.r2tl) begin
      if ($urandom_range(99) < void_percent) send_void(g.conn);
      length = min2(pdu_bytes, g.r2tl - int'(offset));
      send_pdu(g.conn, g.cmd.cccid, g.ttag, g.r2to + offset, length, 0, 0, g);
      offset += length;
    end
  endtask

  // ================================================================
  // DRIVE: one step after the edge
  always @(posedge clk) begin
    #1;
    cycle++;
    drive_front();
    drive_ports();
    drive_placement();
    drive_poster();

  end

  // OBSERVE: three steps after the edge
  always @(posedge clk) begin
    #3;
    if (rst_n && ports_open) begin
      observe();
    end
  end

  // ----------------------------------------------------------------
  task automatic drive_front();
    event_c header;
    event_c ev;
    // parsed headers, three cycles after their lookup
    h2c_valid = 1'b0;
    header = header_pipe[2];
    if (header != null) begin
      h2c_valid    = 1'b1;
      h2c_conn     = 8'(header.conn);
      h2c_cccid    = 16'(header.cccid);
      h2c_ttag     = 16'(header.ttag);
      h2c_datao    = 32'(header.datao);
      h2c_datal    = 32'(header.datal);
      h2c_has_data = header.datal != 0;
      h2c_err      = 4'(header.err);
    end
    header_pipe[2] = header_pipe[1];
    header_pipe[1] = header_pipe[0];
    header_pipe[0] = null;

    h2c_lookup_valid = 1'b0;
    if (!event_busy && front_queue.size() != 0 && ports_open) begin
      current_event = front_queue.pop_front();
      event_busy    = 1'b1;
    end
    cap_valid        = 1'b0;
    cfg_budget_valid = 1'b0;
    perr_valid       = 1'b0;
    ev = current_event;
    if (event_busy) begin
      case (ev.kind)
        EV_CAPSULE: begin
          cap_valid = 1'b1;
          cap_data  = ev.data;
          cap_kind  = ev.control;
          cap_conn  = 8'(ev.conn);
        end
        EV_CONFIG: begin
          cfg_budget_valid = 1'b1;
          cfg_budget_conn  = 8'(ev.conn);
          cfg_budget_value = 4'(ev.value);
        end
        EV_PERR: begin
          perr_valid = 1'b1;
          perr_conn  = 8'(ev.conn);
          perr_code  = 4'(ev.value);
        end
        EV_H2C: begin
          if (!h2c_hold) begin
            h2c_lookup_valid = 1'b1;
            h2c_lookup_conn  = 8'(ev.conn);
          end
        end
        EV_GAP: begin
          ev.value--;
          if (ev.value <= 0) begin
            event_busy = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  int sq_ready_percent = 100;
  int cpl_ready_percent = 100;
  int r2t_ready_percent = 100;

  task automatic drive_ports();
    sq_ready  = $urandom_range(99) < sq_ready_percent;
    cpl_ready = $urandom_range(99) < cpl_ready_percent;
    r2t_ready = $urandom_range(99) < r2t_ready_percent;
    vrd_ready = $urandom_range(99) < vrd_ready_percent;
  endtask

  // ----------------------------------------------------------------
  task automatic drive_placement();
    grant_c g;
    slot_rd_valid = 1'b0;
    if (slot_reads.size() != 0) begin
      slot_rd_valid = 1'b1;
      slot_rd_slot  = 9'(slot_reads[0].slot);
    end
    gdone_valid = 1'b0;
    gdone_close = 1'b0;
    g = null;
    if (done_queue.size() != 0) g = done_queue[0];
    if (g != null) begin
      if (done_due[0] > cycle) g = null;
    end
    if (g != null) begin
      if (g.close) begin
        if (g.cut != null) begin
          if (g.cut.reads_pending != 0) g = null;
        end
      end else if (!g.slot_checked || g.reads_pending != 0) begin
        g = null;
      end
    end
    if (g != null) begin
      gdone_valid = 1'b1;
      if (g.close) begin
        gdone_close    = 1'b1;
        gdone_conn     = 8'(g.conn);
        gdone_ttag     = 9'(g.ttag);
        gdone_cccid    = 16'(g.marker_cccid);
        gdone_slot     = 9'(g.slot);
        gdone_bufid    = 9'($urandom);
        if (g.cut != null) gdone_bufid = 9'(g.cut.buffer.bufid);
        gdone_bytes    = 18'($urandom);
        gdone_status   = 3'd1;
        gdone_cmd_last = g.cut != null;
        return;
      end
      gdone_conn     = 8'(g.conn);
      gdone_ttag     = 9'(g.ttag);
      gdone_cccid    = 16'(g.cmd.cccid);
      gdone_slot     = 9'(g.slot);
      gdone_bufid    = 9'(g.buffer.bufid);
      gdone_bytes    = 18'(g.r2tl);
      gdone_status   = 3'd0;
      gdone_cmd_last = g.r2to + g.r2tl == g.cmd.length;
    end
  endtask

  // ----------------------------------------------------------------
  task automatic drive_poster();
    buffer_c b;
    desc_valid = 1'b0;
    if (post_queue.size() != 0 && (desc_space[post_queue[0].ring] || force_posts)) begin
      b = post_queue[0];
      desc_valid           = 1'b1;
      desc_data            = '0;
      desc_data[63:0]      = b.address;
      desc_data[81:64]     = 18'(b.length == 262144 ? 0 : b.length);
      desc_data[104:96]    = 9'(b.bufid);
      desc_data[127]       = 1'(b.ring);
    end
  endtask

  // ================================================================
  // OBSERVE
  task automatic observe();
    event_c  taken;
    buffer_c b;
    if (r2t_valid && !r2t_was_valid) begin
      first_valid_cycle = cycle;
    end
    // Front end handshakes
    taken = current_event;
    if (event_busy) begin
      if (taken.kind == EV_CAPSULE && cap_valid && cap_ready) begin
        capsule_taken(taken);
      end else if (taken.kind == EV_CONFIG && cfg_budget_valid && cfg_budget_ready) begin
        config_taken(taken);
      end else if (taken.kind == EV_PERR && perr_valid && perr_ready) begin
        perr_taken(taken);
      end else if (taken.kind == EV_H2C && h2c_lookup_valid) begin
        lookup_taken(taken);
      end
    end
    if (sq_valid && sq_ready) sq_taken();
    if (r2t_valid && r2t_ready) r2t_taken();
    if (cpl_valid && cpl_ready) record_taken();
    if (vrd_valid && vrd_ready) verdict_taken();
    if (slot_rd_valid && slot_rd_ready) begin
      slot_waiting.push_back(slot_reads.pop_front());
    end
    if (slot_rd_resp_valid) slot_answer();
    if (gdone_valid && gdone_ready) gdone_taken();
    if (desc_valid && desc_ready) begin
      b = post_queue.pop_front();
      posted[b.ring].push_back(b);
    end
    r2t_was_valid = r2t_valid && !r2t_ready;
  endtask

  // ----------------------------------------------------------------
  task automatic capsule_taken(event_c e);
    sq_expect_c x = new();
    bit [511:0] d = e.data;
    int length;
    command_c c;
    length = int'(d[287:256]);
    x.conn = e.conn;
    x.data = d;
    x.tag  = 0;
    if (e.control) begin
      x.kind = 2;
    end else if (d[1:0] == 2'b01 && length != 0) begin
      if (length > 262144) begin
        x.kind = 1;
        x.tag  = 1;
      end else begin
        c = new();
        c.conn   = e.conn;
        c.cccid  = int'(d[31:16]);
        c.length = length;
        x.kind   = -1;
        x.cmd    = c;
        x.closed = conns[e.conn].limit == 0;
        if (!x.closed) begin
          conns[e.conn].pending.push_back(c);
        end else begin
          closed_expect(c);
        end
      end
    end else begin
      x.kind = 0;
    end
    sq_queue.push_back(x);
    capsule_count++;
    if (first_capsule_cycle < 0) first_capsule_cycle = cycle;
    last_capsule_cycle = cycle;
    event_busy = 1'b0;
  endtask

  // A close keeps the write list and the outstanding grant as it found them for the marker.
  task automatic close_conn(int conn);
    conn_c c = conns[conn];
    if (c.limit == 0) return;
    c.limit       = 0;
    c.closing     = 1'b1;
    c.marker_seen = 1'b0;
    c.close_list  = c.pending;
    c.pending.delete();
    c.cut         = c.outstanding;
    c.outstanding = null;
    c.close_cycle = cycle;
  endtask

  task automatic config_taken(event_c e);
    conn_c c = conns[e.conn];
    if (e.value == 0) begin
      close_conn(e.conn);
    end else if (c.closing) begin
      c.reopen_value = e.value;
    end else begin
      if (c.limit == 0) begin
        c.pending.delete();
        c.outstanding = null;
        c.held_units = 0;
      end
      c.limit = e.value;
    end
    event_busy = 1'b0;
  endtask

  task automatic perr_taken(event_c e);
    conn_c c = conns[e.conn];
    c.terms_expected.push_back(e.value);
    c.terms_expected.push_back(0);
    c.terms_expected.push_back(0);
    close_conn(e.conn);
    event_busy = 1'b0;
  endtask

  task automatic lookup_taken(event_c e);
    conn_c    c = conns[e.conn];
    verdict_c v = new();
    grant_c   g;
    v.conn   = e.conn;
    v.place  = e.expect_code == 0;
    v.datao  = e.datao;
    v.length = int'(e.datal);
    if (e.void_lookup) begin
      void_count++;
      event_busy = 1'b0;
      return;
    end
    header_pipe[0] = e;
    e.cycle_marked = cycle;
    if (e.expect_code != 0) begin
      c.terms_expected.push_back(e.expect_code);
      c.terms_expected.push_back(e.cccid);
      c.terms_expected.push_back(e.ttag);
      if (e.expect_code != ERR_CLOSED) begin
        close_conn(e.conn);
      end
    end else begin
      g = e.grant;
      if (g == null || c.outstanding != g || g.r2to + g.sent != e.datao) begin
        fail($sformatf("bench sent a PDU conn %0d that is not the next of its grant", e.conn));
      end
      g.sent += int'(e.datal);
      v.grant      = g;
      v.grant_last = g.sent == g.r2tl;
      v.cmd_last   = v.grant_last && g.r2to + g.r2tl == g.cmd.length;
      if (v.grant_last) begin
        c.outstanding = null;
        if (v.cmd_last) begin
          void'(c.pending.pop_front());
        end
        latency_mark(e);
      end
    end
    verdict_queue.push_back(v);
    event_busy = 1'b0;
  endtask

  // ----------------------------------------------------------------
  task automatic sq_taken();
    sq_expect_c x;
    record_c    r;
    sq_count++;
    if (first_sq_cycle < 0) first_sq_cycle = cycle;
    last_sq_cycle = cycle;
    if (sq_queue.size() == 0) begin
      fail($sformatf("unexpected submission entry conn %0d kind %0d", sq_conn, sq_kind));
      return;
    end
    x = sq_queue.pop_front();
    if (sq_conn != 8'(x.conn) || sq_data != x.data) begin
      fail($sformatf("submission entry conn %0d differs from the expected conn %0d", sq_conn, x.conn));
    end
    if (x.kind >= 0) begin
      if (sq_kind != 2'(x.kind) || sq_tag != 9'(x.tag)) begin
        fail($sformatf("submission entry kind %0d tag %0d, expected %0d %0d", sq_kind, sq_tag, x.kind, x.tag));
      end
      return;
    end
    // A write: tagged unless every TTAG is held.
    if (sq_kind == SQ_UNTAGGED) begin
      untagged_count++;
      if (sq_tag != 0 || ttag_live.num() < TTAG_COUNT - 2) begin
        fail($sformatf("write untagged with %0d TTAGs live", ttag_live.num()));
      end
      foreach (conns[x.conn].pending[i]) begin
        if (conns[x.conn].pending[i] == x.cmd) begin
          conns[x.conn].pending.delete(i);
          break;
        end
      end
      return;
    end
    if (sq_kind != SQ_COMMAND) begin
      fail($sformatf("write with kind %0d", sq_kind));
      return;
    end
    if (x.closed) begin
      if (x.cmd.ttag >= 0 && x.cmd.ttag != int'(sq_tag)) begin
        fail($sformatf("closed write shows TTAG %0d, its record had %0d", sq_tag, x.cmd.ttag));
      end
      x.cmd.ttag = int'(sq_tag);
    end else begin
      learn_ttag(x.cmd, int'(sq_tag));
    end
  endtask

  // A write on a closed connection ends with a record of status 2 that may leave before its
  // entry; its TTAG is free at once.
  task automatic closed_expect(command_c cmd);
    record_c r = new();
    r.closed_write = 1'b1;
    r.cmd          = cmd;
    record_list.push_back(r);
  endtask

  task automatic learn_ttag(command_c cmd, int ttag);
    if (cmd.ttag >= 0) begin
      if (cmd.ttag != ttag) fail($sformatf("write shows TTAG %0d, earlier %0d", ttag, cmd.ttag));
      return;
    end
    if (ttag_live.exists(ttag)) begin
      fail($sformatf("TTAG %0d given twice", ttag));
    end
    cmd.ttag = ttag;
    ttag_live[ttag] = 1;
  endtask

  // ----------------------------------------------------------------
  task automatic r2t_taken();
    int kind   = int'(r2t_data[7:0]);
    int conn   = int'(r2t_data[15:8]);
    int cccid  = int'(r2t_data[31:16]);
    int ttag   = int'(r2t_data[47:32]);
    int r2to   = int'(r2t_data[79:48]);
    int r2tl   = int'(r2t_data[111:80]);
    int status;
    conn_c c = conns[conn];
    status = int'(r2t_data[119:112]);
    if (r2t_data[127:120] != 0) fail("R2T bits 127:120 not zero");
    if (kind == 1) begin
      term_count++;
      if (c.terms_expected.size() < 3) begin
        fail($sformatf("unexpected termination conn %0d code %0d", conn, status));
        return;
      end
      if (status != c.terms_expected[0] || cccid != c.terms_expected[1] || ttag != c.terms_expected[2]) begin
        fail($sformatf("termination conn %0d code %0d cccid %0d ttag %0d, expected %0d %0d %0d", conn, status,
                       cccid, ttag, c.terms_expected[0], c.terms_expected[1], c.terms_expected[2]));
      end
      if (r2to != 0 || r2tl != 0) fail("termination with R2TO or R2TL");
      repeat (3) void'(c.terms_expected.pop_front());
      return;
    end
    if (kind != 0 || status != 0) begin
      fail($sformatf("R2T kind %0d status %0d", kind, status));
      return;
    end
    r2t_count++;
    if (first_r2t_cycle < 0) first_r2t_cycle = cycle;
    last_r2t_cycle = cycle;
    latency_check(conn);
    begin
      command_c cmd;
      buffer_c  b;
      grant_c   g;
      int       limit_bytes;
      int       cap;
      bit       late;
      // a grant decided just ahead of a close, which then cuts it
      late = c.limit == 0 && c.closing && !c.marker_seen && c.cut == null && c.close_list.size() != 0;
      if (c.limit == 0 && !late) begin
        fail($sformatf("R2T on closed conn %0d", conn));
        return;
      end
      if (c.outstanding != null) begin
        fail($sformatf("R2T conn %0d while a grant is outstanding", conn));
        return;
      end
      if (!late && c.pending.size() == 0) begin
        fail($sformatf("R2T conn %0d with no pending write", conn));
        return;
      end
      cmd = late ? c.close_list[0] : c.pending[0];
      if (cmd.cccid != cccid) fail($sformatf("R2T conn %0d CCCID %0d, head is %0d", conn, cccid, cmd.cccid));
      if (cmd.ttag >= 0 && cmd.ttag != ttag) fail($sformatf("R2T TTAG %0d, write has %0d", ttag, cmd.ttag));
      if (cmd.ttag < 0) learn_ttag(cmd, ttag);
      if (r2to != cmd.granted) fail($sformatf("R2T conn %0d R2TO %0d, expected %0d", conn, r2to, cmd.granted));
      if (posted[conn & 1].size() == 0) begin
        fail($sformatf("R2T conn %0d with ring %0d empty", conn, conn & 1));
        return;
      end
      b = posted[conn & 1].pop_front();
      limit_bytes = (cfg_max_r2tl == 0 ? 64 : int'(cfg_max_r2tl)) * 4096;
      cap = min2(min2(cmd.length - cmd.granted, b.length), limit_bytes);
      if (r2tl < 1 || r2tl > cap || (r2tl != cap && r2tl % BUDGET_UNIT_BYTES != 0)) begin
        fail($sformatf("R2T conn %0d R2TL %0d: left %0d, buffer %0d, MAX %0d", conn, r2tl,
                       cmd.length - cmd.granted, b.length, limit_bytes));
      end
      g = new();
      g.cmd    = cmd;
      g.buffer = b;
      g.conn   = conn;
      g.ttag   = ttag;
      g.r2to   = r2to;
      g.r2tl   = r2tl;
      g.units  = (r2tl + BUDGET_UNIT_BYTES - 1) / BUDGET_UNIT_BYTES;
      g.issued_cycle = cycle;
      if (late) begin
        cmd.granted += r2tl;
        c.cut = g;
        return;
      end
      if (c.held_units + g.units > c.limit) begin
        fail($sformatf("R2T conn %0d holds %0d units over BUDGET %0d", conn, c.held_units + g.units, c.limit));
      end
      c.held_units += g.units;
      cmd.granted  += r2tl;
      c.outstanding = g;
      if (host_answers) begin
        answer(g);
      end else begin
        host_grants.push_back(g);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // The marker names the first write to end, the list tail with bit 9 set while a list is
  // left, and the cut grant's slot. It ends like a grant without data, after every grant ahead.
  task automatic marker_taken();
    conn_c  c = conns[vrd_conn];
    grant_c m;
    if (!c.closing || c.marker_seen) begin
      fail($sformatf("close marker conn %0d with no close", vrd_conn));
      return;
    end
    c.marker_seen = 1'b1;
    if (!vrd_place || vrd_has_data || !vrd_grant_last || vrd_cmd_last != (c.cut != null)
        || vrd_cccid[9] != (c.close_list.size() != 0) || vrd_cccid[15:10] != 0) begin
      fail($sformatf("close marker conn %0d: place %0d data %0d last %0d cut %0d list %0d, expected cut %0d list %0d",
                     vrd_conn, vrd_place, vrd_has_data, vrd_grant_last, vrd_cmd_last, vrd_cccid[9], c.cut != null,
                     c.close_list.size()));
    end
    if (c.close_list.size() != 0) begin
      if (c.close_list[0].ttag >= 0 && int'(vrd_ttag) != c.close_list[0].ttag) begin
        fail($sformatf("close marker conn %0d starts at TTAG %0d, list head %0d", vrd_conn, vrd_ttag,
                       c.close_list[0].ttag));
      end
      if (c.close_list[$].ttag >= 0 && int'(vrd_cccid[8:0]) != c.close_list[$].ttag) begin
        fail($sformatf("close marker conn %0d tail %0d, list tail %0d", vrd_conn, vrd_cccid[8:0],
                       c.close_list[$].ttag));
      end
    end
    m = new();
    m.close        = 1'b1;
    m.conn         = int'(vrd_conn);
    m.ttag         = int'(vrd_ttag);
    m.marker_cccid = int'(vrd_cccid);
    m.slot         = int'(vrd_slot);
    m.cut          = c.cut;
    m.slot_checked = 1'b1;
    if (c.cut != null) begin
      if (c.cut.slot >= 0 && c.cut.slot != int'(vrd_slot)) begin
        fail($sformatf("close marker conn %0d slot %0d, cut grant has %0d", vrd_conn, vrd_slot, c.cut.slot));
      end
      c.cut.slot = int'(vrd_slot);
      c.cut.reads_pending++;
      slot_reads.push_back(c.cut);
    end
    done_queue.push_back(m);
    done_due.push_back(cycle + gdone_delay);
  endtask

  task automatic verdict_taken();
    verdict_c v;
    if (vrd_close) begin
      marker_taken();
      return;
    end
    verdict_count++;
    if (verdict_queue.size() == 0) begin
      fail("unexpected verdict");
      return;
    end
    v = verdict_queue.pop_front();
    if (vrd_conn != 8'(v.conn) || vrd_place != v.place) begin
      fail($sformatf("verdict conn %0d place %0d, expected %0d %0d", vrd_conn, vrd_place, v.conn, v.place));
      return;
    end
    if (!v.place) return;
    if (vrd_ttag != 9'(v.grant.ttag) || vrd_cccid != 16'(v.grant.cmd.cccid) || vrd_length != 18'(v.length)
        || vrd_grant_last != v.grant_last || vrd_cmd_last != v.cmd_last) begin
      fail($sformatf("verdict conn %0d ttag %0d cccid %0d length %0d last %0d/%0d, expected %0d %0d %0d %0d/%0d",
                     vrd_conn, vrd_ttag, vrd_cccid, vrd_length, vrd_grant_last, vrd_cmd_last, v.grant.ttag,
                     v.grant.cmd.cccid, v.length, v.grant_last, v.cmd_last));
    end
    if (vrd_offset != 18'(v.datao)) begin
      fail($sformatf("verdict conn %0d offset %0d, DATAO %0d", vrd_conn, vrd_offset, v.datao));
    end
    if (v.grant.slot < 0) begin
      v.grant.slot = int'(vrd_slot);
      v.grant.reads_pending++;
      slot_reads.push_back(v.grant);
    end else if (v.grant.slot != int'(vrd_slot)) begin
      fail($sformatf("verdict conn %0d slot %0d, grant's first was %0d", vrd_conn, vrd_slot, v.grant.slot));
    end else if (slot_read_every) begin
      v.grant.reads_pending++;
      slot_reads.push_back(v.grant);
    end
    v.grant.placed += v.length;
    if (v.grant_last) begin
      done_queue.push_back(v.grant);
      done_due.push_back(cycle + gdone_delay);
    end
  endtask

  task automatic slot_answer();
    grant_c g;
    if (slot_waiting.size() == 0) begin
      fail("slot read answer without a request");
      return;
    end
    g = slot_waiting.pop_front();
    g.reads_pending--;
    slot_answers++;
    if (slot_rd_addr != g.buffer.address || slot_rd_bufid != 9'(g.buffer.bufid)) begin
      fail($sformatf("slot %0d holds buffer %0d at %h, grant took buffer %0d at %h", g.slot, slot_rd_bufid,
                     slot_rd_addr, g.buffer.bufid, g.buffer.address));
    end
    if (slot_rd_r2to != 18'(g.r2to) || slot_rd_r2tl != 18'(g.r2tl)) begin
      fail($sformatf("slot %0d holds R2TO %0d R2TL %0d, grant conn %0d has %0d %0d", g.slot, slot_rd_r2to,
                     slot_rd_r2tl, g.conn, g.r2to, g.r2tl));
    end
    g.slot_checked = 1'b1;
  endtask

  task automatic gdone_taken();
    grant_c  g = done_queue.pop_front();
    record_c r = new();
    void'(done_due.pop_front());
    if (g.close) begin
      close_taken(g);
      return;
    end
    r.data = {16'(g.cmd.cccid), 18'(g.r2tl), 9'(g.buffer.bufid), gdone_cmd_last, 3'd0, 9'(g.ttag), 8'(g.conn)};
    r.cmd  = g.cmd;
    record_list.push_back(r);
    conns[g.conn].held_units -= g.units;
    // The TTAG is free from here; its record may leave later than a new write that reuses it.
    if (gdone_cmd_last) begin
      ttag_live.delete(g.ttag);
    end
  endtask

  // The writes of the list end in list order, the cut one first with its buffer, then the close
  // record. Their TTAGs are free from here.
  task automatic close_taken(grant_c m);
    conn_c   c = conns[m.conn];
    record_c r;
    foreach (c.close_list[i]) begin
      r = new();
      r.cmd   = c.close_list[i];
      r.bufid = (i == 0 && c.cut != null) ? c.cut.buffer.bufid : 0;
      c.close_records.push_back(r);
      if (r.cmd.ttag >= 0) ttag_live.delete(r.cmd.ttag);
    end
    r = new();
    r.data = {16'd0, 18'd0, 9'd0, 1'b1, REC_CLOSE_END, 9'd0, 8'(m.conn)};
    c.close_records.push_back(r);
    close_taken_cycle[m.conn] = cycle;
    close_span_ttags = c.close_list.size();
  endtask

  task automatic close_record(int conn);
    conn_c   c = conns[conn];
    record_c r = c.close_records.pop_front();
    int      span;
    foreach (record_list[i]) begin
      if (!record_list[i].closed_write && record_list[i].cmd.conn == conn) begin
        fail($sformatf("close record %h ahead of a grant record of conn %0d", cpl_data, conn));
        break;
      end
    end
    if (r.cmd == null) begin
      if (cpl_data != r.data) fail($sformatf("close record %h, expected %h", cpl_data, r.data));
      closes_ended++;
      span = int'(longint'(cycle) - close_taken_cycle[conn]);
      if (span > close_span_worst) close_span_worst = span;
      c.closing = 1'b0;
      c.close_list.delete();
      c.cut = null;
      if (c.reopen_value != 0) begin
        c.pending.delete();
        c.outstanding = null;
        c.held_units  = 0;
        c.limit       = c.reopen_value;
        c.reopen_value = 0;
      end
      return;
    end
    walk_records++;
    if (cpl_data[63:48] != 16'(r.cmd.cccid) || cpl_data[47:30] != 0 || cpl_data[29:21] != 9'(r.bufid)
        || !cpl_data[20] || cpl_data[19:17] != REC_CLOSED
        || (r.cmd.ttag >= 0 && int'(cpl_data[16:8]) != r.cmd.ttag)) begin
      fail($sformatf("close record %h, expected CCCID %0d TTAG %0d buffer %0d", cpl_data, r.cmd.cccid, r.cmd.ttag,
                     r.bufid));
    end
    if (r.cmd.ttag < 0) r.cmd.ttag = int'(cpl_data[16:8]);
  endtask

  task automatic record_taken();
    conn_c c;
    record_count++;
    c = conns[int'(cpl_data[7:0])];
    if (c.close_records.size() != 0) begin
      // a write on the closing connection may end between the close's records
      if (cpl_data[19:17] == REC_CLOSE_END
          || cpl_data[19:17] == REC_CLOSED && c.close_records[0].cmd != null
             && int'(cpl_data[63:48]) == c.close_records[0].cmd.cccid) begin
        close_record(int'(cpl_data[7:0]));
        return;
      end
    end else if (cpl_data[19:17] == REC_CLOSE_END) begin
      fail($sformatf("close record %h with no close", cpl_data));
      return;
    end
    if (cpl_data[19:17] == REC_CLOSED) begin
      foreach (record_list[i]) begin
        if (record_list[i].closed_write && record_list[i].cmd.conn == int'(cpl_data[7:0])
            && record_list[i].cmd.cccid == int'(cpl_data[63:48])
            && (record_list[i].cmd.ttag < 0 || record_list[i].cmd.ttag == int'(cpl_data[16:8]))) begin
          if (cpl_data[47:20] != {18'd0, 9'd0, 1'b1}) fail($sformatf("closed record %h", cpl_data));
          if (ttag_live.exists(int'(cpl_data[16:8]))) fail($sformatf("closed record TTAG %0d is held", cpl_data[16:8]));
          record_list[i].cmd.ttag = int'(cpl_data[16:8]);
          record_list.delete(i);
          return;
        end
      end
    end
    foreach (record_list[i]) begin
      if (!record_list[i].closed_write && record_list[i].data == cpl_data) begin
        record_list.delete(i);
        return;
      end
    end
    fail($sformatf("unexpected record %h", cpl_data));
  endtask

  // ================================================================
  // LATENCY
  // The lookup cycle is the first cycle after the edge that accepts the header's last beat.
  // The R2T that follows a completing PDU must be valid in the seventh cycle counted from
  // that edge, six cycles after the lookup cycle starts.

  task automatic latency_mark(event_c e);
    if (measure_latency) begin
      latency_start[e.conn] = e.cycle_marked;
    end
  endtask

  task automatic latency_check(int conn);
    int cycles;
    int valid_cycle;
    if (latency_start.exists(conn)) begin
      cycles = int'(longint'(cycle) - latency_start[conn]);
      // valid was first seen in this cycle; the lookup cycle counts as cycle 1
      valid_cycle = int'(longint'(first_valid_cycle) - latency_start[conn]) + 1;
      latency_count++;
      $display("  conn %0d: lookup in cycle %0d, r2t_valid in cycle %0d, %0d cycles", conn, latency_start[conn],
               first_valid_cycle, valid_cycle);
      if (valid_cycle > latency_worst) latency_worst = valid_cycle;
      if (cycles < 0) fail("latency below zero");
      latency_start.delete(conn);
    end
  endtask


  // ================================================================
  // RING REWRITES
  // Counts the cycles in which a grant's rewrite holds a macro that a head read, a placement
  // read or a post wanted, and rewrites back to back on one macro.
  int     rewrite_count = 0;
  int     rewrite_back_to_back = 0;
  int     rewrite_over_read = 0;
  int     rewrite_over_request = 0;
  int     rewrite_over_post = 0;
  bit     rewrite_before = 1'b0;
  bit     rewrite_macro_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && u_dut.u_rings.rewrite_valid) begin
      rewrite_count++;
      if (rewrite_before && rewrite_macro_before == u_dut.u_rings.rewrite_macro) rewrite_back_to_back++;
      for (int r = 0; r < 2; r++) begin
        if (u_dut.u_rings.reader_wants[r] && !u_dut.u_rings.reader_moves_tail[r]
            && u_dut.u_rings.reader_macro[r] == u_dut.u_rings.rewrite_macro) rewrite_over_read++;
      end
      if ((u_dut.u_rings.request_held || slot_rd_valid)
          && u_dut.u_rings.request_macro == u_dut.u_rings.rewrite_macro) rewrite_over_request++;
      if (|u_dut.u_rings.post_wants && u_dut.u_rings.post_writes
          && u_dut.u_rings.post_macro == u_dut.u_rings.rewrite_macro) rewrite_over_post++;
    end
    rewrite_before       = rst_n && u_dut.u_rings.rewrite_valid;
    rewrite_macro_before = u_dut.u_rings.rewrite_macro;
  end

  // ================================================================
  // RESET AND INITIALIZATION
  task automatic reset_engine();
    rst_n      = 1'b0;
    ports_open = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    run_init = 1'b1;
    @(posedge clk);
    #1;
    run_init = 1'b0;
    @(posedge clk);
    #2;
    while (init_busy) begin
      @(posedge clk);
      #2;
    end
    @(posedge clk);
    #1;
    ports_open = 1'b1;
    clear_model();
  endtask

  task automatic clear_model();
    foreach (conns[i]) conns[i] = new();
    posted[0].delete();
    posted[1].delete();
    ttag_live.delete();
    front_queue.delete();
    sq_queue.delete();
    verdict_queue.delete();
    record_list.delete();
    slot_reads.delete();
    slot_waiting.delete();
    done_queue.delete();
    done_due.delete();
    post_queue.delete();
    host_grants.delete();
    event_busy = 1'b0;
    header_pipe = '{null, null, null};
    close_taken_cycle.delete();
  endtask

  function automatic bit closes_open();
    foreach (conns[i]) begin
      if (conns[i].closing) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_idle(int limit);
    int quiet;
    int count;
    quiet = 0;
    count = 0;
    while (quiet < 40 && count < limit) begin
      @(posedge clk);
      count++;
      if (front_queue.size() == 0 && !event_busy && done_queue.size() == 0 && !sq_valid
          && !r2t_valid && !cpl_valid && !vrd_valid && post_queue.size() == 0 && !closes_open()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (count >= limit) fail("engine did not go idle");
  endtask

  task automatic expect_drained(string phase);
    if (sq_queue.size() != 0) fail($sformatf("%s: %0d submission entries missing", phase, sq_queue.size()));
    if (verdict_queue.size() != 0) fail($sformatf("%s: %0d verdicts missing", phase, verdict_queue.size()));
    if (record_list.size() != 0) fail($sformatf("%s: %0d records missing, first %h of conn %0d", phase,
                                                record_list.size(), record_list[0].data, record_list[0].cmd.conn));
    foreach (conns[i]) begin
      if (conns[i].terms_expected.size() != 0) fail($sformatf("%s: termination of conn %0d missing", phase, i));
      if (conns[i].closing) fail($sformatf("%s: close of conn %0d did not end (%0d records left)", phase, i,
                                           conns[i].close_records.size()));
      if (conns[i].limit != 0 && conns[i].pending.size() != 0) begin
        fail($sformatf("%s: conn %0d has %0d writes never granted", phase, i, conns[i].pending.size()));
      end
    end
  endtask

  // ================================================================
  // SCENARIOS

  task automatic open_conns(int first, int count, int step, int budget);
    for (int i = 0; i < count; i++) begin
      send_config(first + i * step, budget);
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Keep each ring stocked with buffers of the given length until enough are posted.
  task automatic stock_rings(int length, int target, int total);
    bit added;
    added = 1'b1;
    while (added && next_bufid < total) begin
      added = 1'b0;
      for (int r = 0; r < 2; r++) begin
        if (posted[r].size() + count_ring(r) < target && next_bufid < total) begin
          post(r, length <= 0 ? $urandom_range(512, 131072) : length);
          added = 1'b1;
        end
      end
    end
  endtask

  function automatic bit writes_left();
    foreach (conns[i]) begin
      if (conns[i].limit != 0 && conns[i].pending.size() != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_ring(int r);
    int n;
    n = 0;
    foreach (post_queue[i]) begin
      if (post_queue[i].ring == r) n++;
    end
    return n;
  endfunction

  // SUBMISSION ENTRIES
  // Control PDUs, other commands, long writes and writes on open and closed connections. The
  // controller holds sq_ready low until the staging is full and capsules wait.
  task automatic test_capsules();
    int kind;
    $display("test capsules");
    reset_engine();
    open_conns(0, 4, 1, 4);
    sq_ready_percent = 0;
    for (int i = 0; i < 90; i++) begin
      kind = $urandom_range(4);
      case (kind)
        0: send_capsule($urandom_range(255), make_entry($urandom, $urandom, $urandom), 1'b1);
        1: send_capsule($urandom_range(255), make_entry(8'h02, $urandom, $urandom_range(1, 9999)), 1'b0);
        2: send_write($urandom_range(3), $urandom, 262145 + $urandom_range(1000));
        3: send_write($urandom_range(3), $urandom, $urandom_range(1, 20000));
        default: send_write(9, $urandom, $urandom_range(1, 20000));
      endcase
    end
    run_cycles(600);
    if (u_dut.u_capsule.staged_count != 7'd64 || cap_ready) begin
      fail($sformatf("staging holds %0d with sq_ready low", u_dut.u_capsule.staged_count));
    end
    sq_ready_percent = 50;
    stock_rings(65536, 40, 80);
    wait_idle(20000);
    expect_drained("capsules");
  endtask

  // TTAG EXHAUSTION
  // 520 writes with no buffer posted: 512 get a TTAG and the rest are untagged. Once all are
  // placed and their TTAGs free, new writes are tagged again.
  task automatic test_exhaustion();
    $display("test exhaustion");
    reset_engine();
    open_conns(0, 8, 1, 15);
    untagged_count = 0;
    for (int i = 0; i < 520; i++) begin
      send_write(i % 8, i, 4096);
    end
    wait_idle(20000);
    if (untagged_count != 8) fail($sformatf("%0d untagged writes, expected 8", untagged_count));
    if (ttag_live.num() != 512) fail($sformatf("%0d TTAGs live, expected 512", ttag_live.num()));
    pdu_bytes = 1024;
    stock_rings(4096, 600, 600);
    wait_idle(60000);
    if (ttag_live.num() != 0) fail($sformatf("%0d TTAGs still live", ttag_live.num()));
    for (int i = 0; i < 40; i++) begin
      send_write(i % 8, 1000 + i, 8192);
    end
    stock_rings(8192, 80, 700);
    wait_idle(20000);
    expect_drained("exhaustion");
  endtask

  // RANDOM TRAFFIC
  // Mixed connections, budgets, lengths, buffers, PDU sizes and port backpressure. With short_pdus
  // set, PDUs of 16 to 200 bytes follow each other a cycle apart on one connection.
  task automatic test_flow(bit short_pdus);
    int total;
    int length;
    total = 0;
    $display("test %0s", short_pdus ? "small" : "flow");
    reset_engine();
    cfg_max_r2tl = 6'($urandom_range(63));
    for (int c = 0; c < 16; c++) begin
      send_config(c * 3, $urandom_range(1, 15));
    end
    sq_ready_percent  = 70;
    cpl_ready_percent = 70;
    r2t_ready_percent = 70;
    vrd_ready_percent = 70;
    gdone_delay = 12;
    void_percent = 5;
    while (total < 300) begin
      length = $urandom_range(3) == 0 ? $urandom_range(1, 262144) : $urandom_range(1, 20000);
      if (short_pdus) length = $urandom_range(1, 3000);
      send_write(3 * $urandom_range(15), total, length);
      if ($urandom_range(3) == 0) send_capsule($urandom_range(255), make_entry(8'h02, 7, 7), 1'b0);
      total++;
      pdu_bytes = short_pdus ? $urandom_range(16, 200) : $urandom_range(64, 9000);
      stock_rings(-1, 24, 100000);
      run_cycles($urandom_range(2, 30));
    end
    for (int i = 0; i < 5000 && (front_queue.size() != 0 || event_busy || done_queue.size() != 0 || writes_left()); i++) begin
      stock_rings(-1, 24, 100000);
      run_cycles(100);
    end
    wait_idle(200000);
    $display("flow drained at cycle %0d", cycle);
    expect_drained(short_pdus ? "small" : "flow");
    if (void_count == 0) fail("flow: no void lookup was made");
    void_percent = 0;
    sq_ready_percent  = 100;
    cpl_ready_percent = 100;
    r2t_ready_percent = 100;
    vrd_ready_percent = 100;
    cfg_max_r2tl = 6'd16;
  endtask

  // FAULTY PDUS
  // Each check fails once on its own connection with a grant outstanding, in the order of the
  // specification. A closed connection answers every PDU with code 7.
  task automatic faulty(int conn, int ttag_delta, int datao_delta, int datal_delta, int err, int code);
    grant_c g;
    send_write(conn, 100 + conn, 8192);
    stock_rings(8192, 4, 100000);
    while (host_grants.size() == 0) run_cycles(1);
    g = host_grants.pop_front();
    send_pdu(conn, 77, g.ttag + ttag_delta, g.r2to + datao_delta, 100 + datal_delta, err, code, null);
    wait_idle(5000);
  endtask

  task automatic test_errors();
    grant_c g;
    $display("test errors");
    reset_engine();
    open_conns(0, 12, 1, 8);
    host_answers = 1'b0;
    faulty(0, 1, 0, 0, 0, ERR_TTAG);
    faulty(1, 0, 8, 0, 0, ERR_DATAO);
    faulty(2, 0, 0, 8192, 0, ERR_DATAL);
    faulty(3, 0, 0, 0, ERR_DIGEST, ERR_DIGEST);
    faulty(4, 0, 0, 0, ERR_HDGST, ERR_HDGST);
    faulty(5, 0, 0, 0, ERR_DATAL, ERR_DATAL);
    faulty(6, 1, 0, 0, ERR_DATAL, ERR_TTAG);
    faulty(7, 0, 4, 0, ERR_DATAL, ERR_DATAO);
    // closed connections: every PDU gives a termination and the connection stays closed
    send_pdu(0, 5, 5, 0, 64, 0, ERR_CLOSED, null);
    send_pdu(0, 6, 6, 0, 64, 0, ERR_CLOSED, null);
    send_pdu(40, 7, 7, 0, 64, 0, ERR_CLOSED, null);
    // a header with no grant outstanding
    send_pdu(8, 1, 0, 0, 64, 0, ERR_TTAG, null);
    // a fatal error from the front end
    send_perr(9, ERR_FRAMING);
    send_write(9, 300, 100);
    // a good grant on a connection between faults
    send_write(10, 400, 3000);
    stock_rings(8192, 6, 100000);
    while (host_grants.size() == 0) run_cycles(1);
    g = host_grants.pop_front();
    send_pdu(10, 400, g.ttag, 0, 1000, 0, 0, g);
    send_pdu(10, 401, g.ttag, 1000, 2000, 0, 0, g);
    wait_idle(5000);
    // a framing error behind an open grant: the header's lookup comes without an event, then
    // the fatal error closes the connection and the next PDU finds it closed
    send_write(11, 600, 8192);
    stock_rings(8192, 6, 100000);
    while (host_grants.size() == 0) run_cycles(1);
    g = host_grants.pop_front();
    send_void(11);
    send_perr(11, ERR_FRAMING);
    send_pdu(11, 600, g.ttag, g.r2to, 100, 0, ERR_CLOSED, null);
    wait_idle(5000);
    // reopening a closed connection
    send_config(0, 3);
    send_write(0, 500, 5000);
    stock_rings(8192, 6, 100000);
    while (host_grants.size() == 0) run_cycles(1);
    g = host_grants.pop_front();
    answer(g);
    wait_idle(5000);
    host_answers = 1'b1;
    // writes queued behind the faults must not be left pending on closed connections
    for (int c = 0; c < 10; c++) conns[c].pending.delete();
    expect_drained("errors");
  endtask

  // LATENCY
  // The last PDU of a write with another write queued, on both rings and both grant banks,
  // with one and with several PDUs a grant, and the next grant of the same write.
  task automatic latency_case(int conn, int first_length, int second_length, int buffer, int pieces);
    grant_c g;
    int     length;
    send_write(conn, 10, first_length);
    send_write(conn, 11, second_length);
    for (int i = 0; i < 8; i++) post(conn & 1, buffer);
    for (int k = 0; k < 3; k++) begin
      for (int wait_count = 0; wait_count < 300 && host_grants.size() == 0; wait_count++) run_cycles(1);
      if (host_grants.size() == 0) break;
      g = host_grants.pop_front();
      run_cycles(20);
      measure_latency = 1'b1;
      for (int p = 0; p < pieces; p++) begin
        length = g.r2tl / pieces;
        if (p == pieces - 1) length = g.r2tl - length * (pieces - 1);
        send_pdu(conn, g.cmd.cccid, g.ttag, g.r2to + p * (g.r2tl / pieces), length, 0, 0, g);
      end
      run_cycles(20);
    end
    measure_latency = 1'b0;
    host_answers = 1'b1;
    while (host_grants.size() != 0) answer(host_grants.pop_front());
    wait_idle(5000);
    host_answers = 1'b0;
  endtask

  task automatic test_latency();
    $display("test latency");
    reset_engine();
    open_conns(0, 8, 1, 15);
    cfg_max_r2tl = 6'd0;
    host_answers = 1'b0;
    latency_worst = 0;
    latency_count = 0;
    latency_case(4, 4096, 4096, 65536, 1);
    latency_case(5, 4096, 8192, 65536, 1);
    latency_case(6, 2000, 3000, 65536, 3);
    // MAX_R2TL of 16 KB splits a write into grants of the same command
    cfg_max_r2tl = 6'd4;
    latency_case(1, 65536, 4096, 65536, 1);
    latency_case(2, 65536, 4096, 65536, 4);
    cfg_max_r2tl = 6'd0;
    latency_case(7, 262144, 4096, 262144, 1);
    host_answers = 1'b1;
    wait_idle(5000);
    expect_drained("latency");
    $display("h2c_to_r2t_cycles %0d (worst of %0d, the lookup cycle counted as cycle 1)", latency_worst,
             latency_count);
    if (latency_worst > 7 || latency_count < 12) fail("seven-cycle path missed");
    cfg_max_r2tl = 6'd16;
  endtask

  // R2T RATE
  // Sixteen connections of one parity, each with two 32 KB writes granted into 512-byte
  // buffers posted at full rate, one PDU a grant. A write of one grant costs the command table
  // four accesses (two reads for its header, the slot and the freed TTAG), so it is not the
  // case that sustains this rate.
  task automatic test_rate_r2t();
    int base_count;
    int start_count;
    longint start_cycle;
    $display("test rate_r2t");
    reset_engine();
    open_conns(0, 16, 2, 15);
    pdu_bytes = 512;
    gdone_delay = 4;
    for (int w = 0; w < 2; w++) begin
      for (int c = 0; c < 16; c++) begin
        send_write(2 * c, w, 32768);
      end
    end
    while (front_queue.size() != 0 || event_busy) run_cycles(1);
    run_cycles(50);
    for (int i = 0; i < 240; i++) post(0, 512);
    base_count = r2t_count;
    while (r2t_count < base_count + 100) begin
      if (post_queue.size() < 8) for (int i = 0; i < 8; i++) post(0, 512);
      run_cycles(1);
    end
    start_count = r2t_count;
    start_cycle = cycle;
    while (r2t_count < start_count + 1000) begin
      if (post_queue.size() < 8) for (int i = 0; i < 8; i++) post(0, 512);
      run_cycles(1);
    end
    $display("cycles_per_r2t %0.2f (%0d R2Ts over %0d cycles)", real'(cycle - start_cycle) / 1000.0, 1000,
             cycle - start_cycle);
    if (real'(cycle - start_cycle) / 1000.0 > 2.0) fail("R2T rate below one every two cycles");
    while (r2t_count < base_count + 16 * 2 * 64) begin
      if (post_queue.size() < 8) for (int i = 0; i < 8; i++) post(0, 512);
      run_cycles(1);
    end
    post_queue.delete();
    wait_idle(40000);
    expect_drained("rate_r2t");
  endtask

  // CAPSULE RATE
  // Writes and other commands back to back with sq_ready high.
  task automatic test_rate_capsule();
    $display("test rate_capsule");
    reset_engine();
    open_conns(0, 4, 1, 15);
    run_cycles(20);
    sq_count = 0;
    first_sq_cycle = -1;
    for (int i = 0; i < 200; i++) begin
      if (i % 2 == 0) send_write(i % 4, i, 4096);
      else send_capsule(i % 256, make_entry(8'h02, i, 0), 1'b0);
    end
    while (sq_count < 200) run_cycles(1);
    $display("cycles_per_capsule %0.2f (%0d entries)", real'(last_sq_cycle - first_sq_cycle) / 199.0, sq_count);
    if (real'(last_sq_cycle - first_sq_cycle) / 199.0 > 4.0) fail("capsule rate below one every four cycles");
    for (int i = 0; i < 100; i++) post(0, 4096);
    wait_idle(20000);
    expect_drained("rate_capsule");
  endtask

  // WRITES IN RUNS
  // One capsule in four is a write, and the writes of a connection come four in a row, as a
  // transfer that packs them brings them. Capsules are offered every three cycles, the front
  // end's rate, and none may wait for the write ahead of it.
  task automatic test_rate_writes();
    real spacing;
    $display("test rate_writes");
    reset_engine();
    open_conns(0, 64, 1, 15);
    run_cycles(100);
    capsule_count = 0;
    first_capsule_cycle = -1;
    for (int i = 0; i < 240; i++) begin
      if (i % 16 < 4) send_write(4 * (i / 16 % 16), i, 512);
      else send_capsule(i % 64, make_entry(8'h02, i, 4096), 1'b0);
      send_gap(2);
    end
    while (capsule_count < 240) run_cycles(1);
    spacing = real'(last_capsule_cycle - first_capsule_cycle) / 239.0;
    $display("cycles_per_capsule %0.3f at the input (%0d capsules)", spacing, capsule_count);
    if (spacing > 3.0005) fail($sformatf("capsules waited at the input: %0.3f cycles each", spacing));
    for (int i = 0; i < 64; i++) post(0, 4096);
    wait_idle(20000);
    expect_drained("rate_writes");
  endtask

  // POSTS FILLING A RING
  // Ring 0 fills with no grant to take its buffers. desc_space[0] falls with two slots left,
  // a descriptor offered anyway stops the port, and posts resume once records free slots.
  task automatic test_rings();
    int offered;
    $display("test rings");
    reset_engine();
    for (int i = 0; i < 300; i++) post(0, 4096);
    run_cycles(400);
    if (posted[0].size() != 255) fail($sformatf("ring 0 took %0d with desc_space honoured", posted[0].size()));
    if (desc_space[0] || !desc_space[1] || !desc_ready) fail("desc_space or desc_ready wrong with ring 0 near full");
    // one more fits, one waits in the skid and stops the port, also for ring 1
    post_queue.delete();
    force_posts = 1'b1;
    for (int i = 0; i < 3; i++) post(0, 4096);
    post(1, 4096);
    run_cycles(50);
    if (posted[0].size() != 257 || desc_ready) fail($sformatf("port took %0d for ring 0, desc_ready %0d",
                                                              posted[0].size(), desc_ready));
    if (posted[1].size() != 0) fail("ring 1 post passed a blocked head");
    force_posts = 1'b0;
    // a connection takes buffers and frees them through records
    send_config(0, 15);
    pdu_bytes = 4096;
    for (int i = 0; i < 40; i++) send_write(0, i, 4096);
    wait_idle(20000);
    offered = posted[0].size();
    if (posted[1].size() != 1) fail("ring 1 post did not resume");
    for (int i = 0; i < 300; i++) send_write(0, 100 + i, 4096);
    for (int i = 0; i < 100; i++) post(0, 4096);
    wait_idle(60000);
    expect_drained("rings");
  endtask

  // SINGLE BUFFERS
  // Two connections of ring 0 wait for a buffer. One buffer posted alone must wake one of
  // them, and the next one posted after its record the other.
  task automatic test_single();
    int start_count;
    $display("test single");
    reset_engine();
    open_conns(0, 2, 2, 2);
    send_write(0, 1, 4096);
    send_write(2, 2, 4096);
    while (front_queue.size() != 0 || event_busy) run_cycles(1);
    run_cycles(60);
    for (int i = 0; i < 2; i++) begin
      start_count = r2t_count;
      post(0, 4096);
      for (int wait_count = 0; wait_count < 400 && r2t_count == start_count; wait_count++) run_cycles(1);
      if (r2t_count == start_count) fail($sformatf("single: buffer %0d posted alone woke no waiting connection", i));
      run_cycles(100);
    end
    wait_idle(5000);
    expect_drained("single");
  endtask

  // SLOT WORDS
  // Grants of several commands on both rings, a few per command, while buffers are posted and
  // every verdict reads its slot. Connections first wait for buffers, so that a burst of
  // posts wakes them in adjacent cycles. Every slot read is checked against the grant.
  task automatic test_slots();
    $display("test slots");
    reset_engine();
    open_conns(0, 16, 1, 15);
    cfg_max_r2tl = 6'd2;
    pdu_bytes = 1024;
    slot_read_every = 1'b1;
    gdone_delay = 6;
    rewrite_count = 0;
    rewrite_back_to_back = 0;
    rewrite_over_read = 0;
    rewrite_over_request = 0;
    rewrite_over_post = 0;
    slot_answers = 0;
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 16; c++) begin
        send_write(c, 16 * round + c, $urandom_range(2, 6) * 4096 - $urandom_range(0, 3000));
      end
      while (front_queue.size() != 0 || event_busy) run_cycles(1);
      run_cycles(40);
      for (int i = 0; i < 40; i++) post(i % 2, $urandom_range(0, 3) == 0 ? $urandom_range(600, 9000) : 4096);
      for (int i = 0; i < 60 && writes_left(); i++) begin
        stock_rings(-1, 12, 100000);
        run_cycles(25);
      end
      wait_idle(20000);
    end
    expect_drained("slots");
    $display("slot reads %0d, rewrites %0d: %0d back to back on one macro, over a head read %0d, a slot read %0d, a post %0d",
             slot_answers, rewrite_count, rewrite_back_to_back, rewrite_over_read, rewrite_over_request,
             rewrite_over_post);
    if (rewrite_back_to_back == 0 || rewrite_over_read == 0 || rewrite_over_request == 0 || rewrite_over_post == 0) begin
      fail("slots: a rewrite case was not reached");
    end
    slot_read_every = 1'b0;
    cfg_max_r2tl = 6'd16;
  endtask

  // CLOSES
  // A grant from the host's list for one connection, once its R2T is out.
  task automatic take_grant(int conn, output grant_c g);
    g = null;
    for (int wait_count = 0; wait_count < 2000 && g == null; wait_count++) begin
      foreach (host_grants[i]) begin
        if (host_grants[i].conn == conn) begin
          g = host_grants[i];
          host_grants.delete(i);
          break;
        end
      end
      if (g == null) run_cycles(1);
    end
    if (g == null) fail($sformatf("no R2T for conn %0d", conn));
  endtask

  // A list of writes with a grant cut halfway, an earlier grant whose record is still on its
  // way, and a PDU that meets the close.
  task automatic close_cut(int conn, int writes, int how);
    grant_c g;
    for (int i = 0; i < writes; i++) send_write(conn, 1000 * conn + i, 8192);
    wait_stream();
    stock_rings(4096, 8, 100000);
    take_grant(conn, g);
    if (g == null) return;
    answer(g);
    take_grant(conn, g);
    if (g == null) return;
    send_pdu(conn, g.cmd.cccid, g.ttag, g.r2to, 1000, 0, 0, g);
    case (how)
      0: send_config(conn, 0);
      1: send_perr(conn, ERR_FRAMING);
      default: send_pdu(conn, 77, g.ttag + 1, g.r2to + 1000, 100, 0, ERR_TTAG, null);
    endcase
    send_pdu(conn, g.cmd.cccid, g.ttag, g.r2to + 1000, 1000, 0, ERR_CLOSED, null);
  endtask

  // Writes reach the grant pipeline through the capsule handler's queue, so a close written
  // behind them can overtake them. A write's entry leaves after the pipeline has taken it.
  task automatic wait_stream();
    while (front_queue.size() != 0 || event_busy || sq_queue.size() != 0) run_cycles(1);
  endtask

  // The close is written as the link write of the list's last append leaves the pipeline.
  task automatic close_at_link(int conn, int writes);
    int links;
    links = 0;
    for (int i = 0; i < writes; i++) send_write(conn, 100 * conn + i, 4096);
    for (int wait_count = 0; wait_count < 2000 && links < writes - 2; wait_count++) begin
      @(posedge clk);
      #2;
      if (u_dut.u_tracker.cmd_write[2] && u_dut.u_tracker.out_conn == 8'(conn)) links++;
    end
    if (links < writes - 2) fail($sformatf("conn %0d: %0d link writes", conn, links));
    send_config(conn, 0);
  endtask

  task automatic test_close();
    grant_c g;
    int     ended;
    $display("test close");
    reset_engine();
    // earlier runs of the same simulation count their closes too
    closes_ended = 0;
    // a close in the first cycles after the reset, of a connection with nothing outstanding
    send_config(3, 4);
    send_config(3, 0);
    send_config(5, 0);
    wait_idle(5000);
    if (closes_ended != 1) fail($sformatf("%0d closes ended, expected 1", closes_ended));
    open_conns(0, 16, 1, 15);
    host_answers = 1'b0;
    gdone_delay = 64;
    // a BUDGET write, a fatal error and a failed check close lists with a cut grant
    close_cut(0, 4, 0);
    close_cut(2, 3, 1);
    close_cut(4, 3, 2);
    wait_idle(20000);
    // a reopen written while the close runs waits for it, and writes of other connections pass
    close_cut(6, 3, 0);
    send_config(6, 9);
    for (int i = 0; i < 3; i++) send_write(8, 8000 + i, 4096);
    while (front_queue.size() != 0 || event_busy) run_cycles(1);
    if (!conns[6].closing) fail("close of conn 6 ended before the reopen was written");
    for (int i = 0; i < 5000 && conns[6].closing; i++) run_cycles(1);
    if (conns[6].closing) fail("close of conn 6 did not end");
    if (conns[6].limit != 9) fail("reopen did not follow the close");
    send_write(6, 6100, 4096);
    take_grant(6, g);
    if (g != null) answer(g);
    for (int i = 0; i < 3; i++) begin
      take_grant(8, g);
      if (g != null) answer(g);
    end
    wait_idle(20000);
    // appends whose link writes meet the close, with no buffer for the ring
    for (int c = 1; c < 9; c += 2) begin
      close_at_link(c, 3 + c);
      wait_idle(20000);
    end
    for (int i = 0; i < 3; i++) send_write(9, 9000 + i, 4096);
    wait_stream();
    send_perr(9, ERR_PDU_TYPE);
    wait_idle(20000);
    // many connections at once, each with a grant outstanding and writes behind it
    ended = closes_ended;
    for (int c = 10; c < 16; c++) begin
      for (int i = 0; i < 3; i++) send_write(c, 100 * c + i, 8192);
    end
    wait_stream();
    stock_rings(8192, 12, 100000);
    for (int c = 10; c < 16; c++) take_grant(c, g);
    cpl_ready_percent = 30;
    for (int c = 10; c < 16; c++) send_config(c, 0);
    wait_idle(40000);
    cpl_ready_percent = 100;
    if (closes_ended - ended != 6) fail($sformatf("%0d of 6 closes ended", closes_ended - ended));
    host_answers = 1'b1;
    gdone_delay = 8;
    // closed connections reopen and work
    for (int c = 0; c < 16; c++) if (conns[c].limit == 0) send_config(c, 5);
    for (int c = 0; c < 16; c++) send_write(c, 50000 + c, 6000);
    stock_rings(8192, 20, 100000);
    wait_idle(40000);
    expect_drained("close");
    $display("closes %0d, their write records %0d", closes_ended, walk_records);
  endtask

  // A list of 512 writes, every TTAG, closes with no buffer posted. The figure is counted from
  // the edge that takes the marker's grant done to the edge that takes the close record.
  task automatic test_close_long();
    $display("test close_long");
    reset_engine();
    open_conns(0, 1, 1, 15);
    for (int i = 0; i < 512; i++) send_write(0, i, 4096);
    wait_idle(20000);
    if (ttag_live.num() != 512) fail($sformatf("%0d TTAGs live, expected 512", ttag_live.num()));
    close_span_worst = 0;
    send_config(0, 0);
    wait_idle(20000);
    $display("close_cycles %0d (%0d writes)", close_span_worst, close_span_ttags);
    if (close_span_ttags != 512 || close_span_worst > 590) fail("close of 512 writes over its bound");
    if (ttag_live.num() != 0) fail($sformatf("%0d TTAGs live after the close", ttag_live.num()));
    // every TTAG is free again
    send_config(0, 15);
    for (int i = 0; i < 40; i++) send_write(0, 1000 + i, 4096);
    for (int i = 0; i < 5000 && closes_open(); i++) run_cycles(1);
    stock_rings(4096, 60, 100000);
    wait_idle(20000);
    expect_drained("close_long");
    // a reset in the middle of a close ends it with no record
    open_conns(1, 1, 1, 15);
    for (int i = 0; i < 200; i++) send_write(1, 2000 + i, 4096);
    wait_idle(20000);
    send_config(1, 0);
    for (int i = 0; i < 5000 && walk_records < 512 + 50; i++) run_cycles(1);
    if (walk_records < 512 + 50) fail("second close did not start its walk");
    reset_engine();
    run_cycles(50);
    if (cpl_valid) fail("record after the reset");
    open_conns(0, 4, 1, 15);
    for (int i = 0; i < 20; i++) send_write(i % 4, 3000 + i, 4096);
    stock_rings(4096, 30, 100000);
    wait_idle(20000);
    expect_drained("close_long reset");
  endtask

  task automatic run_tests();
    if (test_name == "all" || test_name == "capsules")     test_capsules();
    if (test_name == "all" || test_name == "exhaustion")   test_exhaustion();
    if (test_name == "all" || test_name == "errors")       test_errors();
    if (test_name == "all" || test_name == "latency")      test_latency();
    if (test_name == "all" || test_name == "rate_r2t")     test_rate_r2t();
    if (test_name == "all" || test_name == "rate_capsule") test_rate_capsule();
    if (test_name == "all" || test_name == "rate_writes")  test_rate_writes();
    if (test_name == "all" || test_name == "rings")        test_rings();
    if (test_name == "all" || test_name == "flow")         test_flow(1'b0);
    if (test_name == "all" || test_name == "small")        test_flow(1'b1);
    if (test_name == "all" || test_name == "slots")        test_slots();
    if (test_name == "all" || test_name == "single")       test_single();
    if (test_name == "all" || test_name == "close")        test_close();
    if (test_name == "all" || test_name == "close_long")   test_close_long();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (conns[i]) conns[i] = new();
    run_tests();
    if (errors == 0) begin
      $display("PASS ntrx_protocol_tb %s", test_name);
    end else begin
      $display("FAIL ntrx_protocol_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
