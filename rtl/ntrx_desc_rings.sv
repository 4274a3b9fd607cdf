// Host-buffer rings: post port, slot pools, posted lists in order and the head buffers.
module ntrx_desc_rings
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ports_open,
  input  logic              scan_en,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic [1:0]        bist_error,

  // POST PORT
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,
  output logic [1:0]        desc_space,

  // RING HEADS TO THE SCHEDULER
  // Entry 0 is the oldest posted buffer of each ring and entry 1 the one behind it.
  output logic [1:0][1:0]       head_valid,
  output logic [1:0][1:0][7:0]  head_index,
  output logic [1:0][1:0][17:0] head_length,
  output logic [1:0][8:0]       posted_count,
  input  logic [1:0]            head_take,
  input  logic [8:0]            take_slot,
  input  logic [17:0]           take_r2to,
  input  logic [17:0]           take_r2tl,

  // SLOT RETURN AFTER THE RECORD
  input  logic              release_valid,
  input  logic [8:0]        release_slot,

  // PLACEMENT READS
  input  logic              slot_rd_valid,
  output logic              slot_rd_ready,
  input  logic [8:0]        slot_rd_slot,
  output logic              slot_rd_resp_valid,
  output logic [63:0]       slot_rd_addr,
  output logic [8:0]        slot_rd_bufid,
  output logic [17:0]       slot_rd_r2to,
  output logic [17:0]       slot_rd_r2tl
);

  // A slot is {ring, index}. Index bit 0 picks the macro and the rest with the ring form its
  // address, so consecutive slots of a ring alternate between the macros. A posted slot keeps
  // the index of the next posted slot of its ring, which is written with the descriptor. The
  // newest posted descriptor of a ring waits in flops until the next post tells its link.
  // Once a grant takes the slot, its word is written again with the grant's R2TL over the
  // length and R2TO over the link, which are dead by then.

  // SLOT WORD
  localparam int WORD_ADDRESS = 0;
  localparam int WORD_LENGTH  = 64;
  localparam int WORD_R2TL    = 64;
  localparam int WORD_BUFID   = 82;
  localparam int WORD_LINK    = 91;
  localparam int WORD_R2TO    = 91;

  // POST SKID
  logic [1:0]        skid_valid;
  logic [1:0][127:0] skid_data;
  logic              skid_push;
  logic              skid_pop;
  logic [1:0]        skid_valid_next;
  logic [1:0][127:0] skid_data_next;
  logic              head_ring;

  // FREE POOLS
  logic [1:0][255:0] free_map;
  logic [1:0][8:0]   free_count;
  logic [1:0]        reserve_valid;
  logic [1:0][7:0]   reserve_index;
  logic [1:0]        found;
  logic [1:0][7:0]   found_index;
  logic [1:0]        reserve_load;
  logic [1:0][8:0]   free_count_next;

  // POSTED LISTS
  logic [1:0]        tail_valid;
  logic [1:0][7:0]   tail_index;
  logic [1:0][63:0]  tail_address;
  logic [1:0][17:0]  tail_length;
  logic [1:0][8:0]   tail_bufid;
  logic [1:0][8:0]   unread_count;
  logic [1:0][7:0]   read_index;
  logic [1:0][7:0]   read_next;
  logic [1:0][8:0]   unread_left;
  logic [1:0]        read_pending;
  logic [1:0][7:0]   read_target;

  // HEAD QUEUES
  // A grant in the cycle of a take is sized from the second entry, and a read to refill the
  // queue is usable two cycles after the take. Two entries left such a grant without a buffer.
  localparam int QUEUE_DEPTH = 3;

  logic [1:0][QUEUE_DEPTH-1:0]       queue_valid;
  logic [1:0][QUEUE_DEPTH-1:0][7:0]  queue_index;
  logic [1:0][QUEUE_DEPTH-1:0][17:0] queue_length;
  logic [1:0][QUEUE_DEPTH-1:0][63:0] queue_address;
  logic [1:0][QUEUE_DEPTH-1:0][8:0]  queue_bufid;
  logic [1:0]            queue_room;
  logic [1:0]            queue_push;
  logic [1:0][7:0]       push_index;
  logic [1:0][17:0]      push_length;
  logic [1:0][63:0]      push_address;
  logic [1:0][8:0]       push_bufid;

  // GRANT REWRITE
  logic               rewrite_valid;
  logic               rewrite_macro;
  logic [7:0]         rewrite_address;
  logic [127:0]       rewrite_word;
  logic [1:0]         rewrite_busy;
  logic               take_ring;

  // MACRO PORTS
  logic [1:0]         ram_ce;
  logic [1:0]         ram_we;
  logic [1:0][7:0]    ram_addr;
  logic [1:0][127:0]  ram_wdata;
  logic [1:0][127:0]  ram_rdata;
  logic [1:0]         reader_busy;
  logic [1:0]         macro_busy;
  logic [1:0]         reader_wants;
  logic [1:0]         reader_moves_tail;
  logic [1:0]         reader_macro;
  logic [1:0]         reader_go;
  logic [1:0]         reader_reads;
  logic [1:0]         returned;
  logic [1:0]         post_wants;
  logic               post_writes;
  logic               post_macro;
  logic               post_go;
  logic               post_due;
  logic               post_late;
  logic               late_post_go;
  logic [1:0]         front_busy;
  logic               request_held;
  logic [8:0]         request_slot;
  logic               request_macro;
  logic               request_go;
  logic               response_pending;
  logic               response_macro;

  // FIRST FREE SLOT
  // Sixteen groups of sixteen, so the search is two short priority encoders.
  function automatic logic [8:0] first_free(input logic [255:0] map);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [15:0] bits;
    logic [3:0]  position;
    logic        any;
    any      = 1'b0;
    group    = 4'd0;
    position = 4'd0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map[16*g +: 16];
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
        any   = 1'b1;
      end
    end
    bits = map[16*group +: 16];
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        position = 4'(b);
      end
    end
    return {any, group, position};
  endfunction

  // POST SKID
  assign head_ring = skid_data[0][127];
  assign skid_push = desc_valid & desc_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    skid_data_next  = skid_data;
    if (skid_pop) begin
      skid_valid_next[0] = skid_valid[1];
      skid_data_next[0]  = skid_data[1];
      skid_valid_next[1] = 1'b0;
    end
    if (skid_push) begin
      if (!skid_valid_next[0]) begin
        skid_valid_next[0] = 1'b1;
        skid_data_next[0]  = desc_data;
      end else begin
        skid_valid_next[1] = 1'b1;
        skid_data_next[1]  = desc_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    skid_data <= skid_data_next;
  end

  // RESERVED SLOTS
  // Each ring keeps one free slot taken out of its map, so a post needs no search. The next
  // one is taken from the other macro where it can be, so that posts, head reads, rewrites and
  // placement reads of a ring alternate between the macros and rarely wait for each other.
  for (genvar r = 0; r < 2; r++) begin : g_pool
    logic       found_other;
    logic       found_same;
    logic [7:0] index_other;
    logic [7:0] index_same;
    logic       want_odd;

    assign want_odd = reserve_valid[r] & !reserve_index[r][0];
    assign {found_other, index_other} = first_free(free_map[r] & {128{want_odd, !want_odd}});
    assign {found_same, index_same}   = first_free(free_map[r] & {128{!want_odd, want_odd}});
    assign found[r]       = found_other | found_same;
    assign found_index[r] = found_other ? index_other : index_same;
    assign reserve_load[r] = found[r] & (!reserve_valid[r] | (post_go & head_ring == 1'(r)));

    always_comb begin
      free_count_next[r] = free_count[r];
      if (post_go && head_ring == 1'(r)) begin
        free_count_next[r] = free_count_next[r] - 9'd1;
      end
      if (release_valid && release_slot[8] == 1'(r)) begin
        free_count_next[r] = free_count_next[r] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[r]      <= '1;
        free_count[r]    <= 9'd256;
        reserve_valid[r] <= 1'b0;
      end else begin
        free_count[r] <= free_count_next[r];
        if (reserve_load[r]) begin
          free_map[r][found_index[r]] <= 1'b0;
        end
        if (release_valid && release_slot[8] == 1'(r)) begin
          free_map[r][release_slot[7:0]] <= 1'b1;
        end
        if (reserve_load[r]) begin
          reserve_valid[r] <= 1'b1;
        end else if (post_go && head_ring == 1'(r)) begin
          reserve_valid[r] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserve_load[r]) begin
        reserve_index[r] <= found_index[r];
      end
    end
  end

  // POST
  // The post writes the ring's previous newest descriptor with its link to the new slot.
  assign post_wants  = {2{skid_valid[0]}} & {head_ring, !head_ring} & reserve_valid;
  assign post_writes = tail_valid[head_ring];
  assign post_macro  = tail_index[head_ring][0];
  assign post_go     = |post_wants & (!post_writes | (post_late ? late_post_go : !macro_busy[post_macro]));
  assign skid_pop    = post_go;

  // POSTED LISTS AND HEAD QUEUES
  for (genvar r = 0; r < 2; r++) begin : g_list
    logic posting;
    logic [QUEUE_DEPTH-1:0]       queue_after_pop_valid;
    logic [QUEUE_DEPTH-1:0][7:0]  queue_after_pop_index;
    logic [QUEUE_DEPTH-1:0][17:0] queue_after_pop_length;
    logic [QUEUE_DEPTH-1:0]       push_place;

    assign posting = post_go & head_ring == 1'(r);

    // The next read follows the link the macro returns in the same cycle, so the posted list
    // is read at one slot a cycle. The tail moves to the queue in a cycle with no read
    // returning and no post to the same ring rewriting it.
    assign queue_room[r]        = 3'($countones(queue_valid[r])) - 3'(head_take[r]) + 3'(read_pending[r])
                                  < 3'(QUEUE_DEPTH);
    assign unread_left[r]       = unread_count[r] - 9'(read_pending[r]);
    assign read_next[r]         = read_pending[r] ? ram_rdata[read_target[r][0]][WORD_LINK +: 8] : read_index[r];
    assign reader_moves_tail[r] = unread_left[r] == 9'd1;
    assign reader_wants[r]      = queue_room[r] & unread_left[r] != 9'd0
                                  & !(reader_moves_tail[r] & (post_wants[r] | read_pending[r]));
    assign reader_macro[r]      = read_next[r][0];
    assign returned[r]          = read_pending[r];

    always_comb begin
      queue_push[r]   = 1'b0;
      push_index[r]   = read_target[r];
      push_length[r]  = ram_rdata[read_target[r][0]][WORD_LENGTH +: 18];
      push_address[r] = ram_rdata[read_target[r][0]][WORD_ADDRESS +: 64];
      push_bufid[r]   = ram_rdata[read_target[r][0]][WORD_BUFID +: 9];
      if (returned[r]) begin
        queue_push[r] = 1'b1;
      end else if (reader_go[r] && reader_moves_tail[r]) begin
        queue_push[r]   = 1'b1;
        push_index[r]   = tail_index[r];
        push_length[r]  = tail_length[r];
        push_address[r] = tail_address[r];
        push_bufid[r]   = tail_bufid[r];
      end
    end

    always_comb begin
      queue_after_pop_valid  = queue_valid[r];
      queue_after_pop_index  = queue_index[r];
      queue_after_pop_length = queue_length[r];
      if (head_take[r]) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_after_pop_valid[i]  = queue_valid[r][i + 1];
          queue_after_pop_index[i]  = queue_index[r][i + 1];
          queue_after_pop_length[i] = queue_length[r][i + 1];
        end
        queue_after_pop_valid[QUEUE_DEPTH - 1] = 1'b0;
      end
    end

    // Entries stay packed from entry 0, so a push goes to the first free one.
    always_comb begin
      push_place = '0;
      for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (!queue_after_pop_valid[i]) begin
          push_place    = '0;
          push_place[i] = queue_push[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[r] <= '0;
      end else begin
        queue_valid[r] <= queue_after_pop_valid | push_place;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_index[r][i]  <= push_place[i] ? push_index[r] : queue_after_pop_index[i];
        queue_length[r][i] <= push_place[i] ? push_length[r] : queue_after_pop_length[i];
      end
    end

    // Address and buffer ID go only to the rewrite, so each entry holds them behind a gate.
    logic [QUEUE_DEPTH-1:0][63:0] entry_address;
    logic [QUEUE_DEPTH-1:0][8:0]  entry_bufid;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic shift;

      if (i < QUEUE_DEPTH - 1) begin : g_shift
        assign shift = head_take[r];
      end else begin : g_last
        assign shift = 1'b0;
      end

      ntrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (shift | push_place[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [63:0] address;
      logic [8:0]  bufid;

      if (i < QUEUE_DEPTH - 1) begin : g_load
        always_ff @(posedge entry_clk) begin
          address <= push_place[i] ? push_address[r] : entry_address[i + 1];
          bufid   <= push_place[i] ? push_bufid[r] : entry_bufid[i + 1];
        end
      end else begin : g_load_last
        always_ff @(posedge entry_clk) begin
          address <= push_address[r];
          bufid   <= push_bufid[r];
        end
      end

      assign entry_address[i] = address;
      assign entry_bufid[i]   = bufid;
    end

    assign queue_address[r] = entry_address;
    assign queue_bufid[r]   = entry_bufid;

    // Unread descriptors: those in the macros and the newest one in flops.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread_count[r] <= 9'd0;
        tail_valid[r]   <= 1'b0;
        read_pending[r] <= 1'b0;
      end else begin
        unread_count[r] <= unread_count[r] + 9'(posting) - 9'(returned[r])
                           - 9'(reader_go[r] & reader_moves_tail[r]);
        if (posting) begin
          tail_valid[r] <= 1'b1;
        end else if (reader_go[r] && reader_moves_tail[r]) begin
          tail_valid[r] <= 1'b0;
        end
        read_pending[r] <= reader_go[r] & !reader_moves_tail[r];
      end
    end

    // The newest descriptor is wide and changes only with a post, so it sits behind a gate.
    logic        tail_clk;
    logic [7:0]  newest_index;
    logic [63:0] newest_address;
    logic [17:0] newest_length;
    logic [8:0]  newest_bufid;

    ntrx_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (posting),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      newest_index   <= reserve_index[r];
      newest_address <= skid_data[0][63:0];
      newest_length  <= skid_data[0][81:64];
      newest_bufid   <= skid_data[0][104:96];
    end

    assign tail_index[r]   = newest_index;
    assign tail_address[r] = newest_address;
    assign tail_length[r]  = newest_length;
    assign tail_bufid[r]   = newest_bufid;

    always_ff @(posedge clk) begin
      if (posting && unread_count[r] == 9'd0) begin
        read_index[r] <= reserve_index[r];
      end else if (returned[r]) begin
        read_index[r] <= ram_rdata[read_target[r][0]][WORD_LINK +: 8];
      end
      if (reader_go[r] && !reader_moves_tail[r]) begin
        read_target[r] <= read_next[r];
      end
    end

    assign head_valid[r]   = queue_valid[r][1:0];
    assign head_index[r]   = queue_index[r][1:0];
    assign head_length[r]  = queue_length[r][1:0];
    assign posted_count[r] = unread_count[r] + 9'($countones(queue_valid[r]));
  end

  // GRANT REWRITE
  // A take pops the head in its cycle, and the head's address and buffer ID with the grant's
  // R2TO and R2TL are written into the slot's word in the next. Nothing else uses that macro
  // in that cycle, so the write is never lost.
  assign take_ring = head_take[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_valid <= 1'b0;
    end else begin
      rewrite_valid <= |head_take;
    end
  end

  logic rewrite_clk;

  ntrx_clock_gate u_rewrite_gate (
    .clk       (clk),
    .enable    (|head_take),
    .scan_en   (scan_en),
    .gated_clk (rewrite_clk)
  );

  always_ff @(posedge rewrite_clk) begin
    rewrite_macro   <= take_slot[0];
    rewrite_address <= {take_slot[8], take_slot[7:1]};
    rewrite_word    <= 128'({take_r2to, queue_bufid[take_ring][0], take_r2tl, queue_address[take_ring][0]});
  end

  assign rewrite_busy = {2{rewrite_valid}} & {rewrite_macro, !rewrite_macro};

  // MACRO ARBITRATION
  // The rewrite first, then a post that has already waited a cycle, then head reads,
  // placement reads and new posts. A late post is known from flops, so it stays off the head
  // read address path, and no post waits more than a few cycles. Moving the tail into a head
  // queue needs no macro, because the rewrite writes the whole word later.
  assign post_due     = |post_wants & post_writes;
  assign late_post_go = post_late & post_due & !rewrite_busy[post_macro];

  always_comb begin
    front_busy = rewrite_busy;
    if (late_post_go) begin
      front_busy[post_macro] = 1'b1;
    end
  end

  assign reader_reads[0] = reader_wants[0] & !reader_moves_tail[0] & !front_busy[reader_macro[0]];
  assign reader_reads[1] = reader_wants[1] & !reader_moves_tail[1] & !front_busy[reader_macro[1]]
                           & !(reader_reads[0] & reader_macro[0] == reader_macro[1]);
  assign reader_go       = reader_reads | (reader_wants & reader_moves_tail);

  always_comb begin
    reader_busy = 2'b00;
    for (int r = 0; r < 2; r++) begin
      if (reader_reads[r]) begin
        reader_busy[reader_macro[r]] = 1'b1;
      end
    end
  end

  assign request_macro = request_held ? request_slot[0] : slot_rd_slot[0];
  assign request_go    = (request_held | slot_rd_valid) & !reader_busy[request_macro] & !front_busy[request_macro];
  assign slot_rd_ready = !request_held;

  always_comb begin
    macro_busy = reader_busy | front_busy;
    if (request_go) begin
      macro_busy[request_macro] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      post_late    <= 1'b0;
    end else begin
      request_held <= (request_held | slot_rd_valid) & !request_go;
      post_late    <= post_due & !post_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_held) begin
      request_slot <= slot_rd_slot;
    end
  end

  // The rewrite is set first, because the others never take its macro and the head read
  // address comes late from the macro output.
  always_comb begin
    ram_ce    = rewrite_busy;
    ram_we    = rewrite_busy;
    ram_addr  = {2{rewrite_address}};
    ram_wdata = {2{rewrite_word}};
    for (int r = 1; r >= 0; r--) begin
      if (post_go && post_writes && head_ring == 1'(r)) begin
        ram_ce[post_macro]    = 1'b1;
        ram_we[post_macro]    = 1'b1;
        ram_addr[post_macro]  = {1'(r), tail_index[r][7:1]};
        ram_wdata[post_macro] = 128'({reserve_index[r], tail_bufid[r], tail_length[r], tail_address[r]});
      end
    end
    if (request_go) begin
      ram_ce[request_macro]   = 1'b1;
      ram_we[request_macro]   = 1'b0;
      ram_addr[request_macro] = request_held ? {request_slot[8], request_slot[7:1]}
                                             : {slot_rd_slot[8], slot_rd_slot[7:1]};
    end
    for (int r = 1; r >= 0; r--) begin
      if (reader_reads[r]) begin
        ram_ce[reader_macro[r]]   = 1'b1;
        ram_we[reader_macro[r]]   = 1'b0;
        ram_addr[reader_macro[r]] = {1'(r), read_next[r][7:1]};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ntrx_sram_256x128 u_ram (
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

  // PLACEMENT RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending   <= 1'b0;
      slot_rd_resp_valid <= 1'b0;
    end else begin
      response_pending   <= request_go;
      slot_rd_resp_valid <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    response_macro <= request_macro;
    if (response_pending) begin
      slot_rd_addr  <= ram_rdata[response_macro][WORD_ADDRESS +: 64];
      slot_rd_bufid <= ram_rdata[response_macro][WORD_BUFID +: 9];
      slot_rd_r2to  <= ram_rdata[response_macro][WORD_R2TO +: 18];
      slot_rd_r2tl  <= ram_rdata[response_macro][WORD_R2TL +: 18];
    end
  end

  // PORT FLAGS
  // Both come from flops. A ring's space counts the descriptors in the skid for it.
  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      desc_ready <= 1'b0;
      desc_space <= 2'b00;
    end else begin
      desc_ready <= !skid_valid_next[1]
                    & !(skid_valid_next[0] && free_count_next[skid_data_next[0][127]] == 9'd0);
      for (int r = 0; r < 2; r++) begin
        desc_space[r] <= free_count_next[r]
                         >= 9'd2 + 9'(skid_valid_next[0] & skid_data_next[0][127] == 1'(r))
                         + 9'(skid_valid_next[1] & skid_data_next[1][127] == 1'(r));
      end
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
      // One grant a cycle, and it takes the head that it was sized from.
      if (|head_take) begin
        assert (!(head_take[0] && head_take[1]));
        assert (queue_valid[take_ring][0] && take_slot == {take_ring, queue_index[take_ring][0]});
      end
      // Head entries stay packed, and a push always finds a free one.
      for (int r = 0; r < 2; r++) begin
        assert (((queue_valid[r] + 1) & queue_valid[r]) == '0);
        assert (!(queue_push[r] && &queue_valid[r] && !head_take[r]));
      end
      // The rewrite reaches its macro in the cycle it is due.
      if (rewrite_valid) begin
        assert (ram_ce[rewrite_macro] && ram_we[rewrite_macro] && ram_addr[rewrite_macro] == rewrite_address
                && ram_wdata[rewrite_macro] == rewrite_word);
      end
    end
  end
`endif

endmodule
