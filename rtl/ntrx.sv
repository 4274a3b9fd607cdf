// NVMe/TCP target receive engine of one DPU port.
module ntrx #(
  parameter int WC_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  // RECEIVE STREAM (WEST)
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [8:0]   rx_tuser,

  // HOST WRITE MASTER (EAST)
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
  input  logic [1:0]   host_bresp,

  // SUBMISSION ENTRIES (NORTH)
  output logic         sq_valid,
  input  logic         sq_ready,
  output logic [511:0] sq_data,
  output logic [1:0]   sq_kind,
  output logic [7:0]   sq_conn,
  output logic [8:0]   sq_tag,

  // DATA-PLACED RECORDS (NORTH)
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // R2T DESCRIPTORS (NORTH)
  output logic         r2t_valid,
  input  logic         r2t_ready,
  output logic [127:0] r2t_data,

  // DESCRIPTOR POST (SOUTH)
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic [1:0]   desc_space,

  // TEST (SOUTH)
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_en,
  output logic         bist_done,
  output logic         bist_fail
);

  import ntrx_pkg::*;

  // RESET AND INITIALIZATION
  logic rst_front_n;
  logic rst_protocol_n;
  logic rst_placement_n;
  logic rst_mbist_n;
  logic por_front_n;
  logic por_placement_n;
  logic run_init;
  logic init_busy;
  logic ports_open;
  logic bist_start;
  logic bist_busy;

  ntrx_reset u_reset (
    .clk             (clk),
    .por_n           (por_n),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .rst_front_n     (rst_front_n),
    .rst_protocol_n  (rst_protocol_n),
    .rst_placement_n (rst_placement_n),
    .rst_mbist_n     (rst_mbist_n),
    .por_front_n     (por_front_n),
    .por_placement_n (por_placement_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .run_init        (run_init),
    .init_busy       (init_busy),
    .ports_open      (ports_open)
  );

  // MEMORY BIST
  logic [BIST_W-1:0] bist_ctrl;
  logic [7:0]        bist_error_protocol;
  logic [3:0]        bist_error_placement;

  ntrx_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_mbist_n),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_ctrl  (bist_ctrl),
    .bist_error ({bist_error_placement, bist_error_protocol}),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // FRONT END TO PROTOCOL
  logic        h2c_lookup_valid;
  logic [7:0]  h2c_lookup_conn;
  logic        h2c_hold;
  logic        h2c_valid;
  logic [7:0]  h2c_conn;
  logic [15:0] h2c_cccid;
  logic [15:0] h2c_ttag;
  logic [31:0] h2c_datao;
  logic [31:0] h2c_datal;
  logic        h2c_last_pdu;
  logic        h2c_has_data;
  logic [3:0]  h2c_err;
  logic        h2c_fault_valid;
  logic        h2c_fault_drop;
  logic        perr_valid;
  logic        perr_ready;
  logic [7:0]  perr_conn;
  logic [3:0]  perr_code;
  logic         cap_valid;
  logic         cap_ready;
  logic [511:0] cap_data;
  logic         cap_kind;
  logic [7:0]   cap_conn;
  logic        cfg_budget_valid;
  logic        cfg_budget_ready;
  logic [7:0]  cfg_budget_conn;
  logic [3:0]  cfg_budget_value;
  logic [5:0]  cfg_max_r2tl;

  // FRONT END TO PLACEMENT
  logic         adata_valid;
  logic         adata_ready;
  logic [255:0] adata_data;
  logic [5:0]   adata_bytes;
  logic         adata_last;
  logic [7:0]   adata_conn;
  logic         ddgst_valid;
  logic         ddgst_bad;

  // PROTOCOL TO PLACEMENT
  logic        vrd_valid;
  logic        vrd_ready;
  logic        vrd_place;
  logic        vrd_has_data;
  logic [7:0]  vrd_conn;
  logic [8:0]  vrd_ttag;
  logic [15:0] vrd_cccid;
  logic [8:0]  vrd_slot;
  logic [17:0] vrd_offset;
  logic [17:0] vrd_length;
  logic        vrd_grant_last;
  logic        vrd_cmd_last;
  logic        vrd_close;
  logic        slot_rd_valid;
  logic        slot_rd_ready;
  logic [8:0]  slot_rd_slot;
  logic        slot_rd_resp_valid;
  logic [63:0] slot_rd_addr;
  logic [8:0]  slot_rd_bufid;
  logic [17:0] slot_rd_r2to;
  logic [17:0] slot_rd_r2tl;
  logic        gdone_valid;
  logic        gdone_ready;
  logic [7:0]  gdone_conn;
  logic [8:0]  gdone_ttag;
  logic [15:0] gdone_cccid;
  logic [8:0]  gdone_slot;
  logic [8:0]  gdone_bufid;
  logic [17:0] gdone_bytes;
  logic [2:0]  gdone_status;
  logic        gdone_cmd_last;
  logic        gdone_close;

  // WEST BAND: SKID, ALIGNER, DIGESTS, PARSER, CONFIGURATION
  ntrx_front u_front (
    .clk              (clk),
    .rst_n            (rst_front_n),
    .por_n            (por_front_n),
    .ports_open       (ports_open),
    .scan_en          (scan_en),
    .rx_tvalid        (rx_tvalid),
    .rx_tready        (rx_tready),
    .rx_tdata         (rx_tdata),
    .rx_tkeep         (rx_tkeep),
    .rx_tlast         (rx_tlast),
    .rx_tuser         (rx_tuser),
    .h2c_lookup_valid (h2c_lookup_valid),
    .h2c_lookup_conn  (h2c_lookup_conn),
    .h2c_hold         (h2c_hold),
    .h2c_valid        (h2c_valid),
    .h2c_conn         (h2c_conn),
    .h2c_cccid        (h2c_cccid),
    .h2c_ttag         (h2c_ttag),
    .h2c_datao        (h2c_datao),
    .h2c_datal        (h2c_datal),
    .h2c_last_pdu     (h2c_last_pdu),
    .h2c_has_data     (h2c_has_data),
    .h2c_err          (h2c_err),
    .h2c_fault_valid  (h2c_fault_valid),
    .h2c_fault_drop   (h2c_fault_drop),
    .perr_valid       (perr_valid),
    .perr_ready       (perr_ready),
    .perr_conn        (perr_conn),
    .perr_code        (perr_code),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .cap_data         (cap_data),
    .cap_kind         (cap_kind),
    .cap_conn         (cap_conn),
    .cfg_budget_valid (cfg_budget_valid),
    .cfg_budget_ready (cfg_budget_ready),
    .cfg_budget_conn  (cfg_budget_conn),
    .cfg_budget_value (cfg_budget_value),
    .cfg_max_r2tl     (cfg_max_r2tl),
    .adata_valid      (adata_valid),
    .adata_ready      (adata_ready),
    .adata_data       (adata_data),
    .adata_bytes      (adata_bytes),
    .adata_last       (adata_last),
    .adata_conn       (adata_conn),
    .ddgst_valid      (ddgst_valid),
    .ddgst_bad        (ddgst_bad)
  );

  // NORTH AND SOUTH: CAPSULES, GRANTS, COMMAND TABLE, RINGS
  ntrx_protocol u_protocol (
    .clk                (clk),
    .rst_n              (rst_protocol_n),
    .run_init           (run_init),
    .init_busy          (init_busy),
    .ports_open         (ports_open),
    .scan_en            (scan_en),
    .bist_ctrl          (bist_ctrl),
    .bist_error         (bist_error_protocol),
    .h2c_lookup_valid   (h2c_lookup_valid),
    .h2c_lookup_conn    (h2c_lookup_conn),
    .h2c_hold           (h2c_hold),
    .h2c_valid          (h2c_valid),
    .h2c_conn           (h2c_conn),
    .h2c_cccid          (h2c_cccid),
    .h2c_ttag           (h2c_ttag),
    .h2c_datao          (h2c_datao),
    .h2c_datal          (h2c_datal),
    .h2c_last_pdu       (h2c_last_pdu),
    .h2c_has_data       (h2c_has_data),
    .h2c_err            (h2c_err),
    .h2c_fault_valid    (h2c_fault_valid),
    .h2c_fault_drop     (h2c_fault_drop),
    .perr_valid         (perr_valid),
    .perr_ready         (perr_ready),
    .perr_conn          (perr_conn),
    .perr_code          (perr_code),
    .cap_valid          (cap_valid),
    .cap_ready          (cap_ready),
    .cap_data           (cap_data),
    .cap_kind           (cap_kind),
    .cap_conn           (cap_conn),
    .cfg_budget_valid   (cfg_budget_valid),
    .cfg_budget_ready   (cfg_budget_ready),
    .cfg_budget_conn    (cfg_budget_conn),
    .cfg_budget_value   (cfg_budget_value),
    .cfg_max_r2tl       (cfg_max_r2tl),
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
    .gdone_valid        (gdone_valid),
    .gdone_ready        (gdone_ready),
    .gdone_conn         (gdone_conn),
    .gdone_ttag         (gdone_ttag),
    .gdone_cccid        (gdone_cccid),
    .gdone_slot         (gdone_slot),
    .gdone_bufid        (gdone_bufid),
    .gdone_bytes        (gdone_bytes),
    .gdone_status       (gdone_status),
    .gdone_cmd_last     (gdone_cmd_last),
    .gdone_close        (gdone_close),
    .sq_valid           (sq_valid),
    .sq_ready           (sq_ready),
    .sq_data            (sq_data),
    .sq_kind            (sq_kind),
    .sq_conn            (sq_conn),
    .sq_tag             (sq_tag),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .r2t_valid          (r2t_valid),
    .r2t_ready          (r2t_ready),
    .r2t_data           (r2t_data),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_space         (desc_space)
  );

  // EAST BAND: PAYLOAD STAGING AND HOST WRITES
  ntrx_placement #(
    .WC_ENTRIES (WC_ENTRIES)
  ) u_placement (
    .clk                (clk),
    .rst_n              (rst_placement_n),
    .por_n              (por_placement_n),
    .scan_en            (scan_en),
    .bist_ctrl          (bist_ctrl),
    .bist_error         (bist_error_placement),
    .adata_valid        (adata_valid),
    .adata_ready        (adata_ready),
    .adata_data         (adata_data),
    .adata_bytes        (adata_bytes),
    .adata_last         (adata_last),
    .adata_conn         (adata_conn),
    .ddgst_valid        (ddgst_valid),
    .ddgst_bad          (ddgst_bad),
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
    .gdone_valid        (gdone_valid),
    .gdone_ready        (gdone_ready),
    .gdone_conn         (gdone_conn),
    .gdone_ttag         (gdone_ttag),
    .gdone_cccid        (gdone_cccid),
    .gdone_slot         (gdone_slot),
    .gdone_bufid        (gdone_bufid),
    .gdone_bytes        (gdone_bytes),
    .gdone_status       (gdone_status),
    .gdone_cmd_last     (gdone_cmd_last),
    .gdone_close        (gdone_close),
    .host_awvalid       (host_awvalid),
    .host_awready       (host_awready),
    .host_awid          (host_awid),
    .host_awaddr        (host_awaddr),
    .host_awlen         (host_awlen),
    .host_awsize        (host_awsize),
    .host_awburst       (host_awburst),
    .host_wvalid        (host_wvalid),
    .host_wready        (host_wready),
    .host_wdata         (host_wdata),
    .host_wstrb         (host_wstrb),
    .host_wlast         (host_wlast),
    .host_bvalid        (host_bvalid),
    .host_bready        (host_bready),
    .host_bid           (host_bid),
    .host_bresp         (host_bresp)
  );

  // SCAN CHAINS
  // Chains are stitched in the layout, so the outputs stay low in the RTL.
  assign scan_out = 16'd0;

endmodule
