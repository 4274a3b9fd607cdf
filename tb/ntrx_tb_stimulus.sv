// Stimulus of the top-level testbench: receive stream, descriptor posts and the transmit engine.
package ntrx_tb_pkg;
  import ntrx_ref_pkg::*;

  class ntrx_stimulus;
    ntrx_ref_model model;

    // RECEIVE STREAM QUEUES
    ntrx_transfer cfg_queue [$];
    ntrx_transfer raw_queue [$];
    ntrx_transfer pdu_queue [256][$];
    int           pdu_waiting;
    int           rx_pack_max;
    int           rx_last_conn;
    bit           rx_random_order;

    // DESCRIPTOR POSTS
    ntrx_buffer   post_queue [2][$];
    int           auto_post [2];          // buffers still to generate
    int unsigned  auto_length_min [2];
    int unsigned  auto_length_max [2];
    int           misalign_mode;          // 0 page, 1 any byte, 2 32-byte
    bit           buffer_id_busy [2][512];   // records are matched per connection, so IDs repeat across rings
    int           buffer_ids_free [2];
    longint unsigned host_next;

    // TRANSMIT ENGINE
    int unsigned  peer_pdu_min;
    int unsigned  peer_pdu_max;
    int           peer_pad_pct;
    int           peer_bad_ddgst [256];
    int unsigned  peer_pdu_size [256];      // fixed PDU size of a connection, 0 for the common range
    bit           whole_grant;              // one PDU for each R2T, for fault isolation

    // CONFIGURATION AS SENT
    int           bench_budget [256];
    bit           bench_hd [256];
    bit           bench_dd [256];
    ntrx_transfer cfg_building;
    int           next_cccid;

    function new(ntrx_ref_model model);
      this.model = model;
      pdu_waiting = 0;
      rx_pack_max = 3;
      rx_last_conn = 255;
      rx_random_order = 0;
      auto_post = '{0, 0};
      misalign_mode = 1;
      peer_pdu_min = 1024;
      peer_pdu_max = 4096;
      peer_pad_pct = 0;
      cfg_building = null;
      foreach (buffer_id_busy[r, i]) buffer_id_busy[r][i] = 0;
      buffer_ids_free = '{512, 512};
      foreach (bench_budget[c]) begin
        bench_budget[c] = 0;
        bench_hd[c] = 0;
        bench_dd[c] = 0;
        peer_bad_ddgst[c] = 0;
        peer_pdu_size[c] = 0;
      end
    endfunction

    static function int chance(int pct);
      return int'($urandom_range(99, 0) < pct);
    endfunction

    // Engine reset: queued PDUs and posts are dropped, as the software reopens its connections.
    function void reset();
      foreach (buffer_id_busy[r, i]) buffer_id_busy[r][i] = 0;
      buffer_ids_free = '{512, 512};
      post_queue[0].delete();
      post_queue[1].delete();
      foreach (pdu_queue[c]) pdu_queue[c].delete();
      pdu_waiting = 0;
      foreach (bench_budget[c]) begin
        bench_budget[c] = 0;
        bench_hd[c] = 0;
        bench_dd[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    function void config_register(int address, int unsigned value);
      if (cfg_building == null) cfg_building = new(0, 1);
      cfg_building.add_register(address, value);
    endfunction

    function void config_conn(int conn, int budget, bit hd, bit dd);
      config_register(conn, {26'd0, dd, hd, budget[3:0]});
      bench_budget[conn] = budget;
      bench_hd[conn] = hd;
      bench_dd[conn] = dd;
    endfunction

    function void config_send();
      if (cfg_building == null) return;
      cfg_building.conn = $urandom_range(255, 0);
      cfg_queue.push_back(cfg_building);
      cfg_building = null;
    endfunction

    function void queue_pdu(int conn, ntrx_transfer t);
      pdu_queue[conn].push_back(t);
      pdu_waiting++;
    endfunction

    function int new_cccid();
      int cccid;
      cccid = next_cccid;
      next_cccid = (next_cccid + 1) & 16'hFFFF;
      return cccid;
    endfunction

    // A capsule's PDO is ignored, so one in four carries a random one.
    function int send_command(int conn, int opcode, int unsigned length);
      ntrx_transfer t;
      pdu_fix_t fix;
      int cccid;
      cccid = new_cccid();
      fix = no_fix();
      if (chance(25)) fix.pdo = $urandom_range(255, 1);
      t = new(conn);
      t.add_capsule(ntrx_transfer::make_entry(opcode, cccid, length, $urandom), bench_hd[conn], fix);
      queue_pdu(conn, t);
      return cccid;
    endfunction

    function int write_opcode();
      int choices [5] = '{8'h01, 8'h01, 8'h05, 8'h09, 8'h81};
      return choices[$urandom_range(4, 0)];
    endfunction

    function int send_write(int conn, int unsigned length);
      return send_command(conn, write_opcode(), length);
    endfunction

    // Reads, flushes and zero-length writes all pass as plain entries.
    function void send_other(int conn);
      int choice;
      choice = $urandom_range(5, 0);
      case (choice)
        0: void'(send_command(conn, 8'h02, $urandom_range(65536, 1)));
        1: void'(send_command(conn, 8'h00, 0));
        2: void'(send_command(conn, 8'h01, 0));
        3: void'(send_command(conn, 8'h06, $urandom));
        4: begin
          ntrx_transfer t;
          t = new(conn);
          t.add_icreq($urandom, chance(25) ? $urandom_range(255, 1) : 0);
          queue_pdu(conn, t);
        end
        default: begin
          ntrx_transfer t;
          t = new(conn);
          t.add_termreq($urandom, $urandom_range(3, 0) == 0 ? $urandom_range(80, 1) : 0,
                        chance(25) ? $urandom_range(255, 1) : 0);
          queue_pdu(conn, t);
        end
      endcase
    endfunction

    function int take_buffer_id(int ring);
      int id;
      if (buffer_ids_free[ring] == 0) return -1;
      id = $urandom_range(511, 0);
      while (buffer_id_busy[ring][id]) id = (id + 1) % 512;
      buffer_id_busy[ring][id] = 1;
      buffer_ids_free[ring]--;
      return id;
    endfunction

    function void hold_buffer_id(int ring, int id);
      if (!buffer_id_busy[ring][id]) buffer_ids_free[ring]--;
      buffer_id_busy[ring][id] = 1;
    endfunction

    function void free_buffer_id(int ring, int id);
      if (buffer_id_busy[ring][id]) buffer_ids_free[ring]++;
      buffer_id_busy[ring][id] = 0;
    endfunction

    function ntrx_buffer new_buffer(int ring, int unsigned length);
      ntrx_buffer b;
      int id;
      int unsigned offset;
      id = take_buffer_id(ring);
      if (id < 0) return null;
      case (misalign_mode)
        0: offset = 0;
        2: offset = 32 * $urandom_range(127, 0);
        default: offset = $urandom_range(4095, 0);
      endcase
      b = new();
      b.ring = ring;
      b.id = id;
      b.length = length;
      b.address = host_next + offset;
      host_next = ((b.address + length + 4095) >> 12 << 12) + 4096 * $urandom_range(2, 0);
      model.register_buffer(b);
      return b;
    endfunction

    function void post_buffer(int ring, int unsigned length);
      ntrx_buffer b;
      b = new_buffer(ring, length);
      if (b == null) begin
        model.fail("bench ran out of buffer IDs");
        return;
      end
      post_queue[ring].push_back(b);
    endfunction

    function void auto_posts(int ring, int count, int unsigned length_min, int unsigned length_max);
      auto_post[ring] = count;
      auto_length_min[ring] = length_min;
      auto_length_max[ring] = length_max;
    endfunction

    // Answers one R2T with H2CData PDUs covering exactly [R2TO, R2TO + R2TL).
    function void peer_answer(bit [127:0] d);
      int conn;
      int cccid;
      int ttag;
      int unsigned offset;
      int unsigned stop;
      int unsigned seed;
      conn = d[15:8];
      cccid = d[31:16];
      ttag = d[47:32];
      offset = d[79:48];
      stop = d[79:48] + d[111:80];
      seed = command_seed(conn, cccid);
      while (offset < stop) begin
        ntrx_transfer t;
        pdu_fix_t fix;
        int unsigned size;
        int pad;
        if (whole_grant) size = stop - offset;
        else if (peer_pdu_size[conn] > 0) size = peer_pdu_size[conn];
        else size = $urandom_range(peer_pdu_max, peer_pdu_min);
        if (size > stop - offset) size = stop - offset;
        pad = chance(peer_pad_pct) ? 4 * $urandom_range(9, 1) : 0;
        fix = no_fix();
        if (peer_bad_ddgst[conn] > 0 && bench_dd[conn]) begin
          fix.bad_ddgst = 1;
          peer_bad_ddgst[conn]--;
        end
        t = new(conn);
        t.add_h2cdata(cccid, ttag, offset, size, seed, bench_hd[conn], bench_dd[conn],
                      offset + size == stop || chance(10), pad, fix, offset + size == stop);
        queue_pdu(conn, t);
        offset += size;
      end
    endfunction

    function ntrx_transfer next_transfer();
      ntrx_transfer t;
      int first;
      int count;
      if (cfg_queue.size() > 0) return cfg_queue.pop_front();
      if (raw_queue.size() > 0) return raw_queue.pop_front();
      if (pdu_waiting == 0) return null;
      first = rx_random_order ? $urandom_range(255, 0) : rx_last_conn + 1;
      for (int step = 0; step < 256; step++) begin
        int c;
        c = (first + step) % 256;
        if (pdu_queue[c].size() == 0) continue;
        t = new(c);
        count = $urandom_range(rx_pack_max, 1);
        while (count > 0 && pdu_queue[c].size() > 0) begin
          t.append(pdu_queue[c].pop_front());
          pdu_waiting--;
          count--;
        end
        rx_last_conn = c;
        return t;
      end
      return null;
    endfunction
  endclass

endpackage
