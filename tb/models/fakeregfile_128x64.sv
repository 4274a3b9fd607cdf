module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  ntrx_sram_core #(
    .WORDS (128),
    .BITS  (64)
  ) u_core (
    .write_clk     (wclk),
    .write_enable  (wen_in),
    .write_address (waddr_in),
    .write_data    (wdata_in),
    .write_mask    (wmask_in),
    .read_clk      (rclk),
    .read_enable   (ren_in),
    .read_address  (raddr_in),
    .read_data     (rdata_out)
  );

endmodule
