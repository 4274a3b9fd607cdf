// In-band configuration registers: digest enables per connection and MAX_R2TL.
module ntrx_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // WRITES FROM THE PARSER
  input  logic       write_valid,
  output logic       write_ready,
  input  logic       write_conn_ctrl,   // CONN_CTRL, else MAX_R2TL
  input  logic [7:0] write_conn,
  input  logic [5:0] write_value,
  output logic       busy,              // a BUDGET write waits for the protocol part

  // DIGEST ENABLES OF THE HEADER REGISTER'S CONNECTION
  input  logic       read_load,         // the header register loads
  input  logic [7:0] read_load_conn,    // connection of the head beat
  input  logic [7:0] read_conn,         // connection in the header register
  output logic       read_hdgst,
  output logic       read_ddgst,

  // PROTOCOL PART
  output logic       cfg_budget_valid,
  input  logic       cfg_budget_ready,
  output logic [7:0] cfg_budget_conn,
  output logic [3:0] cfg_budget_value,
  output logic [5:0] cfg_max_r2tl
);

  localparam int BANKS = 16;

  logic write;

  assign write_ready = !cfg_budget_valid;
  assign write       = write_valid && write_ready;
  assign busy        = cfg_budget_valid;

  // DIGEST ENABLES
  // Sixteen banks of sixteen connections, each on its own clock gate. Writes are rare, so the
  // 512 flops are clocked only for a write to their bank and during reset.
  logic [1:0] enables [256];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;
    logic bank_enable;

    assign bank_enable = !rst_n || (write && write_conn_ctrl && write_conn[7:4] == 4'(b));

    ntrx_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [1:0] bank_enables [16];

    always_ff @(posedge bank_clk) begin
      for (int c = 0; c < 16; c++) begin
        if (!rst_n) begin
          bank_enables[c] <= 2'b00;
        end else if (write_conn[3:0] == 4'(c)) begin
          bank_enables[c] <= write_value[5:4];
        end
      end
    end

    for (genvar c = 0; c < 16; c++) begin : g_conn
      assign enables[b*16+c] = bank_enables[c];
    end
  end

  // The enables are read when the header register loads and kept beside it, so the parser
  // sees them from flops. A write to the held connection updates the copy, because a capsule
  // header can wait in the register while configuration writes finish. An error item loads
  // with the connection of its PDU, not of the head beat, and nothing reads its enables.
  logic [1:0] read_enables;
  logic       read_hit;

  assign read_hit = write && write_conn_ctrl;

  always_ff @(posedge clk) begin
    if (read_load) begin
      if (read_hit && write_conn == read_load_conn) begin
        read_enables <= write_value[5:4];
      end else begin
        read_enables <= enables[read_load_conn];
      end
    end else if (read_hit && write_conn == read_conn) begin
      read_enables <= write_value[5:4];
    end
  end

  assign read_hdgst = read_enables[0];
  assign read_ddgst = read_enables[1];

  // BUDGET TO THE PROTOCOL PART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_budget_valid <= 1'b0;
    end else if (write && write_conn_ctrl) begin
      cfg_budget_valid <= 1'b1;
    end else if (cfg_budget_ready) begin
      cfg_budget_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_conn_ctrl) begin
      cfg_budget_conn  <= write_conn;
      cfg_budget_value <= write_value[3:0];
    end
  end

  // MAX_R2TL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_max_r2tl <= 6'd16;
    end else if (write && !write_conn_ctrl) begin
      cfg_max_r2tl <= write_value;
    end
  end

endmodule
