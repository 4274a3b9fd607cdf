// Reset registers, a reset copy for each part, and the BIST and initialization sequence.
module ntrx_reset (
  input  logic clk,
  input  logic por_n,
  input  logic rst_n,
  input  logic bist_en,
  output logic rst_front_n,
  output logic rst_protocol_n,
  output logic rst_placement_n,
  output logic rst_mbist_n,
  output logic por_front_n,
  output logic por_placement_n,
  output logic bist_start,
  input  logic bist_busy,
  output logic run_init,
  input  logic init_busy,
  output logic ports_open
);

  typedef enum logic [2:0] {
    SEQ_RESET,
    SEQ_BIST_START,
    SEQ_BIST_WAIT,
    SEQ_INIT_START,
    SEQ_INIT_WAIT,
    SEQ_OPEN
  } sequence_state_t;

  logic            por_sampled_n;
  logic            rst_sampled_n;
  logic            bist_en_sampled;
  logic            reset_n;
  logic            rst_sequence_n;
  logic            bist_request;
  sequence_state_t state;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    por_sampled_n   <= por_n;
    rst_sampled_n   <= rst_n;
    bist_en_sampled <= bist_en;
  end

  assign reset_n = por_sampled_n & rst_sampled_n;

  // RESET COPIES
  always_ff @(posedge clk) begin
    rst_front_n     <= reset_n;
    rst_protocol_n  <= reset_n;
    rst_placement_n <= reset_n;
    rst_mbist_n     <= reset_n;
    rst_sequence_n  <= reset_n;
    por_front_n     <= por_sampled_n;
    por_placement_n <= por_sampled_n;
  end

  // BIST REQUEST
  // The value in the last cycle of rst_n counts. A por_n alone withdraws the request.
  always_ff @(posedge clk) begin
    if (!rst_sampled_n) begin
      bist_request <= bist_en_sampled;
    end else if (!por_sampled_n) begin
      bist_request <= 1'b0;
    end
  end

  // SEQUENCE
  // The busy inputs must be high from the cycle after their start pulse.
  always_ff @(posedge clk) begin
    if (!rst_sequence_n) begin
      state <= SEQ_RESET;
    end else begin
      case (state)
        SEQ_RESET: begin
          state <= bist_request ? SEQ_BIST_START : SEQ_INIT_START;
        end
        SEQ_BIST_START: begin
          state <= SEQ_BIST_WAIT;
        end
        SEQ_BIST_WAIT: begin
          if (!bist_busy) begin
            state <= SEQ_INIT_START;
          end
        end
        SEQ_INIT_START: begin
          state <= SEQ_INIT_WAIT;
        end
        SEQ_INIT_WAIT: begin
          if (!init_busy) begin
            state <= SEQ_OPEN;
          end
        end
        default: begin
          state <= SEQ_OPEN;
        end
      endcase
    end
  end

  assign bist_start = state == SEQ_BIST_START;
  assign run_init   = state == SEQ_INIT_START;

  // The registered copies reach the sequence two cycles late, so the raw inputs close the
  // ports one edge after either reset is sampled. A flop here keeps the reset pins off the
  // ready logic of every port.
  always_ff @(posedge clk) begin
    ports_open <= state == SEQ_OPEN && por_n && rst_n;
  end

endmodule
