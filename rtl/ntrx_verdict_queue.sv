// Verdict queue: buffer address reads and the setup of the next PDU to place.
module ntrx_verdict_queue #(
  parameter int VERDICT_SLOTS = 2,
  parameter int ADDRESS_SLOTS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // VERDICTS
  input  logic        vrd_valid,
  output logic        vrd_ready,
  input  logic        vrd_place,
  input  logic        vrd_has_data,
  input  logic [7:0]  vrd_conn,
  input  logic [8:0]  vrd_ttag,
  input  logic [15:0] vrd_cccid,
  input  logic [8:0]  vrd_slot,
  input  logic [17:0] vrd_offset,
  input  logic [17:0] vrd_length,
  input  logic        vrd_grant_last,
  input  logic        vrd_cmd_last,
  input  logic        vrd_close,

  // BUFFER ADDRESS READS
  output logic        slot_rd_valid,
  input  logic        slot_rd_ready,
  output logic [8:0]  slot_rd_slot,
  input  logic        slot_rd_resp_valid,
  input  logic [63:0] slot_rd_addr,
  input  logic [8:0]  slot_rd_bufid,
  input  logic [17:0] slot_rd_r2to,
  input  logic [17:0] slot_rd_r2tl,

  // GRANT ENDS
  output logic        grant_push,
  input  logic        grant_room,
  output logic [7:0]  grant_conn,
  output logic [8:0]  grant_ttag,
  output logic [15:0] grant_cccid,
  output logic [8:0]  grant_slot,
  output logic [8:0]  grant_bufid,
  output logic [17:0] grant_bytes,
  output logic        grant_cmd_last,
  output logic        grant_close,

  // NEXT PDU
  output logic        next_valid,
  input  logic        next_take,
  output logic        next_place,
  output logic        next_has_data,
  output logic [7:0]  next_conn,
  output logic        next_first,        // first PDU of its grant
  output logic        next_grant_last,
  output logic [58:0] next_beat,         // host beat of data byte 0
  output logic [4:0]  next_shift,        // lane of data byte 0
  output logic [12:0] next_beats,        // staged beats minus one
  output logic [5:0]  next_last_bytes,   // bytes in the last staged beat
  output logic [13:0] next_emit,         // host beats written with the PDU
  output logic        next_extra,        // one host beat more than staged beats
  output logic        next_hold          // the partial last host beat waits for the next PDU
);

  localparam int VERDICT_BITS = $clog2(VERDICT_SLOTS);
  localparam int ADDRESS_BITS = $clog2(ADDRESS_SLOTS);

  // VERDICT STORE
  // The length is kept minus one. A placed length of 0 stands for 256 KB, which then
  // wraps to all ones.
  typedef struct packed {
    logic        place;
    logic        has_data;
    logic        address;       // reads its slot
    logic        grant_last;
    logic        cmd_last;
    logic        close;
    logic [7:0]  conn;
    logic [8:0]  ttag;
    logic [15:0] cccid;
    logic [8:0]  slot;
    logic [17:0] offset;        // DATAO
    logic [17:0] length;
  } verdict_t;

  verdict_t                  verdict [VERDICT_SLOTS];
  verdict_t                  incoming;
  logic     [VERDICT_BITS:0] write_pointer;
  logic     [VERDICT_BITS:0] request_pointer;
  logic     [VERDICT_BITS:0] head_pointer;
  logic     [VERDICT_BITS:0] write_pointer_next;
  logic     [VERDICT_BITS:0] head_pointer_next;
  logic                      intake;
  logic                      setup;
  logic                      address_pop;

  assign intake             = vrd_valid & vrd_ready;
  assign write_pointer_next = write_pointer + (VERDICT_BITS + 1)'(intake);
  assign head_pointer_next  = head_pointer + (VERDICT_BITS + 1)'(setup);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer  <= '0;
      vrd_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      head_pointer  <= head_pointer_next;
      vrd_ready     <= (write_pointer_next - head_pointer_next)
                       < (VERDICT_BITS + 1)'(VERDICT_SLOTS);
    end
  end

  assign incoming.place       = vrd_place;
  assign incoming.has_data    = vrd_has_data;
  assign incoming.address     = vrd_place & (vrd_has_data | vrd_grant_last) & (~vrd_close | vrd_cmd_last);
  assign incoming.grant_last  = vrd_grant_last;
  assign incoming.cmd_last    = vrd_cmd_last;
  assign incoming.close       = vrd_close;
  assign incoming.conn        = vrd_conn;
  assign incoming.ttag        = vrd_ttag;
  assign incoming.cccid       = vrd_cccid;
  assign incoming.slot        = vrd_slot;
  assign incoming.offset      = vrd_offset;
  assign incoming.length      = vrd_length - 18'd1;

  for (genvar i = 0; i < VERDICT_SLOTS; i++) begin : g_verdict
    verdict_t stored;
    logic     entry_clk;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (intake & (write_pointer[VERDICT_BITS-1:0] == VERDICT_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign verdict[i] = stored;
  end

  // SLOT READS
  // Only verdicts that move data or end a grant read their slot. An address slot is
  // reserved with the request, so every response finds room.
  logic                  request_free;
  logic                  request_pending;
  logic                  request_load;
  logic                  request_skip;
  logic [ADDRESS_BITS:0] reserved;
  logic                  request_address;

  assign request_address = verdict[request_pointer[VERDICT_BITS-1:0]].address;
  assign request_free    = ~slot_rd_valid | slot_rd_ready;
  assign request_pending = request_pointer != write_pointer;
  assign request_load    = request_pending & request_free & request_address
                         & (reserved < (ADDRESS_BITS + 1)'(ADDRESS_SLOTS));
  assign request_skip    = request_pending & ~request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pointer <= '0;
      slot_rd_valid   <= 1'b0;
      reserved        <= '0;
    end else begin
      request_pointer <= request_pointer + (VERDICT_BITS + 1)'(request_load | request_skip);
      if (request_free) begin
        slot_rd_valid <= request_load;
      end
      reserved <= reserved + (ADDRESS_BITS + 1)'(request_load) - (ADDRESS_BITS + 1)'(address_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      slot_rd_slot <= verdict[request_pointer[VERDICT_BITS-1:0]].slot;
    end
  end

  // ADDRESS STORE
  // The base is kept less R2TO, so that adding DATAO gives the host address of a PDU.
  logic [63:0]           address_base [ADDRESS_SLOTS];
  logic [8:0]            address_bufid [ADDRESS_SLOTS];
  logic [17:0]           address_r2to [ADDRESS_SLOTS];
  logic [17:0]           address_r2tl [ADDRESS_SLOTS];
  logic [63:0]           response_base;
  logic [ADDRESS_BITS:0] address_write;
  logic [ADDRESS_BITS:0] address_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_write <= '0;
      address_read  <= '0;
    end else begin
      address_write <= address_write + (ADDRESS_BITS + 1)'(slot_rd_resp_valid);
      address_read  <= address_read + (ADDRESS_BITS + 1)'(address_pop);
    end
  end

  assign response_base = slot_rd_addr - {46'd0, slot_rd_r2to};

  for (genvar i = 0; i < ADDRESS_SLOTS; i++) begin : g_address
    logic [63:0] base;
    logic [8:0]  bufid;
    logic [17:0] r2to;
    logic [17:0] r2tl;
    logic        entry_clk;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_rd_resp_valid & (address_write[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base  <= response_base;
      bufid <= slot_rd_bufid;
      r2to  <= slot_rd_r2to;
      r2tl  <= slot_rd_r2tl;
    end

    assign address_base[i]  = base;
    assign address_bufid[i] = bufid;
    assign address_r2to[i]  = r2to;
    assign address_r2tl[i]  = r2tl;
  end

  // SETUP
  // A verdict that neither moves data nor ends a grant leaves here. A placed one without
  // data that ends a grant goes on, so that its record follows the grant's writes. A close
  // marker takes the same way, and reads its slot only when it cut a grant (cmd_last).
  verdict_t        head;
  logic            head_present;
  logic            head_needed;
  logic            head_ready;
  logic            next_load;
  logic            next_clk;
  logic     [63:0] start_address;
  logic     [5:0]  tail;
  logic            hold;
  logic            extra;

  assign head         = verdict[head_pointer[VERDICT_BITS-1:0]];
  assign head_present = (head_pointer != write_pointer) & (request_pointer != head_pointer);
  assign head_needed  = head.has_data | (head.place & head.grant_last);
  assign head_ready   = (~head.address | (address_read != address_write))
                      & (~(head.place & head.grant_last) | grant_room)
                      & (~head_needed | ~next_valid | next_take);
  assign setup        = head_present & head_ready;
  assign next_load    = setup & head_needed;
  assign address_pop  = setup & head.address;

  // The host beats of the PDU are its staged beats, one more when the data spills into
  // the next beat, one less when the tail waits in an entry. The three sums are formed
  // beside the address sum and picked at the end.
  logic [13:0] emit_options [4];

  assign emit_options[0] = {1'b0, head.length[17:5]};
  assign emit_options[1] = {1'b0, head.length[17:5]} + 14'd1;
  assign emit_options[2] = {1'b0, head.length[17:5]} + 14'd1;
  assign emit_options[3] = {1'b0, head.length[17:5]} + 14'd2;

  assign start_address = address_base[address_read[ADDRESS_BITS-1:0]] + {46'd0, head.offset};
  assign tail          = {1'b0, start_address[4:0]} + {1'b0, head.length[4:0]};
  assign extra         = tail[5];
  assign hold          = head.place & head.has_data & ~head.grant_last & (tail[4:0] != 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  ntrx_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_place      <= head.place;
    next_has_data   <= head.has_data;
    next_conn       <= head.conn;
    next_first      <= ~head.address | (head.offset == address_r2to[address_read[ADDRESS_BITS-1:0]]);
    next_grant_last <= head.grant_last;
    next_beat       <= start_address[63:5];
    next_shift      <= start_address[4:0];
    next_beats      <= head.length[17:5];
    next_last_bytes <= {1'b0, head.length[4:0]} + 6'd1;
    next_emit       <= emit_options[{extra, ~hold}];
    next_extra      <= extra;
    next_hold       <= hold;
  end

  // GRANT ENDS
  assign grant_push     = setup & head.place & head.grant_last;
  assign grant_conn     = head.conn;
  assign grant_ttag     = head.ttag;
  assign grant_cccid    = head.cccid;
  assign grant_slot     = head.slot;
  assign grant_bufid    = address_bufid[address_read[ADDRESS_BITS-1:0]];
  assign grant_bytes    = address_r2tl[address_read[ADDRESS_BITS-1:0]];
  assign grant_cmd_last = head.cmd_last;
  assign grant_close    = head.close;

endmodule
