// First-in first-out queue with an output register and a clock-gated store.
module ntrx_gated_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       valid,
  output logic [WIDTH-1:0]           data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W:0]          stored;
  logic                        take;
  logic                        from_store;
  logic                        from_push;
  logic                        to_store;
  logic                        out_clk;
  logic [WIDTH-1:0]            oldest;

  // The output register is free when empty or read, and it takes the store's oldest entry
  // ahead of a new one.
  assign take       = !valid | pop;
  assign from_store = take & stored != '0;
  assign from_push  = take & stored == '0 & push;
  assign to_store   = push & !from_push;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(STORE - 1) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid         <= 1'b0;
      count         <= '0;
      stored        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      valid  <= valid & !pop | from_store | from_push;
      count  <= count + COUNT_W'(push) - COUNT_W'(valid & pop);
      stored <= stored + (POINTER_W + 1)'(to_store) - (POINTER_W + 1)'(from_store);
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (to_store) begin
        write_pointer <= advance(write_pointer);
      end
    end
  end

  // OUTPUT REGISTER
  ntrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (from_store | from_push),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // The store is read by a one-hot choice, because its depth need not be a power of two.
  always_comb begin
    oldest = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        oldest = oldest | store[i];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    data <= stored != '0 ? oldest : push_data;
  end

  // STORE
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    ntrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (to_store & write_pointer == POINTER_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign store[i] = entry_data;
  end

`ifndef SYNTHESIS
  // CHECKS
  // In a run from random flops rst_n is itself random at first, so the checks start only once
  // it has been low at two edges running.
  bit reset_before = 1'b0;
  bit checking     = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst_n === 1'b0;
    if (reset_before && rst_n === 1'b0) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n && !clear) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !(valid && pop)));
    end
  end
`endif

endmodule
