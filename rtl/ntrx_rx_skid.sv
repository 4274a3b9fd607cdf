// Receive stream input registers and skid buffer at the west edge.
module ntrx_rx_skid (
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

  // HEAD BEAT TO THE ALIGNER
  output logic         out_valid,
  input  logic         out_take,
  output logic [255:0] out_data,
  output logic [255:0] out_prev,      // beat taken before the head beat
  output logic [5:0]   out_bytes,
  output logic         out_last,
  output logic [7:0]   out_conn,
  output logic         out_config
);

  logic [1:0] count;
  logic       in_transfer;     // survives rst_n
  logic       discard;

  logic       accept;
  logic       store;
  logic       take;
  logic [1:0] count_next;
  logic [5:0] keep_bytes;

  assign accept     = rx_tvalid && rx_tready;
  assign store      = accept && !discard;
  assign take       = out_valid && out_take;
  assign count_next = count + 2'(store) - 2'(take);

  // Kept lanes are contiguous from lane 0.
  always_comb begin
    keep_bytes = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (rx_tkeep[lane]) begin
        keep_bytes = 6'(lane + 1);
      end
    end
  end

  // HEAD AND SPARE SLOTS
  // The head slot is the beat the aligner works on, so its outputs come straight from flops
  // and the take only enables the head's clock gate. A beat that arrives while the head is
  // full waits in the spare slot, and moves to the head on the next take.
  logic         head_clk;
  logic         spare_clk;
  logic [255:0] spare_data;
  logic [5:0]   spare_bytes;
  logic         spare_last;
  logic [8:0]   spare_user;
  logic [8:0]   head_user;
  logic         spare_full;

  assign spare_full = (count == 2'd2);

  ntrx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (take || (store && count == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  ntrx_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (store && count == 2'd1),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data  <= spare_full ? spare_data : rx_tdata;
    out_bytes <= spare_full ? spare_bytes : keep_bytes;
    out_last  <= spare_full ? spare_last : rx_tlast;
    head_user <= spare_full ? spare_user : rx_tuser;
  end

  always_ff @(posedge spare_clk) begin
    spare_data  <= rx_tdata;
    spare_bytes <= keep_bytes;
    spare_last  <= rx_tlast;
    spare_user  <= rx_tuser;
  end

  logic prev_clk;

  ntrx_clock_gate u_prev_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    out_prev <= out_data;
  end

  // POINTERS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      rx_tready <= 1'b0;
    end else begin
      count     <= count_next;
      rx_tready <= ports_open && (count_next <= 2'd1);
    end
  end

  // TRANSFER TRACKING ACROSS ENGINE RESET
  // A beat accepted in the first cycle of a reset still counts, so the flag follows every
  // accepted beat, and the discard flag copies it for as long as rst_n is low.
  logic in_transfer_next;

  assign in_transfer_next = accept ? !rx_tlast : in_transfer;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      in_transfer <= 1'b0;
    end else begin
      in_transfer <= in_transfer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= in_transfer_next;
    end else if (accept && rx_tlast) begin
      discard <= 1'b0;
    end
  end

  // HEAD BEAT
  assign out_valid  = (count != 2'd0);
  assign out_conn   = head_user[7:0];
  assign out_config = head_user[8];

endmodule
