module ntrx_sram_core #(
  parameter int WORDS = 64,
  parameter int BITS  = 256,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask,
  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [BITS-1:0]         read_data
);

  logic [BITS-1:0] memory [WORDS];

  // FAULT HOOK
  // Yosys reads the models as plain memories, without the hook. A fault names the macro
  // model, so the core drops its own scope from the path it compares.
`ifndef SYNTHESIS
  function automatic string parent_scope(string name);
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        return name.substr(0, i - 1);
      end
    end
    return name;
  endfunction

  string path;
  initial path = parent_scope($sformatf("%m"));
`endif

  function automatic logic [BITS-1:0] stored(logic [ADDRESS_BITS-1:0] address);
    logic [BITS-1:0] word;
    word = memory[address];
`ifndef SYNTHESIS
    if (ntrx_sram_fault::selects(path) && ntrx_sram_fault::word == int'(address)
        && ntrx_sram_fault::bit_index >= 0 && ntrx_sram_fault::bit_index < BITS) begin
      word[ntrx_sram_fault::bit_index] = ntrx_sram_fault::stuck_value;
    end
`endif
    return word;
  endfunction

  // WRITE PORT
  // An unknown enable or address on a possible write makes the whole array unknown.
  always @(posedge write_clk) begin
    if (write_enable !== 1'b0 && ^{write_enable, write_address} === 1'bx) begin
      for (int i = 0; i < WORDS; i++) begin
        memory[i] <= 'x;
      end
    end else if (write_enable === 1'b1) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
    end
  end

  // READ PORT
  // Both ports sample on the same edge, so a read of the word being written returns the old word.
  always @(posedge read_clk) begin
    if (read_enable === 1'b1) begin
      read_data <= stored(read_address);
    end else begin
      read_data <= 'x;
    end
  end

endmodule
