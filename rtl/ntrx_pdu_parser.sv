// Header decode and checks, capsule assembly and configuration writes.
module ntrx_pdu_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HEADER CHANNEL FROM THE ALIGNER
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic [5:0]   hdr_bytes,
  input  logic         hdr_first,
  input  logic         hdr_last,
  input  logic [1:0]   hdr_kind,
  input  logic         hdr_config,
  input  logic         hdr_error,
  input  logic [3:0]   hdr_code,
  input  logic [7:0]   hdr_conn,
  input  logic [1:0]   hdr_transfer,
  input  logic         hdr_fault,

  // STATUS TO THE ALIGNER
  output logic         verdict_valid,
  output logic         verdict_fatal,
  output logic [1:0]   verdict_transfer,
  output logic         config_busy,

  // HEADER DIGEST
  output logic         crc_valid,
  input  logic         crc_check_valid,
  input  logic         crc_check_good,

  // CONFIGURATION REGISTERS
  output logic         cfg_write_valid,
  input  logic         cfg_write_ready,
  output logic         cfg_write_conn_ctrl,
  output logic [7:0]   cfg_write_conn,
  output logic [5:0]   cfg_write_value,
  input  logic         cfg_busy,
  input  logic         cfg_read_hdgst,
  input  logic         cfg_read_ddgst,

  // H2CDATA HEADER EVENT
  output logic         h2c_valid,
  output logic [7:0]   h2c_conn,
  output logic [15:0]  h2c_cccid,
  output logic [15:0]  h2c_ttag,
  output logic [31:0]  h2c_datao,
  output logic [31:0]  h2c_datal,
  output logic         h2c_last_pdu,
  output logic         h2c_has_data,
  output logic [3:0]   h2c_err,
  input  logic         h2c_fault_valid,
  input  logic         h2c_fault_drop,

  // FATAL ERRORS
  output logic         perr_valid,
  input  logic         perr_ready,
  output logic [7:0]   perr_conn,
  output logic [3:0]   perr_code,

  // CAPSULES AND CONTROL PDUS
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [511:0] cap_data,
  output logic         cap_kind,
  output logic [7:0]   cap_conn
);

  import ntrx_pkg::*;

  localparam logic [1:0] KIND_CAP = PDU_CAPSULE[2:1];
  localparam logic [1:0] KIND_H2C = PDU_H2C_DATA[2:1];

  // FAILED TRANSFER
  // After a fatal error the rest of that transfer is taken and ignored.
  logic       failed_valid;
  logic [1:0] failed_transfer;
  logic       item_dropped;

  assign item_dropped = failed_valid && (hdr_transfer == failed_transfer);

  // CONFIGURATION WRITES
  logic [3:0] slot_valid;
  logic [3:0] slot_conn_ctrl;
  logic [7:0] slot_conn  [4];
  logic [5:0] slot_value [4];
  logic [1:0] slot_next;

  always_comb begin
    slot_next = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (slot_valid[g]) begin
        slot_next = 2'(g);
      end
    end
  end

  assign cfg_write_valid     = (slot_valid != 4'd0);
  assign cfg_write_conn_ctrl = slot_conn_ctrl[slot_next];
  assign cfg_write_conn      = slot_conn[slot_next];
  assign cfg_write_value     = slot_value[slot_next];
  assign config_busy         = cfg_write_valid || cfg_busy;

  // ITEM ACCEPTANCE
  // A capsule's first item goes to a register of its own, so it can be taken while the entry
  // ahead is still checked or offered. The capsule register is claimed by a capsule's second
  // item or a control PDU's first item.
  logic a_busy;             // capsule register holds or builds an entry
  logic [1:0] a_transfer;
  logic p2_valid;
  logic check_open;         // an H2CData header is checked or waits for the tracker
  logic is_pdu;
  logic is_h2c;
  logic is_capsule;
  logic fault_item;         // error item of an H2CData header that fails framing, with its lookup
  logic consume;
  logic [1:0] beat_index;
  logic a_free;
  logic a_claim;

  assign is_pdu     = !hdr_config && !hdr_error;
  assign is_h2c     = is_pdu && (hdr_kind == KIND_H2C);
  assign is_capsule = hdr_kind == KIND_CAP;
  assign fault_item = hdr_error && hdr_fault;
  assign a_free     = !a_busy || (cap_valid && cap_ready);
  assign a_claim    = is_capsule ? (!hdr_first && beat_index == 2'd1) : hdr_first;

  // The last item of an entry waits while an error is on offer. A capsule can start while the
  // one ahead is checked, and its own error would otherwise overwrite that one's. Last items and
  // errors also wait while an H2CData header is checked, so that nothing behind a header that
  // fails in itself is taken before its verdict. A fault item is taken at once, like a header.
  // Other error items wait for the configuration writes ahead of them, so that their fatal
  // error reaches the grant pipeline after them.
  always_comb begin
    if (hdr_config) begin
      hdr_ready = !config_busy;
    end else if (hdr_error) begin
      hdr_ready = hdr_fault || !config_busy && !p2_valid && !perr_valid && !check_open;
    end else if (is_h2c || item_dropped) begin
      hdr_ready = 1'b1;
    end else if (hdr_first) begin
      hdr_ready = !config_busy && !perr_valid && (is_capsule || a_free);
    end else begin
      hdr_ready = (!a_claim || a_free) && !(hdr_last && (perr_valid || check_open));
    end
  end

  assign consume   = hdr_valid && hdr_ready;
  assign crc_valid = consume && is_pdu;

  // HEADER FIELDS
  logic        flags_hdgst;
  logic        flags_ddgst;
  logic [7:0]  field_pdo;
  logic [31:0] field_plen;
  logic [31:0] data_length;
  logic [9:0]  data_room;
  logic        flag_mismatch;

  assign flags_hdgst = hdr_data[8];
  assign flags_ddgst = hdr_data[9];
  assign field_pdo   = hdr_data[31:24];
  assign field_plen  = hdr_data[63:32];
  assign data_room   = 10'(field_pdo) + (flags_ddgst ? 10'd4 : 10'd0);
  assign data_length = field_plen - 32'(data_room);

  always_comb begin
    if (hdr_kind == KIND_H2C) begin
      flag_mismatch = (flags_hdgst != cfg_read_hdgst) || (flags_ddgst != cfg_read_ddgst);
    end else if (hdr_kind == KIND_CAP) begin
      flag_mismatch = (flags_hdgst != cfg_read_hdgst);
    end else begin
      flag_mismatch = 1'b0;
    end
  end

  // Per-PDU state kept from the first header beat.
  logic       pdu_flag_error;
  logic       pdu_digest;

  always_ff @(posedge clk) begin
    if (consume && is_pdu) begin
      if (hdr_first) begin
        pdu_flag_error <= flag_mismatch;
        pdu_digest     <= flags_hdgst && (hdr_kind == KIND_H2C || hdr_kind == KIND_CAP);
        beat_index     <= 2'd1;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // H2CDATA FIELDS
  // The event fields stay in these registers until the next H2CData header, which cannot
  // arrive before the event has gone out. A header that fails framing sends zero CCCID and
  // TTAG, and no data follows it.
  logic [31:0] p2_data_length;

  always_ff @(posedge clk) begin
    if (consume && (is_h2c || fault_item)) begin
      h2c_conn       <= hdr_conn;
      h2c_cccid      <= hdr_fault ? 16'd0 : hdr_data[79:64];
      h2c_ttag       <= hdr_fault ? 16'd0 : hdr_data[95:80];
      h2c_datao      <= hdr_data[127:96];
      h2c_datal      <= hdr_data[159:128];
      h2c_last_pdu   <= hdr_data[10];
      h2c_has_data   <= (field_plen > 32'(data_room)) && !hdr_fault;
      p2_data_length <= data_length;
    end
  end

  // CHECK STAGE
  logic       check_load;
  logic       p2_kind_h2c;
  logic       p2_kind_cap;
  logic       p2_suppress;
  logic       p2_framing;
  logic       p2_verdict;       // the aligner counts this item's verdict
  logic       p2_flag_error;
  logic       p2_digest;
  logic [7:0] p2_conn;
  logic [1:0] p2_transfer;

  assign check_load = consume && (is_pdu && hdr_last || fault_item);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= check_load;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      p2_kind_h2c   <= (hdr_kind == KIND_H2C);
      p2_kind_cap   <= (hdr_kind == KIND_CAP);
      p2_suppress   <= item_dropped;
      p2_framing    <= hdr_fault;
      p2_verdict    <= !hdr_error;
      p2_flag_error <= hdr_first ? flag_mismatch : pdu_flag_error;
      p2_digest     <= hdr_first ? (flags_hdgst && hdr_kind == KIND_H2C) : pdu_digest;
      p2_conn       <= hdr_conn;
      p2_transfer   <= hdr_transfer;
    end
  end

  logic       p2_dropped;
  logic       digest_bad;
  logic       datal_bad;
  logic [3:0] h2c_error;
  logic       capsule_error;
  logic       p2_fatal;
  logic       p2_defer;
  logic       fault_wait;

  assign p2_dropped    = p2_suppress || (failed_valid && failed_transfer == p2_transfer);
  assign digest_bad    = p2_digest && !(crc_check_valid && crc_check_good);
  assign datal_bad     = (h2c_datal == 32'd0) || (h2c_datal != p2_data_length);
  assign capsule_error = p2_flag_error || digest_bad;

  always_comb begin
    if (p2_framing) begin
      h2c_error = ERR_FRAMING;
    end else if (p2_flag_error) begin
      h2c_error = ERR_DIGEST;
    end else if (digest_bad) begin
      h2c_error = ERR_HDGST;
    end else if (datal_bad) begin
      h2c_error = ERR_DATAL;
    end else begin
      h2c_error = ERR_NONE;
    end
  end

  always_comb begin
    if (p2_kind_h2c) begin
      p2_fatal = (h2c_error != ERR_NONE);
    end else if (p2_kind_cap) begin
      p2_fatal = capsule_error;
    end else begin
      p2_fatal = 1'b0;
    end
  end

  // Only the tracker knows whether a closed connection comes first, so a header that fails in
  // itself waits for the tracker's answer before its verdict. A framing fault is fatal anyway.
  assign p2_defer   = p2_kind_h2c && !p2_framing && !p2_dropped && (h2c_error != ERR_NONE);
  assign check_open = fault_wait || (p2_valid && p2_kind_h2c);

  // H2CDATA EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2c_valid <= 1'b0;
    end else begin
      h2c_valid <= p2_valid && p2_kind_h2c && !p2_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid && p2_kind_h2c) begin
      h2c_err <= h2c_error;
    end
  end

  // VERDICTS
  // While the answer is awaited the check stage keeps its transfer, as nothing else is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      fault_wait    <= 1'b0;
    end else begin
      verdict_valid <= p2_valid && p2_verdict && !p2_defer || fault_wait && h2c_fault_valid;
      if (p2_valid && p2_defer) begin
        fault_wait <= 1'b1;
      end else if (h2c_fault_valid) begin
        fault_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid || fault_wait) begin
      verdict_fatal    <= fault_wait ? h2c_fault_drop : p2_fatal && !p2_dropped;
      verdict_transfer <= p2_transfer;
    end
  end

  // CAPSULE REGISTER
  // Capsule beats carry PDU bytes 8 to 71 of the entry, control PDUs bytes 0 to 63, with
  // bytes past the header channel's length set to zero. A control PDU ends with an item of
  // no bytes at its last byte. The register is written in four regions (bytes 0, 24, 32 and
  // 56 on), each on its own clock gate. A capsule's entry bytes 0 to 23 wait in the head
  // register until its second item.
  localparam int REGION_FIRST [5] = '{0, 24, 32, 56, 64};

  logic         a_write;
  logic         second_beat;
  logic         third_beat;
  logic         head_write;
  logic [191:0] capsule_head;
  logic [3:0]   region_write;
  logic [511:0] a_next;

  assign a_write     = consume && is_pdu && !is_h2c && !item_dropped;
  assign second_beat = !hdr_first && beat_index == 2'd1;
  assign third_beat  = !hdr_first && beat_index == 2'd2;
  assign head_write  = a_write && is_capsule && hdr_first;

  logic head_clk;

  ntrx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_write),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    capsule_head <= hdr_data[255:64];
  end

  always_comb begin
    if (is_capsule) begin
      region_write = {third_beat, second_beat, second_beat, second_beat};
    end else begin
      region_write = {hdr_first || second_beat, hdr_first || second_beat, hdr_first, hdr_first};
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (is_capsule) begin
        if (i < 24) begin
          a_next[i*8+:8] = capsule_head[i*8+:8];
        end else if (i < 56) begin
          a_next[i*8+:8] = hdr_data[(i-24)*8+:8];
        end else begin
          a_next[i*8+:8] = hdr_data[(i-56)*8+:8];
        end
      end else begin
        if (i < 32) begin
          a_next[i*8+:8] = (6'(i) < hdr_bytes) ? hdr_data[i*8+:8] : 8'd0;
        end else begin
          a_next[i*8+:8] = (!hdr_first && 6'(i - 32) < hdr_bytes) ? hdr_data[(i-32)*8+:8] : 8'd0;
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_region
    localparam int BITS = (REGION_FIRST[r+1] - REGION_FIRST[r]) * 8;

    logic            region_clk;
    logic [BITS-1:0] bits;

    ntrx_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (a_write && region_write[r]),
      .scan_en   (scan_en),
      .gated_clk (region_clk)
    );

    always_ff @(posedge region_clk) begin
      bits <= a_next[REGION_FIRST[r]*8+:BITS];
    end

    assign cap_data[REGION_FIRST[r]*8+:BITS] = bits;
  end

  always_ff @(posedge clk) begin
    if (a_write && a_claim) begin
      cap_kind   <= !is_capsule;
      cap_conn   <= hdr_conn;
      a_transfer <= hdr_transfer;
    end
  end

  // CAPSULE, ERROR AND TRANSFER STATE
  logic p2_capsule_good;

  assign p2_capsule_good = p2_valid && !p2_kind_h2c && !p2_dropped && !(p2_kind_cap && capsule_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_busy       <= 1'b0;
      cap_valid    <= 1'b0;
      perr_valid   <= 1'b0;
      failed_valid <= 1'b0;
      slot_valid   <= 4'd0;
    end else begin

      // capsule register
      if (cap_valid && cap_ready) begin
        cap_valid <= 1'b0;
        a_busy    <= 1'b0;
      end
      if (p2_capsule_good) begin
        cap_valid <= 1'b1;
      end else if (p2_valid && !p2_kind_h2c && !cap_valid) begin
        a_busy <= 1'b0;
      end
      if (consume && hdr_error && a_busy && !cap_valid) begin
        a_busy <= 1'b0;
      end
      if (a_busy && !cap_valid && failed_valid && failed_transfer == a_transfer) begin
        a_busy <= 1'b0;
      end
      if (a_write && a_claim) begin
        a_busy <= 1'b1;
      end

      // fatal errors
      if (perr_valid && perr_ready) begin
        perr_valid <= 1'b0;
      end
      if (consume && hdr_transfer != failed_transfer) begin
        failed_valid <= 1'b0;
      end
      if (consume && hdr_error && !hdr_fault && !item_dropped) begin
        perr_valid      <= 1'b1;
        perr_conn       <= hdr_conn;
        perr_code       <= hdr_code;
        failed_valid    <= 1'b1;
        failed_transfer <= hdr_transfer;
      end
      if (p2_valid && p2_fatal && !p2_dropped && !p2_defer || fault_wait && h2c_fault_valid && h2c_fault_drop) begin
        failed_valid    <= 1'b1;
        failed_transfer <= p2_transfer;
      end
      if (p2_valid && p2_kind_cap && capsule_error && !p2_dropped) begin
        perr_valid <= 1'b1;
        perr_conn  <= p2_conn;
        perr_code  <= p2_flag_error ? ERR_DIGEST : ERR_HDGST;
      end

      // configuration slots
      if (cfg_write_valid && cfg_write_ready) begin
        slot_valid[slot_next] <= 1'b0;
      end
      if (consume && hdr_config) begin
        for (int g = 0; g < 4; g++) begin
          slot_valid[g] <= (hdr_bytes >= 6'(8 * g + 8))
                        && (hdr_data[g*64+8+:8] == 8'd0 || hdr_data[g*64+:16] == 16'h0100);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && hdr_config) begin
      for (int g = 0; g < 4; g++) begin
        slot_conn_ctrl[g] <= (hdr_data[g*64+8+:8] == 8'd0);
        slot_conn[g]      <= hdr_data[g*64+:8];
        slot_value[g]     <= hdr_data[g*64+32+:6];
      end
    end
  end

endmodule
