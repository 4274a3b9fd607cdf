// Submission entry staging, write classification and the submission port.
module ntrx_capsule_handler
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ports_open,
  input  logic              scan_en,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic [1:0]        bist_error,

  // ENTRIES FROM THE FRONT END
  input  logic              cap_valid,
  output logic              cap_ready,
  input  logic [511:0]      cap_data,
  input  logic              cap_kind,
  input  logic [7:0]        cap_conn,

  // WRITE COMMANDS TO THE GRANT PIPELINE
  output logic              wreq_valid,
  input  logic              wreq_ready,
  output logic [7:0]        wreq_conn,
  output logic [15:0]       wreq_cccid,
  output logic [17:0]       wreq_length,
  output logic              writes_open,

  // TTAG ANSWERS, IN REQUEST ORDER
  input  logic              wrsp_valid,
  input  logic              wrsp_tagged,
  input  logic [8:0]        wrsp_ttag,

  // SUBMISSION PORT
  output logic              sq_valid,
  input  logic              sq_ready,
  output logic [511:0]      sq_data,
  output logic [1:0]        sq_kind,
  output logic [7:0]        sq_conn,
  output logic [8:0]        sq_tag
);

  localparam logic [31:0] LONGEST_WRITE = 32'(MDTS_BYTES);
  localparam int          WRITE_DEPTH   = 4;

  // STAGING STATE
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       staged_count;
  logic [7:0]       entry_conn  [64];
  logic [1:0]       entry_kind  [64];
  logic             entry_needs [64];

  // INPUT DECODE
  logic             accept;
  logic [1:0]       opcode_low;
  logic [31:0]      data_length;
  logic             is_write;
  logic             too_long;
  logic             needs_ttag;
  logic [1:0]       arrival_kind;

  // WRITE COMMANDS
  logic             write_push;
  logic [2:0]       write_count;

  // TTAG ANSWERS
  logic             answer_valid;
  logic [9:0]       answer;
  logic [6:0]       answer_count;
  logic             answer_pop;

  // MACRO PORTS
  logic             ram_ce;
  logic             ram_we;
  logic [5:0]       ram_addr;
  logic [511:0]     ram_rdata;

  // OUTPUT
  logic             read_issue;
  logic             read_pending;
  logic             commit_sure;
  logic [5:0]       next_index;
  logic [6:0]       next_offset;
  logic             next_answered;
  logic             commit;
  logic             out_valid;
  logic             out_free;
  logic [1:0]       head_kind;
  logic [8:0]       head_tag;

  // CLASSIFICATION
  // Capsules carry the submission entry, control PDUs their first 64 bytes.
  assign accept      = cap_valid & cap_ready;
  assign opcode_low  = cap_data[1:0];
  assign data_length = cap_data[287:256];
  assign is_write    = !cap_kind & opcode_low == 2'b01 & data_length != 32'd0;
  assign too_long    = data_length > LONGEST_WRITE;
  assign needs_ttag  = is_write & !too_long;

  always_comb begin
    arrival_kind = SQ_COMMAND;
    if (cap_kind) begin
      arrival_kind = SQ_CONTROL;
    end else if (is_write && too_long) begin
      arrival_kind = SQ_UNTAGGED;
    end
  end

  // CAPSULE INPUT
  // Entries and write commands leaving this cycle are not counted, which costs at most a cycle
  // at a full staging or write queue and keeps sq_ready and wreq_ready off the flop.
  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      cap_ready <= 1'b0;
    end else begin
      cap_ready <= staged_count + 7'(accept) < 7'd64
                   & write_count + 3'(write_push) < 3'(WRITE_DEPTH);
    end
  end

  // WRITE COMMANDS
  // Writes of one connection enter the grant pipeline several cycles apart, so a short queue
  // keeps the capsules behind them moving. A length of 256 KB is sent as zero.
  assign write_push = accept & needs_ttag;

  ntrx_gated_queue #(
    .WIDTH (42),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .scan_en   (scan_en),
    .push      (write_push),
    .push_data ({cap_conn, cap_data[31:16], data_length[17:0]}),
    .pop       (wreq_ready),
    .valid     (wreq_valid),
    .data      ({wreq_conn, wreq_cccid, wreq_length}),
    .count     (write_count)
  );

  // Writes sent but not yet answered. A BUDGET write or a fatal error waits for them, so that
  // it reaches the grant pipeline after the writes ahead of it on the stream.
  logic [6:0] unanswered;
  logic [6:0] unanswered_next;

  assign unanswered_next = unanswered + 7'(write_push) - 7'(wrsp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unanswered  <= 7'd0;
      writes_open <= 1'b0;
    end else begin
      unanswered  <= unanswered_next;
      writes_open <= unanswered_next != 7'd0;
    end
  end

  // STAGING POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      staged_count  <= 7'd0;
    end else begin
      staged_count  <= staged_count + 7'(accept) - 7'(commit);
      if (accept) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (commit) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // ENTRY DETAILS
  // Connection and class are written once, on arrival, through a clock gate for each entry.
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] conn_stored;
    logic [1:0] kind_stored;
    logic       needs_stored;

    ntrx_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept & write_pointer == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      conn_stored  <= cap_conn;
      kind_stored  <= arrival_kind;
      needs_stored <= needs_ttag;
    end

    assign entry_conn[i]  = conn_stored;
    assign entry_kind[i]  = kind_stored;
    assign entry_needs[i] = needs_stored;
  end

  // TTAG ANSWERS
  // Answers come in the order of the writes, which is also the order in which they leave, so
  // a queue as deep as the staging pairs them without an index.
  assign answer_pop = commit & entry_needs[read_pointer];

  ntrx_gated_queue #(
    .WIDTH (10),
    .DEPTH (64)
  ) u_answer_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .scan_en   (scan_en),
    .push      (wrsp_valid),
    .push_data ({wrsp_tagged, wrsp_ttag}),
    .pop       (answer_pop),
    .valid     (answer_valid),
    .data      (answer),
    .count     (answer_count)
  );

  // STAGING MACROS
  // A capsule is written in the cycle it is taken, so reads use the other cycles. The read
  // data is taken by the output register in the next cycle or dropped and read again, so
  // sq_ready reaches no macro pin. A read is made only when the entry before it is sure to
  // leave, which gives one entry every two cycles.
  assign commit_sure   = read_pending & !out_valid;
  assign next_index    = read_pointer + 6'(commit_sure);
  assign next_offset   = 7'(commit_sure);
  assign next_answered = !entry_needs[next_index]
                         | answer_count > 7'(commit_sure & entry_needs[read_pointer]);
  assign read_issue    = staged_count > next_offset & next_answered & (!read_pending | commit_sure) & !accept;
  assign ram_ce        = accept | read_issue;
  assign ram_we        = accept;
  assign ram_addr      = accept ? write_pointer : next_index;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ntrx_sram_64x256 u_ram (
      .clk        (clk),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (cap_data[256*m +: 256]),
      .rdata      (ram_rdata[256*m +: 256]),
      .bist_ctrl  (bist_ctrl),
      .bist_error (bist_error[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  // OUTPUT REGISTER
  // sq_ready only moves the output register and the read pointer.
  assign out_free = !out_valid | sq_ready;
  assign commit   = read_pending & out_free;

  always_comb begin
    head_kind = entry_kind[read_pointer];
    head_tag  = 9'(head_kind == SQ_UNTAGGED);
    if (entry_needs[read_pointer]) begin
      head_kind = answer[9] ? SQ_COMMAND : SQ_UNTAGGED;
      head_tag  = answer[9] ? answer[8:0] : 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= read_pending;
    end
  end

  // The output is wide, so it holds through a clock gate rather than multiplexers.
  logic out_clk;

  ntrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sq_data <= ram_rdata;
    sq_kind <= head_kind;
    sq_conn <= entry_conn[read_pointer];
    sq_tag  <= head_tag;
  end

  assign sq_valid = out_valid & ports_open;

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
      if (commit && entry_needs[read_pointer]) begin
        assert (answer_valid);
      end
    end
  end
`endif

endmodule
