module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // A read is a cycle with ce_in high and we_in low. Read data is unknown after any other
  // cycle, writes included.
  ntrx_sram_core #(
    .WORDS (64),
    .BITS  (256)
  ) u_core (
    .write_clk     (clk),
    .write_enable  (ce_in & we_in),
    .write_address (addr_in),
    .write_data    (wd_in),
    .write_mask    ('1),
    .read_clk      (clk),
    .read_enable   (ce_in === 1'b1 && we_in === 1'b0),
    .read_address  (addr_in),
    .read_data     (rd_out)
  );

endmodule
