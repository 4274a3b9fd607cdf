module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;

  logic [127:0] memory [DEPTH];

  // FAULT HOOK
  // Yosys reads the models as plain memories, without the hook.
`ifndef SYNTHESIS
  string path;
  initial path = $sformatf("%m");
`endif

  function automatic logic [127:0] stored(logic [7:0] address);
    logic [127:0] word;
    word = memory[address];
`ifndef SYNTHESIS
    if (ntrx_sram_fault::selects(path) && ntrx_sram_fault::word == int'(address)
        && ntrx_sram_fault::bit_index >= 0 && ntrx_sram_fault::bit_index < 128) begin
      word[ntrx_sram_fault::bit_index] = ntrx_sram_fault::stuck_value;
    end
`endif
    return word;
  endfunction

  // ACCESS
  // Read data is undefined after any cycle that is not a read, writes included.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
