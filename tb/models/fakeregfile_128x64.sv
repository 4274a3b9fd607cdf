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

  localparam int DEPTH = 128;

  logic [63:0] memory [DEPTH];

  // FAULT HOOK
  // Yosys reads the models as plain memories, without the hook.
`ifndef SYNTHESIS
  string path;
  initial path = $sformatf("%m");
`endif

  function automatic logic [63:0] stored(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
`ifndef SYNTHESIS
    if (ntrx_sram_fault::selects(path) && ntrx_sram_fault::word == int'(address)
        && ntrx_sram_fault::bit_index >= 0 && ntrx_sram_fault::bit_index < 64) begin
      word[ntrx_sram_fault::bit_index] = ntrx_sram_fault::stuck_value;
    end
`endif
    return word;
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && ^{wen_in, waddr_in} === 1'bx) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both ports sample on the same edge, so a read of the word being written returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= stored(raddr_in);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
