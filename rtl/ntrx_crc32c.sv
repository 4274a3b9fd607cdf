// CRC32C digest check over 32-byte beats with a byte-exact end.
module ntrx_crc32c #(
  parameter bit DIGEST_INLINE = 1'b1  // 1: digest follows the message in the beats, 0: on in_digest
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_bytes,     // 1 to 32, from lane 0
  input  logic [31:0]  in_keep,      // the same as lanes, registered by the sender
  input  logic [255:0] in_data,
  input  logic [31:0]  in_digest,    // received digest, with the last beat
  output logic         check_valid,
  output logic         check_good
);

  // CONSTANTS
  // Every beat is processed as 32 bytes with zero padding after the last byte. The padding
  // advances the register by the missing bytes, so the check compares against a value that
  // has been advanced by the same amount instead of undoing the padding.
  localparam logic [31:0] POLY = 32'h82F63B78;

  function automatic logic [31:0] advance_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? ((next >> 1) ^ POLY) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] advance_zeros(input logic [31:0] state, input int count);
    logic [31:0] next;
    next = state;
    for (int k = 0; k < count; k++) begin
      next = advance_byte(next, 8'd0);
    end
    return next;
  endfunction

  // Row i holds the data bits that feed register bit i after one zero-padded beat.
  function automatic logic [32*256-1:0] beat_rows();
    logic [32*256-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int p = 0; p < 256; p++) begin
      column = advance_byte(32'd0, 8'(1 << (p % 8)));
      column = advance_zeros(column, 31 - p / 8);
      for (int i = 0; i < 32; i++) begin
        rows[i*256+p] = column[i];
      end
    end
    return rows;
  endfunction

  // Row i holds the register bits that feed bit i after advancing by count zero bytes.
  function automatic logic [32*32-1:0] advance_rows(input int count);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int q = 0; q < 32; q++) begin
      column = advance_zeros(32'd1 << q, count);
      for (int i = 0; i < 32; i++) begin
        rows[i*32+q] = column[i];
      end
    end
    return rows;
  endfunction

  // Register after a correct message and its digest, advanced by the padding of the last beat.
  function automatic logic [32*33-1:0] residue_table();
    logic [32*33-1:0] table_bits;
    logic [31:0]      residue;
    residue = advance_zeros(32'hFFFFFFFF, 4);
    table_bits = '0;
    for (int n = 1; n <= 32; n++) begin
      table_bits[n*32+:32] = advance_zeros(residue, 32 - n);
    end
    return table_bits;
  endfunction

  localparam logic [32*256-1:0] BEAT_ROWS   = beat_rows();
  localparam logic [32*32-1:0]  ADVANCE_32  = advance_rows(32);
  localparam logic [32*32-1:0]  ADVANCE_24  = advance_rows(24);
  localparam logic [32*32-1:0]  ADVANCE_16  = advance_rows(16);
  localparam logic [32*32-1:0]  ADVANCE_8   = advance_rows(8);
  localparam logic [32*32-1:0]  ADVANCE_6   = advance_rows(6);
  localparam logic [32*32-1:0]  ADVANCE_4   = advance_rows(4);
  localparam logic [32*32-1:0]  ADVANCE_2   = advance_rows(2);
  localparam logic [32*32-1:0]  ADVANCE_1   = advance_rows(1);
  localparam logic [31:0]       INIT_32     = advance_zeros(32'hFFFFFFFF, 32);
  localparam logic [32*33-1:0]  RESIDUE     = residue_table();

  function automatic logic [31:0] apply(input logic [32*32-1:0] rows, input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i*32+:32] & state);
    end
    return result;
  endfunction

  // STAGE 1: MASK AND BEAT TREE
  // The mask comes as lanes rather than from the count, which keeps the count's decode out of
  // the tree's path.
  logic [255:0] masked;
  logic [31:0]  beat_sum;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      masked[lane*8+:8] = in_keep[lane] ? in_data[lane*8+:8] : 8'd0;
    end
    for (int i = 0; i < 32; i++) begin
      beat_sum[i] = ^(BEAT_ROWS[i*256+:256] & masked);
    end
  end

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [31:0] s1_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_first <= in_first;
      s1_last  <= in_last;
      s1_sum   <= beat_sum;
    end
  end

  // STAGE 2: REGISTER UPDATE
  // The register is kept already advanced by one beat, which takes the 32-byte advance out of
  // the compare path.
  logic [31:0] advanced;
  logic [31:0] state;

  assign state = (s1_first ? INIT_32 : advanced) ^ s1_sum;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      advanced <= apply(ADVANCE_32, state);
    end
  end

  if (DIGEST_INLINE) begin : g_inline

    // CHECK AGAINST THE RESIDUE
    // The residue is looked up from the byte count a stage early, which leaves the compare
    // alone behind the register update.
    logic [31:0] expected;
    logic [31:0] s1_expected;

    always_comb begin
      expected = '0;
      for (int n = 1; n <= 32; n++) begin
        if (in_bytes == 6'(n)) begin
          expected = RESIDUE[n*32+:32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        s1_expected <= expected;
      end
    end

    assign check_valid = s1_valid && s1_last;
    assign check_good  = (state == s1_expected);

  end else begin : g_separate

    // EXPECTED REGISTER, ADVANCED BY THE PADDING
    // Two bits of the padding at a time pick one of four advances, each a single XOR tree.
    logic [4:0]  pad;
    logic [31:0] target_in;
    logic [31:0] target_8;

    assign pad       = 5'(6'd32 - in_bytes);
    assign target_in = ~in_digest;

    always_comb begin
      case (pad[4:3])
        2'd0:    target_8 = target_in;
        2'd1:    target_8 = apply(ADVANCE_8, target_in);
        2'd2:    target_8 = apply(ADVANCE_16, target_in);
        default: target_8 = apply(ADVANCE_24, target_in);
      endcase
    end

    logic [2:0]  s1_pad;
    logic [31:0] s1_target;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        s1_pad    <= pad[2:0];
        s1_target <= target_8;
      end
    end

    logic [31:0] target_2;

    always_comb begin
      case (s1_pad[2:1])
        2'd0:    target_2 = s1_target;
        2'd1:    target_2 = apply(ADVANCE_2, s1_target);
        2'd2:    target_2 = apply(ADVANCE_4, s1_target);
        default: target_2 = apply(ADVANCE_6, s1_target);
      endcase
    end

    // STAGE 3: COMPARE
    logic        s2_valid;
    logic        s2_pad;
    logic [31:0] s2_target;
    logic [31:0] s2_state;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s2_valid <= 1'b0;
      end else begin
        s2_valid <= s1_valid && s1_last;
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid && s1_last) begin
        s2_pad    <= s1_pad[0];
        s2_target <= target_2;
        s2_state  <= state;
      end
    end

    // Both outcomes of the last padding byte are compared, and the padding only picks one.
    logic match_plain;
    logic match_advanced;

    assign match_plain    = (s2_state == s2_target);
    assign match_advanced = (s2_state == apply(ADVANCE_1, s2_target));

    assign check_valid = s2_valid;
    assign check_good  = s2_pad ? match_advanced : match_plain;

  end

endmodule
