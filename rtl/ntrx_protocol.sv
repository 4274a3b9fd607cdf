// Protocol part: capsule handler, solicitation tracker, R2T scheduler and descriptor rings.
module ntrx_protocol
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run_init,
  output logic              init_busy,
  input  logic              ports_open,
  input  logic              scan_en,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic [7:0]        bist_error,

  // HEADER EVENTS FROM THE FRONT END
  input  logic              h2c_lookup_valid,
  input  logic [7:0]        h2c_lookup_conn,
  output logic              h2c_hold,
  input  logic              h2c_valid,
  input  logic [7:0]        h2c_conn,
  input  logic [15:0]       h2c_cccid,
  input  logic [15:0]       h2c_ttag,
  input  logic [31:0]       h2c_datao,
  input  logic [31:0]       h2c_datal,
  input  logic              h2c_last_pdu,
  input  logic              h2c_has_data,
  input  logic [3:0]        h2c_err,
  output logic              h2c_fault_valid,
  output logic              h2c_fault_drop,
  input  logic              perr_valid,
  output logic              perr_ready,
  input  logic [7:0]        perr_conn,
  input  logic [3:0]        perr_code,
  input  logic              cap_valid,
  output logic              cap_ready,
  input  logic [511:0]      cap_data,
  input  logic              cap_kind,
  input  logic [7:0]        cap_conn,
  input  logic              cfg_budget_valid,
  output logic              cfg_budget_ready,
  input  logic [7:0]        cfg_budget_conn,
  input  logic [3:0]        cfg_budget_value,
  input  logic [5:0]        cfg_max_r2tl,

  // VERDICTS, SLOT READS AND GRANTS DONE
  output logic              vrd_valid,
  input  logic              vrd_ready,
  output logic              vrd_place,
  output logic              vrd_has_data,
  output logic [7:0]        vrd_conn,
  output logic [8:0]        vrd_ttag,
  output logic [15:0]       vrd_cccid,
  output logic [8:0]        vrd_slot,
  output logic [17:0]       vrd_offset,
  output logic [17:0]       vrd_length,
  output logic              vrd_grant_last,
  output logic              vrd_cmd_last,
  output logic              vrd_close,
  input  logic              slot_rd_valid,
  output logic              slot_rd_ready,
  input  logic [8:0]        slot_rd_slot,
  output logic              slot_rd_resp_valid,
  output logic [63:0]       slot_rd_addr,
  output logic [8:0]        slot_rd_bufid,
  output logic [17:0]       slot_rd_r2to,
  output logic [17:0]       slot_rd_r2tl,
  input  logic              gdone_valid,
  output logic              gdone_ready,
  input  logic [7:0]        gdone_conn,
  input  logic [8:0]        gdone_ttag,
  input  logic [15:0]       gdone_cccid,
  input  logic [8:0]        gdone_slot,
  input  logic [8:0]        gdone_bufid,
  input  logic [17:0]       gdone_bytes,
  input  logic [2:0]        gdone_status,
  input  logic              gdone_cmd_last,
  input  logic              gdone_close,

  // SUBMISSION, RECORD AND R2T PORTS (NORTH)
  output logic              sq_valid,
  input  logic              sq_ready,
  output logic [511:0]      sq_data,
  output logic [1:0]        sq_kind,
  output logic [7:0]        sq_conn,
  output logic [8:0]        sq_tag,
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [63:0]       cpl_data,
  output logic              r2t_valid,
  input  logic              r2t_ready,
  output logic [127:0]      r2t_data,

  // DESCRIPTOR POST (SOUTH)
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,
  output logic [1:0]        desc_space
);

  // WRITE COMMANDS AND THEIR TTAGS
  logic        wreq_valid;
  logic        wreq_ready;
  logic [7:0]  wreq_conn;
  logic [15:0] wreq_cccid;
  logic [17:0] wreq_length;
  logic        writes_open;

  // TRACKER AND SCHEDULER
  logic             clearing;
  logic             threading;
  logic             sreq_valid;
  logic             sreq_ready;
  logic [2:0]       sreq_type;
  logic [7:0]       sreq_conn;
  logic [33:0]      sreq_arg;
  logic             sched_room;
  logic             sched_room_pass;
  logic             sreq_pass;
  logic [1:0]       skid_passes;
  logic [1:0]       skid_count;
  logic             pass_room;
  logic             pass_room_two;
  logic             sched_room_write;
  logic             sched_room_two;
  logic             clear_valid;
  logic             clear_ready;
  logic [7:0]       clear_conn;
  logic             clear_room;
  logic [2:0]       busy_stages;
  logic [2:0]       writes_ahead;
  logic [3:0]       pending_writes;
  logic [3:0]       carry_units;
  logic [1:0]       cmd_read;
  logic [1:0][7:0]  cmd_read_addr;
  logic [1:0][63:0] cmd_read_data;
  logic [2:0]       cmd_write;
  logic [2:0][8:0]  cmd_write_ttag;
  logic [2:0][63:0] cmd_write_data;
  logic [1:0]       free_ready;
  logic [1:0]       free_ready_two;
  logic [1:0][8:0]  free_count;
  logic [1:0][8:0]  free_head;
  logic [1:0]       free_take;
  logic             grant_try;
  logic             grant_ring;
  logic [17:0]      grant_r2to;
  logic [18:0]      grant_rem;
  logic [3:0]       grant_budget;
  logic             grant_issue;
  logic             grant_no_buffer;
  logic [17:0]      grant_r2tl;
  logic [17:0]      grant_last;
  logic [3:0]       grant_units;
  logic [8:0]       grant_slot;
  logic             out_grant;
  logic             out_term;
  logic [7:0]       out_conn;
  logic [15:0]      out_cccid;
  logic [15:0]      out_ttag;
  logic [17:0]      out_r2to;
  logic [17:0]      out_r2tl;
  logic [3:0]       out_code;
  logic             out_answer;
  logic             out_answer_tagged;
  logic             out_closed_record;
  logic             out_close_end;
  logic [1:0]       out_pass;
  logic             out_wait;

  // RINGS
  logic [1:0][1:0]       head_valid;
  logic [1:0][1:0][7:0]  head_index;
  logic [1:0][1:0][17:0] head_length;
  logic [1:0][8:0]       posted_count;
  logic [1:0]            head_take;
  logic [8:0]            take_slot;
  logic [17:0]           take_r2to;
  logic [17:0]           take_r2tl;
  logic                  release_valid;
  logic [8:0]            release_slot;

  // INITIALIZATION
  // The grant words clear in 128 cycles, the free lists thread in 256.
  assign init_busy = run_init | clearing | threading;

  // BIST ERRORS: grant 0, grant 1, command 0, command 1, ring 0, ring 1, SQE 0, SQE 1
  ntrx_capsule_handler u_capsule (
    .clk         (clk),
    .rst_n       (rst_n),
    .ports_open  (ports_open),
    .scan_en     (scan_en),
    .bist_ctrl   (bist_ctrl),
    .bist_error  (bist_error[7:6]),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_data    (cap_data),
    .cap_kind    (cap_kind),
    .cap_conn    (cap_conn),
    .wreq_valid  (wreq_valid),
    .wreq_ready  (wreq_ready),
    .wreq_conn   (wreq_conn),
    .wreq_cccid  (wreq_cccid),
    .wreq_length (wreq_length),
    .writes_open (writes_open),
    .wrsp_valid  (out_answer),
    .wrsp_tagged (out_answer_tagged),
    .wrsp_ttag   (out_ttag[8:0]),
    .sq_valid    (sq_valid),
    .sq_ready    (sq_ready),
    .sq_data     (sq_data),
    .sq_kind     (sq_kind),
    .sq_conn     (sq_conn),
    .sq_tag      (sq_tag)
  );

  ntrx_solicit_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_init          (run_init),
    .clearing          (clearing),
    .scan_en           (scan_en),
    .bist_ctrl         (bist_ctrl),
    .bist_error        (bist_error[1:0]),
    .h2c_lookup_valid  (h2c_lookup_valid),
    .h2c_lookup_conn   (h2c_lookup_conn),
    .h2c_hold          (h2c_hold),
    .h2c_valid         (h2c_valid),
    .h2c_conn          (h2c_conn),
    .h2c_cccid         (h2c_cccid),
    .h2c_ttag          (h2c_ttag),
    .h2c_datao         (h2c_datao),
    .h2c_datal         (h2c_datal),
    .h2c_has_data      (h2c_has_data),
    .h2c_err           (h2c_err),
    .h2c_fault_valid   (h2c_fault_valid),
    .h2c_fault_drop    (h2c_fault_drop),
    .perr_valid        (perr_valid),
    .perr_ready        (perr_ready),
    .perr_conn         (perr_conn),
    .perr_code         (perr_code),
    .writes_open       (writes_open),
    .cfg_budget_valid  (cfg_budget_valid),
    .cfg_budget_ready  (cfg_budget_ready),
    .cfg_budget_conn   (cfg_budget_conn),
    .cfg_budget_value  (cfg_budget_value),
    .vrd_valid         (vrd_valid),
    .vrd_ready         (vrd_ready),
    .vrd_place         (vrd_place),
    .vrd_has_data      (vrd_has_data),
    .vrd_conn          (vrd_conn),
    .vrd_ttag          (vrd_ttag),
    .vrd_cccid         (vrd_cccid),
    .vrd_slot          (vrd_slot),
    .vrd_offset        (vrd_offset),
    .vrd_length        (vrd_length),
    .vrd_grant_last    (vrd_grant_last),
    .vrd_cmd_last      (vrd_cmd_last),
    .vrd_close         (vrd_close),
    .sreq_valid        (sreq_valid),
    .sreq_ready        (sreq_ready),
    .sreq_type         (sreq_type),
    .sreq_conn         (sreq_conn),
    .sreq_arg          (sreq_arg),
    .sched_room        (sched_room),
    .sched_room_pass   (sched_room_pass),
    .pass_room         (pass_room),
    .pass_room_two     (pass_room_two),
    .sreq_pass         (sreq_pass),
    .sched_room_write  (sched_room_write),
    .sched_room_two    (sched_room_two),
    .clear_valid       (clear_valid),
    .clear_ready       (clear_ready),
    .clear_conn        (clear_conn),
    .clear_room        (clear_room),
    .busy_stages       (busy_stages),
    .writes_ahead      (writes_ahead),
    .skid_passes       (skid_passes),
    .skid_count        (skid_count),
    .pending_writes    (pending_writes),
    .carry_units       (carry_units),
    .cmd_read          (cmd_read),
    .cmd_read_addr     (cmd_read_addr),
    .cmd_read_data     (cmd_read_data),
    .cmd_write         (cmd_write),
    .cmd_write_ttag    (cmd_write_ttag),
    .cmd_write_data    (cmd_write_data),
    .free_ready        (free_ready),
    .free_ready_two    (free_ready_two),
    .free_count        (free_count),
    .free_head         (free_head),
    .free_take         (free_take),
    .grant_try         (grant_try),
    .grant_ring        (grant_ring),
    .grant_r2to        (grant_r2to),
    .grant_rem         (grant_rem),
    .grant_budget      (grant_budget),
    .grant_issue       (grant_issue),
    .grant_no_buffer   (grant_no_buffer),
    .grant_r2tl        (grant_r2tl),
    .grant_last        (grant_last),
    .grant_units       (grant_units),
    .grant_slot        (grant_slot),
    .out_grant         (out_grant),
    .out_term          (out_term),
    .out_conn          (out_conn),
    .out_cccid         (out_cccid),
    .out_ttag          (out_ttag),
    .out_r2to          (out_r2to),
    .out_r2tl          (out_r2tl),
    .out_code          (out_code),
    .out_answer        (out_answer),
    .out_answer_tagged (out_answer_tagged),
    .out_closed_record (out_closed_record),
    .out_close_end     (out_close_end),
    .out_pass          (out_pass),
    .out_wait          (out_wait)
  );

  ntrx_r2t_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_init          (run_init),
    .threading         (threading),
    .ports_open        (ports_open),
    .scan_en           (scan_en),
    .bist_ctrl         (bist_ctrl),
    .bist_error        (bist_error[3:2]),
    .cfg_max_r2tl      (cfg_max_r2tl),
    .wreq_valid        (wreq_valid),
    .wreq_ready        (wreq_ready),
    .wreq_conn         (wreq_conn),
    .wreq_cccid        (wreq_cccid),
    .wreq_length       (wreq_length),
    .sreq_valid        (sreq_valid),
    .sreq_ready        (sreq_ready),
    .sreq_type         (sreq_type),
    .sreq_conn         (sreq_conn),
    .sreq_arg          (sreq_arg),
    .sched_room        (sched_room),
    .sched_room_pass   (sched_room_pass),
    .pass_room         (pass_room),
    .pass_room_two     (pass_room_two),
    .sreq_pass         (sreq_pass),
    .sched_room_write  (sched_room_write),
    .sched_room_two    (sched_room_two),
    .clear_valid       (clear_valid),
    .clear_ready       (clear_ready),
    .clear_conn        (clear_conn),
    .clear_room        (clear_room),
    .busy_stages       (busy_stages),
    .writes_ahead      (writes_ahead),
    .skid_passes       (skid_passes),
    .skid_count        (skid_count),
    .pending_writes    (pending_writes),
    .carry_lookup      (h2c_lookup_valid),
    .carry_conn        (h2c_lookup_conn),
    .carry_units       (carry_units),
    .cmd_read          (cmd_read),
    .cmd_read_addr     (cmd_read_addr),
    .cmd_read_data     (cmd_read_data),
    .cmd_write         (cmd_write),
    .cmd_write_ttag    (cmd_write_ttag),
    .cmd_write_data    (cmd_write_data),
    .free_ready        (free_ready),
    .free_ready_two    (free_ready_two),
    .free_count        (free_count),
    .free_head         (free_head),
    .free_take         (free_take),
    .grant_try         (grant_try),
    .grant_ring        (grant_ring),
    .grant_r2to        (grant_r2to),
    .grant_rem         (grant_rem),
    .grant_budget      (grant_budget),
    .grant_issue       (grant_issue),
    .grant_no_buffer   (grant_no_buffer),
    .grant_r2tl        (grant_r2tl),
    .grant_last        (grant_last),
    .grant_units       (grant_units),
    .grant_slot        (grant_slot),
    .out_grant         (out_grant),
    .out_term          (out_term),
    .out_conn          (out_conn),
    .out_cccid         (out_cccid),
    .out_ttag          (out_ttag),
    .out_r2to          (out_r2to),
    .out_r2tl          (out_r2tl),
    .out_code          (out_code),
    .out_closed_record (out_closed_record),
    .out_close_end     (out_close_end),
    .out_pass          (out_pass),
    .out_wait          (out_wait),
    .head_valid        (head_valid),
    .head_index        (head_index),
    .head_length       (head_length),
    .posted_count      (posted_count),
    .head_take         (head_take),
    .take_slot         (take_slot),
    .take_r2to         (take_r2to),
    .take_r2tl         (take_r2tl),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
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
    .gdone_close       (gdone_close),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .r2t_valid         (r2t_valid),
    .r2t_ready         (r2t_ready),
    .r2t_data          (r2t_data)
  );

  ntrx_desc_rings u_rings (
    .clk                (clk),
    .rst_n              (rst_n),
    .ports_open         (ports_open),
    .scan_en            (scan_en),
    .bist_ctrl          (bist_ctrl),
    .bist_error         (bist_error[5:4]),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_space         (desc_space),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_length        (head_length),
    .posted_count       (posted_count),
    .head_take          (head_take),
    .take_slot          (take_slot),
    .take_r2to          (take_r2to),
    .take_r2tl          (take_r2tl),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .slot_rd_valid      (slot_rd_valid),
    .slot_rd_ready      (slot_rd_ready),
    .slot_rd_slot       (slot_rd_slot),
    .slot_rd_resp_valid (slot_rd_resp_valid),
    .slot_rd_addr       (slot_rd_addr),
    .slot_rd_bufid      (slot_rd_bufid),
    .slot_rd_r2to       (slot_rd_r2to),
    .slot_rd_r2tl       (slot_rd_r2tl)
  );

endmodule
