// Byte funnel that aligns a 32-byte window starting in the previous or the current beat.
module ntrx_byte_funnel (
  input  logic [255:0] current,
  input  logic [255:0] previous,
  input  logic         use_previous,   // window starts in the previous beat
  input  logic [4:0]   shift,          // lane of the window's first byte
  output logic [255:0] aligned
);

  // Lanes at or above the shift come from the previous beat, the rest from the current one,
  // so a single rotation then yields the window.
  logic [255:0] merged;
  logic [255:0] stage [6];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (use_previous && 5'(lane) >= shift) begin
        merged[lane*8+:8] = previous[lane*8+:8];
      end else begin
        merged[lane*8+:8] = current[lane*8+:8];
      end
    end
  end

  // ROTATION
  always_comb begin
    stage[0] = merged;
    for (int k = 0; k < 5; k++) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (shift[k]) begin
          stage[k+1][lane*8+:8] = stage[k][((lane + (1 << k)) % 32)*8+:8];
        end else begin
          stage[k+1][lane*8+:8] = stage[k][lane*8+:8];
        end
      end
    end
  end

  assign aligned = stage[5];

endmodule
