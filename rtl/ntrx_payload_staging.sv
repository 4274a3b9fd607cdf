// Payload staging in four single-port banks, with the queue of its PDUs.
module ntrx_payload_staging
  import ntrx_pkg::*;
#(
  parameter int PDU_SLOTS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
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

  // READ SIDE
  input  logic         read_enable,
  input  logic [7:0]   read_index,
  output logic         read_yield,     // a held write takes the bank of read_index
  output logic [255:0] read_data,      // beat read in the previous cycle
  input  logic [8:0]   read_pointer,   // first beat the read side has not taken
  input  logic         read_pending,   // the token register has yet to read read_index
  output logic [8:0]   written,        // first beat not yet in the banks

  // PDU ENDS
  output logic       pdu_present,
  output logic [7:0] pdu_end,
  output logic [5:0] pdu_bytes,
  input  logic       pdu_complete,
  input  logic       pdu_first,
  input  logic       pdu_place,
  input  logic       pdu_grant_last,
  output logic       pdu_settled,

  // DIGEST RESULTS
  output logic       retire_valid,
  output logic [7:0] retire_conn,
  output logic       retire_first,
  output logic       retire_grant_last,
  output logic       retire_bad
);

  localparam int QUEUE_BITS = $clog2(PDU_SLOTS);

  // WRITE SIDE
  // Beat b lives in bank b[1:0], row b[7:2]. A beat that meets the read in its bank waits one
  // cycle in the holding register and then goes before the read, so a read that walks forward
  // never waits and the channel is never held for a bank.
  logic [8:0]   write_pointer;
  logic         accept;
  logic         incoming_waits;
  logic         incoming_writes;
  logic         held_valid;
  logic [7:0]   held_index;
  logic [255:0] held_data;
  logic         held_clk;
  logic [1:0]   read_bank;
  logic [1:0]   read_bank_q;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [5:0]   bank_addr [4];
  logic [255:0] even_wdata;
  logic [255:0] odd_wdata;
  logic [255:0] bank_rdata [4];
  logic [8:0]   write_pointer_next;
  logic [8:0]   occupancy_next;

  assign accept          = adata_valid & adata_ready;
  assign read_bank       = read_index[1:0];
  assign incoming_waits  = accept & read_enable & (read_bank == write_pointer[1:0]);
  assign incoming_writes = accept & ~incoming_waits;
  assign read_yield      = held_valid & (held_index[1:0] == read_bank);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = (held_valid & (held_index[1:0] == 2'(b)))
                 | (incoming_writes & (write_pointer[1:0] == 2'(b)));
      bank_ce[b] = bank_we[b] | (read_enable & (read_bank == 2'(b)));
      if (held_valid & (held_index[1:0] == 2'(b))) begin
        bank_addr[b] = held_index[7:2];
      end else if (incoming_writes & (write_pointer[1:0] == 2'(b))) begin
        bank_addr[b] = write_pointer[7:2];
      end else begin
        bank_addr[b] = read_index[7:2];
      end
    end
  end

  // A held beat and an incoming one are consecutive, so one is even and the other odd.
  assign even_wdata = (held_valid & ~held_index[0]) ? held_data : adata_data;
  assign odd_wdata  = (held_valid & held_index[0]) ? held_data : adata_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held_valid    <= 1'b0;
      held_index    <= '0;
      written       <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      held_valid    <= incoming_waits;
      held_index    <= write_pointer[7:0];
      written       <= write_pointer_next - {8'd0, incoming_waits};
    end
  end

  assign write_pointer_next = write_pointer + {8'd0, accept};

  ntrx_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (incoming_waits),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= adata_data;
  end

  // BANKS
  ntrx_sram_64x256 u_payload_ram0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (even_wdata),
    .rdata      (bank_rdata[0]),
    .bist_ctrl  (bist_ctrl),
    .bist_error (bist_error[0])
  );

  ntrx_sram_64x256 u_payload_ram1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (odd_wdata),
    .rdata      (bank_rdata[1]),
    .bist_ctrl  (bist_ctrl),
    .bist_error (bist_error[1])
  );

  ntrx_sram_64x256 u_payload_ram2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (even_wdata),
    .rdata      (bank_rdata[2]),
    .bist_ctrl  (bist_ctrl),
    .bist_error (bist_error[2])
  );

  ntrx_sram_64x256 u_payload_ram3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (odd_wdata),
    .rdata      (bank_rdata[3]),
    .bist_ctrl  (bist_ctrl),
    .bist_error (bist_error[3])
  );

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_data = bank_rdata[read_bank_q];

  // PDU QUEUE
  // One entry for each PDU whose last beat has been taken: where it ends, its connection
  // and digest result, and what the read side decided for it. Entries retire in order once
  // both the read side and the digest are done with them.
  logic [7:0]          queue_end [PDU_SLOTS];
  logic [5:0]          queue_bytes [PDU_SLOTS];
  logic [7:0]          queue_conn [PDU_SLOTS];
  logic                queue_bad [PDU_SLOTS];
  logic                queue_first [PDU_SLOTS];
  logic                queue_place [PDU_SLOTS];
  logic                queue_grant_last [PDU_SLOTS];
  logic [QUEUE_BITS:0] alloc_pointer;
  logic [QUEUE_BITS:0] complete_pointer;
  logic [QUEUE_BITS:0] digest_pointer;
  logic [QUEUE_BITS:0] retire_pointer;
  logic [QUEUE_BITS:0] alloc_pointer_next;
  logic [QUEUE_BITS:0] retire_pointer_next;
  logic [QUEUE_BITS:0] pdu_count_next;
  logic                allocate;
  logic                retire;

  assign allocate = accept & adata_last;
  assign retire   = (retire_pointer != complete_pointer) & (retire_pointer != digest_pointer);

  assign alloc_pointer_next  = alloc_pointer + (QUEUE_BITS + 1)'(allocate);
  assign retire_pointer_next = retire_pointer + (QUEUE_BITS + 1)'(retire);
  assign pdu_count_next      = alloc_pointer_next - retire_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer    <= '0;
      complete_pointer <= '0;
      digest_pointer   <= '0;
      retire_pointer   <= '0;
    end else begin
      alloc_pointer    <= alloc_pointer_next;
      complete_pointer <= complete_pointer + (QUEUE_BITS + 1)'(pdu_complete);
      digest_pointer   <= digest_pointer + (QUEUE_BITS + 1)'(ddgst_valid);
      retire_pointer   <= retire_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queue_end[alloc_pointer[QUEUE_BITS-1:0]]   <= write_pointer[7:0];
      queue_bytes[alloc_pointer[QUEUE_BITS-1:0]] <= adata_bytes;
      queue_conn[alloc_pointer[QUEUE_BITS-1:0]]  <= adata_conn;
    end
    if (ddgst_valid) begin
      queue_bad[digest_pointer[QUEUE_BITS-1:0]] <= ddgst_bad;
    end
    if (pdu_complete) begin
      queue_first[complete_pointer[QUEUE_BITS-1:0]]      <= pdu_first;
      queue_place[complete_pointer[QUEUE_BITS-1:0]]      <= pdu_place;
      queue_grant_last[complete_pointer[QUEUE_BITS-1:0]] <= pdu_grant_last;
    end
  end

  // The oldest open entry is kept in registers for the read side. Both candidates for the
  // next cycle are formed ahead, and the read side's completion picks one at the end.
  logic [QUEUE_BITS:0] following_pointer;
  logic                stay_present;
  logic [7:0]          stay_end;
  logic [5:0]          stay_bytes;
  logic                move_present;
  logic [7:0]          move_end;
  logic [5:0]          move_bytes;

  assign following_pointer = complete_pointer + (QUEUE_BITS + 1)'(1);
  assign stay_present      = (alloc_pointer != complete_pointer) | allocate;
  assign move_present      = (alloc_pointer != following_pointer) | allocate;

  always_comb begin
    if (allocate & (alloc_pointer == complete_pointer)) begin
      stay_end   = write_pointer[7:0];
      stay_bytes = adata_bytes;
    end else begin
      stay_end   = queue_end[complete_pointer[QUEUE_BITS-1:0]];
      stay_bytes = queue_bytes[complete_pointer[QUEUE_BITS-1:0]];
    end
    if (allocate & (alloc_pointer == following_pointer)) begin
      move_end   = write_pointer[7:0];
      move_bytes = adata_bytes;
    end else begin
      move_end   = queue_end[following_pointer[QUEUE_BITS-1:0]];
      move_bytes = queue_bytes[following_pointer[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_present <= 1'b0;
    end else begin
      pdu_present <= pdu_complete ? move_present : stay_present;
    end
  end

  always_ff @(posedge clk) begin
    pdu_end   <= pdu_complete ? move_end : stay_end;
    pdu_bytes <= pdu_complete ? move_bytes : stay_bytes;
  end

  assign pdu_settled = (retire_pointer == complete_pointer) & ~retire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire & queue_place[retire_pointer[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    retire_conn       <= queue_conn[retire_pointer[QUEUE_BITS-1:0]];
    retire_first      <= queue_first[retire_pointer[QUEUE_BITS-1:0]];
    retire_grant_last <= queue_grant_last[retire_pointer[QUEUE_BITS-1:0]];
    retire_bad        <= queue_bad[retire_pointer[QUEUE_BITS-1:0]];
  end

  // CHANNEL READY
  // A beat stays occupied until the banks have been read for it. The beat of a token that
  // waits in the read side's token register has not been, even when the read pointer has
  // since jumped past a PDU that is not placed, so occupancy counts from that beat. One more
  // beat stays free for the cycle that the registered ready takes.
  logic [7:0] pending_beats;

  assign pending_beats  = read_pending ? read_pointer[7:0] - read_index : 8'd0;
  assign occupancy_next = write_pointer_next - read_pointer + {1'b0, pending_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adata_ready <= 1'b0;
    end else begin
      adata_ready <= (occupancy_next < 9'd255) & (pdu_count_next < (QUEUE_BITS + 1)'(PDU_SLOTS));
    end
  end

endmodule
