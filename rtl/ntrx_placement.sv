// Placement unit: stages H2CData payload and writes it to the host buffers.
module ntrx_placement
  import ntrx_pkg::*;
#(
  parameter int WC_ENTRIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              por_n,
  input  logic              scan_en,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic [3:0]        bist_error,

  // DATA CHANNEL
  input  logic         adata_valid,
  output logic         adata_ready,
  input  logic [255:0] adata_data,
  input  logic [5:0]   adata_bytes,
  input  logic         adata_last,
  input  logic [7:0]   adata_conn,
  input  logic         ddgst_valid,
  input  logic         ddgst_bad,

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

  // SLOT READS
  output logic        slot_rd_valid,
  input  logic        slot_rd_ready,
  output logic [8:0]  slot_rd_slot,
  input  logic        slot_rd_resp_valid,
  input  logic [63:0] slot_rd_addr,
  input  logic [8:0]  slot_rd_bufid,
  input  logic [17:0] slot_rd_r2to,
  input  logic [17:0] slot_rd_r2tl,

  // GRANT DONE
  output logic        gdone_valid,
  input  logic        gdone_ready,
  output logic [7:0]  gdone_conn,
  output logic [8:0]  gdone_ttag,
  output logic [15:0] gdone_cccid,
  output logic [8:0]  gdone_slot,
  output logic [8:0]  gdone_bufid,
  output logic [17:0] gdone_bytes,
  output logic [2:0]  gdone_status,
  output logic        gdone_cmd_last,
  output logic        gdone_close,

  // HOST WRITE MASTER
  output logic         host_awvalid,
  input  logic         host_awready,
  output logic [3:0]   host_awid,
  output logic [63:0]  host_awaddr,
  output logic [7:0]   host_awlen,
  output logic [2:0]   host_awsize,
  output logic [1:0]   host_awburst,
  output logic         host_wvalid,
  input  logic         host_wready,
  output logic [255:0] host_wdata,
  output logic [31:0]  host_wstrb,
  output logic         host_wlast,
  input  logic         host_bvalid,
  output logic         host_bready,
  input  logic [3:0]   host_bid,
  input  logic [1:0]   host_bresp
);

  localparam int ENTRY_BITS = $clog2(WC_ENTRIES);

  // STAGING TO FORMER
  logic [8:0]   written;
  logic [8:0]   read_pointer;
  logic         read_pending;
  logic         read_yield;
  logic [255:0] read_data;
  logic         pdu_present;
  logic [7:0]   pdu_end;
  logic [5:0]   pdu_bytes;
  logic         pdu_complete;
  logic         pdu_first;
  logic         pdu_place;
  logic         pdu_grant_last;
  logic         pdu_settled;
  logic         retire_valid;
  logic [7:0]   retire_conn;
  logic         retire_first;
  logic         retire_grant_last;
  logic         retire_bad;

  // VERDICTS TO FORMER
  logic        next_valid;
  logic        next_take;
  logic        next_place;
  logic        next_has_data;
  logic [7:0]  next_conn;
  logic        next_first;
  logic        next_grant_last;
  logic [58:0] next_beat;
  logic [4:0]  next_shift;
  logic [12:0] next_beats;
  logic [5:0]  next_last_bytes;
  logic [13:0] next_emit;
  logic        next_extra;
  logic        next_hold;
  logic        grant_push;
  logic        grant_room;
  logic [7:0]  grant_conn;
  logic [8:0]  grant_ttag;
  logic [15:0] grant_cccid;
  logic [8:0]  grant_slot;
  logic [8:0]  grant_bufid;
  logic [17:0] grant_bytes;
  logic        grant_cmd_last;
  logic        grant_close;

  // TOKENS
  logic                  advance;
  logic                  token_move;
  logic                  token_read;
  logic [7:0]            token_index;
  logic                  token_data;
  logic [4:0]            token_shift;
  logic [5:0]            token_bytes;
  logic                  token_fresh;
  logic                  token_fetch;
  logic [ENTRY_BITS-1:0] token_entry;
  logic                  token_emit;
  logic                  token_store_beat;
  logic                  token_store_carry;
  logic                  stage_valid;
  logic                  stage_data;
  logic                  stage_fresh;
  logic                  stage_fetch;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic                  stage_emit;
  logic                  stage_store_beat;
  logic                  stage_store_carry;
  logic [31:0]           stage_high;
  logic [31:0]           stage_lanes;
  logic [255:0]          rotated;

  // HOST BURSTS
  logic         draining;
  logic         aw_valid;
  logic         aw_ready;
  logic [58:0]  aw_beat;
  logic [3:0]   aw_length;
  logic         w_valid;
  logic [255:0] w_data;
  logic [31:0]  w_strobe;
  logic         burst_push;
  logic [7:0]   burst_conn;
  logic         burst_first;
  logic         burst_close;
  logic         burst_phantom;
  logic         burst_room;
  logic         burst_idle;
  logic         b_valid;
  logic         b_error;

  ntrx_payload_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_ctrl         (bist_ctrl),
    .bist_error        (bist_error),
    .adata_valid       (adata_valid),
    .adata_ready       (adata_ready),
    .adata_data        (adata_data),
    .adata_bytes       (adata_bytes),
    .adata_last        (adata_last),
    .adata_conn        (adata_conn),
    .ddgst_valid       (ddgst_valid),
    .ddgst_bad         (ddgst_bad),
    .read_enable       (token_move & token_read),
    .read_index        (token_index),
    .read_yield        (read_yield),
    .read_data         (read_data),
    .read_pointer      (read_pointer),
    .read_pending      (read_pending),
    .written           (written),
    .pdu_present       (pdu_present),
    .pdu_end           (pdu_end),
    .pdu_bytes         (pdu_bytes),
    .pdu_complete      (pdu_complete),
    .pdu_first         (pdu_first),
    .pdu_place         (pdu_place),
    .pdu_grant_last    (pdu_grant_last),
    .pdu_settled       (pdu_settled),
    .retire_valid      (retire_valid),
    .retire_conn       (retire_conn),
    .retire_first      (retire_first),
    .retire_grant_last (retire_grant_last),
    .retire_bad        (retire_bad)
  );

  ntrx_verdict_queue u_verdicts (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .vrd_valid          (vrd_valid),
    .vrd_ready          (vrd_ready),
    .vrd_place          (vrd_place),
    .vrd_has_data       (vrd_has_data),
    .vrd_conn           (vrd_conn),
    .vrd_ttag           (vrd_ttag),
    .vrd_cccid          (vrd_cccid),
    .vrd_slot           (vrd_slot),
    .vrd_offset         (vrd_offset),
    .vrd_length         (vrd_length),
    .vrd_grant_last     (vrd_grant_last),
    .vrd_cmd_last       (vrd_cmd_last),
    .vrd_close          (vrd_close),
    .slot_rd_valid      (slot_rd_valid),
    .slot_rd_ready      (slot_rd_ready),
    .slot_rd_slot       (slot_rd_slot),
    .slot_rd_resp_valid (slot_rd_resp_valid),
    .slot_rd_addr       (slot_rd_addr),
    .slot_rd_bufid      (slot_rd_bufid),
    .slot_rd_r2to       (slot_rd_r2to),
    .slot_rd_r2tl       (slot_rd_r2tl),
    .grant_push         (grant_push),
    .grant_room         (grant_room),
    .grant_conn         (grant_conn),
    .grant_ttag         (grant_ttag),
    .grant_cccid        (grant_cccid),
    .grant_slot         (grant_slot),
    .grant_bufid        (grant_bufid),
    .grant_bytes        (grant_bytes),
    .grant_cmd_last     (grant_cmd_last),
    .grant_close        (grant_close),
    .next_valid         (next_valid),
    .next_take          (next_take),
    .next_place         (next_place),
    .next_has_data      (next_has_data),
    .next_conn          (next_conn),
    .next_first         (next_first),
    .next_grant_last    (next_grant_last),
    .next_beat          (next_beat),
    .next_shift         (next_shift),
    .next_beats         (next_beats),
    .next_last_bytes    (next_last_bytes),
    .next_emit          (next_emit),
    .next_extra         (next_extra),
    .next_hold          (next_hold)
  );

  ntrx_burst_former #(
    .WC_ENTRIES (WC_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_former (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_valid        (next_valid),
    .next_take         (next_take),
    .next_place        (next_place),
    .next_has_data     (next_has_data),
    .next_conn         (next_conn),
    .next_first        (next_first),
    .next_grant_last   (next_grant_last),
    .next_beat         (next_beat),
    .next_shift        (next_shift),
    .next_beats        (next_beats),
    .next_last_bytes   (next_last_bytes),
    .next_emit         (next_emit),
    .next_extra        (next_extra),
    .next_hold         (next_hold),
    .written           (written),
    .read_pointer      (read_pointer),
    .read_pending      (read_pending),
    .read_yield        (read_yield),
    .pdu_present       (pdu_present),
    .pdu_end           (pdu_end),
    .pdu_bytes         (pdu_bytes),
    .pdu_complete      (pdu_complete),
    .pdu_first         (pdu_first),
    .pdu_place         (pdu_place),
    .pdu_grant_last    (pdu_grant_last),
    .pdu_settled       (pdu_settled),
    .advance           (advance),
    .token_move        (token_move),
    .token_read        (token_read),
    .token_index       (token_index),
    .token_data        (token_data),
    .token_shift       (token_shift),
    .token_bytes       (token_bytes),
    .token_fresh       (token_fresh),
    .token_fetch       (token_fetch),
    .token_entry       (token_entry),
    .token_emit        (token_emit),
    .token_store_beat  (token_store_beat),
    .token_store_carry (token_store_carry),
    .draining          (draining),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_beat           (aw_beat),
    .aw_length         (aw_length),
    .burst_push        (burst_push),
    .burst_conn        (burst_conn),
    .burst_first       (burst_first),
    .burst_close       (burst_close),
    .burst_phantom     (burst_phantom),
    .burst_room        (burst_room),
    .burst_idle        (burst_idle)
  );

  ntrx_host_rotate #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_rotate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .token_move        (token_move),
    .token_read        (token_read),
    .token_data        (token_data),
    .token_shift       (token_shift),
    .token_bytes       (token_bytes),
    .token_fresh       (token_fresh),
    .token_fetch       (token_fetch),
    .token_entry       (token_entry),
    .token_emit        (token_emit),
    .token_store_beat  (token_store_beat),
    .token_store_carry (token_store_carry),
    .read_data         (read_data),
    .stage_valid       (stage_valid),
    .stage_data        (stage_data),
    .stage_fresh       (stage_fresh),
    .stage_fetch       (stage_fetch),
    .stage_entry       (stage_entry),
    .stage_emit        (stage_emit),
    .stage_store_beat  (stage_store_beat),
    .stage_store_carry (stage_store_carry),
    .stage_high        (stage_high),
    .stage_lanes       (stage_lanes),
    .rotated           (rotated)
  );

  ntrx_write_combiner #(
    .WC_ENTRIES (WC_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_combiner (
    .clk               (clk),
    .scan_en           (scan_en),
    .advance           (advance),
    .stage_valid       (stage_valid),
    .stage_data        (stage_data),
    .stage_fresh       (stage_fresh),
    .stage_fetch       (stage_fetch),
    .stage_entry       (stage_entry),
    .stage_emit        (stage_emit),
    .stage_store_beat  (stage_store_beat),
    .stage_store_carry (stage_store_carry),
    .stage_high        (stage_high),
    .stage_lanes       (stage_lanes),
    .rotated           (rotated),
    .w_valid           (w_valid),
    .w_data            (w_data),
    .w_strobe          (w_strobe)
  );

  ntrx_axi_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .por_n        (por_n),
    .scan_en      (scan_en),
    .aw_valid     (aw_valid),
    .aw_ready     (aw_ready),
    .aw_beat      (aw_beat),
    .aw_length    (aw_length),
    .w_valid      (w_valid),
    .w_ready      (advance),
    .w_data       (w_data),
    .w_strobe     (w_strobe),
    .draining     (draining),
    .b_valid      (b_valid),
    .b_error      (b_error),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_awid    (host_awid),
    .host_awaddr  (host_awaddr),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .host_bid     (host_bid),
    .host_bresp   (host_bresp)
  );

  ntrx_response_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .burst_push        (burst_push),
    .burst_conn        (burst_conn),
    .burst_first       (burst_first),
    .burst_close       (burst_close),
    .burst_phantom     (burst_phantom),
    .burst_room        (burst_room),
    .burst_idle        (burst_idle),
    .b_valid           (b_valid),
    .b_error           (b_error),
    .retire_valid      (retire_valid),
    .retire_conn       (retire_conn),
    .retire_first      (retire_first),
    .retire_grant_last (retire_grant_last),
    .retire_bad        (retire_bad),
    .grant_push        (grant_push),
    .grant_room        (grant_room),
    .grant_conn        (grant_conn),
    .grant_ttag        (grant_ttag),
    .grant_cccid       (grant_cccid),
    .grant_slot        (grant_slot),
    .grant_bufid       (grant_bufid),
    .grant_bytes       (grant_bytes),
    .grant_cmd_last    (grant_cmd_last),
    .grant_close       (grant_close),
    .gdone_valid       (gdone_valid),
    .gdone_ready       (gdone_ready),
    .gdone_conn        (gdone_conn),
    .gdone_ttag        (gdone_ttag),
    .gdone_cccid       (gdone_cccid),
    .gdone_slot        (gdone_slot),
    .gdone_bufid       (gdone_bufid),
    .gdone_bytes       (gdone_bytes),
    .gdone_status      (gdone_status),
    .gdone_cmd_last    (gdone_cmd_last),
    .gdone_close       (gdone_close)
  );

endmodule
