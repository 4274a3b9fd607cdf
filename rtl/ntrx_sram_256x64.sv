// Wrapper of a 256x64 single-port SRAM with its BIST access and read check.
module ntrx_sram_256x64
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [63:0]       wdata,
  output logic [63:0]       rdata,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic              bist_error
);

  logic        bist_active;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        mismatch;

  // MACRO INPUTS
  assign bist_active = bist_ctrl[BIST_ACTIVE];
  assign macro_ce    = bist_active ? bist_ctrl[BIST_CE] : ce;
  assign macro_we    = bist_active ? bist_ctrl[BIST_WE] : we;
  assign macro_addr  = bist_active ? bist_ctrl[7:0] : addr;
  assign macro_wdata = bist_active ? {64{bist_ctrl[BIST_DATA]}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ CHECK
  // A BIST word is all zeros or all ones, so two reduction trees stand in for a full compare.
  assign mismatch = bist_ctrl[BIST_EXPECT] ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (bist_ctrl[BIST_CLEAR]) begin
      bist_error <= 1'b0;
    end else if (bist_ctrl[BIST_CHECK] && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
