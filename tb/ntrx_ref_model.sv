// Reference model and scoreboard of the receive engine, written from its interface specification.
package ntrx_ref_pkg;

  // SIZES
  localparam int unsigned BUDGET_UNIT = 16 * 1024;
  localparam int unsigned R2TL_UNIT   = 4 * 1024;
  localparam int unsigned MAX_WRITE   = 256 * 1024;
  localparam int          TTAG_COUNT  = 512;
  localparam int          RING_SLOTS  = 256;
  localparam int          POST_SKID   = 2;     // descriptors the port may hold beyond a full ring

  // PDU TYPES
  localparam int PDU_ICREQ   = 'h00;
  localparam int PDU_TERMREQ = 'h02;
  localparam int PDU_CAPSULE = 'h04;
  localparam int PDU_H2CDATA = 'h06;

  // TERMINATION CODES
  localparam int ERR_FRAMING = 1;
  localparam int ERR_TYPE    = 2;
  localparam int ERR_HDGST   = 3;
  localparam int ERR_TTAG    = 4;
  localparam int ERR_DATAO   = 5;
  localparam int ERR_DATAL   = 6;
  localparam int ERR_CLOSED  = 7;
  localparam int ERR_FLAGS   = 8;

  // RECORD STATUS
  localparam int ST_PLACED = 0;
  localparam int ST_DDGST  = 1;
  localparam int ST_CLOSED = 2;
  localparam int ST_HOST   = 3;
  localparam int ST_ENDED  = 4;

  localparam int CLOSE_CYCLES = 600;   // close record after the last response that step 3 waits for
  localparam int RACE_CYCLES  = 32;    // a write this close ahead of a close may miss the list

  // CRC32C
  bit [31:0] crc_table [256];

  function automatic void crc_build();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = i;
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
      end
      crc_table[i] = value;
    end
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] crc, byte unsigned value);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ value];
  endfunction

  // PAYLOAD PATTERN
  // Every data byte follows from its command and offset, so no copy of host memory is kept.
  function automatic int unsigned command_seed(int conn, int cccid);
    int unsigned x;
    int unsigned y;
    x = cccid;
    y = conn;
    return (x * 32'h9E3779B1) ^ (y * 32'h85EBCA6B) ^ 32'h27D4EB2F;
  endfunction

  function automatic byte unsigned payload_byte(int unsigned seed, int unsigned offset);
    int unsigned x;
    x = seed ^ ((offset >> 2) * 32'h9E3779B1);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    x = x >> (8 * (offset & 3));
    return x[7:0];
  endfunction

  // HEADER FIELD OVERRIDES
  typedef struct {
    int pdu_type;
    int flags;
    int hlen;
    int pdo;
    longint plen;
    longint datal;
    bit bad_hdgst;
    bit bad_ddgst;
  } pdu_fix_t;

  function automatic pdu_fix_t no_fix();
    pdu_fix_t fix;
    fix.pdu_type  = -1;
    fix.flags     = -1;
    fix.hlen      = -1;
    fix.pdo       = -1;
    fix.plen      = -1;
    fix.datal     = -1;
    fix.bad_hdgst = 0;
    fix.bad_ddgst = 0;
    return fix;
  endfunction

  // RECEIVE TRANSFER
  class ntrx_transfer;
    int          conn;
    bit          is_config;
    byte unsigned data [$];
    int          header_end [$];    // byte after the last header byte (HDGST included) of each H2CData PDU
    int          completes  [$];    // that PDU completes a grant
    int          capsule_end [$];   // byte after each capsule or control PDU
    int          gap_before;        // idle cycles the offload engine leaves before the first beat

    function new(int conn = 0, bit is_config = 0);
      this.conn = conn;
      this.is_config = is_config;
    endfunction

    // Submission entry with random fields around the ones the engine reads
    static function bit [511:0] make_entry(int opcode, int cccid, int unsigned length, int unsigned seed);
      bit [511:0] entry;
      for (int i = 0; i < 64; i++) entry[8*i +: 8] = payload_byte(seed, i);
      entry[7:0]     = opcode[7:0];
      entry[15:8]    = 8'h00;
      entry[31:16]   = cccid[15:0];
      entry[287:256] = length;
      return entry;
    endfunction

    function void put8(int value);
      data.push_back(value[7:0]);
    endfunction

    function void put16(int value);
      put8(value);
      put8(value >> 8);
    endfunction

    function void put32(longint value);
      put16(int'(value));
      put16(int'(value >> 16));
    endfunction

    function bit [31:0] digest(int start, int count);
      bit [31:0] crc;
      crc = '1;
      for (int i = 0; i < count; i++) begin
        crc = crc_step(crc, data[start + i]);
      end
      return ~crc;
    endfunction

    function void append(ntrx_transfer other);
      int base;
      base = data.size();
      foreach (other.data[i]) data.push_back(other.data[i]);
      foreach (other.header_end[i]) begin
        header_end.push_back(base + other.header_end[i]);
        completes.push_back(other.completes[i]);
      end
      foreach (other.capsule_end[i]) capsule_end.push_back(base + other.capsule_end[i]);
    endfunction

    // Register write of a configuration transfer
    function void add_register(int address, int unsigned value);
      put16(address);
      put16(0);
      put32(value);
    endfunction

    function void add_capsule(bit [511:0] entry, bit hdgst, pdu_fix_t fix);
      int start;
      start = data.size();
      put8(fix.pdu_type >= 0 ? fix.pdu_type : PDU_CAPSULE);
      put8(fix.flags >= 0 ? fix.flags : int'(hdgst));
      put8(fix.hlen >= 0 ? fix.hlen : 72);
      put8(fix.pdo >= 0 ? fix.pdo : 0);
      put32(fix.plen >= 0 ? fix.plen : (hdgst ? 76 : 72));
      for (int i = 0; i < 64; i++) put8(entry[8*i +: 8]);
      if (hdgst) put32(digest(start, 72) ^ fix.bad_hdgst);
      capsule_end.push_back(data.size());
    endfunction

    function void add_h2cdata(int cccid, int ttag, int unsigned datao, int unsigned length, int unsigned seed,
                              bit hdgst, bit ddgst, bit last_pdu, int pad, pdu_fix_t fix, bit completes_grant = 0);
      int start;
      int pdo;
      longint plen;
      bit [31:0] crc;
      start = data.size();
      pdo = 24 + (hdgst ? 4 : 0) + pad;
      plen = pdo + length + (ddgst ? 4 : 0);
      put8(fix.pdu_type >= 0 ? fix.pdu_type : PDU_H2CDATA);
      put8(fix.flags >= 0 ? fix.flags : int'({last_pdu, ddgst, hdgst}));
      put8(fix.hlen >= 0 ? fix.hlen : 24);
      put8(fix.pdo >= 0 ? fix.pdo : pdo);
      put32(fix.plen >= 0 ? fix.plen : plen);
      put16(cccid);
      put16(ttag);
      put32(datao);
      put32(fix.datal >= 0 ? fix.datal : length);
      put32(0);
      if (hdgst) put32(digest(start, 24) ^ fix.bad_hdgst);
      header_end.push_back(data.size());
      completes.push_back(completes_grant);
      repeat (pad) put8(0);
      crc = '1;
      for (int unsigned i = 0; i < length; i++) begin
        byte unsigned value;
        value = payload_byte(seed, datao + i);
        data.push_back(value);
        crc = crc_step(crc, value);
      end
      if (ddgst) put32(~crc ^ fix.bad_ddgst);
    endfunction

    function void add_icreq(int unsigned seed, int pdo = 0);
      put8(PDU_ICREQ);
      put8(0);
      put8(128);
      put8(pdo);
      put32(128);
      for (int i = 8; i < 128; i++) put8(payload_byte(seed, i));
      capsule_end.push_back(data.size());
    endfunction

    function void add_termreq(int unsigned seed, int extra, int pdo = 0);
      put8(PDU_TERMREQ);
      put8(0);
      put8(24);
      put8(pdo);
      put32(24 + extra);
      for (int i = 8; i < 24 + extra; i++) put8(payload_byte(seed, i));
      capsule_end.push_back(data.size());
    endfunction

    function void add_raw(int count, int unsigned seed);
      for (int i = 0; i < count; i++) put8(payload_byte(seed, i));
    endfunction
  endclass

  typedef class ntrx_grant;
  typedef class ntrx_close;

  // WRITE COMMAND
  class ntrx_command;
    int              id;
    int              conn;
    int              cccid;
    longint unsigned length;
    int unsigned     seed;
    int              ttag;
    int              epoch;
    bit              uncertain;      // the free list may have been empty
    bit              closed_write;   // ended at once with status 2
    ntrx_close       ending;         // listed when its connection closed, until its status 2 record
    bit              racing;         // reached the engine just before the close
    longint          arrival;        // estimated cycle of its capsule's last beat
    bit              freed;          // its last record was seen
    longint unsigned granted;
    ntrx_grant       grants [$];

    function new();
      ttag = -1;
    endfunction

    function bit may_be_free();
      if (closed_write || uncertain || racing) return 1;
      if (ending != null) return ending.may_end();
      if (granted < length) return 0;
      foreach (grants[i]) begin
        if (!grants[i].may_record()) return 0;
      end
      return 1;
    endfunction
  endclass

  // POSTED HOST BUFFER
  class ntrx_buffer;
    int              ring;
    int              id;
    longint unsigned address;
    int unsigned     length;
    int              epoch;
    ntrx_grant       grant;

    function bit [127:0] descriptor();
      bit [127:0] d;
      d = '0;
      d[63:0]    = address;
      d[81:64]   = (length == MAX_WRITE) ? 18'd0 : length[17:0];
      d[104:96]  = id[8:0];
      d[127]     = ring[0];
      return d;
    endfunction
  endclass

  // GRANT
  class ntrx_grant;
    int          id;
    ntrx_command cmd;
    ntrx_buffer  buffer;
    int          conn;
    int          ttag;
    int unsigned r2to;
    int unsigned r2tl;
    int unsigned next_datao;
    int          units;
    int          epoch;
    bit          complete;
    bit          ddgst_error;
    bit          cut;
    bit          orphan;       // outstanding at a close or reset, so it never sends a record of its own
    ntrx_close   close;        // the close that cut it
    int          session;
    bit          predicted;    // issued by the model ahead of its R2T
    bit          unbudgeted;   // its connection was opened again, so it holds no budget
    bit          recorded;
    bit          host_error;
    bit          allowed [];
    bit          written [];
    int          allowed_count;
    int          written_count;
    int          bursts_pending;
    longint      recorded_cycle;
    longint      last_response;

    function bit may_record();
      return complete && written_count == allowed_count && bursts_pending == 0;
    endfunction

    function bit data_done();
      return (written_count == allowed_count || cut) && bursts_pending == 0;
    endfunction
  endclass

  // CLOSE SEQUENCE
  class ntrx_close;
    int          conn;
    int          session;
    longint      cycle;          // the stream delivered the close
    bit          by_error;
    bit          term_seen;
    longint      term_cycle;
    int          budget_before;
    ntrx_grant   cut;
    ntrx_command ending [$];     // list order, the cut grant's write first
    ntrx_grant   complete [$];   // grants complete at the close, whose records come first
    int          ended;
    longint      stall_mark;

    // Once the data that passed before the close has its responses, step 3 may run.
    function bit may_end();
      if (cut != null) begin
        if (!cut.data_done()) return 0;
      end
      foreach (complete[i]) begin
        if (!complete[i].recorded && !complete[i].data_done()) return 0;
      end
      return 1;
    endfunction

    function longint last_response();
      longint last;
      last = 0;
      if (cut != null) last = cut.last_response;
      foreach (complete[i]) begin
        if (complete[i].last_response > last) last = complete[i].last_response;
      end
      return last;
    endfunction
  endclass

  class ntrx_burst;
    ntrx_grant grants [$];
  endclass

  class ntrx_termination;
    int code;
    int cccid;
    int ttag;
    bit ids_free;    // zero identifiers are accepted too
    bit closes;      // the error that closed the connection
    ntrx_close close;
  endclass

  class ntrx_sq_item;
    int          kind;    // -1 when the free list may have been empty
    int          conn;
    int          tag;
    bit [511:0]  data;
    ntrx_command cmd;
  endclass

  // CONNECTION STATE
  class ntrx_conn;
    int              budget;
    bit              hdgst_en;
    bit              ddgst_en;
    int              budget_previous;
    longint          budget_changed;
    int              session;
    ntrx_close       closes [$];       // closes whose record is still to come
    ntrx_command     pending [$];
    ntrx_grant       outstanding;
    ntrx_grant       predicted [$];
    ntrx_grant       grants [$];
    ntrx_command     closed [$];
    ntrx_termination terms [$];
    longint          return_cycle [$];
    int              return_units [$];

    function void clear();
      budget = 0;
      hdgst_en = 0;
      ddgst_en = 0;
      budget_previous = 0;
      budget_changed = -1000000;
      session = 0;
      closes.delete();
      pending.delete();
      outstanding = null;
      predicted.delete();
      grants.delete();
      closed.delete();
      terms.delete();
      return_cycle.delete();
      return_units.delete();
    endfunction
  endclass

  // MODEL AND SCOREBOARD
  class ntrx_ref_model;
    longint          cycle;
    int              errors;
    int              error_limit;
    int              epoch;
    int              next_id;
    ntrx_conn        conns [256];
    int              max_r2tl;
    int              max_r2tl_previous;
    longint          max_r2tl_changed;
    ntrx_buffer      ring [2][$];
    int              ring_held [2];
    int              ring_held_max [2];
    bit              budget_strict;    // grants must wait for the record itself
    ntrx_sq_item     sq_expect [$];
    ntrx_command     live_cmds [int];
    ntrx_command     ttag_owner [int];
    ntrx_burst       bursts [int];
    ntrx_buffer      pages [longint];
    ntrx_grant       live_grants [$];
    ntrx_buffer      last_buffer;
    longint          last_page;

    // counters
    int              count_sq;
    int              count_r2t;
    int              count_terms;
    int              count_records;
    int              count_status [8];
    int              count_closes;
    longint          cpl_stalls;       // cycles with cpl_ready low, kept by the bench
    ntrx_buffer      record_buffer;    // buffer whose slot the last record freed
    longint          stream_cycle;     // estimated cycle of the stream item being decided
    longint          count_bytes;
    int              count_untagged_full;
    int              count_untagged_long;
    int              count_pdus;
    int              count_codes [9];

    function new();
      bit [31:0] crc;
      string check;
      crc_build();
      check = "123456789";
      crc = '1;
      for (int i = 0; i < check.len(); i++) crc = crc_step(crc, check[i]);
      if (~crc != 32'hE3069283) $display("ERROR model CRC32C of 123456789 is %h, not e3069283", ~crc);
      foreach (conns[i]) conns[i] = new();
      error_limit = 10;
      last_page = -1;
      reset(1);
    endfunction

    virtual function void fail(string text);
      errors++;
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // RESETS
    // Grants already under way keep their host bytes, since bursts on the bus still finish. Every
    // slot and TTAG is free again.
    function void reset(bit power);
      epoch++;
      foreach (conns[i]) conns[i].clear();
      max_r2tl = 16;
      max_r2tl_previous = 16;
      max_r2tl_changed = -1000000;
      ring[0].delete();
      ring[1].delete();
      ring_held[0] = 0;
      ring_held[1] = 0;
      sq_expect.delete();
      live_cmds.delete();
      ttag_owner.delete();
      foreach (live_grants[i]) live_grants[i].orphan = 1;
      live_grants.delete();
      if (power) begin
        bursts.delete();
      end
    endfunction

    // CONFIGURATION
    function void config_write(int address, int unsigned value);
      ntrx_conn c;
      if (address < 256) begin
        c = conns[address];
        if (value[3:0] != 0 && c.budget == 0) begin
          foreach (c.grants[i]) c.grants[i].unbudgeted = 1;
          c.return_cycle.delete();
          c.return_units.delete();
          c.budget_previous = value[3:0];
        end else begin
          c.budget_previous = c.budget;
          if (value[3:0] == 0 && c.budget != 0) void'(close_connection(address, 0));
        end
        c.budget_changed = cycle;
        c.budget = value[3:0];
        c.hdgst_en = value[4];
        c.ddgst_en = value[5];
      end else if (address == 'h100) begin
        max_r2tl_previous = max_r2tl;
        max_r2tl_changed = cycle;
        max_r2tl = value[5:0];
      end
    endfunction

    // The outstanding grant is cut, and every write of the list waits for its status 2 record.
    // Grants already complete send their records first.
    function ntrx_close close_connection(int conn, bit by_error);
      ntrx_conn c;
      ntrx_close k;
      c = conns[conn];
      k = new();
      k.conn = conn;
      k.session = c.session;
      k.cycle = stream_cycle > cycle ? stream_cycle : cycle;
      k.by_error = by_error;
      k.budget_before = c.budget;
      k.stall_mark = cpl_stalls;
      k.cut = c.outstanding;
      if (k.cut != null) begin
        k.cut.close = k;
        k.ending.push_back(k.cut.cmd);
      end
      foreach (c.pending[i]) begin
        if (k.cut == null) k.ending.push_back(c.pending[i]);
        else if (c.pending[i] != k.cut.cmd) k.ending.push_back(c.pending[i]);
      end
      // A write whose capsule came just ahead of the close may join the list after it, and is
      // then ended at once like a write on a closing connection.
      foreach (k.ending[i]) begin
        k.ending[i].ending = k;
        if (k.ending[i].grants.size() == 0 && k.cycle - k.ending[i].arrival <= RACE_CYCLES) k.ending[i].racing = 1;
      end
      foreach (c.grants[i]) begin
        if (c.grants[i].orphan) continue;
        if (c.grants[i].complete) k.complete.push_back(c.grants[i]);
        else c.grants[i].orphan = 1;
      end
      c.pending.delete();
      c.outstanding = null;
      c.closes.push_back(k);
      c.session++;
      return k;
    endfunction

    function void fatal(int conn, int code, int cccid, int ttag, bit ids_free);
      ntrx_conn c;
      ntrx_termination term;
      c = conns[conn];
      term = new();
      term.code = code;
      term.cccid = cccid;
      term.ttag = ttag;
      term.ids_free = ids_free;
      term.closes = c.budget != 0;
      c.terms.push_back(term);
      count_codes[code]++;
      if (c.budget != 0) begin
        term.close = close_connection(conn, 1);
        c.budget_previous = c.budget;
        c.budget_changed = cycle;
      end
      c.budget = 0;
    endfunction

    // RECEIVE STREAM
    function int unsigned get16(ntrx_transfer t, int pos);
      return t.data[pos] | (t.data[pos+1] << 8);
    endfunction

    function longint unsigned get32(ntrx_transfer t, int pos);
      return longint'(t.data[pos]) | (longint'(t.data[pos+1]) << 8) | (longint'(t.data[pos+2]) << 16)
           | (longint'(t.data[pos+3]) << 24);
    endfunction

    function int type_hlen(int pdu_type);
      case (pdu_type)
        PDU_ICREQ:   return 128;
        PDU_TERMREQ: return 24;
        PDU_CAPSULE: return 72;
        default:     return 24;
      endcase
    endfunction

    // One call per transfer, when its first beat is taken. Checks do not depend on timing, so
    // the whole transfer is decided at once in stream order. An error in a PDU itself drops the
    // rest of the transfer, while one found against the grant lets parsing go on.
    function void rx_transfer(ntrx_transfer t);
      int pos;
      int size;
      size = t.data.size();
      if (t.is_config) begin
        for (int g = 0; g + 8 <= size; g += 8) begin
          stream_cycle = cycle + g / 32;
          config_write(int'(get16(t, g)), int'(get32(t, g + 4)));
        end
        return;
      end
      pos = 0;
      while (pos < size) begin
        int left;
        int pdu_type;
        int flags;
        int hlen;
        int pdo;
        longint plen;
        bit hd;
        bit dd;
        int header_digest;
        stream_cycle = cycle + pos / 32;
        left = size - pos;
        if (left < 8) begin
          fatal(t.conn, ERR_FRAMING, 0, 0, 0);
          return;
        end
        pdu_type = t.data[pos];
        flags = t.data[pos+1];
        hlen = t.data[pos+2];
        pdo = t.data[pos+3];
        plen = get32(t, pos + 4);
        hd = flags[0];
        dd = flags[1];
        count_pdus++;
        if (!(pdu_type inside {PDU_ICREQ, PDU_TERMREQ, PDU_CAPSULE, PDU_H2CDATA})) begin
          fatal(t.conn, ERR_TYPE, 0, 0, 0);
          return;
        end
        header_digest = (hd && pdu_type inside {PDU_CAPSULE, PDU_H2CDATA}) ? 4 : 0;
        if (hlen != type_hlen(pdu_type) || plen < hlen + header_digest
            || (pdu_type == PDU_H2CDATA && (pdo < hlen + header_digest || pdo > plen))
            || (pdu_type == PDU_CAPSULE && plen != 72 && plen != 76)) begin
          fatal(t.conn, ERR_FRAMING, 0, 0, pdu_type == PDU_H2CDATA);
          return;
        end
        if (plen > left) begin
          if (pdu_type == PDU_H2CDATA && left >= hlen + header_digest) begin
            if (!h2cdata(t, pos, int'(plen), pdo, hd, dd, left)) return;
            fatal(t.conn, ERR_FRAMING, int'(get16(t, pos + 8)), int'(get16(t, pos + 10)), 1);
          end else begin
            fatal(t.conn, ERR_FRAMING, 0, 0, pdu_type == PDU_H2CDATA);
          end
          return;
        end
        case (pdu_type)
          PDU_ICREQ, PDU_TERMREQ: control_pdu(t, pos, int'(plen));
          PDU_CAPSULE: if (!capsule(t, pos, hd)) return;
          default: if (!h2cdata(t, pos, int'(plen), pdo, hd, dd, int'(plen))) return;
        endcase
        pos += int'(plen);
      end
    endfunction

    function void control_pdu(ntrx_transfer t, int pos, int plen);
      ntrx_sq_item item;
      item = new();
      item.kind = 2;
      item.conn = t.conn;
      item.tag = 0;
      item.data = '0;
      for (int i = 0; i < 64 && i < plen; i++) item.data[8*i +: 8] = t.data[pos + i];
      sq_expect.push_back(item);
    endfunction

    function void ttag_counts(output int high, output int low);
      high = 0;
      low = 0;
      foreach (live_cmds[id]) begin
        high++;
        if (!live_cmds[id].may_be_free()) low++;
      end
    endfunction

    function bit capsule(ntrx_transfer t, int pos, bit hd);
      ntrx_conn c;
      ntrx_sq_item item;
      bit [511:0] entry;
      int opcode;
      int cccid;
      longint unsigned length;
      c = conns[t.conn];
      if (hd != c.hdgst_en) begin
        fatal(t.conn, ERR_FLAGS, 0, 0, 0);
        return 0;
      end
      if (hd && t.digest(pos, 72) != get32(t, pos + 72)) begin
        fatal(t.conn, ERR_HDGST, 0, 0, 0);
        return 0;
      end
      for (int i = 0; i < 64; i++) entry[8*i +: 8] = t.data[pos + 8 + i];
      opcode = entry[7:0];
      cccid = entry[31:16];
      length = entry[287:256];
      item = new();
      item.conn = t.conn;
      item.data = entry;
      item.kind = 0;
      item.tag = 0;
      if (opcode[1:0] == 2'b01 && length != 0) begin
        if (length > MAX_WRITE) begin
          item.kind = 1;
          item.tag = 1;
          count_untagged_long++;
        end else begin
          int high;
          int low;
          ttag_counts(high, low);
          if (low >= TTAG_COUNT) begin
            item.kind = 1;
            item.tag = 0;
            count_untagged_full++;
          end else begin
            ntrx_command cmd;
            cmd = new();
            cmd.id = next_id++;
            cmd.conn = t.conn;
            cmd.cccid = cccid;
            cmd.length = length;
            cmd.seed = command_seed(t.conn, cccid);
            cmd.epoch = epoch;
            cmd.arrival = stream_cycle + 3;
            cmd.uncertain = high >= TTAG_COUNT;
            item.cmd = cmd;
            item.kind = cmd.uncertain ? -1 : 0;
            item.tag = -1;
            live_cmds[cmd.id] = cmd;
            if (c.budget == 0) begin
              cmd.closed_write = 1;
              c.closed.push_back(cmd);
            end else begin
              c.pending.push_back(cmd);
            end
          end
        end
      end
      sq_expect.push_back(item);
      return 1;
    endfunction

    // Returns 0 when the rest of the transfer is dropped.
    function bit h2cdata(ntrx_transfer t, int pos, int plen, int pdo, bit hd, bit dd, int available);
      ntrx_conn c;
      ntrx_grant g;
      int cccid;
      int ttag;
      longint unsigned datao;
      longint unsigned datal;
      longint arrived;
      c = conns[t.conn];
      cccid = get16(t, pos + 8);
      ttag = get16(t, pos + 10);
      datao = get32(t, pos + 12);
      datal = get32(t, pos + 16);
      if (c.budget == 0) begin
        fatal(t.conn, ERR_CLOSED, cccid, ttag, 0);
        return 1;
      end
      if (hd != c.hdgst_en || dd != c.ddgst_en) begin
        fatal(t.conn, ERR_FLAGS, cccid, ttag, 0);
        return 0;
      end
      if (hd && t.digest(pos, 24) != get32(t, pos + 24)) begin
        fatal(t.conn, ERR_HDGST, cccid, ttag, 0);
        return 0;
      end
      g = c.outstanding;
      if (g == null) g = predict_grant(t.conn);
      if (g == null || ttag != g.ttag) begin
        fatal(t.conn, ERR_TTAG, cccid, ttag, 0);
        return 1;
      end
      if (datao != g.next_datao) begin
        fatal(t.conn, ERR_DATAO, cccid, ttag, 0);
        return 1;
      end
      if (datal == 0 || longint'(datal) != longint'(plen) - pdo - (dd ? 4 : 0)) begin
        fatal(t.conn, ERR_DATAL, cccid, ttag, 0);
        return 0;
      end
      if (datao + datal > longint'(g.r2to) + g.r2tl) begin
        fatal(t.conn, ERR_DATAL, cccid, ttag, 0);
        return 1;
      end
      arrived = available - pdo;
      if (arrived > longint'(datal)) arrived = datal;
      for (longint i = 0; i < arrived; i++) begin
        if (!g.allowed[datao - g.r2to + i]) begin
          g.allowed[datao - g.r2to + i] = 1;
          g.allowed_count++;
        end
      end
      // A PDU cut by the end of its transfer still completes its grant when its header says so.
      if (available < plen) g.cut = 1;
      else if (dd && t.digest(pos + pdo, int'(datal)) != get32(t, pos + pdo + int'(datal))) g.ddgst_error = 1;
      g.next_datao += datal;
      if (g.next_datao == g.r2to + g.r2tl) begin
        g.complete = 1;
        c.outstanding = null;
      end
      return 1;
    endfunction

    // GRANT AHEAD OF ITS R2T
    // A PDU that reaches a connection whose grant just completed is checked against the next
    // grant, as a one-at-a-time engine would issue it. The model issues that grant itself when
    // the outcome is certain: the head has a known TTAG, the ring has a posted buffer that no
    // other connection can be waiting for, and every budget bound gives the same R2TL.
    function ntrx_grant predict_grant(int conn);
      ntrx_conn c;
      ntrx_command cmd;
      ntrx_buffer b;
      ntrx_grant g;
      int high;
      int low;
      int r;
      longint unsigned remaining;
      longint unsigned limit_bytes;
      longint unsigned value;
      longint unsigned first_value;
      bit some;
      bit none;
      c = conns[conn];
      r = conn & 1;
      if (c.pending.size() == 0) return null;
      cmd = c.pending[0];
      if (ring[r].size() == 0) return null;
      for (int other = r; other < 256; other += 2) begin
        if (other != conn && conns[other].budget != 0 && conns[other].pending.size() > 0
            && conns[other].outstanding == null) begin
          fail($sformatf("model cannot tell whether conn %0d or conn %0d takes the next buffer of ring %0d", conn,
                         other, r));
          return null;
        end
      end
      if (cmd.uncertain || cmd.ttag < 0) begin
        fail($sformatf("model cannot check a PDU of conn %0d ahead of the R2T for CCCID %0d", conn, cmd.cccid));
        return null;
      end
      high = 0;
      low = 0;
      foreach (c.grants[i]) begin
        if (c.grants[i].orphan || c.grants[i].unbudgeted) continue;
        high += c.grants[i].units;
        if (!c.grants[i].may_record()) low += c.grants[i].units;
      end
      remaining = cmd.length - cmd.granted;
      limit_bytes = (max_r2tl == 0 ? 64 : max_r2tl) * R2TL_UNIT;
      b = ring[r][0];
      some = 0;
      none = 0;
      first_value = 0;
      for (int left = c.budget - high; left <= c.budget - low; left++) begin
        if (left < 1) begin
          none = 1;
          continue;
        end
        value = remaining;
        if (b.length < value) value = b.length;
        if (limit_bytes < value) value = limit_bytes;
        if (longint'(left) * BUDGET_UNIT < value) value = longint'(left) * BUDGET_UNIT;
        if (some && value != first_value) none = 1;
        some = 1;
        first_value = value;
      end
      if (!some) return null;
      if (none) begin
        fail($sformatf("model cannot tell the budget of conn %0d for a PDU ahead of its R2T", conn));
        return null;
      end
      void'(ring[r].pop_front());
      g = new_grant(cmd, b, conn, cmd.ttag, cmd.granted, first_value);
      g.predicted = 1;
      c.predicted.push_back(g);
      c.outstanding = g;
      return g;
    endfunction

    function ntrx_grant new_grant(ntrx_command cmd, ntrx_buffer b, int conn, int ttag, longint unsigned r2to,
                                  longint unsigned r2tl);
      ntrx_conn c;
      ntrx_grant g;
      c = conns[conn];
      g = new();
      g.id = next_id++;
      g.cmd = cmd;
      g.buffer = b;
      g.conn = conn;
      g.ttag = ttag;
      g.r2to = r2to;
      g.r2tl = r2tl;
      g.next_datao = r2to;
      g.units = (r2tl + BUDGET_UNIT - 1) / BUDGET_UNIT;
      g.epoch = epoch;
      g.session = c.session;
      g.allowed = new[r2tl];
      g.written = new[r2tl];
      b.grant = g;
      cmd.granted += r2tl;
      cmd.grants.push_back(g);
      if (cmd.granted >= cmd.length && c.pending.size() > 0 && c.pending[0] == cmd) void'(c.pending.pop_front());
      c.grants.push_back(g);
      live_grants.push_back(g);
      return g;
    endfunction

    // DESCRIPTOR POST
    function void register_buffer(ntrx_buffer b);
      for (longint page = b.address >> 12; page <= (b.address + b.length - 1) >> 12; page++) begin
        pages[page] = b;
      end
    endfunction

    function void desc_taken(ntrx_buffer b);
      b.epoch = epoch;
      ring[b.ring].push_back(b);
      ring_held[b.ring]++;
      if (ring_held[b.ring] > ring_held_max[b.ring]) ring_held_max[b.ring] = ring_held[b.ring];
      if (ring_held[b.ring] > RING_SLOTS + POST_SKID + records_due(b.ring)) begin
        fail($sformatf("ring %0d took descriptor %0d with all %0d slots held", b.ring, b.id, RING_SLOTS));
      end
    endfunction

    // Slots whose record may already be on its way, so that the ring may have freed them.
    function int records_due(int r);
      int count;
      count = 0;
      foreach (live_grants[i]) begin
        if (live_grants[i].buffer.ring != r || live_grants[i].epoch != epoch) continue;
        if (live_grants[i].close != null) begin
          if (live_grants[i].close.may_end()) count++;
        end else if (!live_grants[i].orphan && live_grants[i].may_record()) begin
          count++;
        end
      end
      return count;
    endfunction

    // SUBMISSION PORT
    function void learn_ttag(ntrx_command cmd, int ttag, string where);
      if (cmd.ttag >= 0) begin
        if (cmd.ttag != ttag) begin
          fail($sformatf("%s: conn %0d CCCID %0d shows TTAG %0d, earlier %0d", where, cmd.conn, cmd.cccid, ttag,
                         cmd.ttag));
        end
        return;
      end
      if (ttag >= TTAG_COUNT) begin
        fail($sformatf("%s: TTAG %0d out of range", where, ttag));
        return;
      end
      // The owner keeps the TTAG until its final record has been taken on cpl_.
      if (ttag_owner.exists(ttag)) begin
        ntrx_command other;
        other = ttag_owner[ttag];
        if (other != cmd && !other.freed && other.epoch == epoch) begin
          fail($sformatf("%s: TTAG %0d given to conn %0d CCCID %0d while conn %0d CCCID %0d holds it", where, ttag,
                         cmd.conn, cmd.cccid, other.conn, other.cccid));
        end
      end
      cmd.ttag = ttag;
      ttag_owner[ttag] = cmd;
    endfunction

    function void resolve_untagged(ntrx_command cmd);
      ntrx_conn c;
      c = conns[cmd.conn];
      cmd.uncertain = 0;
      live_cmds.delete(cmd.id);
      foreach (c.pending[i]) begin
        if (c.pending[i] == cmd) begin
          c.pending.delete(i);
          break;
        end
      end
      foreach (c.closed[i]) begin
        if (c.closed[i] == cmd) begin
          c.closed.delete(i);
          break;
        end
      end
      if (cmd.ending != null) begin
        foreach (cmd.ending.ending[i]) begin
          if (cmd.ending.ending[i] == cmd) begin
            cmd.ending.ending.delete(i);
            break;
          end
        end
        cmd.ending = null;
      end
    endfunction

    function void sq_entry(int kind, int conn, int tag, bit [511:0] data);
      ntrx_sq_item item;
      count_sq++;
      if (sq_expect.size() == 0) begin
        fail($sformatf("unexpected sq entry kind %0d conn %0d tag %0d", kind, conn, tag));
        return;
      end
      item = sq_expect.pop_front();
      if (conn != item.conn || data != item.data) begin
        fail($sformatf("sq entry conn %0d opcode %02x CCCID %0d, expected conn %0d opcode %02x CCCID %0d", conn,
                       data[7:0], data[31:16], item.conn, item.data[7:0], item.data[31:16]));
        return;
      end
      if (item.cmd != null && item.kind < 0) begin
        if (kind == 1 && tag == 0) begin
          if (item.cmd.grants.size() != 0) begin
            fail($sformatf("sq entry conn %0d CCCID %0d untagged after its R2T", conn, item.cmd.cccid));
          end
          resolve_untagged(item.cmd);
          count_untagged_full++;
          return;
        end
        item.cmd.uncertain = 0;
        item.kind = 0;
      end
      if (kind != item.kind) begin
        fail($sformatf("sq entry conn %0d CCCID %0d kind %0d tag %0d, expected kind %0d tag %0d", conn,
                       data[31:16], kind, tag, item.kind, item.tag));
        return;
      end
      if (item.cmd != null) begin
        learn_ttag(item.cmd, tag, "sq entry");
      end else if (tag != item.tag) begin
        fail($sformatf("sq entry conn %0d kind %0d tag %0d, expected %0d", conn, kind, tag, item.tag));
      end
    endfunction

    // R2T PORT
    function void r2t(bit [127:0] d, longint window_start);
      int kind;
      int conn;
      int cccid;
      int ttag;
      longint unsigned r2to;
      longint unsigned r2tl;
      int status;
      kind = d[7:0];
      conn = d[15:8];
      cccid = d[31:16];
      ttag = d[47:32];
      r2to = d[79:48];
      r2tl = d[111:80];
      status = d[119:112];
      if (d[127:120] != 0) fail($sformatf("R2T port bits [127:120] = %02x", d[127:120]));
      if (kind == 1) termination(conn, cccid, ttag, r2to, r2tl, status);
      else if (kind == 0) grant(conn, cccid, ttag, r2to, r2tl, status, window_start);
      else fail($sformatf("R2T port kind %0d", kind));
    endfunction

    function void termination(int conn, int cccid, int ttag, longint unsigned r2to, longint unsigned r2tl, int status);
      ntrx_conn c;
      ntrx_termination e;
      count_terms++;
      c = conns[conn];
      if (c.terms.size() == 0) begin
        fail($sformatf("unexpected termination conn %0d code %0d CCCID %0d TTAG %0d", conn, status, cccid, ttag));
        return;
      end
      e = c.terms.pop_front();
      if (status != e.code) begin
        fail($sformatf("termination conn %0d code %0d, expected %0d", conn, status, e.code));
      end
      if (r2to != 0 || r2tl != 0) fail($sformatf("termination conn %0d R2TO %0d R2TL %0d", conn, r2to, r2tl));
      if (!(cccid == e.cccid && ttag == e.ttag) && !(e.ids_free && cccid == 0 && ttag == 0)) begin
        fail($sformatf("termination conn %0d code %0d CCCID %0d TTAG %0d, expected %0d %0d", conn, status, cccid,
                       ttag, e.cccid, e.ttag));
      end
      if (e.close != null) begin
        e.close.term_seen = 1;
        e.close.term_cycle = cycle;
      end
    endfunction

    function void grant(int conn, int cccid, int ttag, longint unsigned r2to, longint unsigned r2tl, int status,
                        longint window_start);
      ntrx_conn c;
      ntrx_command cmd;
      ntrx_buffer b;
      ntrx_grant g;
      int budgets [$];
      int limits [$];
      int high;
      int low;
      ntrx_close late;
      ntrx_command saved [$];
      bit matched;
      longint unsigned remaining;
      count_r2t++;
      c = conns[conn];
      if (status != 0) fail($sformatf("R2T conn %0d status %0d", conn, status));

      // a grant the model already issued for a PDU that came ahead of this R2T
      if (c.predicted.size() > 0) begin
        g = c.predicted.pop_front();
        g.predicted = 0;
        learn_ttag(g.cmd, ttag, "R2T");
        if (cccid != g.cmd.cccid || ttag != g.ttag || r2to != g.r2to || r2tl != g.r2tl) begin
          fail($sformatf("R2T conn %0d CCCID %0d TTAG %0d R2TO %0d R2TL %0d, expected CCCID %0d TTAG %0d R2TO %0d R2TL %0d",
                         conn, cccid, ttag, r2to, r2tl, g.cmd.cccid, g.ttag, g.r2to, g.r2tl));
        end
        return;
      end

      // An R2T decided just before a close may still leave, and its grant is the one the close
      // cut. An error close counts as just made until its termination is seen, because the
      // model applies it when the transfer starts.
      late = null;
      if (c.closes.size() > 0) begin
        ntrx_close k;
        k = c.closes[c.closes.size() - 1];
        if (k.cut == null && k.ending.size() > 0 && (k.cycle >= window_start || (k.by_error && !k.term_seen))) begin
          if (c.budget == 0 || c.pending.size() == 0) late = k;
          else if (c.pending[0].cccid != cccid) late = k;
        end
      end
      if (c.budget == 0 && late == null) begin
        fail($sformatf("R2T on closed or closing conn %0d CCCID %0d", conn, cccid));
        return;
      end
      if (late != null) begin
        budgets.push_back(late.budget_before);
        saved = c.pending;
        c.pending = late.ending;
      end else begin
        budgets.push_back(c.budget);
        if (c.budget_changed >= window_start) budgets.push_back(c.budget_previous);
        if (c.outstanding != null) begin
          fail($sformatf("R2T conn %0d CCCID %0d while grant of CCCID %0d R2TO %0d is outstanding", conn, cccid,
                         c.outstanding.cmd.cccid, c.outstanding.r2to));
          return;
        end
      end
      while (c.pending.size() > 0 && c.pending[0].uncertain && c.pending[0].cccid != cccid) begin
        resolve_untagged(c.pending[0]);
      end
      if (c.pending.size() == 0) begin
        fail($sformatf("R2T conn %0d CCCID %0d with no pending write", conn, cccid));
        if (ring[conn & 1].size() > 0) void'(ring[conn & 1].pop_front());
        if (late != null) c.pending = saved;
        return;
      end
      cmd = c.pending[0];
      if (cccid != cmd.cccid) begin
        // carry on with the command the R2T names, so that one fault does not cascade
        fail($sformatf("R2T conn %0d CCCID %0d, head of list is CCCID %0d", conn, cccid, cmd.cccid));
        cmd = null;
        foreach (c.pending[i]) begin
          if (c.pending[i].cccid == cccid) begin
            cmd = c.pending[i];
            c.pending.delete(i);
            c.pending.push_front(cmd);
            break;
          end
        end
        if (cmd == null) begin
          if (ring[conn & 1].size() > 0) void'(ring[conn & 1].pop_front());
          if (late != null) c.pending = saved;
          return;
        end
      end
      cmd.uncertain = 0;
      learn_ttag(cmd, ttag, "R2T");
      if (r2to != cmd.granted) begin
        fail($sformatf("R2T conn %0d CCCID %0d R2TO %0d, expected %0d", conn, cccid, r2to, cmd.granted));
      end
      if (ring[conn & 1].size() == 0) begin
        fail($sformatf("R2T conn %0d CCCID %0d with ring %0d empty", conn, cccid, conn & 1));
        if (late != null) c.pending = saved;
        return;
      end
      b = ring[conn & 1].pop_front();

      // budget held, bounded both ways because records and grants race
      high = 0;
      low = 0;
      foreach (c.grants[i]) begin
        if (c.grants[i].orphan || c.grants[i].unbudgeted) continue;
        high += c.grants[i].units;
        if (!c.grants[i].may_record()) low += c.grants[i].units;
      end
      while (c.return_cycle.size() > 0 && c.return_cycle[0] < window_start - 64) begin
        void'(c.return_cycle.pop_front());
        void'(c.return_units.pop_front());
      end
      if (budget_strict) begin
        low = high;
      end else begin
        foreach (c.return_cycle[i]) begin
          if (c.return_cycle[i] >= window_start) high += c.return_units[i];
        end
      end
      limits.push_back(max_r2tl);
      if (max_r2tl_changed >= window_start) limits.push_back(max_r2tl_previous);

      remaining = cmd.length - cmd.granted;
      matched = 0;
      foreach (budgets[i]) begin
        foreach (limits[j]) begin
          longint unsigned limit_bytes;
          limit_bytes = (limits[j] == 0 ? 64 : limits[j]) * R2TL_UNIT;
          for (int left = budgets[i] - high; left <= budgets[i] - low; left++) begin
            longint unsigned value;
            if (left < 1) continue;
            value = remaining;
            if (b.length < value) value = b.length;
            if (limit_bytes < value) value = limit_bytes;
            if (longint'(left) * BUDGET_UNIT < value) value = longint'(left) * BUDGET_UNIT;
            if (value == r2tl) matched = 1;
          end
        end
      end
      if (!matched) begin
        // The simulator reads a joined format as a number, so the message is made in two parts.
        fail({$sformatf("R2T conn %0d CCCID %0d R2TO %0d R2TL %0d: left %0d, buffer %0d, ", conn, cccid, r2to, r2tl,
                        remaining, b.length),
              $sformatf("MAX_R2TL %0d, BUDGET %0d, units held %0d to %0d", max_r2tl, c.budget, low, high)});
      end
      if (late != null) begin
        c.pending = saved;
        if (r2tl != 0 && r2tl <= remaining) begin
          g = new_grant(cmd, b, conn, ttag, r2to, r2tl);
          g.orphan = 1;
          g.session = late.session;
          g.close = late;
          late.cut = g;
        end
      end else if (r2tl != 0 && r2tl <= remaining) begin
        c.outstanding = new_grant(cmd, b, conn, ttag, r2to, r2tl);
      end
    endfunction

    // RECORD PORT
    function void record(bit [63:0] d);
      int conn;
      int ttag;
      int status;
      bit last;
      int buffer_id;
      int bytes;
      int cccid;
      ntrx_conn c;
      ntrx_grant g;
      int index;
      int expected_status;
      conn = d[7:0];
      ttag = d[16:8];
      status = d[19:17];
      last = d[20];
      buffer_id = d[29:21];
      bytes = d[47:30];
      cccid = d[63:48];
      c = conns[conn];
      count_records++;
      count_status[status]++;
      record_buffer = null;

      if (status == ST_ENDED) begin
        close_record(conn, ttag, last, buffer_id, bytes, cccid);
        return;
      end
      if (status == ST_CLOSED && c.closes.size() > 0) begin
        ntrx_close k;
        k = c.closes[0];
        while (k.ending.size() > 0) begin
          if (!k.ending[0].uncertain || k.ending[0].cccid == cccid) break;
          resolve_untagged(k.ending[0]);
        end
        if (k.ending.size() > 0) begin
          if (k.ending[0].cccid == cccid) begin
            list_record(k, ttag, last, buffer_id, bytes);
            return;
          end
        end
        foreach (k.ending[i]) begin
          if (k.ending[i].racing && k.ending[i].cccid == cccid) begin
            ntrx_command cmd;
            cmd = k.ending[i];
            k.ending.delete(i);
            cmd.ending = null;
            learn_ttag(cmd, ttag, "status 2 record");
            if (bytes != 0) fail($sformatf("closed record conn %0d CCCID %0d bytes %0d", conn, cccid, bytes));
            free_command(cmd);
            return;
          end
        end
      end

      // write ended on a closed connection
      if (status == ST_CLOSED && c.closed.size() > 0 && c.closed[0].cccid == cccid) begin
        ntrx_command cmd;
        cmd = c.closed.pop_front();
        if (cmd.uncertain) cmd.uncertain = 0;
        learn_ttag(cmd, ttag, "closed record");
        if (bytes != 0) fail($sformatf("closed record conn %0d CCCID %0d bytes %0d", conn, cccid, bytes));
        free_command(cmd);
        return;
      end

      // records of a connection keep grant order, and a grant cut by a close sends none
      index = -1;
      foreach (c.grants[i]) begin
        if (c.grants[i].orphan) continue;
        if (c.grants[i].ttag == ttag && c.grants[i].cmd.cccid == cccid && c.grants[i].buffer.id == buffer_id) begin
          index = i;
        end
        break;
      end
      if (index < 0) begin
        foreach (c.grants[i]) begin
          if (c.grants[i].orphan && c.grants[i].ttag == ttag && c.grants[i].cmd.cccid == cccid
              && c.grants[i].buffer.id == buffer_id) begin
            fail($sformatf("record conn %0d TTAG %0d CCCID %0d buffer %0d status %0d for a grant cut by the close of its connection",
                           conn, ttag, cccid, buffer_id, status));
            c.grants.delete(i);
            return;
          end
        end
        g = null;
        foreach (c.grants[i]) begin
          if (!c.grants[i].orphan) begin
            g = c.grants[i];
            break;
          end
        end
        if (g != null) begin
          fail({$sformatf("record conn %0d TTAG %0d CCCID %0d buffer %0d status %0d; ", conn, ttag, cccid, buffer_id,
                          status),
                $sformatf("next in grant order is TTAG %0d CCCID %0d buffer %0d R2TO %0d", g.ttag, g.cmd.cccid,
                          g.buffer.id, g.r2to)});
        end else begin
          fail($sformatf("unexpected record conn %0d TTAG %0d CCCID %0d buffer %0d status %0d", conn, ttag, cccid,
                         buffer_id, status));
        end
        return;
      end
      g = c.grants[index];
      c.grants.delete(index);
      if (c.closes.size() > 0) begin
        if (g.session > c.closes[0].session) begin
          fail($sformatf("record conn %0d TTAG %0d of the reopened connection ahead of the close record", conn, ttag));
        end
      end
      expected_status = g.host_error ? ST_HOST : (g.ddgst_error || g.cut) ? ST_DDGST : ST_PLACED;
      if (!g.complete || (!g.cut && g.written_count != g.r2tl)) begin
        fail($sformatf("record conn %0d TTAG %0d R2TO %0d with %0d of %0d bytes written", conn, ttag, g.r2to,
                       g.written_count, g.r2tl));
      end
      if (g.bursts_pending != 0) begin
        fail($sformatf("record conn %0d TTAG %0d R2TO %0d before %0d write responses", conn, ttag, g.r2to,
                       g.bursts_pending));
      end
      if (status != expected_status) begin
        fail($sformatf("record conn %0d TTAG %0d R2TO %0d status %0d, expected %0d", conn, ttag, g.r2to, status,
                       expected_status));
      end
      if (bytes != g.r2tl) fail($sformatf("record conn %0d TTAG %0d bytes %0d, R2TL %0d", conn, ttag, bytes,
                                           g.r2tl));
      if (last != (g.r2to + g.r2tl == g.cmd.length)) begin
        fail($sformatf("record conn %0d TTAG %0d R2TO %0d last %0d", conn, ttag, g.r2to, last));
      end
      g.recorded = 1;
      g.recorded_cycle = cycle;
      count_bytes += g.r2tl;
      if (!g.unbudgeted) begin
        c.return_cycle.push_back(cycle);
        c.return_units.push_back(g.units);
      end
      record_buffer = g.buffer;
      release_buffer(g);
      if (g.r2to + g.r2tl == g.cmd.length) free_command(g.cmd);
    endfunction

    // Step 3: the writes of the list end in list order, after every record of a grant complete at
    // the close and after the responses of the data that passed before it.
    function void list_record(ntrx_close k, int ttag, bit last, int buffer_id, int bytes);
      ntrx_command cmd;
      bit first_cut;
      int expected_id;
      cmd = k.ending.pop_front();
      first_cut = 0;
      expected_id = 0;
      if (k.ended == 0 && k.cut != null) begin
        if (k.cut.cmd == cmd) begin
          first_cut = 1;
          expected_id = k.cut.buffer.id;
        end
      end
      k.ended++;
      cmd.ending = null;
      if (cmd.uncertain) cmd.uncertain = 0;
      learn_ttag(cmd, ttag, "status 2 record");
      if (bytes != 0 || !last) begin
        fail($sformatf("status 2 record conn %0d CCCID %0d with bytes %0d last %0d", k.conn, cmd.cccid, bytes, last));
      end
      if (buffer_id != expected_id) begin
        fail($sformatf("status 2 record conn %0d CCCID %0d with buffer ID %0d, expected %0d", k.conn, cmd.cccid,
                       buffer_id, expected_id));
      end
      foreach (k.complete[i]) begin
        if (!k.complete[i].recorded) begin
          fail($sformatf("status 2 record conn %0d CCCID %0d ahead of the record of TTAG %0d R2TO %0d, complete at the close",
                         k.conn, cmd.cccid, k.complete[i].ttag, k.complete[i].r2to));
          break;
        end
      end
      if (k.cut != null) begin
        if (!k.cut.data_done()) begin
          fail($sformatf("status 2 record conn %0d CCCID %0d with %0d of %0d passed bytes of the cut grant written, %0d bursts open",
                         k.conn, cmd.cccid, k.cut.written_count, k.cut.allowed_count, k.cut.bursts_pending));
        end
      end
      if (first_cut) begin
        ntrx_grant g;
        g = k.cut;
        record_buffer = g.buffer;
        release_buffer(g);
        foreach (conns[k.conn].grants[i]) begin
          if (conns[k.conn].grants[i] == g) begin
            conns[k.conn].grants.delete(i);
            break;
          end
        end
      end
      free_command(cmd);
    endfunction

    // Step 5: the close record comes last, within its time once the responses are in, unless
    // cpl_ready held it back.
    function void close_record(int conn, int ttag, bit last, int buffer_id, int bytes, int cccid);
      ntrx_conn c;
      ntrx_close k;
      longint start;
      c = conns[conn];
      if (ttag != 0 || !last || buffer_id != 0 || bytes != 0 || cccid != 0) begin
        fail($sformatf("close record conn %0d with TTAG %0d last %0d buffer ID %0d bytes %0d CCCID %0d", conn, ttag, last,
                       buffer_id, bytes, cccid));
      end
      if (c.closes.size() == 0) begin
        fail($sformatf("close record for conn %0d, which has no close under way", conn));
        return;
      end
      k = c.closes.pop_front();
      count_closes++;
      begin
        ntrx_command listed [$];
        foreach (k.ending[i]) begin
          if (k.ending[i].racing) begin
            k.ending[i].ending = null;
            k.ending[i].closed_write = 1;
            c.closed.push_back(k.ending[i]);
          end else begin
            listed.push_back(k.ending[i]);
          end
        end
        k.ending = listed;
      end
      if (k.ending.size() > 0) begin
        fail($sformatf("close record conn %0d ahead of %0d status 2 records, first CCCID %0d", conn, k.ending.size(),
                       k.ending[0].cccid));
      end
      foreach (k.complete[i]) begin
        if (!k.complete[i].recorded) begin
          fail($sformatf("close record conn %0d ahead of the record of TTAG %0d R2TO %0d", conn, k.complete[i].ttag,
                         k.complete[i].r2to));
          break;
        end
      end
      start = k.by_error ? k.term_cycle : k.cycle;
      if (k.last_response() > start) start = k.last_response();
      if (cpl_stalls == k.stall_mark && (!k.by_error || k.term_seen) && cycle > start + CLOSE_CYCLES) begin
        fail($sformatf("close record conn %0d %0d cycles after the close or its last response", conn, cycle - start));
      end
    endfunction

    // The grant's buffer slot is free again, unless a reset has emptied the ring since.
    function void release_buffer(ntrx_grant g);
      if (g.buffer.epoch == epoch) ring_held[g.buffer.ring]--;
      foreach (live_grants[i]) begin
        if (live_grants[i] == g) begin
          live_grants.delete(i);
          break;
        end
      end
    endfunction

    function void free_command(ntrx_command cmd);
      cmd.freed = 1;
      if (live_cmds.exists(cmd.id)) live_cmds.delete(cmd.id);
      if (cmd.ttag >= 0 && ttag_owner.exists(cmd.ttag) && ttag_owner[cmd.ttag] == cmd) ttag_owner.delete(cmd.ttag);
    endfunction

    // HOST WRITES
    function void host_beat(int burst, longint unsigned address, bit [255:0] wdata, bit [31:0] wstrb);
      ntrx_burst b;
      if (wstrb == 0) return;
      if (!bursts.exists(burst)) bursts[burst] = new();
      b = bursts[burst];
      for (int lane = 0; lane < 32; lane++) begin
        longint unsigned a;
        longint page;
        longint unsigned offset;
        ntrx_buffer buffer;
        ntrx_grant g;
        bit known;
        if (!wstrb[lane]) continue;
        a = address + lane;
        page = a >> 12;
        if (page == last_page) begin
          buffer = last_buffer;
        end else if (pages.exists(page)) begin
          buffer = pages[page];
          last_page = page;
          last_buffer = buffer;
        end else begin
          fail($sformatf("host write at %h outside every buffer", a));
          return;
        end
        if (a < buffer.address || a - buffer.address >= buffer.length) begin
          fail($sformatf("host write at %h outside every buffer", a));
          return;
        end
        offset = a - buffer.address;
        g = buffer.grant;
        if (g == null) begin
          fail($sformatf("host write at %h into buffer %0d of ring %0d, which has no grant", a, buffer.id,
                         buffer.ring));
          return;
        end
        if (offset >= g.r2tl) begin
          fail($sformatf("host write at %h, offset %0d past R2TL %0d of buffer %0d", a, offset, g.r2tl, buffer.id));
          return;
        end
        if (!g.allowed[offset]) begin
          fail($sformatf("host write at %h, offset %0d of buffer %0d (conn %0d CCCID %0d R2TO %0d) carries no checked data",
                         a, offset, buffer.id, g.conn, g.cmd.cccid, g.r2to));
          return;
        end
        if (g.written[offset]) begin
          fail($sformatf("host write at %h, offset %0d of buffer %0d written twice", a, offset, buffer.id));
          return;
        end
        if (wdata[8*lane +: 8] != payload_byte(g.cmd.seed, g.r2to + offset)) begin
          fail($sformatf("host write at %h, offset %0d of buffer %0d (conn %0d CCCID %0d): %02x, expected %02x", a,
                         offset, buffer.id, g.conn, g.cmd.cccid, wdata[8*lane +: 8],
                         payload_byte(g.cmd.seed, g.r2to + offset)));
          return;
        end
        g.written[offset] = 1;
        g.written_count++;
        known = 0;
        foreach (b.grants[i]) begin
          if (b.grants[i] == g) known = 1;
        end
        if (!known) begin
          b.grants.push_back(g);
          g.bursts_pending++;
        end
      end
    endfunction

    function ntrx_grant burst_grant(int burst);
      if (!bursts.exists(burst) || bursts[burst].grants.size() == 0) return null;
      return bursts[burst].grants[0];
    endfunction

    function void host_response(int burst, int resp);
      ntrx_burst b;
      if (!bursts.exists(burst)) return;
      b = bursts[burst];
      foreach (b.grants[i]) begin
        b.grants[i].bursts_pending--;
        b.grants[i].last_response = cycle;
        if (resp != 0) b.grants[i].host_error = 1;
      end
      bursts.delete(burst);
    endfunction

    // END OF RUN
    function int outstanding_work();
      int count;
      count = sq_expect.size();
      foreach (conns[i]) begin
        count += conns[i].terms.size() + conns[i].closed.size() + conns[i].predicted.size() + conns[i].closes.size();
        foreach (conns[i].closes[k]) count += conns[i].closes[k].ending.size();
        if (conns[i].budget != 0) count += conns[i].pending.size();
        foreach (conns[i].grants[k]) begin
          if (!conns[i].grants[k].orphan) count++;
        end
      end
      return count;
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      if (sq_expect.size() > 0) $display("  %0d sq entries, first conn %0d opcode %02x CCCID %0d", sq_expect.size(),
                                         sq_expect[0].conn, sq_expect[0].data[7:0], sq_expect[0].data[31:16]);
      foreach (conns[i]) begin
        ntrx_conn c;
        c = conns[i];
        if (shown > 8) break;
        if (c.terms.size() > 0 || c.closed.size() > 0 || (c.budget != 0 && c.pending.size() > 0) || c.grants.size() > 0
            || c.closes.size() > 0) begin
          shown++;
          $display("  conn %0d budget %0d: %0d terminations, %0d closed records, %0d pending writes, %0d grants", i,
                   c.budget, c.terms.size(), c.closed.size(), c.pending.size(), c.grants.size());
          foreach (c.closes[k]) begin
            $display("    close at cycle %0d: %0d status 2 records to come, %0s grant cut", c.closes[k].cycle,
                     c.closes[k].ending.size(), c.closes[k].cut == null ? "no" : "a");
          end
          if (c.pending.size() > 0) $display("    pending CCCID %0d %0d of %0d bytes granted, ring %0d holds %0d posted",
                                             c.pending[0].cccid, c.pending[0].granted, c.pending[0].length, i & 1,
                                             ring[i & 1].size());
          foreach (c.grants[k]) begin
            ntrx_grant g;
            g = c.grants[k];
            $display("    grant TTAG %0d R2TO %0d R2TL %0d: passed to %0d, %0d written, %0d bursts open%s", g.ttag,
                     g.r2to, g.r2tl, g.next_datao, g.written_count, g.bursts_pending, g.orphan ? ", orphan" : "");
            if (k >= 2) break;
          end
        end
      end
    endfunction

    function void final_check();
      if (sq_expect.size() > 0) begin
        fail($sformatf("%0d sq entries missing, first conn %0d kind %0d opcode %02x CCCID %0d", sq_expect.size(),
                       sq_expect[0].conn, sq_expect[0].kind, sq_expect[0].data[7:0], sq_expect[0].data[31:16]));
      end
      foreach (conns[i]) begin
        ntrx_conn c;
        c = conns[i];
        if (c.terms.size() > 0) begin
          fail($sformatf("conn %0d: %0d terminations missing, first code %0d", i, c.terms.size(), c.terms[0].code));
        end
        if (c.closed.size() > 0) begin
          fail($sformatf("conn %0d: %0d closed records missing, first CCCID %0d", i, c.closed.size(),
                         c.closed[0].cccid));
        end
        if (c.closes.size() > 0) begin
          fail($sformatf("conn %0d: close record missing, %0d status 2 records missing", i, c.closes[0].ending.size()));
        end
        if (c.predicted.size() > 0) begin
          fail($sformatf("conn %0d: R2T missing for CCCID %0d R2TO %0d, issued before a PDU that followed it", i,
                         c.predicted[0].cmd.cccid, c.predicted[0].r2to));
        end
        if (c.budget != 0 && c.pending.size() > 0) begin
          fail($sformatf("conn %0d: %0d writes never fully granted, first CCCID %0d with %0d of %0d bytes", i,
                         c.pending.size(), c.pending[0].cccid, c.pending[0].granted, c.pending[0].length));
        end
        foreach (c.grants[k]) begin
          if (!c.grants[k].orphan) begin
            fail($sformatf("conn %0d: record missing for TTAG %0d R2TO %0d R2TL %0d (%0d bytes written)", i,
                           c.grants[k].ttag, c.grants[k].r2to, c.grants[k].r2tl, c.grants[k].written_count));
            break;
          end
        end
      end
    endfunction

    function void summary();
      $display("model: %0d PDUs, %0d sq entries, %0d R2Ts, %0d terminations, %0d records (%0d/%0d/%0d/%0d/%0d), %0d bytes",
               count_pdus, count_sq, count_r2t, count_terms, count_records, count_status[0], count_status[1],
               count_status[2], count_status[3], count_status[4], count_bytes);
      $display("model: untagged %0d for an empty list and %0d over 256 KB; codes %0d %0d %0d %0d %0d %0d %0d %0d",
               count_untagged_full, count_untagged_long, count_codes[1], count_codes[2], count_codes[3],
               count_codes[4], count_codes[5], count_codes[6], count_codes[7], count_codes[8]);
    endfunction
  endclass

endpackage
