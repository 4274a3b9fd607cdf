// March C- controller that tests every SRAM macro at once over the BIST bus.
module ntrx_mbist
  import ntrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_start,
  output logic              bist_busy,
  output logic [BIST_W-1:0] bist_ctrl,
  input  logic [11:0]       bist_error,
  output logic              bist_done,
  output logic              bist_fail
);

  // MARCH ELEMENTS
  localparam logic [2:0] UP_W0      = 3'd0;
  localparam logic [2:0] UP_R0_W1   = 3'd1;
  localparam logic [2:0] UP_R1_W0   = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0      = 3'd5;

  logic       issuing;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic [2:0] finish;        // last read on its way to the sticky flags
  logic       paired;
  logic       descending;
  logic       access_write;
  logic       write_one;
  logic       read_one;
  logic       element_end;
  logic       march_end;
  logic       bus_clear;
  logic       bus_ce;
  logic       bus_we;
  logic       bus_data;      // write value, or the value a read should return
  logic       bus_check;
  logic       bus_expect;
  logic [7:0] bus_address;

  // CURRENT ACCESS
  assign paired       = element != UP_W0 && element != UP_R0;
  assign descending   = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign access_write = element == UP_W0 || write_step;
  assign write_one    = element == UP_R0_W1 || element == DOWN_R0_W1;
  assign read_one     = element == UP_R1_W0 || element == DOWN_R1_W0;
  assign element_end  = (!paired || write_step) && address == (descending ? 8'h00 : 8'hff);
  assign march_end    = element_end && element == UP_R0;

  // ADDRESS AND ELEMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (bist_start) begin
      issuing <= 1'b1;
    end else if (march_end) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element    <= UP_W0;
      address    <= 8'h00;
      write_step <= 1'b0;
    end else if (issuing) begin
      write_step <= paired && !write_step;
      if (element_end) begin
        element <= element + 3'd1;
        address <= element == UP_R1_W0 || element == DOWN_R0_W1 ? 8'hff : 8'h00;
      end else if (!paired || write_step) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // RESULT
  // The last read is compared two cycles after it leaves on the bus, and its flag is seen one
  // cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 3'b000;
    end else begin
      finish <= {finish[1:0], issuing && march_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (bist_start) begin
      bist_busy <= 1'b1;
    end else if (finish[2]) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_fail <= |bist_error;
    end
  end

  // BUS
  // The check and its expected value follow the read by one cycle, when its data returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_clear <= 1'b0;
      bus_ce    <= 1'b0;
      bus_check <= 1'b0;
    end else begin
      bus_clear <= bist_start;
      bus_ce    <= issuing;
      bus_check <= bus_ce && !bus_we;
    end
  end

  always_ff @(posedge clk) begin
    bus_we      <= access_write;
    bus_data    <= access_write ? write_one : read_one;
    bus_expect  <= bus_data;
    bus_address <= address;
  end

  always_comb begin
    bist_ctrl[BIST_ACTIVE] = bist_busy;
    bist_ctrl[BIST_CLEAR]  = bus_clear;
    bist_ctrl[BIST_CE]     = bus_ce;
    bist_ctrl[BIST_WE]     = bus_we;
    bist_ctrl[BIST_DATA]   = bus_data;
    bist_ctrl[BIST_CHECK]  = bus_check;
    bist_ctrl[BIST_EXPECT] = bus_expect;
    bist_ctrl[7:0]         = bus_address;
  end

endmodule
