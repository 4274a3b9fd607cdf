// Wrapper of a 64x256 single-port SRAM with its BIST access and read check.
module ntrx_sram_64x256
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [5:0]        addr,
  input  logic [255:0]      wdata,
  output logic [255:0]      rdata,
  input  logic [BIST_W-1:0] bist_ctrl,
  output logic              bist_error
);

  logic         bist_active;
  logic         bist_in_range;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         read_in_range;
  logic         mismatch;

  // MACRO INPUTS
  // BIST walks 256 addresses, and those past the 64 words are dropped.
  assign bist_active   = bist_ctrl[BIST_ACTIVE];
  assign bist_in_range = bist_ctrl[7:6] == 2'b00;
  assign macro_ce      = bist_active ? bist_ctrl[BIST_CE] & bist_in_range : ce;
  assign macro_we      = bist_active ? bist_ctrl[BIST_WE] : we;
  assign macro_addr    = bist_active ? bist_ctrl[5:0] : addr;
  assign macro_wdata   = bist_active ? {256{bist_ctrl[BIST_DATA]}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ CHECK
  // A BIST word is all zeros or all ones, so two reduction trees stand in for a full compare.
  // A dropped read returns nothing, so its check is skipped.
  assign mismatch = bist_ctrl[BIST_EXPECT] ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    read_in_range <= bist_in_range;
  end

  always_ff @(posedge clk) begin
    if (bist_ctrl[BIST_CLEAR]) begin
      bist_error <= 1'b0;
    end else if (bist_ctrl[BIST_CHECK] && read_in_range && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
