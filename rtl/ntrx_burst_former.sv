// Burst former: turns each PDU into beat tokens and host bursts.
module ntrx_burst_former #(
  parameter int WC_ENTRIES = 8,
  parameter int ENTRY_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  // NEXT PDU
  input  logic        next_valid,
  output logic        next_take,
  input  logic        next_place,
  input  logic        next_has_data,
  input  logic [7:0]  next_conn,
  input  logic        next_first,
  input  logic        next_grant_last,
  input  logic [58:0] next_beat,
  input  logic [4:0]  next_shift,
  input  logic [12:0] next_beats,
  input  logic [5:0]  next_last_bytes,
  input  logic [13:0] next_emit,
  input  logic        next_extra,
  input  logic        next_hold,

  // STAGING
  input  logic [8:0] written,
  output logic [8:0] read_pointer,
  output logic       read_pending,
  input  logic       read_yield,
  input  logic       pdu_present,
  input  logic [7:0] pdu_end,
  input  logic [5:0] pdu_bytes,
  output logic       pdu_complete,
  output logic       pdu_first,
  output logic       pdu_place,
  output logic       pdu_grant_last,
  input  logic       pdu_settled,

  // TOKEN
  input  logic                  advance,
  output logic                  token_move,
  output logic                  token_read,
  output logic [7:0]            token_index,
  output logic                  token_data,       // high lanes from the beat, carry from the rest
  output logic [4:0]            token_shift,
  output logic [5:0]            token_bytes,
  output logic                  token_fresh,      // no carry: lanes below the shift stay empty
  output logic                  token_fetch,      // lanes below the shift come from an entry
  output logic [ENTRY_BITS-1:0] token_entry,
  output logic                  token_emit,
  output logic                  token_store_beat,
  output logic                  token_store_carry,

  // HOST BURSTS
  input  logic        draining,
  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [58:0] aw_beat,
  output logic [3:0]  aw_length,
  output logic        burst_push,
  output logic [7:0]  burst_conn,
  output logic        burst_first,
  output logic        burst_close,
  output logic        burst_phantom,
  input  logic        burst_room,
  input  logic        burst_idle
);

  // ENTRY TAGS
  // The tags say which connection holds each entry and where its beat goes. An entry is
  // taken when its PDU starts and armed when the PDU's last token leaves, and only armed
  // entries age. The data sits in the write combiner.
  logic [WC_ENTRIES-1:0] tag_valid;
  logic [WC_ENTRIES-1:0] tag_armed;
  logic [WC_ENTRIES-1:0] tag_first;
  logic [7:0]            tag_conn [WC_ENTRIES];
  logic [58:0]           tag_beat [WC_ENTRIES];
  logic [1:0]            tag_age [WC_ENTRIES];
  logic [4:0]            tick_count;
  logic [ENTRY_BITS-1:0] victim;

  // CURRENT PDU
  logic                  run_active;
  logic                  run_place;
  logic                  run_has_data;
  logic [7:0]            run_conn;
  logic                  run_first;
  logic                  run_grant_last;
  logic [4:0]            run_shift;
  logic [13:0]           run_tokens;
  logic [13:0]           run_emit;
  logic [4:0]            run_burst;
  logic [58:0]           run_beat;
  logic                  run_tail;
  logic                  run_flush;
  logic [ENTRY_BITS-1:0] run_flush_entry;
  logic                  run_late_flush;   // the victim leaves with the last token
  logic [7:0]            run_flush_conn;
  logic                  run_merge;
  logic [ENTRY_BITS-1:0] run_entry;
  logic                  run_hold;
  logic                  run_hold_beat;
  logic                  run_first_token;
  logic                  run_first_beat;
  logic                  run_first_burst;
  logic                  run_store_first;
  logic [5:0]            run_last_bytes;
  logic                  run_end_read;
  logic                  run_skip;         // not placed, with staged data

  // TOKEN SLOT
  logic token_valid;
  logic token_free;
  logic aw_open;

  assign token_move   = token_valid & advance & ~(token_read & read_yield);
  assign read_pending = token_valid & token_read;
  assign token_free   = ~token_valid | token_move;
  assign aw_open      = aw_ready & burst_room & ~draining;

  // TIME-OUT
  // Ages step every 32 cycles, so an armed entry expires 65 to 96 cycles after its PDU ended.
  // That covers eight connections taking turns with 256-byte PDUs.
  logic [WC_ENTRIES-1:0] expired;
  logic                  any_expired;
  logic [ENTRY_BITS-1:0] expired_entry;

  always_comb begin
    expired_entry = '0;
    for (int e = WC_ENTRIES - 1; e >= 0; e--) begin
      expired[e] = tag_valid[e] & tag_armed[e] & (tag_age[e] == 2'd3);
      if (expired[e]) begin
        expired_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign any_expired = |expired;

  // DATA TOKEN
  logic [8:0] staged_ahead;
  logic       data_available;
  logic       data_read;
  logic       end_here;
  logic [5:0] staged_bytes;
  logic [5:0] planned_bytes;
  logic [5:0] data_bytes;
  logic       last_data;
  logic       data_emit;

  assign staged_ahead   = written - read_pointer;
  assign data_available = (staged_ahead != 9'd0) & (staged_ahead != 9'h1ff);
  assign data_read      = ~run_end_read;
  assign end_here       = pdu_present & (read_pointer[7:0] == pdu_end);
  assign last_data      = run_tokens == 14'd1;
  assign data_emit      = ~(run_hold_beat & last_data);

  always_comb begin
    if (run_end_read) begin
      staged_bytes = 6'd0;
    end else if (end_here) begin
      staged_bytes = pdu_bytes;
    end else begin
      staged_bytes = 6'd32;
    end
    planned_bytes = last_data ? run_last_bytes : 6'd32;
    data_bytes    = (staged_bytes < planned_bytes) ? staged_bytes : planned_bytes;
  end

  // BURST LENGTH
  // A burst takes at most 16 beats and stops at the next 4 KB boundary (128 beats).
  logic       burst_start;
  logic [7:0] to_boundary;
  logic [4:0] burst_length;

  assign burst_start = run_burst == 5'd0;
  assign to_boundary = 8'd128 - {1'b0, run_beat[6:0]};

  always_comb begin
    burst_length = 5'd16;
    if (run_emit < 14'd16) begin
      burst_length = run_emit[4:0];
    end
    if (to_boundary < {3'd0, burst_length}) begin
      burst_length = to_boundary[4:0];
    end
  end

  // CHOICE
  // A pending flush of the PDU's own start goes first. An expired entry is written out on
  // its own only in a slot that the PDUs leave free: between bursts, when no PDU waits to
  // start, no data token left in the last cycle and the slot is not the last token of a
  // late eviction. Until then the next PDU that needs an entry takes it as its victim. The
  // last cycle's token stands in for this cycle's data to keep the staging's level off this
  // path.
  logic run_work;
  logic choose_timeout;
  logic issue_flush;
  logic issue_timeout;
  logic issue_data;
  logic issue_tail;
  logic issue_any;
  logic emit_beat;
  logic open_burst;
  logic data_last;
  logic late_slot;
  logic late_write;
  logic aw_needed;
  logic last_now;
  logic idle_run;
  logic phantom;
  logic complete_now;
  logic load_now;

  assign run_work       = run_flush | (run_tokens != 14'd0) | run_tail;
  assign late_slot      = run_active & run_late_flush & last_data;
  assign choose_timeout = any_expired & token_free & aw_open
                        & (run_active ? ~run_flush & ~late_slot & run_work & burst_start & ~data_last
                                      : ~next_valid);
  assign issue_flush    = run_active & run_flush & token_free & aw_open;
  assign issue_timeout  = choose_timeout & ~issue_flush;
  assign aw_needed      = (data_emit & burst_start) | late_slot;
  assign issue_data     = run_active & ~run_flush & ~choose_timeout & token_free
                        & (run_tokens != 14'd0) & (~data_read | data_available)
                        & (~aw_needed | aw_open);
  assign issue_tail     = run_active & ~run_flush & ~choose_timeout & token_free
                        & (run_tokens == 14'd0) & run_tail & (~burst_start | aw_open);
  assign issue_any      = issue_flush | issue_timeout | issue_data | issue_tail;
  assign emit_beat      = (issue_data & data_emit) | issue_tail;
  assign late_write     = issue_data & late_slot;
  assign open_burst     = emit_beat & burst_start;

  assign last_now     = (issue_data & last_data & ~run_tail) | issue_tail;
  assign idle_run     = run_active & ~run_work;
  assign phantom      = run_place & ~run_has_data;
  assign complete_now = (last_now | idle_run)
                      & (~run_has_data | pdu_present)
                      & (~phantom | (burst_idle & pdu_settled));
  assign load_now     = next_valid & (~run_active | complete_now) & ~choose_timeout;
  assign next_take    = load_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_last <= 1'b0;
    end else begin
      data_last <= issue_data;
    end
  end

  // STAGING HAND-OVER
  logic [7:0] end_distance;

  assign end_distance   = pdu_end - read_pointer[7:0];
  assign pdu_complete   = complete_now & run_has_data;
  assign pdu_first      = run_first;
  assign pdu_place      = run_place;
  assign pdu_grant_last = run_grant_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pdu_complete & ~run_end_read) begin
      read_pointer <= read_pointer + {1'b0, end_distance} + 9'd1;
    end else if (issue_data & data_read) begin
      read_pointer <= read_pointer + 9'd1;
    end else if (run_active & run_skip & ~pdu_present) begin
      read_pointer <= written;
    end
  end

  // START OF A PDU
  // A placed PDU takes the entry of its connection: it merges with it when it continues the
  // same grant, and writes it out first when it starts a new grant or ends its grant with no
  // data. A PDU whose last host beat stays partial needs an entry for it: its connection's,
  // an expired one, a free one, or the next victim in turn. A victim is written out first
  // when the PDU spills into one more host beat. Otherwise it leaves with the PDU's last
  // token, which stores the new beat and emits none, so the eviction takes no token cycle of
  // its own. The victim's tag passes to the PDU at the start, so the entry neither expires
  // nor matches meanwhile.
  logic [WC_ENTRIES-1:0] match;
  logic                  matched;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  free_any;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  merge;
  logic                  evict;
  logic [ENTRY_BITS-1:0] evict_entry;
  logic                  take_free;
  logic                  late_evict;
  logic                  flush_needed;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic                  merged_first;
  logic                  first_beat;
  logic                  placed;

  assign placed = next_place & next_has_data;

  always_comb begin
    match_entry = '0;
    free_entry  = '0;
    for (int e = WC_ENTRIES - 1; e >= 0; e--) begin
      match[e] = tag_valid[e] & (tag_conn[e] == next_conn);
      if (match[e]) begin
        match_entry = ENTRY_BITS'(e);
      end
      if (!tag_valid[e]) begin
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign matched      = next_place & (|match);
  assign free_any     = ~&tag_valid;
  assign merge        = matched & next_has_data & ~next_first;
  assign evict        = next_hold & ~matched & (any_expired | ~free_any);
  assign evict_entry  = any_expired ? expired_entry : victim;
  assign take_free    = next_hold & ~matched & free_any & ~any_expired;
  assign late_evict   = evict & ~next_extra;
  assign flush_needed = (matched & ~merge) | (evict & next_extra);

  always_comb begin
    if (matched) begin
      hold_entry = match_entry;
    end else if (any_expired | ~free_any) begin
      hold_entry = evict_entry;
    end else begin
      hold_entry = free_entry;
    end
  end

  // Tags are read through views padded to a power of two, whose rows past the last entry
  // read as empty.
  logic [58:0]                   beat_view [1 << ENTRY_BITS];
  logic [7:0]                    conn_view [1 << ENTRY_BITS];
  logic [(1 << ENTRY_BITS)-1:0]  first_view;

  for (genvar e = 0; e < (1 << ENTRY_BITS); e++) begin : g_view
    if (e < WC_ENTRIES) begin : g_entry
      assign beat_view[e]  = tag_beat[e];
      assign conn_view[e]  = tag_conn[e];
      assign first_view[e] = tag_first[e];
    end else begin : g_empty
      assign beat_view[e]  = '0;
      assign conn_view[e]  = '0;
      assign first_view[e] = 1'b0;
    end
  end

  // The entry a PDU merges with may be armed by the PDU that ends in the same cycle, so its
  // first-byte flag is taken from that PDU then.
  assign merged_first = (complete_now & run_hold & (run_entry == match_entry))
                      ? run_store_first : first_view[match_entry];
  assign first_beat   = next_first | (merge & merged_first);

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else if (load_now) begin
      run_active <= 1'b1;
    end else if (complete_now) begin
      run_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      run_place       <= next_place;
      run_has_data    <= next_has_data;
      run_conn        <= next_conn;
      run_first       <= next_first;
      run_grant_last  <= next_grant_last;
      run_shift       <= next_shift;
      run_tokens      <= placed ? {1'b0, next_beats} + 14'd1 : 14'd0;
      run_emit        <= placed ? next_emit : 14'd0;
      run_burst       <= 5'd0;
      run_beat        <= next_beat;
      run_tail        <= placed & next_extra & ~next_hold;
      run_flush       <= flush_needed;
      run_flush_entry <= hold_entry;
      run_late_flush  <= late_evict;
      run_flush_conn  <= conn_view[evict_entry];
      run_merge       <= merge;
      run_entry       <= hold_entry;
      run_hold        <= next_hold;
      run_hold_beat   <= next_hold & ~next_extra;
      run_first_token <= 1'b1;
      run_first_beat  <= first_beat;
      run_first_burst <= 1'b1;
      run_store_first <= next_hold & ~next_extra & (next_beats == 13'd0) & first_beat;
      run_last_bytes  <= next_last_bytes;
      run_end_read    <= 1'b0;
      run_skip        <= next_has_data & ~next_place;
    end else begin
      if (issue_flush) begin
        run_flush <= 1'b0;
      end
      if (issue_data) begin
        run_tokens      <= run_tokens - 14'd1;
        run_first_token <= 1'b0;
      end
      if (issue_data & end_here & data_read) begin
        run_end_read <= 1'b1;
      end
      if (issue_tail) begin
        run_tail <= 1'b0;
      end
      if (open_burst) begin
        run_beat        <= run_beat + {54'd0, burst_length};
        run_emit        <= run_emit - {9'd0, burst_length};
        run_burst       <= burst_length - 5'd1;
        run_first_burst <= 1'b0;
      end else if (emit_beat) begin
        run_burst <= run_burst - 5'd1;
      end
    end
  end

  // TAG UPDATES
  // Later statements win: a PDU that starts takes an entry after the one that ends has
  // armed it.
  logic [58:0] held_beat;

  assign held_beat = open_burst ? run_beat + {54'd0, burst_length} : run_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_armed  <= '0;
      tick_count <= '0;
      victim     <= '0;
    end else begin
      tick_count <= tick_count + 5'd1;
      if (issue_timeout) begin
        tag_valid[expired_entry] <= 1'b0;
      end
      if (issue_flush) begin
        tag_valid[run_flush_entry] <= run_hold;
        tag_armed[run_flush_entry] <= 1'b0;
      end
      if (complete_now & run_hold) begin
        tag_armed[run_entry] <= 1'b1;
      end
      if (load_now & merge) begin
        tag_valid[match_entry] <= next_hold;
        tag_armed[match_entry] <= 1'b0;
      end
      if (load_now & late_evict) begin
        tag_armed[evict_entry] <= 1'b0;
      end
      if (load_now & take_free) begin
        tag_valid[free_entry] <= 1'b1;
        tag_armed[free_entry] <= 1'b0;
      end
      if (load_now & evict & ~any_expired) begin
        victim <= (victim == ENTRY_BITS'(WC_ENTRIES - 1)) ? '0 : victim + ENTRY_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WC_ENTRIES; e++) begin
      if ((tick_count == 5'd31) && (tag_age[e] != 2'd3)) begin
        tag_age[e] <= tag_age[e] + 2'd1;
      end
    end
    if (issue_flush) begin
      tag_conn[run_flush_entry] <= run_conn;
    end
    if (complete_now & run_hold) begin
      tag_age[run_entry]   <= 2'd0;
      tag_beat[run_entry]  <= held_beat;
      tag_first[run_entry] <= run_store_first;
    end
    if (load_now & take_free) begin
      tag_conn[free_entry] <= next_conn;
    end
    if (load_now & late_evict) begin
      tag_conn[evict_entry] <= next_conn;
    end
  end

  // TOKEN REGISTER
  logic [ENTRY_BITS-1:0] flush_entry;

  assign flush_entry = ((run_active & run_flush) | late_slot) ? run_flush_entry : expired_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (token_free) begin
      token_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (token_free) begin
      token_read        <= issue_data & data_read;
      token_index       <= read_pointer[7:0];
      token_data        <= issue_data;
      token_shift       <= run_shift;
      token_bytes       <= data_bytes;
      token_fresh       <= issue_data & run_first_token & ~run_merge;
      token_fetch       <= issue_flush | issue_timeout | (issue_data & run_first_token & run_merge);
      token_entry       <= (issue_flush | issue_timeout) ? flush_entry : run_entry;
      token_emit        <= issue_flush | issue_timeout | emit_beat | late_write;
      token_store_beat  <= issue_data & last_data & run_hold_beat;
      token_store_carry <= issue_data & last_data & run_hold & ~run_hold_beat;
    end
  end

  // BURST REQUESTS
  // An entry written out is a burst of one beat. The bursts of a PDU carry its connection;
  // the first marks the grant's first byte and the last of a grant's last PDU closes it.
  // The last token of a late eviction opens no burst of the PDU, so the entry's fields can
  // be selected in that slot without the issue condition.
  logic entry_out;

  assign entry_out     = issue_flush | issue_timeout | late_slot;
  assign aw_valid      = issue_flush | issue_timeout | open_burst | late_write;
  assign aw_beat       = entry_out ? beat_view[flush_entry] : run_beat;
  assign aw_length     = entry_out ? 4'd0 : 4'(burst_length - 5'd1);
  assign burst_push    = aw_valid | (complete_now & phantom);
  assign burst_conn    = (issue_flush | issue_timeout) ? conn_view[flush_entry]
                       : late_slot ? run_flush_conn : run_conn;
  assign burst_first   = entry_out ? first_view[flush_entry]
                       : (~phantom & run_first_beat & run_first_burst) | (phantom & run_first);
  assign burst_close   = ~entry_out
                       & (phantom | (run_grant_last & (run_emit == {9'd0, burst_length})));
  assign burst_phantom = complete_now & phantom;

endmodule
