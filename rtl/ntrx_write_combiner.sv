// Write combiner: builds host beats and keeps the combining entries.
module ntrx_write_combiner #(
  parameter int WC_ENTRIES = 8,
  parameter int ENTRY_BITS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic advance,

  // ROTATED BEAT
  input  logic                  stage_valid,
  input  logic                  stage_data,
  input  logic                  stage_fresh,
  input  logic                  stage_fetch,
  input  logic [ENTRY_BITS-1:0] stage_entry,
  input  logic                  stage_emit,
  input  logic                  stage_store_beat,
  input  logic                  stage_store_carry,
  input  logic [31:0]           stage_high,
  input  logic [31:0]           stage_lanes,
  input  logic [255:0]          rotated,

  // HOST BEATS
  output logic         w_valid,
  output logic [255:0] w_data,
  output logic [31:0]  w_strobe
);

  // ENTRIES
  // Each entry holds one partial host beat and its strobes. Its tag lives in the burst
  // former. An entry is read in the stage that writes it, so the beat after a store sees
  // the new contents.
  logic [255:0] entry_data [WC_ENTRIES];
  logic [31:0]  entry_strobe [WC_ENTRIES];
  logic [255:0] store_data;
  logic [31:0]  store_strobe;
  logic         store;
  logic [255:0] fetched_data;
  logic [31:0]  fetched_strobe;

  assign store = advance & stage_valid & (stage_store_beat | stage_store_carry);

  for (genvar e = 0; e < WC_ENTRIES; e++) begin : g_entry
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         entry_clk;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (stage_entry == ENTRY_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= store_data;
      strobe <= store_strobe;
    end

    assign entry_data[e]   = data;
    assign entry_strobe[e] = strobe;
  end

  // The read goes through a view padded to a power of two, whose rows past the last entry
  // read as empty.
  logic [255:0] data_view [1 << ENTRY_BITS];
  logic [31:0]  strobe_view [1 << ENTRY_BITS];

  for (genvar e = 0; e < (1 << ENTRY_BITS); e++) begin : g_view
    if (e < WC_ENTRIES) begin : g_entry
      assign data_view[e]   = entry_data[e];
      assign strobe_view[e] = entry_strobe[e];
    end else begin : g_empty
      assign data_view[e]   = '0;
      assign strobe_view[e] = '0;
    end
  end

  assign fetched_data   = data_view[stage_entry];
  assign fetched_strobe = strobe_view[stage_entry];

  // HOST BEAT
  // Lanes at or above the shift come from the rotated beat. The lanes below it come from
  // the fetched entry, or else from the carry that the previous beat left. A beat that is
  // stored and emitted at once is the last beat of a PDU that evicts the entry, and the host
  // gets the entry's old contents in its place. The host beat has lane selects of its own,
  // formed from registers, so that the eviction adds no mux to its path.
  logic [255:0] carry_data;
  logic [31:0]  carry_strobe;
  logic         carry_clk;
  logic [255:0] beat_data;
  logic [31:0]  beat_strobe;
  logic         evicting;
  logic [31:0]  host_high;
  logic         host_fetch;

  assign evicting   = stage_store_beat & stage_emit;
  assign host_high  = evicting ? 32'd0 : stage_high;
  assign host_fetch = stage_fetch | evicting;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (stage_high[i]) begin
        beat_data[8*i +: 8] = rotated[8*i +: 8];
        beat_strobe[i]      = stage_lanes[i];
      end else if (stage_fetch) begin
        beat_data[8*i +: 8] = fetched_data[8*i +: 8];
        beat_strobe[i]      = fetched_strobe[i];
      end else begin
        beat_data[8*i +: 8] = carry_data[8*i +: 8];
        beat_strobe[i]      = carry_strobe[i] & ~stage_fresh;
      end
      if (host_high[i]) begin
        w_data[8*i +: 8] = rotated[8*i +: 8];
        w_strobe[i]      = stage_lanes[i];
      end else if (host_fetch) begin
        w_data[8*i +: 8] = fetched_data[8*i +: 8];
        w_strobe[i]      = fetched_strobe[i];
      end else begin
        w_data[8*i +: 8] = carry_data[8*i +: 8];
        w_strobe[i]      = carry_strobe[i] & ~stage_fresh;
      end
    end
  end

  ntrx_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (advance & stage_valid & stage_data),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data   <= rotated;
    carry_strobe <= stage_lanes & ~stage_high;
  end

  assign store_data   = stage_store_beat ? beat_data : rotated;
  assign store_strobe = stage_store_beat ? beat_strobe : stage_lanes & ~stage_high;

  assign w_valid = stage_valid & stage_emit;

endmodule
