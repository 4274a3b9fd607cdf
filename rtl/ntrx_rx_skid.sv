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

  logic       read_pointer;
  logic [1:0] count;
  logic       in_transfer;     // survives rst_n
  logic       discard;

  logic       accept;
  logic       store;
  logic       take;
  logic       write_pointer;
  logic [1:0] count_next;
  logic [5:0] keep_bytes;

  assign accept        = rx_tvalid && rx_tready;
  assign store         = accept && !discard;
  assign take          = out_valid && out_take;
  assign write_pointer = read_pointer ^ count[0];
  assign count_next    = count + 2'(store) - 2'(take);

  // Kept lanes are contiguous from lane 0.
  always_comb begin
    keep_bytes = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (rx_tkeep[lane]) begin
        keep_bytes = 6'(lane + 1);
      end
    end
  end

  // SLOTS
  // Each slot and the previous beat sit on their own clock gate, which stands in for a load
  // enable on every bit.
  logic [255:0] slot_data  [2];
  logic [5:0]   slot_bytes [2];
  logic         slot_last  [2];
  logic [8:0]   slot_user  [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic [8:0]   user;

    ntrx_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (store && write_pointer == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= rx_tdata;
      bytes <= keep_bytes;
      last  <= rx_tlast;
      user  <= rx_tuser;
    end

    assign slot_data[s]  = data;
    assign slot_bytes[s] = bytes;
    assign slot_last[s]  = last;
    assign slot_user[s]  = user;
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
      read_pointer <= 1'b0;
      count        <= 2'd0;
      rx_tready    <= 1'b0;
    end else begin
      if (take) begin
        read_pointer <= !read_pointer;
      end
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
  assign out_data   = slot_data[read_pointer];
  assign out_bytes  = slot_bytes[read_pointer];
  assign out_last   = slot_last[read_pointer];
  assign out_conn   = slot_user[read_pointer][7:0];
  assign out_config = slot_user[read_pointer][8];

endmodule
