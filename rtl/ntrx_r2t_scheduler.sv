// Command table, free TTAG lists, grant sizing, buffer waits, records and the R2T port.
module ntrx_r2t_scheduler
  import ntrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run_init,
  output logic                  threading,
  input  logic                  ports_open,
  input  logic [BIST_W-1:0]     bist_ctrl,
  output logic [1:0]            bist_error,
  input  logic [5:0]            cfg_max_r2tl,

  // WRITE COMMANDS FROM THE CAPSULE HANDLER
  input  logic                  wreq_valid,
  output logic                  wreq_ready,
  input  logic [7:0]            wreq_conn,
  input  logic [15:0]           wreq_cccid,
  input  logic [17:0]           wreq_length,
  input  logic [5:0]            wreq_index,

  // REQUESTS TO THE GRANT PIPELINE
  output logic                  sreq_valid,
  input  logic                  sreq_ready,
  output logic [2:0]            sreq_type,
  output logic [7:0]            sreq_conn,
  output logic [39:0]           sreq_arg,
  output logic                  sched_room,
  output logic                  sched_room_two,
  input  logic [2:0]            busy_stages,

  // BUDGET RETURNS CARRIED BY LOOKUPS
  input  logic                  carry_lookup,
  input  logic [7:0]            carry_conn,
  output logic [3:0]            carry_units,

  // COMMAND TABLE
  input  logic [1:0]            cmd_read,
  input  logic [1:0][7:0]       cmd_read_addr,
  output logic [1:0][63:0]      cmd_read_data,
  input  logic [1:0]            cmd_write,
  input  logic [1:0][8:0]       cmd_write_ttag,
  input  logic [1:0][63:0]      cmd_write_data,

  // FREE TTAGS
  output logic [1:0]            free_ready,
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
  input  logic [1:0]            out_pass,
  input  logic [17:0]           out_pass_arg,
  input  logic                  out_wait,

  // RINGS
  input  logic [1:0][1:0]       head_valid,
  input  logic [1:0][1:0][7:0]  head_index,
  input  logic [1:0][1:0][17:0] head_length,
  input  logic [1:0][8:0]       posted_count,
  output logic [1:0]            head_take,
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
  localparam logic [2:0] REQ_LINK   = 3'd6;

  localparam logic [1:0] PASS_RETRY = 2'd1;

  // A free entry holds only its link, in the same bits as a listed one.
  localparam int E_LINK = 34;

  localparam int BUFFER_DEPTH = 6;
  localparam int PASS_DEPTH   = 8;
  localparam int RETURN_DEPTH = 16;
  localparam int RECORD_DEPTH = 4;
  localparam int R2T_DEPTH    = 8;
  localparam int R2T_WIDTH    = 81;

  // ================================================================
  // COMMAND TABLE
  // Reads of the grant pipeline come first. Writes wait in a buffer for a cycle without a
  // read of their bank, and reads see the buffer, newest entry first.
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  logic [1:0][BUFFER_DEPTH-1:0]       buffer_valid;
  logic [1:0][BUFFER_DEPTH-1:0][7:0]  buffer_addr;
  logic [1:0][BUFFER_DEPTH-1:0][63:0] buffer_data;
  logic [1:0]       buffer_drain;
  logic [1:0][3:0]  buffer_count;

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
  logic [1:0]       push;
  logic [7:0]       push_addr;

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

  // ================================================================
  // MACRO PORTS
  always_comb begin
    ram_ce       = 2'b00;
    ram_we       = 2'b00;
    ram_addr     = '0;
    ram_wdata    = '0;
    buffer_drain = 2'b00;
    refill_go    = 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (init_active) begin
        ram_ce[b]    = 1'b1;
        ram_we[b]    = 1'b1;
        ram_addr[b]  = init_address;
        ram_wdata[b][E_LINK +: 9] = {init_address + 8'd1, 1'(b)};
      end else if (cmd_read[b]) begin
        ram_ce[b]   = 1'b1;
        ram_addr[b] = cmd_read_addr[b];
      end else if (!refill_pending[b] && (!second_known[b] && free_size[b] >= 9'd2
                                          || second_known[b] && !third_known[b] && free_size[b] >= 9'd3)) begin
        ram_ce[b]    = 1'b1;
        ram_addr[b]  = second_known[b] ? free_second[b] : free_top[b];
        refill_go[b] = 1'b1;
      end else if (buffer_valid[b][0]) begin
        ram_ce[b]       = 1'b1;
        ram_we[b]       = 1'b1;
        ram_addr[b]     = buffer_addr[b][0];
        ram_wdata[b]    = buffer_data[b][0];
        buffer_drain[b] = 1'b1;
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
      read_seen[b] = ram_rdata[b];
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_valid[b][i] && buffer_addr[b][i] == read_was_addr[b]) begin
          read_seen[b] = buffer_data[b][i];
        end
      end
    end
  end

  assign cmd_read_data = read_seen;

  // A freed TTAG links to the head, or to the entry after it when the head is taken meanwhile.
  function automatic logic [8:0] push_link(input int b);
    return {free_take[b] ? free_second[b] : free_top[b], 1'(b)};
  endfunction

  // WRITE BUFFER
  // Up to three writes a cycle join a bank: two from the pipeline and one freed TTAG.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [2:0]       joining;
    logic [2:0][7:0]  join_addr;
    logic [2:0][63:0] join_data;
    logic [BUFFER_DEPTH-1:0]       kept_valid;
    logic [BUFFER_DEPTH-1:0][7:0]  kept_addr;
    logic [BUFFER_DEPTH-1:0][63:0] kept_data;

    always_comb begin
      joining      = {push[b], cmd_write[1] & cmd_write_ttag[1][0] == 1'(b),
                      cmd_write[0] & cmd_write_ttag[0][0] == 1'(b)};
      join_addr[0] = cmd_write_ttag[0][8:1];
      join_addr[1] = cmd_write_ttag[1][8:1];
      join_addr[2] = push_addr;
      join_data[0] = cmd_write_data[0];
      join_data[1] = cmd_write_data[1];
      join_data[2] = '0;
      join_data[2][E_LINK +: 9] = push_link(b);
    end

    always_comb begin
      kept_valid = buffer_valid[b];
      kept_addr  = buffer_addr[b];
      kept_data  = buffer_data[b];
      if (buffer_drain[b]) begin
        for (int i = 0; i < BUFFER_DEPTH - 1; i++) begin
          kept_valid[i] = buffer_valid[b][i + 1];
          kept_addr[i]  = buffer_addr[b][i + 1];
          kept_data[i]  = buffer_data[b][i + 1];
        end
        kept_valid[BUFFER_DEPTH - 1] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      logic [3:0] position;
      if (!rst_n) begin
        buffer_valid[b] <= '0;
        buffer_count[b] <= 4'd0;
      end else begin
        position = buffer_count[b] - 4'(buffer_drain[b]);
        buffer_valid[b] <= kept_valid;
        for (int j = 0; j < 3; j++) begin
          if (joining[j]) begin
            buffer_valid[b][position[2:0]] <= 1'b1;
            position = position + 4'd1;
          end
        end
        buffer_count[b] <= position;
        assert (position <= 4'(BUFFER_DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      logic [3:0] position;
      position = buffer_count[b] - 4'(buffer_drain[b]);
      buffer_addr[b] <= kept_addr;
      buffer_data[b] <= kept_data;
      for (int j = 0; j < 3; j++) begin
        if (joining[j]) begin
          buffer_addr[b][position[2:0]] <= join_addr[j];
          buffer_data[b][position[2:0]] <= join_data[j];
          position = position + 4'd1;
        end
      end
    end
  end

  // ================================================================
  // FREE TTAG LISTS
  // A TTAG is taken in the grant pipeline's stage D and freed with the last record of its
  // write. When both meet, the freed TTAG becomes the head and links to the entry after the
  // taken one.
  assign push      = {2{gdone_valid & gdone_ready & gdone_cmd_last}} & {gdone_ttag[0], !gdone_ttag[0]};
  assign push_addr = gdone_ttag[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_free
    logic       refill_second;
    logic       refill_third;
    logic [7:0] refill_link;

    // A refill is kept only if the entry it was read for still holds its place.
    assign refill_link   = read_seen[b][E_LINK + 1 +: 8];
    assign refill_second = refill_pending[b] & !second_known[b] & refill_addr[b] == free_top[b]
                           & !push[b] & !free_take[b];
    assign refill_third  = refill_pending[b] & second_known[b] & !third_known[b] & refill_addr[b] == free_second[b]
                           & !push[b] & !free_take[b];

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
        free_size[b]      <= free_size[b] + 9'(push[b]) - 9'(free_take[b]);
        refill_pending[b] <= refill_go[b];
        if (push[b] && !free_take[b]) begin
          second_known[b] <= free_size[b] != 9'd0;
          third_known[b]  <= second_known[b];
        end else if (free_take[b] && !push[b]) begin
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
      end else if (push[b] && free_take[b]) begin
        free_top[b] <= push_addr;
      end else if (push[b]) begin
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

  // Six compares in parallel, then one choice.
  always_comb begin
    logic rem_buffer, rem_budget, rem_max, buffer_budget, buffer_max, budget_max;
    rem_buffer    = grant_rem <= buffer_bytes;
    rem_budget    = grant_rem <= budget_bytes;
    rem_max       = grant_rem <= max_bytes;
    buffer_budget = buffer_bytes <= budget_bytes;
    buffer_max    = buffer_bytes <= max_bytes;
    budget_max    = budget_bytes <= max_bytes;
    if (rem_buffer && rem_budget && rem_max) begin
      size = grant_rem;
    end else if (!rem_buffer && buffer_budget && buffer_max) begin
      size = buffer_bytes;
    end else if (!rem_budget && !buffer_budget && budget_max) begin
      size = budget_bytes;
    end else begin
      size = max_bytes;
    end
  end

  assign grant_issue     = grant_try & grant_budget != 4'd0 & buffer_ok;
  assign grant_no_buffer = grant_try & grant_budget != 4'd0 & !buffer_ok;
  assign grant_r2tl      = size[17:0];
  assign grant_last      = grant_r2to + size[17:0] - 18'd1;
  assign grant_units     = size[17:14] + 4'(size[13:0] != 14'd0);
  assign grant_slot      = {ring, buffer_index};

  // A budget of 15 units caps every grant below 256 KB.
  always_ff @(posedge clk) begin
    if (rst_n && grant_issue) begin
      assert (!size[18]);
    end
  end

  // The take is registered and pops the ring's queue one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 2'b00;
    end else begin
      taken <= {2{grant_issue}} & {ring, !ring};
    end
  end

  assign head_take = taken;

  // ================================================================
  // PASSES AND BUDGET RETURNS
  logic [PASS_DEPTH-1:0][27:0]   pass_entry;
  logic [3:0]                    pass_count;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 4'd0;
    end else begin
      pass_count <= pass_count + 4'(pass_push) - 4'(pass_pop);
      assert (pass_count + 4'(pass_push) - 4'(pass_pop) <= 4'(PASS_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PASS_DEPTH; i++) begin
      if (pass_push && 4'(i) == pass_count - 4'(pass_pop)) begin
        pass_entry[i] <= {out_pass, out_conn, out_pass_arg};
      end else if (pass_pop && i < PASS_DEPTH - 1) begin
        pass_entry[i] <= pass_entry[i + 1];
      end
    end
  end

  // Budget returns wait in a table, one entry a connection. The next lookup of the connection
  // carries the units with it, so traffic costs no request of its own; a return for a
  // connection already waiting adds to its entry. Entries older than 32 to 64 cycles, or all
  // while the table is three-quarters full, are sent as requests. The units of a connection
  // never pass its BUDGET, so the sum fits.
  assign gdone_units = gdone_bytes[17:14] + 4'(gdone_bytes[13:0] != 14'd0);

  always_comb begin
    carry_units    = 4'd0;
    return_carried = '0;
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (carry_lookup && return_valid[i] && return_conn[i] == carry_conn) begin
        carry_units       = return_units[i];
        return_carried[i] = 1'b1;
      end
    end
  end

  always_comb begin
    return_offer = 1'b0;
    return_pick  = 4'd0;
    for (int i = RETURN_DEPTH - 1; i >= 0; i--) begin
      if (return_valid[i] && (return_old[i] || return_count >= 5'd12)) begin
        return_offer = 1'b1;
        return_pick  = 4'(i);
      end
    end
  end

  always_comb begin
    return_sent = '0;
    return_sent[return_pick] = return_pop;
  end

  // A return joins an entry that stays, else takes the first free one.
  always_comb begin
    logic placed;
    return_join = '0;
    return_new  = '0;
    placed      = 1'b0;
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (return_push && return_valid[i] && return_conn[i] == gdone_conn && !return_carried[i] && !return_sent[i]) begin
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

  assign return_push = gdone_valid & gdone_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_aged  <= '0;
      return_old   <= '0;
      return_timer <= 5'd0;
      return_count <= 5'd0;
    end else begin
      return_timer <= return_timer + 5'd1;
      return_valid <= (return_valid & ~return_carried & ~return_sent) | return_new;
      return_count <= return_count + 5'(|return_new) - 5'(|return_carried) - 5'(return_pop);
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

    assign in_flight     = 3'(wake_age[r][0]) + 3'(wake_age[r][1]) + 3'(wake_age[r][2]) + 3'(wake_age[r][3])
                           + 3'(wake_age[r][4]);
    assign wake_offer[r] = wake_valid[r] & posted_count[r] > 9'(in_flight);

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
  // REQUEST CHOICE
  // Passes first, so a list is whole before its next write; then budget returns, wakes and
  // new writes.
  logic wake_ring;

  assign wake_ring = wake_offer[0] ? 1'b0 : 1'b1;

  always_comb begin
    sreq_valid = 1'b1;
    sreq_type  = REQ_RETRY;
    sreq_conn  = pass_entry[0][25:18];
    sreq_arg   = {22'd0, pass_entry[0][17:0]};
    pass_pop   = 1'b0;
    return_pop = 1'b0;
    wake_taken = 2'b00;
    wreq_ready = 1'b0;
    if (pass_count != 4'd0) begin
      sreq_type = pass_entry[0][27:26] == PASS_RETRY ? REQ_RETRY : REQ_LINK;
      pass_pop  = sreq_ready;
    end else if (return_offer) begin
      sreq_type  = REQ_RETURN;
      sreq_conn  = return_conn[return_pick];
      sreq_arg   = {36'd0, return_units[return_pick]};
      return_pop = sreq_ready;
    end else if (|wake_offer) begin
      sreq_type  = REQ_RETRY;
      sreq_conn  = {wake_index[wake_ring], wake_ring};
      sreq_arg   = '0;
      wake_taken[wake_ring] = sreq_ready;
    end else if (wreq_valid && buffers_quiet) begin
      sreq_type  = REQ_WRITE;
      sreq_conn  = wreq_conn;
      sreq_arg   = {wreq_index, wreq_length, wreq_cccid};
      wreq_ready = sreq_ready;
    end else begin
      sreq_valid = 1'b0;
    end
  end

  // ================================================================
  // ROOM IN THE QUEUES
  // Every request in the pipeline may still add a descriptor and a pass. Entry writes are
  // allowed in only while both buffers are empty.
  // The second flag leaves room for one more request, for the hold, which acts a cycle late.
  // A request adds at most one entry write to a bank and a new write two. Once the hold rises
  // the requests still on their way add about three more, within the six places.
  logic [2:0] record_count;
  logic [3:0] r2t_count;
  logic [4:0] r2t_ahead;
  logic [4:0] pass_ahead;
  logic       buffers_quiet;
  logic       buffers_low;

  assign r2t_ahead      = 5'(r2t_count) + 5'(busy_stages);
  assign pass_ahead     = 5'(pass_count) + 5'(busy_stages);
  assign buffers_quiet  = buffer_count[0] <= 4'd1 & buffer_count[1] <= 4'd1;
  assign buffers_low    = buffer_count[0] <= 4'd2 & buffer_count[1] <= 4'd2;
  assign sched_room     = !init_active & r2t_ahead < 5'(R2T_DEPTH) & pass_ahead < 5'(PASS_DEPTH)
                          & buffers_low & record_count <= 3'(RECORD_DEPTH - 2);
  assign sched_room_two = !init_active & r2t_ahead + 5'd1 < 5'(R2T_DEPTH) & pass_ahead + 5'd1 < 5'(PASS_DEPTH)
                          & buffers_low;

  // ================================================================
  // RECORDS
  // A write on a closed connection gives its record from the pipeline; it cannot wait, so
  // grants done are taken only while two places are free.
  logic [RECORD_DEPTH-1:0][63:0] record_entry;
  logic [63:0] record_new;
  logic        record_push, record_pop;

  assign gdone_ready = ports_open & !out_closed_record & record_count <= 3'(RECORD_DEPTH - 2)
                       & return_count < 5'(RETURN_DEPTH) & buffers_low;

  always_comb begin
    record_push = out_closed_record | gdone_valid & gdone_ready;
    record_new  = {gdone_cccid, gdone_bytes, gdone_bufid, gdone_cmd_last, gdone_status, gdone_ttag, gdone_conn};
    if (out_closed_record) begin
      record_new = {out_cccid, 18'd0, 9'd0, 1'b1, REC_CLOSED, out_ttag[8:0], out_conn};
    end
  end

  assign record_pop = record_count != 3'd0 & cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      record_count <= 3'd0;
    end else begin
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (record_push && 3'(i) == record_count - 3'(record_pop)) begin
        record_entry[i] <= record_new;
      end else if (record_pop && i < RECORD_DEPTH - 1) begin
        record_entry[i] <= record_entry[i + 1];
      end
    end
  end

  assign cpl_valid = record_count != 3'd0;
  assign cpl_data  = record_entry[0];

  // A grant's slot goes back to its ring with the record.
  assign release_valid = gdone_valid & gdone_ready;
  assign release_slot  = gdone_slot;

  // ================================================================
  // R2T DESCRIPTORS
  // The queue's entry 0 is the port's output register, loaded from the write stage.
  logic [R2T_DEPTH-1:0][R2T_WIDTH-1:0] r2t_entry;
  logic [R2T_WIDTH-1:0] r2t_new;
  logic        r2t_push, r2t_pop;

  assign r2t_push = out_grant | out_term;
  assign r2t_new  = {out_term, out_conn, out_cccid, out_term ? out_ttag : {7'd0, out_ttag[8:0]},
                     out_term ? 18'd0 : out_r2to, out_term ? 18'd0 : out_r2tl, out_term ? out_code : 4'd0};
  assign r2t_pop  = r2t_count != 4'd0 & r2t_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      r2t_count <= 4'd0;
    end else begin
      r2t_count <= r2t_count + 4'(r2t_push) - 4'(r2t_pop);
      assert (r2t_count + 4'(r2t_push) - 4'(r2t_pop) <= 4'(R2T_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < R2T_DEPTH; i++) begin
      if (r2t_push && 4'(i) == r2t_count - 4'(r2t_pop)) begin
        r2t_entry[i] <= r2t_new;
      end else if (r2t_pop && i < R2T_DEPTH - 1) begin
        r2t_entry[i] <= r2t_entry[i + 1];
      end
    end
  end

  // Kind, connection, CCCID, TTAG, R2TO, R2TL and status, zero-extended to their fields.
  assign r2t_valid = r2t_count != 4'd0;
  assign r2t_data  = {8'd0,
                      4'd0, r2t_entry[0][3:0],
                      14'd0, r2t_entry[0][21:4],
                      14'd0, r2t_entry[0][39:22],
                      r2t_entry[0][55:40],
                      r2t_entry[0][71:56],
                      r2t_entry[0][79:72],
                      7'd0, r2t_entry[0][80]};

endmodule
