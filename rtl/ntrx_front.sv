// Front end of the receive engine: skid, aligner, digest checks, parser and configuration.
module ntrx_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         ports_open,
  input  logic         scan_en,

  // RECEIVE STREAM
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [8:0]   rx_tuser,

  // H2CDATA HEADERS TO THE TRACKER
  output logic         h2c_lookup_valid,
  output logic [7:0]   h2c_lookup_conn,
  input  logic         h2c_hold,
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
  output logic [7:0]   cap_conn,

  // CONFIGURATION
  output logic         cfg_budget_valid,
  input  logic         cfg_budget_ready,
  output logic [7:0]   cfg_budget_conn,
  output logic [3:0]   cfg_budget_value,
  output logic [5:0]   cfg_max_r2tl,

  // DATA CHANNEL TO PLACEMENT
  output logic         adata_valid,
  input  logic         adata_ready,
  output logic [255:0] adata_data,
  output logic [5:0]   adata_bytes,
  output logic         adata_last,
  output logic [7:0]   adata_conn,
  output logic         ddgst_valid,
  output logic         ddgst_bad
);

  // SKID
  logic         beat_valid;
  logic         beat_take;
  logic [255:0] beat_data;
  logic [255:0] beat_prev;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic [7:0]   beat_conn;
  logic         beat_config;

  ntrx_rx_skid u_rx_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .por_n      (por_n),
    .ports_open (ports_open),
    .scan_en    (scan_en),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .out_valid  (beat_valid),
    .out_take   (beat_take),
    .out_data   (beat_data),
    .out_prev   (beat_prev),
    .out_bytes  (beat_bytes),
    .out_last   (beat_last),
    .out_conn   (beat_conn),
    .out_config (beat_config)
  );

  // ALIGNER
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic [5:0]   hdr_bytes;
  logic [31:0]  hdr_keep;
  logic         hdr_first;
  logic         hdr_last;
  logic [1:0]   hdr_kind;
  logic         hdr_config;
  logic         hdr_error;
  logic [3:0]   hdr_code;
  logic [7:0]   hdr_conn;
  logic         hdr_load;
  logic [1:0]   hdr_transfer;
  logic         hdr_fault;
  logic         verdict_valid;
  logic         verdict_fatal;
  logic [1:0]   verdict_transfer;
  logic         config_busy;
  logic         data_crc_valid;
  logic         data_crc_first;
  logic [31:0]  data_crc_keep;
  logic [31:0]  data_crc_digest;
  logic         data_check_valid;
  logic         data_check_good;

  ntrx_pdu_aligner u_aligner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (beat_valid),
    .in_take          (beat_take),
    .in_data          (beat_data),
    .in_prev          (beat_prev),
    .in_bytes         (beat_bytes),
    .in_last          (beat_last),
    .in_conn          (beat_conn),
    .in_config        (beat_config),
    .lookup_valid     (h2c_lookup_valid),
    .lookup_conn      (h2c_lookup_conn),
    .lookup_hold      (h2c_hold),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .hdr_bytes        (hdr_bytes),
    .hdr_keep         (hdr_keep),
    .hdr_first        (hdr_first),
    .hdr_last         (hdr_last),
    .hdr_kind         (hdr_kind),
    .hdr_config       (hdr_config),
    .hdr_error        (hdr_error),
    .hdr_code         (hdr_code),
    .hdr_conn         (hdr_conn),
    .hdr_load         (hdr_load),
    .hdr_transfer     (hdr_transfer),
    .hdr_fault        (hdr_fault),
    .verdict_valid    (verdict_valid),
    .verdict_fatal    (verdict_fatal),
    .verdict_transfer (verdict_transfer),
    .config_busy      (config_busy),
    .adata_valid      (adata_valid),
    .adata_ready      (adata_ready),
    .adata_data       (adata_data),
    .adata_bytes      (adata_bytes),
    .adata_last       (adata_last),
    .adata_conn       (adata_conn),
    .crc_valid        (data_crc_valid),
    .crc_first        (data_crc_first),
    .crc_keep         (data_crc_keep),
    .crc_digest       (data_crc_digest),
    .crc_check_valid  (data_check_valid),
    .crc_check_good   (data_check_good),
    .ddgst_valid      (ddgst_valid),
    .ddgst_bad        (ddgst_bad)
  );

  // DIGESTS
  logic hdr_crc_valid;
  logic hdr_check_valid;
  logic hdr_check_good;

  ntrx_crc32c #(
    .DIGEST_INLINE (1'b1)
  ) u_hdr_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (hdr_crc_valid),
    .in_first    (hdr_first),
    .in_last     (hdr_last),
    .in_bytes    (hdr_bytes),
    .in_keep     (hdr_keep),
    .in_data     (hdr_data),
    .in_digest   (32'd0),
    .check_valid (hdr_check_valid),
    .check_good  (hdr_check_good)
  );

  ntrx_crc32c #(
    .DIGEST_INLINE (1'b0)
  ) u_data_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (data_crc_valid),
    .in_first    (data_crc_first),
    .in_last     (adata_last),
    .in_bytes    (adata_bytes),
    .in_keep     (data_crc_keep),
    .in_data     (adata_data),
    .in_digest   (data_crc_digest),
    .check_valid (data_check_valid),
    .check_good  (data_check_good)
  );

  // PARSER
  logic       cfg_write_valid;
  logic       cfg_write_ready;
  logic       cfg_write_conn_ctrl;
  logic [7:0] cfg_write_conn;
  logic [5:0] cfg_write_value;
  logic       cfg_busy;
  logic       cfg_read_hdgst;
  logic       cfg_read_ddgst;

  ntrx_pdu_parser u_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_ready           (hdr_ready),
    .hdr_data            (hdr_data),
    .hdr_bytes           (hdr_bytes),
    .hdr_first           (hdr_first),
    .hdr_last            (hdr_last),
    .hdr_kind            (hdr_kind),
    .hdr_config          (hdr_config),
    .hdr_error           (hdr_error),
    .hdr_code            (hdr_code),
    .hdr_conn            (hdr_conn),
    .hdr_transfer        (hdr_transfer),
    .hdr_fault           (hdr_fault),
    .verdict_valid       (verdict_valid),
    .verdict_fatal       (verdict_fatal),
    .verdict_transfer    (verdict_transfer),
    .config_busy         (config_busy),
    .crc_valid           (hdr_crc_valid),
    .crc_check_valid     (hdr_check_valid),
    .crc_check_good      (hdr_check_good),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_ready     (cfg_write_ready),
    .cfg_write_conn_ctrl (cfg_write_conn_ctrl),
    .cfg_write_conn      (cfg_write_conn),
    .cfg_write_value     (cfg_write_value),
    .cfg_busy            (cfg_busy),
    .cfg_read_hdgst      (cfg_read_hdgst),
    .cfg_read_ddgst      (cfg_read_ddgst),
    .h2c_valid           (h2c_valid),
    .h2c_conn            (h2c_conn),
    .h2c_cccid           (h2c_cccid),
    .h2c_ttag            (h2c_ttag),
    .h2c_datao           (h2c_datao),
    .h2c_datal           (h2c_datal),
    .h2c_last_pdu        (h2c_last_pdu),
    .h2c_has_data        (h2c_has_data),
    .h2c_err             (h2c_err),
    .h2c_fault_valid     (h2c_fault_valid),
    .h2c_fault_drop      (h2c_fault_drop),
    .perr_valid          (perr_valid),
    .perr_ready          (perr_ready),
    .perr_conn           (perr_conn),
    .perr_code           (perr_code),
    .cap_valid           (cap_valid),
    .cap_ready           (cap_ready),
    .cap_data            (cap_data),
    .cap_kind            (cap_kind),
    .cap_conn            (cap_conn)
  );

  // CONFIGURATION
  ntrx_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (cfg_write_valid),
    .write_ready      (cfg_write_ready),
    .write_conn_ctrl  (cfg_write_conn_ctrl),
    .write_conn       (cfg_write_conn),
    .write_value      (cfg_write_value),
    .busy             (cfg_busy),
    .read_load        (hdr_load),
    .read_load_conn   (beat_conn),
    .read_conn        (hdr_conn),
    .read_hdgst       (cfg_read_hdgst),
    .read_ddgst       (cfg_read_ddgst),
    .cfg_budget_valid (cfg_budget_valid),
    .cfg_budget_ready (cfg_budget_ready),
    .cfg_budget_conn  (cfg_budget_conn),
    .cfg_budget_value (cfg_budget_value),
    .cfg_max_r2tl     (cfg_max_r2tl)
  );

endmodule
