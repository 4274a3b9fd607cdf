// Response tracker: reports each grant once all of its writes are answered.
module ntrx_response_tracker #(
  parameter int BURST_SLOTS = 32,
  parameter int GRANT_SLOTS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BURSTS
  input  logic       burst_push,
  input  logic [7:0] burst_conn,
  input  logic       burst_first,
  input  logic       burst_close,
  input  logic       burst_phantom,
  output logic       burst_room,
  output logic       burst_idle,

  // RESPONSES
  input  logic b_valid,
  input  logic b_error,

  // DIGEST RESULTS
  input  logic       retire_valid,
  input  logic [7:0] retire_conn,
  input  logic       retire_first,
  input  logic       retire_grant_last,
  input  logic       retire_bad,

  // GRANT ENDS
  input  logic        grant_push,
  output logic        grant_room,
  input  logic [7:0]  grant_conn,
  input  logic [8:0]  grant_ttag,
  input  logic [15:0] grant_cccid,
  input  logic [8:0]  grant_slot,
  input  logic [8:0]  grant_bufid,
  input  logic [17:0] grant_bytes,
  input  logic        grant_cmd_last,
  input  logic        grant_close,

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
  output logic        gdone_close
);

  localparam int FLIGHT_BITS = $clog2(BURST_SLOTS);

  // BURSTS IN FLIGHT
  // One record for each burst, in address order, which is also response order. A phantom
  // record stands for a grant that ends with no data of its own; it is pushed only when
  // nothing else is in flight and is answered at once.
  logic [7:0]           flight_conn [BURST_SLOTS];
  logic                 flight_first [BURST_SLOTS];
  logic                 flight_close [BURST_SLOTS];
  logic                 flight_phantom [BURST_SLOTS];
  logic [FLIGHT_BITS:0] flight_write;
  logic [FLIGHT_BITS:0] flight_read;
  logic                 flight_present;
  logic                 head_phantom;
  logic                 answer;

  assign flight_present = flight_write != flight_read;
  assign head_phantom   = flight_present & flight_phantom[flight_read[FLIGHT_BITS-1:0]];
  assign answer         = b_valid | head_phantom;
  assign burst_room     = (flight_write - flight_read) < (FLIGHT_BITS + 1)'(BURST_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write <= '0;
      flight_read  <= '0;
    end else begin
      flight_write <= flight_write + (FLIGHT_BITS + 1)'(burst_push);
      flight_read  <= flight_read + (FLIGHT_BITS + 1)'(answer);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_push) begin
      flight_conn[flight_write[FLIGHT_BITS-1:0]]    <= burst_conn;
      flight_first[flight_write[FLIGHT_BITS-1:0]]   <= burst_first;
      flight_close[flight_write[FLIGHT_BITS-1:0]]   <= burst_close;
      flight_phantom[flight_write[FLIGHT_BITS-1:0]] <= burst_phantom;
    end
  end

  // HOST ERRORS BY CONNECTION
  // A grant's bursts follow each other in response order on its connection. Its first
  // burst starts the sticky error afresh, and its closing burst reads it out.
  logic         answer_valid;
  logic [7:0]   answer_conn;
  logic         answer_first;
  logic         answer_close;
  logic         answer_error;
  logic [255:0] host_error;
  logic         host_seen;
  logic         host_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    answer_conn  <= flight_conn[flight_read[FLIGHT_BITS-1:0]];
    answer_first <= flight_first[flight_read[FLIGHT_BITS-1:0]];
    answer_close <= flight_close[flight_read[FLIGHT_BITS-1:0]];
    answer_error <= b_valid & b_error;
  end

  assign burst_idle = ~flight_present & ~answer_valid;
  assign host_seen  = (~answer_first & host_error[answer_conn]) | answer_error;
  assign host_fill  = answer_valid & answer_close;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (answer_valid && (answer_conn == 8'(c))) begin
        host_error[c] <= host_seen;
      end
    end
  end

  // DIGEST ERRORS BY CONNECTION
  // Digest results come in PDU order. The grant's first PDU starts afresh and its last one
  // reads the result out. A grant that ends with no data counts as a digest error.
  logic [255:0] digest_error;
  logic         digest_seen;
  logic         digest_fill;
  logic         digest_value;

  assign digest_seen  = (~retire_first & digest_error[retire_conn]) | retire_bad;
  assign digest_fill  = (retire_valid & retire_grant_last) | head_phantom;
  assign digest_value = head_phantom | digest_seen;

`ifndef SYNTHESIS
  // CHECKS
  // In a run from random flops rst_n is itself random at first, so the check starts only once
  // it has been low at two edges running.
  bit reset_before = 1'b0;
  bit checking     = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst_n === 1'b0;
    if (reset_before && rst_n === 1'b0) begin
      checking <= 1'b1;
    end
  end

  // A phantom record is pushed only once every earlier PDU has retired, so it never meets a
  // grant's last digest result in the same cycle.
  always @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(retire_valid && retire_grant_last && head_phantom));
    end
  end
`endif

  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (retire_valid && (retire_conn == 8'(c))) begin
        digest_error[c] <= digest_seen;
      end
    end
  end

  // GRANT ENDS
  // Entries are written in grant order and both halves of the status are filled in that
  // order too, so each half has its own fill pointer. The oldest entry moves to the port
  // registers once both halves are in.
  localparam int END_BITS = $clog2(GRANT_SLOTS);

  typedef struct packed {
    logic [7:0]  conn;
    logic [8:0]  ttag;
    logic [15:0] cccid;
    logic [8:0]  slot;
    logic [8:0]  bufid;
    logic [17:0] bytes;
    logic        cmd_last;
    logic        close;
  } grant_t;

  grant_t                   grant_end [GRANT_SLOTS];
  grant_t                   incoming;
  logic   [GRANT_SLOTS-1:0] end_host;
  logic   [GRANT_SLOTS-1:0] end_digest;
  logic   [END_BITS-1:0]    end_write;
  logic   [END_BITS-1:0]    end_read;
  logic   [END_BITS-1:0]    host_pointer;
  logic   [END_BITS-1:0]    digest_pointer;
  logic   [END_BITS:0]      end_count;
  logic   [END_BITS:0]      host_count;
  logic   [END_BITS:0]      digest_count;
  logic   [END_BITS:0]      end_count_next;
  logic                     out_free;
  logic                     out_load;
  grant_t                   head;

  function automatic logic [END_BITS-1:0] step(input logic [END_BITS-1:0] pointer);
    return (pointer == END_BITS'(GRANT_SLOTS - 1)) ? '0 : pointer + END_BITS'(1);
  endfunction

  assign out_free       = ~gdone_valid | gdone_ready;
  assign out_load       = out_free & (host_count != '0) & (digest_count != '0);
  assign end_count_next = end_count + (END_BITS + 1)'(grant_push) - (END_BITS + 1)'(out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write      <= '0;
      end_read       <= '0;
      host_pointer   <= '0;
      digest_pointer <= '0;
      end_count      <= '0;
      host_count     <= '0;
      digest_count   <= '0;
      grant_room     <= 1'b0;
      gdone_valid    <= 1'b0;
    end else begin
      if (grant_push) begin
        end_write <= step(end_write);
      end
      if (out_load) begin
        end_read <= step(end_read);
      end
      if (host_fill) begin
        host_pointer <= step(host_pointer);
      end
      if (digest_fill) begin
        digest_pointer <= step(digest_pointer);
      end
      end_count    <= end_count_next;
      host_count   <= host_count + (END_BITS + 1)'(host_fill) - (END_BITS + 1)'(out_load);
      digest_count <= digest_count + (END_BITS + 1)'(digest_fill) - (END_BITS + 1)'(out_load);
      grant_room   <= end_count_next < (END_BITS + 1)'(GRANT_SLOTS);
      if (out_free) begin
        gdone_valid <= out_load;
      end
    end
  end

  assign incoming.conn     = grant_conn;
  assign incoming.ttag     = grant_ttag;
  assign incoming.cccid    = grant_cccid;
  assign incoming.slot     = grant_slot;
  assign incoming.bufid    = grant_bufid;
  assign incoming.bytes    = grant_bytes;
  assign incoming.cmd_last = grant_cmd_last;
  assign incoming.close    = grant_close;

  for (genvar i = 0; i < GRANT_SLOTS; i++) begin : g_end
    grant_t stored;
    logic   entry_clk;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (grant_push & (end_write == END_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign grant_end[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (host_fill) begin
      end_host[host_pointer] <= host_seen;
    end
    if (digest_fill) begin
      end_digest[digest_pointer] <= digest_value;
    end
  end

  // PORT REGISTERS
  // Entries are read through a view padded to a power of two, whose rows past the last entry
  // read as empty.
  grant_t                      end_view [1 << END_BITS];
  logic [(1 << END_BITS)-1:0]  host_view;
  logic [(1 << END_BITS)-1:0]  digest_view;
  logic                        out_clk;

  for (genvar i = 0; i < (1 << END_BITS); i++) begin : g_view
    if (i < GRANT_SLOTS) begin : g_entry
      assign end_view[i]    = grant_end[i];
      assign host_view[i]   = end_host[i];
      assign digest_view[i] = end_digest[i];
    end else begin : g_empty
      assign end_view[i]    = '0;
      assign host_view[i]   = 1'b0;
      assign digest_view[i] = 1'b0;
    end
  end

  assign head = end_view[end_read];

  ntrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    gdone_conn     <= head.conn;
    gdone_ttag     <= head.ttag;
    gdone_cccid    <= head.cccid;
    gdone_slot     <= head.slot;
    gdone_bufid    <= head.bufid;
    gdone_bytes    <= head.bytes;
    gdone_cmd_last <= head.cmd_last;
    gdone_close    <= head.close;
    gdone_status   <= {1'b0, host_view[end_read], host_view[end_read] | digest_view[end_read]};
  end

endmodule
