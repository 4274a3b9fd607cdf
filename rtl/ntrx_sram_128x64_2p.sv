// Wrapper of a 128x64 register file (one read, one write port) with its BIST access and read check.
module ntrx_sram_128x64_2p
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              re,
  input  logic [6:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              we,
  input  logic [6:0]        waddr,
  input  logic [63:0]       wdata,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic              bist_error
);

  logic        bist_active;
  logic        bist_access;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        read_in_range;
  logic        mismatch;

  // MACRO INPUTS
  // BIST writes through the write port and reads through the read port at the same address.
  // Addresses past the 128 words are dropped.
  assign bist_active = bist_ctrl[BIST_ACTIVE];
  assign bist_access = bist_ctrl[BIST_CE] & ~bist_ctrl[7];
  assign macro_re    = bist_active ? bist_access & ~bist_ctrl[BIST_WE] : re;
  assign macro_raddr = bist_active ? bist_ctrl[6:0] : raddr;
  assign macro_we    = bist_active ? bist_access & bist_ctrl[BIST_WE] : we;
  assign macro_waddr = bist_active ? bist_ctrl[6:0] : waddr;
  assign macro_wdata = bist_active ? {64{bist_ctrl[BIST_DATA]}} : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // READ CHECK
  // A BIST word is all zeros or all ones, so two reduction trees stand in for a full compare.
  // A dropped read returns nothing, so its check is skipped.
  assign mismatch = bist_ctrl[BIST_EXPECT] ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    read_in_range <= ~bist_ctrl[7];
  end

  always_ff @(posedge clk) begin
    if (bist_ctrl[BIST_CLEAR]) begin
      bist_error <= 1'b0;
    end else if (bist_ctrl[BIST_CHECK] && read_in_range && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
