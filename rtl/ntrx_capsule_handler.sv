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
  output logic [5:0]        wreq_index,

  // TTAG ANSWERS, IN REQUEST ORDER
  input  logic              wrsp_valid,
  input  logic [5:0]        wrsp_index,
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

  // STAGING STATE
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       staged_count;
  logic [63:0]      entry_final;
  logic [7:0]       entry_conn [64];
  logic [1:0]       entry_kind [64];
  logic [8:0]       entry_tag  [64];

  // INPUT DECODE
  logic             accept;
  logic [1:0]       opcode_low;
  logic [31:0]      data_length;
  logic             is_write;
  logic             too_long;
  logic             needs_ttag;
  logic [1:0]       arrival_kind;
  logic [8:0]       arrival_tag;

  // MACRO PORTS
  logic             ram_ce;
  logic             ram_we;
  logic [5:0]       ram_addr;
  logic [511:0]     ram_rdata;

  // OUTPUT SKID
  logic             read_issue;
  logic             read_pending;
  logic [7:0]       read_conn;
  logic [1:0]       read_kind;
  logic [8:0]       read_tag;
  logic             out_valid;
  logic [511:0]     out_data;
  logic [1:0]       out_kind;
  logic [7:0]       out_conn;
  logic [8:0]       out_tag;
  logic             spare_valid;
  logic [511:0]     spare_data;
  logic [1:0]       spare_kind;
  logic [7:0]       spare_conn;
  logic [8:0]       spare_tag;
  logic             out_free;
  logic [1:0]       skid_used;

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
    arrival_tag  = 9'd0;
    if (cap_kind) begin
      arrival_kind = SQ_CONTROL;
    end else if (is_write && too_long) begin
      arrival_kind = SQ_UNTAGGED;
      arrival_tag  = 9'd1;
    end
  end

  // CAPSULE INPUT
  // One write command may wait for the pipeline, so a second one is not taken meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      cap_ready <= 1'b0;
    end else begin
      cap_ready <= staged_count + 7'(accept) - 7'(read_issue) < 7'd64
                   & !((wreq_valid & !wreq_ready) | (accept & needs_ttag));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wreq_valid <= 1'b0;
    end else if (accept && needs_ttag) begin
      wreq_valid <= 1'b1;
    end else if (wreq_ready) begin
      wreq_valid <= 1'b0;
    end
  end

  // A length of 256 KB is sent as zero.
  always_ff @(posedge clk) begin
    if (accept && needs_ttag) begin
      wreq_conn   <= cap_conn;
      wreq_cccid  <= cap_data[31:16];
      wreq_length <= data_length[17:0];
      wreq_index  <= write_pointer;
    end
  end

  // STAGING POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      staged_count  <= 7'd0;
      entry_final   <= '0;
    end else begin
      staged_count <= staged_count + 7'(accept) - 7'(read_issue);
      if (accept) begin
        write_pointer              <= write_pointer + 6'd1;
        entry_final[write_pointer] <= !needs_ttag;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (wrsp_valid) begin
        entry_final[wrsp_index] <= 1'b1;
      end
    end
  end

  // ENTRY DETAILS
  // The connection is written once, on arrival, through a clock gate for each entry.
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       conn_clk;
    logic [7:0] conn_stored;

    ntrx_clock_gate u_conn_gate (
      .clk       (clk),
      .enable    (accept & write_pointer == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (conn_clk)
    );

    always_ff @(posedge conn_clk) begin
      conn_stored <= cap_conn;
    end

    assign entry_conn[i] = conn_stored;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_kind[write_pointer] <= arrival_kind;
      entry_tag[write_pointer]  <= arrival_tag;
    end
    if (wrsp_valid) begin
      entry_kind[wrsp_index] <= wrsp_tagged ? SQ_COMMAND : SQ_UNTAGGED;
      entry_tag[wrsp_index]  <= wrsp_tagged ? wrsp_ttag : 9'd0;
    end
  end

  // STAGING MACROS
  // A capsule is written in the cycle it is taken, so reads use the other cycles.
  assign skid_used  = 2'(out_valid) + 2'(spare_valid) + 2'(read_pending);
  assign read_issue = staged_count != 7'd0 & entry_final[read_pointer] & skid_used < 2'd2 & !accept;
  assign ram_ce     = accept | read_issue;
  assign ram_we     = accept;
  assign ram_addr   = accept ? write_pointer : read_pointer;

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

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_conn <= entry_conn[read_pointer];
      read_kind <= entry_kind[read_pointer];
      read_tag  <= entry_tag[read_pointer];
    end
  end

  // OUTPUT SKID
  // sq_ready only moves the output register, so it reaches nothing else.
  assign out_free = !out_valid | sq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | read_pending;
      end
      spare_valid <= spare_valid ? !out_free : read_pending & !out_free;
    end
  end

  // Both entries are wide, so they hold through clock gates rather than multiplexers.
  logic out_clk;
  logic spare_clk;

  ntrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  ntrx_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (!spare_valid),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
      out_kind <= spare_kind;
      out_conn <= spare_conn;
      out_tag  <= spare_tag;
    end else begin
      out_data <= ram_rdata;
      out_kind <= read_kind;
      out_conn <= read_conn;
      out_tag  <= read_tag;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= ram_rdata;
    spare_kind <= read_kind;
    spare_conn <= read_conn;
    spare_tag  <= read_tag;
  end

  assign sq_valid = out_valid;
  assign sq_data  = out_data;
  assign sq_kind  = out_kind;
  assign sq_conn  = out_conn;
  assign sq_tag   = out_tag;

endmodule
