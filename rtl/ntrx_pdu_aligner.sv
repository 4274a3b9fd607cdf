// PDU boundary tracking and header and data alignment for the receive stream.
module ntrx_pdu_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HEAD BEAT FROM THE SKID
  input  logic         in_valid,
  output logic         in_take,
  input  logic [255:0] in_data,
  input  logic [255:0] in_prev,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic [7:0]   in_conn,
  input  logic         in_config,

  // GRANT LOOKUP
  output logic         lookup_valid,
  output logic [7:0]   lookup_conn,
  input  logic         lookup_hold,

  // HEADER CHANNEL TO THE PARSER
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [255:0] hdr_data,
  output logic [5:0]   hdr_bytes,
  output logic [31:0]  hdr_keep,      // lanes below hdr_bytes
  output logic         hdr_first,
  output logic         hdr_last,
  output logic [1:0]   hdr_kind,      // PDU type bits [2:1]
  output logic         hdr_config,
  output logic         hdr_error,
  output logic [3:0]   hdr_code,
  output logic [7:0]   hdr_conn,
  output logic         hdr_load,      // the header register loads at this edge
  output logic [1:0]   hdr_transfer,
  output logic         hdr_fault,     // the H2CData item sent last cycle fails framing

  // PARSER STATUS
  input  logic         verdict_valid,
  input  logic         verdict_fatal,
  input  logic [1:0]   verdict_transfer,
  input  logic         config_busy,

  // DATA CHANNEL
  output logic         adata_valid,
  input  logic         adata_ready,
  output logic [255:0] adata_data,
  output logic [5:0]   adata_bytes,
  output logic         adata_last,
  output logic [7:0]   adata_conn,

  // DATA DIGEST
  output logic         crc_valid,
  output logic         crc_first,
  output logic [31:0]  crc_keep,
  output logic [31:0]  crc_digest,
  input  logic         crc_check_valid,
  input  logic         crc_check_good,
  output logic         ddgst_valid,
  output logic         ddgst_bad
);

  import ntrx_pkg::*;

  localparam logic [1:0] KIND_ICREQ = PDU_ICREQ[2:1];
  localparam logic [1:0] KIND_TERM  = PDU_H2C_TERM[2:1];
  localparam logic [1:0] KIND_CAP   = PDU_CAPSULE[2:1];
  localparam logic [1:0] KIND_H2C   = PDU_H2C_DATA[2:1];

  // TRANSFER STATE
  logic [1:0]  transfer;        // transfer number, two bits
  logic        drop;            // rest of the transfer is dropped
  logic        drop_after;      // drop once the current PDU ends
  logic [2:0]  pending;         // header verdicts not yet returned by the parser

  // CURRENT PDU
  // A fresh PDU starts in the head beat and nothing of it is known. Fields are the common
  // header, and marks are the beat and lane of its data, digest and last byte, computed one
  // cycle after the fields.
  logic        pdu_fresh;
  logic        pdu_fields;
  logic        pdu_marks;
  logic [4:0]  pdu_start;
  logic [7:0]  pdu_conn;
  logic [27:0] beat_ahead;      // head beat plus three, less the last byte's carry
  logic [1:0]  pdu_near;        // head beat saturated at 3
  logic [8:0]  pdu_avail;       // PDU bytes up to the end of the head beat, saturated
  logic [7:0]  field_mask;
  logic [63:0] field_bytes;

  logic [1:0]  pdu_kind;
  logic        pdu_ddgst;
  logic        pdu_has_data;
  logic [3:0]  pdu_fault;       // type or framing error code, 0 when none
  logic [31:0] pdu_plen;
  logic [7:0]  pdu_pdo;
  logic [6:0]  pdu_hext;        // header channel length
  logic [4:0]  pdu_data_lane;

  logic [4:0]  last_lane;
  logic [4:0]  next_lane;
  logic [4:0]  data_end_lane;
  logic [4:0]  digest_lane;
  logic        data_end_behind; // data end lies one beat before the last byte
  logic        digest_behind;   // digest starts one beat before the last byte
  logic        last_here;       // last byte in the head beat
  logic        last_next;       // in the beat after it
  logic        last_after;      // two beats after it
  logic        data_end_here;
  logic        digest_here;

  logic [1:0]  header_beat;     // next header beat to send
  logic        header_done;
  logic        end_sent;        // end item of a control PDU sent
  logic        data_running;
  logic        data_done;
  logic        data_sent;       // a data beat left in this head beat

  // DIGEST AND TAIL
  logic [31:0] digest;
  logic [3:0]  digest_mask;
  logic        tail_pending;
  logic [4:0]  tail_lane;
  logic [5:0]  tail_bytes;
  logic        tail_in_prev;
  logic        tail_check;
  logic        tail_cut;
  logic        tail_digest_ok;
  logic [7:0]  tail_conn;

  // DATA REGISTER EXTRAS
  logic        adata_hold;      // last beat waits for its digest
  logic        adata_first;
  logic        adata_check;
  logic        adata_cut;
  logic [31:0] adata_digest;

  // BEAT EXTENT
  logic [5:0]  beat_end;
  logic [8:0]  avail_kept;

  assign beat_end   = in_last ? in_bytes : 6'd32;
  assign avail_kept = pdu_avail - 9'(6'd32 - beat_end);

  // The PDU may end in the head beat, or within its DDGST after it. Only a last beat keeps
  // fewer bytes than pdu_avail, and that case holds the beat anyway.
  logic plen_near;

  assign plen_near = (pdu_plen[31:10] == 22'd0)
                  && (pdu_plen[9:0] <= 10'(pdu_avail) + (pdu_ddgst ? 10'd4 : 10'd0));

  // OUTPUT REGISTER STATE
  logic hdr_free;
  logic adata_free;

  assign hdr_free   = !hdr_valid || hdr_ready;
  assign adata_free = !(adata_valid || adata_hold) || (adata_valid && adata_ready);

  // PHASES
  logic phase_fresh;
  logic phase_straddle;
  logic phase_wait;
  logic phase_marks;

  assign phase_fresh    = pdu_fresh;
  assign phase_straddle = !pdu_fresh && !pdu_fields;
  assign phase_wait     = pdu_fields && !pdu_marks;
  assign phase_marks    = pdu_marks;

  // NEW PDU FIELDS
  // The fields come from one rotation of the head beat: at the PDU's start lane, or where the
  // current PDU ends in this beat. Bytes taken from the previous beat are already registered.
  logic [4:0]  field_lane;
  logic [31:0] field_hot;       // field_lane as one bit per lane
  logic [7:0]  known_mask;
  logic [63:0] rotated;
  logic [63:0] fields;
  logic [5:0]  new_avail;
  logic [5:0]  new_kept;
  logic        new_complete;

  // The lane is a register of its own, loaded with the next values of its sources, and is also
  // kept one-hot. The rotation then selects with single flops of small fan-out, and no decode
  // of the lane lies in its path.
  function automatic logic [31:0] lane_hot(input logic [4:0] lane);
    return 32'd1 << lane;
  endfunction

  logic       marks_next;
  logic [4:0] start_next;
  logic [4:0] next_lane_next;
  logic       last_here_next;

  assign known_mask = phase_straddle ? field_mask : 8'd0;

  always_comb begin
    rotated = '0;
    for (int j = 0; j < 8; j++) begin
      for (int lane = 0; lane < 32; lane++) begin
        rotated[j*8+:8] |= field_hot[lane] ? in_data[((lane + j) % 32)*8+:8] : 8'd0;
      end
    end
    for (int j = 0; j < 8; j++) begin
      fields[j*8+:8] = known_mask[j] ? field_bytes[j*8+:8] : rotated[j*8+:8];
    end
  end

  always_comb begin
    if (phase_straddle) begin
      new_avail = (pdu_avail > 9'd63) ? 6'd63 : pdu_avail[5:0];
      new_kept  = (avail_kept > 9'd63) ? 6'd63 : avail_kept[5:0];
    end else begin
      new_avail = 6'd32 - 6'(field_lane);
      new_kept  = beat_end - 6'(field_lane);
    end
    new_complete = (new_kept >= 6'd8);
  end

  logic [7:0]  new_type;
  logic [7:0]  new_hlen;
  logic [7:0]  new_pdo;
  logic [31:0] new_plen;
  logic [1:0]  new_kind;
  logic        new_hdgst;
  logic        new_ddgst;
  logic        new_type_ok;
  logic        new_framing_bad;
  logic [3:0]  new_fault;
  logic [6:0]  new_hext;
  logic [8:0]  new_header_digest;
  logic [7:0]  new_mask;

  assign new_type  = fields[7:0];
  assign new_hlen  = fields[23:16];
  assign new_pdo   = fields[31:24];
  assign new_plen  = fields[63:32];
  assign new_kind  = new_type[2:1];
  assign new_hdgst = fields[8];
  assign new_ddgst = fields[9];

  assign new_type_ok       = (new_type[7:3] == 5'd0) && !new_type[0];
  assign new_header_digest = new_hdgst ? 9'd4 : 9'd0;

  always_comb begin
    case (new_kind)
      KIND_H2C: begin
        new_hext        = 7'(9'd24 + new_header_digest);
        new_framing_bad = (new_hlen != 8'(HLEN_H2C_DATA))
                       || (new_plen < 32'(9'd24 + new_header_digest))
                       || (9'(new_pdo) < 9'd24 + new_header_digest)
                       || (32'(new_pdo) > new_plen);
      end
      KIND_CAP: begin
        new_hext        = 7'(9'd72 + new_header_digest);
        new_framing_bad = (new_hlen != 8'(HLEN_CAPSULE))
                       || (new_plen != 32'(9'd72 + new_header_digest));
      end
      KIND_ICREQ: begin
        new_hext        = 7'd64;
        new_framing_bad = (new_hlen != 8'(HLEN_ICREQ))
                       || (new_plen < 32'(HLEN_ICREQ));
      end
      KIND_TERM: begin
        new_hext        = (new_plen < 32'd64) ? new_plen[6:0] : 7'd64;
        new_framing_bad = (new_hlen != 8'(HLEN_H2C_TERM))
                       || (new_plen < 32'(HLEN_H2C_TERM));
      end
    endcase
    if (!new_type_ok) begin
      new_fault = ERR_PDU_TYPE;
    end else if (new_framing_bad) begin
      new_fault = ERR_FRAMING;
    end else begin
      new_fault = ERR_NONE;
    end
  end

  // Whether the PDU carries data is decided from the registered fields, in the pass after
  // them, which keeps a wide compare off the rotation's path.
  logic [9:0] data_room;

  assign data_room    = 10'(pdu_pdo) + (pdu_ddgst ? 10'd4 : 10'd0);
  assign pdu_has_data = (pdu_kind == KIND_H2C) && (pdu_plen > 32'(data_room));

  // SHORT PDUS
  // A PDU under 64 bytes may end in the beat where it starts, so that beat is held until its
  // marks are known. The test reads PLEN through small selects, apart from the field rotation.
  // A PDU that starts past lane 8 cannot end in its first beat with a valid PLEN.
  logic [8:0] short_at;
  logic       short_fresh;
  logic [7:0] straddle_plen [4];
  logic       short_straddle;
  logic       new_short;

  always_comb begin
    for (int f = 0; f < 9; f++) begin
      short_at[f] = (in_data[(f+5)*8+:24] == 24'd0) && (in_data[(f+4)*8+6+:2] == 2'd0);
    end
    short_fresh = |(field_hot[8:0] & short_at);
    for (int j = 4; j < 8; j++) begin
      straddle_plen[j-4] = field_mask[j] ? field_bytes[j*8+:8]
                         : in_data[(4'(pdu_start[2:0]) + 4'(j) - 4'd8) % 8 * 8 +: 8];
    end
    short_straddle = (straddle_plen[3] == 8'd0) && (straddle_plen[2] == 8'd0)
                  && (straddle_plen[1] == 8'd0) && (straddle_plen[0][7:6] == 2'd0);
    new_short = phase_straddle ? short_straddle : short_fresh;
  end

  // A straddling header has its type in the previous beat.
  logic straddle_h2c;
  logic straddle_other;

  assign straddle_h2c   = (field_bytes[7:0] == PDU_H2C_DATA);
  assign straddle_other = new_type_ok && !straddle_h2c;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      new_mask[j] = known_mask[j] || (6'(j) < new_kept);
    end
  end

  // PASS ENABLE
  logic tail_send;

  assign tail_send = tail_pending && adata_free;

  logic pass;
  logic prev_locked;
  logic pass_config;
  logic pass_drop;
  logic pass_pdu;

  // The previous beat may still hold a tail beat, which a take would overwrite.
  assign prev_locked = tail_pending && tail_in_prev && !tail_send;
  assign pass        = in_valid && !lookup_hold && (pdu_fault == ERR_NONE) && !prev_locked;
  assign pass_config = pass && in_config;
  assign pass_drop   = pass && !in_config && drop;
  assign pass_pdu    = pass && !in_config && !drop;

  // Header beats that end an H2CData header start a grant lookup, which the parser must be
  // able to take up exactly one cycle later.
  logic lookup_allowed;

  assign lookup_allowed = hdr_free && (pending == 3'd0) && !config_busy && !(hdr_valid && hdr_config);

  // HEADER BEATS OF THE CURRENT PDU
  // A control PDU's entry may leave only once the whole PDU has arrived, so its header beats
  // are followed by an end item at the PDU's last byte.
  logic pdu_control;

  assign pdu_control = (pdu_kind == KIND_ICREQ) || (pdu_kind == KIND_TERM);

  logic [7:0] header_window;
  logic       header_is_last;
  logic [5:0] header_left;
  logic       header_due;
  logic       header_due_again;
  logic       header_allowed;
  logic       header_kept;     // H2CData header complete in the kept bytes

  assign header_window    = 8'({header_beat, 5'd0}) + 8'd32;
  assign header_is_last   = (header_window >= 8'(pdu_hext));
  assign header_left      = 6'(pdu_hext - 7'({header_beat, 5'd0}));
  assign header_due       = pdu_fields && !header_done
                         && ((9'(header_window) <= avail_kept) || (9'(pdu_hext) <= avail_kept));
  assign header_due_again = !header_is_last
                         && ((9'(header_window) + 9'd32 <= avail_kept) || (9'(pdu_hext) <= avail_kept));
  assign header_kept      = (pdu_kind == KIND_H2C) && header_due;
  assign header_allowed   = hdr_free
                         && (!(header_is_last && pdu_kind == KIND_H2C) || lookup_allowed);

  // DATA BEATS OF THE CURRENT PDU
  logic [8:0] window_end;
  logic       window_reached;
  logic       data_exists;
  logic       data_allowed;
  logic       data_needed;
  logic       data_end_kept;
  logic       cut;
  logic       cut_in_data;
  logic       data_started;
  logic       data_last;
  logic [4:0] data_end_lane_cut;
  logic [4:0] data_last_span;
  logic       data_due;
  logic       data_bunch;
  logic [5:0] data_last_bytes;

  assign window_end     = 9'(pdu_pdo) + 9'd32;
  assign window_reached = (window_end <= avail_kept);
  assign data_exists    = (pdu_kind == KIND_H2C) && pdu_has_data;
  assign data_allowed   = header_done && (pending <= 3'd1);
  assign data_end_kept  = data_end_here && (6'(data_end_lane) < beat_end);
  assign cut            = phase_marks && in_last && !(last_here && (6'(last_lane) < beat_end));
  assign data_started   = (9'(pdu_pdo) < avail_kept);
  assign cut_in_data    = cut && !data_done && data_started && !data_end_kept;
  assign data_last      = phase_marks && (data_end_kept || cut_in_data);

  assign data_end_lane_cut = cut_in_data ? 5'(beat_end - 6'd1) : data_end_lane;
  assign data_last_span    = data_end_lane_cut - pdu_data_lane;
  assign data_last_bytes   = {1'b0, data_last_span} + 6'd1;

  // Data that is due but not yet allowed holds the beat, so that no data byte is passed over.
  always_comb begin
    if (phase_marks) begin
      data_needed = data_exists && !data_done && !data_sent && (data_running || window_reached || data_last);
      data_bunch  = data_last && (data_running || window_reached)
                 && (pdu_data_lane != 5'd0) && (data_end_lane_cut >= pdu_data_lane);
    end else begin
      data_needed = data_exists && !data_done && !data_sent && window_reached;
      data_bunch  = 1'b0;
    end
    data_due = data_needed && data_allowed;
  end

  logic data_use_previous;
  logic data_before;        // the data starts ahead of the head beat

  // A data beat starts in the previous beat once the data has started before this one.
  assign data_before       = (9'(pdu_pdo) + 9'd32 < pdu_avail);
  assign data_use_previous = (pdu_data_lane != 5'd0) && (data_running || data_before);

  // DIGEST CAPTURE
  logic [31:0] digest_rotated;
  logic [3:0]  digest_take;
  logic [31:0] digest_now;
  logic [3:0]  digest_mask_now;
  logic        digest_complete;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      digest_rotated[j*8+:8] = in_data[((32'(digest_lane) + j) % 32)*8+:8];
    end
    for (int j = 0; j < 4; j++) begin
      if (6'(digest_lane) + 6'(j) < 6'd32) begin
        digest_take[j] = digest_here && (6'(digest_lane) + 6'(j) < beat_end);
      end else begin
        digest_take[j] = last_here && !digest_here && (6'(digest_lane) + 6'(j) - 6'd32 < beat_end);
      end
    end
  end

  // A pending tail that already has its digest keeps the register until it leaves.
  logic digest_capture;
  logic digest_needed;
  logic digest_blocked;

  assign digest_needed  = phase_marks && pdu_ddgst && pdu_has_data && (digest_here || last_here);
  assign digest_blocked = digest_needed && tail_pending && tail_digest_ok;
  assign digest_capture = pass_pdu && digest_needed && !digest_blocked;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (digest_capture && digest_take[j]) begin
        digest_now[j*8+:8] = digest_rotated[j*8+:8];
        digest_mask_now[j] = 1'b1;
      end else begin
        digest_now[j*8+:8] = digest[j*8+:8];
        digest_mask_now[j] = digest_mask[j];
      end
    end
    digest_complete = &digest_mask_now;
  end

  // TAIL BEAT
  // When the last data bytes lie behind the window end in the same beat, the beat holds two
  // data beats. The window goes now and the tail one cycle later, from the previous beat, so
  // that the stream does not stall.
  logic tail_ready;
  logic tail_cut_now;

  assign tail_cut_now = tail_cut || (data_done && pass_pdu && cut);
  assign tail_ready   = !tail_check || tail_digest_ok || digest_complete || tail_cut_now;

  // PASS DECISIONS
  logic send_header;        // current PDU header beat
  logic send_new_header;    // H2CData header of a PDU that starts in this pass
  logic send_new_first;     // first header beat of a straddling PDU or of one at lane 0
  logic send_end;           // end of a control PDU, after which its entry may leave
  logic send_config;
  logic send_cut_error;
  logic send_data;
  logic send_dummy;
  logic header_pending;
  logic data_pending;
  logic part_done;
  logic pdu_ends;
  logic new_exists;
  logic new_h2c_here;
  logic new_blocks;
  logic take;
  logic wait_marks;
  logic cut_needs_data;
  logic cut_data_ok;

  always_comb begin
    send_header     = 1'b0;
    send_new_header = 1'b0;
    send_new_first  = 1'b0;
    send_end        = 1'b0;
    send_config     = 1'b0;
    send_cut_error  = 1'b0;
    send_data       = 1'b0;
    send_dummy      = 1'b0;
    header_pending  = 1'b0;
    data_pending    = 1'b0;
    part_done       = 1'b0;
    pdu_ends        = 1'b0;
    new_exists      = 1'b0;
    new_h2c_here    = 1'b0;
    new_blocks      = 1'b0;
    take            = 1'b0;
    wait_marks      = 1'b0;
    cut_needs_data  = 1'b0;
    cut_data_ok     = 1'b0;

    if (pass_config) begin
      send_config = hdr_free;
      take        = hdr_free;
    end else if (pass_drop) begin
      take = 1'b1;
    end else if (pass_pdu) begin

      // current PDU
      if (phase_wait) begin
        wait_marks = in_last || plen_near;
      end

      // An H2CData header needs no marks, so it leaves with its lookup while the beat waits for
      // them. A cut found in the next pass then ends only the PDU's data.
      if (wait_marks && header_kept) begin
        send_header = header_allowed;
      end

      if ((phase_wait || phase_marks) && !wait_marks) begin
        if (cut && header_kept) begin
          // A complete H2CData header goes out ahead of the cut, wherever it ended, so that its
          // grant gets a record. The cut then ends the PDU's data as a digest error.
          send_header    = header_allowed;
          header_pending = 1'b1;
        end else if (cut) begin
          // transfer ends inside the PDU
          cut_needs_data = header_done && pdu_kind == KIND_H2C && pdu_has_data && !data_done;
          cut_data_ok    = !tail_pending && adata_free && (!data_started || data_due);
          send_cut_error = hdr_free && (!cut_needs_data || cut_data_ok);
          send_data      = send_cut_error && cut_needs_data && data_started;
          send_dummy     = send_cut_error && cut_needs_data && !data_started;
          part_done      = send_cut_error;
        end else begin
          if (header_due) begin
            send_header    = header_allowed;
            header_pending = !header_allowed || header_due_again;
          end
          if (data_needed) begin
            send_data    = data_due && !tail_pending && adata_free;
            data_pending = !send_data;
          end
          if (phase_marks && pdu_control && last_here && !end_sent) begin
            send_end       = header_done && !send_header && hdr_free;
            header_pending = header_pending || !send_end;
          end
          part_done = !header_pending && !data_pending && !digest_blocked;
          pdu_ends  = phase_marks && last_here && part_done;
        end
      end

      // PDU that starts in this pass, or the current one when its fields are not yet known
      if (phase_fresh || phase_straddle) begin
        new_exists = 1'b1;
      end else if (pdu_ends && !drop_after && last_lane != 5'd31) begin
        new_exists = (6'(next_lane) < beat_end);
      end

      if (new_exists) begin
        new_h2c_here = new_complete && new_type_ok && (new_kind == KIND_H2C)
                    && (new_hext <= 7'(new_kept));
        send_new_header = new_h2c_here && !new_short && !in_last && lookup_allowed
                       && !(phase_marks && !header_done) && !send_end;
        // A header that starts in the previous beat must leave its first beat now, while that
        // beat is still at hand. One that starts in this beat can also leave from the previous
        // beat one pass later, so it never holds the take. At lane 0 it leaves at once, since
        // its second beat is due in the next beat.
        send_new_first = (phase_straddle ? straddle_other
                                         : phase_fresh && new_type_ok && new_kind != KIND_H2C)
                      && new_complete && !new_short && !in_last && hdr_free;
        if (phase_straddle) begin
          new_blocks = new_complete && (new_short || in_last || (straddle_h2c && !lookup_allowed)
                                        || (straddle_other && !hdr_free));
        end else begin
          new_blocks = new_complete && (new_short || in_last);
        end
        if (!new_complete && in_last) begin
          send_cut_error = hdr_free && !send_header && !send_end;
          new_blocks     = !send_cut_error;
        end
      end

      if (phase_fresh || phase_straddle) begin
        take = !new_blocks;
      end else if (wait_marks) begin
        take = 1'b0;
      end else if (cut) begin
        take = part_done;
      end else if (pdu_ends) begin
        take = !new_exists || !new_blocks;
      end else begin
        take = part_done && !(phase_marks && last_here);
      end
    end
  end

  assign in_take = take;

  // Lookup goes out with the header beat that ends an H2CData header, or with the error item of
  // one that fails framing before that beat.
  logic send_fault;
  logic fault_lookup;

  assign lookup_valid = send_new_header || (send_header && header_is_last && pdu_kind == KIND_H2C)
                     || (send_fault && fault_lookup);
  assign lookup_conn  = (pdu_fault != ERR_NONE) ? pdu_conn : in_conn;

  // HEADER FUNNEL
  logic [4:0]   header_shift;
  logic         header_use_previous;
  logic [255:0] header_aligned;

  // Configuration beats pass with no shift: a configuration transfer starts with a fresh PDU
  // state at lane 0, which gives exactly that.
  assign header_shift        = (pdu_marks && header_done && last_here) ? next_lane : pdu_start;
  assign header_use_previous = phase_straddle || (pdu_fields && !header_done && pdu_near != header_beat);

  ntrx_byte_funnel u_header_funnel (
    .current      (in_data),
    .previous     (in_prev),
    .use_previous (header_use_previous),
    .shift        (header_shift),
    .aligned      (header_aligned)
  );

  // DATA FUNNEL
  logic [4:0]   data_shift;
  logic         data_funnel_previous;
  logic [255:0] data_aligned;

  assign data_shift           = tail_pending ? tail_lane : pdu_data_lane;
  assign data_funnel_previous = tail_pending ? tail_in_prev : data_use_previous;

  ntrx_byte_funnel u_data_funnel (
    .current      (in_data),
    .previous     (in_prev),
    .use_previous (data_funnel_previous),
    .shift        (data_shift),
    .aligned      (data_aligned)
  );

  // ERROR ITEM FOR A FAULTY PDU
  // An H2CData header whose framing fails before its header beat went out sends its error item
  // with a lookup, so that the termination takes the lookup's path through the tracker.
  assign fault_lookup = (pdu_fault == ERR_FRAMING) && (pdu_kind == KIND_H2C) && !header_done;
  assign send_fault   = (pdu_fault != ERR_NONE) && hdr_free && (!fault_lookup || lookup_allowed && !lookup_hold);

  // HEADER CHANNEL REGISTER
  logic header_load;
  logic header_last_sent;

  assign header_load      = send_header || send_new_header || send_new_first || send_end || send_config
                         || send_cut_error || send_fault;
  assign header_last_sent = send_new_header || (send_header && header_is_last && !pdu_control) || send_end;
  assign hdr_load         = header_load;

  // The digest units take their lane mask ready-made beside the count.
  function automatic logic [31:0] lanes(input logic [5:0] count);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = (6'(lane) < count);
    end
    return mask;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_fault <= 1'b0;
    end else begin
      if (header_load) begin
        hdr_valid <= 1'b1;
      end else if (hdr_ready) begin
        hdr_valid <= 1'b0;
      end
      hdr_fault <= send_new_header && (new_fault != ERR_NONE) || send_fault && fault_lookup;
    end
  end

  // A first beat is chosen by the phase rather than by send_new_first, which keeps the field
  // rotation off the lane mask. Error items sent in these phases ignore the count.
  logic [5:0] header_bytes;

  always_comb begin
    if (send_new_header) begin
      header_bytes = 6'(new_hext);
    end else if (send_config) begin
      header_bytes = in_bytes;
    end else if (phase_fresh || phase_straddle) begin
      header_bytes = 6'd32;
    end else if (send_end) begin
      header_bytes = 6'd0;
    end else begin
      header_bytes = header_is_last ? header_left : 6'd32;
    end
  end

  // The header register sits on a clock gate, so the late load decision drives one cell
  // instead of the enables of 300 flops.
  logic header_clk;

  ntrx_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_data     <= header_aligned;
    hdr_config   <= send_config;
    hdr_error    <= send_cut_error || send_fault;
    hdr_code     <= send_fault ? pdu_fault : ERR_FRAMING;
    hdr_conn     <= send_fault ? pdu_conn : in_conn;
    hdr_transfer <= transfer;
    hdr_bytes    <= header_bytes;
    hdr_keep     <= lanes(header_bytes);
    if (send_new_header) begin
      hdr_first <= 1'b1;
      hdr_last  <= 1'b1;
      hdr_kind  <= KIND_H2C;
    end else if (send_new_first) begin
      hdr_first <= 1'b1;
      hdr_last  <= 1'b0;
      hdr_kind  <= new_kind;
    end else if (send_end) begin
      hdr_first <= 1'b0;
      hdr_last  <= 1'b1;
      hdr_kind  <= pdu_kind;
    end else if (send_config) begin
      hdr_first <= 1'b1;
      hdr_last  <= 1'b1;
      hdr_kind  <= KIND_ICREQ;
    end else begin
      hdr_first <= (header_beat == 2'd0);
      hdr_last  <= header_is_last && !pdu_control;
      hdr_kind  <= pdu_kind;
    end
  end

  // DATA CHANNEL REGISTER
  logic       data_load;
  logic       data_load_last;
  logic       data_load_ready;
  logic       release_hold;
  logic [5:0] data_bytes;

  assign data_load       = tail_send || send_data || send_dummy;
  assign data_load_last  = tail_send || send_dummy || (send_data && data_last && !data_bunch);
  assign data_load_ready = tail_send ? tail_ready
                         : (!data_load_last || !pdu_ddgst || digest_complete || cut);
  assign release_hold    = adata_hold && (digest_complete || (pass_pdu && cut));

  always_comb begin
    if (tail_send) begin
      data_bytes = tail_bytes;
    end else if (send_dummy) begin
      // No byte of the PDU's data arrived, so the beat that carries the cut has no lanes and
      // placement writes nothing for it.
      data_bytes = 6'd0;
    end else begin
      data_bytes = data_load_last ? data_last_bytes : 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adata_valid <= 1'b0;
      adata_hold  <= 1'b0;
    end else begin
      if (data_load) begin
        adata_valid <= data_load_ready;
        adata_hold  <= !data_load_ready;
      end else if (release_hold) begin
        adata_valid <= 1'b1;
        adata_hold  <= 1'b0;
      end else if (adata_ready) begin
        adata_valid <= 1'b0;
      end
    end
  end

  logic data_clk;

  ntrx_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    adata_data  <= data_aligned;
    adata_conn  <= tail_send ? tail_conn : in_conn;
    adata_last  <= data_load_last;
    adata_bytes <= data_bytes;
    crc_keep    <= lanes(data_bytes);
    if (tail_send) begin
      adata_first <= 1'b0;
      adata_check <= tail_check;
    end else begin
      adata_first <= !data_running;
      adata_check <= pdu_ddgst;
    end
  end

  // The digest and the cut mark can still change while the last beat waits for its digest.
  always_ff @(posedge clk) begin
    if (data_load || release_hold) begin
      adata_digest <= digest_now;
    end
    if (data_load) begin
      adata_cut <= tail_send ? tail_cut_now : cut;
    end else if (release_hold) begin
      adata_cut <= adata_cut || cut;
    end
  end

  // DATA DIGEST VERDICTS
  // The check returns a fixed two cycles after the last beat is taken, and the cut and enable
  // flags follow it through two registers.
  logic [1:0] verdict_flags [2];

  assign crc_valid  = adata_valid && adata_ready;
  assign crc_first  = adata_first;
  assign crc_digest = adata_digest;

  always_ff @(posedge clk) begin
    if (crc_valid && adata_last) begin
      verdict_flags[0] <= {adata_cut, adata_check};
    end
    verdict_flags[1] <= verdict_flags[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddgst_valid <= 1'b0;
      ddgst_bad   <= 1'b0;
    end else begin
      ddgst_valid <= crc_check_valid;
      ddgst_bad   <= crc_check_valid && (verdict_flags[1][1] || (verdict_flags[1][0] && !crc_check_good));
    end
  end

  // MARKS
  // The last byte is the start lane plus PLEN less one. Its beat is PLEN's beat count plus a
  // carry of -1, 0 or 1 from the low five bits. The beat counter starts with the carry taken
  // off, so it meets PLEN's beat count itself and no adder spans PLEN. The data end and the
  // digest lie at most four bytes before the last byte, in its beat or the one before.
  logic        data_digest;
  logic [5:0]  start_sum;
  logic        last_below;
  logic        last_above;
  logic [3:0]  last_low_lane;  // last byte in lane k
  logic [4:0]  last_lane_new;
  logic [3:0]  ahead_new;

  // The carry and the low lanes of the last byte are compares of PLEN's low bits with values
  // kept beside the start lane, so they need no adder.
  logic [5:0]  start_room;       // 32 less the start lane
  logic [4:0]  plen_for_lane [4]; // PLEN's low bits that put the last byte in lane k

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      last_low_lane[k] = (pdu_plen[4:0] == plen_for_lane[k]);
    end
  end

  assign data_digest   = pdu_ddgst && pdu_has_data;
  assign start_sum     = 6'(pdu_plen[4:0]) + 6'(pdu_start);
  assign last_below    = (pdu_plen[4:0] == 5'd0) && (pdu_start == 5'd0);
  assign last_above    = (6'(pdu_plen[4:0]) > start_room);
  assign last_lane_new = start_sum[4:0] - 5'd1;
  assign ahead_new     = 4'(pdu_near) + (last_below ? 4'd4 : last_above ? 4'd2 : 4'd3) + 4'(in_take);

  // In the pass after the fields the head beat is at most the PDU's third, so the first flags
  // need only PLEN's low beat bits and a zero test on the rest.
  logic       plen_small;
  logic [3:0] near_beat;
  logic [3:0] last_near;      // last byte that many beats after the head beat

  assign plen_small = (pdu_plen[31:8] == 24'd0);
  assign near_beat  = 4'(pdu_near);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (last_below) begin
        last_near[k] = plen_small && (4'(pdu_plen[7:5]) == near_beat + 4'(k) + 4'd1);
      end else if (last_above) begin
        last_near[k] = plen_small && (4'(pdu_plen[7:5]) == near_beat + 4'(k) - 4'd1);
      end else begin
        last_near[k] = plen_small && (4'(pdu_plen[7:5]) == near_beat + 4'(k));
      end
    end
  end

  // END FLAGS
  // The last byte has a flag for the head beat and the two beats after it, which shift on a
  // take, so the take only chooses between flops. The compare that refills the third flag
  // takes both sides straight from registers.
  logic data_end_behind_new;
  logic digest_behind_new;

  assign data_end_behind_new = data_digest && (|last_low_lane);
  assign digest_behind_new   = data_digest && (|last_low_lane[2:0]);

  always_comb begin
    if (phase_wait) begin
      next_lane_next = start_sum[4:0];
      last_here_next = in_take ? last_near[1] : last_near[0];
    end else begin
      next_lane_next = next_lane;
      last_here_next = in_take ? last_next : last_here;
    end
  end

  always_ff @(posedge clk) begin
    next_lane <= next_lane_next;
    last_here <= last_here_next;
    if (phase_wait) begin
      last_lane       <= last_lane_new;
      data_end_lane   <= last_lane_new - (data_digest ? 5'd4 : 5'd0);
      digest_lane     <= last_lane_new - (data_digest ? 5'd3 : 5'd31);
      data_end_behind <= data_end_behind_new;
      digest_behind   <= digest_behind_new;
      last_next       <= in_take ? last_near[2] : last_near[1];
      last_after      <= in_take ? last_near[3] : last_near[2];
      if (in_take) begin
        data_end_here <= data_end_behind_new ? last_near[2] : last_near[1];
        digest_here   <= digest_behind_new ? last_near[2] : last_near[1];
      end else begin
        data_end_here <= data_end_behind_new ? last_near[1] : last_near[0];
        digest_here   <= digest_behind_new ? last_near[1] : last_near[0];
      end
    end else if (in_take) begin
      last_next     <= last_after;
      last_after    <= (28'(pdu_plen[31:5]) == beat_ahead);
      data_end_here <= data_end_behind ? last_after : last_next;
      digest_here   <= digest_behind ? last_after : last_next;
    end
  end

  // STATE UPDATE
  logic pdu_restart;       // next beat starts a fresh PDU at lane 0
  logic pdu_begin;         // a PDU starts in this pass, or its fields complete
  logic pdu_new;           // the PDU that starts is not the current one
  logic transfer_end;
  logic verdict_current;

  assign transfer_end    = in_take && in_last;
  assign pdu_restart     = transfer_end || (in_take && pdu_ends && !new_exists);
  assign pdu_begin       = pass_pdu && new_exists && !send_cut_error && (phase_straddle || !new_blocks || new_complete);
  assign pdu_new         = pdu_begin && !phase_straddle;
  assign verdict_current = (pending == 3'd1) && header_done;

  assign marks_next = !pdu_restart && !pdu_new && (pdu_marks || (phase_wait && pdu_fault == ERR_NONE));
  assign start_next = pdu_restart ? 5'd0 : pdu_begin ? field_lane : pdu_start;

  always_ff @(posedge clk) begin
    if (!rst_n || pdu_restart) begin
      start_room <= 6'd32;
      for (int k = 0; k < 4; k++) begin
        plen_for_lane[k] <= 5'(k + 1);
      end
    end else if (pdu_begin) begin
      start_room <= 6'd32 - 6'(field_lane);
      for (int k = 0; k < 4; k++) begin
        plen_for_lane[k] <= 5'(k + 1) - field_lane;
      end
    end
  end

  // transfer and verdicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer   <= 2'd0;
      drop       <= 1'b0;
      drop_after <= 1'b0;
      pending    <= 3'd0;
    end else begin
      pending <= pending + 3'(header_last_sent) - 3'(verdict_valid);
      if (verdict_valid && verdict_fatal && verdict_transfer == transfer && !transfer_end) begin
        if (verdict_current && !pdu_ends) begin
          drop_after <= 1'b1;
        end else begin
          drop <= 1'b1;
        end
      end
      if (send_fault) begin
        drop <= 1'b1;
      end
      if (pass_pdu && pdu_ends && drop_after) begin
        drop       <= 1'b1;
        drop_after <= 1'b0;
      end
      if (transfer_end) begin
        transfer   <= transfer + 2'd1;
        drop       <= 1'b0;
        drop_after <= 1'b0;
      end
    end
  end

  // current PDU progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_fresh    <= 1'b1;
      pdu_fields   <= 1'b0;
      pdu_marks    <= 1'b0;
      pdu_fault    <= ERR_NONE;
      pdu_start    <= 5'd0;
      field_lane   <= 5'd0;
      field_hot    <= lane_hot(5'd0);
      header_beat  <= 2'd0;
      header_done  <= 1'b0;
      end_sent     <= 1'b0;
      data_running <= 1'b0;
      data_done    <= 1'b0;
      data_sent    <= 1'b0;
      digest_mask  <= 4'd0;
      tail_pending <= 1'b0;
    end else begin
      pdu_marks  <= marks_next;
      pdu_start  <= start_next;
      field_lane <= (marks_next && last_here_next) ? next_lane_next : start_next;
      if (marks_next && last_here_next) begin
        field_hot <= phase_wait ? lane_hot(start_sum[4:0]) : lane_hot(next_lane);
      end else if (pdu_restart) begin
        field_hot <= lane_hot(5'd0);
      end else if (!pdu_begin) begin
        field_hot <= lane_hot(pdu_start);
      end
      if (send_fault) begin
        pdu_fault <= ERR_NONE;
      end
      if (tail_send) begin
        tail_pending <= 1'b0;
      end
      if (send_data && data_bunch) begin
        tail_pending <= 1'b1;
      end
      if (send_end) begin
        end_sent <= 1'b1;
      end
      if (send_header) begin
        header_beat <= header_beat + 2'd1;
        header_done <= header_is_last;
      end
      if (send_data) begin
        data_running <= 1'b1;
        data_done    <= data_last;
        data_sent    <= 1'b1;
      end
      if (send_dummy) begin
        data_done <= 1'b1;
      end
      if (digest_capture) begin
        digest_mask <= digest_mask_now;
      end
      if (in_take) begin
        data_sent <= 1'b0;
      end
      if (pdu_begin) begin
        pdu_fresh <= 1'b0;
      end
      if (pdu_new) begin
        header_beat  <= 2'd0;
        header_done  <= 1'b0;
        end_sent     <= 1'b0;
        data_running <= 1'b0;
        data_done    <= 1'b0;
        data_sent    <= 1'b0;
        digest_mask  <= 4'd0;
        pdu_fields   <= 1'b0;
      end
      if (pdu_begin && new_complete) begin
        pdu_fields <= 1'b1;
        pdu_fault  <= new_fault;
        if (send_new_header || send_new_first) begin
          header_beat <= 2'd1;
          header_done <= send_new_header;
        end
      end
      if (pdu_restart) begin
        pdu_fresh    <= 1'b1;
        pdu_fields   <= 1'b0;
        header_beat  <= 2'd0;
        header_done  <= 1'b0;
        end_sent     <= 1'b0;
        data_running <= 1'b0;
        data_done    <= 1'b0;
        data_sent    <= 1'b0;
        digest_mask  <= 4'd0;
      end
    end
  end

  // PDU FIELDS, MARKS, DIGEST AND TAIL
  always_ff @(posedge clk) begin
    if (tail_pending && in_take) begin
      tail_in_prev <= 1'b1;
    end
    if (tail_pending && tail_cut_now) begin
      tail_cut <= 1'b1;
    end
    if (send_data && data_bunch) begin
      tail_lane      <= pdu_data_lane;
      tail_bytes     <= data_last_bytes;
      tail_in_prev   <= in_take;
      tail_conn      <= in_conn;
      tail_check     <= pdu_ddgst;
      tail_cut       <= cut;
      tail_digest_ok <= digest_complete;
    end
    if (digest_capture) begin
      digest <= digest_now;
    end

    if (phase_wait) begin
      beat_ahead <= 28'(ahead_new);
    end else if (in_take) begin
      beat_ahead <= beat_ahead + 28'd1;
    end
    if (in_take) begin
      pdu_near  <= (pdu_near == 2'd3) ? 2'd3 : pdu_near + 2'd1;
      pdu_avail <= (pdu_avail > 9'd479) ? 9'd511 : pdu_avail + 9'd32;
    end

    if (pdu_begin) begin
      pdu_conn    <= in_conn;
      field_mask  <= new_mask;
      field_bytes <= fields;
    end
    if (pdu_new) begin
      pdu_near  <= in_take ? 2'd1 : 2'd0;
      pdu_avail <= 9'(new_avail) + (in_take ? 9'd32 : 9'd0);
    end
    if (pdu_begin && new_complete) begin
      pdu_kind      <= new_kind;
      pdu_ddgst     <= new_ddgst;
      pdu_plen      <= new_plen;
      pdu_pdo       <= new_pdo;
      pdu_hext      <= new_hext;
      pdu_data_lane <= field_lane + new_pdo[4:0];
    end
  end

endmodule
