// Grant-word read-modify-write pipeline: arbitration, header checks, write lists and verdicts.
module ntrx_solicit_tracker
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run_init,
  output logic              clearing,
  input  logic              scan_en,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic [1:0]        bist_error,

  // HEADER EVENTS
  input  logic              h2c_lookup_valid,
  input  logic [7:0]        h2c_lookup_conn,
  output logic              h2c_hold,
  input  logic              h2c_valid,
  input  logic [7:0]        h2c_conn,
  input  logic [15:0]       h2c_cccid,
  input  logic [15:0]       h2c_ttag,
  input  logic [31:0]       h2c_datao,
  input  logic [31:0]       h2c_datal,
  input  logic              h2c_has_data,
  input  logic [3:0]        h2c_err,
  output logic              h2c_fault_valid,   // a header that failed in itself was checked
  output logic              h2c_fault_drop,    // and its own fault decided the error

  // FATAL ERRORS AND BUDGET WRITES
  input  logic              perr_valid,
  output logic              perr_ready,
  input  logic [7:0]        perr_conn,
  input  logic [3:0]        perr_code,
  input  logic              writes_open,
  input  logic              cfg_budget_valid,
  output logic              cfg_budget_ready,
  input  logic [7:0]        cfg_budget_conn,
  input  logic [3:0]        cfg_budget_value,

  // VERDICTS
  output logic              vrd_valid,
  input  logic              vrd_ready,
  output logic              vrd_place,
  output logic              vrd_has_data,
  output logic [7:0]        vrd_conn,
  output logic [8:0]        vrd_ttag,
  output logic [15:0]       vrd_cccid,
  output logic [8:0]        vrd_slot,
  output logic [17:0]       vrd_offset,
  output logic [17:0]       vrd_length,
  output logic              vrd_grant_last,
  output logic              vrd_cmd_last,
  output logic              vrd_close,

  // REQUESTS FROM THE SCHEDULER
  input  logic              sreq_valid,
  output logic              sreq_ready,
  input  logic [2:0]        sreq_type,
  input  logic [7:0]        sreq_conn,
  input  logic [33:0]       sreq_arg,
  input  logic              sreq_pass,
  input  logic              sched_room,
  input  logic              sched_room_pass,
  input  logic              pass_room,
  input  logic              pass_room_two,
  input  logic              sched_room_write,
  input  logic              sched_room_two,
  input  logic              clear_valid,
  output logic              clear_ready,
  input  logic [7:0]        clear_conn,
  input  logic              clear_room,
  output logic [2:0]        busy_stages,
  output logic [2:0]        writes_ahead,
  output logic [1:0]        skid_passes,
  output logic [1:0]        skid_count,
  output logic [3:0]        pending_writes,
  input  logic [3:0]        carry_units,

  // COMMAND TABLE
  output logic [1:0]        cmd_read,
  output logic [1:0][7:0]   cmd_read_addr,
  input  logic [1:0][63:0]  cmd_read_data,
  output logic [2:0]        cmd_write,
  output logic [2:0][8:0]   cmd_write_ttag,
  output logic [2:0][63:0]  cmd_write_data,

  // FREE TTAGS
  input  logic [1:0]        free_ready,
  input  logic [1:0]        free_ready_two,
  input  logic [1:0][8:0]   free_count,
  input  logic [1:0][8:0]   free_head,
  output logic [1:0]        free_take,

  // GRANT DECISION
  output logic              grant_try,
  output logic              grant_ring,
  output logic [17:0]       grant_r2to,
  output logic [18:0]       grant_rem,
  output logic [3:0]        grant_budget,
  input  logic              grant_issue,
  input  logic              grant_no_buffer,
  input  logic [17:0]       grant_r2tl,
  input  logic [17:0]       grant_last,
  input  logic [3:0]        grant_units,
  input  logic [8:0]        grant_slot,

  // RESULTS OF THE WRITE STAGE
  output logic              out_grant,
  output logic              out_term,
  output logic [7:0]        out_conn,
  output logic [15:0]       out_cccid,
  output logic [15:0]       out_ttag,
  output logic [17:0]       out_r2to,
  output logic [17:0]       out_r2tl,
  output logic [3:0]        out_code,
  output logic              out_answer,
  output logic              out_answer_tagged,
  output logic              out_closed_record,
  output logic              out_close_end,
  output logic [1:0]        out_pass,
  output logic              out_wait
);

  // REQUEST TYPES
  localparam logic [2:0] REQ_H2C    = 3'd0;
  localparam logic [2:0] REQ_FATAL  = 3'd1;
  localparam logic [2:0] REQ_CONFIG = 3'd2;
  localparam logic [2:0] REQ_RETURN = 3'd3;
  localparam logic [2:0] REQ_WRITE  = 3'd4;
  localparam logic [2:0] REQ_RETRY  = 3'd5;
  localparam logic [2:0] REQ_VOID   = 3'd7;

  // A close's own steps come from the skid with the void code, which a lookup takes only in
  // stage U, and a flag in the argument: the marker pass, then the clear.
  localparam logic [2:0] REQ_CLOSE  = 3'd7;
  localparam int         ARG_MARK   = 4;
  localparam int         ARG_CLEAR  = 5;

  // PASSES QUEUED FOR LATER
  localparam logic [1:0] PASS_NONE  = 2'd0;
  localparam logic [1:0] PASS_RETRY = 2'd1;
  localparam logic [1:0] PASS_MARK  = 2'd3;

  // GRANT WORD
  // Without a grant the last-offset field is free. A head that is fully granted but could not
  // leave its list keeps the list tail there (bits 17:9) with the leave flag (bit 0).
  typedef struct packed {
    logic [17:0] last;
    logic [17:0] datao;
    logic [8:0]  next;
    logic [8:0]  ttag;
    logic        valid;
    logic        listed;
    logic [3:0]  in_use;
    logic [3:0]  limit;
  } grant_word_t;

  // COMMAND ENTRY
  // The tail is kept in the head entry only. A link to the entry itself ends the list.
  // Entry write 2 of a request sets only the link of its entry (a link write); the command
  // buffer merges it with the entry as read.
  typedef struct packed {
    logic [2:0]  spare;
    logic [8:0]  slot;
    logic [8:0]  tail;
    logic [8:0]  link;
    logic [17:0] length;
    logic [15:0] cccid;
  } command_entry_t;

  localparam int VERDICT_DEPTH = 6;
  localparam int VERDICT_WIDTH = 83;

  function automatic logic [18:0] bytes_of(input logic [17:0] length);
    return {length == 18'd0, length};
  endfunction

  // PIPELINE REGISTERS
  logic        b_valid, c_valid, d_valid, u_valid, w_valid;
  logic [2:0]  b_type, c_type, d_type, u_type;
  logic [7:0]  b_conn, c_conn, d_conn, u_conn, w_conn;
  logic [33:0] b_arg, c_arg, d_arg;
  logic [15:0] u_arg;
  logic        u_head_known;
  logic        b_bank;
  logic        b_after_w, b_after_x, c_after_w, d_after_w, u_after_w;
  grant_word_t c_word, d_word, u_word, w_word, x_word;
  logic [18:0] d_left, u_left, w_left;
  logic        w_moved;
  logic [2:0]  w_write;
  logic [2:0][8:0] w_write_ttag;
  command_entry_t [2:0] w_write_data;

  // ARBITER AND INITIALIZATION
  logic        init_active;
  logic [6:0]  init_address;
  logic        a_valid;
  logic [2:0]  a_type;
  logic [7:0]  a_conn;
  logic [33:0] a_arg;
  logic        write_busy;

  // REQUEST SKID
  logic [1:0]       skid_valid;
  logic [1:0][2:0]  skid_type;
  logic [1:0]       skid_pass;    // came from the scheduler's pass queue
  logic [1:0][7:0]  skid_conn;
  logic [1:0][33:0] skid_arg;
  logic [1:0]       skid_bank;
  logic [1:0]       skid_later;
  logic [1:0]       later_next;
  logic             skid_read;
  logic             skid_write;
  logic             skid_room;
  logic             skid_load;
  logic             skid_offer;     // a request is offered with pass_room, entered or not
  logic             skid_move;
  logic             skid_holds_write;
  logic             skid_holds_config;
  logic             skid_holds_fatal;
  logic             config_take;
  logic             perr_take;
  logic             fatal_older;    // the fatal error on offer came before the BUDGET write on offer
  logic             clear_go;
  logic             a_ready;
  logic             clear_bank;
  logic             head_ready;
  logic [1:0]       head_misses;
  logic [2:0]       load_type;
  logic [7:0]       load_conn;
  logic [33:0]      load_arg;
  logic             head_valid;
  logic [2:0]       head_type;
  logic [7:0]       head_conn;
  logic [33:0]      head_arg;
  logic             head_conn_busy;
  logic             head_bank;
  logic             head_pass;
  logic             lookup_bank;
  logic [1:0]       skid_held;
  logic             skid_pick;
  logic             skid_overtaken; // a pass has gone ahead of the request at skid_read
  logic             room_seen;      // pass queue room as last seen with the other rooms there
  logic             entry_room;     // pass queue room for a fatal error or BUDGET write
  logic             perr_first;     // a fatal error is offered and has pass_room
  logic             config_first;   // a BUDGET write is offered and has pass_room
  logic [7:0]       config_conn;
  logic             config_held;
  logic [7:0]       config_conn_next;

  // CLOSE
  logic [255:0]     closing;             // one bit a connection, from the close to its clear
  logic             mark_u;
  logic             clear_u;
  logic             leave_u;
  logic [VERDICT_WIDTH-1:0] marker_new;
  logic [2:0]       marks_ahead;
  logic             mark_room;
  logic             mark_push;

  // GRANT WORD MACROS
  logic [1:0]       grant_re;
  logic [6:0]       grant_raddr;
  logic [1:0][63:0] grant_rdata;
  logic [1:0]       grant_we;
  logic [6:0]       grant_waddr;
  logic [63:0]      grant_wdata;
  grant_word_t      b_word;

  // COMMAND ENTRY COPIES, ONE FOR EACH BANK
  logic [1:0]       b_read;
  logic [1:0][7:0]  b_read_addr;
  logic [1:0]       c_known;
  logic [1:0][7:0]  c_addr;
  logic [1:0]       d_known;
  logic [1:0][7:0]  d_addr;
  command_entry_t [1:0] d_entry;

  // D STAGE
  logic [2:0]  u_write_due;  // entry writes prepared in D that W makes in the next cycle
  grant_word_t word_d;
  logic [18:0] left_d;
  logic        head_known_d, second_known_d;
  command_entry_t head_d, second_d;
  logic [8:0]  tail_d;
  logic [8:0]  successor_d;
  logic        cmd_end_d;
  logic        promote_ok_d;
  logic [8:0]  new_ttag;
  logic        take_bank;
  logic        have_ttag;
  logic        candidate_d;
  logic        candidate_unread_d;
  logic        candidate_promote_d;
  logic [8:0]  candidate_ttag_d;
  logic [17:0] candidate_r2to_d;
  logic [18:0] candidate_rem_d;
  command_entry_t candidate_entry_d;
  logic [2:0]  write_d;
  logic [2:0][8:0]  write_ttag_d;
  command_entry_t [2:0] write_data_d;

  logic        append_d;     // a write appends to a list of two or more

  // U STAGE REGISTERS
  logic [15:0] u_head_cccid;
  logic [17:0] u_head_length;
  logic [8:0]  u_head_tail;
  logic [8:0]  u_head_slot;
  logic        u_cmd_end;
  logic        u_promote_ok;
  logic [8:0]  u_successor;
  logic        u_candidate;
  logic        u_candidate_unread;
  logic        u_candidate_promote;
  logic [8:0]  u_candidate_ttag;
  logic [17:0] u_candidate_r2to;
  logic [18:0] u_candidate_rem;
  command_entry_t u_candidate_entry;
  logic [2:0]  u_write;
  logic [2:0][8:0]  u_write_ttag;
  command_entry_t [2:0] u_write_data;
  logic        u_have_ttag;
  logic [8:0]  u_new_ttag;
  logic [15:0] u_h2c_cccid, u_h2c_ttag;
  logic [31:0] u_h2c_datao, u_h2c_datal;
  logic        u_h2c_has_data;
  logic [3:0]  u_h2c_err;

  // U STAGE
  grant_word_t word_u;
  logic [18:0] left_u;
  logic        moved_u;
  logic [15:0] head_cccid_u;
  logic [17:0] head_length_u;
  logic [8:0]  head_tail_u;
  logic [8:0]  head_slot_u;
  logic [3:0]  code_u;
  logic        pass_u, grant_end_u, cmd_end_u;
  logic        try_u;
  logic        term_u;
  logic [1:0]  pass_kind_u;
  grant_word_t post_word;
  logic [18:0] post_left;
  logic        post_moved;
  logic [2:0]  post_write;
  logic [2:0][8:0]  post_write_ttag;
  command_entry_t [2:0] post_write_data;
  grant_word_t final_word;
  logic [18:0] final_left;
  logic [2:0]  final_write;
  logic [2:0][8:0]  final_write_ttag;
  command_entry_t [2:0] final_write_data;
  logic [3:0]  limit_u;
  logic [3:0]  in_use_u;

  // VERDICT QUEUE
  logic [VERDICT_WIDTH-1:0] verdict_new;
  logic [VERDICT_WIDTH-1:0] verdict_head;
  logic        verdict_push;
  logic [2:0]  verdict_count;
  logic [2:0]  lookups_ahead;

  // ================================================================
  // INITIALIZATION
  // Both banks clear the same address in one cycle, 128 cycles in all. A cleared word is a
  // closed connection with an empty list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b0;
      init_address <= 7'd0;
    end else if (run_init) begin
      init_active  <= 1'b1;
      init_address <= 7'd0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  assign clearing = init_active;

  // ================================================================
  // REQUEST SKID
  // Fatal errors, BUDGET writes and scheduler requests wait in a two-place skid, which takes
  // one whenever a place is free. Its readies then come from flops, and the late lookup
  // valid only decides whether the oldest request enters the pipeline.
  // A new write is taken only while no write is in the skid, so writes keep their order.
  assign skid_room         = !(skid_valid[0] & skid_valid[1]);
  assign skid_holds_write  = (skid_valid[0] & skid_type[0] == REQ_WRITE) | (skid_valid[1] & skid_type[1] == REQ_WRITE);
  assign skid_holds_config = (skid_valid[0] & skid_type[0] == REQ_CONFIG) | (skid_valid[1] & skid_type[1] == REQ_CONFIG);
  assign skid_holds_fatal  = (skid_valid[0] & skid_type[0] == REQ_FATAL) | (skid_valid[1] & skid_type[1] == REQ_FATAL);

  // Only one BUDGET write waits in the skid at a time, and one that cannot enter leaves the
  // place to the scheduler, whose clear may be what the waiting one needs.
  // Both also wait for the writes ahead of them on the stream, which pass the capsule handler.
  // A fatal error and a BUDGET write enter in the order in which they reached their ports, and
  // the BUDGET write goes first when both came in the same cycle, since the error then belongs
  // to a later item of the stream. A fatal error also waits at its port while a BUDGET write is
  // in the skid, where a held one would let it pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal_older <= 1'b0;
    end else begin
      fatal_older <= perr_valid & !perr_ready & (fatal_older | !cfg_budget_valid | cfg_budget_ready);
    end
  end

  assign perr_take        = perr_valid & !writes_open & !skid_holds_config & (fatal_older | !cfg_budget_valid);
  assign config_take      = cfg_budget_valid & !skid_holds_config & !writes_open;
  // A request that is not a pass enters only while the pass queue has room for it
  // (pass_room), and a pass from the scheduler then takes the place that they leave.
  // While the hold is low a lookup may take stage A in the same cycle, so a fatal error or
  // BUDGET write then also leaves a place for that lookup (pass_room_two). Otherwise a lookup
  // taken with it, and one taken in the cycle before, can fill the count to one above the pass
  // queue; if both then fail their checks, their markers go round and keep it there, and
  // passes go ahead of the request for as long as the placement unit waits for the host.
  // A scheduler pass still gives way on pass_room alone, so for one cycle neither may enter,
  // and the hold rises after it.
  // The data, the connection flags and the BUDGET write's connection still follow the offer
  // as they did without the lookup's place (skid_offer), and only the valid bit and the pass
  // flag wait for the request to enter. Data written into the free place without a request
  // is never read, since that place stays invalid. This keeps the room term off the skid's
  // data inputs.
  assign entry_room       = h2c_hold ? pass_room : pass_room_two;
  assign perr_first       = skid_room & perr_take & pass_room & !init_active;
  assign config_first     = skid_room & !perr_take & config_take & pass_room & !init_active;
  assign perr_ready       = perr_first & entry_room;
  assign cfg_budget_ready = config_first & entry_room;
  assign sreq_ready       = skid_room & !init_active
                            & (sreq_pass ? !((perr_take | config_take) & pass_room)
                                         : !perr_take & !config_take & pass_room)
                            & !(sreq_type == REQ_WRITE & skid_holds_write);
  assign skid_load        = perr_ready | cfg_budget_ready | sreq_ready & sreq_valid;
  assign skid_offer       = perr_first | config_first | sreq_ready & sreq_valid;

  always_comb begin
    load_type = sreq_type;
    load_conn = sreq_conn;
    load_arg  = sreq_arg;
    if (perr_first) begin
      load_type = REQ_FATAL;
      load_conn = perr_conn;
      load_arg  = {30'd0, perr_code};
    end else if (config_first) begin
      load_type = REQ_CONFIG;
      load_conn = cfg_budget_conn;
      load_arg  = {30'd0, cfg_budget_value};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_pass[skid_write] <= sreq_pass & !perr_first & !config_first;
    end
    if (skid_offer) begin
      skid_type[skid_write] <= load_type;
      skid_conn[skid_write] <= load_conn;
      skid_arg[skid_write]  <= load_arg;
      skid_bank[skid_write] <= ^load_conn;
    end
  end

  function automatic logic in_b_to_u(input logic [7:0] conn);
    return (b_valid & b_conn == conn) | (c_valid & c_conn == conn) | (d_valid & d_conn == conn)
           | (u_valid & u_conn == conn);
  endfunction

  // Whether each waiting request's connection has a request in stage C is known a cycle
  // ahead from stage B, so the arbiter compares only with stage B.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      later_next[i] = b_valid & b_conn == ((skid_offer && skid_write == 1'(i)) ? load_conn : skid_conn[i]);
    end
  end

  always_ff @(posedge clk) begin
    skid_later <= later_next;
  end

  // REOPEN WAIT
  // Only one BUDGET write waits in the skid at a time. A non-zero one for a connection that is
  // closing, or that sits in stages B to W where a close may be decided, is held, and the
  // request behind it passes. The flag is worked out a cycle ahead, so the pick is from flops.
  assign config_conn_next = config_first ? cfg_budget_conn : config_conn;

  always_ff @(posedge clk) begin
    if (config_first) begin
      config_conn <= cfg_budget_conn;
    end
    config_held <= closing[config_conn_next] | in_b_to_u(config_conn_next) | (w_valid & w_conn == config_conn_next);
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      skid_held[i] = skid_valid[i] & skid_type[i] == REQ_CONFIG & skid_arg[i][3:0] != 4'd0 & config_held;
    end
  end

  // A pass goes ahead of an older request that is not one, as the scheduler offers passes
  // first. Passes need no room in the pass queue to enter, so they can always drain it, and
  // the request behind them then finds the room that they leave.
  // Only one pass goes ahead of the older request while stage A has room for it. Without that
  // room passes still go first, so that the pass queue keeps draining. The pick reads the pass
  // queue's room from a flop, taken in the last cycle in which the rooms that passes need too
  // were there, which keeps the room count off the pick's path and lets the older request in
  // even while the R2T port takes one R2T every other cycle.
  assign skid_pick  = skid_held[skid_read] | skid_valid[!skid_read] & skid_pass[!skid_read] & !skid_pass[skid_read]
                      & !(skid_overtaken & room_seen) ? !skid_read : skid_read;
  assign head_valid = skid_valid[skid_pick] & !skid_held[skid_pick];
  assign head_type  = skid_type[skid_pick];
  assign head_conn  = skid_conn[skid_pick];
  assign head_arg   = skid_arg[skid_pick];
  assign head_bank  = skid_bank[skid_pick];
  assign head_pass  = skid_pass[skid_pick];

  // Passes waiting in the skid still count toward the pass queue's room.
  assign skid_passes = 2'(skid_valid[0] & skid_pass[0]) + 2'(skid_valid[1] & skid_pass[1]);
  assign skid_count  = 2'(skid_valid[0]) + 2'(skid_valid[1]);

  // ARBITER
  // A lookup is always taken. The oldest waiting request enters otherwise, unless the stage
  // ahead holds its connection, because the grant of that request is decided only when this
  // one is checked. A new write waits while its connection has a request in stage B or C. So
  // every older request of its connection is in stage W or beyond by the time the write is in
  // stage C, and the write takes its word and its new head on the way into stage D, where it
  // decides, or sees them in the command buffer.
  // A write may enter while the one ahead takes its TTAG in stage D if both free lists can
  // take one more after it, so that its own TTAG is ready three cycles later.
  assign write_busy     = (b_valid & b_type == REQ_WRITE) | (c_valid & c_type == REQ_WRITE)
                          | (d_valid & d_type == REQ_WRITE) & !(free_ready_two[0] & free_ready_two[1])
                          | !free_ready[0] | !free_ready[1];
  assign head_conn_busy = skid_later[skid_pick] | (b_valid & b_conn == head_conn);
  assign head_ready     = head_valid & !init_active
                          & (head_type == REQ_WRITE ? sched_room_write & !write_busy & !head_conn_busy
                             : (head_pass ? sched_room_pass : sched_room) & !(b_valid & b_conn == head_conn));

  // A close's clear comes straight from the scheduler, ahead of the skid. It adds no pass or
  // descriptor, so only its record needs room, and no request in the skid can hold it up. A
  // budget return of the old session that is still in the skid finds the word cleared, or the
  // reopen ahead of it with nothing granted, and saturates at 0.
  assign clear_go    = clear_valid & clear_room & !init_active & !(b_valid & b_conn == clear_conn);
  assign clear_ready = clear_go & !h2c_lookup_valid;
  assign a_ready     = clear_valid ? clear_go : head_ready;
  assign skid_move      = head_ready & !h2c_lookup_valid & !clear_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      head_misses <= 2'd0;
    end else if (a_ready && h2c_lookup_valid) begin
      head_misses <= head_misses + 2'(head_misses != 2'd3);
    end else begin
      head_misses <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      skid_valid <= 2'b00;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      // A request that passes a held one leaves its place to the next load.
      if (skid_move) begin
        skid_valid[skid_pick] <= 1'b0;
        if (skid_pick == skid_read) begin
          skid_read <= !skid_read;
        end else begin
          skid_write <= skid_pick;
        end
      end
      if (skid_load) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write             <= !skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      skid_overtaken <= 1'b0;
      room_seen      <= 1'b0;
    end else begin
      skid_overtaken <= skid_move & skid_pick != skid_read & skid_valid[skid_read] & !skid_pass[skid_read]
                          & !skid_held[skid_read]
                        | skid_overtaken & !(skid_move & skid_pick == skid_read);
      room_seen      <= sched_room | room_seen & !sched_room_pass;
    end
  end

  // The fields follow the lookup valid alone, so only the valid and the read enables wait for
  // the arbiter's decision.
  assign a_valid = !init_active & h2c_lookup_valid | skid_move | clear_ready;

  always_comb begin
    a_type = head_type;
    a_conn = head_conn;
    a_arg  = head_arg;
    if (clear_valid) begin
      a_type = REQ_CLOSE;
      a_conn = clear_conn;
      a_arg  = 34'd1 << ARG_CLEAR;
    end
    if (h2c_lookup_valid) begin
      a_type     = REQ_H2C;
      a_conn     = h2c_lookup_conn;
      a_arg      = '0;
      a_arg[3:0] = carry_units;
    end
  end

  // ================================================================
  // GRANT WORD MACROS
  // Bank is the parity of the connection, address its low seven bits. The bank of a waiting
  // request was worked out when it entered the skid.
  assign grant_raddr = a_conn[6:0];
  assign lookup_bank = ^h2c_lookup_conn;
  assign clear_bank  = ^clear_conn;

  always_comb begin
    grant_re = 2'b00;
    if (!init_active) begin
      grant_re[0] = h2c_lookup_valid & !lookup_bank | skid_move & !head_bank | clear_ready & !clear_bank;
      grant_re[1] = h2c_lookup_valid & lookup_bank | skid_move & head_bank | clear_ready & clear_bank;
    end
    grant_we    = 2'b00;
    grant_waddr = w_conn[6:0];
    grant_wdata = w_word;
    if (init_active) begin
      grant_we    = 2'b11;
      grant_waddr = init_address;
      grant_wdata = '0;
    end else if (w_valid) begin
      grant_we[^w_conn] = 1'b1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_grant
    ntrx_sram_128x64_2p u_ram (
      .clk        (clk),
      .re         (grant_re[m]),
      .raddr      (grant_raddr),
      .rdata      (grant_rdata[m]),
      .we         (grant_we[m]),
      .waddr      (grant_waddr),
      .wdata      (grant_wdata),
      .bist_ctrl  (bist_ctrl),
      .bist_error (bist_error[m])
    );
  end

  // ================================================================
  // STAGE B: WORD AND COMMAND READS
  // The macro returns the old word when it is written in the same cycle, so the two results
  // written last are compared here.
  always_comb begin
    b_word = grant_rdata[b_bank];
    if (b_after_w) begin
      b_word = w_word;
    end else if (b_after_x) begin
      b_word = x_word;
    end
  end

  // The head and the next entry lie in different banks, so a header reads both together for
  // the grant that may follow it. Other requests read only what they use.
  always_comb begin
    logic head_read;
    logic next_read;
    head_read = 1'b0;
    next_read = 1'b0;
    case (b_type)
      REQ_H2C: begin
        head_read = b_word.valid;
        next_read = b_word.valid & b_word.next != b_word.ttag & b_word.next[0] != b_word.ttag[0];
      end
      REQ_CONFIG, REQ_RETURN, REQ_RETRY: begin
        head_read = (b_word.listed & !b_word.valid) & !b_word.last[0];
        next_read = (b_word.listed & !b_word.valid) & b_word.last[0];
      end
      REQ_WRITE: begin
        head_read = b_word.listed & !((b_word.listed & !b_word.valid) & b_word.last[0]);
      end
      // The marker takes the cut grant's slot and the list tail from the head entry.
      REQ_CLOSE: begin
        head_read = b_arg[ARG_MARK] & b_word.listed & !((b_word.listed & !b_word.valid) & b_word.last[0]);
      end
      default: begin
      end
    endcase
    b_read      = 2'b00;
    b_read_addr = '0;
    if (b_valid && head_read) begin
      b_read[b_word.ttag[0]]      = 1'b1;
      b_read_addr[b_word.ttag[0]] = b_word.ttag[8:1];
    end
    if (b_valid && next_read) begin
      b_read[b_word.next[0]]      = 1'b1;
      b_read_addr[b_word.next[0]] = b_word.next[8:1];
    end
  end

  assign cmd_read      = b_read;
  assign cmd_read_addr = b_read_addr;

  // ================================================================
  // STAGE D: ENTRIES, CANDIDATE GRANT AND NEW TTAG
  // The result two requests ahead is in the write stage now.
  assign word_d = d_after_w ? w_word : d_word;
  assign left_d = d_after_w ? w_left : d_left;

  assign u_write_due = {3{u_valid}} & u_write;

  // Entries by TTAG: the writes that U prepared in D, then the write stage's, then the copies
  // read. A link write changes only the link and does not make an entry known. The
  // lookup behind an append may read the old tail as its next entry, and a promotion writes
  // that entry back, so it must see the new link.
  function automatic logic [64:0] entry_at(input logic [8:0] ttag);
    logic           known;
    command_entry_t entry;
    known = d_known[ttag[0]] & d_addr[ttag[0]] == ttag[8:1];
    entry = d_entry[ttag[0]];
    for (int s = 0; s < 2; s++) begin
      if (w_valid && w_write[s] && w_write_ttag[s] == ttag) begin
        known = 1'b1;
        entry = w_write_data[s];
      end
    end
    if (w_valid && w_write[2] && w_write_ttag[2] == ttag) begin
      entry.link = w_write_data[2].link;
    end
    for (int s = 0; s < 2; s++) begin
      if (u_write_due[s] && u_write_ttag[s] == ttag) begin
        known = 1'b1;
        entry = u_write_data[s];
      end
    end
    if (u_write_due[2] && u_write_ttag[2] == ttag) begin
      entry.link = u_write_data[2].link;
    end
    return {known, entry};
  endfunction

  // The lookups read stage registers inside the function, so they sit in an always_comb.
  always_comb begin
    {head_known_d, head_d}     = entry_at(word_d.ttag);
    {second_known_d, second_d} = entry_at(word_d.next);
  end

  // The list tail sits in the head entry, or in the word while the head waits to leave.
  assign tail_d = ((word_d.listed & !word_d.valid) && word_d.last[0]) ? word_d.last[17:9] : head_d.tail;

  // Every append writes the old tail's link with its own entry writes, so the link is the
  // successor.
  assign successor_d = second_d.link;
  assign cmd_end_d    = word_d.last + 18'd1 == head_d.length;
  assign promote_ok_d = word_d.next != word_d.ttag & second_known_d;

  // A new write goes to the bank opposite the list tail, so neighbours share a bank only when
  // that free list is empty.
  always_comb begin
    take_bank = word_d.listed ? !tail_d[0] : free_count[1] > free_count[0];
    if (free_count[take_bank] == 9'd0) begin
      take_bank = !take_bank;
    end
    have_ttag = free_count[take_bank] != 9'd0;
    new_ttag  = free_head[take_bank];
  end

  // Bytes left of the head command, worked out for the word of either source, so that the
  // subtractions run beside the forwarding choice.
  logic [17:0] length_by_d;
  logic [17:0] length_by_w;
  logic [18:0] left_at_d;
  logic [18:0] left_at_w;
  logic [18:0] left_after_d;
  logic [18:0] left_after_w;
  logic [18:0] head_left_at;
  logic [18:0] head_left_after;

  function automatic logic [17:0] length_at(input logic [8:0] ttag);
    logic [17:0] length;
    length = d_entry[ttag[0]].length;
    for (int s = 0; s < 2; s++) begin
      if (w_valid && w_write[s] && w_write_ttag[s] == ttag) begin
        length = w_write_data[s].length;
      end
    end
    return length;
  endfunction

  always_comb begin
    length_by_d = length_at(d_word.ttag);
    length_by_w = length_at(w_word.ttag);
  end

  assign left_at_d       = bytes_of(length_by_d) - {1'b0, d_word.datao};
  assign left_at_w       = bytes_of(length_by_w) - {1'b0, w_word.datao};
  assign left_after_d    = bytes_of(length_by_d) + {1'b1, ~d_word.last};
  assign left_after_w    = bytes_of(length_by_w) + {1'b1, ~w_word.last};
  assign head_left_at    = d_after_w ? left_at_w : left_at_d;
  assign head_left_after = d_after_w ? left_after_w : left_after_d;

  // The grant this request may issue: the same command again, the next command, the head
  // that waits, or a new write on an empty list.
  always_comb begin
    candidate_d         = 1'b0;
    candidate_promote_d = 1'b0;
    candidate_ttag_d    = word_d.ttag;
    candidate_r2to_d    = word_d.datao;
    candidate_rem_d     = head_left_at;
    candidate_entry_d   = head_d;
    case (d_type)
      REQ_H2C: begin
        candidate_d = !cmd_end_d | promote_ok_d;
        if (!cmd_end_d) begin
          candidate_r2to_d = word_d.last + 18'd1;
          candidate_rem_d  = head_left_after;
        end else begin
          candidate_promote_d = 1'b1;
        end
      end
      REQ_CONFIG, REQ_RETURN, REQ_RETRY: begin
        candidate_d = (word_d.listed & !word_d.valid) & (!word_d.last[0] | promote_ok_d);
        if (word_d.last[0]) begin
          candidate_promote_d = 1'b1;
        end
      end
      REQ_WRITE: begin
        candidate_d = !word_d.listed & have_ttag;
        candidate_ttag_d  = new_ttag;
        candidate_r2to_d  = 18'd0;
        candidate_rem_d   = {d_arg[33:16] == 18'd0, d_arg[33:16]};
        candidate_entry_d = '0;
        candidate_entry_d.cccid  = d_arg[15:0];
        candidate_entry_d.length = d_arg[33:16];
        candidate_entry_d.link    = new_ttag;
        candidate_entry_d.tail    = new_ttag;
      end
      default: begin
      end
    endcase
    if (candidate_promote_d) begin
      candidate_ttag_d  = word_d.next;
      candidate_r2to_d  = 18'd0;
      candidate_rem_d   = bytes_of(second_d.length);
      candidate_entry_d = second_d;
      candidate_entry_d.tail = tail_d;
    end
    // A grant is sized only from an entry that was read or written ahead, else it is retried.
    candidate_unread_d = candidate_d & d_type != REQ_WRITE & (candidate_promote_d ? !second_known_d : !head_known_d);
    if (candidate_unread_d) begin
      candidate_d = 1'b0;
    end
  end

  // The TTAG leaves its free list in the cycle its head is read, so a TTAG freed meanwhile
  // cannot take its place. A write on a closed or closing connection takes one as well, and
  // its status-2 record frees it.
  always_comb begin
    free_take = 2'b00;
    free_take[take_bank] = d_valid & d_type == REQ_WRITE & have_ttag;
  end

  assign append_d = d_valid & d_type == REQ_WRITE & have_ttag & word_d.limit != 4'd0 & word_d.listed
                    & word_d.next != word_d.ttag;

  // Entry writes that do not depend on the header check.
  always_comb begin
    write_d      = 3'b000;
    write_ttag_d = '0;
    write_data_d = '0;
    case (d_type)
      REQ_WRITE: begin
        if (have_ttag && word_d.limit != 4'd0 && word_d.listed) begin
          write_d[0]      = !((word_d.listed & !word_d.valid) && word_d.last[0]);
          write_ttag_d[0] = word_d.ttag;
          write_data_d[0] = head_d;
          write_data_d[0].tail = new_ttag;
          if (word_d.next == word_d.ttag) begin
            write_data_d[0].link = new_ttag;
          end
          write_d[1]      = 1'b1;
          write_ttag_d[1] = new_ttag;
          write_data_d[1].cccid  = d_arg[15:0];
          write_data_d[1].length = d_arg[33:16];
          write_data_d[1].link    = new_ttag;
          // An append to a list of two or more links the old tail to the new write.
          write_d[2]      = append_d;
          write_ttag_d[2] = tail_d;
          write_data_d[2].link = new_ttag;
        end
      end
      default: begin
      end
    endcase
  end

  // ================================================================
  // STAGE U: CHECK, LIST UPDATE AND GRANT
  // Only a lookup can follow a request of its own connection here. Its view is the result
  // just written, and a grant prepared on an older view waits for a retry.
  assign word_u  = u_after_w ? w_word : u_word;
  assign left_u  = u_after_w ? w_left : u_left;
  assign moved_u = u_after_w & w_moved;

  always_comb begin
    head_cccid_u  = u_head_cccid;
    head_length_u = u_head_length;
    head_tail_u   = u_head_tail;
    head_slot_u   = u_head_slot;
    for (int s = 0; s < 2; s++) begin
      if (w_valid && w_write[s] && w_write_ttag[s] == word_u.ttag) begin
        head_cccid_u  = w_write_data[s].cccid;
        head_length_u = w_write_data[s].length;
        head_tail_u   = w_write_data[s].tail;
        head_slot_u   = w_write_data[s].slot;
      end
    end
  end

  // Header checks in the order of the specification.
  logic ttag_ok, datao_ok, datal_fits;

  assign ttag_ok    = word_u.valid & u_h2c_ttag[15:9] == 7'd0 & u_h2c_ttag[8:0] == word_u.ttag;
  assign datao_ok   = u_h2c_datao[31:18] == 14'd0 & u_h2c_datao[17:0] == word_u.datao;
  assign datal_fits = u_h2c_datal[31:19] == 13'd0 & u_h2c_datal[18:0] <= left_u;

  always_comb begin
    code_u = ERR_NONE;
    if (u_h2c_err == ERR_FRAMING) begin
      code_u = ERR_FRAMING;
    end else if (word_u.limit == 4'd0) begin
      code_u = ERR_CLOSED;
    end else if (u_h2c_err == ERR_DIGEST || u_h2c_err == ERR_HDGST) begin
      code_u = u_h2c_err;
    end else if (!ttag_ok) begin
      code_u = ERR_TTAG;
    end else if (!datao_ok) begin
      code_u = ERR_DATAO;
    end else if (u_h2c_err == ERR_DATAL || !datal_fits) begin
      code_u = ERR_DATAL;
    end
  end

  assign pass_u      = code_u == ERR_NONE;
  assign grant_end_u = u_h2c_datal[18:0] == left_u;
  assign cmd_end_u   = moved_u ? word_u.last + 18'd1 == head_length_u : u_cmd_end;

  // A budget return comes with a return request or with a lookup of the same connection.
  assign in_use_u = word_u.in_use > u_arg[3:0] ? word_u.in_use - u_arg[3:0] : 4'd0;

  always_comb begin
    post_word       = word_u;
    post_word.in_use = (u_type == REQ_RETURN || u_type == REQ_H2C || u_type == REQ_VOID) ? in_use_u : word_u.in_use;
    post_left       = left_u;
    post_moved      = 1'b0;
    post_write      = u_write;
    post_write_ttag = u_write_ttag;
    post_write_data = u_write_data;
    try_u           = 1'b0;
    term_u          = 1'b0;
    pass_kind_u     = PASS_NONE;
    if (u_valid) begin
      case (u_type)
        REQ_H2C: begin
          if (!pass_u) begin
            term_u = 1'b1;
            if (word_u.limit != 4'd0) begin
              post_word.limit = 4'd0;
              post_moved      = 1'b1;
              pass_kind_u     = PASS_MARK;
            end
          end else if (!grant_end_u) begin
            post_word.datao = word_u.datao + u_h2c_datal[17:0];
            post_left                = left_u - u_h2c_datal[18:0];
          end else begin
            post_word.valid      = 1'b0;
            post_word.last = 18'd0;
            post_moved              = 1'b1;
            if (!cmd_end_u) begin
              post_word.datao = word_u.last + 18'd1;
              try_u       = !moved_u & u_candidate;
              pass_kind_u = moved_u | !u_candidate ? PASS_RETRY : PASS_NONE;
            end else if (word_u.next == word_u.ttag) begin
              post_word.listed = 1'b0;
            end else if (u_promote_ok && !moved_u) begin
              post_word.ttag   = word_u.next;
              post_word.next   = u_successor;
              post_word.datao = 18'd0;
              post_write[0]            = 1'b1;
              post_write_ttag[0]       = u_candidate_ttag;
              post_write_data[0]       = u_candidate_entry;
              try_u                    = 1'b1;
            end else begin
              // The next entry was not read: the head waits in the word, with its tail.
              post_word.last[0]      = 1'b1;
              post_word.last[17:9] = head_tail_u;
              pass_kind_u             = PASS_RETRY;
            end
          end
        end
        REQ_FATAL: begin
          term_u = 1'b1;
          if (word_u.limit != 4'd0) begin
            post_word.limit = 4'd0;
            post_moved      = 1'b1;
            pass_kind_u     = PASS_MARK;
          end
        end
        REQ_CONFIG: begin
          if (u_arg[3:0] == 4'd0) begin
            if (word_u.limit != 4'd0) begin
              post_word.limit = 4'd0;
              post_moved      = 1'b1;
              pass_kind_u     = PASS_MARK;
            end
          end else if (word_u.limit == 4'd0) begin
            post_word               = '0;
            post_word.limit = u_arg[3:0];
            post_moved              = 1'b1;
          end else begin
            post_word.limit = u_arg[3:0];
            try_u       = u_candidate;
            pass_kind_u = u_candidate_unread ? PASS_RETRY : PASS_NONE;
          end
        end
        REQ_RETURN: begin
          try_u       = u_candidate & word_u.limit != 4'd0;
          pass_kind_u = u_candidate_unread & word_u.limit != 4'd0 ? PASS_RETRY : PASS_NONE;
        end
        // A lookup without its header event still hands over the budget it carried, and a
        // retry tries the grant that the return may allow.
        // The close's clear empties the word once the list is walked. The reopen behind it
        // then finds a closed connection.
        REQ_VOID: begin
          pass_kind_u = u_arg[3:0] != 4'd0 & word_u.limit != 4'd0 ? PASS_RETRY : PASS_NONE;
          if (u_arg[ARG_MARK] && !mark_room) begin
            pass_kind_u = PASS_MARK;
          end
          if (u_arg[ARG_CLEAR]) begin
            post_word  = '0;
            post_moved = 1'b1;
          end
        end
        REQ_RETRY: begin
          try_u       = u_candidate & word_u.limit != 4'd0;
          pass_kind_u = u_candidate_unread & word_u.limit != 4'd0 ? PASS_RETRY : PASS_NONE;
        end
        REQ_WRITE: begin
          if (u_have_ttag && word_u.limit != 4'd0) begin
            post_moved               = 1'b1;
            if (!word_u.listed) begin
              post_word.listed      = 1'b1;
              post_word.ttag   = u_new_ttag;
              post_word.next   = u_new_ttag;
              post_word.datao = 18'd0;
              post_word.last  = 18'd0;
              post_write[0]            = 1'b1;
              post_write_ttag[0]       = u_new_ttag;
              post_write_data[0]       = u_candidate_entry;
              try_u                    = 1'b1;
            end else if (word_u.next == word_u.ttag) begin
              post_word.next = u_new_ttag;
            end else if ((word_u.listed & !word_u.valid) && word_u.last[0]) begin
              post_word.last[17:9] = u_new_ttag;
            end
          end
        end
        default: begin
        end
      endcase

      // Promote the next command of a waiting head that has been fully granted.
      if (u_type != REQ_H2C && try_u && u_candidate_promote) begin
        post_word.ttag   = word_u.next;
        post_word.next   = u_successor;
        post_word.datao = 18'd0;
        post_word.last  = 18'd0;
        post_write[0]            = 1'b1;
        post_write_ttag[0]       = u_candidate_ttag;
        post_write_data[0]       = u_candidate_entry;
        post_moved               = 1'b1;
      end
    end
  end

  // The scheduler decides from the ring head, the budget and MAX_R2TL.
  // Budget left comes from the word before the checks, which change it only on a close.
  assign limit_u = u_type == REQ_CONFIG ? u_arg[3:0] : word_u.limit;

  assign grant_try    = u_valid & try_u;
  assign grant_ring   = u_conn[0];
  assign grant_r2to   = u_candidate_r2to;
  assign grant_rem    = u_candidate_rem;
  assign grant_budget = limit_u > post_word.in_use ? limit_u - post_word.in_use : 4'd0;

  // The granted command's entry takes the slot of the buffer.
  always_comb begin
    final_word       = post_word;
    final_left       = post_left;
    final_write      = post_write;
    final_write_ttag = post_write_ttag;
    final_write_data = post_write_data;
    if (grant_issue) begin
      final_word.valid       = 1'b1;
      final_word.datao = u_candidate_r2to;
      final_word.last  = grant_last;
      final_word.in_use = post_word.in_use + grant_units;
      final_left                = {1'b0, grant_r2tl};
      final_write[0]            = 1'b1;
      final_write_ttag[0]       = u_candidate_ttag;
      final_write_data[0]       = u_candidate_entry;
      final_write_data[0].slot = grant_slot;
    end
  end

  // CLOSE
  // A close keeps the list as it was, so that its marker pass can read it. The marker stands
  // behind every verdict of the connection and starts the walk once placement passes it on.
  // It names the first write to end, the list tail and whether a list is left at all, and for
  // a cut grant its slot. A head that waits to leave its list ends with its own record.
  assign mark_u  = u_valid & u_type == REQ_CLOSE & u_arg[ARG_MARK];
  assign mark_push = mark_u & mark_room;
  assign clear_u = u_valid & u_type == REQ_CLOSE & u_arg[ARG_CLEAR];
  assign leave_u = (word_u.listed & !word_u.valid) & word_u.last[0];

  assign marker_new = {1'b1,
                       1'b0,
                       1'b1,
                       u_conn,
                       leave_u ? word_u.next : word_u.ttag,
                       6'd0, word_u.listed, leave_u ? word_u.last[17:9] : head_tail_u,
                       head_slot_u,
                       18'd0,
                       18'd0,
                       1'b1,
                       word_u.valid};

  // The marker's place in the verdict queue is checked in U. Without room it goes round as
  // another pass, because a marker waiting in the skid could hold up the clear that frees the
  // placement unit behind it.
  // The bit is set and cleared from the write stage, which keeps the checks off its enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (out_pass == PASS_MARK) begin
      closing[out_conn] <= 1'b1;
    end else if (out_close_end) begin
      closing[out_conn] <= 1'b0;
    end
  end

  // VERDICT
  assign verdict_push = u_valid & u_type == REQ_H2C | mark_push;
  assign verdict_new  = mark_u ? marker_new : {pass_u,
                                                u_h2c_has_data,
                                                1'b0,
                                                u_conn,
                                                word_u.ttag,
                                                head_cccid_u,
                                                head_slot_u,
                                                u_h2c_datao[17:0],
                                                u_h2c_datal[17:0],
                                                pass_u & grant_end_u,
                                                pass_u & grant_end_u & cmd_end_u};

  // ================================================================
  // PIPELINE ADVANCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      u_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & !init_active;
      c_valid <= b_valid;
      d_valid <= c_valid;
      u_valid <= d_valid;
      w_valid <= u_valid;
    end
  end

  // A TO B
  always_ff @(posedge clk) begin
    b_type    <= a_type;
    b_conn    <= a_conn;
    b_arg     <= a_arg;
    b_bank    <= h2c_lookup_valid ? lookup_bank : clear_valid ? clear_bank : head_bank;
    b_after_w <= u_valid & u_conn == a_conn;
    b_after_x <= w_valid & w_conn == a_conn;
  end

  // B TO C
  always_ff @(posedge clk) begin
    c_type    <= b_type;
    c_conn    <= b_conn;
    c_arg     <= b_arg;
    c_word    <= b_word;
    c_known   <= b_read;
    c_addr    <= b_read_addr;
    c_after_w <= u_valid & u_conn == b_conn;
  end

  // C TO D
  // The write stage of this cycle is taken in on the way, also for the new head or next entry
  // of the connection when its bank holds no entry read. A write takes its new head even over
  // the entry it read: it read its head from the word before, and the old head may share the
  // new one's bank when a free list ran empty. A link write changes only the link of an entry
  // read.
  always_ff @(posedge clk) begin
    d_type    <= c_type;
    d_conn    <= c_conn;
    d_arg     <= c_arg;
    d_word    <= c_word;
    d_left    <= {1'b0, c_word.last} - {1'b0, c_word.datao} + 19'd1;
    d_known   <= c_known;
    d_addr    <= c_addr;
    d_entry   <= cmd_read_data;
    d_after_w <= u_valid & u_conn == c_conn;
    if (c_after_w && w_valid) begin
      d_word <= w_word;
      d_left <= w_left;
    end
    for (int s = 0; s < 2; s++) begin
      if (w_valid && w_write[s]) begin
        if (c_known[w_write_ttag[s][0]] && c_addr[w_write_ttag[s][0]] == w_write_ttag[s][8:1]
            || !c_known[w_write_ttag[s][0]] && c_after_w
               && (w_write_ttag[s] == w_word.ttag || w_write_ttag[s] == w_word.next)
            || c_type == REQ_WRITE && c_after_w && w_write_ttag[s] == w_word.ttag) begin
          d_known[w_write_ttag[s][0]] <= 1'b1;
          d_addr[w_write_ttag[s][0]]  <= w_write_ttag[s][8:1];
          d_entry[w_write_ttag[s][0]] <= w_write_data[s];
        end
      end
    end
    if (w_valid && w_write[2] && c_known[w_write_ttag[2][0]]
        && c_addr[w_write_ttag[2][0]] == w_write_ttag[2][8:1]) begin
      d_entry[w_write_ttag[2][0]].link <= w_write_data[2].link;
    end
  end

  // D TO U
  always_ff @(posedge clk) begin
    u_type              <= d_type;
    if (d_type == REQ_H2C && !h2c_valid) begin
      u_type <= REQ_VOID;
    end
    u_conn              <= d_conn;
    u_arg               <= d_arg[15:0];
    u_head_known        <= head_known_d;
    u_word              <= word_d;
    u_left              <= left_d;
    u_after_w           <= u_valid & u_conn == d_conn;
    u_head_cccid        <= head_d.cccid;
    u_head_length       <= head_d.length;
    u_head_tail         <= head_d.tail;
    u_head_slot         <= head_d.slot;
    u_cmd_end           <= cmd_end_d;
    u_promote_ok        <= promote_ok_d;
    u_successor         <= successor_d;
    u_candidate         <= candidate_d;
    u_candidate_unread  <= candidate_unread_d;
    u_candidate_promote <= candidate_promote_d;
    u_candidate_ttag    <= candidate_ttag_d;
    u_candidate_r2to    <= candidate_r2to_d;
    u_candidate_rem     <= candidate_rem_d;
    u_candidate_entry   <= candidate_entry_d;
    u_write             <= write_d;
    u_write_ttag        <= write_ttag_d;
    u_write_data        <= write_data_d;
    u_have_ttag         <= have_ttag;
    u_new_ttag          <= new_ttag;
    u_h2c_cccid         <= h2c_cccid;
    u_h2c_ttag          <= h2c_ttag;
    u_h2c_datao         <= h2c_datao;
    u_h2c_datal         <= h2c_datal;
    u_h2c_has_data      <= h2c_has_data;
    u_h2c_err           <= h2c_err;
  end

  // U TO W
  always_ff @(posedge clk) begin
    w_conn            <= u_conn;
    w_word            <= final_word;
    w_left            <= final_left;
    w_moved           <= post_moved | grant_issue;
    w_write         <= final_write & {3{u_valid}};
    w_write_ttag    <= final_write_ttag;
    w_write_data    <= final_write_data;
    out_grant         <= u_valid & grant_issue;
    out_term          <= u_valid & term_u;
    out_conn          <= u_conn;
    out_cccid         <= term_u ? u_h2c_cccid : u_candidate_entry.cccid;
    out_ttag          <= term_u ? u_h2c_ttag : {7'd0, u_candidate_ttag};
    out_r2to          <= u_candidate_r2to;
    out_r2tl          <= grant_r2tl;
    out_code          <= code_u;
    out_answer        <= u_valid & u_type == REQ_WRITE;
    out_answer_tagged <= u_have_ttag;
    out_closed_record <= u_valid & u_type == REQ_WRITE & u_have_ttag & word_u.limit == 4'd0;
    out_close_end     <= clear_u;
    out_pass          <= u_valid ? pass_kind_u : PASS_NONE;
    out_wait          <= grant_try & grant_no_buffer;
    h2c_fault_valid   <= u_valid & u_type == REQ_H2C & u_h2c_err != ERR_NONE & u_h2c_err != ERR_FRAMING;
    h2c_fault_drop    <= code_u == u_h2c_err;
    if (u_type == REQ_FATAL) begin
      out_cccid <= 16'd0;
      out_ttag  <= 16'd0;
      out_code  <= u_arg[3:0];
    end
    if (u_type == REQ_WRITE) begin
      out_cccid <= u_arg[15:0];
      out_ttag  <= {7'd0, u_new_ttag};
    end
  end

  assign cmd_write      = w_write;
  assign cmd_write_ttag = w_write_ttag;
  assign cmd_write_data = w_write_data;

  // W TO X
  always_ff @(posedge clk) begin
    x_word <= w_word;
  end

  // ================================================================
  // VERDICT QUEUE
  ntrx_gated_queue #(
    .WIDTH (VERDICT_WIDTH),
    .DEPTH (VERDICT_DEPTH)
  ) u_verdict_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .scan_en   (scan_en),
    .push      (verdict_push),
    .push_data (verdict_new),
    .pop       (vrd_ready),
    .valid     (vrd_valid),
    .data      (verdict_head),
    .count     (verdict_count)
  );

  assign {vrd_place, vrd_has_data, vrd_close, vrd_conn, vrd_ttag, vrd_cccid, vrd_slot, vrd_offset, vrd_length,
          vrd_grant_last, vrd_cmd_last} = verdict_head;

  // ================================================================
  // HOLD
  // Every lookup already made adds one verdict. The hold rises while the queue could not take
  // those and two more, so a lookup in the cycle it rises still fits. It rises with a BUDGET
  // write or a fatal error and stays while either waits in the skid, so it enters the pipeline
  // ahead of every lookup that the front end makes after it. It also rises when lookups have taken
  // the read port from a ready request in three cycles running, which leaves the port to it.
  assign lookups_ahead = 3'(h2c_lookup_valid) + 3'(b_valid & b_type == REQ_H2C) + 3'(c_valid & c_type == REQ_H2C)
                         + 3'(d_valid & d_type == REQ_H2C) + 3'(u_valid & u_type == REQ_H2C);

  // Close markers add verdicts too, and count toward the hold like lookups. A marker in U
  // pushes only while the queue could take it, the lookups already made and one more, which a
  // lookup in the cycle the hold rises may need.
  logic b_mark, c_mark, d_mark;

  assign b_mark      = b_valid & b_type == REQ_CLOSE & b_arg[ARG_MARK];
  assign c_mark      = c_valid & c_type == REQ_CLOSE & c_arg[ARG_MARK];
  assign d_mark      = d_valid & d_type == REQ_CLOSE & d_arg[ARG_MARK];
  assign marks_ahead = 3'(b_mark) + 3'(c_mark) + 3'(d_mark) + 3'(mark_u);
  assign mark_room   = 4'(verdict_count) + 4'(lookups_ahead) + 4'(marks_ahead) + 4'd1 <= 4'(VERDICT_DEPTH);

  // Entry writes still to come: up to three for a new write, one for any other request. The
  // share of stages C to W is counted a cycle ahead, because these counts gate the arbiter.
  logic [2:0] later_stages;
  logic [3:0] later_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_stages <= 3'd0;
      later_writes <= 4'd0;
    end else begin
      later_stages <= 3'(b_valid) + 3'(c_valid) + 3'(d_valid) + 3'(u_valid);
      later_writes <= 4'(b_valid) + 4'(c_valid) + 4'(d_valid) + 4'(u_valid)
                      + 4'({b_valid & b_type == REQ_WRITE, 1'b0}) + 4'({c_valid & c_type == REQ_WRITE, 1'b0})
                      + 4'({d_valid & d_type == REQ_WRITE, 1'b0}) + 4'({u_valid & u_type == REQ_WRITE, 1'b0});
    end
  end

  assign busy_stages    = 3'(b_valid) + later_stages;
  assign pending_writes = 4'(b_valid) + 4'({b_valid & b_type == REQ_WRITE, 1'b0}) + later_writes;

  // Writes in stages B to W, each of which may still push a closed record. A write in W counts
  // whether or not it pushes, so that the share of stages C to W comes from a flop.
  logic [2:0] later_records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_records <= 3'd0;
    end else begin
      later_records <= 3'(b_valid & b_type == REQ_WRITE) + 3'(c_valid & c_type == REQ_WRITE)
                       + 3'(d_valid & d_type == REQ_WRITE) + 3'(u_valid & u_type == REQ_WRITE);
    end
  end

  assign writes_ahead = 3'(b_valid & b_type == REQ_WRITE) + later_records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2c_hold <= 1'b1;
    end else begin
      h2c_hold <= init_active | run_init | !sched_room_two | cfg_budget_ready | skid_holds_config
                  | perr_ready | skid_holds_fatal
                  | a_ready & h2c_lookup_valid & head_misses >= 2'd2
                  | 4'(verdict_count) + 4'(lookups_ahead) + 4'(marks_ahead) >= 4'(VERDICT_DEPTH - 1);
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // In a run from random flops rst_n is itself random at first, so the checks start only once
  // it has been low at two edges running.
  bit reset_before = 1'b0;
  bit checking     = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst_n === 1'b0;
    if (reset_before && rst_n === 1'b0) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n) begin
      // The parsed header arrives three cycles after its lookup, with the request in stage D.
      if (h2c_valid) begin
        assert (d_valid && d_type == REQ_H2C && h2c_conn == d_conn);
      end
      if (u_valid && u_type == REQ_H2C && pass_u) begin
        assert (u_head_known || u_after_w);
      end
      // A write follows no request of its connection directly, so its word is the one it
      // decided on in stage D.
      if (u_valid && u_type == REQ_WRITE) begin
        assert (!u_after_w);
      end
      // A link write never meets another entry write of its request: the old tail is neither
      // the head nor the new write.
      if (append_d) begin
        assert (tail_d != word_d.ttag && tail_d != new_ttag);
      end
      // A write rewrites only a head entry that it has.
      if (d_valid && d_type == REQ_WRITE && write_d[0]) begin
        assert (head_known_d);
      end
    end
  end
`endif

endmodule
