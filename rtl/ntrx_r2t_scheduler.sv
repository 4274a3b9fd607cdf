// Command table, free TTAG lists, grant sizing, buffer waits, records and the R2T port.
module ntrx_r2t_scheduler
  import ntrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run_init,
  output logic                  threading,
  input  logic                  ports_open,
  input  logic                  scan_en,
  input  logic [BIST_W-1:0]     bist_ctrl,
  output logic [1:0]            bist_error,
  input  logic [5:0]            cfg_max_r2tl,

  // WRITE COMMANDS FROM THE CAPSULE HANDLER
  input  logic                  wreq_valid,
  output logic                  wreq_ready,
  input  logic [7:0]            wreq_conn,
  input  logic [15:0]           wreq_cccid,
  input  logic [17:0]           wreq_length,

  // REQUESTS TO THE GRANT PIPELINE
  output logic                  sreq_valid,
  input  logic                  sreq_ready,
  output logic [2:0]            sreq_type,
  output logic [7:0]            sreq_conn,
  output logic [33:0]           sreq_arg,
  output logic                  sreq_pass,
  output logic                  sched_room,
  output logic                  sched_room_pass,
  output logic                  pass_room,
  output logic                  pass_room_two,
  output logic                  sched_room_write,
  output logic                  sched_room_two,
  output logic                  clear_valid,
  input  logic                  clear_ready,
  output logic [7:0]            clear_conn,
  output logic                  clear_room,
  input  logic [2:0]            busy_stages,
  input  logic [2:0]            writes_ahead,
  input  logic [1:0]            skid_passes,
  input  logic [1:0]            skid_count,
  input  logic [3:0]            pending_writes,

  // BUDGET RETURNS CARRIED BY LOOKUPS
  input  logic                  carry_lookup,
  input  logic [7:0]            carry_conn,
  output logic [3:0]            carry_units,

  // COMMAND TABLE
  input  logic [1:0]            cmd_read,
  input  logic [1:0][7:0]       cmd_read_addr,
  output logic [1:0][63:0]      cmd_read_data,
  input  logic [2:0]            cmd_write,
  input  logic [2:0][8:0]       cmd_write_ttag,
  input  logic [2:0][63:0]      cmd_write_data,

  // FREE TTAGS
  output logic [1:0]            free_ready,
  output logic [1:0]            free_ready_two,   // still ready after one more take
  output logic [1:0][8:0]       free_count,
  output logic [1:0][8:0]       free_head,
  input  logic [1:0]            free_take,

  // GRANT DECISION
  input  logic                  grant_try,
  input  logic                  grant_ring,
  input  logic [17:0]           grant_r2to,
  input  logic [18:0]           grant_rem,
  input  logic [3:0]            grant_budget,
  output logic                  grant_issue,
  output logic                  grant_no_buffer,
  output logic [17:0]           grant_r2tl,
  output logic [17:0]           grant_last,
  output logic [3:0]            grant_units,
  output logic [8:0]            grant_slot,

  // RESULTS OF THE WRITE STAGE
  input  logic                  out_grant,
  input  logic                  out_term,
  input  logic [7:0]            out_conn,
  input  logic [15:0]           out_cccid,
  input  logic [15:0]           out_ttag,
  input  logic [17:0]           out_r2to,
  input  logic [17:0]           out_r2tl,
  input  logic [3:0]            out_code,
  input  logic                  out_closed_record,
  input  logic                  out_close_end,
  input  logic [1:0]            out_pass,
  input  logic                  out_wait,

  // RINGS
  input  logic [1:0][1:0]       head_valid,
  input  logic [1:0][1:0][7:0]  head_index,
  input  logic [1:0][1:0][17:0] head_length,
  input  logic [1:0][8:0]       posted_count,
  output logic [1:0]            head_take,
  output logic [8:0]            take_slot,
  output logic [17:0]           take_r2to,
  output logic [17:0]           take_r2tl,
  output logic                  release_valid,
  output logic [8:0]            release_slot,

  // GRANTS DONE BY THE PLACEMENT UNIT
  input  logic                  gdone_valid,
  output logic                  gdone_ready,
  input  logic [7:0]            gdone_conn,
  input  logic [8:0]            gdone_ttag,
  input  logic [15:0]           gdone_cccid,
  input  logic [8:0]            gdone_slot,
  input  logic [8:0]            gdone_bufid,
  input  logic [17:0]           gdone_bytes,
  input  logic [2:0]            gdone_status,
  input  logic                  gdone_cmd_last,
  input  logic                  gdone_close,

  // RECORD AND R2T PORTS
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [63:0]           cpl_data,
  output logic                  r2t_valid,
  input  logic                  r2t_ready,
  output logic [127:0]          r2t_data
);

  // REQUEST TYPES, AS THE TRACKER NUMBERS THEM
  localparam logic [2:0] REQ_RETURN = 3'd3;
  localparam logic [2:0] REQ_WRITE  = 3'd4;
  localparam logic [2:0] REQ_RETRY  = 3'd5;
  localparam logic [2:0] REQ_CLOSE  = 3'd7;
  localparam int         ARG_MARK   = 4;

  localparam logic [1:0] PASS_MARK  = 2'd3;

  // A free entry holds only its link, in the same bits as a listed one. Entry write 2 of the
  // pipeline is a link write, which sets only these bits.
  localparam int E_LINK = 34;

  localparam int BUFFER_DEPTH = 11;
  localparam int PASS_DEPTH   = 6;
  localparam int RETURN_DEPTH = 16;
  localparam int RECORD_DEPTH = 4;
  localparam int R2T_DEPTH    = 6;
  localparam int R2T_WIDTH    = 81;

  // ================================================================
  // COMMAND TABLE
  // Reads of the grant pipeline come first. Writes wait in a buffer shared by both banks for
  // a cycle without a read of their bank, and reads see the buffer. A write replaces any
  // older one of the same entry, so an entry is buffered at most once and the buffer drains
  // in any order. A link write sets only the link: it joins the entry's buffered write if
  // there is one, and otherwise waits in a place of its own, which reads merge with the
  // macro's entry. Such a place drains in three steps: a read of the entry in a cycle free
  // for a drain, the merged entry into a fill register of the bank, and its write in the
  // next cycle free for a drain. A newer write of the entry drops the fill.
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  logic [BUFFER_DEPTH-1:0]       buffer_valid;
  logic [BUFFER_DEPTH-1:0][8:0]  buffer_ttag;
  logic [BUFFER_DEPTH-1:0][63:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]       buffer_link;   // the place holds a link write only
  logic [1:0][BUFFER_DEPTH-1:0]  drain_pick;
  logic [1:0][BUFFER_DEPTH-1:0]  drain_place;   // the place that a drain writes
  logic [1:0]       drain_link;                 // the pick is a link write
  logic [1:0]       fill_read;                  // a link write's entry is read
  logic [1:0]       fill_wait;                  // and is on the macro output
  logic [1:0]       fill_held;                  // the merged entry waits to be written
  logic [1:0][BUFFER_DEPTH-1:0] fill_place;
  logic [1:0][7:0]  fill_addr;
  logic [1:0][8:0]  fill_link;
  logic [1:0][63:0] fill_data;
  logic [1:0]       drain_ready;
  logic [1:0][8:0]  drain_ttag;
  logic [1:0][63:0] drain_data;
  logic [1:0]       buffer_drain;
  logic [4:0]       buffer_count;
  logic [1:0]       drained;          // drains that buffer_count still holds

  logic [1:0][7:0]  read_was_addr;
  logic [1:0][63:0] read_seen;

  // FREE TTAG LISTS
  // One list a bank, threaded through the free entries, with its first three entries in
  // flops. A write takes the first and a freed TTAG is pushed in front of it. The third is
  // read back after each take, so a write every four cycles never waits for the read.
  logic             init_active;
  logic [7:0]       init_address;
  logic [1:0][7:0]  free_top;
  logic [1:0][7:0]  free_second;
  logic [1:0][7:0]  free_third;
  logic [1:0]       second_known;
  logic [1:0]       third_known;
  logic [1:0][8:0]  free_size;
  logic [1:0]       refill_go;
  logic [1:0]       refill_pending;
  logic [1:0][7:0]  refill_addr;
  logic             push;
  logic [8:0]       push_ttag;
  logic [2:0]       record_count;
  logic [4:0]       record_load;      // records queued or on their way without waiting
  logic             record_push;
  logic             record_frees;     // the record on cpl_ is the last of its write

  // ================================================================
  // INITIALIZATION
  // Both banks thread their list in 256 cycles, entry a linking to a + 1 of the same bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b0;
      init_address <= 8'd0;
    end else if (run_init) begin
      init_active  <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign threading = init_active;

  // CLOSE WALK
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,     // read the entry's link
    WALK_DATA,     // entry on the macro output: record, free and read the next
    WALK_END,      // the same from the entry kept, after a wait for room
    WALK_CLEAR     // offer the clear
  } walk_state_t;

  walk_state_t walk_state;
  logic [7:0]  walk_conn;
  logic [8:0]  walk_ttag;
  logic [8:0]  walk_tail;
  logic        walk_cut;
  logic [8:0]  walk_bufid;
  logic [15:0] walk_cccid;
  logic [8:0]  walk_link;
  logic [15:0] entry_cccid;
  logic [8:0]  entry_link;
  logic [8:0]  walk_next;
  logic        walk_last;
  logic        walk_room;
  logic        walk_emit;
  logic [1:0]  walk_wants;
  logic [7:0]  walk_address;
  logic        walk_read;
  logic        close_take;
  logic        clear_taken;
  logic [2:0]  clears_out;      // clears taken, their close records not yet pushed

  // ================================================================
  // MACRO PORTS
  // The first place holding a write of the bank is picked from flops, so the late read
  // decision of the pipeline reaches only the macro enables and the valid flags.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_pick[b] = '0;
      drain_ttag[b] = '0;
      drain_data[b] = '0;
      drain_link[b] = 1'b0;
      for (int i = BUFFER_DEPTH - 1; i >= 0; i--) begin
        if (buffer_valid[i] && buffer_ttag[i][0] == 1'(b)) begin
          drain_pick[b] = '0;
          drain_pick[b][i] = 1'b1;
        end
      end
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (drain_pick[b][i]) begin
          drain_ttag[b] = drain_ttag[b] | buffer_ttag[i];
          drain_data[b] = drain_data[b] | buffer_data[i];
          drain_link[b] = drain_link[b] | buffer_link[i];
        end
      end
      // While a fill is under way the bank drains nothing else.
      drain_ready[b] = |drain_pick[b] & !fill_wait[b];
      drain_place[b] = fill_held[b] ? fill_place[b] : drain_pick[b];
    end
  end

  always_comb begin
    ram_ce       = 2'b00;
    ram_we       = 2'b00;
    ram_addr     = '0;
    ram_wdata    = '0;
    buffer_drain = 2'b00;
    refill_go    = 2'b00;
    fill_read    = 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (init_active) begin
        ram_ce[b]    = 1'b1;
        ram_we[b]    = 1'b1;
        ram_addr[b]  = init_address;
      end else if (cmd_read[b]) begin
        ram_ce[b]   = 1'b1;
        ram_addr[b] = cmd_read_addr[b];
      end else if (walk_wants[b]) begin
        ram_ce[b]   = 1'b1;
        ram_addr[b] = walk_address;
      end else if (!refill_pending[b] && (!second_known[b] && free_size[b] >= 9'd2
                                          || second_known[b] && !third_known[b] && free_size[b] >= 9'd3)) begin
        ram_ce[b]    = 1'b1;
        ram_addr[b]  = second_known[b] ? free_second[b] : free_top[b];
        refill_go[b] = 1'b1;
      end else if (fill_held[b]) begin
        ram_ce[b]       = 1'b1;
        ram_we[b]       = 1'b1;
        ram_addr[b]     = fill_addr[b];
        buffer_drain[b] = 1'b1;
      end else if (drain_ready[b]) begin
        ram_ce[b]       = 1'b1;
        ram_we[b]       = !drain_link[b];
        ram_addr[b]     = drain_ttag[b][8:1];
        buffer_drain[b] = !drain_link[b];
        fill_read[b]    = drain_link[b];
      end
      // Write data matters only with a write, so it does not wait for the read decision.
      ram_wdata[b] = fill_held[b] ? fill_data[b] : drain_data[b];
      if (init_active) begin
        ram_wdata[b] = '0;
        ram_wdata[b][E_LINK +: 9] = {init_address + 8'd1, 1'(b)};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_command
    ntrx_sram_256x64 u_ram (
      .clk        (clk),
      .ce         (ram_ce[m]),
      .we         (ram_we[m]),
      .addr       (ram_addr[m]),
      .wdata      (ram_wdata[m]),
      .rdata      (ram_rdata[m]),
      .bist_ctrl  (bist_ctrl),
      .bist_error (bist_error[m])
    );
  end

  // READ DATA WITH BUFFERED WRITES APPLIED
  always_ff @(posedge clk) begin
    read_was_addr <= ram_addr;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic             hit;
      logic             hit_link;
      logic [63:0]      hit_data;
      hit      = 1'b0;
      hit_link = 1'b0;
      hit_data = '0;
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_valid[i] && buffer_ttag[i] == {read_was_addr[b], 1'(b)}) begin
          hit      = 1'b1;
          hit_link = hit_link | buffer_link[i];
          hit_data = hit_data | buffer_data[i];
        end
      end
      read_seen[b] = hit && !hit_link ? hit_data : ram_rdata[b];
      if (hit_link) begin
        read_seen[b][E_LINK +: 9] = hit_data[E_LINK +: 9];
      end
    end
  end

  // FILL OF A LINK WRITE
  // The read is dropped when a newer write of the entry joins, and so is the merged entry.
  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      fill_wait <= 2'b00;
      fill_held <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fill_wait[b] <= fill_read[b] & !(|(drain_pick[b] & replaced));
        fill_held[b] <= fill_wait[b] & !(|(fill_place[b] & replaced))
                        | fill_held[b] & !buffer_drain[b] & !(|(fill_place[b] & replaced));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_read[b]) begin
        fill_place[b] <= drain_pick[b];
        fill_addr[b]  <= drain_ttag[b][8:1];
        fill_link[b]  <= drain_data[b][E_LINK +: 9];
      end
      if (fill_wait[b]) begin
        fill_data[b]              <= ram_rdata[b];
        fill_data[b][E_LINK +: 9] <= fill_link[b];
      end
    end
  end

  assign cmd_read_data = read_seen;

  // A freed TTAG links to the head, or to the entry after it when the head is taken meanwhile.
  function automatic logic [8:0] push_link(input logic bank);
    return bank ? {free_take[1] ? free_second[1] : free_top[1], 1'b1}
                : {free_take[0] ? free_second[0] : free_top[0], 1'b0};
  endfunction

  // WRITE BUFFER
  // Up to four writes a cycle join, three from the pipeline and one freed TTAG, newest last.
  // Each takes the next free place, and a later write of the same entry cancels the earlier.
  logic [3:0]       joining;
  logic [3:0][8:0]  join_ttag;
  logic [3:0][63:0] join_data;
  logic [3:0]       join_link;
  logic [3:0]       join_kept;
  logic [3:0][BUFFER_DEPTH-1:0] join_place;
  logic [BUFFER_DEPTH-1:0]      replaced;

  always_comb begin
    joining      = {push, cmd_write};
    join_ttag[0] = cmd_write_ttag[0];
    join_ttag[1] = cmd_write_ttag[1];
    join_ttag[2] = cmd_write_ttag[2];
    join_ttag[3] = push_ttag;
    join_data[0] = cmd_write_data[0];
    join_data[1] = cmd_write_data[1];
    join_data[2] = cmd_write_data[2];
    join_data[3] = '0;
    join_data[3][E_LINK +: 9] = push_link(push_ttag[0]);
    // A link write takes the entry's buffered write with the new link.
    join_link    = 4'b0100;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_valid[i] && buffer_ttag[i] == join_ttag[2]) begin
        join_link[2] = buffer_link[i];
        join_data[2] = buffer_data[i];
      end
    end
    join_data[2][E_LINK +: 9] = cmd_write_data[2][E_LINK +: 9];
  end

  always_comb begin
    logic [BUFFER_DEPTH-1:0] taken_places;
    replaced     = '0;
    taken_places = buffer_valid;
    for (int j = 0; j < 4; j++) begin
      join_kept[j] = joining[j];
      for (int k = j + 1; k < 4; k++) begin
        if (joining[k] && join_ttag[k] == join_ttag[j]) begin
          join_kept[j] = 1'b0;
        end
      end
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (joining[j] && buffer_valid[i] && buffer_ttag[i] == join_ttag[j]) begin
          replaced[i] = 1'b1;
        end
      end
      join_place[j] = '0;
      for (int i = BUFFER_DEPTH - 1; i >= 0; i--) begin
        if (!taken_places[i]) begin
          join_place[j] = '0;
          join_place[j][i] = join_kept[j];
        end
      end
      taken_places = taken_places | join_place[j];
    end
  end

  always_ff @(posedge clk) begin
    logic [BUFFER_DEPTH-1:0] leaving;
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_count <= 5'd0;
    end else begin
      leaving = replaced | ({BUFFER_DEPTH{buffer_drain[0]}} & drain_place[0])
                | ({BUFFER_DEPTH{buffer_drain[1]}} & drain_place[1]);
      buffer_valid <= buffer_valid & ~leaving | join_place[0] | join_place[1] | join_place[2] | join_place[3];
      // A queued record keeps the place of its push until the push joins. Drains and records
      // leaving count a cycle late, which keeps the macro read decision and cpl_ready off the
      // count. The load takes the drains off from flops of their own, and a record leaving
      // leaves the count high by one for a cycle, which only makes the room checks stricter.
      buffer_count <= 5'($countones(buffer_valid & ~replaced)) + 5'($countones(join_kept)) + 5'(record_count)
                      + 5'(record_push);
    end
  end

  // Drains of the last cycle that the count still holds. A place that was replaced in the
  // cycle of its drain is already left out of the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 2'b00;
    end else begin
      drained[0] <= buffer_drain[0] & |(drain_place[0] & ~replaced);
      drained[1] <= buffer_drain[1] & |(drain_place[1] & ~replaced);
    end
  end

  // Places are written through clock gates, from the one write that takes each.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_place
    logic        place_clk;
    logic [8:0]  place_ttag;
    logic [63:0] place_data;
    logic        place_link;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (join_place[0][i] | join_place[1][i] | join_place[2][i] | join_place[3][i]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (join_place[0][i]) begin
        place_ttag <= join_ttag[0];
        place_data <= join_data[0];
        place_link <= join_link[0];
      end else if (join_place[1][i]) begin
        place_ttag <= join_ttag[1];
        place_data <= join_data[1];
        place_link <= join_link[1];
      end else if (join_place[2][i]) begin
        place_ttag <= join_ttag[2];
        place_data <= join_data[2];
        place_link <= join_link[2];
      end else begin
        place_ttag <= join_ttag[3];
        place_data <= join_data[3];
        place_link <= join_link[3];
      end
    end

    assign buffer_ttag[i] = place_ttag;
    assign buffer_data[i] = place_data;
    assign buffer_link[i] = place_link;
  end

  // ================================================================
  // FREE TTAG LISTS
  // A TTAG is taken in the grant pipeline's stage D and pushed back in the cycle after the
  // final record of its write has been taken on cpl_. When both meet, the freed TTAG becomes
  // the head and links to the entry after the taken one.
  logic [1:0] bank_push;
  logic [7:0] push_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= cpl_valid & cpl_ready & record_frees;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_ready) begin
      push_ttag <= cpl_data[16:8];
    end
  end

  assign bank_push = {2{push}} & {push_ttag[0], !push_ttag[0]};
  assign push_addr = push_ttag[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_free
    logic       refill_second;
    logic       refill_third;
    logic [7:0] refill_link;

    // A refill is kept only if the entry it was read for still holds its place.
    assign refill_link   = read_seen[b][E_LINK + 1 +: 8];
    assign refill_second = refill_pending[b] & !second_known[b] & refill_addr[b] == free_top[b]
                           & !bank_push[b] & !free_take[b];
    assign refill_third  = refill_pending[b] & second_known[b] & !third_known[b] & refill_addr[b] == free_second[b]
                           & !bank_push[b] & !free_take[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_size[b]      <= 9'd0;
        second_known[b]   <= 1'b0;
        third_known[b]    <= 1'b0;
        refill_pending[b] <= 1'b0;
      end else if (init_active) begin
        free_size[b]      <= 9'd256;
        second_known[b]   <= 1'b1;
        third_known[b]    <= 1'b1;
        refill_pending[b] <= 1'b0;
      end else begin
        free_size[b]      <= free_size[b] + 9'(bank_push[b]) - 9'(free_take[b]);
        refill_pending[b] <= refill_go[b];
        if (bank_push[b] && !free_take[b]) begin
          second_known[b] <= free_size[b] != 9'd0;
          third_known[b]  <= second_known[b];
        end else if (free_take[b] && !bank_push[b]) begin
          second_known[b] <= third_known[b];
          third_known[b]  <= 1'b0;
        end else if (refill_second) begin
          second_known[b] <= 1'b1;
        end else if (refill_third) begin
          third_known[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (init_active) begin
        free_top[b]    <= 8'd0;
        free_second[b] <= 8'd1;
        free_third[b]  <= 8'd2;
      end else if (bank_push[b] && free_take[b]) begin
        free_top[b] <= push_addr;
      end else if (bank_push[b]) begin
        free_top[b]    <= push_addr;
        free_second[b] <= free_top[b];
        free_third[b]  <= free_second[b];
      end else if (free_take[b]) begin
        free_top[b]    <= free_second[b];
        free_second[b] <= free_third[b];
      end else if (refill_second) begin
        free_second[b] <= refill_link;
      end else if (refill_third) begin
        free_third[b] <= refill_link;
      end
      if (refill_go[b]) begin
        refill_addr[b] <= second_known[b] ? free_second[b] : free_top[b];
      end
    end

    assign free_head[b]  = {free_top[b], 1'(b)};
    assign free_count[b] = free_size[b];
    assign free_ready[b] = second_known[b] | free_size[b] <= 9'd1;
    assign free_ready_two[b] = third_known[b] | free_size[b] <= 9'd2;
  end

  // ================================================================
  // GRANT SIZE
  // R2TL is the least of the bytes left, the buffer, the budget left and MAX_R2TL. The ring
  // head taken one cycle earlier is still in the ring's queue, so the buffer behind it is used.
  logic [1:0]  taken;
  logic        ring;
  logic        buffer_ok;
  logic [7:0]  buffer_index;
  logic [18:0] buffer_bytes;
  logic [18:0] budget_bytes;
  logic [18:0] max_bytes;
  logic [18:0] size;

  assign ring         = grant_ring;
  assign buffer_ok    = taken[ring] ? head_valid[ring][1] : head_valid[ring][0];
  assign buffer_index = taken[ring] ? head_index[ring][1] : head_index[ring][0];
  assign buffer_bytes = taken[ring] ? {head_length[ring][1] == 18'd0, head_length[ring][1]}
                                    : {head_length[ring][0] == 18'd0, head_length[ring][0]};
  assign budget_bytes = {1'b0, grant_budget, 14'd0};
  assign max_bytes    = {cfg_max_r2tl == 6'd0, cfg_max_r2tl, 12'd0};

  // Six compares in parallel, then one choice. The last offset and the units of each of the
  // four sizes are formed beside the compares, because the budget comes late from the checks.
  logic [18:0] before_start;
  logic [17:0] last_rem;
  logic [17:0] last_buffer;
  logic [17:0] last_budget;
  logic [17:0] last_max;

  assign before_start = {1'b0, grant_r2to} - 19'd1;
  assign last_rem     = 18'(before_start + grant_rem);
  assign last_buffer  = 18'(before_start + buffer_bytes);
  assign last_budget  = {before_start[17:14] + grant_budget, before_start[13:0]};
  assign last_max     = 18'(before_start + max_bytes);

  function automatic logic [3:0] units_of(input logic [17:0] bytes);
    return bytes[17:14] + 4'(bytes[13:0] != 14'd0);
  endfunction

  always_comb begin
    logic rem_buffer, rem_budget, rem_max, buffer_budget, buffer_max, budget_max;
    rem_buffer    = grant_rem <= buffer_bytes;
    rem_budget    = grant_rem <= budget_bytes;
    rem_max       = grant_rem <= max_bytes;
    buffer_budget = buffer_bytes <= budget_bytes;
    buffer_max    = buffer_bytes <= max_bytes;
    budget_max    = budget_bytes <= max_bytes;
    if (rem_buffer && rem_budget && rem_max) begin
      size        = grant_rem;
      grant_last  = last_rem;
      grant_units = units_of(grant_rem[17:0]);
    end else if (!rem_buffer && buffer_budget && buffer_max) begin
      size        = buffer_bytes;
      grant_last  = last_buffer;
      grant_units = units_of(buffer_bytes[17:0]);
    end else if (!rem_budget && !buffer_budget && budget_max) begin
      size        = budget_bytes;
      grant_last  = last_budget;
      grant_units = grant_budget;
    end else begin
      size        = max_bytes;
      grant_last  = last_max;
      grant_units = units_of(max_bytes[17:0]);
    end
  end

  assign grant_issue     = grant_try & grant_budget != 4'd0 & buffer_ok;
  assign grant_no_buffer = grant_try & grant_budget != 4'd0 & !buffer_ok;
  assign grant_r2tl      = size[17:0];
  assign grant_slot      = {ring, buffer_index};

  // The take is registered and pops the ring's queue one cycle later. The rings then write
  // the slot's word with the grant's R2TO and R2TL, which the write stage holds in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 2'b00;
    end else begin
      taken <= {2{grant_issue}} & {ring, !ring};
    end
  end

  always_ff @(posedge clk) begin
    take_slot <= grant_slot;
  end

  assign head_take = taken;
  assign take_r2to = out_r2to;
  assign take_r2tl = out_r2tl;

  // ================================================================
  // PASSES AND BUDGET RETURNS
  logic [9:0]                    pass_head;
  logic                          pass_valid;
  logic [2:0]                    pass_count;
  logic                          pass_push, pass_pop;
  logic [RETURN_DEPTH-1:0]       return_valid;
  logic [RETURN_DEPTH-1:0][7:0]  return_conn;
  logic [RETURN_DEPTH-1:0][3:0]  return_units;
  logic [RETURN_DEPTH-1:0]       return_aged;
  logic [RETURN_DEPTH-1:0]       return_old;
  logic [4:0]                    return_timer;
  logic [4:0]                    return_count;
  logic [RETURN_DEPTH-1:0]       return_carried;
  logic [RETURN_DEPTH-1:0]       return_sent;
  logic [RETURN_DEPTH-1:0]       return_join;
  logic [RETURN_DEPTH-1:0]       return_new;
  logic                          return_offer;
  logic [3:0]                    return_pick;
  logic [3:0]                    gdone_units;
  logic                          return_pop;
  logic                          return_push;
  assign pass_push = out_pass != 2'd0;

  ntrx_gated_queue #(
    .WIDTH (10),
    .DEPTH (PASS_DEPTH)
  ) u_pass_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .scan_en   (scan_en),
    .push      (pass_push),
    .push_data ({out_pass, out_conn}),
    .pop       (pass_pop),
    .valid     (pass_valid),
    .data      (pass_head),
    .count     (pass_count)
  );

  // Budget returns wait in a table. The next lookup of the connection carries the units with
  // it, so traffic costs no request of its own, and a return for a connection already waiting
  // adds to its entry. Entries older than 32 to 64 cycles, or all while the table is
  // three-quarters full, are sent as requests. The units of a connection never pass its
  // BUDGET, so the sum fits.
  assign gdone_units = gdone_bytes[17:14] + 4'(gdone_bytes[13:0] != 14'd0);

  // A lookup carries the first entry of its connection, but never the one offered as a
  // request in the same cycle.
  always_comb begin
    logic found;
    found          = 1'b0;
    carry_units    = 4'd0;
    return_carried = '0;
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (!found && carry_lookup && return_valid[i] && return_conn[i] == carry_conn
          && !(return_offer && return_pick == 4'(i))) begin
        carry_units       = return_units[i];
        return_carried[i] = 1'b1;
        found             = 1'b1;
      end
    end
  end

  // The entry to send is chosen a cycle ahead, so the request port works from flops. An
  // entry emptied meanwhile is not offered.
  logic       pick_found;
  logic [3:0] pick_next;
  logic       offer_ahead;

  always_comb begin
    pick_found = 1'b0;
    pick_next  = 4'd0;
    for (int i = RETURN_DEPTH - 1; i >= 0; i--) begin
      if (return_valid[i] && (return_old[i] || return_count >= 5'(RETURN_DEPTH * 3 / 4))) begin
        pick_found = 1'b1;
        pick_next  = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ahead <= 1'b0;
    end else begin
      offer_ahead <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    return_pick <= pick_next;
  end

  assign return_offer = offer_ahead & return_valid[return_pick];

  always_comb begin
    return_sent = '0;
    return_sent[return_pick] = return_pop;
  end

  // A return joins the first entry of its connection that is neither carried nor offered now,
  // else it takes the first free one. A connection can so hold two entries for a while.
  always_comb begin
    logic placed;
    return_join = '0;
    return_new  = '0;
    placed      = 1'b0;
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (!placed && return_push && return_valid[i] && return_conn[i] == gdone_conn && !return_carried[i]
          && !(return_offer && return_pick == 4'(i))) begin
        return_join[i] = 1'b1;
        placed         = 1'b1;
      end
    end
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (return_push && !placed && !return_valid[i]) begin
        return_new[i] = 1'b1;
        placed        = 1'b1;
      end
    end
  end

  assign return_push = gdone_valid & gdone_ready & !gdone_close;

  // A close drops the units of its connection still in the table. The clear writes in use to
  // 0 anyway, and a return already carried by a lookup or sent as a request enters ahead of it.
  logic [RETURN_DEPTH-1:0] return_dropped;

  always_comb begin
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      return_dropped[i] = close_take & return_valid[i] & return_conn[i] == gdone_conn
                          & !return_carried[i] & !return_sent[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_aged  <= '0;
      return_old   <= '0;
      return_timer <= 5'd0;
      return_count <= 5'd0;
    end else begin
      return_timer <= return_timer + 5'd1;
      return_valid <= (return_valid & ~return_carried & ~return_sent & ~return_dropped) | return_new;
      return_count <= return_count + 5'(|return_new) - 5'(|return_carried) - 5'(return_pop)
                      - 5'($countones(return_dropped));
      if (return_timer == 5'd31) begin
        return_old  <= return_aged & return_valid & ~return_new;
        return_aged <= return_valid & ~return_new;
      end else begin
        return_old  <= return_old & ~return_new;
        return_aged <= return_aged & ~return_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (return_new[i]) begin
        return_conn[i]  <= gdone_conn;
        return_units[i] <= gdone_units;
      end else if (return_join[i]) begin
        return_units[i] <= return_units[i] + gdone_units;
      end
    end
  end

  // ================================================================
  // BUFFER WAITS
  // A connection that found its ring empty sets its bit. Each ring scans its 128 bits in
  // groups of 16 from a rotating position and offers one connection while it has more posted
  // buffers than retries on their way through the pipeline.
  logic [1:0][127:0] wait_map;
  logic [1:0][6:0]   wait_position;
  logic [1:0]        wake_valid;
  logic [1:0][6:0]   wake_index;
  logic [1:0][4:0]   wake_age;
  logic [1:0]        wake_offer;
  logic [1:0]        wake_room;
  logic [1:0]        wake_taken;

  for (genvar r = 0; r < 2; r++) begin : g_wait
    logic [15:0] group_bits;
    logic [15:0] ahead;
    logic        found;
    logic [3:0]  found_bit;
    logic [2:0]  in_flight;

    assign group_bits = wait_map[r][16*wait_position[r][6:4] +: 16];
    assign ahead      = group_bits & ~((16'd1 << wait_position[r][3:0]) - 16'd1);

    always_comb begin
      found     = 1'b0;
      found_bit = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (ahead[i]) begin
          found     = 1'b1;
          found_bit = 4'(i);
        end
      end
    end

    // The buffer count is compared a cycle early against the retries that will be on their
    // way then, the one taken now included. Counting a retry that may not be taken would leave
    // a lone buffer with no wake-up at all.
    assign in_flight     = 3'(wake_age[r][0]) + 3'(wake_age[r][1]) + 3'(wake_age[r][2]) + 3'(wake_taken[r]);
    assign wake_offer[r] = wake_valid[r] & wake_room[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wake_room[r] <= 1'b0;
      end else begin
        wake_room[r] <= posted_count[r] > 9'(in_flight);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_map[r]      <= '0;
        wait_position[r] <= 7'd0;
        wake_valid[r]    <= 1'b0;
        wake_age[r]      <= 5'd0;
      end else begin
        wake_age[r] <= {wake_age[r][3:0], wake_taken[r]};
        if (!wake_valid[r] || wake_taken[r]) begin
          wake_valid[r] <= 1'b0;
          if (found) begin
            wake_valid[r] <= 1'b1;
            wait_map[r][{wait_position[r][6:4], found_bit}] <= 1'b0;
            wait_position[r] <= {wait_position[r][6:4], found_bit} + 7'd1;
          end else begin
            wait_position[r] <= {wait_position[r][6:4] + 3'd1, 4'd0};
          end
        end
        if (out_wait && out_conn[0] == 1'(r)) begin
          wait_map[r][out_conn[7:1]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if ((!wake_valid[r] || wake_taken[r]) && found) begin
        wake_index[r] <= {wait_position[r][6:4], found_bit};
      end
    end
  end

  // ================================================================
  // ROOM IN THE QUEUES
  // Every request in the pipeline may still add a descriptor and a pass. The hold flag leaves
  // room for one more request, because the hold acts a cycle late.
  // A pass that waits in the request skid has left the pass queue but may come back to it, so
  // it keeps its place in the count. A pass enters the pipeline whatever the pass queue holds,
  // since it takes back only its own place, and the tracker lets it go ahead of an older
  // request that is not a pass. Any other request enters the skid only while the passes
  // queued and every request in the skid and the stages leave a place (pass_room), and the
  // hold counts the skid as well. So the skid never fills with requests that wait for a pass
  // queue that can only drain through the skid, even while close markers come round as
  // passes behind a full verdict queue (review case S3; the Murphi model grant_room).
  // Entry writes are bounded without counting on drains, since lookups can read a bank every
  // cycle. The load is the buffer plus every write still to come from the pipeline, and a
  // place for each queued record, which its push takes once the record has left.
  // Requests and grants done are taken up to a load of eight, a new write (three entries) up
  // to six, and lookups are held from ten. One lookup and one request with a record can join
  // past those marks before the hold acts, which reaches exactly the eleven places.
  logic [2:0] r2t_count;
  logic [4:0] r2t_ahead;
  logic [4:0] pass_ahead;
  logic [4:0] pass_load;
  logic [4:0] write_load;
  logic       buffers_quiet;
  logic       buffers_low;
  logic       buffers_open;

  assign r2t_ahead  = 5'(r2t_count) + 5'(busy_stages);
  assign pass_ahead = 5'(pass_count) + 5'(busy_stages) + 5'(skid_passes);
  assign pass_load  = 5'(pass_count) + 5'(busy_stages) + 5'(skid_count);
  assign write_load = 5'(buffer_count) - 5'(drained[0]) - 5'(drained[1]) + 5'(pending_writes);

  assign buffers_quiet  = write_load <= 5'(BUFFER_DEPTH - 5);
  assign buffers_low    = write_load <= 5'(BUFFER_DEPTH - 3);
  assign buffers_open   = write_load <= 5'(BUFFER_DEPTH - 2);
  assign sched_room     = !init_active & r2t_ahead < 5'(R2T_DEPTH) & pass_ahead < 5'(PASS_DEPTH)
                          & buffers_low & record_count <= 3'(RECORD_DEPTH - 2);
  assign sched_room_pass  = !init_active & r2t_ahead < 5'(R2T_DEPTH)
                            & buffers_low & record_count <= 3'(RECORD_DEPTH - 2);
  assign sched_room_write = sched_room & buffers_quiet & record_load <= 5'(RECORD_DEPTH - 2);
  assign clear_room = record_load <= 5'(RECORD_DEPTH - 2);
  assign pass_room      = pass_load < 5'(PASS_DEPTH);
  assign pass_room_two  = pass_load + 5'd1 < 5'(PASS_DEPTH);
  assign sched_room_two = !init_active & r2t_ahead + 5'd1 < 5'(R2T_DEPTH) & pass_load + 5'd1 < 5'(PASS_DEPTH)
                          & buffers_open;

  // ================================================================
  // REQUEST CHOICE
  // Passes come first, then budget returns, wakes and new writes. A close's clear goes to the pipeline on its own port.
  logic wake_ring;

  assign wake_ring = wake_offer[0] ? 1'b0 : 1'b1;

  always_comb begin
    sreq_valid = 1'b1;
    sreq_pass  = pass_valid;
    sreq_type  = REQ_RETRY;
    sreq_conn  = pass_head[7:0];
    sreq_arg   = '0;
    pass_pop   = 1'b0;
    return_pop = 1'b0;
    wake_taken = 2'b00;
    wreq_ready = 1'b0;
    if (pass_valid) begin
      if (pass_head[9:8] == PASS_MARK) begin
        sreq_type = REQ_CLOSE;
        sreq_arg  = 34'd1 << ARG_MARK;
      end
      pass_pop  = sreq_ready;
    end else if (return_offer) begin
      sreq_type  = REQ_RETURN;
      sreq_conn  = return_conn[return_pick];
      sreq_arg   = {30'd0, return_units[return_pick]};
      return_pop = sreq_ready;
    end else if (|wake_offer) begin
      sreq_type  = REQ_RETRY;
      sreq_conn  = {wake_index[wake_ring], wake_ring};
      sreq_arg   = '0;
      wake_taken[wake_ring] = sreq_ready;
    end else if (wreq_valid) begin
      sreq_type  = REQ_WRITE;
      sreq_conn  = wreq_conn;
      sreq_arg   = {wreq_length, wreq_cccid};
      wreq_ready = sreq_ready;
    end else begin
      sreq_valid = 1'b0;
    end
  end

  // ================================================================
  // RECORDS
  // A write on a closed connection and a clear push their records from W and cannot wait. The
  // load counts the queued records, the clears on their way and every write in stages B to W.
  // A write or clear enters stage A and a grant done is taken only at a load of two or less,
  // a walk record only at one or less. At most one request and one push join in a cycle, so the
  // load, and with it the queue, never passes four. A close's walk takes the grants done.
  logic        cpl_queued;
  logic        r2t_queued;
  logic [63:0] record_new;

  assign record_load = 5'(record_count) + 5'(clears_out) + 5'(writes_ahead);
  assign gdone_ready = ports_open & !out_closed_record & !out_close_end
                       & record_load <= 5'(RECORD_DEPTH - 2)
                       & return_count < 5'(RETURN_DEPTH) & buffers_low & walk_state == WALK_IDLE;

  always_comb begin
    record_push = out_closed_record | out_close_end | walk_emit | gdone_valid & gdone_ready & !gdone_close;
    record_new  = {gdone_cccid, gdone_bytes, gdone_bufid, gdone_cmd_last, gdone_status, gdone_ttag, gdone_conn};
    if (out_closed_record) begin
      record_new = {out_cccid, 18'd0, 9'd0, 1'b1, REC_CLOSED, out_ttag[8:0], out_conn};
    end else if (out_close_end) begin
      record_new = {16'd0, 18'd0, 9'd0, 1'b1, REC_CLOSE_END, 9'd0, out_conn};
    end else if (walk_emit) begin
      record_new = {entry_cccid, 18'd0, walk_cut ? walk_bufid : 9'd0, 1'b1, REC_CLOSED, walk_ttag, walk_conn};
    end
  end

  ntrx_gated_queue #(
    .WIDTH (64),
    .DEPTH (RECORD_DEPTH)
  ) u_record_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!ports_open),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_new),
    .pop       (cpl_ready),
    .valid     (cpl_queued),
    .data      (cpl_data),
    .count     (record_count)
  );

  assign cpl_valid = cpl_queued & ports_open;
  assign r2t_valid = r2t_queued & ports_open;

  assign record_frees = cpl_data[20] & cpl_data[19:17] != REC_CLOSE_END;

  // A grant's slot goes back to its ring with the record, a cut grant's with its marker.
  assign release_valid = gdone_valid & gdone_ready & (!gdone_close | gdone_cmd_last);
  assign release_slot  = gdone_slot;

  // ================================================================
  // CLOSE WALK
  // The marker arrives as a grant done once every earlier burst of its connection has its
  // response, with the first write to end, the list tail in the CCCID field (bit 9 set while a
  // list is left) and, for a cut grant, the slot and buffer ID. Each write of the list is read
  // for its link before its TTAG goes back on its free list, and gets a record of status 2.
  // Reads come after the pipeline's and before the free-list refills.
  assign close_take  = gdone_valid & gdone_ready & gdone_close;
  assign clear_valid = walk_state == WALK_CLEAR;
  assign clear_conn  = walk_conn;
  assign clear_taken = clear_valid & clear_ready;
  assign entry_cccid = walk_state == WALK_DATA ? read_seen[walk_ttag[0]][15:0] : walk_cccid;
  assign entry_link  = walk_state == WALK_DATA ? read_seen[walk_ttag[0]][E_LINK +: 9] : walk_link;
  assign walk_next   = entry_link;
  assign walk_last   = walk_ttag == walk_tail;
  assign walk_room   = record_load <= 5'd1 & !out_closed_record & !out_close_end & buffers_low;
  assign walk_emit   = (walk_state == WALK_DATA || walk_state == WALK_END) & walk_room;

  // The next entry's read is issued with the record, straight from the link on the macro
  // output, so the walk ends one write a cycle while its bank is free.
  always_comb begin
    walk_wants   = 2'b00;
    walk_address = walk_ttag[8:1];
    if (walk_state == WALK_READ) begin
      walk_wants[walk_ttag[0]] = 1'b1;
    end else if (walk_emit && !walk_last) begin
      walk_wants[walk_next[0]] = 1'b1;
      walk_address             = walk_next[8:1];
    end
    walk_read = |(walk_wants & ~cmd_read);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (close_take) begin
            walk_state <= gdone_cccid[9] ? WALK_READ : WALK_CLEAR;
          end
        end
        WALK_READ: begin
          if (walk_read) begin
            walk_state <= WALK_DATA;
          end
        end
        WALK_DATA, WALK_END: begin
          if (walk_emit) begin
            walk_state <= walk_last ? WALK_CLEAR : walk_read ? WALK_DATA : WALK_READ;
          end else begin
            walk_state <= WALK_END;
          end
        end
        WALK_CLEAR: begin
          if (clear_taken) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // A clear pushes its close record from the write stage without waiting, so clears on their
  // way count as used record places. The next walk may start meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clears_out <= 3'd0;
    end else begin
      clears_out <= clears_out + 3'(clear_taken) - 3'(out_close_end);
    end
  end

  always_ff @(posedge clk) begin
    if (close_take) begin
      walk_conn  <= gdone_conn;
      walk_ttag  <= gdone_ttag;
      walk_tail  <= gdone_cccid[8:0];
      walk_cut   <= gdone_cmd_last;
      walk_bufid <= gdone_bufid;
    end
    if (walk_state == WALK_DATA) begin
      walk_cccid <= entry_cccid;
      walk_link  <= entry_link;
    end
    if (walk_emit) begin
      walk_ttag <= walk_next;
      walk_cut  <= 1'b0;
    end
  end

  // ================================================================
  // R2T DESCRIPTORS
  // The queue's entry 0 is the port's output register, loaded from the write stage.
  logic [R2T_WIDTH-1:0] r2t_new;
  logic [R2T_WIDTH-1:0] r2t_head;
  logic        r2t_push;

  assign r2t_push = out_grant | out_term;
  assign r2t_new  = {out_term, out_conn, out_cccid, out_term ? out_ttag : {7'd0, out_ttag[8:0]},
                     out_term ? 18'd0 : out_r2to, out_term ? 18'd0 : out_r2tl, out_term ? out_code : 4'd0};

  ntrx_gated_queue #(
    .WIDTH (R2T_WIDTH),
    .DEPTH (R2T_DEPTH)
  ) u_r2t_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!ports_open),
    .scan_en   (scan_en),
    .push      (r2t_push),
    .push_data (r2t_new),
    .pop       (r2t_ready),
    .valid     (r2t_queued),
    .data      (r2t_head),
    .count     (r2t_count)
  );

  // Kind, connection, CCCID, TTAG, R2TO, R2TL and status, zero-extended to their fields.
  assign r2t_data = {8'd0,
                     4'd0, r2t_head[3:0],
                     14'd0, r2t_head[21:4],
                     14'd0, r2t_head[39:22],
                     r2t_head[55:40],
                     r2t_head[71:56],
                     r2t_head[79:72],
                     7'd0, r2t_head[80]};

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
      // Every write that joins the buffer finds a place.
      assert (5'($countones(buffer_valid)) + 5'($countones(join_kept)) <= 5'(BUFFER_DEPTH));
      // A budget of 15 units caps every grant below 256 KB.
      if (grant_issue) begin
        assert (!size[18]);
      end
      // The rings take R2TO and R2TL from the write stage in the cycle of the take.
      if (|taken) begin
        assert (out_grant);
      end
    end
  end
`endif

endmodule
