// AXI4 write master: burst and beat skids, the drain after rst_n and the response intake.
module ntrx_axi_writer #(
  parameter int OPEN_SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic por_n,
  input  logic scan_en,

  // BURSTS
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [58:0]  aw_beat,
  input  logic [3:0]   aw_length,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strobe,
  output logic         draining,

  // RESPONSES
  output logic b_valid,
  output logic b_error,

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

  localparam int OPEN_BITS = $clog2(OPEN_SLOTS);

  // Registers reset by por_n alone survive rst_n: both output registers, the lengths of the
  // open bursts and the response counts. The engine's own state resets with rst_n.

  // OPEN BURSTS
  // A burst opens when its address goes on offer and closes when its last beat goes on
  // offer. Beats are offered only for open bursts, so after rst_n the owed beats are known.
  logic [3:0]         open_length [OPEN_SLOTS];
  logic [OPEN_BITS:0] open_write;
  logic [OPEN_BITS:0] open_read;
  logic [3:0]         open_beats;
  logic               open_present;
  logic               head_last;

  assign open_present = open_write != open_read;
  assign head_last    = open_beats == open_length[open_read[OPEN_BITS-1:0]];

  // ADDRESS CHANNEL
  logic        engine_on;
  logic        aw_fire;
  logic        aw_out_free;
  logic [58:0] aw_out_beat;
  logic [3:0]  aw_out_length;
  logic        aw_skid_valid;
  logic [58:0] aw_skid_beat;
  logic [3:0]  aw_skid_length;
  logic        aw_from_skid;
  logic        aw_from_input;
  logic        aw_load;
  logic        aw_clk;
  logic        aw_skid_clk;

  assign engine_on     = rst_n & ~draining;
  assign aw_fire       = host_awvalid & host_awready;
  assign aw_out_free   = ~host_awvalid | host_awready;
  assign aw_from_skid  = engine_on & aw_out_free & aw_skid_valid;
  assign aw_from_input = engine_on & aw_out_free & ~aw_skid_valid & aw_valid;
  assign aw_load       = aw_from_skid | aw_from_input;
  assign aw_ready      = ~aw_skid_valid & ((open_write - open_read) < (OPEN_BITS + 1)'(OPEN_SLOTS));

  always_ff @(posedge clk) begin
    if (!por_n) begin
      host_awvalid <= 1'b0;
    end else if (aw_out_free) begin
      host_awvalid <= aw_load;
    end
  end

  ntrx_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_out_beat   <= aw_from_skid ? aw_skid_beat : aw_beat;
    aw_out_length <= aw_from_skid ? aw_skid_length : aw_length;
  end

  assign host_awaddr  = {aw_out_beat, 5'd0};
  assign host_awlen   = {4'd0, aw_out_length};
  assign host_awid    = 4'd0;
  assign host_awsize  = 3'd5;
  assign host_awburst = 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_skid_valid <= 1'b0;
    end else if (aw_from_skid) begin
      aw_skid_valid <= 1'b0;
    end else if (aw_valid & ~aw_from_input) begin
      aw_skid_valid <= 1'b1;
    end
  end

  ntrx_clock_gate u_aw_skid_gate (
    .clk       (clk),
    .enable    (aw_valid & ~aw_from_input),
    .scan_en   (scan_en),
    .gated_clk (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_beat   <= aw_beat;
    aw_skid_length <= aw_length;
  end

  // DATA CHANNEL
  // After rst_n the beats that open bursts still owe go out with empty strobes.
  logic         zero_mode;
  logic         w_out_free;
  logic         w_skid_valid;
  logic [255:0] w_skid_data;
  logic [31:0]  w_skid_strobe;
  logic         w_from_skid;
  logic         w_from_input;
  logic         w_load;
  logic         w_clk;
  logic         w_skid_clk;

  assign zero_mode    = ~rst_n | draining;
  assign w_out_free   = ~host_wvalid | host_wready;
  assign w_from_skid  = ~zero_mode & w_out_free & open_present & w_skid_valid;
  assign w_from_input = ~zero_mode & w_out_free & open_present & ~w_skid_valid & w_valid;
  assign w_load       = w_from_skid | w_from_input | (zero_mode & w_out_free & open_present);
  assign w_ready      = ~w_skid_valid;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      host_wvalid <= 1'b0;
    end else if (w_out_free) begin
      host_wvalid <= w_load;
    end
  end

  ntrx_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    host_wdata <= w_skid_valid ? w_skid_data : w_data;
    host_wstrb <= zero_mode ? 32'd0 : (w_skid_valid ? w_skid_strobe : w_strobe);
    host_wlast <= head_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_skid_valid <= 1'b0;
    end else if (w_from_skid) begin
      w_skid_valid <= 1'b0;
    end else if (w_valid & ~w_skid_valid & ~w_from_input) begin
      w_skid_valid <= 1'b1;
    end
  end

  ntrx_clock_gate u_w_skid_gate (
    .clk       (clk),
    .enable    (w_valid & ~w_skid_valid & ~w_from_input),
    .scan_en   (scan_en),
    .gated_clk (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data   <= w_data;
    w_skid_strobe <= w_strobe;
  end

  // OPEN BURST QUEUE
  always_ff @(posedge clk) begin
    if (!por_n) begin
      open_write <= '0;
      open_read  <= '0;
      open_beats <= '0;
    end else begin
      if (aw_load) begin
        open_write <= open_write + (OPEN_BITS + 1)'(1);
      end
      if (w_load & head_last) begin
        open_read  <= open_read + (OPEN_BITS + 1)'(1);
        open_beats <= '0;
      end else if (w_load) begin
        open_beats <= open_beats + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      open_length[open_write[OPEN_BITS-1:0]] <= aw_from_skid ? aw_skid_length : aw_length;
    end
  end

  // DRAIN
  // The old engine's bursts are done once none is open and neither channel holds an offer.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      draining <= 1'b0;
    end else if (!rst_n) begin
      draining <= 1'b1;
    end else if (~open_present & ~host_awvalid & ~host_wvalid) begin
      draining <= 1'b0;
    end
  end

  // RESPONSES
  // Every burst gets one response, in order. Those of bursts from before rst_n are counted
  // while the reset and the drain last, and are dropped as they come in.
  logic       b_fire;
  logic [1:0] b_resp;
  logic [6:0] b_pending;
  logic [6:0] b_pending_next;
  logic [6:0] b_stale;
  logic       stale;

  assign b_pending_next = b_pending + 7'(aw_fire) - 7'(b_fire);
  assign stale          = b_stale != 7'd0;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      host_bready <= 1'b0;
      b_fire      <= 1'b0;
      b_pending   <= '0;
      b_stale     <= '0;
    end else begin
      host_bready <= 1'b1;
      b_fire      <= host_bvalid & host_bready;
      b_pending   <= b_pending_next;
      if (zero_mode) begin
        b_stale <= b_pending_next;
      end else if (b_fire & stale) begin
        b_stale <= b_stale - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= host_bresp;
  end

  assign b_valid = b_fire & ~stale;
  assign b_error = b_resp != 2'b00;

  // Every burst has ID 0, so every response must carry it back.
  always_ff @(posedge clk) begin
    if (host_bvalid & host_bready) begin
      assert (host_bid == 4'd0);
    end
  end

endmodule
