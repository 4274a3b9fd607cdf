// Host rotation: turns each staged beat to its host lanes in two register stages.
module ntrx_host_rotate #(
  parameter int ENTRY_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,

  // TOKEN
  input  logic                  token_move,
  input  logic                  token_read,
  input  logic                  token_data,
  input  logic [4:0]            token_shift,
  input  logic [5:0]            token_bytes,
  input  logic                  token_fresh,
  input  logic                  token_fetch,
  input  logic [ENTRY_BITS-1:0] token_entry,
  input  logic                  token_emit,
  input  logic                  token_store_beat,
  input  logic                  token_store_carry,
  input  logic [255:0]          read_data,

  // ROTATED BEAT
  output logic                  stage_valid,
  output logic                  stage_data,
  output logic                  stage_fresh,
  output logic                  stage_fetch,
  output logic [ENTRY_BITS-1:0] stage_entry,
  output logic                  stage_emit,
  output logic                  stage_store_beat,
  output logic                  stage_store_carry,
  output logic [31:0]           stage_high,        // lanes at or above the shift
  output logic [31:0]           stage_lanes,       // lanes that hold data of this beat
  output logic [255:0]          rotated
);

  // FIRST STAGE: READ DATA
  // The banks give read data for one cycle only. When the pipeline stalls in that cycle the
  // beat waits in the skid register.
  logic                  first_valid;
  logic                  first_read;
  logic                  first_data;
  logic [4:0]            first_shift;
  logic [5:0]            first_bytes;
  logic                  first_fresh;
  logic                  first_fetch;
  logic [ENTRY_BITS-1:0] first_entry;
  logic                  first_emit;
  logic                  first_store_beat;
  logic                  first_store_carry;
  logic                  skid_valid;
  logic [255:0]          skid_data;
  logic                  skid_clk;
  logic [255:0]          staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= token_move;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_read        <= token_read;
      first_data        <= token_data;
      first_shift       <= token_shift;
      first_bytes       <= token_bytes;
      first_fresh       <= token_fresh;
      first_fetch       <= token_fetch;
      first_entry       <= token_entry;
      first_emit        <= token_emit;
      first_store_beat  <= token_store_beat;
      first_store_carry <= token_store_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (first_valid & first_read) begin
      skid_valid <= 1'b1;
    end
  end

  ntrx_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~advance & first_valid & first_read & ~skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

  assign staged = skid_valid ? skid_data : read_data;

  // SECOND STAGE: ROTATE
  // Host lane i takes staged lane (i - shift) mod 32. The two upper shift bits turn the beat
  // by 8-byte steps before the register, the three lower ones by bytes after it.
  logic [2:0]   second_shift;
  logic [255:0] second_beat;
  logic         second_clk;
  logic [255:0] coarse;
  logic [31:0]  present;
  logic [31:0]  high;
  logic [31:0]  lanes;
  logic [4:0]   source_lane;

  always_comb begin
    case (first_shift[4:3])
      2'd0:    coarse = staged;
      2'd1:    coarse = {staged[191:0], staged[255:192]};
      2'd2:    coarse = {staged[127:0], staged[255:128]};
      default: coarse = {staged[63:0], staged[255:64]};
    endcase
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      present[i] = 6'(i) < first_bytes;
      high[i]    = first_data & (5'(i) >= first_shift);
    end
    for (int i = 0; i < 32; i++) begin
      lanes[i] = present[5'(i) - first_shift];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_shift      <= first_shift[2:0];
      stage_data        <= first_data;
      stage_fresh       <= first_fresh;
      stage_fetch       <= first_fetch;
      stage_entry       <= first_entry;
      stage_emit        <= first_emit;
      stage_store_beat  <= first_store_beat;
      stage_store_carry <= first_store_carry;
      stage_high        <= high;
      stage_lanes       <= lanes;
    end
  end

  ntrx_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (advance & first_valid & first_data),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_beat <= coarse;
  end

  always_comb begin
    source_lane = '0;
    for (int i = 0; i < 32; i++) begin
      source_lane           = 5'(i) - {2'd0, second_shift};
      rotated[8*i +: 8]     = second_beat[8*source_lane +: 8];
    end
  end

endmodule
